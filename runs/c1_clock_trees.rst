==========================================
C1: clock trees, SRAM lead and hold repair
==========================================

The clock stage (``flow/common/cts.tcl``) ran on both stitched levels. The
slice figures are from the slice floorplan of record R1, the top's from the
top placed against the slice's outline of that floorplan, with slice timing
views written from the slice's clock-tree database.

SRAM branches
=============

The SRAM clock pins are taken off before the register trees are built, then
hung on a branch of their own from the ``clk`` pin. The slow-corner lead of
each macro's clock over its level's mean register arrival:

.. list-table::
   :header-rows: 1

   * - Level
     - Register mean arrival
     - Macro
     - Lead
   * - ``mfd_slice``
     - 1.57 to 1.60 ns
     - ``u_fft_bank0``, ``u_fft_bank1``
     - 0.65, 0.82 ns
   * - ``mfd_slice``
     -
     - ``u_spec_store``
     - 1.19 ns
   * - ``mfd_top``
     - 2.98 ns
     - replica and surface banks
     - 1.10 to 1.18 ns

The slice's transform banks are about 1,500 um from the ``clk`` pin on the
south edge, so their branch cannot arrive earlier. The top's register tree
allows for the slices' insertion delay (1.63 ns from their views), so its
branch needed delay buffers to come down from a lead of 1.7 to 2.2 ns.

Gated branches
==============

The first top tree clocked the registers of eight candidate-list slot gates
0.36 ns after those of the ninth. Hold repair then found 2,864 failing
endpoints, mostly the shifts from slot to slot, and stopped at its buffer
limit (RSZ-0060) after 4,744 buffers. The stage now moves a late gate one
level up the tree, or delays an early one by a buffer, until each gate's
registers lie within 0.1 ns of the clock's mean. Four to six rounds brought
the slot gates from +0.28 to +0.31 ns down to within 0.1 ns.

Rebuffer strings
================

Setup repair after the tree strung 20 to 26 ``sg13g2_buf_1`` cells in series
on critical paths (a reset path at the top, a butterfly subtraction in the
slice), each driving the next with 3 to 9 fF. Removing the strings and
repairing again rebuilt them. The stage now removes strings of four or more,
buffers wires longer than 300 um by length, and repairs setup by sizing,
cloning and pin swaps only.

.. code-block:: text

   rebuffer chains: 364 cells
   [INFO RSZ-0032] Inserted 139 hold buffers.
   hold buffers: 139 (2270 um2), 41 on macro inputs (670 um2)
   worst slack max -1.33

Results
=======

.. list-table::
   :header-rows: 1

   * - Level
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Hold buffers
     - On macro inputs
   * - ``mfd_slice``
     - -1.33
     - -9.74
     - +0.05
     - 139 (2,270 um2)
     - 41 (670 um2), budget 11,000 um2
   * - ``mfd_top``
     - -0.35
     - -120.0
     - +0.05
     - 551 (8,998 um2)
     - 0, budget 13,000 um2

Timing is from placement parasitics with propagated clocks, both corners for
hold. The slice's worst path is a butterfly subtraction in ``fft_engine``:
the ``swap_line`` select fans out to 64 multiplexers and feeds a 16-bit
ripple-carry subtraction, 8.9 ns in all. Its reset input (5 ns budget
outside the slice) also misses recovery by 0.07 ns at the northern banks.
Neither was mended in this pass. The top's misses are spread over its port
paths and the reset tree.
