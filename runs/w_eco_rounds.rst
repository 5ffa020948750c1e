=================================================
W1 to W8: ECO rounds, late leaves and useful skew
=================================================

Scratch runs at 8 threads after run V2 (``runs/v_make_signoff.rst``). They
test the changes of commits 9d7bb55 and c178e97: the ECO stage in rounds,
the top's clock tree stage giving its late port registers to the late
branch, and useful skew in the ECO's later rounds.
Figures are the flow's own, at slow, with the stage's parasitics: placement
estimates at the clock tree stage, global routes at the estimate and repair
stages and at global route, extracted wires in the ECO.

W1 and W2: the ECO in rounds
============================

V2's ECO repaired hold to +0.05 ns and the slew of two memory-test data pins
of replica bank 2 before its reroute; after it, the flow read hold
-0.10 ns and both pins at 0.63 ns against 0.595 ns, and sign-off agreed
(-0.105 ns, 0.627 ns). Scratch run V2e showed that a second round on the
rerouted wires cleared both. ``flow/common/eco.tcl`` now repeats its
legalize-and-reroute round while the extracted wires show a miss.

- **W1**, V2's routed top (``5_2_route.odb`` of V2) through the ECO with
  setup sizing in every round. Round 1 equalled V2's ECO (setup -0.17 ns,
  hold -0.10 ns after the reroute, the same 2 slew pins). Round 2 reached
  +0.03 ns setup and +0.05 ns hold before its reroute of 577 nets, and read
  -0.25 ns setup and +0.05 ns hold after it; the 2 slew pins remained,
  because round 2 looked for them after ``repair_design``, where they no
  longer showed, and buffered none. Round 3 sized again (+0.05 ns before
  its reroute of 552 nets); the run was stopped during that reroute.
- **W2**, V2's routed slice (V1's, byte-identical) through the same
  script. Round 1 equalled V1's ECO: setup +0.06 ns, hold +0.05 ns, and 4
  pins over a limit after the reroute (``wire10583/A`` and ``_30971_/Y``
  at 2.66 ns against 2.51 ns; ``u_store.u_spec_store.rdata[1]`` at 0.33 pF
  and ``rdata[5]`` at 0.31 pF against 0.30 pF, the two registers that
  sign-off has flagged since J3). Round 2 buffered the 4 (an input pin at
  the pin, a driver beside it) and routed 341 nets again: detailed route
  471, ..., 11, 0 violations. After it: setup +0.06 ns, hold +0.05 ns, no
  pin over the slew, capacitance or fanout limit. Round 3 did not start.
  The stage took 992 s against V1's 312 s, with W1 and W4 running beside
  it.

Kept (commit 9d7bb55): rounds while hold, slew or capacitance miss, three
at most; later rounds take the pins found before ``repair_design`` and
size for setup no more, since W1's second setup sizing cost 0.08 ns after
its reroute, while V2e's second round without it left setup at -0.17 ns.

W3 and W4: the late leaves
==========================

At sign-off V2's port skew was 0.655 ns: 9 of the spectrum receiver's port
registers at the west edge were late (``u_spec_rx.spw_data[11]`` at
4.60 ns against a mean of 3.944 ns). Read on V2's clock tree stage
(``4_1_cts.odb``, placement parasitics; ``spw_data[11]`` at 5.02 ns against
a mean of 4.015 ns):

- ``spw_data[11]`` to ``[15]`` hung on a branch net that also fed tree
  buffers. Each got its own leaf buffer in the step after the late branch,
  so the late branch never saw them.
- ``spw_data[0]`` to ``[3]`` (4.88 ns, leaf ``clkbuf_leaf_464``), and
  the registers of the leaves ``clkbuf_leaf_21``, ``_16`` and ``_14``
  (``spw_data`` bits from 32 to 37 and 88 to 95, 4.72 to 4.73 ns) and
  ``_9`` (replica bank 0's read data, 4.65 ns), hung on leaves that also
  carried one of the tree builder's dummy loads (``clkload58`` and others:
  an inverter with no output net). The late branch takes only leaves whose
  loads are all registers, so it passed them over.
- The late branch sorted its leaves by x and grouped them by eight. The
  west edge's leaves share an x, so V2's first group ran 461 um in y
  (x 35 to 187 um).

- **W3**: the leaf-of-its-own step also runs before the late branch at the
  top (``own_leaf_buffers``). 197 registers got their leaves there and
  72 leaves went to the late branch (37 in V2), but the latest register
  stayed at 4.650 ns; WNS -0.18 ns, 441 hold buffers at the clock tree
  stage. Stopped after that stage.
- **W4**: W3 and the late branch ignoring dummy loads, with leaves ordered
  in columns 300 um wide, up one column and down the next. 90 leaves in 12
  groups; latest register 4.340 ns against a mean of 3.997 ns (V2 4.652
  against 4.011).

.. list-table::
   :header-rows: 1

   * - Run
     - Clock tree stage: WNS / TNS (ns), hold buffers
     - Estimate: WNS / TNS
     - Repair: WNS / TNS, hold, hold buffers; worst clk path
     - Global route: WNS / TNS, hold, overflow; worst clk path
   * - V2
     - -0.17 / -1.23, 457 (7,463 um2)
     - -0.50 / -13.04
     - -0.33 / -50.92, +0.02, 592 (9,667 um2); -0.134
     - -0.11 / -0.33, -0.05, 114; -0.112
   * - W4
     - -0.11 / -0.79, 352 (5,748 um2)
     - -0.76 / -335.57
     - -0.14 / -0.28, +0.05, 437 (7,136 um2); -0.075 (``u_slice0`` to
       ``u_mag_accum``)
     - -0.64 / -178.11, -0.05, 143; -0.204 (``u_refine.state`` to the
       divider's divisor)

W4's worst paths at the estimate and at global route are in the flow-only
``path delay`` group: ``scan_en`` to the AHB side's status synchronizer
under the crossing bound of 8.474 ns (-0.765 and -0.643 ns), which the
signed-off modes do not have (``scan_en`` is held at 0 in ``func`` and
``mbist``, and the shift mode bounds its crossings at 40 ns). The ``clk``
group is better than V2's at the repair stage and worse at global route.
W4's flow is the one of the next clean run.

W5 and W6: useful skew in the later ECO rounds
==============================================

W4's routed top went on through the ECO of commit 9d7bb55 (scratch, with
V2's slice views). After round 1 the flow read setup -0.37 ns on 25
``clk`` endpoints, all but a few of them refinement registers captured
from the candidate list, and the second round, which no longer sizes for
setup, left it there (-0.37 ns after its reroute; hold +0.05 ns, no pin
over a limit). Read on the round-1 database with its extracted wires
(``u_cand_list.entry_scale[2]`` to ``u_refine.minus_offset[1]``,
-0.366 ns): the launch register gets the clock at 4.386 ns and the capture
register at 3.782 ns, against a register mean of 3.928 ns. By unit, the
candidate list's registers average 4.301 ns (up to 4.634 ns), refinement's
3.867 ns; at the clock tree stage, on placement parasitics, refinement's
registers read 4.080 ns against a mean of 3.999 ns. The lift and the gate
balancing hold on placement parasitics; routed, the candidate list's gated
branches come out late and refinement early.

``flow/common/useful_skew.tcl`` (commit c178e97) delays the clock leaves of
the capturing registers in rounds 2 and 3.

- **W5**, the same ECO from W4's routed top: round 1 equalled W4's;
  round 2 delayed no leaf, because the report's register names did not
  match the database's, which escapes the brackets. Stopped; the names
  now go through the timer (``sta::sta_to_db_pin``).
- **W6**, round 2 and 3 alone on W5's round-1 database (a scratch copy of
  ``eco.tcl`` whose loop starts at round 2). Round 2 put 29 buffers on 9
  leaves (refinement's seven, two candidate-list entry leaves; 2 to 5
  each, room 0.29 to 0.55 ns), repaired hold, buffered the 17 pins over a
  limit, and routed 586 nets again. After the reroute: setup -0.19 ns,
  TNS -0.19 ns, one ``clk`` endpoint left, which round 3's script passed
  over as no register's (the clock-gate enable of
  ``u_cand_list.g_entry[7]`` read -0.188 ns on the round-1 database; the
  endpoint's name was not printed), hold +0.03 ns, 2 pins over a limit;
  round 3 buffered those 2 and repaired hold. After round 3's reroute:
  setup -0.19 ns (TNS -0.19 ns), hold +0.05 ns, route 0 violations; the
  two rounds took 1,408 s.

W7 and W8: clock gates, and the port budgets' reference register
================================================================

V3's top ended on three setup misses at sign-off (``runs/v3_make_signoff.rst``):
the clock-gate enables of candidate-list entries 7 and 5, which
``useful_skew.tcl`` passed over as no register's, and ``spec_last`` to
``u_spec_rx.drop_count[5]`` at -0.002 ns. Read on V3's ECO database with
its extracted wires at slow (a scratch session): entry 7's gate gets the
clock at 3.53 ns (3.19 ns on the capture path), its 29 registers at 4.11
to 4.13 ns, the registers' mean is 3.97 ns; the paths that those registers
launch have 1.39 ns of slack, the enable's hold 1.90 ns. Entry 5: gate
3.44 ns, registers 4.03 to 4.05 ns, launched paths 1.14 ns, hold 1.75 ns.
Each of the candidate list's gates clocks 29 (entries) or 131 (slots)
registers.

Commit b91576b gives ``useful_skew.tcl`` the gates: a gate whose enable
misses setup gets ``sg13g2_buf_2`` cells at its clock pin, by the miss and
0.05 ns, bounded by its registers' launched paths, by the enable's hold
and by 0.4 ns after the mean for its latest register. The clock-cell tests
moved into ``flow/common/clock_cells.tcl``; both levels' clock tree stages
rerun with it gave databases byte-identical to V3's (``cmp``).

- **W7**, the ECO of commit b91576b from V3's routed top (scratch, 8
  threads, V3's slice views), then the finish stage. Round 1 equalled
  V3's (-0.28 / -4.82 ns, 36 ``clk`` endpoints, hold +0.05 ns). Round 2
  buffered 11 pins over a limit and put 29 buffers ahead of 9 leaves and
  2 gates (entry 7: needs 0.160 ns, room 0.233 ns, 2 buffers; entry 5:
  0.110 ns, room 0.322 ns, 2 buffers), and routed 601 nets again: -0.01 /
  -0.01 ns, hold +0.01 ns. Round 3 delayed one leaf by one buffer: 0.00 /
  0.00 ns, hold +0.05 ns; the ECO took 1,955 s. The finish stage repaired
  23 antenna violations in one round. ``signoff run --only timing`` on it:
  setup -0.00202 ns in ``func`` and ``mbist`` at slow, on one endpoint,
  ``spec_last`` to ``u_spec_rx.drop_count[5]``; both gate enables met;
  hold +0.051 ns; clocks, constrained, exceptions, electrical, corners,
  parasitics and sdc passed.

The last miss is the flow's view of the port budgets. They count from the
register nearest the mean clock arrival, which the SDC helper picks when
the SDC is read; the flow read the SDC right after the database, with no
wires, and sign-off reads it with its extracted wires. On W7's finished
top (scratch sessions, both corners, the finish stage's wires):

.. list-table::
   :header-rows: 1

   * - SDC read
     - reference register
     - ``spec_last`` to ``drop_count[5]``
   * - before the wires (the flow up to W7)
     - ``u_bank_xbar.u_surf_bank0.rdata[10]``
     - -0.179 ns
   * - after the wires
     - ``u_mag_accum.mid_elem[57]``
     - -0.010 ns
   * - sign-off, slow alone
     - ``u_mag_accum.mid_elem[15]``
     - -0.002 ns

The capturing register gets the clock at 3.46 ns on the capture path,
early against the mean. Commit 76cd342 makes the ECO and the finish stage
read their input's extracted wires before the SDC
(``flow/common/open_built.tcl``).

- **W8**, the ECO and finish stage of commit 76cd342 from V3's routed top
  (scratch, 4 threads, V3's slice views). Picked on V3's routed wires, the
  reference register is ``u_mag_accum.in_elem[57]`` (4.165 ns at slow),
  and the flow reads the path to ``drop_count[5]`` at +0.007 ns before
  the ECO, inside the 0.05 ns setup margin of round 1, which sized
  ``wire7269`` from ``sg13g2_buf_4`` to ``sg13g2_buf_8`` on it (the
  ECO's database reads it at +0.14 ns). Rounds 2 and 3 took the same
  decisions as W7's. The finish stage reported +0.01 ns and hold
  +0.05 ns. ``signoff run --only timing``: setup **+0.0136 ns**, hold
  **+0.051 ns**, every mode; the slack check failed only on the pending
  row for the top's slack, under which nothing failed any more, and the
  row was removed.
- **W9**, W8 with useful skew also for endpoints that meet setup by less
  than the 0.05 ns margin. Its round 2 delayed 20 leaves and gates with
  38 buffers, none of them ``drop_count[5]``'s leaf, which the flow then
  read above the margin after round 1's sizing. Stopped in round 2's
  reroute once W8's ECO database showed that sizing, with no result; the
  change is not in the flow.

``make signoff`` of b91576b from a clean clone (run V4, 22:19) built the
slice to ``final.odb`` byte-identical to V3's at every stage (``cmp`` of
``4_1_cts``, ``5_2_route``, ``5_3_eco``, ``5_4_finish`` and ``final``), and
was stopped in the top's clock tree stage once commit 76cd342 changed the
ECO; V4 has no other result. Run V5 is ``make signoff`` of 76cd342.

