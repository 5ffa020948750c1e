====================================================
A1 to A4: release 1.3's top closed on its own layout
====================================================

Run U8 (``runs/u_release_1_3.rst``) left release 1.3's top at SIGNOFF FAIL:
setup -0.136 ns at slow on 4 endpoints, and 2 shorts and 1 Metal5 spacing
violation over replica bank 3. These runs add a stage after the finish
stage, the closing ECO (``flow/common/close.tcl``, ``5_5_close``), which
repairs both on U8's finished database. Every stage before it is U8's,
unchanged (their content stamps match the committed sources). Runs on the
15-core machine of U8, in U8's build folder.

A1: scratch trials on U8's finished top
=======================================

Each trial opened ``5_4_finish.odb`` with its extracted wires, the top's ECO
margins and the routing stages' layer reserves, in a scratch folder, at 1 to
7 threads. Setup figures are the flow's, before any reroute unless stated.

.. list-table::
   :header-rows: 1

   * - Trial
     - What
     - Result
   * - repair_timing as the ECO runs it
     - the full move set, with the global routes of the routed stages, with
       new global routes, with placement estimates, with the offending net
       set dont_touch
     - every one stopped with RSZ-0074 (net6311, later net1619: "found route
       to 1 pins") or a crash in the rebuffer move
   * - sizing and pin swaps (``-sequence sizeup,swap``)
     - margin 0.1 ns, all 27 endpoints below it
     - -0.136 to -0.032 ns: 13 cells sized up (among them the
       ``sg13g2_buf_2`` on slice 0's ``res_data[22]`` wire), 12 pin swaps;
       left: the clock-gate enable of candidate-list entry 7
   * - a second pass of the same
     - on the one endpoint left
     - 11 more pin swaps, +0.033 ns
   * - useful skew at entry 7's gate
     - ``useful_skew.tcl`` as the ECO calls it
     - no room: the paths that entry 7's registers launch keep less than
       the margin
   * - launch earlier
     - the enable's worst start, ``u_mag_accum.cand_delay[1]``, hangs below
       a clock lift (``clk_lift_867055``, 0.144 ns); its leaf's 8 registers
       have at least 2.3 ns of setup slack at their inputs
     - that start from -0.032 to +0.135 ns; the next starts
       (``cand_delay[0]`` -0.029, ``u_top_seq.window[0]`` +0.014) then lead,
       all through the same chain of about 50 gates
   * - a buffer after each gate with an edge over 0.25 ns on the path
     - ``sg13g2_buf_8`` beside the driver
     - after the reroute of the first close run, -0.026 ns: the path then
       ran through another branch of the chain
   * - routing the 4 nets of the 6 finish-stage violations again
     - wires destroyed, detailed route of 10 iterations, 4 threads
     - 1 violation left (TopMetal1 spacing, ``_04073_`` to ``net10736``)
   * - the same 4 nets routed together with the 134 nets of the timing
       repairs
     - first close run
     - 13 violations; a further round on their nets left 16
   * - rounds on those 16
     - 25 iterations; 25 iterations with TopMetal1 guides one global-route
       cell wider on each side
     - 9; 6
   * - incremental global route of the violating nets
     - the nets taken off a pin and put back, or buffered, with a
       TopMetal1 adjustment over the bank
     - no new route in the first case; in the second one net kept its
       route and the other lost its guides

The violations all lie on TopMetal1 over replica bank 3, the only upright
layer over the banks. Between the power straps (every 30 um, 3 um wide) 7
tracks of 3.28 um fit; the global router counts about 8.3. Counted in U8's
finished DEF, 5 to 8 upright TopMetal1 wires cross each 30 um of the bank
between x = 2,820 and 3,420 um, and 1 to 3 east of 3,450 um.

A2: the mended RTL from an empty build folder
=============================================

On a new 15-core machine, in an empty build folder under /var/cache
(``build`` linked to it), at 8 threads. The RTL is that of 575b322 (the slave
mended for a write that ``hresetn`` cuts after its deciding edge), the flow
that of c72454c (the closing ECO stage in make), the bench that of d12da26.

- Slice: ``make mfd_slice-final`` and its views. The final database and
  DEF begin with SHA-256 db8c0b395f9a9e57 and df9b785c4ac09814, as in R2
  and U8. ``signoff run signoff/mfd_slice.toml -j 6 --record``: **SIGNOFF
  PASS**, 29 checks, setup +0.061 ns, hold +0.046 ns.
- Function: ``signoff run signoff/mfd_top.toml --only
  lock,design,bench,coverage,mutants``: all five pass; bench 16 of 16,
  coverage 6 of 6, mutants 2 of 2. The mutants that survive are listed in
  the sign-off's notes: ``u_refine.surf_rd_en`` stuck at 1,
  ``u_spec_rx.block_pending`` never reset, the ``test_mode`` mux of the
  slices' reset synchronizer, and ``config_write`` stuck at 1.
- ``make reset-crossing``: BENCH PASS; ``make reset-crossing-selftest``
  passes (the bench fails on release 1.1's slave).
- Top: ``make THREADS=8 mfd_top-close``. The session ended during the
  closing ECO stage, so the run has no final database, no GDS and no
  sign-off. Flow figures at slow:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Routing
     - Time (s)
   * - stitch
     - +0.10
     - 0.00
     - n/a
     - n/a
     - 26
   * - clock tree
     - -0.33
     - -16.84
     - +0.05
     - n/a
     - 434
   * - estimate
     - -2.35
     - -101.49
     - -0.11
     - n/a
     - 173
   * - repair
     - -0.23
     - -28.87
     - +0.05
     - n/a
     - 142
   * - global route
     - -1.41
     - -46.04
     - -0.11
     - overflow 298 (Metal1 36, Metal2 2, Metal3 106, Metal4 23, Metal5
       109, TopMetal1 22)
     - 200
   * - detailed route
     - -2.65
     - -131.95
     - -0.11
     - 277 violations after 10 iterations
     - 3,943
   * - ECO, rounds 1 to 3
     - -1.57, -0.05, -0.05
     - -29.90, -0.10, -0.09
     - +0.04, +0.04, +0.05
     - 249, 502, 748 and 980 violations at the end of its four detailed
       routes
     - 11,859
   * - finish
     - -0.04
     - -0.04
     - +0.05
     - 269 violations (198 shorts, 68 metal spacing, 3 others)
     - 3,215
   * - closing ECO
     - +0.11 before its reroute
     - n/a
     - n/a
     - 269, then 306 after the first reroute of their nets, then 596 at the
       last count, after the timing repairs' reroute of 40 nets
     - stopped

All 269 violations of the finish stage lie between x = 3,000 and 3,500 um and
y = 400 and 800 um, over replica bank 3 (x 2,909 to 3,693 um, y 438 to 630
um) and in the interface zone above it: 203 on TopMetal1, 34 on Metal5, 28 on
Metal4, 2 on Metal2 and 2 on TopVia1. The global route's overflow lay in the
same place.

The cause
---------

In the finished DEF, 138 upright TopMetal1 wires cross the middle of bank 3
(124 in the routed DEF); over banks 0, 1 and 2, 16, 21 and 46. Between x =
3,029 and 3,539 um each 30 um between the power straps holds 5 to 7 of them,
where 7 fit. Traced through buffers to the cells at their ends, labelled by
unit as the placement regions label them (``flow/mfd_top/regions.tcl``), the
largest groups are the surface reads from the bank crossbar into refinement
(27), the sequencer's own nets and its nets to the accumulator (10), refinement's
own nets (5), the slave's settings to the sequencer and refinement (13), the
crossbar's words to bank 3's pins (7) and the accumulator's surface writes (6).
Refinement and the sequencer stood on both sides of the bank: of refinement's
2,224 cells, 1,014 east of bank 3 in the bank row, 799 in the middle channel
under and east of it and 179 above it; of the sequencer's 599, 302 under
bank 3 and 219 above it (cell counts of the stitch stage's placement).

Each unit joins cells on both sides of the bank row: refinement reads the
surface banks and takes the candidate list's entries and feeds the report
transmitter, the sequencer takes the slave's settings and drives the
accumulator, the list and the spectrum receiver. East of bank 3 no macro
blocks a layer, from the core's south edge to the east strip.

A3: refinement and the sequencer east of bank 3
===============================================

In A2's build folder, with the same RTL and the slice's databases and views
unchanged, at 14 threads (``make THREADS=14 mfd_top-final``). The placement
regions (``flow/mfd_top/regions.tcl``, commit c2253db) hold refinement and
the sequencer in the column east of bank 3 during global placement: 2,303
cells there, 8,880 in the east strip. After the resize stage all of
refinement's 2,128 and the sequencer's 633 labelled cells stood east of
x = 3,693 um, and the slave's 4,057 all south of the bank row.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Routing
     - Time (s)
   * - stitch
     - -0.26
     - -4.49
     - n/a
     - n/a
     - 41
   * - clock tree
     - -0.34
     - -12.47
     - +0.05
     - n/a
     - 326
   * - estimate
     - -1.19
     - -68.12
     - -0.07
     - n/a
     - 75
   * - repair
     - -0.40
     - -9.18
     - -0.02
     - n/a
     - 41
   * - global route
     - -0.83
     - -42.32
     - -0.08
     - overflow 164 (Metal1 1, Metal2 14, Metal3 49, Metal4 61, Metal5 27,
       TopMetal1 12)
     - 85
   * - detailed route
     - -1.58
     - -80.63
     - -0.03
     - 0 violations after 9 iterations
     - 517

The stitch stage's worst path ran from ``u_cand_list.entry_scale[0]`` (east
strip) to the surface lane select beside surface bank 1 (x = 1,573 um) and
back to refinement's ``plus_peak[13]`` in the column, 0.36 ns worse than in
A2. 60 TopMetal1 wires cross the middle of bank 3 in the routed DEF (124 in
A2's); the global route's overflow lay where the column meets the east
strip (x = 3,600 to 3,900 um, y = 600 to 700 um), on upright edges.

ECO and closing ECO
-------------------

Each line below ran the stages from the one whose inputs changed, by
``make THREADS=14 mfd_top-final``, on the same routed database. Flow
figures at slow after the stage's own extraction.

.. list-table::
   :header-rows: 1

   * - Try
     - Flow
     - Result
   * - a
     - c2253db
     - ECO rounds after their reroutes: -13.12, -1.55, -0.65, -0.65,
       -0.65 ns (round 5 kept); finish -0.65 ns; closing ECO -0.27 ns on 4
       endpoints, all launched by ``u_top_seq.window[1]`` (clocked 0.26 ns
       after the candidate list's capturing registers), hold +0.05 ns, no
       routing violation at any stage
   * - b
     - a, with the launching registers of the misses on earlier leaves in
       the closing ECO (not committed)
     - -0.07 ns, hold -0.016 ns at replica bank 3's ``A_DIN[33]``: the
       reroute of ``clknet_4_4_0_clk_regs``, which the new leaf buffers
       joined, brought a subtree's clock 0.12 ns earlier
   * - c
     - 7bc5fca: the window registers on early leaves in the ECO's first
       round
     - the ECO's second round stopped in useful skew on ``spec_ready``, an
       output port among the misses; with ports left out, the ECO ended
       at -1.27 ns (rounds -10.65, -2.06, -1.28, -1.28, -1.27); undone
   * - d
     - b with useful skew and a hold round on the extracted wires
     - -0.07 ns, hold +0.05 ns after the hold round; the hold repair had
       put a 0.675 ns delay gate at ``u_mag_accum.cand_delay[1]``'s output,
       on the setup path that its 0.53 ns earlier clock was for
   * - e
     - d, the advance held to the launched paths' hold slack less 0.05 ns,
       registers with less than 0.2 ns to give left
     - -0.16 ns: ``window[0]`` (0.211 ns of hold slack) was left
   * - f, g
     - e, at least 0.2 ns for a register with 0.2 ns of hold slack (f); a
       register offered again in a later pass (g, 05d6d73; signed off,
       below)
     - -0.02 ns on one endpoint (``window[1]`` to
       ``u_cand_list.list_count[1]``), TNS -0.02 ns, hold +0.05 ns, no
       routing violation; f and g gave the same final database and DEF
       (SHA-256 2ee31e15d7b30449 and 081048af1114ccf2). ``cand_delay[1]``
       (0.054 ns of hold slack) was left; useful skew found no room

In the first ECO round of every try the reroute of about 2,600 nets sent
some of them on long detours: net ``_07532_`` between two cells 60 um
apart, 242 um in the routed DEF, took 4,300 um, with 12 ns edges. The second
round's repairs buffer them again. Useful skew had never run with a port
among the misses before try c.

Try g's sign-off (``signoff run signoff/mfd_top.toml -j 8 --record``):
29 checks passed, slack open at -0.0245 ns on the one endpoint (func and
mbist, slow; hold +0.051 ns), and routing failed only on its pending row,
which had nothing left to cover; drc, lvs, crossings (13 of 13, with
``data_bin[7]``) and the rest passed. Flat timing on it: setup -0.025 ns on
the same endpoint, and hold -0.071 ns at slow and -0.009 ns at fast on four
``spec_data`` inputs into ``u_spec_rx.spw_data`` (below).

h (0bbdf5d): after saving and extracting, the closing ECO runs up to two
more rounds while setup or hold misses, the early launch where setup
misses, then hold repair, reroute, save and extraction. Run at 6 threads
(``make THREADS=6 mfd_top-final``; the earlier stages kept their 14-thread
results): ``window[1]`` moved again, from its own leaf buffer (4.080 ns)
to ``clknet_4_4_0_clk_regs``; setup +0.03 ns and hold -0.06 ns after the
first round, +0.03 and +0.05 ns after the second, no routing violation. A
scratch run of the same stage at 6 threads gave the same figures. Final
database and DEF SHA-256 05ded29473edd0b5 and b90f1c36b6ba9414.

A3's sign-off
-------------

On h's layout, the slice's databases of A2 (byte-identical to R2's), at
commit 0bbdf5d with the documents changed only:

- ``signoff run signoff/mfd_top.toml -j 10 --record``: **SIGNOFF PASS**,
  31 checks (not applicable: frozen, rebuilt, record). Setup +0.031 ns,
  hold +0.052 ns, 47,222 timed endpoints; routing, drc (without the
  kit's extra rules, over 10,000 cells), lvs, antenna, crossings (13 of
  13), rtl, equiv, gatesim, bench, coverage, mutants 2 of 2, the fault
  ``release_1_1_slave``, clocks, ir and power pass. An earlier run on the
  same layout stopped at the pending rows for slack and routing, which
  nothing failed under any more; ``signoff/pending`` lost both rows.
- mfd_slice: SIGNOFF PASS, 29 checks (A2), setup +0.061 ns, hold
  +0.046 ns.
- ``make flat-timing``: FAIL. Setup +0.031 ns at slow in func and mbist, and every mode
  passes setup; hold -0.073 ns at slow and -0.010 ns at fast on 4
  endpoints in every mode; across a slice boundary +0.281 ns setup and
  +0.127 ns hold. On try g's layout, with the same hold figures within
  2 ps, an sta session of its own (both netlists, the SPEF of each level,
  the func SDC, clocks propagated) read the four: ``spec_data[17]``,
  ``[18]``, ``[30]`` and ``[31]`` into ``u_spec_rx.spw_data``. Their input
  delays count from the register nearest the registers' mean clock arrival
  (``at_mean_arrival`` in the SDC): flat timing took
  ``u_mag_accum.mid_key[5]`` at 3.756 ns, sign-off
  ``u_mag_accum.peak_elem[23]`` at 3.915 ns, where ``spec_data[18]`` holds
  by +0.088 ns. The cause of the different pick was not found in A3; A4
  found and mended it (below).
- Own checks, all pass: ``mfd_top-targets-final`` (4,905 scan flops in 12
  top chains of at most 409), ``mfd_slice-targets-final``, ``scan-shift``
  (60 chains, longest 409 flops), ``mbist-gate`` (20,510 cycles on the
  final netlists, each planted fault on its own macro's bit),
  ``reset-xcheck``, ``replica-latency``, ``offgrid-check`` and its
  self-test, ``reset-crossing`` and its self-test.
- Not run: ``scripts/views.sh``, ``make handoff`` and a ``make signoff``
  from a clean clone.
- Layout picture: ``runs/mfd_top_release_1_3.png`` (``make
  mfd_top-final-picture``).

A4: hold on the clk-domain inputs against flat timing's reference
=================================================================

Cause of A3's flat hold misses. The top's port delays count from the
register nearest the registers' mean clock arrival (``at_mean_arrival``, the
sign-off tool's SDC helper). In the flow and at sign-off the slices and
SRAMs are macros, which the helper leaves out of the mean; flat timing
reads the slices' netlists in ``sta``, where no cell is a macro, so the
slices' registers join the mean. A3's flat summary gives the levels' means
at slow as top 4.114 ns and slices 3.727, 3.920, 3.758 and 4.045 ns, and
the reference register at slow inside ``u_slice3``; at fast the slices lay
0.04 to 0.18 ns below the top (1.831 ns). Every clk-domain input's delay
therefore counted from an earlier clock in flat timing than at sign-off,
0.159 ns earlier at slow on try g's layout.

Mend (commit 7c36700): the closing ECO repairs hold on ``spec_valid``,
``spec_last``, ``spec_data``, ``rpt_ready`` and ``scan_in`` with a minimum
input delay of -0.20 ns in place of 0, from the same reference register
(``flow/mfd_top/port_margins.tcl``, sourced by ``flow/common/close.tcl``
after the level's ECO margins). Sign-off and flat timing keep the SDC as it
is. In a scratch session on A3's closed top (its database and extracted
wires), the margin put 6 endpoints below zero (``spec_data[17]``, ``[18]``,
``[30]``, ``[31]``, ``[61]``, ``[62]``, worst -0.129 ns, TNS -0.68 ns); a
hold uncertainty of 0.25 ns on the capturing registers' clock pins, tried
first, put 181 below zero (TNS -4.11 ns), since it also took the scan shift
paths between those registers.

Run: ``make THREADS=6 mfd_top-final`` in A3's build folder; only the
closing ECO and the GDS ran again, since their stamps alone changed. The
same stage at 8 threads in a copy of the folder gave the same figures at
every step and a different database (SHA-256 53b89ead181df6f6); the
6-thread result is the one signed off.

.. list-table::
   :header-rows: 1

   * - Step of the closing ECO
     - Setup WNS (ns)
     - Hold (ns), flow
     - Cells added, nets routed again
     - Routing violations
   * - input (A3's finish stage)
     - -0.65
     - -0.13 (with the port margin)
     - n/a
     - 0
   * - sizing, early launch, useful skew, slow-gate buffers, hold repair
       (15 endpoints, 5 hold buffers)
     - -0.01 after extraction
     - +0.03
     - 22, 210
     - 0
   * - round 1 on the extracted wires
     - +0.02
     - -0.06
     - 3, 13
     - 0
   * - round 2 on the extracted wires
     - +0.02
     - +0.05
     - 1, 3
     - 0

The stage took 1,165 s (A3's: 1,668 s). Final database and DEF SHA-256
5ee80d3b2b6173f2 and a17459fbb64f7ed1; design area 7,670,299 um2 (75% of
the rows). The earlier stages are A3's, so the global route's overflow (164)
and the TopMetal1 wires over bank 3 (60) are A3's.

A4's sign-off
-------------

At commit 7c36700, on A4's layout and the slice's databases of A2:

- ``signoff run signoff/mfd_top.toml -j 10 --record``: **SIGNOFF PASS**,
  31 checks (not applicable: frozen, rebuilt, record), 23 minutes. Setup
  +0.025 ns at slow, hold +0.052 ns at fast (a scan hop between
  ``u_bank_xbar.u_rep_bank0.rdata`` registers; +0.103 ns at slow, at
  replica bank 3's ``A_DIN[28]``), 47,222 timed endpoints; routing, drc,
  lvs, antenna, crossings (13 of 13), rtl, equiv, gatesim, bench,
  coverage, mutants 2 of 2, the fault ``release_1_1_slave``, clocks, ir
  and power pass.
- ``make flat-timing``: **FLAT TIMING PASS** in func, mbist and shift at
  slow and fast. Setup +0.025 ns at slow; hold +0.046 ns at slow and
  +0.049 ns at fast; across a slice boundary +0.281 ns setup and +0.127 ns
  hold. Flat timing's reference at slow is now
  ``u_bank_xbar.u_surf_bank0.rdata[0]`` (3.754 ns) and at fast a register
  in ``u_slice0``. An ``sta`` session of its own on the same netlists and
  SPEF (func, slow) read ``spec_data[18]`` into ``u_spec_rx.spw_data`` at
  +0.489 ns, through a hold gate (``sg13g2_dlygate4sd3_1``, 0.528 ns at
  slow) that the repair sized for the fast corner; sign-off reads the
  same path at +0.645 ns (its reference, ``u_spec_rx.spw_data[50]``, lies
  0.156 ns later) and its setup at +3.132 ns. The slice budget flags of A3 stand as they were (13 port
  groups over the three modes; see the README's open work).
- Own checks, all pass: ``power-sources-check``, ``replica-latency``,
  ``reset-crossing`` and its self-test (11 errors on release 1.1's slave),
  ``mfd_slice-targets-final``, ``mfd_top-targets-final`` (4,905 scan flops
  in 12 top chains of at most 409), ``scan-shift`` (60 chains, longest 409
  flops), ``mbist-gate`` (20,510 cycles on the final netlists, each planted
  fault on its own macro's bit), ``reset-xcheck``, ``offgrid-check`` and
  its self-test.
- Layout picture: ``runs/mfd_top_release_1_3.png`` (``make
  mfd_top-final-picture``), A4's.

A4's views and hand-off
-----------------------

On A4's build, after the sign-off above:

- ``scripts/views.sh`` (THREADS=6): the slice's views were written (86 s);
  the top's sign-off on them, ``signoff/mfd_top_views.toml``, failed on two
  checks: crossings, whose entry for the scan chain that ends on an hclk
  flop still named U8's ``data_bin[2]``, and record, whose figures were
  release 1.1's. The script was stopped there.
- 8fe3f93: the entry names ``data_bin[7]``, as ``signoff/mfd_top.toml``
  does. ``signoff run signoff/mfd_top_views.toml -j 8 --record``:
  **SIGNOFF PASS**, 31 checks, frozen and goals pass (nothing added,
  removed, moved or rerouted), setup +0.025 ns, hold +0.052 ns.
- The script's remaining steps, each run by hand as the script runs it:
  ``make mfd_top-views``; ``make slice-budgets`` (405 s), which found the
  committed budgets to differ from the new measurement; eb866bc commits
  the measurement as ``flow/handoff/mfd_slice.built_budgets.tcl`` and its
  port entries in ``signoff/mfd_slice_budgets.toml``, and ``make
  slice-budgets`` then passes. ``signoff run
  signoff/mfd_slice_budgets.toml -j 6``: **SIGNOFF PASS**, 31 checks,
  setup +0.061 ns, hold +0.046 ns, record 17 of 17. ``make
  slice-budgets-check`` (SLICE BUDGET CHECK PASS, no optimistic group) and
  ``make slice-budgets-selftest`` pass. ``make view-check``: **VIEW CHECK
  PASS** in 762 s, slice at most 0.048 ns pessimistic (bound 0.246 ns),
  top at most 0.113 ns (``scan_in[44]`` setup at slow, bound 0.522 ns).
  ``make view-check-release-1-1`` (release 1.1's views fail, as they
  must), ``make view-check-selftest`` and ``make view-writer-selftest``
  pass.
- ``make handoff`` and ``make handoff-selftest`` pass. Their first run
  named uncommitted changes on the views, which had been written in a
  working tree with the documents above open. The six Liberty views were
  then written again in a clean checkout of 7cb0754 on the same build,
  byte-identical to the first ones, and ``make handoff`` and ``make
  handoff-selftest`` ran again there and pass. The slice's LEF and SPEF
  still name ``c72454c9fb23+changes``, the commit record of A2's slice
  database, which is byte-identical to R2's.
- Integration notes: the flat timing and budget tables are A4's; the
  budget table is written by ``scripts/budget_table.py`` from
  ``build/budgets/summary.rst`` and ``build/budgets/check.rst``.

A4's sign-off again, with the bench's MBIST run in test mode
------------------------------------------------------------

The top's sign-off left the mutant that holds the slices' reset
synchronizer output at 0 in test mode (``rtl/reset_sync.sv:24``, survivor
24). fa8fb55 ends the bench's mbist run with one more MBIST run with
``test_mode`` at 1: on the design it ends after 20,505 cycles with
MBIST_FAIL 0x3ffff, as the rerun before it; with that mux stuck at 0 in the
slice's synchronizer alone (a copy of the RTL built with Verilator as the
sign-off builds the bench) it reads 0x3f000, the slices' twelve flags lost.
The mbist run takes 1.2 s. The bench feeds all four sign-off
configurations, so each ran again on A4's layout at fa8fb55:

- ``signoff run signoff/mfd_slice.toml -j 4 --record``: SIGNOFF PASS, 29
  checks, figures as recorded; mutants 28 of 30 and 19 of 20.
- ``signoff run signoff/mfd_slice_budgets.toml -j 3``: SIGNOFF PASS, 31
  checks.
- ``signoff run signoff/mfd_top.toml -j 7 --record``: **SIGNOFF PASS**, 31
  checks, figures as recorded (setup +0.025 ns, hold +0.052 ns); mutants
  28 of 30 (2 proved equivalent and replaced) and 19 of 20, survivor 24
  caught by ``test=mbist``.
- ``signoff run signoff/mfd_top_views.toml -j 5``: SIGNOFF PASS, 32
  checks, record compared and passed.

The two top runs started only after the slice's: a first start of all four
together was stopped within a minute, since the top's checks read the
slice's report, which the slice's run empties first.

Survivor 3 (``u_spec_rx.block_pending`` never reset) was built by hand as a
register that keeps its value through the reset: the resets run then fails
at every seed from 1 to 8 ("STATUS after rst_n with a block waiting"). The
sign-off's mutant instead makes it a plain flop, which reloads 0 at the
first ``clk`` edge in reset, since the sequencer, held idle in reset, starts
any pending block; a reset with no ``clk`` edge, which the specification
does not allow, is the only stimulus that shows it.
