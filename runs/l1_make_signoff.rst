=========================================
L1 and L2: clean build of 9cd884a, views
=========================================

L1 ran ``make signoff`` at 8 threads in a fresh clone of commit 9cd884a,
with an empty build folder. The slice was built, signed off and run again
with ``--release``. The top's detailed route ended its eleven rounds with
202 violations, its last rounds taking 18 to 41 minutes each. The ECO and
finish stages allow ten rounds each and would have taken hours more at that
count, so the run was stopped when the ECO stage began.
The picture ``runs/mfd_top_routed.png`` showed its routed top until later runs replaced it. The top was not signed off, and flat timing, the
scan shift, the gate-level MBIST, the hand-off views and the top's release
run did not run.

L2 took L1's stitched top placement through the clock tree, repair, global
and detailed routing with the slice's timing views written again from L1's
routed slice with ``test_mode`` held at 0 (commit 0b02447), in a scratch
folder at 8 threads.

Slice (L1)
==========

``signoff run signoff/mfd_slice.toml --record`` ended::

   SIGNOFF OPEN mfd_slice (not signed off): 28 passed; open: electrical;
   not applicable: frozen, rebuilt, levels, faults, record

and ``--release``::

   SIGNOFF FAIL mfd_slice (not signed off): 29 passed; failed: electrical;
   not applicable: frozen, rebuilt, levels, faults

Its slack, capacitance and routing figures equal those of J3, which was
built stage by stage in a scratch folder, so the make rules reproduce it.

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - Setup at slow
     - +0.061 ns inside, +0.037 ns on ``res_data[4]`` against its budget
   * - Hold
     - +0.042 ns
   * - Recovery and removal of ``rst_n``
     - +1.853 ns and +0.872 ns, at the slice's reset synchronizer
   * - Port skew, clock slew
     - 0.288 ns at slow (0.5 ns), 44.7 ps at typical (150 ps)
   * - Capacitance at slow
     - 2 pins over 300 fF: ``u_store.u_spec_store.rdata[1]`` 317.3 fF,
       ``rdata[5]`` 314.1 fF, in all three modes
   * - Routing, DRC, LVS, antennas
     - clean
   * - Static IR drop
     - 0.072% (VSS), 0.067% (VDD), against 1.5%
   * - Mutants
     - 28 of 30, 26 of 30 by the top bench alone; control 19 of 20
   * - Time
     - shape 2 min, layout 48 min, sign-off 38 min

Top (L1)
========

.. list-table::
   :header-rows: 1

   * - Stage
     - Figure
   * - Global-route overflow
     - 134 (Metal5 94, Metal3 22, Metal4 12, TopMetal1 5)
   * - After repair, WNS / TNS, hold
     - -0.78 / -2.40 ns, +0.03 ns
   * - Hold buffers after repair
     - 267 (4,360 um2)
   * - Detailed route, violations by round
     - 18,186, 2,694, 2,135, 481, 336, 308, 287, 223, 213, 212, 202
   * - Left after round 10
     - 202: TopMetal1 160, Metal5 31, Metal4 10, TopVia1 1
   * - Extracted after routing, WNS / TNS, hold (ns)
     - -0.32 / -2.07, -0.19 / -1.07 (no ECO)

The top's worst paths after repair all ended at the slices' ``rst_n``::

   3.670   clock network delay (propagated)
   5.972 ^ u_slice3/rst_n (mfd_slice)
  -4.694   library setup time
  -0.777   slack (VIOLATED)

The slice's timing views were written with ``test_mode`` free, so
``write_timing_model`` timed ``rst_n`` through the reset synchronizer's test
bypass into every register's reset. That path exists only in test mode, at
the 25 MHz shift clock. Inside the slice, the functional path ends at the
synchronizer, whose recovery check passes by 1.85 ns. J1's views had given
the arc as 1.26 ns. The views are now written with ``test_mode`` held at 0
(``flow/common/abstract.tcl``), and the arc becomes -0.48 ns at slow.

As in T5, the router's remaining violations are TopMetal1 shorts and spacing
errors over replica bank 3 and Metal5 shorts at the banks' north edge.

Top with the new views (L2)
===========================

.. list-table::
   :header-rows: 1

   * - Stage
     - L1
     - L2
   * - Clock tree, WNS / TNS, hold (ns)
     - -0.77 / -2.51, +0.05
     - +0.05 / 0.00, +0.05
   * - Repair, WNS / TNS, hold (ns)
     - -0.78 / -2.40, +0.03
     - +0.11 / 0.00, +0.03
   * - Hold buffers after repair
     - 267 (4,360 um2)
     - 293 (4,785 um2)
   * - Global route, WNS / TNS, hold (ns)
     - -0.45 / -1.37, -0.14
     - +0.38 / 0.00, +0.03
   * - Global-route overflow
     - 134
     - 95

L2's detailed route went 18,086, 2,715, 2,328, 556, 391, 343, 315, 259 and
248 in rounds 0 to 8, as L1's did, and was stopped there: the views change
the timing, not the routes' crowding over replica bank 3.

Not checked
===========

Neither L1's top nor L2 reached the ECO, antenna and fill stages, so neither
was extracted after routing, signed off or timed flat. The figures above
are the flow's own, on global-route parasitics. The slice of L1 was not
rebuilt with the new views' script, whose output differs only in the
timing views.
