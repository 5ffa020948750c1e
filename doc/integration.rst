===================
Integration notes
===================

``mfd_top`` is a hard block of 3,969.12 x 2,646.00 um (10.50 mm2). The
outline is derived from the measured slice outline, which follows the
synthesized cells, and is fixed since RTL freeze (*Specification*, RTL
freeze). It contains four instances of the hard
partition ``mfd_slice`` and six SRAM macros of its own. You receive the top
GDS with the slice instances, the LEF, Liberty, netlist, SPEF and SDC views of
both levels, and the slice abstracts and budgets. The ports and registers are
specified in *Interface* (``interface.rst``).


Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - Port
     - Clock
     - Requirement
   * - ``clk``
     - 118 MHz
     - main clock, also for the spectrum and report links
   * - ``hclk``
     - 50 MHz
     - AHB-Lite clock, asynchronous to ``clk``
   * - ``rst_n``
     - ``clk``
     - active low, at least 12 ``clk`` cycles
   * - ``hresetn``
     - ``hclk``
     - active low, at least 5 ``hclk`` cycles

Both resets may be asserted asynchronously. Each is released through a
synchronizer inside the block, so you need not align its release. You can
reset either domain alone. The other domain keeps running, and the effect on
each port is given in *Interface*. Keep both clocks running during and after
either reset. Each reset clears its own domain's side of every crossing
at once and the other side only at that side's own clock edges, through a
synchronizer (release 1.3; releases 1.0 to 1.2 cleared both sides without a
clock edge). After either reset the AHB-Lite slave holds its first transfer
until status has crossed from ``clk`` (*Specification*, Resets;
*Interface*, Crossings cut by a reset).

``ahb_readyout`` is 1 while ``hresetn`` is low, as AMBA AHB-Lite requires.
After either reset the first transfer to the block waits a few ``hclk``
cycles (*Interface*, Resets at the ports). From release 1.1 on, IDLE
transfers, and address phases that do not select the block, complete with
zero wait states during that hold too; release 1.0 held them, which a bus
monitor at chip level flags.

In scan shift both clocks run at 25 MHz with ``test_mode`` and ``scan_en`` at
1. With ``test_mode`` at 1 the reset synchronizers pass the raw reset ports.
In functional and MBIST mode hold ``test_mode`` and ``scan_en`` at 0.


Pins and timing
===============

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Ports
     - Edge
     - Delay outside the block
   * - ``spec_*``
     - west
     - 3.4 ns
   * - ``rpt_*``
     - east
     - 3.8 ns
   * - ``ahb_*``
     - south
     - 10 ns
   * - ``scan_*``, ``test_mode``
     - south
     - 10 ns in shift, 2.12 ns in the other modes (a quarter of the period,
       as in shift)
   * - ``clk``, ``hclk``, ``rst_n``, ``hresetn``
     - south
     -

The block is timed with these delays, a ``sg13g2_buf_4`` driving each input
and 10 fF on each output. Every output comes from a register except ``ahb_readyout`` and ``ahb_rdata``, which are decoded from registers. Keep your side
of each path within the same delay.


Slice abstracts and budgets
===========================

The slice is about 760 x 1,690 um (plan), placed four times in R0. Its LEF
abstract blocks Metal1 to Metal5 over the whole slice and TopMetal1 at its
supply straps. Every signal pin is on the south edge. The supply pins are the
vertical TopMetal1 straps.

Each slice port path runs from a register at one level to a register at the
other. The budget (plan) gives the top 5.7 ns and the slice 2.5 ns of the
8.474 ns period, after 0.25 ns of uncertainty. The slice SDC carries the
budgets as input and output delays, 5.0 ns outside the slice as built, for
every port. The reset ``rst_n`` reaches only the slice's own reset
synchronizer. The final check is flat timing across both levels with
extracted parasitics.

The table gives each slice port group with its budget and what flat timing
of release 1.3's layouts shows against it in the functional mode: the worst
slack of the group's paths through the four slices at slow (setup) and fast
(hold), and the part of the worst path outside the slice. "Hold outside"
flags a group whose path outside the slice is shorter than the budget's
minimum, which the slice's own hold margin then covers; "setup outside" one
whose path outside is longer than the budget; "hold slack" or "setup slack"
one whose flat slack is below the slice's own sign-off slack for that group.
The figures come from ``make flat-timing`` (``build/h_flat/summary.rst``,
FLAT TIMING PASS) of run F5, which rebuilt F4's layouts (Open items). The
memory-test mode gives the same flags. The shift mode bounds the scan ports
at 13.0 ns; there ``scan_in`` is flagged for setup slack alone, and
``rst_n`` for setup slack at slow.

.. list-table::
   :header-rows: 1
   :widths: 14 6 10 26 11 11 22

   * - Group
     - Dir.
     - Budget outside (ns)
     - Reason
     - Flat setup, slow (ns)
     - Flat hold, fast (ns)
     - Flags (F5)
   * - ``ctl_start``, ``ctl_busy``
     - in, out
     - 5.0
     - one-cycle handshake with the sequencer
     - +2.333, +2.813
     - +0.797, +0.756
     - none
   * - ``spw_valid``, ``spw_addr``, ``spw_data``
     - in
     - 5.0
     - spectrum writes from the receiver, registered at both ends
     - +3.362, +3.137, +4.840
     - +0.267, +0.342, +0.229
     - ``spw_valid`` and ``spw_data``: hold outside fast
   * - ``rep_valid``, ``rep_data``
     - in
     - 5.0
     - replica broadcast, four cycles from the bank's read
     - +4.289, +4.326
     - +0.536, +0.649
     - none
   * - ``res_valid``, ``res_data``
     - out
     - 5.0
     - magnitudes to the accumulator in the east strip, 3 mm away
     - +0.127, +1.231
     - +1.632, +0.797
     - ``res_valid``: setup outside slow, setup slack slow
   * - ``bist_*`` inputs
     - in
     - 5.0
     - memory-test bus from the top's controller, captured by each collar
     - +2.993 (``bist_addr``) to +3.479
     - +0.468 to +0.576
     - none
   * - ``bist_fail``
     - out
     - 5.0
     - sticky fail flags, read by the controller
     - +5.962
     - +0.221
     - none
   * - ``rst_n``
     - in
     - 5.0
     - reaches only the slice's reset synchronizer (recovery)
     - +1.768
     - +1.214
     - setup outside slow, setup slack slow
   * - ``scan_in``, ``scan_out``
     - in, out
     - 5.0 (13.0 in shift)
     - data only in shift, at 25 MHz
     - +0.695, +0.864
     - +0.972, +1.012
     - ``scan_in``: setup outside slow, setup slack slow
   * - ``scan_en``, ``test_mode``
     - in
     - held by case analysis
     - mode controls
     - n/a
     - n/a
     - n/a

Budgets as built
----------------

The budgets above were set before the top existed. The top of release 1.3
(run F4) leaves each slice port a measured budget, and F4's slice is signed
off against it as well (``signoff/mfd_slice_budgets.toml``). Use these
budgets when you time the slice alone against this top, for example after a
change inside the slice. They hold the top as built, bit by bit, and they
time this slice no more optimistically than flat timing does.

``make slice-budgets`` measures them with ``scripts/slice_budgets.tcl``.
For each mode at the slow and fast corners it times the flat design as
``make flat-timing`` does, and for every port bit of each instance it takes
the part of the worst path to each endpoint that lies outside the slice.
That part is counted against the clock at the first cell that the slice's
``clk`` pin drives, keeps the top's clock reconvergence credit, and includes
the wire up to the slice's first cell. The script then times the slice alone
with its planned budgets and converts each bit's figure to the slice's own
convention, a delay from the register nearest the mean clock arrival
(``at_mean_arrival clk``). The conversion is measured, not assumed, because
OpenSTA launches a ``-max`` input delay from that register's late clock
arrival and a ``-min`` one from its early arrival, checks output delays
against the same two arrivals, and gives no reconvergence credit between
that register and the slice's own.

Each bit's budget is the worse of two figures, rounded outward to 0.01 ns:
the top's worst outside part, converted, and the delay at which the slice
alone has exactly the bit's flat slack, worst over the four instances. The
first keeps the budget true to the top as built. The second keeps the slice
alone from being optimistic where its own part of a path is shorter alone
than in flat timing. Four rules follow from the design:

* Budgets are set per bit. One figure per bus would pair the top's latest
  bit with the slice's weakest one: on release 1.1's top the slice alone
  would then have missed setup on ``scan_in`` at slow by 0.04 ns (top
  ``u_slice3/scan_in[2]``, slice ``scan_in[1]``) and hold on ``spw_data``
  at fast by 0.06 ns, although flat timing passed both.
* A bit with no path in flat timing keeps its planned budget. These are
  ``scan_en`` and ``test_mode``, which case analysis holds, and the removal
  check of ``rst_n`` in shift, whose hold check the top cuts at its port.
* No ``-min`` exceeds the lowest ``-max`` of its group in the same mode, since
  one sign-off entry bounds a group at every corner. This lowers ``rst_n``'s
  ``-min`` at slow to 1.89 ns, its ``-max`` at fast, in the functional and
  memory-test modes.
* The typical corner takes the slow corner's ``-max`` and the fast corner's
  ``-min``.

The budgets are in ``flow/handoff/mfd_slice.built_budgets.tcl``, which the
script writes and ``make slice-budgets`` compares with a new measurement.
``flow/handoff/mfd_slice.built.MODE.sdc`` sets the clock, margins and case
analysis as the planned SDC of each mode and applies the budgets of the
corner that sign-off names in ``SIGNOFF_ROLE``. In a session of your own,
set ``slice_budget_corner`` to ``slow``, ``typical`` or ``fast`` before you
read it. The SDC stops with an error if neither is set.

``make slice-budgets-check`` times the slice alone with the committed
budgets and fails if, for any group, mode, check and corner, its worst slack
is above the worst flat slack through that group. ``make
slice-budgets-selftest`` shows it failing on ``spw_valid`` made 0.2 ns
optimistic, on a missing budget file and on a measurement line cut short,
and passing on the committed budgets.

The table gives each group in the functional mode, with its worst bit and
the slice's worst slack alone against these budgets. The memory-test mode
gives the same budgets. In shift, ``scan_in`` takes 13.85 ns at slow and
11.51 ns at fast, ``scan_out`` 12.77 and 11.04 ns, and ``rst_n``, bounded by
the top's ``set_max_delay`` with a ``-min`` of 0.00 ns, 8.27 and 3.24 ns.
All figures are in ns.

.. list-table::
   :header-rows: 1
   :widths: 12 6 9 11 11 12 12 27

   * - Group
     - Dir.
     - Planned max, min
     - Slow max, min
     - Fast max, min
     - Slack alone, slow setup, hold
     - Slack alone, fast setup, hold
     - Against the plan
   * - ``bist_addr``
     - in
     - 5.00, 0.00
     - 3.88, 0.32
     - 1.52, 0.13
     - 2.775, 1.177
     - 6.066, 0.476
     - setup looser; hold looser
   * - ``bist_bg``
     - in
     - 5.00, 0.00
     - 3.79, 0.66
     - 1.48, 0.25
     - 3.075, 1.439
     - 6.162, 0.562
     - setup looser; hold looser
   * - ``bist_clr``
     - in
     - 5.00, 0.00
     - 3.75, 0.45
     - 1.50, 0.21
     - 3.094, 1.252
     - 6.137, 0.527
     - setup looser; hold looser
   * - ``bist_en``
     - in
     - 5.00, 0.00
     - 3.56, 0.37
     - 1.41, 0.15
     - 3.152, 1.223
     - 6.184, 0.479
     - setup looser; hold looser
   * - ``bist_fail``
     - out
     - 5.00, 0.00
     - 1.79, -0.30
     - 0.74, -0.14
     - 5.880, 0.443
     - 7.316, 0.072
     - setup looser; hold tighter
   * - ``bist_inv``
     - in
     - 5.00, 0.00
     - 3.74, 0.61
     - 1.46, 0.23
     - 3.102, 1.414
     - 6.176, 0.547
     - setup looser; hold looser
   * - ``bist_port``
     - in
     - 5.00, 0.00
     - 3.57, 0.30
     - 1.41, 0.13
     - 3.309, 1.063
     - 6.236, 0.439
     - setup looser; hold looser
   * - ``bist_re``
     - in
     - 5.00, 0.00
     - 3.77, 0.42
     - 1.50, 0.17
     - 3.111, 1.181
     - 6.146, 0.478
     - setup looser; hold looser
   * - ``bist_we``
     - in
     - 5.00, 0.00
     - 3.42, 0.29
     - 1.36, 0.12
     - 3.465, 1.046
     - 6.288, 0.427
     - setup looser; hold looser
   * - ``ctl_busy``
     - out
     - 5.00, 0.00
     - 4.89, 1.67
     - 1.84, 0.60
     - 2.809, 2.081
     - 6.193, 0.718
     - setup looser; hold looser
   * - ``ctl_start``
     - in
     - 5.00, 0.00
     - 4.54, 1.30
     - 1.74, 0.48
     - 2.324, 2.080
     - 5.911, 0.782
     - setup looser; hold looser
   * - ``rep_data``
     - in
     - 5.00, 0.00
     - 3.16, 0.37
     - 1.19, 0.15
     - 2.931, 1.081
     - 6.191, 0.404
     - setup looser; hold looser
   * - ``rep_valid``
     - in
     - 5.00, 0.00
     - 2.57, 0.59
     - 0.99, 0.23
     - 4.273, 1.396
     - 6.669, 0.524
     - setup looser; hold looser
   * - ``res_data``
     - out
     - 5.00, 0.00
     - 4.99, -0.31
     - 1.95, -0.18
     - 0.204, 0.934
     - 5.161, 0.285
     - setup about as planned; hold tighter
   * - ``res_valid``
     - out
     - 5.00, 0.00
     - 5.36, 1.85
     - 2.06, 0.67
     - 0.117, 4.053
     - 5.016, 1.582
     - setup tighter; hold looser
   * - ``rst_n``
     - in
     - 5.00, 0.00
     - 5.02, 1.89
     - 1.89, 0.84
     - 1.763, 2.821
     - 5.723, 1.197
     - setup about as planned; hold looser
   * - ``scan_en``
     - in
     - 5.00, 0.00
     - 5.00, 0.00
     - 5.00, 0.00
     - n/a
     - n/a
     - as planned (case analysis)
   * - ``scan_in``
     - in
     - 5.00, 0.00
     - 5.97, 0.93
     - 3.63, 0.34
     - 0.419, 1.552
     - 3.746, 0.580
     - setup tighter; hold looser
   * - ``scan_out``
     - out
     - 5.00, 0.00
     - 4.89, 0.48
     - 3.16, 0.17
     - 0.713, 1.284
     - 4.084, 0.423
     - setup looser; hold looser
   * - ``spw_addr``
     - in
     - 5.00, 0.00
     - 3.62, 0.11
     - 1.38, 0.03
     - 3.135, 0.854
     - 6.293, 0.251
     - setup looser; hold looser
   * - ``spw_data``
     - in
     - 5.00, 0.00
     - 2.51, 0.10
     - 1.01, 0.02
     - 4.241, 0.639
     - 6.622, 0.149
     - setup looser; hold looser
   * - ``spw_valid``
     - in
     - 5.00, 0.00
     - 3.50, 0.11
     - 1.34, 0.02
     - 3.362, 0.886
     - 6.372, 0.248
     - setup looser; hold looser
   * - ``test_mode``
     - in
     - 5.00, 0.00
     - 5.00, 0.00
     - 5.00, 0.00
     - n/a
     - n/a
     - as planned (case analysis)

The table is written by ``scripts/budget_table.py`` from
``build/budgets/summary.rst`` and ``build/budgets/check.rst`` of run F5,
whose measurement equals the budgets committed from F4 in every figure (Open
items). Against the plan, the top takes 2.5 to 5.0 ns of the 5.0 ns at slow
on most groups, and 1.79 ns on the output ``bist_fail``. It takes more on
``scan_in`` (5.97 ns), whose top ports are driven 2.12 ns after the clock by
the top's own budget and then cross buffered wire to the slices, and on
``res_valid`` (5.36 ns), which runs 3 mm to the accumulator in the east
strip; ``rst_n`` takes 5.02 ns. Only the outputs ``bist_fail`` and
``res_data`` have a ``-min`` below the planned 0.0 ns (-0.30 and -0.31 ns at
slow). The spectrum write groups that the flat timing table flags for hold
outside keep a ``-min`` of 0.02 ns at fast, counted from the slice's
register nearest the mean clock arrival.

The slice alone is never above flat timing (``make slice-budgets-check``:
SLICE BUDGET CHECK PASS, no optimistic group). The remaining pessimism, the
flat slack less the slack alone, is at most 0.016 ns for setup
(``rep_valid`` at slow). For hold it reaches 0.173 ns (``res_data`` at slow)
and 0.455 ns on ``rst_n``, whose lowered ``-min`` adds that to its removal
check at slow. Elsewhere the slice's own part of the path is longer in flat
timing than alone, where ``sg13g2_buf_4`` drives each input and the clock
pin and 10 fF loads each output in place of the top's wires, while the
budget must still cover the top's earliest arrival. The typical corner has
no flat figure to compare with.

``make slice-budgets-signoff`` runs ``signoff run
signoff/mfd_slice_budgets.toml`` on the slice's own final database, as the
tree builds it, with these SDC files. Its frozen table keeps every item and
routing layer, and starts from the DEF that the last stage wrote beside the
database, because sign-off refuses a start that is the judged database
itself. On F4's budgets and F4's slice it gave SIGNOFF PASS (30 checks)
with setup +0.056 ns and hold +0.043 ns, and no cell added, removed, moved
or resized and no net rerouted (``runs/f4_make_signoff.rst``). The report
is ``build/signoff/mfd_slice_budgets/report.json``.


Power
=====

Connect VDD and VSS to the horizontal TopMetal2 straps of the top. TopMetal2
is the only layer the top uses for supply at its boundary. Inside, the straps
reach the slices' TopMetal1 straps and the top's own vertical TopMetal1
straps. The static IR-drop limit of 3% per rail is split, 1.5% inside the top
and 1.5% inside each slice, and your grid must deliver the supply to the
TopMetal2 straps without adding to it.

TopMetal2 lines wider than 5 um need 5 um to any neighbour that runs beside
them for more than 50 um. Keep that spacing where your straps meet or pass
the block's.


Keep-out
========

The northeast corner holds 200 x 200 um for the chip's process monitor. The
block places no cells there and routes nothing on Metal1 to TopMetal1. Only
the TopMetal2 supply straps cross it.


Software sequence
=================

After power-up, and after every ``rst_n``, the replica contents are undefined
and ENABLE and REP_VALID are 0. To start the detector:

#. Wait until STATUS.CLK_RESET reads 0 and STATUS.IDLE reads 1.
#. Write THRESH and WINDOW if the reset values (0x0400 and 4) do not suit.
#. Write all 4,096 replica words, 512 bins for each of the eight scales, to
   REPLICA.
#. Write CTRL with REP_VALID set, then write CTRL with ENABLE and REP_VALID
   set (the two can be one write of 0x3). A write of ENABLE without
   REP_VALID is refused with ERROR.

Reports then arrive on the report link. Check ERR for refused writes, dropped
blocks and list overflow, and clear its bits by writing 1.

To change the replicas, write CTRL with ENABLE at 0 and REP_VALID at 1. The
block in progress, if any, is completed and reported. Wait for STATUS.IDLE,
write the new replicas, then set ENABLE again.

A replica write, MBIST start or enable at the wrong time gets an ERROR
response and sets its ERR bit, and nothing changes.


Memory test
===========

#. Clear ENABLE and wait until STATUS.IDLE reads 1.
#. Write 1 to MBIST. BUSY reads 1 at once, and DONE, PASS and MBIST_FAIL read
   0.
#. Poll MBIST until BUSY reads 0. The run took 20,513 ``clk`` cycles from
   the start write to the first read that showed DONE (measured, bench run
   ``mbist``).
#. If DONE and PASS read 1, every macro passed. Otherwise read MBIST_FAIL for
   the failing macros. If ERR.MBIST_REFUSED is set, the start was refused and
   DONE and PASS show the previous run. If DONE reads 0, the run was cut by
   ``rst_n``.
#. MBIST leaves every macro's contents undefined and clears REP_VALID. Load
   the replicas again and set REP_VALID before you set ENABLE.

While MBIST runs, ``spec_ready`` stays 0 and replica writes are refused. Do
not set REP_VALID before the replicas have been loaded again.


Gate-level memory test
----------------------

``make mbist-gate`` runs the memory test on the final netlists in Icarus
Verilog. The top netlist is simulated with the slice netlist for its four
slice instances, the kit's standard-cell models and the SRAM models in
``tb/models``. The netlists are written from the final databases as for the
scan shift, and you can point the run at other databases or netlists with
``SCAN_SLICE_ODB`` and ``SCAN_TOP_ODB`` or ``SCAN_SLICE_NETLIST`` and
``SCAN_TOP_NETLIST``.

The testbench (``tb/mbist_gate_tb.sv``) drives ``clk`` at 118 MHz and
``hclk`` at 50 MHz with ``scan_en`` and ``test_mode`` at 0. It holds each
reset for its minimum length from power-on and then follows the sequence
above over AHB-Lite. It waits for STATUS to read IDLE alone, writes 1 to
MBIST and polls MBIST until DONE. A run passes when DONE, PASS and
MBIST_FAIL match the case, ERR.MBIST_REFUSED is clear and the run took at
most the specification's 30,000 ``clk`` cycles. The cycles are counted from
the edge that completes the start write to the read that shows DONE.

Each case runs in its own process, ``MBIST_JOBS`` (4) at a time, and each
must finish within ``MBIST_TIMEOUT`` (1,800 s). Every line of the log names
its case, and a case ends with an ``MBIST GATE PASS`` or ``MBIST GATE FAIL``
line. make fails on a FAIL line, on a missing PASS line and on the time-out.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Case
     - Fault planted by the model
     - MBIST_FAIL expected
   * - ``clean``
     - none
     - 0x00000, PASS
   * - ``spec_store``
     - coupling fault in the spectrum store of ``u_slice1``
     - 0x00008 (bit 3)
   * - ``fft_bank``
     - bridge between bits 0 and 1 of one word in ``u_fft_bank1`` of
       ``u_slice2``
     - 0x00100 (bit 8)
   * - ``rep_bank``
     - bridge between bits 0 and 1 of one word in replica bank 2
     - 0x04000 (bit 14)

The two-port model takes its faulty instance from ``+checker_fault``. The
single-port models plant their faults in every instance when ``+test=mbist``
is given, so the testbench sets the model's own fault enable (``planted``)
in one instance by its hierarchical path in the netlist instead.

``make mbist-gate-selftest`` ties low the input of the controller's register
for fail bit 3 in a copy of the top netlist and runs the ``spec_store`` case
on it. The run must end with ``MBIST GATE FAIL``, because MBIST_FAIL reads 0
and PASS reads 1 while bit 3 is expected.

The results below are ``make mbist-gate`` on release 1.3's final netlists
in run F4 (``runs/f4_make_signoff.rst``); run F5, whose netlists equal
F4's, gave the same figures, and ``make mbist-gate-selftest`` was run on
F5's netlists. The four cases took 7 minutes side by side in F5, and the
self-test 7 minutes.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Case
     - Cycles
     - MBIST_FAIL
     - Result
   * - ``clean``
     - 20,510
     - 0x00000
     - PASS
   * - ``spec_store``
     - 20,510
     - 0x00008
     - PASS
   * - ``fft_bank``
     - 20,510
     - 0x00100
     - PASS
   * - ``rep_bank``
     - 20,510
     - 0x04000
     - PASS
   * - self-test
     - 20,510
     - 0x00000, 0x00008 expected
     - FAIL, as required


Scan
====

The block has 60 scan chains of at most 500 flops each. Chains 12e to 12e+11
pass through slice e and chains 48 to 59 are the top's own. Shift at 25 MHz
with ``scan_en`` and ``test_mode`` at 1.


Hand-off views
==============

``make handoff`` collects the views of both levels in ``build/handoff`` from
the final databases and the sign-off runs' parasitics, and refuses
parasitics extracted from another final database. The layouts are release
1.3's, both from run F4: the top laid out at d43c845 and the slice at
55db112, each with its edge diodes and the mending ECO. The Liberty views
carry each level's own variation (``make views``, below), and the top's
parasitics come from its sign-off on the slice's views
(``signoff/mfd_top_views.toml``).

.. list-table::
   :header-rows: 1

   * - View
     - Slice
     - Top
   * - GDS
     - ``mfd_slice.gds``
     - ``mfd_top.gds``, with the four slice instances
   * - LEF
     - ``mfd_slice.lef``, every layer up to Metal5 blocked except at the
       pins, supply pins on TopMetal1
     - ``mfd_top.lef``
   * - Liberty
     - ``mfd_slice_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - ``mfd_top_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - Netlist
     - ``mfd_slice.v``, without fill cells
     - ``mfd_top.v``
   * - Parasitics
     - SPEF at slow, typical and fast
     - SPEF at slow, typical and fast
   * - Constraints
     - ``mfd_slice.func.sdc``, ``.mbist.sdc``, ``.shift.sdc``
     - ``mfd_top.func.sdc``, ``.mbist.sdc``, ``.shift.sdc``

Timing views
------------

Each level's Liberty view carries the level's own on-chip variation, the 5%
derates of its sign-off (0.95 early, 1.05 late, on cells and nets), in every
arc:

* setup arcs take the level's data path late and its capture clock early,
  hold arcs the other way round;
* each clock-to-output arc comes twice, a copy labelled ``late`` with the
  latest arrival and one labelled ``early`` with the earliest (its
  ``sdf_cond``), and your timer takes the later copy for setup and the
  earlier for hold;
* check arcs are tables over the slews at the data and clock pins, and
  clock-to-output arcs over the clock pin's slew and the output load.

Put a derate of 1.0 on the cell delays of each view instance, early and late,
and no derate on its timing checks, so that the level's variation is counted
once. Keep your own derates on the nets that join the views. For the four
slices in the top, as the top's sign-off sets it
(``flow/handoff/mfd_top.views.sdc``):

.. code-block:: tcl

   set slice_instances [get_cells {u_slice0 u_slice1 u_slice2 u_slice3}]
   set_timing_derate -cell_delay -early 1.0 $slice_instances
   set_timing_derate -cell_delay -late 1.0 $slice_instances

A derate of 0.95 and 1.05 on a view instance, as on the chip's own cells,
makes the view pessimistic by the level's variation a second time. A
``-cell_check`` derate does the same to its setup and hold arcs.

The views serve the block's three modes, with ``test_mode`` and ``scan_en``
both at 0 (functional and memory test) or both at 1 (scan shift). Hold both
by case analysis in each mode. Arcs that differ between the two come twice,
with ``when`` conditions on both pins, and your timer keeps the matching
copy: the resets reach every register's reset through the synchronizers'
bypass in shift. Any other state of the two pins times no conditional arc.

Where the block's constraints bound a path with ``set_max_delay
-ignore_clock_latency``, its arcs leave the block's clock latency out, so
bound those pins the same way: the top's ``rst_n`` and ``hresetn``, and the
two scan chains that cross between ``clk`` and ``hclk`` (``scan_in[50]``,
``scan_in[54]``, ``scan_out[50]``).

Each input pin has a capacitance range from 0 to its capacitance. The view
lumps the level's wire behind the pin at the pin, which slows your driver
more than the real wire does, so the earliest analysis takes none of it. At
an output, the late copy gives the slew at the pin, after the block's wire,
and the early copy the smaller slew at the block's driver.

``make view-check`` times each level on its views against flat timing of
both levels' netlists and parasitics, at every port bit, in every mode and
at slow, typical and fast (*Specification*, Release 1.2). On the views
handed off (run F4) it gave VIEW CHECK PASS: neither level's view was
optimistic at any port, and the pessimism stayed within 0.10 of the
level's latest internal clock path plus 0.05 ns, at most 0.055 ns at the
slice (bound 0.267 ns at slow) and 0.122 ns at the top (``scan_in[41]``,
bound 0.542 ns). In run R1 the top's ``scan_out[50]`` read 0.85 ns late
for setup at slow: its early clock-to-output copy, measured with the clock
latency, stood above the latency-free late copy, and a timer reads the
later copy for setup. The writer now lowers such early copies to the late
ones, and ``scan_out[50]`` reads 0.005 ns. The table of derates that release 1.1's
views left out (``LEVEL.view_margins.txt``) is no longer handed over;
``make view-margins`` still writes it in ``build/views``.

The SDC files stand alone. The project's own constraints count the port
budgets from the registers' mean clock arrival through a helper of its
sign-off tool, so each mode's constraints are written by the timer with
those values resolved for the final layout (``scripts/write_sdc.tcl``). Each
file is then loaded in a fresh OpenSTA session with the handed-over Liberty,
netlist and SPEF, and any object it does not match fails the hand-off
(``scripts/sdc_load_check.tcl``). The top's files end with
``flow/handoff/mfd_top.views.sdc``, which puts 1.0 on the slice instances'
cell delays, as the top's sign-off on the slice views does: the slice views
carry the slice's own variation, and the files' design-wide 5% derates would
count it twice (-0.224 ns setup at slow in run R2's first hand-off, +0.033
ns with it; +0.095 ns on release 1.3, run F4). ``make handoff-selftest``
shows that check failing on a renamed port. The SDC files give times in ns
and capacitances in pF, in a ``set_units`` line.

The SPEF files (``slow_1p08V_125C.spef`` and so on) are the sign-off run's.
They share one nominal extraction, and their capacitance unit carries the
corner factor, 1.12 pF at slow and 0.88 pF at fast, so read each at its own
corner.

``build/handoff/manifest.txt`` lists every view with its size and the commit
that built it. The top's LEF blocks every layer over its whole outline, so
check pin access at chip level with your router.

Neither LEF carries antenna values, so a router's antenna check sees no gate
behind an input pin and no metal inside the block. Each level has a diode
(``sg13g2_antennanp``) beside each cell that one of its input ports drives,
which protects its gates from its own lower metal up, however the level
above joins the pin; the top also has one beside each slice input, each SRAM
input and each cell that a slice output drives (``flow/common/diodes.tcl``).
At chip level, put a diode beside each cell that an output of ``mfd_top``
drives, and check antennas on the merged GDS with a rule that counts a
driver or diode only from the metal that joins it, as ``make
mfd_top-antenna`` does on the block.

Open items
==========

Release 1.3 is handed off from run F4 (``runs/f4_make_signoff.rst``): both
levels built by ``make signoff`` from an empty build folder, with the edge
diodes of Hand-off views and the mending ECO. The slice passes sign-off
(SIGNOFF PASS, 29 checks, setup +0.050 ns, hold +0.043 ns), the top passes
its own (SIGNOFF PASS, 31 checks, setup +0.095 ns, hold +0.045 ns at fast)
and the one on the slice views (SIGNOFF PASS, 31 checks), flat timing
passes in every mode, and the antenna check passes on both GDS. Run A4's
hand-off, which this one replaces, carried a top GDS that broke the kit's
antenna rule on two nets into slice 3. ``signoff/pending`` is empty. The
AHB-Lite timing of release 1.3 differs from release 1.2's: the status
snapshot arrives one ``hclk`` edge later, the MBIST start and the replica
FIFO take one ``clk`` edge more, a CTRL or MBIST write leaves for the
``clk`` domain at the edge that completes it, one ``hclk`` edge later, and
the edges of the hold after a reset are those of *Interface*. Release 1.2
(run R2, ``runs/r2_release_run.rst``), release 1.1 (run Q4,
``runs/q_release_1_1.rst``) and release 1.0 (run V6,
``runs/v6_make_signoff.rst``) were signed off at their commits; their slave
has the faults that release 1.3 mends. To note:

* The top's port delays count from the register nearest the registers'
  mean clock arrival. At the top's own sign-off the slices and SRAMs are
  left out of that mean; in flat timing of both levels the slices'
  registers count, which moved the reference of the ``clk`` inputs 0.156 ns
  earlier at slow on A4. The top's closing ECO repairs hold on the
  ``clk``-domain inputs with 0.20 ns for that, so both pass. If you time
  the block flat with its SDC, expect that shift.
* F4's ``make signoff`` stopped at the slice's budgets: their measurement
  expected one load on each slice's ``clk`` pin and found the antenna diode
  beside it as well. With that mended, the budgets were measured on F4's
  top and committed (577ed55), and the budgets' sign-off, its checks, the
  view check and the hand-off ran by hand on F4's build, as the run record
  lists.
* The top's Liberty views name ``d43c845cf48d+changes``: the only change in
  that working tree was the sign-off figures that ``signoff run --record``
  had written to ``runs/signoff.csv``.
* The flat timing and budget tables above come from run F5
  (``runs/f5_make_signoff.rst``), which rebuilt both levels with ``make
  signoff`` at 764ebbb, from the same flow files as F4, after F4's build
  folder was gone. Both levels' sign-off netlists and the slice's parasitics
  hash as F4's (the header of the budgets file names them), the slice's GDS
  has the size that the manifest below gives, and every sign-off and flat
  timing figure that F4 recorded is the same; but the top's layout is not
  byte for byte F4's: its GDS is 72 bytes larger and its parasitics hash
  differently. F5's budget measurement equals
  ``flow/handoff/mfd_slice.built_budgets.tcl`` in every budget and differs
  only in the header line that names the top's SPEF.

The hand-off views below come from run F4, listed by ``make handoff`` at
commit 7da269a on F4's build: the slice's layout from 55db112, the top's
from d43c845 (the same flow files), the slice's Liberty views from af69f40.
They were not compared with A4's hand-off byte for byte.

.. code-block:: text

   file                                    bytes  commit
   mfd_slice/fast_1p32V_m40C.spef       23861446  55db1124f95a
   mfd_slice/mfd_slice.func.sdc            73188  7da269ae52f2
   mfd_slice/mfd_slice.gds              34954594  55db1124f95a
   mfd_slice/mfd_slice.lef                 35848  55db1124f95a
   mfd_slice/mfd_slice.mbist.sdc           73536  7da269ae52f2
   mfd_slice/mfd_slice.shift.sdc           73213  7da269ae52f2
   mfd_slice/mfd_slice.v                 2891870  7da269ae52f2
   mfd_slice/mfd_slice_fast.lib           366499  af69f40d522f
   mfd_slice/mfd_slice_slow.lib           366074  af69f40d522f
   mfd_slice/mfd_slice_typ.lib            366265  af69f40d522f
   mfd_slice/slow_1p08V_125C.spef       23861446  55db1124f95a
   mfd_slice/typ_1p20V_25C.spef         23861443  55db1124f95a
   mfd_top/fast_1p32V_m40C.spef         41608683  d43c845cf48d
   mfd_top/mfd_top.func.sdc               185407  7da269ae52f2
   mfd_top/mfd_top.gds                  91505526  d43c845cf48d
   mfd_top/mfd_top.lef                     74894  7da269ae52f2
   mfd_top/mfd_top.mbist.sdc              185859  7da269ae52f2
   mfd_top/mfd_top.shift.sdc              185531  7da269ae52f2
   mfd_top/mfd_top.v                     4351855  7da269ae52f2
   mfd_top/mfd_top_fast.lib               843137  d43c845cf48d+changes
   mfd_top/mfd_top_slow.lib               843409  d43c845cf48d+changes
   mfd_top/mfd_top_typ.lib                843159  d43c845cf48d+changes
   mfd_top/slow_1p08V_125C.spef         41608683  d43c845cf48d
   mfd_top/typ_1p20V_25C.spef           41608680  d43c845cf48d
