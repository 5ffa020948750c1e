===========================================================================
R0 and R1: release 1.2, timing views with each level's variation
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
