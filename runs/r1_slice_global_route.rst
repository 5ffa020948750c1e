======================================
R1: slice global routing over the bank
======================================

The first global routes of the slice overflowed, always in the same place:
straight vertical columns across the lower transform bank (``u_fft_bank1``,
mirrored, pins facing north). Overall use of the routing layers was only 18 to
21%.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2           86547         42537           49.15%             0 /  2 / 682
   Metal4          211011         41232           19.54%             0 /  4 / 1133
   Total           844120        155233           18.39%             7 /  7 / 2145
   [ERROR GRT-0116] Global routing finished with congestion.

Diagnosis
=========

The two-port bank is 685 um wide in a slice core of 761 to 786 um, so it is a
wall across the slice. Its obstruction covers Metal1 to Metal4, and Metal5 is
horizontal, so a net from one side to the other must go through the side gap
east of the bank on Metal2 or Metal4. The global router reserves 65% of Metal2
and 15% of Metal4 there, which leaves about 2.5 tracks a micron.

A script counted the nets with pins on both sides of the bank (``crossing``
below) and labelled every cell with the unit of its nearest named registers.
The placer had spread the transform engine on both sides of the lower bank,
because the gap between the banks could not hold it, and later the magnitude
unit, which reads the engine's results, south of it.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Side gap
     - Datapath gap
     - Crossing nets
     - Overflow
   * - first
     - 75 um
     - 42 rows
     - 171
     - 2,145
   * - placement blockage in the side gap
     - 100 um
     - 42 rows
     - 199
     - 2,046
   * - SRAMs closed to the global router on Metal2 to Metal4
     - 100 um
     - 42 rows
     - 199
     - 2,046 (no change)
   * - larger datapath gap
     - 100 um
     - 80 and 110 rows
     - 361 and 246
     - 4,689 at 80 rows
   * - engine and magnitude unit held between the banks during global placement
     - 100 um
     - 140 rows
     - 153
     - 1,968 (FastRoute), 420 (CUGR)
   * - the same with a wider side gap, CUGR
     - 130 um
     - 140 rows
     - see the runs table
     - see the runs table

A larger gap alone made things worse: the placer filled it with engine logic
and still left part of the engine south of the bank, so more of its nets
crossed.

Fix
===

CUGR, run by ``global_route -use_cugr``, then routed the crossing nets through
the side gap, where FastRoute had sent about 65 of them straight over the bank:
FastRoute searches close to each net's box, and the detour to the gap and back
is up to 1,300 um long. CUGR's overflow (420 wire units, in 4 s against 8
minutes) then sat in the 100 um gap beside the bank, about 15 tracks short.

The slice floorplan now has a 130 um side gap with a placement blockage beside
the lower bank, sizes the gap between the banks at 140 rows for the engine and
the magnitude unit, and ``flow/mfd_slice/regions.tcl`` holds both units
between the banks during global placement only. Their cells are found by
labelling each unnamed cell with the unit of its nearest named registers. The
region is released after global placement, so repair and clock buffers go
where their nets need them. Global placement runs without its own buffering
at this level, because its buffers would join no region. Closing the SRAMs to
the global router changed nothing in the slice and sent top-level nets on long
detours (a 0.29 pF net from a single-drive buffer in ``u_refine``), so it was
dropped.

The runs used the working tree between commits 2459885 and the commit that
adds this record.
