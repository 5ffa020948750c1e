==============================
D1: first detailed routes
==============================

The slice went through global routing (CUGR), antenna repair, detailed
routing, fill and GDS, and ``signoff run signoff/mfd_slice.toml`` ran on it in
full. The top went through its clock tree and global routing, and its
detailed routing was stopped in its eighth round. The slice ran at 8
threads on the scripts of commit ecddc10, with the GDS merge of c797257. The
top ran at 6 threads from the same scripts, against slice views written from the
slice's clock-tree database, because the routed slice was not ready yet.

Slice routing
=============

.. code-block:: text

   Total wire overflow:   300                        (CUGR)
   [INFO DRT-0199]   Number of violations = 17671.   (round 0)
   [INFO DRT-0199]   Number of violations = 1244.    (round 1)
   [INFO DRT-0199]   Number of violations = 41.      (round 10)
   [INFO ANT-0002] Found 31 net violations.
   == antenna repair round 1
   == antenna repair round 2
   [INFO ANT-0002] Found 0 net violations.
   [INFO DRT-0199]   Number of violations = 125.
   == mfd_slice: wrote 5_2_route.odb in 3413 s

Before the ten-round limit, the router ran past round 19 with 41 to 99
violations, nearly all Metal4 shorts, so the limit now ends the route after
round 10 and leaves the rest to an ECO. The two antenna rounds each routed
the design again. The final database holds 125 router violations.

.. image:: mfd_slice_routed.png
   :width: 300
   :alt: the routed slice: the transform banks at the north with the
         datapath between them, the side gap with its blockage beside the
         lower bank, the multiplier and the spectrum store to the south

Slice sign-off
==============

The run on the routed slice (29 minutes) passed lock, design, size,
placement, bench, gate-level simulation, antenna, grid, crossings,
equivalence, coverage, mutants, macros, parasitics, corners, clocks,
constrained, exceptions, sdc, power (34.5 mW from the workload), static IR
drop (0.10%, 1.25 mV, fed over the slice's TopMetal1 pins) and DRC (the
kit's main and extra rules, no marker). It failed the items below, each
listed in ``signoff/pending`` with its figure. It was also made without
``--record``, so ``record`` failed.

.. code-block:: text

   SIGNOFF FAIL mfd_slice (not signed off): 24 passed; failed: structure,
   routing, lvs, slack, electrical, record

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - structure
     - ``test_mode`` unread
     - the slice has nothing for ``test_mode`` to bypass; now under
       ``[[allow]]`` with that reason
   * - routing, LVS
     - 48 Metal4 shorts, 1 spacing marker; one VDD to VSS short
     - signal wires and Via4 over the lower bank touch its Metal4 supply
       pins (``transform_start``, a clock net)
   * - slack, setup at slow
     - -9.66 ns, 104 of 4,292 endpoints (mbist)
     - single-drive gates in the transform engine drive 390 to 470 fF of
       routed wire (``_32879_``, ``_32888_``), with slews of 4 to 6 ns
   * - slack, output setup
     - -1.17 ns on ``res_valid``
     - the same long wires in the magnitude unit's output path
   * - slack, hold at slow
     - -0.30 ns on ``u_fft_bank1`` B_DIN, 23 endpoints
     - the routed wires change the bank inputs' hold from the estimate
   * - electrical
     - 127 slew and 44 capacitance pins over at slow
     - the same long wires, and ``u_spec_store`` A_DOUT driving 284 fF
       against 64 fF, because the store's read register is not placed at
       the macro's pins

Placement parasitics had shown -1.33 ns after the clock tree (run C1) and
the global routes' estimate -4.3 ns. The extracted wires are far longer than
either estimate where the routes detour around the lower bank, and the
placer keeps no wrapper's read register beside its macro's pins, which the
plan requires. The next pass places each read register at its macro's pins,
buffers by extracted length in an ECO stage, and repairs setup on the
routed database.

Top
===

The top's global route left a CUGR overflow of 2,430, and its detailed
route fell from 23,012 violations in round 0 to 2,548 in round 6, taking 11
minutes a round at first. It was stopped in round 7 because it could not
reach the GDS and a sign-off run in this session. The band's two rows of
512x64 macros are walls like the slice's lower bank, with the same single
vertical layer pair to cross them, so the top needs the slice's treatment:
channels sized for the crossing nets and the logic held on the side of the
banks that it reads.
