===========================================
N1 to N10: where the top's units are placed
===========================================

After run L1 the top's detailed route kept about 200 violations over replica
bank 3, the easternmost, and run L2 showed that the slice views did not
change that. These runs placed the top again from L1's pins
(``3_1_pins.odb`` of commit 9cd884a) with placement regions for some of its
units, and took the useful ones to global routing. They ran on scratch
copies of the flow at 8 threads, with the functional-mode slice views of L2.
None of them was routed in detail, extracted or signed off.

Cause
=====

Over the replica banks only TopMetal1 runs north-south. In L1 the candidate
list stood on both sides of the bank row, about 500 of its registers in the
slice interface zone and about 1,070 south of the row. Its slots' gated
clock branches and stored words therefore crossed the row, and they did so
over the eastern pair, where the list stood. After global routing of L1,
116 nets had TopMetal1 guides across the middle of bank 3, 45 of them clock
nets, and the router's violations lay between exactly these nets.

The data flow of the detection chain is slices, accumulator, candidate
list, refinement and report pins on the east edge above the band. Only
refinement's surface reads and the accumulator's surface writes need the
south-west.

Measures
========

Two counts were taken besides overflow and slack.

* At placement, the north-south nets whose pins all lie within one bank's
  width, so that they can cross the row only over that bank (nets forced over
  the bank). This is a rough count of nets before buffering.
* At global routing, the nets with a TopMetal1 guide across the middle of
  each replica bank, and how many of them are clock nets.

Runs
====

The placer's timing-driven mode stopped with ``[CRITICAL RSZ-2008] buffering
pin _19110_/X: wire step options empty`` on every arrangement with a region in
the east (N1, N2, N7t, N8t). The pin drives the slices' reset net. Holding
that net (``set_dont_touch``) moved the stop to a fanout buffer of another net
(N1), and ``-keep_resize_below_overflow 0`` did not help. Holding every net
of more than 32 pins let it finish (N7h, N8h), but N8h repaired to
-1.09 ns against -0.63 ns without the timing-driven mode. The region runs
therefore place without it, and the resize stage repairs.

Flat synthesis names only the registers and clock gates. Holding the named
registers of the candidate list, refinement and report transmitter in the
north-east alone (N1d) left their logic south of the row: 598 and 575 nets
forced over banks 2 and 3 at placement. From N3 on, each unnamed cell takes
the unit that most of its neighbours on nets of up to 24 pins belong to, and
joins the region with its unit.

.. list-table:: Placement (forced nets over banks 0 to 3) and timing after resize
   :header-rows: 1

   * - Run
     - Units held, region
     - Forced over banks 0..3
     - Setup after resize
   * - L1
     - none
     - 30, 67, 44, 76
     - +0.32 ns (timing-driven)
   * - N3
     - list, refinement, transmitter; interface zone east of bank 1 and
       east strip
     - 5, 29, 186, 128
     - not run
   * - N4
     - accumulator, list, refinement, transmitter, memory-test controller;
       interface zone and east strip
     - 95, 61, 91, 53
     - +0.07 ns
   * - N7
     - list, refinement, transmitter; east strip
     - 5, 13, 25, 65
     - -0.29 ns
   * - N8
     - list, transmitter; east strip
     - 5, 14, 32, 41
     - -0.10 ns
   * - N9
     - as N8, with the accumulator's candidate registers
     - not counted
     - +0.01 ns
   * - N10
     - accumulator, list, transmitter; east strip
     - not counted
     - -0.42 ns

N4 packed the 151 um interface zone to about 85% (cell area in 250 x 100 um
bins) and left the east strip empty. After clock tree synthesis, repair
inserted 5,438 buffers there, and legalizing them moved cells by 30.8 um on
average (HPWL +23%). A refinement path then ran through cells moved up to
330 um, and the stage ended at -9.13 ns. Its global-route estimate was still
removing overflow after 25 minutes and was stopped, as was N5 (N4 without
the memory-test controller).

.. list-table:: Global routes (8 threads)
   :header-rows: 1

   * - Run
     - Overflow
     - TopMetal1 nets over banks 0..3 (clock)
     - Setup, TNS
     - Hold
   * - L2
     - 95
     - 23, 27, 68, 116 (1, 2, 9, 46)
     - +0.38 ns
     - +0.03 ns
   * - N7
     - 37
     - 13, 16, 48, 51 (1, 1, 0, 1)
     - -1.35 ns, -41.8 ns
     - -0.12 ns
   * - N8
     - 68
     - 14, 20, 51, 62 (1, 3, 0, 8)
     - -0.86 ns, -38.5 ns
     - -0.07 ns
   * - N10
     - 79
     - 15, 31, 56, 85 (1, 3, 3, 1)
     - -0.33 ns, -2.42 ns
     - -0.10 ns

N7's worst path starts at the candidate list's ``entry_scale`` in the east
strip, runs to a lane select next to the surface banks in the south-west
(x = 1,340 um, y = 87 um) and comes back to refinement's ``plus_peak``:
refinement selects the surface lane by the entry's scale, so refinement
belongs near the surface banks and is left free from N8 on. N8's worst path
is the clock-gating check of the list's entry gates from the accumulator's
``cand_delay``, whose registers stood in the interface zone: N10 takes the
accumulator into the east strip with the list, and its worst path is inside
refinement's divider (-0.33 ns). N9 repaired to -0.51 ns with a TNS of
-160 ns.

Result
======

N10's arrangement is in ``flow/mfd_top/regions.tcl`` (commit 18a7a60), and
``runs/mfd_top_n10_grt.png`` shows its cells after global routing. Compared
with L2, the clock nets over bank 3 fell from 46 to 1 and all nets over it
from 116 to 85, with overflow 79 against 95. Setup on global routes is
-0.33 ns against +0.38 ns, and the flow's later repair and ECO stages have
to recover it. The flow with the committed script gave a placement
byte-identical to the scratch run, and the slice's placement is unchanged by
the new ``place.tcl`` (byte-identical database).

Not run: a detailed route of any of these, and a timing-driven placement of
N10's arrangement without held nets.
