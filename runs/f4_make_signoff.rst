=====================================================
F4: release 1.3 with edge diodes from make signoff
=====================================================

Run F4 built both levels from an empty build folder with ``make signoff``
on the 15-core machine, at 8 threads for every stage, to check that the
tree rebuilds the signed-off layouts of run F3 (``f3_mending_eco.rst``)
and to write the timing views and the hand-off from them. F3's top kept
F1's stages up to its closing ECO, laid out on F1's slice views; F4 lays the
top out on the views of the mended slice, as a make of the tree does.

The run started at 55db112. Once the slice's layout and the top's placement
had passed, the script was stopped and ``make signoff`` started again at
d43c845 on the same build folder, which changes only ``scripts/signoff.sh``
and ``scripts/views.sh``: the slice's sign-off then runs beside the top's
routing, and the top's two sign-offs, the views and the layout checks run
side by side. Make found every stage built at 55db112 current, since the
flow's files are the same, and rebuilt none.

Layouts
=======

The slice's stages repeat F1's and F3's figures at every stage (global
route -0.30 ns, detailed route -2.84 ns, ECO +0.06 ns, finish +0.06 ns and
+0.04 ns hold), and its mending ECO took off the same 395 gates
(1,519 um2, utilization 52.078% to 51.976%). Its sign-off figures equal
F3's.

The top's stages before detailed routing repeat F1's to the hundredth of a
nanosecond, on the new slice views. From detailed routing on they differ
slightly:

.. list-table::
   :header-rows: 1

   * - Stage
     - F4 setup, hold (ns)
     - F1 setup, hold (ns)
     - Time (s)
   * - clock tree
     - -0.51, +0.05
     - -0.51, +0.05
     - 754
   * - repair on global routes
     - -0.57, +0.01
     - -0.57, +0.01
     - 118
   * - global route (2,645 edge diodes, 37 by antenna repair; overflow 217, as F1)
     - -1.04, -0.14
     - -1.04, -0.14
     - 270
   * - detailed route
     - -2.00, -0.13; 0 violations
     - -1.98, -0.13; 2 violations
     - 1,867
   * - ECO, rounds 1 to 5
     - -12.84, -2.66, -1.76, -0.69, -0.69
     - -13.76, -2.28, -1.54, -0.63, -0.63
     - 4,839
   * - finish
     - -0.51 (TNS -10.34), +0.05
     - -0.61, +0.05
     - 708
   * - closing ECO
     - -0.03 before its round on the extracted wires, +0.10 after; +0.05
     - -0.05, then -0.00 (read at two decimals)
     - 1,954
   * - mending ECO
     - +0.0951, +0.0455 on the extracted wires; nothing to resize
     - (F3) -0.0013 to +0.0254
     - 54

The closing ECO took one leaf off its clock lift, offered three launching
registers an earlier clock, buffered 12 slow gate outputs (26 cells added,
313 nets routed again), and its round on the extracted wires added two
cells and routed 14 nets again. The top's layout step took 3 h 6 min, of
which the ECO's five rounds took 81 min.

.. image:: mfd_top_f4.png
   :width: 600
   :alt: mfd_top of run F4, final layout

Checks
======

Every step of ``make signoff`` below ran on F4's final databases and GDS;
times are wall-clock, with the chains running side by side.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - slice layout and abstract; top placement beside it
     - pass
     - 56 min
   * - ``signoff run signoff/mfd_slice.toml -j 6 --record``, beside the
       top's layout
     - **SIGNOFF PASS**, 29 checks (not applicable: frozen, rebuilt,
       levels, faults, record); setup +0.050 ns, hold +0.043 ns; cell area
       394,472 um2; IR drop 0.082%
     - 29 min
   * - top layout
     - pass
     - 3 h 6 min
   * - ``signoff run signoff/mfd_top.toml -j 6 --record``
     - **SIGNOFF PASS**, 31 checks (not applicable: frozen, rebuilt,
       record); setup +0.095 ns at slow, hold +0.045 ns at fast (shift) and
       +0.094 ns at slow; cell area 703,162 um2; 187.0 mW; IR drop 0.43%
     - 40 min
   * - ``make flat-timing``
     - **FLAT TIMING PASS** in every mode: setup +0.056 ns at slow, hold
       +0.043 ns at slow and +0.045 ns at fast
     - 6 min
   * - ``make mfd_slice-antenna``, ``make mfd_top-antenna``,
       ``make antenna-selftest``
     - **antenna: PASS** on both final GDS, 31 checks of the deck each; the
       self-test fails on its exposed gate, as it must
     - 13 and 33 min
   * - ``make replica-latency``, ``make reset-crossing``,
       ``make reset-crossing-selftest``, ``make power-sources-check``
     - pass
     - 3 min
   * - ``make mfd_slice-targets-final``, ``make mfd_top-targets-final``,
       ``make offgrid-check``, ``make offgrid-selftest``
     - pass; slice utilization 52.0% of 1,492,010 um2
     - 3 min
   * - ``make scan-shift``
     - SCAN SHIFT PASS: 60 chains, longest 409 flops
     - 4 min
   * - ``make mbist-gate``
     - MBIST GATE PASS in all four cases (clean, and a fault planted in
       ``spec_store``, ``fft_bank`` and ``rep_bank``), 20,510 cycles each
     - 10 min
   * - ``make reset-xcheck``
     - RESET XCHECK PASS on the RTL and on both final netlists
     - 1 min
   * - ``scripts/views.sh``: the slice's views, then ``signoff run
       signoff/mfd_top_views.toml -j 6 --record``
     - **SIGNOFF PASS**, 31 checks (not applicable: rebuilt, faults,
       record); frozen and goals pass; setup +0.095 ns, hold +0.045 ns
     - 2 and 40 min
   * - ``scripts/views.sh``: ``make slice-budgets``
     - **FAIL**: the measurement stopped in every mode and corner with
       "clk drives 2 leaf pins, not one". Each slice's ``clk`` pin now
       also drives the antenna diode that the flow puts beside the cell it
       feeds, and ``scripts/slice_budgets.tcl`` expected one load. The
       three steps that read the committed budgets were left out as not
       run.
     - 4 min
   * - ``scripts/views.sh``: ``make mfd_top-views``
     - pass
     - 8 min
   * - ``scripts/views.sh``: the view check and its self-tests
     - ``make view-check``: **VIEW CHECK PASS**, no port optimistic at
       either level; the slice's views at most 0.055 ns pessimistic
       (``res_data[9]`` hold at slow, bound 0.267 ns), the top's at most
       0.122 ns (``scan_in[41]`` hold at slow, bound 0.542 ns).
       ``make view-check-release-1-1`` and ``make view-check-selftest``
       were still running when this record was written; their results are
       not recorded here
     - 24 min

The run ends in **FAIL** for the budgets alone; both levels' sign-offs, the
top's on the slice views, flat timing, the antenna checks and every own
check of the final layouts pass.

After the run
=============

On F4's build, at the commits named:

- 577ed55: ``scripts/slice_budgets.tcl`` passes over the
  ``sg13g2_antennanp`` beside the entry pin, which has no timing arcs.
  ``make slice-budgets`` then measured the budgets on F4's top; they
  differed from the committed ones (A4's), and the same commit makes the
  measurement ``flow/handoff/mfd_slice.built_budgets.tcl`` and the port
  entries of ``signoff/mfd_slice_budgets.toml``. ``make slice-budgets``
  then passes.
- ``make slice-budgets-check``: SLICE BUDGET CHECK PASS; ``make
  slice-budgets-selftest`` passes.
- ``signoff run signoff/mfd_slice_budgets.toml -j 6 --record``:
  **SIGNOFF PASS**, 30 checks (not applicable: rebuilt, levels, faults,
  record), setup +0.056 ns, hold +0.043 ns, the slice's layout frozen;
  26 min.
- 7da269a, in a clean checkout: ``make handoff`` (8 min) and ``make
  handoff-selftest`` (3 min) pass; every SDC loads cleanly on the
  handed-over views of its level. The top's Liberty views name
  ``d43c845cf48d+changes``, since they were written in the run's working
  tree after ``--record`` had changed ``runs/signoff.csv`` there; nothing
  else in it differed from d43c845.

Before the measurement was mended, the same sign-off ran against A4's
budgets in a clean checkout of af69f40 (``scripts/views.sh slice``): SIGNOFF PASS,
setup +0.056 ns, hold +0.043 ns. That run judged budgets that F4's top
does not leave, and its figures were not recorded.

Not run: a ``make signoff`` from a clean clone of a commit that holds the
mended measurement and the budgets as built, which would take the whole
run in one piece.
