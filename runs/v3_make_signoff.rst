=====================================================
V3: make signoff with ECO rounds and useful skew
=====================================================

At 8 threads (sign-off runs at ``-j 6`` for the slice and ``-j 12`` for the
top, as ``scripts/signoff.sh`` runs them).

How it ran
==========

- ``THREADS=8 make signoff`` started from a clean clone of commit 9d7bb55
  with an empty build folder (``build`` linked to an empty folder under
  /var/cache). That commit adds the ECO rounds and the late branch's
  handling of dummy loads and neighbouring leaves (runs W1 to W4,
  ``runs/w_eco_rounds.rst``).
- While the top was being routed, the clone was fast-forwarded to commit
  c178e97 (at 19:13), which adds useful skew to the ECO's later rounds
  (runs W5 and W6) after 24aca2b (comments of
  ``flow/common/late_branch.tcl``, run records, the specification), then
  to f239d62 (19:16) and 3388c59 (19:55), which change only
  ``signoff/pending``. The top's ECO stage started at 19:20, so it ran
  with c178e97's ``eco.tcl`` and ``useful_skew.tcl``; every other stage of
  both levels ran with 9d7bb55's files. The top's final database records
  3388c59 (``final.odb.commit``).
- The slice's ECO ran with 9d7bb55's ``eco.tcl``. c178e97 changes two
  things there: later rounds also start on a ``clk`` setup miss, and the
  pins of the later rounds are found through the timer. The slice met
  setup in the flow after every round (+0.06 ns) and its second round
  buffered the same 4 pins that W2 did; run again at 3388c59 (below), it
  gave a byte-identical database.
- The slice's sign-off run in ``scripts/signoff.sh`` ended SIGNOFF FAIL
  with 28 checks passing: electrical failed only because nothing failed
  under its pending row any more (the two read registers' capacitance that
  V1 and V2 missed). The row was removed (f239d62) and ``signoff run
  signoff/mfd_slice.toml -j 6 --record`` ran again on the same layout,
  before the top's sign-off started: SIGNOFF PASS.
- The top's pending rows for clocks and electrical were removed before its
  sign-off started (3388c59), on the flow's figures after the ECO; its
  slack row was kept.
- Once the top's sign-off run had started, ``make signoff`` was stopped
  and the sign-off run left to finish. The later steps of
  ``scripts/signoff.sh`` call make on targets that depend on the final
  databases, and the stage stamps of the top's clock tree stage and both
  ECO stages no longer matched the clone's files, so make would have built
  them again. Those steps ran one by one with ``make -o`` on each level's
  ``final.odb``, ``5_4_finish.odb``, ``5_3_eco.odb`` and ``4_1_cts.odb``,
  so that make took the built databases as they were.

- ``make mbist-gate`` calls make again for its simulations, and ``-o``
  does not pass to a make called so. That inner make, at commit 3388c59,
  ran the four stages whose inputs had changed since 9d7bb55 again: the
  clock tree stage and the ECO of each level (the top's ECO in 34 min).
  All four gave databases byte-identical to V3's (``sha256sum`` against
  the next stage's stamp), so no later stage ran, and V3's build folder is
  current for commit 3388c59 stage by stage.

- After commit 35418dd, which rewraps comments of
  ``flow/common/late_branch.tcl``, ``make mfd_slice-final mfd_top-final``
  in the same build folder ran both clock tree stages again (2 and 9 min)
  with byte-identical databases, and no stage after them.

V3 was thus started as ``make signoff`` of 9d7bb55 and finished with the
steps run one by one; every stage of its layout is what the flow of commit
35418dd and later builds, as the reruns above show. Run time: slice to its
pins 2 min, slice layout 52 min (its ECO in two rounds), top layout 100
min (its ECO in three rounds, 30 min), top sign-off 31 min (DRC the
longest check, 1,870 s).

Top layout
==========

.. list-table::
   :header-rows: 1

   * - Stage
     - V3
     - V2, for comparison
   * - clock tree
     - 90 late leaves in 12 groups; register mean 3.997 ns, latest
       4.340 ns; -0.11 / -0.79 ns, 352 hold buffers
     - 37 late leaves in 5 groups; mean 4.011 ns, latest 4.652 ns;
       -0.17 / -1.23 ns, 457 hold buffers
   * - repair
     - -0.14 / -0.27 ns, hold +0.05 ns, 467 hold buffers (7,626 um2);
       worst ``clk`` path -0.073 ns
     - -0.33 / -50.92 ns, hold +0.02 ns, 592 (9,667 um2); -0.134 ns
   * - global route
     - overflow 136; -0.68 / -217.63 ns (the flow-only ``path delay``
       group of the scan ports), worst ``clk`` path -0.335 ns
     - overflow 114; -0.11 / -0.33 ns, worst ``clk`` path -0.112 ns
   * - detailed route
     - 32 min; 21,091, 3,462, 2,911, 180, 46, 16, 15, 14, 14, 0 violations
     - 31 min; route 0
   * - ECO on extracted wires
     - 30 min. Before it -1.49 / -47.28 ns. Round 1: 3 wires buffered,
       103 cells added, 1,451 nets routed again; after it -0.28 / -4.82 ns
       (36 ``clk`` endpoints), hold +0.05 ns, 11 pins over a limit.
       Round 2: 11 pins buffered, 25 buffers ahead of 9 clock leaves
       (refinement's seven, 2 candidate-list entry leaves); after it
       -0.12 / -0.18 ns (3 endpoints), hold +0.01 ns, no pin over a limit.
       Round 3: 1 leaf delayed by 1 buffer, hold repaired; after it
       -0.12 / -0.17 ns, hold +0.05 ns. Route 0 after each round.
     - 15 min, one round; after it -0.17 / -1.62 ns, hold -0.10 ns, 2 pins
       over the slew limit
   * - antennas, fill, finish
     - 8 min; -0.11 / -0.17 ns, hold +0.05 ns
     - 11 min
   * - hold buffers in the final layout
     - 572 (9,341 um2), 1 on a macro input
     - 655 (10,696 um2), 1 on a macro input

Slice layout: the ECO's round 1 equalled V1's (setup +0.06 ns, hold
+0.05 ns, 4 pins over a limit after its reroute); round 2 buffered the 4
and routed 341 nets again, to 0 violations, and round 3 did not start.
223 hold buffers (3,642 um2) in the final layout.

Sign-off
========

Slice (``signoff run`` again after the pending row's removal): **SIGNOFF
PASS**, 29 checks pass. Setup +0.037 ns (output ``res_data[4]``), hold
+0.048 ns at slow and +0.052 ns at fast, worst capacitance 297.1 fF on
``u_mag.res_data[4]`` (300 fF), worst slew 0.550 ns on a bank address pin
(0.595 ns), port skew 0.288 ns, IR drop 0.072%, mutants 28 of 30.

Top (``signoff run signoff/mfd_top.toml -j 12 --record``, started by
``scripts/signoff.sh``): **SIGNOFF OPEN**, 29 checks pass, open on slack
only.

.. list-table::
   :header-rows: 1

   * - Check
     - V3
     - V2
   * - setup at slow, func and mbist
     - -0.110 ns, 3 of 11,525 endpoints, 0.170 ns in all:
       ``u_mag_accum.cand_delay[1]`` to the clock-gate enable of
       ``u_cand_list.g_entry[7]`` (-0.110 ns), ``cand_key[2]`` to entry
       5's gate enable (-0.058 ns), ``spec_last`` to
       ``u_spec_rx.drop_count[5]``
     - -0.176 ns, 23 refinement endpoints
   * - hold
     - +0.061 ns at slow, +0.051 ns at fast
     - -0.105 ns at slow, -0.014 ns at fast
   * - shift mode
     - setup +19.42 ns, hold +0.051 ns
     - hold -0.105 ns, as in every mode
   * - port skew at slow
     - 0.400 ns (``clk``; 0 of 315 port registers over), 0.123 ns
       (``hclk``)
     - 0.655 ns, 9 over
   * - electrical
     - pass: worst slew 0.585 ns on replica bank 3's ``A_BIST_ADDR[4]``
       (0.595 ns), capacitance and fanout within limits
     - 2 pins at 0.627 ns
   * - IR drop
     - 0.70% (VSS), 0.54% (VDD)
     - 0.69%
   * - mutants
     - 26 of 30, 19 of 20 in control
     - the same
   * - levels
     - pass (the slice's report says PASS)
     - fail (slice OPEN)
   * - DRC, LVS, routing, antennas, gate-level simulation, crossings,
       equivalence, clocks
     - pass
     - pass (clocks failed)

Entry 7's gate reads its clock at 3.19 ns on the capture path, against a
registers' mean of 3.97 ns and the enable's launch at 4.03 ns: a gate
ahead of its branch gets the clock early, and ``useful_skew.tcl`` delays
register leaves only.

Flat timing (``make flat-timing``): FAIL. Setup -0.110 ns at slow in the
func and mbist modes (2 endpoints, the two gate enables), +19.420 ns in
shift; hold +0.048 ns at slow and +0.021 ns at fast in every mode; worst
path across a slice boundary +0.091 ns (setup, ``scan_in[37]`` into slice
3) and +0.021 ns (hold, ``u_spec_rx.spw_data[106]`` into slice 3 at fast).
The slice port flags are in *Integration notes*.

The project's own checks, on V3's final databases (``make -o`` as above):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - targets of both final layouts (``mfd_slice-targets-final``,
       ``mfd_top-targets-final``)
     - pass
   * - scan shift through both final netlists (``make scan-shift``)
     - pass, 60 chains, longest 409 flops
   * - MBIST on the final netlists (``make mbist-gate``)
     - pass: 20,501 cycles; clean case no fail bit; a planted fault in the
       spectrum store, an FFT bank and replica bank 2 sets only that
       macro's bit (0x00008, 0x00100, 0x04000). The step took 68 min, most
       of it the inner make's reruns above
   * - reset X check, replica latency, off-grid check and its self-test
     - pass

Hand-off
========

``make handoff handoff-selftest`` in the clone at 3388c59, after the
reruns above (no stage ran again): every SDC of both levels loads on the
handed-over netlist, SPEF and Liberty (slice func: setup +0.037 ns, hold
+0.048 ns at slow), and the load check fails on the renamed port, as it
must. The manifest is listed in *Integration notes*.

Release runs
============

Both in the clone at commit 3388c59, each with its own ``--out``:
``signoff run signoff/mfd_slice.toml --release``: **SIGNOFF PASS**, 30
checks pass (mutants: 26 of 30 with the design's own bench alone, the
release count, passes). ``signoff run signoff/mfd_top.toml --release``:
SIGNOFF FAIL, 30 checks pass; slack fails on the setup miss above, which a
release does not let stand open.
