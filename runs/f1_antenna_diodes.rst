=====================================================
F1: release 1.3 laid out again with edge diodes
=====================================================

The top of run A4 broke the kit's antenna rule on two nets in its merged GDS
(``build/mfd_top/final.gds``), which ``check_antennas`` and sign-off do not
see, since the slice's abstract carries no antenna values:
``u_slice3/ctl_start`` at a ratio of 280 on Metal4 and ``u_slice3/rep_valid``
at 224, against the technology LEF's 200. On both, the top's wire joined the
slice pin on Metal4 and the top's driver only above it, so the gate inside
the slice carried the metal of both levels up to Metal4 with no diffusion
joined.

The flow's global-routing stage now puts an ``sg13g2_antennanp`` beside each
signal input of each SRAM and each slice, beside each cell that a slice
output drives, and, at both levels, beside each cell that an input port
drives (``flow/common/diodes.tcl``, commits 9ddc615, 8e3f7b9, bd2891b).
``scripts/antenna_check.py`` checks each final GDS with a run-time copy of
the kit's ``antenna.drc`` in which a driver or diode protects a gate only
from the metal that joins it (``make mfd_slice-antenna``, ``make
mfd_top-antenna``; ``make antenna-selftest`` shows it failing on an exposed
gate).

Run F1 built both levels from an empty build folder on the 15-core machine,
at 8 threads for every stage: ``make -j2 THREADS=8 mfd_slice-repair
mfd_top-stitch`` at 9ddc615 (stages before global routing, which the diodes
do not change), then ``make THREADS=8 mfd_slice-abstract
build/mfd_slice/final.gds`` and ``make THREADS=8 mfd_top-final`` at
bd2891b.

Slice
=====

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Routing
   * - global route
     - -0.30 (flow)
     - -0.11
     - 780 diodes at SRAM inputs and 108 at the input ports' buffers
       placed before it; overflow 4 (CUGR); antenna repair added 24 diodes
       in three iterations
   * - detailed route
     - -2.84
     - -0.27
     - 0 violations
   * - ECO
     - +0.06
     - +0.05
     - 0 violations
   * - finish
     - +0.06
     - +0.04
     - ``check_antennas``: 0 net and 0 pin violations

The legaliser put 376 of the 780 SRAM diodes more than 20 um from their pins
(82 um at most), in the rows beyond the macros' halos.

``signoff run signoff/mfd_slice.toml -j 4 --record``: **SIGNOFF PASS**, 29
checks (not applicable: frozen, rebuilt, levels, faults, record), 37 min.
Setup +0.057 ns, hold +0.044 ns; cell area 395,991 um2 (A2: 390,401).

``make mfd_slice-antenna``: **antenna: PASS**, no gate over the kit's limits
in the slice's GDS (31 checks of the deck), 11 min.

Top
===

Its stages before the clock tree are the same as A3's and A4's in
content; they were built again here. The slice views it read are F1's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ns)
     - Hold (ns)
     - Routing
   * - clock tree
     - -0.51
     - +0.05
     - n/a
   * - repair (on global routes)
     - -0.57 (A3: -0.40)
     - +0.01
     - n/a
   * - global route
     - -1.04 (A3: -0.83)
     - -0.14
     - 1,704 diodes at SRAM inputs, 432 at slice inputs, 257 at cells that
       slices drive and 252 at cells that input ports drive, placed before
       it; overflow 217 (A3: 164); antenna repair added 37 diodes
   * - detailed route
     - -1.98 (A3: -1.58)
     - -0.13
     - 2 violations after the last iteration, left to the ECO
   * - ECO, rounds 1 to 5
     - -13.76, -2.28, -1.54, -0.63, -0.63 (A3: -1.57, -0.05, -0.05)
     - +0.03 to +0.05
     - 0 violations after each round
   * - finish
     - -0.61
     - +0.05
     - 0 violations; ``check_antennas``: 0 net violations
   * - closing ECO, before its rounds on the extracted wires
     - -0.05 (TNS -0.09)
     - +0.05
     - 29 cells added, 333 nets routed again, 0 violations

The ECO's first round rerouted 4,126 nets and sent several on long detours:
slews of up to 12.6 ns at ``wire14666/A`` after it, 353 endpoints missing.
Its second and third rounds buffered those wires; its fifth changed nothing,
and left -0.63 ns on 70 endpoints, led by ``u_cand_list.entry_scale[0]`` to
``u_refine.minus_peak[5]``, where a ``sg13g2_nand3_1`` drove 50 fF with a
0.71 ns slew. The diodes take at most 250 um2 of any 100 x 100 um bin of the
top (2.5%); the detours and the weaker ECO are not traced to them here.

The closing ECO's first run stopped in its round on the extracted wires
with ``invalid command name "NULL"``: a setup miss within its 0.05 ns margin
started at an input port, and the stage asked the port for a launching
register. Commit bf0e090 skips such misses; the stage ran again from the
finished database.

The second run of the closing ECO repeated the first to the same figures,
then ran one round on the extracted wires: -0.05 ns read there, one cell
added and seven nets routed again, after which the flow read setup -0.00 ns
(TNS -0.00) and hold +0.05 ns and stopped its rounds, since it reads the
worst slack at two decimals. Stage time 2,451 s; the GDS followed.

Top sign-off and checks
=======================

``signoff run signoff/mfd_top.toml -j 10 --record`` at bf0e090:
**SIGNOFF FAIL** on slack alone: 30 checks
passed, routing, DRC, LVS, antenna and IR drop among them (not applicable:
frozen, rebuilt, record), 40 min. Hold +0.053 ns at fast; cell area
702,640 um2; 187.09 mW.

.. code-block:: text

   FAIL  slack        58 of 60 items passed
       fail setup/func/slow_1p08V_125C: -0.001251 ns (at least 0),
         u_mag_accum.cand_delay[0]$_DFF_PN0_/Q to
         u_cand_list.g_entry[7].u_gate.u_cell/GATE; 1 of 11545 endpoints miss
       fail setup/mbist/slow_1p08V_125C: -0.001251 ns (the same path)

The path runs 7.4 ns through the candidate list's comparison chain, from a
register whose clock comes 4.51 ns after the source to a clock gate's
enable; ``rebuffer6455`` and ``rebuffer6435`` (``sg13g2_buf_1``, 0.14 ns
each) and ``_13987_`` (``sg13g2_or2_1``, 0.21 ns) are on it. Hold is met.
The mutants score as before (surviving: ``surf_rd_en`` stuck at 1,
``block_pending`` never reset, ``config_write`` stuck at 1).

``make flat-timing``: **FLAT TIMING FAIL** on the same endpoint, setup
-0.001 ns at slow in func and mbist; shift setup +19.392 ns; hold +0.044 ns
at slow and +0.053 ns at fast in every mode (the ``spec_data`` inputs
included).

``make mfd_top-antenna``: **antenna: PASS**, no gate over the kit's limits
in the top's final GDS (31 checks of the deck), 35 min. The same check on a
GDS streamed from the finished database (``5_4_finish``) passed too, in
27 min.

Targets of the final layouts: ``make mfd_slice-targets-final`` **fails** on
utilization, 52.1% of the core against 52.0%; the diodes add about
4,800 um2 to the slice (cell area 395,991 um2 at sign-off, A2: 390,401).
Every other target of the slice passes. ``make mfd_top-targets-final``
passes. On F1's final netlists and GDS: ``make scan-shift`` SCAN SHIFT
PASS (60 chains, longest 409 flops), ``make reset-xcheck`` RESET XCHECK
PASS, ``make offgrid-check`` PASS, ``make mbist-gate`` MBIST GATE PASS (clean
and each planted fault, 20,510 cycles), each run with ``make -o`` on the
final databases so that nothing was rebuilt.

F2: scratch trial of the closing ECO's rounds
=============================================

A scratch run of the closing ECO on F1's finished database (output outside
the build folder, not committed) read the worst slack at four decimals and
gave the rounds on the extracted wires the stage's sizing and pin swaps
before the early launch. Its first part repeated F1's (-0.0455 ns read
there). Its first round sized cells and routed 91 nets again, and the flow
then read -0.0245 ns: worse than F1's round with the early launch alone
(-0.00 in the flow, -0.0013 ns at sign-off). Its second round left -0.03 ns
(TNS -0.04) in the flow. The change was not
kept.

Open
====

* The top's setup miss (0.0013 ns) and the slice's utilization (52.1%) are
  listed in ``signoff/pending``.
* The closing ECO reads the worst slack at two decimals; with four it
  would have run its second round on the extracted wires. With sizing in
  those rounds as well (F2) the miss grew, so neither change was kept; an
  ECO on the routed database aimed at the one path is the next step.
* Not run on F1: ``scripts/views.sh`` past the slice's Liberty views,
  ``make handoff``, and ``make signoff`` from a clean clone.
