=====================================================
V1 and V2: make signoff, clean and with the new tree
=====================================================

Both at 8 threads (sign-off runs at ``-j 6`` for the slice and ``-j 12`` for
the top, as ``scripts/signoff.sh`` runs them).

- **V1** is ``THREADS=8 make signoff`` from a clean clone of commit b384c38
  with an empty build folder (``build`` linked to an empty folder under
  /var/cache). That commit adds to M1's flow the ``test_mode`` buffer, the
  fanout split and the slice assertions' guard (commit 5d8c266). Run time:
  slice to its pins 2 min, slice layout 37 min, top layout 84 min (the last
  hour at lowered priority beside V2), top sign-off 43 min, the project's own
  checks 22 min.
- **V2** is the top again from its clock tree stage, at commit 05a770f, which
  adds the late branch and the lift of the top's tree (run Y5,
  ``runs/y_clock_lift.rst``). It ran in a copy of V1's build folder taken
  when V1's slice was routed: the slice's stages and the top's placement
  stages were current by content (the slice's clock tree stage ran again,
  since ``cts.tcl`` changed, gave the same database, and nothing after it
  ran). The slice's sign-off results are V1's. The steps after the top's
  layout were those of ``scripts/signoff.sh``, run one by one. V2 is
  therefore not a run from a clean checkout; its top is built entirely from
  commit 05a770f's files.

V1's top reproduces Y3 and V2's top reproduces Y5 at the clock tree stage,
figure for figure. The top's placement of both equals M1's byte for byte.

Top layout
==========

.. list-table::
   :header-rows: 1

   * - Stage
     - V1 (commit b384c38)
     - V2 (commit 05a770f)
   * - clock tree
     - 6.5 min; -0.13 / -0.96 ns, 617 hold buffers
     - 13 min (beside V1); -0.17 / -1.23 ns, 457 hold buffers
   * - repair
     - -0.20 / -4.72 ns, hold -0.00 ns, 744 hold buffers (12,149 um2)
     - -0.33 / -50.92 ns, hold +0.02 ns, 592 (9,667 um2)
   * - global route
     - overflow 109; -0.46 / -2.61 ns, hold -0.14 ns; worst ``clk`` path
       candidate list to refinement (-0.458 ns)
     - overflow 114; -0.11 / -0.33 ns, hold -0.05 ns; worst ``clk`` path
       inside refinement (-0.109 ns)
   * - detailed route
     - 36 min; 20,563, 3,114, 2,730, 218, 88, 2, 2, 0 violations
     - 31 min; 20,617, 3,358, 2,733, 228, 63, 37, 31, 29, 29, 1, 1
   * - ECO on extracted wires
     - 15 min; after it -0.44 / -2.89 ns, hold +0.05 ns; route 0
     - 15 min; after it -0.17 / -1.62 ns, hold -0.10 ns; route 0
   * - antennas, fill, finish
     - 11 min
     - 11 min
   * - hold buffers in the final layout
     - 843 (13,766 um2, over the 13,000 um2 budget), 18 on macro inputs
     - 655 (10,696 um2), 1 on a macro input

Sign-off
========

Slice (V1's run, used by both): SIGNOFF OPEN, 28 checks pass, open on
electrical only: ``u_store.u_spec_store.rdata[1]`` 317.3 fF and ``rdata[5]``
314.1 fF against 300 fF, as in L1 and M1. Setup +0.037 ns, hold +0.042 ns.
The slice's final database is byte-identical to the one of L1 and M1 (``cmp``); its GDS was streamed again, and its header dates differ.

.. list-table::
   :header-rows: 1

   * - Top check
     - V1
     - V2
   * - verdict
     - SIGNOFF FAIL, 26 pass; failed electrical; open slack, clocks, levels
     - SIGNOFF FAIL, 26 pass; failed electrical; open slack, clocks, levels
   * - setup (slow, func and mbist)
     - -0.391 ns, 17 endpoints, ``u_cand_list.entry_scale[2]`` to
       ``u_refine.minus_offset[1]``
     - -0.176 ns, 23 endpoints, ``u_cand_list.entry_scale[0]`` to
       ``u_refine.plus_offset[2]``
   * - hold
     - passes (+0.011 ns)
     - -0.105 ns at slow, -0.055 ns at typical, -0.014 ns at fast, 2
       endpoints in every mode: ``u_top_bist.addr_q[4]`` to
       ``u_bank_xbar.u_rep_bank3.u_macro/A_BIST_ADDR[4]``
   * - port skew (clk, slow)
     - 1.048 ns, 142 of 315 port registers over, ``u_spec_rx.spw_data[47]``
       at 4.85 ns against a mean of 3.802 ns; 0.656 ns at typical
     - 0.655 ns, 9 of 315 over, ``u_spec_rx.spw_data[11]`` at 4.60 ns
       against a mean of 3.944 ns; typical passes
   * - electrical
     - slew, 2 pins: ``u_bank_xbar.u_rep_bank2.u_macro/A_BIST_DIN[41]``
       0.617 ns and ``[59]`` against the macro's 0.595 ns, every mode;
       capacitance and fanout pass
     - the same 2 pins at 0.627 ns; capacitance and fanout pass
   * - gatesim
     - passes (24 of 24)
     - passes (24 of 24)
   * - levels
     - open: the slice is OPEN
     - open: the slice is OPEN
   * - DRC, LVS, routing, antenna, IR, crossings, mutants, equiv, and the rest
     - pass
     - pass

``test_mode``'s slew and the fanout misses of M1 are gone in both. The two
slew misses on replica bank 2's memory-test data pins are new against M1's
list; the ECO buffers their driver but the rerouted wire ends over the
macro's limit again.

Flat timing and the project's own checks
========================================

.. list-table::
   :header-rows: 1

   * - Check
     - V1
     - V2
   * - flat timing (``make flat-timing``)
     - FAIL: setup -0.391 ns (func, mbist at slow, 17 endpoints); hold
       passes
     - FAIL: setup -0.176 ns (23 endpoints); hold -0.105 ns at slow and
       -0.014 ns at fast (2 endpoints, the top's memory-test address path
       above) in every mode
   * - targets of both final layouts
     - pass
     - pass (utilization 74.6%, 60 chains, longest 409 flops)
   * - scan shift, 60 chains
     - pass
     - pass
   * - gate-level MBIST (``make mbist-gate``)
     - pass: 20,501 cycles; planted faults read 0x00008 (spectrum store),
       0x00100 (transform bank), 0x04000 (replica bank), each on its own
       macro's bit only
     - pass, the same figures
   * - reset X check, replica latency, off-grid check and its self-test
     - pass
     - pass

The slice port budgets that flat timing flags in V2's functional mode are
listed with their figures in *Integration notes*, Slice abstracts and
budgets.

Release runs
============

``signoff run signoff/mfd_slice.toml --release`` on the slice (at commit
05a770f, V1's slice): SIGNOFF FAIL, 29 passed, failed electrical (the two
read registers' capacitance, which the release bars do not let stand open).
``signoff run signoff/mfd_top.toml --release`` on V2's top (at commit
05a770f): SIGNOFF FAIL, 27 passed; failed slack, clocks, electrical and
levels, with the figures of the sign-off run above (setup -0.176 ns, hold
-0.105 ns, port skew 0.655 ns, slew 0.627 ns, the slice OPEN).

Hand-off
========

``make handoff handoff-selftest`` on V2 (8 min): every SDC of both levels
loads on the handed-over netlist, SPEF and Liberty, and the load check fails
on the renamed port, as it must. The manifest is listed in *Integration
notes*. The netlist and SDC files carry commit 05a770f with "+changes", since
the sign-off run's ``--record`` had rewritten ``runs/signoff.csv`` in the
clone; no flow file differed.

V2e: a second ECO round (scratch)
=================================

Both of V2's remaining hold and slew misses were repaired by the ECO before
its reroute and came back after it. A scratch ECO stage ran V2's ECO again
on V2's routed top and then, with the rerouted wires extracted, a second
round (``runs/scripts/eco_second_round.tcl``): a buffer at each macro pin
still over the slew limit, hold repair, the same legalization of the changed
cells, and a reroute of the 258 touched nets.

- after the first round, as in V2: setup -0.17 ns, hold -0.10 ns, 2 slew
  pins (``A_BIST_DIN[41]``, ``[59]`` of replica bank 2 at 0.63 ns)
- after the second round: setup -0.17 ns, hold +0.05 ns, no pin over the
  slew, capacitance or fanout limits; 3 more hold buffers; detailed route
  114, 16, 0 violations; 22 min for the stage against 15

These are the flow's own figures with extracted wires, not sign-off. The
second round belongs in ``flow/common/eco.tcl`` as a loop over the same
steps, for the next run.
