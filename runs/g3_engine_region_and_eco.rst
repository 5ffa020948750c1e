=====================================================
G3: engine region, datapath gap, ECO stage
=====================================================

Run E1 left the slice 3.84 ns short of setup at sign-off, with 78 pins over
the slew limit and Metal4 shorts at the lower bank's pin edge, and its ECO
stage could not route. These runs looked for the causes on scratch copies of
the databases, at 4 threads, stage by stage with the committed stage scripts
(``flow/common/*.tcl``) and ``flow/sdc/mfd_slice.flow.sdc``. Timing is the
flow's own, at the slow corner, on global routes or on the extracted wires
of the routed stage. None of these runs went through ``signoff run``.

ECO stage (J1)
==============

J1 ran ``flow/common/eco.tcl`` on the routed slice of run E1.

.. list-table::
   :header-rows: 1

   * - Seen
     - Cause
     - Change
   * - ``[ERROR DRT-1010] Unsupported non-orthogonal wire`` on 7 to 10 nets,
       all at macro or level pins, and the router stopped
     - ``extract_parasitics`` in the same session reorders every wire, and
       the router cannot read some reordered wires at off-grid pins back
       (none of these errors without the extraction)
     - ``5_2_route`` extracts after it has saved its database and writes
       its SPEF; the ECO reads that SPEF (``flow/common/extract.tcl``)
   * - 206,648 violations at the first round of the ECO's detailed route
       (run E1)
     - the legalizer moved nearly every cell a little (average 0.4 um), and
       the incremental global route ran without the routing stages' layer
       reserves; the two were changed together, so which one caused it was
       not separated
     - unchanged cells are locked around ``detailed_placement``, and the ECO
       sources ``flow/common/grt_setup.tcl``; nets are routed again where a
       cell was added, resized or moved, or where a pin changed its net (a
       pin swap keeps master and place)
   * - ``[ERROR GRT-0232] Routing congestion too high`` in the antenna
       repair after the ECO's route
     - the diodes' incremental route ran in the session of the ECO's own
       incremental route
     - antennas and fill moved to a stage of their own, ``5_4_finish``

With these changes the reroute began with 2,429 violations and ended with 32
after ten rounds, all of them shorts of the same six nets that E1 left at
the lower bank's pin edge.

Slice floorplan and region (G1 to G3)
=====================================

The gap between the banks held 268,600 um2 of routed cells at 62%
utilization in E1, against 20% south of the lower bank. G1 moved the lower
bank 35 rows south (the gap from 140 to 175 rows) and split the reset budget
(``rst_n`` 3.8 ns outside, 4.4 ns inside). The worst path of G1 then still
began with ``_30077_`` (``sg13g2_o21ai_1``) driving 202 fF and a 3.0 ns slew
across the lower bank. G2 added to the engine's region every cell next to
one of its registers (21 cells), which did not take the gate that mattered:
``_30118_``, between the multiplier's product register and the engine, was
outvoted to the multiplier and sat south of the lower bank, so ``_30117_``
drove 186 fF across the bank (2.1 ns). G3 replaced that rule by the input
cones of the engine's and the magnitude unit's registers, walked back through
unnamed cells to the next register (86 more cells).

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - E1
     - G1
     - G2
     - G3
   * - Global route before repair
     - WNS, TNS (ns); overflow
     - -3.47, -166.6; 26
     - -2.54, -40.4; 4
     - -1.52, -17.3; 39
     - -0.58, -4.44; 11
   * - Repair on global routes
     - WNS at its end; hold buffers (um2)
     - -0.20; 301 (4,915)
     - -0.00; 171 (2,792)
     - +0.05; 306 (4,997)
     - -0.06; 232 (3,788)
   * - Second global route
     - WNS, TNS (ns); overflow
     - -2.56, -51.2; 74
     - -2.44, -23.9; 47
     - -1.45, -12.3; 16
     - -0.51, -5.84; 11
   * - Detailed route
     - router violations after ten rounds
     - 24
     - 18
     - not routed
     - 0
   * - Detailed route, extracted
     - WNS, TNS (ns); hold (ns)
     - -3.11, -52.4; -0.24
     - -3.12, -45.7; -0.24
     - not routed
     - -0.61, -3.93; -0.13
   * - ECO
     - cells added, nets routed again; router violations
     - n/a
     - 83, 1,215; 28
     - n/a
     - 41, 705; 0
   * - ECO, extracted
     - WNS, TNS (ns); hold (ns)
     - n/a
     - -2.50, -27.05; +0.04
     - n/a
     - +0.06, 0.00; +0.03
   * - Antennas and fill, extracted
     - WNS, TNS (ns); hold (ns); router violations, antennas
     - n/a
     - n/a
     - n/a
     - +0.11, 0.00; +0.02; 0, 0

In G3 every path of the ``clk`` group meets at the second global route
(worst +0.05 ns, ``res_valid``), the lower bank's pin edge routes without a
short, and after the ECO and the finish stage the flow's own timing meets
setup and hold on the extracted wires. Four registers still drove 310 to
370 fF against the 300 fF limit (``u_mag.res_last``, ``u_mult.product[9]``,
``u_fft.transform_done``, ``_30868_``). G3's routed slice is in
``runs/mfd_slice_routed_g3.png``.

Two trials on G3's routed slice are not kept. G3e let the ECO buffer the
drivers of wires over the capacitance limit too (11 drivers): the ECO then
met setup and hold (+0.05 ns, +0.04 ns) with no slew or capacitance miss in
the flow's extraction, but its reroute ended with 96 router violations, 94 of
them Metal4 shorts of four rerouted nets in the lower bank's interior
(``u_store.u_spec_store.macro_men`` among them). The ECO's incremental global
route is FastRoute's, which sent those nets across the bank. G3f asked the
incremental route for CUGR instead, and OpenROAD stopped with a segmentation
fault in ``grt::CUGR::updateDbCongestion`` at ``global_route
-end_incremental``.

ECO on G1
=========

The ECO of G1 first repaired with ``repair_design`` alone and ended at
-2.50 ns, with 25 pins still over the slew limit, up to 4.07 ns on
``_30077_``: ``repair_design`` judges a wire by its own estimate, not by the
extracted parasitics. The ECO now gives each driver of a wire over the limit
an ``sg13g2_buf_8`` beside it (G1e, 11 drivers).

.. list-table::
   :header-rows: 1

   * - G1, extracted wires
     - WNS, TNS (ns)
     - Hold (ns)
     - Slew, capacitance misses
     - Router violations
   * - after detailed route
     - -3.12, -45.66
     - -0.24
     - 25 pins
     - 18
   * - after the ECO without the slew buffers
     - -2.50, -27.05
     - +0.04
     - 25 pins
     - 28
   * - after the ECO with them (G1e)
     - +0.04, 0.00
     - +0.05
     - 4 SRAM input pins at 0.60 to 0.62 ns against 0.60; one 310 fF
       against 300 fF
     - 28, shorts of two nets at the lower bank's pin edge

Top (F1, F2)
============

F1 held the candidate list and refinement in the east strip, as the plan
places them, from the pins of E1. It was worse at every stage (after the
clock tree -2.60 ns and -1,691 ns TNS against -0.69 and -311 in E1; at the
global route -3.91 and -1,280 against -0.80 and -348): the candidate list's
entry select from ``u_refine.entry_index`` reached -3.72 ns, and
``rpt_ready``, pinned 1,600 um up the east edge, -1.93 ns. The region is not
kept.

F2 kept the placer free, set the report link's pins 10 um apart from the band
upward, and limited the clock gate balancing to upper nets of fewer than
eight loads, with the moved gates' wires buffered.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - E1
     - F2
   * - Placement
     - WNS (placement parasitics)
     - +0.22
     - +0.30
   * - Clock tree
     - WNS, TNS (ns); hold buffers
     - -0.69, -311; 697 (11,382 um2)
     - -0.41, -136; 609 (9,945 um2)
   * - Clock tree
     - largest load count on a gate's clock net
     - 9 (eight slot gates on a 1,089 um net)
     - 5
   * - Global route
     - WNS, TNS (ns); overflow
     - -0.80, -348; 281
     - -1.18, -79; 728 (655 on Metal4)

F2's worst paths at the global route end at the slot gates' enables
(-0.96 ns), which the balancing moves to earlier clocks. F2 was not routed,
and its higher Metal4 overflow is not explained yet.

Sign-off of G3's slice
======================

G3's final database was streamed to GDS by the commands of the make rule,
and ``signoff run signoff/mfd_slice.toml -j 6`` ran on it in a clone of
commit 338d58a (without ``--record``). Every pending row of E1 for routing,
clocks and LVS then had nothing left under it::

    fail pending/*: nothing fails under the pending row mfd_slice:routing:*: remove the row
    fail pending/*: nothing fails under the pending row mfd_slice:clocks:*: remove the row
    fail pending/shorts: nothing fails under the pending row mfd_slice:lvs:shorts: remove the row

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - E1 and H1
     - G3
   * - setup slack, slow
     - -3.84 ns (71 endpoints)
     - -0.495 ns (3 endpoints, ``u_store.u_spec_store.rdata[12]`` to
       ``u_bist.u_collar_spec.fail``, whose clock is 0.37 ns early)
   * - recovery from ``rst_n``
     - -0.40 ns (699 endpoints)
     - -0.10 ns (94 endpoints)
   * - hold slack
     - -0.24 ns
     - +0.020 ns
   * - slew, capacitance at slow
     - 78 pins, 6 pins
     - 24 pins (worst 2.65 ns against 2.507), 9 pins (worst 409.5 fF)
   * - port skew at slow
     - 0.58 ns
     - 0.36 ns
   * - routing, LVS, DRC
     - 35 shorts, supply shorts in LVS; DRC clean
     - clean
   * - wire length, power
     - 1.456 m, 34.1 mW
     - 1.386 m, 34.0 mW

The verdict was SIGNOFF FAIL only because of those three rows and the check
``record``, whose figures were E1's; ``signoff/pending`` now lists G3's
misses.

Top on G3's slice (F3)
======================

F3 continued F2's placed top (``3_4_stitch``) from the clock tree on, with
G3's slice views, each corner written in a session of its own (the LEF came
out equal to the shape view), at 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
     - E1 and H1
     - F3
   * - Clock tree
     - WNS, TNS (ns); hold buffers
     - -0.69, -311; 485 (7,920 um2)
     - -0.22, -21.3; 552 (9,014 um2)
   * - Global route before repair
     - WNS, TNS (ns)
     - -0.80, -348
     - -1.87, -11.9
   * - Repair on global routes
     - WNS, TNS at its end (ns); hold buffers in all
     - -0.62, -210; 697 (11,382 um2)
     - -0.40, -95.3; 855 (13,962 um2, over the 13,000 um2 budget)
   * - Second global route
     - WNS, TNS (ns); overflow
     - -0.56, -181; 281
     - -0.26, -31.1; 713
   * - Detailed route
     - violations after each round
     - 17,725 down to 3 in ten rounds
     - 17,584, 3,836, 3,476, 1,703, 1,469, 1,383, 1,245, 1,130, 1,083

F3's detailed route was stopped after its ninth round, since it no longer
converged and each round took about eight minutes. Its global route's
overflow sits on vertical edges between x = 2,500 and 3,000 um and
y = 250 and 750 um, around the 40 um gap between replica banks 2 and 3,
where E1 had almost none (104 against 38 overflowing units in the congestion
reports of the second global route). The nets listed on those edges are
mostly unnamed repair nets (292 of 455 entries) and clock nets (144), which
route vertically only on Metal4 and so pass the replica row only through its
gaps. F2's placement, which F3 shares, holds the candidate list over
x = 1,891 to 2,921 um against 1,878 to 3,351 um in E1, closer to that 40 um
gap. Whether the report pins or the thread count moved it (F2 was placed
at 4 threads, E1 at 8) was not separated. F3's hold repair also went over the hold buffer budget.

Via resistance in the flow's extraction (G3v)
=============================================

signoff extracts with the technology LEF's cut resistances (20 ohm for Via1
to Via4), while the flow's databases carry the 2 ohm that the platform's
``setRC.tcl`` writes for its wire estimates. ``flow/common/extract.tcl`` now
sets the LEF's values before extracting. On G3's routed slice this changed
neither WNS nor TNS (-0.61 ns, -3.93 ns) and showed one more wire over the
slew limit (2.79 ns, fixed by the ECO's ``repair_design``); the ECO then
ended as in G3 (+0.06 ns, hold +0.03 ns, no router violation), and the
finish stage too (+0.11 ns, hold +0.02 ns). Sign-off's
24 slew pins therefore come mostly from elsewhere, probably its 5% derate on
nets against slews that the flow leaves just under 2.51 ns; the ECO repairs
with no slew margin yet.
