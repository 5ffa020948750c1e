========================================================================
Q1 to Q5: release 1.1, zero-wait IDLE after a reset, as a functional ECO
========================================================================

At 8 threads (the ECO stage and the flow's finish stage), sign-off at
``-j 12``. Release 1.0 is commit 210159d, run V6.

Why
===

Release 1.0's slave held the data phase of an IDLE transfer, or of an
address phase with ``ahb_sel`` at 0, through the wait for the first status
snapshot after a reset. The AMBA AHB protocol specification (section
Transfer types) asks for a zero-wait OKAY to every IDLE transfer. The cause
is the ready term of ``rtl/ahb_regs.sv``,
``ready = readyout_q & (status_seen | clk_down | resp_q)``, which holds the
data phase of ``PHASE_IDLE`` like that of a real transfer.

The test first
==============

``eco/eco1.patch`` adds a protocol check to ``tb/mfd_tb.sv``: at every
``hclk`` edge of every run, a data phase that follows an address phase with
``ahb_sel`` low or ``ahb_trans`` IDLE must complete with ``ahb_readyout`` 1
and OKAY. The run ``resets`` also sweeps IDLE transfers with ``ahb_sel``
high through each edge of the hold after ``hresetn`` alone (h1 to h9), after
``rst_n`` alone and after both, each followed by a STATUS read that must
wait for the snapshot and show current status.

On release 1.0's RTL with the patched bench, ``signoff run
signoff/mfd_top.toml --only design,bench`` failed 2 of the 12 runs; both
stop at the bench's limit of 25 errors, before the sweeps:

.. code-block:: text

   fail run/test=resets: ERROR cycle 14000: AHB data phase of an address phase
     with ahb_sel 0 at hclk edge 5928 (r4 after rst_n, CLK_RESET cleared at r3):
     ahb_readyout 0 ahb_resp 0, expected zero-wait OKAY
   ... r5, r6, r7; then r3 to r6 where CLK_RESET cleared at r2
   fail run/test=mbist: ERROR cycle 63234: AHB data phase of an address phase
     with ahb_sel 0 at hclk edge 26774 (r3 after rst_n, CLK_RESET cleared at r2):
     ahb_readyout 0 ahb_resp 0, expected zero-wait OKAY

With the error limit raised in a scratch copy, the sweeps fail at every
edge of the hold:

.. code-block:: text

   AHB data phase of an IDLE with ahb_sel 1 at hclk edge 10732 (h5 after hresetn)
   ... h6, h7, h8; r4 to r7 after rst_n; h5 to h8 after hresetn and rst_n

The ECO's sign-off keeps this as a fault: ``release_1_0_slave`` copies
release 1.0's slave into the patched copy, and the bench must fail
(caught by ``bench:run/test=mbist`` in Q4).

Written as ``phase == PHASE_IDLE``, the patch made synthesis keep three
one-hot state registers of ``phase`` that release 1.0's netlist had
dropped as unread, and it renamed none of the others; the ECO would have
had to add all three. The release carries an explicit register,
``data_idle``, which adds one and leaves the state machine as it was.

The first form failed the bench in release 1.0's own check of reset
(``data_idle``, set in reset, was not simulated so but has the same
fault): ``phase`` reads IDLE in reset, so an address phase cut off by the reset's first edge was kept and
``ahb_readyout`` read 0 at edges 2 and 3 of the reset. The term now waits
for ``awake``. With it every run passes; coverage is 100% of lines and
branches and the mutants 26 of 30 and 19 of 20, as in release 1.0.

The ECO
=======

Q1 (scratch): the stage on V6's routed top with the cones of ``data_idle``
before the ``awake`` term was added.
It added 83 cells and removed 45, routed 155 nets, and left three of the
cones' buffers with 10 loads and an hclk clock leaf, a reset net and a scan
enable net with 9, over the kit's fanout limit of 8. The stage now splits
the cones' nets as the flow does and joins the new register to the nearest
clock leaf, reset and scan enable nets that have room.

Q2 (scratch, commit f7895a0 with the stage as in Q4): the ECO, then
``signoff run`` with ``--record`` and the own checks on its result. Every
check passed but ``frozen`` and ``goals``: the except list named the added
cells and fill, which ``placement`` does not count, instead of the removed
cells, and ``nets_rerouted`` counts the new and removed nets too (270
against a bound of 200). The table and the goals were set as the
specification derives them (cc52359).

Q3 (commit cc52359) stopped at the ECO's sign-off, which could not
elaborate the RTL: the edit of the goals had cut every entry after them from
``signoff/mfd_top_eco1.toml``, the macro models among them (2839ae4). It was
stopped and run again as Q4.

Q4 (commit 2839ae4), the release run: a clean clone and a build folder
seeded with V6's databases of both levels and V6's slice sign-off, each
checked by its hash (below), then ``scripts/eco1.sh`` (the ECO, its
sign-off, flat timing and the own checks), ``make handoff`` and
``make handoff-selftest``, run to the end without intervention.

Figures of the stage (``build/mfd_top_eco1/cone.log``, ``1_patch.log``):

.. code-block:: text

   cone: 18187 cells in the old netlist, 18223 in the new
   cone: register only in the new netlist: u_ahb_regs.data_idle$_DFFE_PN1P_ (sg13g2_dfrbpq_1)
   cone: 1161 endpoints differ in structure, 23 of them in function over 4096 random patterns
   cone: 21 changed endpoints, 83 cells and 83 nets in their new cones
   cone: 73 cells in their old cones, 43 of them drive no unchanged endpoint
   ECO: added u_ahb_regs.data_idle$_DFFE_PN1P_ (sg13g2_sdfrbpq_1) beside
        u_ahb_regs.data_bin\[2\]$_DFFE_PN0P_, ahead of it in its scan chain
   nets over the fanout limit of 8 split: 4
   ECO: 92 cells added (1 registers), 45 removed, 0 moved, 164 nets to route, 72 of them routed before
   ECO: of the nets routed before, 52 reach a new cell and 20 only lost a removed one

The layout has no spare cells, so the patch could not be made in the metal
layers alone. The finish stage found no antenna violation, and the detailed
router ended with no violation.

.. list-table:: The ECO against its bounds (sign-off figures of frozen)
   :header-rows: 1

   * - Figure
     - Derived bound
     - Q4
   * - ``cells_added``
     - 92
     - 92
   * - ``cells_removed``
     - 45
     - 45
   * - ``cells_moved``
     - 0
     - 0
   * - ``cells_resized``
     - none expected
     - 0
   * - ``nets_rerouted``
     - 209 from the cones, 300 with the router's neighbours
     - 270

Of the 270 rerouted nets, 92 are new, 45 went with the removed cells, 72 are
the nets that the stage released, and 61 are neighbours that the detailed
router ripped up and routed again to clear its violations. 36 of those 61
are clock nets: the ``clk`` trunk's delay-buffer nets under the south band
(``delaynet_16_clk`` to ``delaynet_24_clk``), ``clknet_0_clk``,
``clk_regs`` and three of its branches, 18 nets of the candidate list's
gated entry and slot clocks, and ``clknet_1_1_0_hclk``.

Sign-off
========

``signoff run signoff/mfd_top_eco1.toml -j 12`` in Q4: **SIGNOFF PASS**,
33 checks passed, ``rebuilt`` not applicable, in 3,122 s. The
configuration includes the same locked limits as the top's. From its
report:

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           ports, pins, pin_order, outline: 0 changes
           clock_tree: 0 changes (frozen.except allows 1: the new register)
           placement: 0 changes (frozen.except allows 45: the removed cells)
           listed: 0 frozen.except names that match no change
   PASS  goals        8 of 8 items passed
           cells_moved: 0 (at most 0)
           cells_added: 92 (at most 92)
           cells_removed: 45 (at most 45)
           nets_rerouted: 270 (at most 300)
   PASS  faults       1 of 1 items passed
           release_1_0_slave: caught by bench:run/test=mbist
           (ERROR cycle 63234: AHB data phase of an address phase with ahb_sel 0
            at hclk edge 26774 (r3 after rst_n, CLK_RESET cleared at r2):
            ahb_readyout 0 ahb_resp 0, expected zero-wait OKAY)
   PASS  mutants      all 26 of 30 (1 proved equivalent), control 19 of 20
   PASS  record       18 of 18 items passed (figures of Q2 in runs/signoff.csv)
   SIGNOFF PASS mfd_top_eco1: 33 passed; not applicable: rebuilt

The ECO's final database and its sign-off figures are those of Q2, byte for
byte (``final.odb`` SHA-256 21a9610c...): the stage repeats exactly at 8
threads. Placed cells rose from 32,188 to 32,235, cell area from
658,125 um2 to 658,530 um2, and wire from 3,879,101 um to 3,891,100 um
(0.3%): the cones' cells sit where their inputs and loads meet, across
about 1.1 mm of the south band (``mfd_top_eco1_patch.png``).

The pictures ``mfd_top_eco1_routed.png`` and ``mfd_top_eco1_patch.png``
were drawn by the commands of ``make eco1-picture`` and
``make eco1-patch-picture`` from Q2's final database, which equals Q4's.

.. image:: mfd_top_eco1_patch.png
   :width: 600
   :alt: the patch in the south band: added cells as red marks, removed
         cells as hatched marks, kept cells in blue

Timing against release 1.0
==========================

Release 1.0 from V6's sign-off and flat timing, release 1.1 from Q4's;
``eco/slack_compare.py`` compares the endpoint slacks of the two sign-off
runs.

.. list-table::
   :header-rows: 1

   * - Figure (ns)
     - Release 1.0 (V6)
     - Release 1.1 (Q4)
   * - Top setup, slow (func and mbist)
     - +0.054
     - +0.053
   * - Top setup, slow (shift)
     - +19.416
     - +19.416
   * - Top hold, slow
     - +0.061
     - +0.062
   * - Top hold, fast
     - +0.012
     - +0.012
   * - Top port skew
     - 0.429
     - 0.428
   * - Flat setup, slow
     - +0.037
     - +0.038
   * - Flat hold, slow
     - +0.046
     - +0.046
   * - Flat hold, fast
     - +0.012
     - +0.012
   * - Flat hold across a slice boundary, fast
     - +0.122
     - +0.123

The worst paths are the same endpoints in both. The top's setup moved by
1.2 ps on ``u_cand_list.g_entry[4].stored[20]`` (from
``u_mag_accum.cand_delay[1]``). The fast-corner hold of 12 ps on
``u_refine.left[0]`` to ``u_refine.left[2]`` (pin SCD) did not move.

1,683 endpoints of the AHB slave moved by more than 5 ps, from -0.716 ns
to +0.593 ns, as the slave's decode now reads the new cones and the new
register. The largest loss is on the new cone of ``missed_size[1]`` from
``ahb_trans[1]`` (setup 7.032 to 6.316 ns at slow); among the moved ones the
least setup slack is 4.390 ns (``ahb_rdata[10]``) and the least hold slack
0.129 ns at fast (``missed_qq``, pin SCD). Eleven
endpoints outside ``u_ahb_regs`` moved by 5 to 7 ps:

.. code-block:: text

   func   slow hold   0.536 ->  0.531 (-0.005)  u_hclk_reset_sync.stage2/D from stage1/Q
   func   slow setup  0.340 ->  0.335 (-0.005)  u_cand_list.g_entry[5].stored[15]/D from u_mag_accum.cand_delay[1]/Q
   func   slow setup 19.019 -> 19.024 (+0.006)  u_hclk_reset_sync.stage2/D from stage1/Q
   mbist  (the same three)
   shift  slow hold   0.537 ->  0.531 (-0.005)  u_hclk_reset_sync.stage2/D from stage1/Q
   shift  slow setup 32.224 -> 32.217 (-0.007)  ANTENNA_42/A from rst_n
   shift  slow setup 32.224 -> 32.216 (-0.007)  ANTENNA_43/A from rst_n
   shift  slow setup 31.867 -> 31.862 (-0.005)  u_cand_list.g_entry[5].stored[15]/D
   shift  slow setup 39.018 -> 39.024 (+0.006)  u_hclk_reset_sync.stage2/D from stage1/Q

Each was traced stage by stage in both layouts (scratch STA with the two
sign-off runs' netlists, parasitics and SDC, ``report_checks -to``):

* ``u_hclk_reset_sync`` (the slave's reset synchronizer): the new register
  joined a leaf of the same ``hclk`` branch, which added 1.2 fF to
  ``clkbuf_4_0_0_hclk`` and 1.0 fF to ``clkbuf_leaf_77_hclk`` (+1 ps of
  launch clock), and the wire of ``stage1``'s output lost 0.85 fF of
  coupling to the rerouted neighbours beside it (3.6 ps less clock to
  output).
* ``u_cand_list.g_entry[5].stored[15]``: the data path is unchanged to the
  picosecond. The router rerouted the ``clk`` trunk's delay-buffer nets
  under the south band (``delaynet_16_clk`` to ``delaynet_24_clk``) and the
  candidate list's gated entry and slot clocks as neighbours of the new
  wires, which moved the launch clock by +0.8 ps and the capture clock by
  the rest.
* ``ANTENNA_42`` and ``ANTENNA_43`` are diodes on a net of the slave's
  decode (``wire7536``, driven through ``_19172_``), so the path ends inside
  the slave: ``_19172_``'s output load rose by 0.54 fF with the ECO's
  rerouting, +4 ps, and the same ``clk`` trunk adds the rest. It is bounded
  by the reset's ``set_max_delay`` alone, with 32 ns of slack.

Own checks
==========

``scripts/eco1.sh`` in Q4: 10 of 10 steps passed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result on release 1.1
   * - Flat timing with release 1.0's slices (``make eco1-flat-timing``)
     - FLAT TIMING PASS in func, mbist and shift at slow and fast: setup
       +0.038 ns (``u_slice0/u_mag.res_valid`` to
       ``u_mag_accum.delay_count[8]``), hold +0.046 ns at slow and
       +0.012 ns at fast, hold across a slice boundary +0.123 ns at fast
   * - Targets of the final layout
     - every target met: 4,898 scan flops (one more), 60 chains, longest
       410 flops, keep-out, pins, layers and orientation as in release 1.0
   * - Scan shift through every chain
     - SCAN SHIFT PASS: 60 chains, longest 410 flops
   * - MBIST on the final netlists
     - 20,501 cycles in every case; MBIST_FAIL 0x00000 clean, 0x00008,
       0x00100 and 0x04000 with the planted faults
   * - Reset X check, RTL (patched copy) and netlists
     - RESET XCHECK PASS on both: ``spec_ready``, ``rpt_valid``,
       ``rpt_last``, ``ahb_readyout`` and ``ahb_resp`` known from reset on
   * - Replica latency (patched copy)
     - 4 cycles for all 512 bins in 4 slices
   * - Off-grid check and its self-test
     - PASS, and FAIL on one added bad shape, as it must

Hand-off
========

``make handoff`` in Q4 wrote the views from the ECO'd top and release 1.0's
slice; every SDC loaded cleanly on the handed-over views, and
``make handoff-selftest`` failed the renamed port, as it must. The clone
was clean at the end (``git status`` empty), so no view carries
"+changes":

.. code-block:: text

   file                                    bytes  commit
   mfd_slice/fast_1p32V_m40C.spef       23341185  210159dd1d6e
   mfd_slice/mfd_slice.func.sdc            81100  2839ae40e236
   mfd_slice/mfd_slice.gds              34501070  210159dd1d6e
   mfd_slice/mfd_slice.lef                 35848  210159dd1d6e
   mfd_slice/mfd_slice.mbist.sdc           81448  2839ae40e236
   mfd_slice/mfd_slice.shift.sdc           81125  2839ae40e236
   mfd_slice/mfd_slice.v                 2842887  2839ae40e236
   mfd_slice/mfd_slice.view_margins.txt         1914  2839ae40e236
   mfd_slice/mfd_slice_fast.lib           129179  210159dd1d6e
   mfd_slice/mfd_slice_slow.lib           129175  210159dd1d6e
   mfd_slice/mfd_slice_typ.lib            129175  210159dd1d6e
   mfd_slice/slow_1p08V_125C.spef       23341185  210159dd1d6e
   mfd_slice/typ_1p20V_25C.spef         23341182  210159dd1d6e
   mfd_top/fast_1p32V_m40C.spef         39892399  2839ae40e236
   mfd_top/mfd_top.func.sdc               184894  2839ae40e236
   mfd_top/mfd_top.gds                  89356998  2839ae40e236
   mfd_top/mfd_top.lef                     74894  2839ae40e236
   mfd_top/mfd_top.mbist.sdc              185346  2839ae40e236
   mfd_top/mfd_top.shift.sdc              185018  2839ae40e236
   mfd_top/mfd_top.v                     4026290  2839ae40e236
   mfd_top/mfd_top.view_margins.txt         1722  2839ae40e236
   mfd_top/mfd_top_fast.lib               295649  2839ae40e236
   mfd_top/mfd_top_slow.lib               295663  2839ae40e236
   mfd_top/slow_1p08V_125C.spef         39892399  2839ae40e236
   mfd_top/typ_1p20V_25C.spef           39892396  2839ae40e236

The slice's netlist, SDC files and view-margin table equal V6's byte for
byte; they carry 2839ae4 because the hand-off wrote them. The top's LEF
equals release 1.0's. In the top's view-margin table the AHB-Lite inputs
moved by up to 0.013 ns (``ahb_addr`` 0.236 ns against 0.223 ns, through
the new cones); the other groups moved by at most 0.001 ns.

Release 1.0 rebuilt
===================

Q5: ``make mfd_slice-shape``, then ``mfd_top-stitch`` beside
``mfd_slice-final mfd_slice-abstract``, then ``mfd_top-final``, as
``make signoff`` runs them, at 8 threads from a clean clone of f7895a0 and
an empty build folder, beside Q2 to Q4. From 210159d to 2839ae4 the commits
leave ``rtl/``, ``tb/``, ``flow/`` and the ``Makefile`` as they were, so
the stages' content stamps are those of V6. Every database equals V6's by
its SHA-256:

.. code-block:: text

   mfd_slice/1_synth.v            d4747640a0864627  equal
   mfd_slice/final.odb            db8c0b395f9a9e57  equal
   mfd_slice/abstract/mfd_slice.lef, _slow.lib, _fast.lib, _typ.lib  equal
   mfd_top/1_synth.v              641b8cac3e77a301  equal
   mfd_top/4_1_cts.odb            c79f6646b70d6d40  equal
   mfd_top/5_2_route.odb          834d2bcab740be1f  equal
   mfd_top/5_3_eco.odb            b4097c6f92ce579c  equal
   mfd_top/final.odb              8dbf20a592acb682  equal

The two GDS streams differ from V6's in their time stamps alone: KLayout's
``LayoutDiff`` finds each equal to V6's.

Not run, and left open
======================

* ``signoff run --release`` of the ECO's configuration ran after Q4 in its
  clone, with its own ``--out``, at ``-j 8``: SIGNOFF PASS, 33 checks
  passed, ``rebuilt`` not applicable. It is no part of ``scripts/eco1.sh``.
* The slice was not signed off again; release 1.1 takes release 1.0's
  slice and its sign-off of run V6, which the ``levels`` check reads.
* The hand-off's LEF of the top was compared with release 1.0's only by
  size; the ECO changes no pin.
* The statements of *Interface* that a kept CTRL or MBIST write, or an
  ERROR response, completes after h10, and that BUSY is zero-wait during the
  hold, come from the patch and the model; the bench measures IDLE
  transfers followed by a STATUS read.
