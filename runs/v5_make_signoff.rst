=====================================================
V5: make signoff with useful skew on the clock gates
=====================================================

At 8 threads (sign-off at ``-j 6`` for the slice and ``-j 12`` for the top,
as ``scripts/signoff.sh`` runs them).

How it ran
==========

- ``THREADS=8 make signoff`` started at 23:13 from a clean clone of commit
  76cd342 with an empty build folder (``build`` linked to an empty folder
  under /var/cache). Against V3's flow, 76cd342 adds useful skew on clock
  gates and puts the clock-cell tests into one script (b91576b, scratch
  run W7), and reads the routed input's extracted wires before the SDC in
  the ECO and the finish stage (76cd342, scratch run W8); both are in
  ``runs/w_eco_rounds.rst``.
- At 00:36, while the top was at its repair stage, the clone was
  fast-forwarded to 7c91fd2, whose commits after 76cd342 change only run
  records, the specification and ``signoff/pending`` (the top's slack row
  removed after W8). No stage reads those files; the top's sign-off,
  which reads ``signoff/pending``, started at 01:45.
- Run time: slice to its pins 112 s, slice layout 3,038 s, top layout
  5,574 s, top sign-off 2,008 s.

Slice
=====

The ECO differs from V3's from its first round on: the port budgets'
reference register is now picked on the routed wires. Before the ECO
-2.11 / -5.64 ns; after round 1 +0.04 ns, hold +0.04 ns, 1 pin over a
limit; round 2 buffered it and routed 326 nets again; round 3 did not
start. 223 hold buffers (3,642 um2), as in V3.

``signoff run signoff/mfd_slice.toml -j 6 --record``: **SIGNOFF PASS**, 29
checks pass. Setup +0.061 ns at slow (V3 +0.037 ns), hold +0.046 ns at
slow and +0.049 ns at fast, port skew 0.318 ns, worst capacitance
294.3 fF on ``u_store.u_spec_store.rdata[7]`` (300 fF), worst slew
0.550 ns on ``u_fft.u_fft_bank1.u_macro/A_ADDR[1]`` (0.595 ns), IR drop
0.073%, mutants 28 of 30 and 19 of 20. ``--release`` (its own ``--out``,
in the clone at 7c91fd2): **SIGNOFF PASS**, 30 checks pass; mutants with
the design's own bench alone 26 of 30 and 18 of 20.

Top
===

.. list-table::
   :header-rows: 1

   * - Stage
     - V5
   * - clock tree
     - 90 late leaves; register mean 3.997 ns, latest 4.340 ns;
       -0.11 / -0.79 ns, 352 hold buffers (as V3)
   * - repair
     - -0.14 / -0.28 ns, hold +0.05 ns, 464 hold buffers (7,577 um2)
   * - global route
     - overflow 127; -0.62 / -168.03 ns (the flow-only ``path delay``
       group of the scan ports)
   * - detailed route
     - 1,359 s; 20,893 violations after the first pass, 1 after the
       tenth
   * - ECO on extracted wires
     - 1,887 s. Before it -1.83 / -72.82 ns, hold -0.20 ns. Round 1: -0.44
       / -3.45 ns (30 ``clk`` endpoints), hold +0.05 ns, 7 pins over a
       limit. Round 2: 7 pins buffered, 24 buffers ahead of 10 leaves and
       entry 7's gate (2); after it +0.06 ns, hold +0.04 ns, 2 pins over
       the slew limit (replica bank 2's ``A_BIST_DIN[41]`` and ``[59]``).
       Round 3: ``repair_design`` buffered 9 nets, the 2 pins got a buffer
       each, hold repaired; after it +0.06 ns, hold +0.05 ns, and 9
       ``A_BIST_DIN`` pins of replica banks 2 and 0 over the slew limit,
       up to 0.65 ns. Route 0 after each round.
   * - antennas, fill, finish
     - 504 s; 16 antenna violations repaired in one round; +0.06 ns,
       hold +0.05 ns
   * - hold buffers in the final layout
     - 523 (8,540 um2); V3 572 (9,341 um2)

``signoff run signoff/mfd_top.toml -j 12 --record``: SIGNOFF FAIL, 29
checks pass, electrical fails: 9 pins over the slew limit at slow in
every mode, worst replica bank 2's ``A_BIST_DIN[40]`` at 0.648 ns
(0.595 ns), as the flow read after the ECO's third round. Everything else
passes: setup **+0.062 ns** at slow (func and mbist; V3 -0.110 ns), hold
+0.064 ns at slow and +0.049 ns at fast, shift setup +19.42 ns, port skew
0.428 ns (``clk``; 0 of 315 port registers over), IR drop 0.70% (VSS),
DRC, LVS, routing, antennas, clocks, mutants 26 of 30 and 19 of 20,
levels.

Flat timing (``make flat-timing``): FAIL. Setup -0.048 ns at slow in the
func and mbist modes on one endpoint: ``scan_in[37]`` to the first scan
flop of slice 3 (``u_fft.imag_by_imag_low[18]``, pin SCD), through the
scan port's budget outside shift (2.12 ns, a quarter of the period),
3.66 ns of buffered wire at the top from the port to slice 3's pin (12
buffers), and 1.7 ns more inside the slice. Hold +0.046 ns at slow and
+0.014 ns at fast; shift setup +19.42 ns. In V3 the same path read
+0.091 ns.

Own checks of ``make signoff`` on V5's databases: targets of both final
layouts pass, scan shift passes (60 chains, longest 409 flops).
MBIST on the final netlists (``make mbist-gate``, 675 s): pass, 20,501
cycles; clean case no fail bit; a planted fault in the spectrum store, an
FFT bank and replica bank 2 sets only that macro's bit (0x00008, 0x00100,
0x04000). Reset X check, replica latency, off-grid check and its
self-test: pass. ``make signoff`` ended with 14 steps passing and two
failing: the top's sign-off (electrical) and flat timing.

V5e: the top's ECO in five rounds
=================================

The ECO's third round ended on 9 pins over the slew limit because the
loop stopped there. Commit 1aeb5b1 lets it run up to five rounds. Its
build folder is a copy of V5's, in a clean clone of 1aeb5b1, and make
ran the stages whose inputs changed:

- The top: ``make THREADS=8 -o build/mfd_slice/5_3_eco.odb
  mfd_top-final`` (``-o`` so that the top did not wait for the slice's
  ECO) ran the top's ECO, finish stage, final database and GDS again.
  Rounds 1 to 3 repeated V5's figure for figure (-0.44, +0.06, +0.06 ns;
  the same 24 skew buffers). Round 4 buffered the 9 pins at the pin and
  ``repair_design`` 9 nets (3 buffers), and routed 503 nets again; after
  it +0.06 ns, hold +0.05 ns and no pin over a limit, so round 5 did not
  start. The ECO took 3,097 s (next to the slice's ECO and V5's own
  checks), the finish stage 601 s (16 antenna violations repaired in one
  round; +0.06 ns, hold +0.05 ns). 523 hold buffers (8,540 um2).
- The slice: ``make THREADS=8 mfd_slice-final`` ran the slice's ECO again
  at 1aeb5b1; its database is byte-identical to V5's (``cmp``), and no
  later stage ran.
- The slice's sign-off result folder was copied from V5's, whose slice is
  the same layout (``sha256sum`` of ``final.odb``, ``final.gds``, the
  abstract views and the netlist equal), since the top's sign-off reads
  the slice's DRC and LVS from it.
- The steps of ``scripts/signoff.sh`` after the top's layout ran in that
  clone (power sources, the top's sign-off, flat timing, targets, scan
  shift, MBIST, reset X check, replica latency, off-grid check). Flat
  timing was first started beside the top's sign-off and failed on its
  missing inputs (the sign-off run's netlist and SPEF), and ran again
  after it.

V5e results
-----------

Top (``signoff run signoff/mfd_top.toml -j 12 --record``): **SIGNOFF
PASS**, 30 checks pass. Setup +0.062 ns at slow (func and mbist), hold
+0.063 ns at slow and +0.049 ns at fast, shift setup +19.42 ns, port skew
0.428 ns (``clk``) and 0.128 ns (``hclk``), 0 pins over a slew,
capacitance or fanout limit (worst slew 0.585 ns on replica bank 2's
``A_BIST_DIN[43]``, 0.595 ns), IR drop 0.70% (8.4 mV, VSS), mutants 26 of
30 and 19 of 20, DRC (2,073 s, the longest check), LVS, routing,
antennas, gate-level simulation, crossings, equivalence, clocks and
levels pass. The run took from 03:20 to 03:55, beside the own checks.
``--release`` (its own ``--out``, started beside it): **SIGNOFF PASS**,
31 checks pass.

Flat timing (``make flat-timing``, after the top's sign-off): FAIL. Setup
-0.048 ns at slow in the func and mbist modes on one endpoint,
``scan_in[37]`` to ``u_slice3/u_fft.imag_by_imag_low[18]`` (pin SCD), as
in V5; hold +0.046 ns at slow and +0.014 ns at fast; shift setup
+19.42 ns. The slice port flags are in *Integration notes*.

Own checks on V5e's databases: targets of both final layouts, scan shift
(60 chains, longest 409 flops), MBIST on the final netlists (626 s;
20,501 cycles; planted faults on 0x00008, 0x00100, 0x04000 only), reset X
check, replica latency, off-grid check and its self-test: pass.

Hand-off: ``make handoff-mfd_slice mfd_top-abstract handoff-selftest``
and ``make handoff-mfd_top`` in the clone at 1aeb5b1, then the listing
that ``make handoff`` writes, from the two levels' manifests. Every SDC
of both levels loads on the handed-over netlist, SPEF and Liberty, and
the load check fails on the renamed port, as it must. The manifest is in
*Integration notes*.
