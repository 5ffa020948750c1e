===========================================================================
R0, R1 and R3: release 1.2, timing views with each level's variation
===========================================================================

Scratch runs on a build folder copied from run Q4 (release 1.1, commit
2839ae4), at 8 threads for the flow, ``-j 10`` for the top's sign-off and
four timer sessions at a time for the checks. Release 1.2 changes no layout.

Why
===

Release 1.1's Liberty views (``write_timing_model`` in
``flow/common/abstract.tcl``) carry no on-chip variation: the tool sets the
SDC's derates aside, so each check arc holds the level's own path and clock
tree at nominal delays. Each clock-to-output arc also has one table, from the
latest path, which a timer takes for hold as well. The top's sign-off times
the slices by these views, and ``LEVEL.view_margins.txt`` told the
integrator what to add by hand. The slice was signed off against planning
budgets that the top as built does not keep (run B1,
``b1_slice_budgets.rst``).

The failing case
================

``make view-check`` on release 1.1's views (scratch run of commit ee0c0aa,
``build/view_check_release_1_1``, 1,496 s) fails with 6,379 optimistic port
lines, 2,343 figures on the flat side only (the top had no typical view) and
321 port bits without a path on either side. The worst in each class:

.. code-block:: text

   FAIL mfd_slice rep_data[15] func slow setup view 3.909 flat 3.699 difference -0.209: optimistic
   FAIL mfd_slice spw_data[1] func slow setup view 4.671 flat 4.488 difference -0.182: optimistic
   FAIL mfd_slice scan_in[2] func fast hold view 0.784 flat 0.694 difference -0.090: optimistic
   FAIL mfd_top spec_valid func slow setup view 0.605 flat 0.296 difference -0.309: optimistic
   FAIL mfd_top ahb_rdata[14] func slow hold view 3.362 flat 1.009 difference -2.353: optimistic
   FAIL mfd_top ahb_readyout func slow hold view 1.967 flat 1.168 difference -0.800: optimistic
   FAIL mfd_top scan_in[54] func slow setup view 1.419 flat 0.295 difference -1.123: optimistic
   FAIL mfd_top rst_n shift slow setup view 39.093 flat 26.191 difference -12.902: optimistic
   FAIL mfd_slice rst_n shift slow setup view 33.158 flat 26.191 difference -6.968: optimistic

That run timed the slices flat under the top's own constraints, whose
reference register (the one nearest the mean clock arrival) differs from the
view session's by up to 22 ps; the check now gives the flat session the
constraints as the view session resolved them. The optimism above is one to
three orders larger than that.

Views
=====

``scripts/view_arcs.tcl`` and ``scripts/write_view.py`` (*Specification*,
Release 1.2). Measured on the sign-off netlists and SPEF, one timer session
per level and corner:

.. list-table::
   :header-rows: 1

   * - Level
     - Session
     - Nominal arcs equal to the model
     - Arcs written
   * - mfd_slice
     - 1.5 to 2 min a corner
     - 836 check arcs, 520 output arrivals
     - 106 setup, 106 hold (``rst_n`` twice, by test state), 130
       clock-to-output (65 late, 65 early)
   * - mfd_top (flat)
     - 26 to 28 min a corner
     - 1,966 check arcs, 1,176 output arrivals
     - 250 setup, 250 hold, 294 clock-to-output

The first trials were wrong in four ways, each seen in the check:

* Two clock-to-output arcs between the same pins collapsed to one in the
  timer; distinct ``sdf_cond`` labels keep both, and the timer then takes
  the later for setup and the earlier for hold.
* An unconditional hold arc beside conditional setup arcs vanished
  (``rst_n`` lost its hold check); both arcs of such a pin now carry the
  conditions.
* Lumped pin loads made the outside driver slower than flat, which is
  optimistic for hold: capacitance ranges fix it. Dropping the outside load
  from the early copy instead made ``res_data`` hold 0.7 ns pessimistic
  behind a ``sg13g2_buf_1`` with 0.136 pF of top wire; the early copy now
  keeps the load and takes the driver's slew.
* The reset and crossing ports timed with ``-ignore_clock_latency`` came
  out 1.1 to 12.9 ns optimistic with clocked arcs; the measurement now
  bounds them the same way.

Views against flat timing
=========================

``make view-check`` on the new views (scratch run of commit ac31ae6 with
the views above, ``build/view_check_r6``, 1,515 s): **VIEW CHECK FAIL** on
one top port alone. No port bit of either level is optimistic in any mode,
check or corner. The slice passes at every bit; the largest pessimism per
corner:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup (ns)
     - Hold (ns)
     - Bound (ns)
   * - slow
     - 0.045 (``rep_data[19]``)
     - 0.048 (``res_data[43]``)
     - 0.246
   * - typical
     - 0.028 (``rep_data[16]``)
     - 0.031 (``res_data[22]``)
     - 0.182
   * - fast
     - 0.017 (``rep_data[22]``)
     - 0.019 (``res_data[42]``)
     - 0.147

The memory-test and shift modes give the same figures. Setup at the inputs
is about 0.045 ns pessimistic at slow because the earliest analysis sees
none of the slice's 11.7 fF clock pin behind the top's ``sg13g2_buf_2``
clock lift buffers; hold at the outputs because the early copy takes the
driver's slew rather than the slower slew at the pin.

At the top, every port passes except ``scan_out[50]`` for setup, which is
pessimistic beyond the bound in every mode:

.. code-block:: text

   FAIL mfd_top scan_out[50] func slow setup view 3.848 flat 4.701 difference 0.852: over bound
   FAIL mfd_top scan_out[50] func fast setup view 5.322 flat 5.707 difference 0.386: over bound
   FAIL mfd_top scan_out[50] func typ setup view 4.799 flat 5.35 difference 0.551: over bound

The bounds are 0.504, 0.254 and 0.347 ns. Without that port the top's
largest pessimism is 0.113 ns for setup and 0.108 ns for hold at slow
(``scan_in[45]``). ``scan_out[50]`` ends the scan chain that leaves an
``hclk`` flop and is timed against ``clk``, under the crossing's
``set_max_delay -ignore_clock_latency``. Its clocked arc was 1.06 ns
pessimistic (release 1.1's check); measured under the same bound it is
0.85 ns. The rest is not explained yet: it is open.

Run R3 found the rest (scratch, commit 604518a, on R1's build). In the top's
slow view as R1 wrote it, the late copy of ``scan_out[50]`` rising from
``hclk`` is 1.605 ns, measured under the bound, and the early copy 2.415 ns,
measured with the latency, since the bound is a maximum delay. OpenSTA reads
the later of two parallel copies for setup, so the view gave 2.415 ns plus
the derate. The case of ``make view-writer-selftest`` shows it: with the
early rising arc raised 0.6 ns above the late one, R1's writer gives a late
arrival of 2.5 ns and an early one of 2.205 ns. The writer now lowers an
early copy that stands above its late copy to the late copy's values and
lists it; the self-test then reads 2.205 and 2.2 ns. The top's slow view
written again from a fresh measurement and ``make view-check
VIEW_CHECK_MODES="func shift" VIEW_CHECK_CORNERS=slow`` (531 s):

.. code-block:: text

   scan_out[50]    func   slow    setup  4.696    4.701    0.005          pass
   scan_out[50]    shift  slow    setup  28.342   28.347   0.005          pass
   VIEW CHECK PASS

The 0.005 ns is the late copy's margin. The memory-test mode, the fast and
typical corners and the hold side were not run in R3; the release run's
view check covers them.

``make view-check-selftest`` on the new slice view (a copy with
``bist_re``'s hold arcs 0.2 ns lower): the intact view passes at that bit,
the copy fails as optimistic by 0.188 ns, as it must.

The top on the slice views
==========================

``signoff run signoff/mfd_top_views.toml -j 10 --record`` (commit ac31ae6
with the views above): **SIGNOFF PASS**, 32 checks. Setup +0.033 ns
(release 1.1 on its own views +0.053 ns, flat +0.038 ns), hold +0.012 ns;
port skew 0.428 ns. Frozen 6 of 6, goals 8 of 8: no cell added, removed or
moved, no net rerouted. The ``sdc`` check takes the unit derates on the
slice instances with the ``depth_derates`` reason. Setup is 5 ps below flat
on ``res_valid`` by the late copies' margin.

The top's worst slack through the slice pins in the functional mode (ns),
worst over the port group's bits and the four instances: release 1.1's
views, release 1.2's views, and flat timing under the same constraints.

.. list-table::
   :header-rows: 1

   * - Group
     - Setup, slow
     - Hold, slow
     - Setup, fast
     - Hold, fast
   * - ``bist_addr``
     - +3.849 / +3.633 / +3.677
     - +1.024 / +0.918 / +0.926
     - +6.560 / +6.475 / +6.492
     - +0.361 / +0.314 / +0.317
   * - ``bist_bg``
     - +4.180 / +3.989 / +4.033
     - +1.053 / +0.944 / +0.950
     - +6.637 / +6.562 / +6.579
     - +0.372 / +0.325 / +0.328
   * - ``bist_clr``
     - +3.951 / +3.728 / +3.771
     - +0.831 / +0.823 / +0.834
     - +6.544 / +6.458 / +6.475
     - +0.292 / +0.277 / +0.281
   * - ``bist_en``
     - +4.109 / +3.911 / +3.954
     - +1.009 / +0.912 / +0.918
     - +6.630 / +6.557 / +6.574
     - +0.341 / +0.296 / +0.299
   * - ``bist_fail``
     - +4.764 / +4.721 / +4.726
     - +0.674 / +0.661 / +0.707
     - +6.943 / +6.927 / +6.931
     - +0.147 / +0.140 / +0.157
   * - ``bist_inv``
     - +4.310 / +4.140 / +4.184
     - +1.078 / +0.975 / +0.979
     - +6.692 / +6.621 / +6.638
     - +0.377 / +0.332 / +0.334
   * - ``bist_port``
     - +4.122 / +3.912 / +3.956
     - +0.785 / +0.775 / +0.786
     - +6.616 / +6.533 / +6.550
     - +0.271 / +0.256 / +0.259
   * - ``bist_re``
     - +4.078 / +3.873 / +3.917
     - +0.814 / +0.819 / +0.831
     - +6.599 / +6.520 / +6.537
     - +0.284 / +0.272 / +0.276
   * - ``bist_we``
     - +4.128 / +3.931 / +3.975
     - +0.767 / +0.752 / +0.763
     - +6.619 / +6.540 / +6.557
     - +0.268 / +0.251 / +0.255
   * - ``ctl_busy``
     - +3.842 / +3.800 / +3.806
     - +1.446 / +1.434 / +1.480
     - +6.571 / +6.556 / +6.560
     - +0.482 / +0.474 / +0.492
   * - ``ctl_start``
     - +4.001 / +3.787 / +3.830
     - +1.530 / +1.485 / +1.509
     - +6.560 / +6.477 / +6.494
     - +0.551 / +0.526 / +0.535
   * - ``rep_data``
     - +3.389 / +3.152 / +3.195
     - +1.233 / +1.121 / +1.127
     - +6.394 / +6.310 / +6.327
     - +0.440 / +0.398 / +0.401
   * - ``rep_valid``
     - +4.681 / +4.498 / +4.542
     - +1.384 / +1.299 / +1.308
     - +6.810 / +6.735 / +6.752
     - +0.540 / +0.493 / +0.498
   * - ``res_data``
     - +0.370 / +0.328 / +0.331
     - +1.616 / +1.607 / +1.653
     - +5.216 / +5.200 / +5.204
     - +0.547 / +0.540 / +0.558
   * - ``res_valid``
     - +0.075 / +0.033 / +0.038
     - +4.456 / +4.442 / +4.489
     - +4.867 / +4.851 / +4.856
     - +1.862 / +1.853 / +1.872
   * - ``rst_n``
     - +3.340 / +3.161 / +3.206
     - +3.209 / +3.221 / +3.237
     - +6.318 / +6.244 / +6.261
     - +1.222 / +1.195 / +1.198
   * - ``scan_in``
     - +0.401 / +0.158 / +0.202
     - +1.569 / +1.477 / +1.483
     - +3.891 / +3.796 / +3.812
     - +0.596 / +0.553 / +0.556
   * - ``scan_out``
     - +0.572 / +0.527 / +0.532
     - +1.541 / +1.528 / +1.574
     - +4.001 / +3.984 / +3.988
     - +0.518 / +0.510 / +0.528
   * - ``spw_addr``
     - +3.954 / +3.746 / +3.790
     - +0.746 / +0.658 / +0.659
     - +6.636 / +6.551 / +6.567
     - +0.176 / +0.131 / +0.133
   * - ``spw_data``
     - +4.371 / +4.156 / +4.200
     - +0.633 / +0.537 / +0.551
     - +6.783 / +6.699 / +6.716
     - +0.163 / +0.116 / +0.123
   * - ``spw_valid``
     - +4.149 / +3.926 / +3.970
     - +0.806 / +0.703 / +0.708
     - +6.715 / +6.625 / +6.642
     - +0.190 / +0.140 / +0.142

Run R0: releases 1.0 and 1.1 in one make signoff
=================================================

``THREADS=8 make signoff`` from a clean clone of 68ec3b0 (before release
1.2) with an empty build folder, beside the runs above on the same machine.
Release 1.0's 16 steps passed: slice to its pins 112 s, slice layout
3,445 s, top layout 7,496 s, top sign-off 2,240 s, then flat timing, the
targets, scan shift, MBIST on the netlists, the reset X check, replica
latency and the off-grid check with its self-test. Release 1.1's ECO layout
passed in 1,161 s. The slice's and the top's final databases, the top's
ECO stage and the ECO'd top's patch and final databases, and the slice's
slow view are byte-identical to V6's and Q4's (SHA-256). Release 1.1's
sign-off and own checks were still running when the session ended, so R0
does not show them.

CI
==

``.ci/run`` on a clean clone of 9d9ebe8 with an empty HOME: 21 of 21 steps
pass in 16.8 minutes, with the other runs above on the machine. It now also
runs the view writer's self-test and reads both release 1.2 sign-off
configurations.

What was not checked
====================

* Release 1.2's release run, one ``make signoff`` from a clean clone
  through all three releases with ``make handoff`` and ``make
  handoff-selftest`` after it, has not run; the figures above come from
  scratch runs on run Q4's build, where the views, both sign-offs and the
  checks ran one by one.
* ``make slice-budgets-check`` and ``make slice-budgets-selftest`` ran in
  run B1, not again on the regenerated budget file, whose values are
  unchanged.
* ``make handoff`` was started on R1's build and stopped: the build folder
  was copied from Q4's into a newer checkout, so the ECO's date-based
  stages (``cone.json`` against ``eco/cone.py``) began to run again. The
  hand-off of release 1.2 has therefore not been written; its slice part
  wrote and loaded all three SDC files before it was stopped.
* ``make view-check-release-1-1`` was not run on this state of the
  scripts; the release 1.1 figures above come from the check at commit
  ee0c0aa.
