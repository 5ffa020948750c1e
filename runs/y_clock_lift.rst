===========================================
Y1 to Y5: narrowing the top's register tree
===========================================

Scratch runs of the top's clock tree stage and the two stages after it, all at
8 threads, from the placement of the top at commit 5d8c266's flow (the
``test_mode`` buffer and the fanout split of that commit included), with the
slice views of run M1. They test one cause of the top's setup miss and port
skew in M1: the spread of the register tree's clock arrivals. Y5 is kept
(commit of run V2); the others are not.
Figures are the flow's own, at slow, from placement parasitics (clock tree
stage), the estimate stage's global routes and the repair stage after it.

Cause read first
================

M1's tree at the clock tree stage (``build/mfd_top/4_3_repair.odb`` of M1,
placement parasitics): 4,354 registers on ``clk``, arrivals from 3.497 to
5.125 ns, median 4.146 ns, mean 4.079 ns. By unit (mean, max):
``u_spec_rx`` 4.350 / 5.125, ``u_cand_list`` gated branches 4.301 / 4.478,
``u_bank_xbar`` 4.042 / 5.054, ``u_mag_accum`` 3.998 / 4.667, ``u_refine``
3.842 / 4.115, ``u_rpt_tx`` 3.551 / 3.567. The 145 registers after 4.6 ns are
the spectrum receiver's port registers at the west edge (x 23 to 300 um) and
replica bank 0's read registers.

The path from the clock pin to ``u_spec_rx.spw_data[47]`` (x 23 um) passes
30 buffers. The register tree starts at 1,980 um east, 767 um north; its first
branch runs east to 2,472 um, south to 18 um, north again to 653 um and then
west over 2.4 mm, with the wire repair's buffers every 110 to 230 um. The
register reads 4.881 ns there, against a mean of 3.880 ns. The late registers
are thus those at the far end of a detoured branch; the early ones
(refinement, transmitter, sequencer) lie near the tree's root.

Runs
====

Y1 lifts every branch towards the latest arrival less 0.35 ns. After the gate
balancing, a script (``flow/common/clock_lift.tcl`` as later committed, sourced by
the block in ``runs/scripts/clock_lift_cts.tcl``) walks the register tree from
the clock pin, finds the highest nets whose registers all lie more than
0.1 ns below the target, and puts ``sg13g2_buf_2`` ahead of them, one for
each 0.2 ns missing, round after round. The slices' clock pins then get
buffers until each keeps its offset from the registers' mean. Y2 lifts only
towards the mean. Y3 runs the same flow without a lift, which is the flow
of run V1.

.. list-table::
   :header-rows: 1

   * - Run
     - Lift
     - Clock tree stage: WNS / TNS (ns), hold buffers
     - Estimate: WNS / TNS
     - Repair: WNS / TNS, hold, hold buffers
   * - M1
     - none (commit 18a7a60)
     - -0.13 / -0.96, 617 (10,075 um2)
     - -0.55 / -15.24
     - -0.20 / -4.81, +0.03, 708 (11,561 um2)
   * - Y1
     - to 4.531 ns: 586 buffers in 9 rounds; mean 3.880 to 4.515 ns,
       latest 4.803 ns; slice offsets within 0.07 ns of before
     - -0.56 / -138.60, 366 (5,977 um2)
     - -1.66 / -739.27
     - -0.68 / -187.24, +0.04, 551 (8,998 um2)
   * - Y2
     - to the mean, 3.880 ns: 89 buffers in 6 rounds; mean 4.006 ns,
       latest 4.881 ns
     - -0.19 / -2.32, 517 (8,442 um2)
     - -1.03 / -474.74
     - -0.35 / -10.17, +0.05, 605 (9,879 um2)
   * - Y3
     - none
     - -0.13 / -0.96, 617 (10,075 um2)
     - -0.44 / -5.22
     - -0.20 / -4.72, -0.00, 744 (12,149 um2, 18 on macro inputs)

Reading
=======

The lift narrows the spread as intended (Y1: every register between 4.43 and
4.80 ns, so the port registers lie within 0.3 ns of the mean) and halves the
hold buffers, but it moves the other ends of many paths:

- The input delays count from the registers' mean arrival, so every port
  path starts later by as much as the mean rises (0.63 ns in Y1). The worst
  paths of both lifts are ``scan_en`` to the AHB side's status synchronizer
  under the crossing bound of 8.474 ns (Y1 -1.66 ns, Y2 -1.03 ns at the
  estimate, against +0.29 ns in M1). In Y2 a single wire buffer on the
  ``scan_en`` trunk took 1.49 ns there against 0.33 ns in Y3.
- A clock gate's clock pin lies about 0.6 ns ahead of its registers. With the
  launching registers lifted, the gating check of the candidate list's entry
  gates from ``u_mag_accum.cand_key`` missed by 0.56 ns (Y1) at the clock
  tree stage.
- The reset synchronizer of ``clk`` was lifted with the rest, and recovery
  into the slot registers missed by 0.34 ns (Y1).

With the early branches held where they are (Y3), refinement stays the worst
``clk`` path (``u_cand_list.entry_scale[0]`` to ``u_refine.right[11]``,
-0.435 ns at the estimate), as in M1. The remaining cure is at the other end:
a branch of its own for the late west-edge registers, fed from nearer the
clock pin and then padded to the mean as the SRAM branches are, so that the
mean and the gates stay where they are. It is not yet tried.

The clock-gate checks and the ``scan_en`` bound are why Y1 and Y2 were not
taken further than the repair stage.

Y4 and Y5: a branch of its own for the late leaves
==================================================

Y4 takes every leaf buffer that drives only registers, outside any clock
gate, and whose latest register lies more than 0.4 ns after the mean, off
its branch (37 leaves after 4.280 ns), hangs them in five groups of up to 8
on a new branch from the clock pin (``flow/common/late_branch.tcl``), lets
the clock-wire repair buffer it, and pads the branch root and then each
group until its registers reach the mean (47 buffers in six rounds; gaps at
the end -0.013 to 0.069 ns). Y5 adds the lift of Y2 after it. Both ran at 4
threads; run V2's clock tree stage at 8 threads reported the same figures as
Y5's (457 hold buffers, -0.17 / -1.23 ns), and run V1's the same as Y3's.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock tree stage: WNS / TNS (ns), hold buffers
     - Estimate: WNS / TNS
     - Repair: WNS / TNS, hold, hold buffers
     - Worst paths after repair (asynchronous, path delay, clk)
   * - Y3
     - -0.13 / -0.96, 617 (10,075 um2)
     - -0.44 / -5.22
     - -0.20 / -4.72, -0.00, 744 (12,149 um2)
     - +0.076, -0.200 (``scan_in[54]``), -0.132 (``u_slice0`` to
       ``u_mag_accum``)
   * - Y4
     - -0.19 / -3.17, 557 (9,096 um2)
     - -0.74 / -20.36
     - -0.26 / -7.96, +0.03
     - -0.138, -0.205, -0.265 (candidate list to refinement)
   * - Y5
     - -0.17 / -1.23, 457 (7,463 um2); mean 4.007 ns, latest 4.652 ns
       after 94 lift buffers
     - -0.50 / -13.04
     - -0.33 / -50.92, +0.02, 592 (9,667 um2)
     - -0.110 (reset into the candidate list), -0.330 (``scan_en``),
       -0.134 (``u_slice0`` to ``u_mag_accum``)

Y4 alone brings the late registers to the mean but leaves refinement early,
and refinement's path from the candidate list is again the worst (-0.265 ns
after repair). With both ends narrowed (Y5) the ``clk`` group's worst path
after repair is the same as without (-0.134 against -0.132 ns), refinement
is off the list, the spectrum receiver's port registers sit at the mean, and
the hold buffers fall by 152 (2,482 um2). What is worse is flow-only or
small: the ``path delay`` group holds the scan ports' paths to the AHB side
under the crossing bound of 8.474 ns, while the signed-off modes hold
``scan_en`` by case analysis and bound the shift mode's crossings at
40 ns, and recovery into the
candidate list's entry registers misses by 0.11 ns after their leaves moved
earlier. Y5's flow is what run V2 uses.

Other figures of Y3
===================

- ``test_mode``: the one-net repair put 2 buffers behind the new buffer at
  its pin; no pin is over the slew limit after placement repair (Y3's
  placement stage; 8.11 ns on the reset synchronizers' bypass muxes with the
  buffer alone, before the one-net repair was added).
- Fanout: 6 nets over 8 loads after the clock tree stage's wire repair
  (from 17 to 32 loads), split into groups of 8; none over the limit after.
  A first trial that set ``set_max_fanout 8`` in the flow SDC made
  ``repair_design`` buffer 380 nets at placement and still left the wire
  buffers at 21 to 32 loads; it is not kept.
