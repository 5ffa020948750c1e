=====================================================
F5: release 1.3 rebuilt by make signoff at 764ebbb
=====================================================

Run F5 ran ``make signoff`` in a clean clone of 764ebbb with an empty build
folder, on a 15-core machine of the same kind as F4's, at 8 threads a
stage. F4's build folder was gone with its machine, and the integration
notes needed its flat timing per port group and its budget check, which
F4's run record does not hold. 764ebbb has the same flow files as F4's
layouts (55db112, d43c845), the mended budget measurement and the budgets
committed from F4 (577ed55).

Layouts
=======

Every stage repeats F4's figures (``f4_make_signoff.rst``). The slice: the
mending ECO ends at +0.0498 ns setup and +0.0426 ns hold on the extracted
wires. The top: clock tree -0.51 ns; global route -1.04 ns, -0.14 ns hold;
detailed route -2.00 ns; ECO rounds -12.84, -2.66, -1.76, -0.69, -0.69 ns;
finish -0.51 ns; the closing ECO takes one leaf off its clock lift, offers
three registers an earlier clock, buffers 12 outputs (26 cells, 313 nets)
and adds 2 cells and 14 nets in its round on the extracted wires, ending
at +0.10 ns; the mending ECO has nothing to resize (+0.0951 ns, +0.0455 ns).

The sign-off netlists of both levels and the slice's SPEF hash as F4's
(the header of ``flow/handoff/mfd_slice.built_budgets.tcl`` names F4's),
and the slice's GDS has F4's size (34,954,594 bytes). The top's layout is
not byte for byte F4's: its GDS is 91,505,598 bytes (F4: 91,505,526) and
its SPEF, without the date line, hashes 49ba8394b805 at slow (F4:
70dfa35f8e6d). Where the routing differs was not traced.

``make signoff``
================

2 h 46 min wall-clock (slice shape and layout 25 min, top layout 71 min of
which 30 in the ECO's five rounds, then the sign-offs, views and checks side
by side).

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``signoff run signoff/mfd_slice.toml -j 6 --record``
     - **SIGNOFF PASS**, 29 checks; setup +0.050 ns, hold +0.043 ns
   * - slice views; ``signoff run signoff/mfd_slice_budgets.toml -j 6
       --record`` on the committed budgets
     - **SIGNOFF PASS**, 30 checks; setup +0.056 ns, hold +0.043 ns
   * - ``signoff run signoff/mfd_top.toml -j 6 --record``
     - **SIGNOFF PASS**, 31 checks; setup +0.095 ns, hold +0.045 ns
   * - ``signoff run signoff/mfd_top_views.toml -j 6 --record``
     - **SIGNOFF PASS**, 31 checks
   * - ``make flat-timing``
     - **FLAT TIMING PASS**: setup +0.056 ns, hold +0.043 ns at slow and
       +0.045 ns at fast; 15 port groups flagged over the three modes
   * - ``make slice-budgets``
     - **FAIL**: the measurement equals the committed file in every budget;
       only its header line differs, in the hashes of the top's SPEF at slow
       and fast. The script then left out ``make slice-budgets-check`` and
       its self-test as not run.
   * - ``make view-check``; ``make view-check-release-1-1``; ``make
       view-check-selftest``; ``make view-writer-selftest``
     - **VIEW CHECK PASS**: slice at most 0.055 ns pessimistic
       (``res_data[9]`` hold at slow, bound 0.267 ns), top 0.122 ns
       (``scan_in[41]``, bound 0.542 ns); the three self-tests fail their
       bad inputs, as they must
   * - antenna checks of both GDS and their self-test; targets of both
       levels; ``make scan-shift``, ``make mbist-gate``, ``make
       reset-xcheck``, ``make replica-latency``, ``make reset-crossing``
       and its self-test, ``make offgrid-check`` and its self-test, ``make
       power-sources-check``
     - pass

``signoff run --record`` left ``runs/signoff.csv`` unchanged: every figure
of the four sign-offs equals F4's to the digits recorded.

After the run, by hand on F5's build: ``make slice-budgets-check``, SLICE
BUDGET CHECK PASS; ``make slice-budgets-selftest`` passes; ``make
mbist-gate-selftest`` ends in MBIST GATE FAIL on its broken netlist
(MBIST_FAIL 0x00000 after 20,510 cycles, 0x00008 expected), as it must.
In ``make mbist-gate`` each of the four cases took 20,510 cycles and
passed.

``scripts/budget_table.py`` wrote the functional-mode table of the
integration notes from F5's ``build/budgets``; it stops on the shift mode,
whose ``rst_n`` removal line has a slack alone and no flat slack.

``make handoff`` on F5's build passes (every SDC loads cleanly). Its
manifest gives each view the size that F4's gives, except the top's GDS
(72 bytes larger) and the top's three SPEF files (32 bytes larger; the
slice's are 3 bytes smaller, a shorter date line). F5's views were not
compared with F4's byte for byte, since F4's files are gone. The hand-off
stays F4's (integration notes, Open items).
