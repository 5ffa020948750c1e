==========================================================
M1: make signoff with the candidate list in the east strip
==========================================================

M1 is ``make signoff`` (8 threads) at commit 18a7a60, in the clone of run L1
with L1's build folder. The content stamps found every slice stage current,
so the slice's layout was not redone. Its placement was rebuilt once under
the new ``place.tcl`` and came out byte-identical, and its timing views had
been written with ``test_mode`` held at 0 (commit 0b02447) in a stopped run
of the same folder. The slice's ``signoff run`` and the whole top ran anew.
It is therefore not a run from a clean checkout. ``scripts/signoff.sh``
ended with 13 steps passed and 3 failed: the slice's and the top's
``signoff run`` (the slice's OPEN counts as a failed step) and flat timing.

Slice
=====

``signoff run signoff/mfd_slice.toml``: SIGNOFF OPEN, 28 checks pass, open
on electrical only (the two spectrum store read registers at 317.3 and
314.1 fF against 300 fF). Every figure equals L1's.

Top layout
==========

The top went from placement to its final database in 76 minutes.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
     - Result
   * - placement (region, no timing-driven mode), resize, scan stitching
     - 6 min
     - setup -0.42 ns after resize (placement estimate, ideal clocks)
   * - clock trees
     - 8 min
     - setup -0.13 ns, 617 hold buffers (10,075 um2)
   * - global-route estimate, repair
     - 7 min
     - setup -0.20 ns, hold +0.03 ns, 708 hold buffers (11,561 um2)
   * - global route
     - 6 min
     - overflow 79, setup -0.33 ns, hold -0.10 ns
   * - detailed route
     - 26 min
     - 20,595, 2,975, 2,632, 186, 43, 25, 24, 24, 2, 2, 1 violations in
       eleven rounds (one Metal5 short left)
   * - ECO on extracted wires
     - 12 min
     - setup -2.06 ns and hold -0.25 ns before it; 71 cells, 1,099 nets
       routed again to 0 violations; setup -0.37 ns, hold +0.05 ns after
   * - antennas, fill, finish
     - 10 min
     - 19 antenna nets repaired, 0 violations; setup -0.37 ns, hold
       +0.05 ns; 771 hold buffers (12,590 um2)

Against L1 (202 violations after eleven rounds, TopMetal1 160 of them over
replica bank 3), the route converged: by round 3 it had 186 violations,
none on TopMetal1, and the ECO's route ended clean.

Top sign-off
============

``signoff run signoff/mfd_top.toml`` read the final database. Passed:
lock, design, size, bench, structure, antenna, placement, equiv, grid,
parasitics, corners, coverage, macros, constrained, exceptions, power, sdc,
ir, mutants, rtl. LVS and routing passed every item and failed only because
their pending rows now match nothing (``nothing fails under the pending row
mfd_top:routing:*: remove the row``). Failed or open:

* ``slack``: setup -0.370 ns at slow in the func and mbist modes,
  ``u_cand_list.entry_scale[0]`` to ``u_refine.plus_offset[2]``; 21 of
  11,525 endpoints miss, all in refinement, by 3.755 ns in all. The launch
  register's clock arrives at 4.251 ns and the capture register's at
  3.180 ns, so 1.07 ns of the period goes to clock skew between the east
  strip and refinement.
* ``clocks``: port skew 1.063 ns at slow against 0.5 ns,
  ``u_spec_rx.spw_data[47]`` at 4.884 ns against a mean of 3.821 ns, 139 of
  315 port registers over; 0.668 ns at typical. Clock slew passes.
* ``electrical``: slew at slow, 12 pins over, worst 2.796 ns against
  2.507 ns on ``test_mode``'s loads (the reset synchronizers' bypass muxes,
  ``_19170_/A1``), and fanout, 6 pins over, worst ``wire7399/X`` driving
  27 loads against 8.
* ``crossings``: ``u_ahb_regs.missed_size[1]`` (hclk) to ``scan_out[50]``
  had no entry, and the entry for a replica FIFO word at ``scan_out``
  matched nothing. Stitching by location now ends that chain on another
  hclk flop. The entry now names ``u_ahb_regs`` as the source; the crossings
  check has not been run again on it.
* ``gatesim``: the final netlist fails 24 of 48 runs (every test from the
  first and second random starts) at 4 ns with ``Assertion failed in
  mfd_tb.dut.u_u_slice0.replica_alignment``. The synthesized netlist and the
  all-ones and third starts pass. The assertion sits in the slice's RTL,
  which the top's simulation uses, and is disabled by the slice's own
  synchronized reset. With a random start the top's reset synchronizer
  can begin at 0, so the slice's ``rst_n`` never falls, its synchronizer
  takes the reset only at the first clock edge, and the assertion judges
  that edge from random state. With the slice's reset input added as a
  second disable to the slice's own three assertions (scratch clone,
  ``--only gatesim`` on M1's final netlist), the same runs failed instead on
  the transform engine's ``stage0_product`` at the same edge, so every
  assertion inside the slice needs that guard. The change was not kept.
* ``drc``: see below.

Hold passes at every corner and mode. The hold buffers (12,590 um2) are
within the 13,000 um2 budget.

Clock skew at the top
=====================

Both setup and port skew come from the spread of the top's clock
arrivals. At slow the registers of the ``clk`` domain see the clock from
about 3.4 to 5.1 ns, the candidate list at 4.06 ns on average (its gated
registers 4.26 ns) and refinement at 3.66 ns. A scratch copy of the clock
tree stage (8 threads, M1's stitched database) printed the arrivals after
each of its steps::

    SPREAD after_cts              median 3.716 p90 4.314 max 4.502
    SPREAD after_wires1           median 3.986 p90 4.433 max 4.921
    SPREAD after_gate_balance     median 4.006 p90 4.415 max 4.921
    SPREAD after_wires2           median 4.060 p90 4.470 max 5.125

(the lowest tenth are ``hclk`` registers). The two rounds of
``repair_clock_nets -max_wire_length 400`` after the tree add 0.4 to 0.6 ns
to the longest branches, so the tree that the builder balanced is
unbalanced again, and the gate balancing stops after six rounds with the
candidate list's slot gates still 0.15 to 0.37 ns late.

Two scratch copies of the ECO stage (6 threads, M1's routed database) put
a delay cell at the clock pin of capture registers that missed setup after
the ECO's sizing, where their hold slack and the paths they launch allowed.

.. list-table::
   :header-rows: 1

   * - Variant
     - Delay cells
     - ECO's own estimate
     - After routing again and extraction
   * - M1's ECO, no delay cells
     - 0
     - -0.08 ns
     - -0.370 ns, hold +0.05 ns
   * - registers below 0 ns
     - 5
     - +0.05 ns
     - -0.31 ns, hold +0.05 ns
   * - registers below +0.35 ns
     - 84
     - +0.06 ns
     - -0.20 ns, hold +0.05 ns

The rerouted nets read worse than the ECO estimates, and the delay cells
treat the skew's symptom. Neither variant was committed. The fix belongs in
the clock tree stage.

A scratch clock tree stage without the clock-wire repair at the top (X1,
8 threads, M1's stitched database) kept the builder's spread (median
3.753 ns, 90th percentile 4.152 ns, maximum 4.651 ns after the leaf
buffers, against 4.065, 4.471 and 5.125 ns) but repaired to -0.27 ns setup
and -0.29 ns hold against M1's -0.20 and +0.03 ns, and was not kept. Right
after ``clock_tree_synthesis`` the spread is already 0.8 ns from median to
maximum. In M1's layout after the ECO the late registers belong to the
large units (spectrum receiver up to 5.1 ns, bank crossbar, accumulator,
candidate list, 3.9 to 4.3 ns on average) and the early ones to small units
(refinement, report transmitter, sequencer, about 3.5 to 3.7 ns), with the
report transmitter early although it stands in the east strip beside the
candidate list.

Project checks
==============

Flat timing (``make flat-timing``, 8 min): FLAT TIMING FAIL. Setup
-0.370 ns at slow in the func and mbist modes (22 endpoints, the top's
refinement misses), hold -0.004 ns at fast in every mode on one slice port
path, ``u_spec_rx.spw_data[111]`` to ``u_slice3/spw_data_q[15]``. The
slice port budgets of the ``bist_*``, ``spw_*`` and ``res_*`` groups are
flagged where the flat figures exceed them::

    FLAG slice budget: func spw_valid (input): hold outside slow, hold slack slow, hold outside fast, hold slack fast
    FLAG slice budget: func res_data (output): setup slack slow
    FAIL func slow flat: setup slack -0.370 ns, 22 failing endpoints
    FAIL func fast flat: hold slack -0.004 ns, 1 failing endpoints

The targets of both final layouts passed, and the scan shift passed through
all 60 chains (slice chains of 165 and 166 flops, the top's own 12 of 408
and 409). The gate-level memory test passed on both final netlists in
20,501 cycles, clean and with one planted fault in a macro of each type,
each reported on its own bit only (``MBIST_FAIL`` 0x00008, 0x00100,
0x04000). The four-state reset check, the replica latency check and the
off-grid check of the top's GDS passed.
