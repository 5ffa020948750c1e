=====================================================
F3: the mending ECO on F1's routed databases
=====================================================

Run F1 (``f1_antenna_diodes.rst``) left two misses on its layouts: the top
missed setup at sign-off by 0.0013 ns on one endpoint, the enable of
candidate-list entry 7's clock gate (``u_cand_list.g_entry[7].u_gate.u_cell``
from ``u_mag_accum.cand_delay[0]``), and the slice's cells and macros took
52.08% of its core against the specification's 52%, with the 888 edge
diodes (4,834 um2) counted.

Both levels now end in a mending ECO on the routed database
(``flow/common/mend.tcl``, stage ``5_6_mend``, ``make LEVEL-mend``). It
resizes cells in place on the extracted wires of its input, so that the
wires of every net but the resized cells' own still time each change:

* setup below 0.02 ns: every gate of the worst path is tried at each other
  drive of its function, and the change that raises the worst setup slack
  most is kept if the worst hold slack and the slew and capacitance limits
  hold; then the next worst path;
* utilization above the level's limit (``max_utilization_pct`` in
  ``flow/LEVEL/targets.tcl``, counted as ``make LEVEL-targets-final``
  counts it): logic gates with over 0.5 ns of setup slack at their output
  take the next smaller drive, most slack first, each kept only if the
  level's worst setup and hold slacks do not fall, until the area is
  0.05 point under the limit or no gate is left.

The resized cells are legalized with every other cell locked, their nets
lose their wires and are routed again incrementally, and antennas, fill,
extraction and the final report follow as in the closing ECO.

Scratch run F3a
===============

The first version of the stage removed, on the missing path, a buffer whose
only load was another buffer beside it: ``rebuffer6455`` (``sg13g2_buf_1``),
1.9 um from ``rebuffer6435`` (``sg13g2_buf_1``). On the old wires the
top's worst setup slack read +0.028 ns without it, since the merged net had
no wires yet; once that net was routed it read -0.0026 ns, on the side
branch through ``_13732_`` that the merged net also drives. The removal was
not kept, and the stage resizes in place instead.

The same scratch run showed that OpenSTA's own worst slack
(``sta::worst_slack_cmd``) goes wrong after a worst hold slack, a resizing
and a pin's slack are asked for in that order: on the slice it read
-2.68 ns where every path report read +0.0565 ns. The stage takes the worst
slack from the worst path of each path group instead.

Run F3
======

F1's build folder, at 8 threads, flow at the commit that adds the stage:
``make THREADS=8 mfd_slice-final`` (the slice's mending ECO and GDS),
``make THREADS=4 mfd_slice-abstract`` (its views again), then ``make
THREADS=8 -o build/mfd_top/5_5_close.odb mfd_top-final``. The top's stages
up to its closing ECO are F1's: they read F1's slice views, and the ``-o``
keeps make from building them again on the new ones. The new slice views
differ from F1's by about a picosecond on the ports' arcs (the slice's
Liberty area falls from 1,433,668 to 1,433,450 um2); the top's mending ECO
and every check below read the new ones.

.. list-table::
   :header-rows: 1

   * - Level
     - Input (extracted)
     - Changes
     - Result (extracted)
   * - slice
     - setup +0.0565 ns, hold +0.0438 ns; utilization 52.078%
     - 395 gates one drive smaller (1,519 um2: 396 downsized, one put back
       when its pins went over a slew or capacitance limit; the stage's log
       prints 1,540, counting the one put back the wrong way round);
       1,041 nets routed again,
       964 violations after the first iteration, 0 after the sixth; no
       antenna repair; no cell moved
     - setup +0.0498 ns, hold +0.0426 ns; utilization 51.976%
   * - top
     - setup -0.0013 ns, hold +0.0528 ns
     - ``_13987_`` ``sg13g2_or2_1`` to ``sg13g2_or2_2`` (-0.0013 to
       +0.0170 ns), ``fanout1603`` ``sg13g2_buf_8`` to ``sg13g2_buf_4``
       (+0.0170 to +0.0310 ns: its smaller input speeds ``_14959_``); 5 nets
       routed again, 0 violations
     - setup +0.0254 ns, hold +0.0528 ns

The slice's stage took 8.3 minutes, the top's 13.3.

Checks
======

Each on F3's final databases and GDS; the top's sign-off read the slice
views written after the slice's mending ECO.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Time
   * - ``signoff run signoff/mfd_slice.toml -j 6 --record``
     - **SIGNOFF PASS**, 29 checks (not applicable: frozen, rebuilt,
       levels, faults, record); setup +0.050 ns, hold +0.043 ns; cell area
       394,472 um2 (F1: 395,991)
     - 33 min
   * - ``signoff run signoff/mfd_top.toml -j 10 --record``
     - **SIGNOFF PASS**, 31 checks (not applicable: frozen, rebuilt,
       record); setup +0.0254 ns at slow in func and mbist, hold
       +0.0528 ns at fast (shift), +0.116 ns at slow
     - 48 min
   * - ``make flat-timing``
     - **FLAT TIMING PASS** in every mode: setup +0.025 ns at slow, hold +0.043 ns at slow and +0.053 ns at fast
     - 6 min
   * - ``make mfd_slice-antenna``, ``make mfd_top-antenna``
     - **antenna: PASS** on both final GDS, 31 checks of the deck each
     - 12 and 40 min
   * - ``make mfd_slice-targets-final``
     - every target met; utilization 52.0% of 1,492,010 um2 (51.976%)
     - 1 min
   * - ``make mfd_top-targets-final``, ``make offgrid-check``
     - pass
     - 1 min each
   * - ``make scan-shift``
     - SCAN SHIFT PASS: the slice's 12 chains (longest 166 flops) and the
       top's 60 (longest 409)
     - 3 min
   * - ``make reset-xcheck``
     - RESET XCHECK PASS on the RTL and on both final netlists
     - 1 min
   * - ``make mbist-gate``
     - MBIST GATE PASS in all four cases (clean, and a fault planted in
       ``spec_store``, ``fft_bank`` and ``rep_bank``)
     - 21 min

A first top sign-off, started while ``signoff/pending`` still held F1's
row for the setup miss, failed only that row ("nothing fails under the
pending row mfd_top:slack: remove the row"); the row was removed and the
sign-off run again from the start. The first own checks ran while the
slice's scan netlist could still be F1's; ``make scan-shift``, ``make
reset-xcheck`` and ``make mbist-gate`` were run again on netlists written
from F3's final databases, and the table gives those runs.

Not run on F3: ``scripts/views.sh`` (the top's views, the view check, the
top on the slice views, the slice on its as-built budgets), ``make
handoff`` and a ``make signoff`` from a clean clone.
