=====================================================================
V6: make signoff with the slice-boundary margins in the top's ECO
=====================================================================

At 8 threads (sign-off at ``-j 6`` for the slice and ``-j 12`` for the top,
as ``scripts/signoff.sh`` runs them; each ``--release`` run at ``-j 4``).

Why
===

V5e signed off both levels, but flat timing failed on one path: setup
-0.048 ns at slow in the func and mbist modes from ``scan_in[37]`` into
slice 3's first scan flop (``u_fft.imag_by_imag_low[18]``, pin SCD). The
top's own sign-off, which times the slice by its Liberty view, read the
same path at +0.120 ns (scratch STA on V5e's sign-off netlist and SPEF,
``report_checks -from scan_in[37]``).

Diagnosis
=========

The two figures differ inside the slice. The launch side is the same in
both (the reference register's clock, the 2.12 ns budget and 3.45 ns of
top wire through 12 buffers to slice 3's pin, 0.03 ns apart). Flat timing
then adds 1.92 ns of slice wire (7 buffers) to the chain's first flop,
derated by 5% late, and slice 3's clock tree of 1.43 ns, derated by 5%
early. The view's setup arc at ``scan_in[1]`` is 0.638 ns; without the
derates, the same path gives 1.83 + 0.33 - 1.50 = 0.66 ns. The slice's
views are written without derates (``mfd_slice.abstract.sdc``), and the
top's derates reach the views' delay arcs but not their check arcs, so
the view is optimistic by 5% of the wire and the tree: 0.168 ns here.
The same holds for hold at fast: on V5e's top the view read
``u_slice3/spw_data[10]`` at +0.111 ns (pin ``slack_min``) and flat
timing +0.014 ns.

``scripts/view_margins.tcl`` (new) times each input of a level's
hand-off twice, with and without the SDC's derates, and reports what the
derates add inside the level. On V5e's slice: 0.168 ns for setup on
``scan_in``, at most 0.130 ns on the other inputs at slow, and up to
0.069 ns for hold at fast.

Fix
===

Commits 46c14cb and 3ae5f04: the top's ECO sources
``flow/mfd_top/eco_margins.tcl``, which sets the setup uncertainty at the
slices' four clock pins to 0.45 ns (0.25 ns plus 0.20 ns) and the hold
uncertainty to 0.15 ns (0.05 ns plus 0.10 ns). A pin's uncertainty
replaces the clock's on the paths that it captures; set for setup alone,
the pins' hold uncertainty read 0 (checked on V5e's top), so both are
set. Sign-off keeps the constraints as they are. Commit 210159d: the
script also takes the paths bounded by ``set_max_delay`` (the resets
into their synchronizers), and ``make handoff`` writes each level's table
beside its views.

Scratch run X1
==============

The ECO with the margins on V5e's routed top (its ``5_2_route.odb``, at 8
threads), then the finish stage, ``signoff run --only timing`` on the
result and ``make flat-timing`` against V5e's slice:

- ECO: before it -1.83 ns, hold -0.20 ns, as in V5e. Round 1 found 138
  setup endpoints (V5e 137) and resized 139 cells (138); 67 hold
  endpoints (46), 73 cells added (52). ``scan_in[37]`` into
  ``u_slice3/scan_in[1]`` read +0.252 ns under the 0.45 ns uncertainty
  after round 1. Round 2 buffered 7 pins and put 31 buffers ahead of 11
  clock leaves (refinement and candidate-list entry 6) and of entry 7's
  gate; after
  it +0.05 ns, hold +0.01 ns, no pin over a limit, so round 3 did not
  start (V5e needed four rounds).
- Sign-off timing: setup +0.054 ns, hold +0.012 ns (shift and func at
  fast, ``u_refine.left[0]`` to ``u_refine.left[2]``, pin SCD).
- Flat timing: PASS. Setup +0.037 ns (``u_slice0/u_mag.res_valid`` to
  ``u_mag_accum.delay_count[8]``), ``scan_in[37]`` +0.282 ns, hold
  +0.046 ns at slow and +0.012 ns at fast; across the slice boundary hold
  +0.122 ns at fast (V5e +0.014 ns).

How V6 ran
==========

- ``THREADS=8 make signoff`` started at 04:48 from a clean clone of
  commit 210159d with an empty build folder (``build`` linked to an empty
  folder under /var/cache), and ran to its end at 07:57 with no
  intervention: 16 steps passed, 0 failed.
- Run time: slice to its pins 104 s, slice layout 2,574 s, top layout
  4,851 s, top sign-off 2,501 s, flat timing 428 s, scan shift 193 s,
  MBIST on the netlists 499 s.
- The slice's final database, netlist and timing views are byte-identical
  to V5's (``sha256sum``); only the GDS differs, in its time stamps.
- The top's ECO and final databases are byte-identical to scratch run
  X1's (``sha256sum`` of ``5_3_eco.odb`` and ``final.odb``).
- ``signoff run --release`` on each level, each with its own ``--out``:
  the slice's started once its layout was done, beside the top's layout;
  the top's beside its sign-off.
- ``make handoff`` and ``make handoff-selftest`` ran in the same clone
  after ``make signoff``.

Slice
=====

``signoff run signoff/mfd_slice.toml -j 6 --record``: **SIGNOFF PASS**, 29
checks pass. Setup +0.061 ns at slow, hold +0.046 ns at slow and
+0.049 ns at fast, mutants 28 of 30 and 19 of 20, as in V5.
``--release``: **SIGNOFF PASS**, 30 checks pass; mutants with the design's
own bench alone 26 of 30 and 18 of 20.

Top
===

.. list-table::
   :header-rows: 1

   * - Stage
     - V6
   * - clock tree
     - 90 late leaves; register mean 3.997 ns, latest 4.340 ns;
       -0.11 / -0.79 ns (as V5)
   * - repair
     - -0.14 / -0.28 ns, hold +0.05 ns, 464 hold buffers (7,577 um2)
   * - global route
     - overflow 127; -0.62 ns
   * - detailed route
     - 1,338 s; 1 violation after the last pass, which the ECO's first
       reroute cleared
   * - ECO on extracted wires
     - 1,485 s, two rounds, as in X1 above; route 0 violations after
       each round
   * - antennas, fill, finish
     - 549 s; 15 antenna violations repaired in one round; +0.05 ns,
       hold +0.01 ns
   * - hold buffers in the final layout
     - 543 (8,867 um2); 31 useful-skew buffers; V5e 523 (8,540 um2)

``signoff run signoff/mfd_top.toml -j 12 --record``: **SIGNOFF PASS**, 30
checks pass. Setup **+0.054 ns** at slow (func and mbist,
``u_mag_accum.cand_delay[1]`` to ``u_cand_list.g_entry[4].stored[20]``),
hold +0.061 ns at slow and +0.012 ns at fast (``u_refine.left[0]`` to
``u_refine.left[2]``, pin SCD), shift setup +19.42 ns, port skew 0.429 ns
(``clk``, 0.5 ns) and 0.128 ns (``hclk``), 0 pins over a slew,
capacitance or fanout limit (worst slew 0.590 ns on replica bank 2's
``A_BIST_DIN[43]``, 0.595 ns), IR drop 0.70% (8.38 mV, VSS) and 0.54%
(VDD), mutants 26 of 30 and 19 of 20, DRC, LVS, routing, antennas,
gate-level simulation, crossings, equivalence, clocks and levels pass.
``--release``: **SIGNOFF PASS**, 31 checks pass.

Flat timing and own checks
==========================

Flat timing (``make flat-timing``): **PASS** in every mode at slow and
fast, the same figures as X1: setup +0.037 ns at slow (func, mbist),
+19.416 ns in shift; hold +0.046 ns at slow and +0.012 ns at fast;
``scan_in[37]`` +0.282 ns. The slice port figures and flags are in
*Integration notes*.

Own checks: targets of both final layouts, scan shift (slice 12 chains,
longest 166 flops; top 60 chains, longest 409 flops), MBIST on the final
netlists (20,501 cycles; clean case no fail bit; planted faults on
0x00008 spectrum store, 0x00100 FFT bank, 0x04000 replica bank 2 only),
reset X check, replica latency, off-grid check and its self-test: pass.

Hand-off: every SDC of both levels loads on the handed-over netlist, SPEF
and Liberty; the load check fails on the renamed port, as it must. The
view-margin tables (``mfd_slice.view_margins.txt``,
``mfd_top.view_margins.txt``): the slice's equal V5e's; on the top,
``scan_in`` 0.401 ns, ``spec_last`` 0.352 ns, ``rpt_ready`` 0.348 ns,
AHB-Lite up to 0.223 ns for setup at slow, and up to 0.162 ns for hold at
fast.

CI: ``.ci/run`` on a clean clone of 7ece67f (210159d with this record and
the documents) with an empty HOME: 17 of 17 steps pass, 12.2 minutes.

What is left
============

- Hold at fast is +0.012 ns at sign-off and in flat timing, on a scan hop
  inside refinement (V5e +0.049 ns). The ECO stops once hold is at or
  above 0 after a reroute, not at its 0.05 ns repair margin.
- The flow's log prints the hold uncertainty at the slices' clock pins as
  0.15000000000000002 ns (an unformatted sum); the value set is 0.15 ns.
- The hand-off manifest's columns shift by four characters on the two
  ``view_margins.txt`` lines, whose names are longer than the column.
