============================================================
U1 to U8: release 1.3, the mended slave and a new top layout
============================================================

Release 1.3 mends three faults of the AHB-Lite slave around a reset of one
domain (*Specification*, Release 1.3) and lays the top out again from the
mended RTL. Runs at 8 threads on a 15-core machine, in one build folder
under /var/cache (``build`` linked to it), from commits 559228b on.

Function
========

``signoff run signoff/mfd_top.toml --only lock,design,bench,coverage,mutants``
on 559228b: PASS. 16 bench runs in 19 s, coverage 6 of 6, mutants 2 of 2
(a new survivor: ``config_write`` stuck at 1, which only makes the slave
send equal THRESH and WINDOW values again).

- Held CTRL write (the resets run's last part): on release 1.1's RTL the
  write of 0x3 held after ``hresetn`` while MBIST runs completes with OKAY
  at h9, CTRL reads 0x3, ERR.ENABLE_REFUSED stays 0 and ``spec_ready`` is
  high for 2,000 cycles after the run, for every address phase from h1 to
  h4 (the run stops at its error limit there). On the mended RTL it gets
  ERROR at h10 or h11 (h11 or h12 from h5 and h6), over nine seeds.
- ``make reset-crossing``: BENCH PASS. ``hresetn`` 300 ps before the clk
  edge with scale 5, bin 95 in flight: no output changed between edges, no
  bank word wrong; ``rst_n`` at 300, 600, 150 and -200 ps before the edge
  that ends the wait state: MBIST starts OKAY with ERR 0, CTRL writes ERROR
  with ENABLE_REFUSED. On release 1.1's slave (``make
  reset-crossing-selftest``): 11 errors, among them outputs and flags
  changing between edges and the kept replica word of scale 5, bin 80
  overwritten with 0xC0DE0000 by the skewed reset.
- The edges of the hold after ``hresetn`` given in *Interface* were read
  from these runs and from a scratch bench that was not kept (an early
  ERROR at h6 and the transfers after it, an accepted CTRL write of 0x2
  taken at h4; twelve releases): the first snapshot arrives at h6 or h7.

Layout
======

The slice's RTL is unchanged. Its final database, DEF and abstract timing
views came out with the same SHA-256 in every rebuild here, through the
changed ECO stage too; the final database and DEF begin with db8c0b395f9a9e57
and df9b785c4ac09814, as in R2 (``runs/r2_release_run.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - What
     - Setup after the ECO rounds (flow, slow)
   * - U1
     - the flow as it stood (commit e690213)
     - -2.05 ns routed; -1.40, -0.80 after rounds 1 and 3; round 4
       stopped with RSZ-0074
   * - U2
     - transition limit 1.2 ns in the ECO
     - -0.91, then -0.31 after round 3, no useful-skew room
   * - U3
     - limit 0.8 ns
     - -0.94, then -0.14 before round 3's reroute and -1.19 after it
   * - U4
     - limit 0.8 ns, early leaf for ``u_cand_list.entry_scale``
     - -0.48 after round 1, -0.91 after round 2 (``sg13g2_buf_1`` wire
       buffers on 0.19 and 0.31 pF)
   * - U5
     - as U4, without ``sg13g2_buf_1``
     - -0.46, -0.15 (3 endpoints), -0.16
   * - U6
     - as U5, with ``u_mag_accum.cand_delay`` on early leaves too
     - -0.79 after round 1; stopped
   * - U7
     - U5's settings with the best round kept (commit 9a97fe5 less its
       rule for equal rounds)
     - rounds -0.46, -0.15, -0.16; round 2 kept: -0.150 ns, hold +0.03 ns

U2 to U7 each ran the ECO stage alone on U1's routed top
(``5_2_route.odb``), outside make, into a scratch folder. U7's command was
the stage's own, and its result was put in the build folder as the ECO
stage's output; make then ran the finish stage and the GDS from it.

The cause
---------

The paths from the candidate list into refinement carry the entry's scale
west to the surface lane select beside the surface banks and the selected
words back east. In U1 their single-drive gates (``sg13g2_nand3_1`` has no
larger size) drove wires that the router had taken around the east end of
replica bank 3, about 800 um for 245 um apart, with 2.25 to 2.98 ns of
slew. The ECO sized without buffering and the kit's 2.51 ns limit let those
wires stand. The remaining misses after U7 are the candidate list's
insertion compare into the clock-gate enable of entry 7, slice 0's
``res_data`` into the accumulator across the die, and two ``entry_elem``
bits.

U8: the layout and its sign-off
===============================

In the build folder of U1, after the slice's ECO had run again for the
changed ``eco.tcl`` (its final database, DEF and views were byte-identical
to U1's): U7's ECO result was put in place as ``5_3_eco.*`` after ``make``
had written the stage's stamp, and ``THREADS=8 make mfd_top-final`` ran the
finish stage (two antenna rounds) and the GDS. Then, side by side:
``signoff run signoff/mfd_slice.toml -j 6 --record``, ``signoff run
signoff/mfd_top.toml -j 8 --record``, and after the top's parasitics were
written, ``make flat-timing`` and the own checks.

- Finish stage: setup -0.14 ns, hold +0.03 ns (flow figures).
- mfd_slice: **SIGNOFF PASS**, 29 checks, setup +0.061 ns, hold
  +0.046 ns, as in R2.
- mfd_top: **SIGNOFF FAIL**, 26 checks passed, among them rtl (the
  final netlist against the mended RTL), equiv, bench, coverage, mutants,
  gatesim, clocks, ir, power and the fault ``release_1_1_slave`` (the
  bench fails on release 1.1's slave). Failed: slack, setup -0.136 ns at
  slow in func and mbist (``u_mag_accum.cand_delay[1]`` to the clock-gate
  enable of ``u_cand_list.g_entry[7]``; 4 of 11,539 endpoints, -0.251 ns in
  all), hold +0.031 ns; routing, drc and lvs, the same 2 shorts
  (``_04073_`` to ``net11235`` on Metal5, ``net10143`` to ``net7699`` on
  TopMetal1) and one Metal5 spacing violation near (3,121, 606) um, beside
  the north-east corner of replica bank 3: the ECO's last detailed route
  ended its 10 iterations with 14 violations and the finish stage with 6;
  crossings, on the entry of the scan chain that ends on an hclk flop,
  which named release 1.2's flop (``missed_size``). With the entry naming
  ``data_bin[2]``, ``--only crossings`` passes 13 of 13.
- Flat timing: FAIL. Setup -0.136 ns at slow in func and mbist on the same
  4 endpoints (-0.289 ns in all); across a slice boundary -0.076 ns
  (slice 0's ``res_data[22]`` into ``u_mag_accum.in_elem[22]``); hold
  +0.046 ns at slow and +0.031 ns at fast; shift passes at both corners.
- Own checks, all pass: ``mfd_top-targets-final`` (12 top chains, at most
  409 flops), ``mfd_slice-targets-final``, ``scan-shift``, ``mbist-gate``,
  ``reset-xcheck``, ``replica-latency``, ``reset-crossing`` and its
  self-test, ``offgrid-check`` and its self-test.
- Not run: ``scripts/views.sh`` and ``make handoff``, and a ``make
  signoff`` from a clean clone.
- CI (``.ci/run`` with an empty HOME, in a clean clone): 21 of 21 in 7.8
  minutes on 2419b01, a commit of this session that did not land (the tree
  of 9a97fe5 less comments), and 21 of 21 on 373d4f3.
