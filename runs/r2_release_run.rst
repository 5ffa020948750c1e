===========================================================================
R2: the release run of releases 1.0, 1.1 and 1.2
===========================================================================

One ``make signoff`` of commit 604518a from a clean clone and an empty build
folder, then ``make handoff`` and ``make handoff-selftest``, in one command
and without intervention::

   THREADS=8 make signoff; make THREADS=8 handoff; make THREADS=8 handoff-selftest

Started 2026-12-27 21:01 UTC on the 15-core machine. Later commits change
documents and run records only.

Steps and times
===============

``scripts/signoff.sh`` (release 1.0, then 1.1's ECO and release 1.2 beside
1.0's top sign-off, then release 1.1's sign-off):

.. code-block:: text

   signoff: pass  slice_shape (120 s)
   signoff: pass  slice_layout (3440 s)
   signoff: pass  top_placement
   signoff: pass  signoff_slice
   signoff: pass  top_layout (4912 s)
   signoff: pass  power_sources_current (1 s)
   signoff: pass  eco1_layout (631 s)
   signoff: pass  signoff_top
   signoff: pass  flat_timing (413 s)
   signoff: pass  slice_targets (16 s)
   signoff: pass  top_targets (44 s)
   signoff: pass  scan_shift (188 s)
   signoff: pass  mbist_gate (530 s)
   signoff: pass  reset_xcheck (46 s)
   signoff: pass  replica_latency (6 s)
   signoff: pass  top_offgrid (35 s)
   signoff: pass  top_offgrid_fails_on_bad_input (41 s)
   signoff: pass  release_1_1 (3705 s)
   eco1: 10 passed, 0 failed

``scripts/views.sh`` (release 1.2), started after the ECO's layout:

.. code-block:: text

   views: pass  slice_views (88 s)
   views: pass  top_signoff (2234 s)
   views: pass  slice_budgets_current (835 s)
   views: pass  slice_budgets_signoff
   views: pass  slice_budgets_check (39 s)
   views: pass  slice_budgets_check_fails_on_bad_input (81 s)
   views: pass  top_views
   views: pass  view_check (1296 s)
   views: pass  view_check_fails_on_release_1_1_views (1389 s)
   views: pass  view_check_fails_on_bad_input (297 s)
   views: pass  view_writer_fails_on_bad_input (2 s)
   views: 11 passed, 0 failed

.. code-block:: text

   signoff: pass  release_1_2
   signoff: 19 passed, 0 failed
   real	281m19.982s

``make handoff`` then took 4 min 9 s and ``make handoff-selftest`` 2 min
16 s; both passed. The run ended at 01:48 UTC, 4 h 48 min after it started.

Databases against runs V6 and Q4
================================

The first 16 hex digits of each file's SHA-256, equal to V6's (release 1.0)
and Q4's (release 1.1) final databases:

.. code-block:: text

   db8c0b395f9a9e57 mfd_slice/final.odb
   df9b785c4ac09814 mfd_slice/final.def
   8dbf20a592acb682 mfd_top/final.odb
   c5b54c9a051fb866 mfd_top/final.def
   21a9610cf7448c7e mfd_top_eco1/final.odb
   27543689963760fc mfd_top_eco1/final.def

The GDS files are not byte-identical to the earlier runs'; how they differ
was not examined.

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (ns)
     - Hold (ns)
   * - ``signoff/mfd_slice.toml``
     - SIGNOFF PASS, 29 checks
     - +0.061
     - +0.046
   * - ``signoff/mfd_top.toml``
     - SIGNOFF PASS, 30 checks
     - +0.054
     - +0.012
   * - ``signoff/mfd_top_eco1.toml``
     - SIGNOFF PASS, 33 checks
     - +0.053
     - +0.012
   * - ``signoff/mfd_top_views.toml``
     - SIGNOFF PASS, 33 checks
     - +0.033
     - +0.012
   * - ``signoff/mfd_slice_budgets.toml``
     - SIGNOFF PASS, 31 checks
     - +0.037
     - +0.046

Every figure equals the scratch runs' (V6, Q4, R1, B1). The three
``--record`` runs rewrote their rows of ``runs/signoff.csv`` unchanged.
Flat timing of release 1.0 and of release 1.1: FLAT TIMING PASS.

Views against flat timing
=========================

``make view-check`` (1,234 s in the check, ``build/view_check``):
**VIEW CHECK PASS**. No port bit of either level is optimistic in any mode,
check or corner. The top's view writer lowered the early copy of
``scan_out[50]`` alone, by up to 0.984 ns at slow, 0.659 ns at typical and
0.471 ns at fast. The largest pessimism, the same in the three modes:

.. code-block:: text

   level      corner  check  pessimism_ns  port          bound_ns
   mfd_slice  slow    setup  0.045         rep_data[19]  0.246
   mfd_slice  slow    hold   0.048         res_data[43]  0.246
   mfd_slice  fast    setup  0.017         rep_data[22]  0.147
   mfd_slice  fast    hold   0.019         res_data[42]  0.147
   mfd_slice  typ     setup  0.028         rep_data[16]  0.182
   mfd_slice  typ     hold   0.031         res_data[22]  0.182
   mfd_top    slow    setup  0.113         scan_in[45]   0.504
   mfd_top    slow    hold   0.108         scan_in[45]   0.504
   mfd_top    fast    setup  0.041         scan_in[45]   0.254
   mfd_top    fast    hold   0.036         rpt_data[8]   0.254
   mfd_top    typ     setup  0.069         scan_in[45]   0.347
   mfd_top    typ     hold   0.063         rpt_data[8]   0.347

``scan_out[50]`` now reads 0.005 ns pessimistic for setup at every corner
and mode (0.852 ns at slow in R1).

``make view-check-release-1-1`` (1,274 s in the check,
``build/view_check_release_1_1``) times release 1.1's views by the same
check and must fail: **VIEW CHECK FAIL**, as it must. Its failures file has
8,902 lines: 6,379 optimistic, 2,343 timed on the flat side only (release
1.1's top has no typical view, which three lines report as a missing input),
171 top port bits at typical timed on neither side, and ``scan_out[50]`` over
the bound at slow and fast (1.064 ns and 0.481 ns, clocked). The worst
optimistic lines:

.. code-block:: text

   FAIL mfd_slice rep_data[15] func slow setup view 3.909 flat 3.699 difference -0.209: optimistic
   FAIL mfd_top ahb_rdata[14] func slow hold view 3.362 flat 1.009 difference -2.353: optimistic
   FAIL mfd_top scan_in[54] func slow setup view 1.4 flat 0.277 difference -1.123: optimistic
   FAIL mfd_top rst_n shift slow setup view 39.075 flat 26.172 difference -12.902: optimistic
   FAIL mfd_top hresetn shift slow setup view 38.963 flat 31.374 difference -7.590: optimistic
   FAIL mfd_slice rst_n shift slow setup view 33.158 flat 26.172 difference -6.986: optimistic

These are the figures of the scratch run at ee0c0aa (``r_release_1_2.rst``),
now from the final check script, which gives the flat session the
constraints as the view session resolved them.

``make view-check-selftest`` (``bist_re``'s hold arcs 0.2 ns lower in a copy
of the slice's slow view) fails as it must, and ``make view-writer-selftest``
passes, with its case of an early copy above the late one.

Hand-off
========

R2's ``make handoff`` wrote every view at commit 604518a, from the clean
clone, and each mode's SDC loaded cleanly on the handed-over views. Reading
that log showed the top's functional SDC timed on the handed-over slice
views at -0.224 ns setup at slow. The SDC's design-wide 5% derates also fell
on the slice instances, whose new views already carry the slice's
variation; the top's sign-off on those views puts 1.0 on them
(``flow/handoff/mfd_top.views.sdc``), and the hand-off SDC did not. The
hand-off now appends that file to the top's SDC of each mode
(``scripts/write_sdc.tcl``; OpenSTA's ``write_sdc`` leaves instance derates
out). With it, the functional SDC on the slice views reads +0.033 ns setup
at slow, as the sign-off does.

``make handoff`` and ``make handoff-selftest`` ran again on R2's build, in
the clone moved to commit c54ee06, which changes the hand-off rules and
documents only; no sign-off input changed. Both passed. On the
handed-over views the top's functional and memory-test SDC files read
+0.033 ns setup at slow and +0.012 ns hold at fast, the shift SDC
+19.416 ns setup at slow; the slice's functional SDC reads +0.061 ns setup
and +0.046 ns hold at slow.
The manifest (``build/handoff/manifest.txt``), with the commit of each
file's build:

.. code-block:: text

   file                                    bytes  commit
   mfd_slice/fast_1p32V_m40C.spef       23341185  604518aad7ff
   mfd_slice/mfd_slice.func.sdc            81100  c54ee0631d5f
   mfd_slice/mfd_slice.gds              34501070  604518aad7ff
   mfd_slice/mfd_slice.lef                 35848  604518aad7ff
   mfd_slice/mfd_slice.mbist.sdc           81448  c54ee0631d5f
   mfd_slice/mfd_slice.shift.sdc           81125  c54ee0631d5f
   mfd_slice/mfd_slice.v                 2842887  c54ee0631d5f
   mfd_slice/mfd_slice_fast.lib           366487  604518aad7ff
   mfd_slice/mfd_slice_slow.lib           365967  604518aad7ff
   mfd_slice/mfd_slice_typ.lib            366179  604518aad7ff
   mfd_slice/slow_1p08V_125C.spef       23341185  604518aad7ff
   mfd_slice/typ_1p20V_25C.spef         23341182  604518aad7ff
   mfd_top/fast_1p32V_m40C.spef         39892399  604518aad7ff
   mfd_top/mfd_top.func.sdc               185407  c54ee0631d5f
   mfd_top/mfd_top.gds                  89356998  604518aad7ff
   mfd_top/mfd_top.lef                     74894  604518aad7ff
   mfd_top/mfd_top.mbist.sdc              185859  c54ee0631d5f
   mfd_top/mfd_top.shift.sdc              185531  c54ee0631d5f
   mfd_top/mfd_top.v                     4026290  c54ee0631d5f
   mfd_top/mfd_top_fast.lib               842220  604518aad7ff
   mfd_top/mfd_top_slow.lib               842347  604518aad7ff
   mfd_top/mfd_top_typ.lib                842187  604518aad7ff
   mfd_top/slow_1p08V_125C.spef         39892399  604518aad7ff
   mfd_top/typ_1p20V_25C.spef           39892396  604518aad7ff

The Liberty views, SPEF, GDS and LEF come from R2 at 604518a; the netlists
and SDC files from the second hand-off at c54ee06. No file carries
"+changes".

Release bars
============

``signoff run CONFIG --release`` in R2's clone, moved to commit 8e8d22f
(documents, records and an empty ``signoff/pending`` over 604518a), each
with its own ``--out``, on R2's build, beside CI:

.. code-block:: text

   SIGNOFF PASS mfd_slice_budgets: 31 passed; not applicable: rebuilt, levels, faults
   SIGNOFF PASS mfd_top_views: 33 passed; not applicable: rebuilt

CI (``.ci/run`` on a clean clone of 8e8d22f with an empty HOME): 21 of 21
steps in 17.9 minutes.

Not checked here
================

* The hand-off SDC's unit derate on the slice instances is read by OpenSTA;
  no other timer was run on the hand-off.
* The view check covers the two states of the test controls that the modes
  use; no other state was timed.
