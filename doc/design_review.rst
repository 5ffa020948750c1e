===============
Design review
===============

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it. Rows C1 to C28 are the findings of the closure
runs after RTL freeze and of releases 1.1 and 1.2, each with the run that showed it. Every fault below was shown with its failing case,
and the specification carries the fix. Bench runs are named by their
``+test`` plusarg: ``workload``, ``mbist``, ``framing``, ``resets``,
``mbist_conflict``, ``replica_conflict``, ``refine_edges`` (which also runs
the ``equal_keys`` case), ``fullscale``, ``arrival``, ``backpressure``,
``cand_full`` and ``ahb``. Flow runs are named by level and stage.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With blocks framed by beat count, ``spec_last`` on beat 300 makes every
       later block mix two spectra until reset.
     - serious
     - Framing on ``spec_last``. An early last drops the block, a missing
       last drops beats up to the next last. Dropped blocks are counted and
       flagged in the next header.
     - bench ``framing``
   * - R2
     - ``rst_n`` alone with the replica FIFO write pointer at 6 and read
       pointer at 4 replays stale entries and overwrites slots. An old MBIST
       toggle is seen as new.
     - serious
     - Every crossing flop takes a reset made from both resets, through a
       synchronizer in its own domain, so either reset clears both sides of
       every crossing at once. Replica writes are refused while ``clk`` is
       in reset. The minimum reset lengths are derived in the
       specification.
     - bench ``resets``
   * - R3
     - MBIST started at cycle 48,000 runs to 68,600 while the next spectrum
       arrives at 60,000. Writes are lost under ``BIST_EN`` and the next block
       runs on test data.
     - serious
     - MBIST starts only with the detector stopped and idle. ``spec_ready``
       is low and replica writes are refused during MBIST. Functional enables
       are forced low around each ``BIST_EN`` change. BUSY clears after the
       last ``BIST_EN`` fall has reached every macro.
     - bench ``mbist_conflict``, ``mbist``
   * - R4
     - 4,096 replica writes take about 9,700 ``clk`` cycles and overlap a
       broadcast, so a scale runs with half-new replicas.
     - serious
     - Replica writes are accepted only while the detector is stopped and
       idle, otherwise ERROR and a sticky bit. ``rep_bcast`` owns its bank
       while running.
     - bench ``replica_conflict``
   * - R5
     - Surface 40,000, 38,000, 34,000 at scales 4, 5, 6 fitted at scale 5
       gives a negative denominator and a fraction of -1.5, and the divider
       overflows.
     - serious
     - A fit is made only where the centre is at least each neighbour,
       otherwise fraction 0 and a flag. The divider covers fractions within
       one half.
     - bench ``refine_edges``
   * - R6
     - Four elements near full scale sum to about 92,700, the low 16 bits
       wrap, and the strongest peak is reported as no peak.
     - serious
     - The sum is rounded and shifted right one bit into the 16-bit lane and
       saturated, with the bound derived in the specification. The complex
       product saturates.
     - bench ``fullscale``
   * - R7
     - An arrival of 30,000 at scale 3 shows 24,000 to 29,000 at the other
       seven scales at nearby delays. It takes eight entries and a second
       beacon is dropped.
     - serious
     - A new candidate within the delay window of a held entry is dropped if
       that entry is at least as strong and replaces it otherwise, still with
       one insertion a cycle.
     - bench ``arrival``, ``cand_full``, ``refine_edges`` (its ``equal_keys``
       case)
   * - R8
     - Metal1, Metal5 and TopMetal2 are all horizontal, so the top's rows and
       its macros' Metal5 straps never reach a TopMetal2 strap.
     - serious
     - Vertical TopMetal1 straps in the top's own region, with vias to
       Metal1, Metal5 and TopMetal2, their track cost budgeted.
     - flow: ``mfd_top`` floorplan and grid (check of every supply net), and
       static IR drop of ``mfd_top`` with the slice currents at sign-off
   * - R9
     - The macros' input hold at the slow corner is up to 1.05 ns against a
       0.8 ns clock lead, and the lead halves at the fast corner.
     - minor
     - A lead of about 1.0 ns at the slow corner. Hold buffers on the
       remaining inputs are budgeted in each level's area. The read path is
       budgeted at 6.86 ns.
     - flow: ``mfd_slice`` and ``mfd_top`` clock tree, hold at slow and fast,
       with the count and area of hold buffers in the run record
   * - R10
     - An arrival whose peak moves one delay a scale, 30,000 at (3, 200),
       29,000 at (2, 199) and 29,500 at (4, 201). A scale fit at delay 200
       reads scales 2 and 4 off their peaks, reports the wrong scale
       fraction, and keeps delay 200 where the ridge gives about 200.16 (with a
       symmetric centre row).
     - serious
     - Each neighbour scale's peak is searched within two delays of the
       centre, and the delay fraction follows the ridge by the scale fraction
       times the slope between the two neighbour peaks.
     - bench ``arrival``, ``refine_edges``
   * - R11
     - ``rst_n`` falls while a replica write is in flight, the macro write is
       cut within its cycle and the word is corrupted. ENABLE is still set in
       ``hclk``, so the next block runs on it without a reload.
     - serious
     - Replica contents are undefined after any ``clk`` domain reset, which
       clears ENABLE and REP_VALID. Enabling is refused until software
       declares the reload by setting REP_VALID.
     - bench ``resets``
   * - R12
     - ENABLE cleared at beat 200 of 512 drops ``spec_ready`` in the middle
       of the block. The block never completes, the detector never becomes
       idle, and neither a reload nor MBIST can start.
     - serious
     - A cleared enable takes effect only between blocks. The started block
       is received, processed and reported, then the detector stops.
     - bench ``ahb``, ``mbist_conflict``
   * - R13
     - Three equal values at a candidate (5,000 at d-1, d and d+1) make the
       parabola fit divide zero by zero.
     - serious
     - A zero denominator gives fraction 0 and the no-fit flag, in both fits.
     - bench ``refine_edges`` (its ``equal_keys`` case)
   * - R14
     - After a passing run, software writes the MBIST start and reads
       MBIST before the start has reached ``clk``. It sees DONE and PASS of
       the previous run, and a failure of the new run goes unseen.
     - serious
     - The start write sets BUSY and clears DONE, PASS and the fail bits in
       the ``hclk`` domain at once, held until the ``clk`` domain
       acknowledges.
     - bench ``mbist``
   * - C1
     - The memory-test collars compared the read register's data in the
       cycle after the macro's read, across the slice: setup missed by
       0.495 ns from ``u_store.u_spec_store.rdata`` to the spectrum store's
       fail flag (run G3).
     - serious
     - One mismatch register per byte compares the read register and the
       expected bits, and the sticky flag is set from them a cycle later, in
       every collar type. The controller waits one cycle more before DONE.
     - bench ``mbist`` (planted faults in every macro type), slice bench
       ``mbist``; slice sign-off of run J1 (the path is gone)
   * - C2
     - Refinement decoded ``word_valid`` and ``word_ready`` with its state into
       the load enable of 64 word registers: setup missed by 1.41 ns on 182
       endpoints at the top (run H1).
     - serious
     - The next word and one-hot selects are registered a cycle ahead, and
       the load enable is two gates from registers.
     - bench ``workload``, ``refine_edges``, ``backpressure``
   * - C3
     - ``ahb_readyout`` was 0 while ``hresetn`` was asserted, against AMBA
       AHB-Lite.
     - serious
     - It is 1 in reset. An address phase completed while the synchronizer
       still holds the slave is kept and taken at the fourth edge.
     - bench ``resets`` (HREADYOUT through each reset, a transfer in the
       first cycle after each)
   * - C4
     - The slice's ``rst_n`` reached every slice register through a 2.9 ns
       tree, and recovery missed by 0.10 ns on 94 endpoints (run G3).
     - moderate
     - The slice releases its reset through its own ``reset_sync``, and the
       port takes the 5.0 ns input budget.
     - slice sign-off of run J1 (no recovery miss), flat timing
   * - C5
     - The flow timed nominal wires at both corners, while sign-off takes
       1.12 times their capacitance at slow and 0.88 times at fast. The slice
       met setup in the flow by 0.01 ns and missed by 0.39 ns at sign-off,
       and 340 fF loads read 380 fF there (run J1).
     - serious
     - Every SPEF the flow reads is written per corner with sign-off's
       factors.
     - run J3
   * - C6
     - Four in five of the top's hold buffers sat on scan hops between
       registers of different clock gates, mostly the candidate list's
       slots, whose branches lie up to 0.35 ns apart at fast: 1,092 buffers,
       17,832 um2, against 13,000 um2 (run T1).
     - serious
     - Scan stitching charges a hop between clock gates as 150 um of wire.
     - runs T2 (530 buffers, 8,655 um2) and K1
   * - C7
     - Clock nets were held to Metal3 to Metal5, so at the top every
       vertical clock wire took Metal4 in the 40 um gaps between the replica
       banks: global-route overflow 713 (run F3).
     - serious
     - Clock nets route up to the level's top signal layer, TopMetal1 at the
       top.
     - run T1 (overflow 135)
   * - C8
     - The scan ports were held to the spectrum link's 3.4 ns outside shift,
       a borrowed figure, and ``scan_out[37]`` missed it by 0.18 ns (run
       H1).
     - minor
     - Outside shift they keep the same quarter of the period as in shift,
       2.12 ns, with the reason in the SDC.
     - top sign-off
   * - C9
     - The project's SDC sources a helper of the sign-off tool to count
       budgets from the mean clock arrival, which chip integration does not
       have.
     - serious
     - ``make handoff`` writes each mode's SDC resolved on the final layout
       and loads it in a fresh timer on the handed-over views.
     - ``make handoff``, ``make handoff-selftest``
   * - C10
     - The transform banks' first compare stage was placed south of the
       lower bank, and after the ECO one of its nets crossed the bank on
       Metal4 and shorted to VSS (run J1).
     - serious
     - The compare registers and their input logic join the transform
       engine's placement region between the banks.
     - run J3
   * - C11
     - A register left on a clock net that also fed tree buffers saw the
       net's detour around the spectrum store: 359 ps clock slew at typical
       against 150 ps (run J1).
     - moderate
     - Such a register gets a leaf buffer of its own after the clock tree.
     - run J3
   * - C12
     - A new reader of *Interface* could not answer 22 questions (status
       latency, resets meeting traffic, back-pressure, reset values) and
       found 8 contradictions, most around ``ahb_readyout`` in reset.
     - moderate
     - Each is answered in *Interface*.
     - document only
   * - C13
     - The kit's TopMetal1 pitch (2.28 um) is below its width plus spacing
       (3.28 um). The global router booked every track over the banks, and
       the top's detailed route kept about 1,100 TopMetal1 errors over the
       eastern replica pair in every round (run T4).
     - serious
     - The top lays TopMetal1 tracks 3.28 um apart and keeps no global-route
       reserve on TopMetal1. The route fell to 202 violations after eleven
       rounds (L1); the rest lie over replica bank 3 and stay open.
     - runs T5, L1
   * - C14
     - The slice's timing views were written with ``test_mode`` free, so
       ``rst_n`` was timed through the reset synchronizer's bypass into
       every register's reset. Its setup arc of 4.69 ns at slow made the
       slices' ``rst_n`` the top's worst paths (-0.78 ns, run L1).
     - serious
     - The views are written with ``test_mode`` held at 0 (arc -0.48 ns
       at slow on L1's slice). Paths that exist only in test mode are left
       to flat timing in the shift mode.
     - run M1 (the slices' ``rst_n`` is no longer among the top's misses)
   * - C15
     - The candidate list stood on both sides of the replica bank row, and
       116 nets, 46 of them clock nets, crossed bank 3 on TopMetal1 after
       global routing (run L2). The detailed route kept about 200
       violations there (run L1).
     - serious
     - A placement region holds the accumulator, the candidate list and the
       report transmitter in the east strip (run N10: 85 nets over bank 3,
       1 clock net). The arrangement was reviewed from the requirements and
       the changed plan alone and accepted with conditions. The open
       conditions are refinement's lane-select loop, the nets over bank 3
       against a limit of about 80, the accumulator's surface writes and the
       memory-test read paths at slow, the clock trunk's crossing and hold at
       fast, and the slices' result budgets over the 3 mm to the strip.
     - runs N10 and M1 (global routes and later)
   * - C16
     - ``test_mode`` is held by case analysis in every functional mode, so
       ``buffer_ports`` and ``repair_design`` leave its net alone, and the
       ECO's slew repair skips nets that a port drives. At the top the net
       runs 3 mm from its pin to the slices and the reset synchronizers:
       2.80 ns of slew against 2.507 ns at sign-off (run M1).
     - moderate
     - The top's placement repair puts a buffer at the pin and repairs the net
       behind it with the resizer's one-net repair, which does not ask
       whether the net is held (2 buffers, no slew left in run Y3).
     - runs V1 and V2 (no slew left on ``test_mode``)
   * - C17
     - The resizer's wire repair does not count loads: in run M1 it left
       seven drivers over the kit's fanout limit of 8 (27 loads on replica
       bank 0's bit-mask pins). Setting the limit in the flow SDC made the
       placement repair buffer 380 nets and still left the wire buffers at
       up to 32 loads.
     - moderate
     - ``flow/common/fanout.tcl`` groups each such net's loads by eights
       behind buffers, after the clock tree stage's repair and after the
       ECO's (6 nets in run Y3, none left).
     - runs V1 and V2 (fanout passes)
   * - C18
     - The top's reset synchronizer can start at 0 in a simulation, so the
       slice's ``rst_n`` never falls, and the slice's synchronized reset can
       read high at the first clock edge: the slice's assertions judged that
       edge from random register values, and the final netlist failed two of
       three random starts (run M1).
     - moderate (simulation only)
     - The slice's ten assertions also wait for a flag set at the first clock
       edge that sees the reset low, outside synthesis; the slice netlist is
       byte-identical.
     - ``signoff run --only gatesim`` on M1's final netlist (25 of 25);
       runs V1 and V2 (gatesim passes, 24 of 24)
   * - C19
     - The top's register tree spreads its arrivals over 1.6 ns at slow: the
       branch to the spectrum receiver's port registers at the west edge
       detours 2.4 mm east and south of the root, while refinement and the
       transmitter sit near it. Setup misses by 0.37 ns into refinement and
       port skew reaches 1.06 ns against 0.5 ns (run M1).
     - serious
     - Partly closed. The late leaves move to a branch of their own padded
       to the mean, and the early branches are then lifted to the mean
       (``late_branch.tcl``, ``clock_lift.tcl``). Setup -0.176 ns and port
       skew 0.655 ns remained (V2, against -0.391 ns and 1.048 ns in V1);
       port skew passes since C20's fix (V3), setup is C21.
       Lifting every branch to the latest arrival (Y1) moved the port
       budgets' reference and broke clock-gate checks; clock delay cells
       in the ECO (M1e) and a tree without the clock-wire repair (X1) fell
       short.
     - runs M1, M1e, X1, Y1 to Y5, V1, V2, W3, W4, V3
   * - C20
     - The late branch missed nine late port registers of the spectrum
       receiver: five hung on a branch net and got leaf buffers of their own
       only after it, four leaves carried one of the tree builder's dummy
       loads, and groups formed along x ran 461 um up the west edge. Port
       skew stayed at 0.655 ns against 0.5 ns (run V2).
     - serious
     - Closed. Branch-net registers get their leaves before the late
       branch, dummy loads no longer count against a leaf, and leaves are
       grouped in 300 um columns (``cts.tcl``, ``late_branch.tcl``). Port
       skew 0.400 ns at sign-off (V3).
     - runs V2, W3, W4, V3 (clocks passes)
   * - C21
     - The clock tree is balanced on placement parasitics, and routed, the
       candidate list's gated branches arrive about 0.37 ns after the
       registers' mean and refinement about 0.15 ns before it. After the
       ECO's first round setup missed by 0.37 ns on 25 refinement
       endpoints, and sizing again in a second round cost more after its
       reroute than it gained (runs W1, W4). The ECO's reroute also brought
       hold and slew misses back (V2: hold -0.105 ns, slew 0.627 ns).
     - serious
     - Closed. The ECO runs in up to five rounds; later rounds buffer pins
       still over a limit, repair hold, and delay the clock leaves of
       registers that capture setup misses, and the clock pins of gates
       whose enables miss (``useful_skew.tcl``). Top setup +0.062 ns
       at sign-off (V5e).
     - runs V2e, W1, W2, W5, W6, V3, W7, V5, V5e
   * - C22
     - The port budgets count from the register nearest the mean clock
       arrival, which the SDC picks when it is read. The ECO read the SDC
       before the routed wires, and on W7's finished top its pick put
       ``spec_last`` to ``u_spec_rx.drop_count[5]`` at -0.179 ns where
       sign-off, picking on the wires, read -0.002 ns; the ECO passed over
       the path that sign-off failed.
     - moderate
     - The ECO and the finish stage read their input's extracted wires
       before the SDC (``open_built.tcl``, 76cd342). On V3's routed top the
       ECO's first round then sized the path, and sign-off read +0.014 ns
       (W8).
     - runs W7, W8, V5
   * - C23
     - The ECO stopped after three rounds although its third reroute left
       9 memory-test data pins of replica banks 2 and 0 over the slew
       limit (0.648 ns against 0.595 ns at sign-off, V5).
     - moderate
     - Up to five rounds (1aeb5b1); round 4 buffered the 9 pins and left
       none over a limit (V5e).
     - runs V5, V5e
   * - C24
     - The slice's timing views carry no on-chip variation, so the top timed
       the slice's inputs against setup and hold arcs that hold the slice's
       own wire and clock tree at nominal delay. On V5e's top the view read
       ``scan_in[37]`` into slice 3 at +0.120 ns and flat timing -0.048 ns,
       and ``spw_data[10]``'s hold at +0.111 ns against +0.014 ns. The top's
       own views, handed to chip integration, leave out the same part at its
       inputs.
     - serious
     - The top's ECO times the paths that a slice captures with 0.20 ns more
       setup and 0.10 ns more hold uncertainty at the slices' clock pins
       (``flow/mfd_top/eco_margins.tcl``, derived from
       ``scripts/view_margins.tcl`` on V5e's slice: 0.168 ns and 0.069 ns).
       On V5e's routed top (scratch run X1) flat timing then passed: setup
       +0.037 ns, ``scan_in[37]`` +0.282 ns, hold +0.012 ns; run V6
       (``make signoff`` of 210159d) repeated it byte for byte. The
       hand-off includes each level's table of the derates that its views
       leave out, and the integration notes tell how to apply it.
     - runs V5e, X1, V6 (flat timing passes)
   * - C25
     - Release 1.0's slave holds the data phase of an IDLE transfer, or of an
       address phase with ``ahb_sel`` at 0, through the wait for status after
       a reset, against the AMBA AHB protocol specification (section Transfer
       types). With the bus idle after ``rst_n`` alone, ``ahb_readyout`` reads
       0 at r4 to r7 when CLK_RESET clears at r3 (bench ``resets``, hclk edge
       5928, and ``mbist``); after ``hresetn`` an IDLE with ``ahb_sel`` high
       at h4 waits through h5 to h8. A bus monitor flags each wait state, and
       a manager that issues IDLE between polls stalls on it.
     - moderate
     - Release 1.1: a register ``data_idle`` marks an IDLE data phase, which
       completes at once; a transfer taken during the wait is kept and
       replayed once status has arrived (*Specification*, Release 1.1). The
       fix is a functional ECO on release 1.0's routed top.
     - bench protocol check at every edge of every run, and IDLE sweeps in
       ``resets`` (``eco/eco1.patch``); the ECO's sign-off fault
       ``release_1_0_slave``; runs Q2, Q4
   * - C26
     - Release 1.1's Liberty views carry no on-chip variation: their check
       arcs hold each level's path and clock tree at nominal delays, and one
       table per clock-to-output arc holds the latest path, which a timer also
       takes for hold. Timed on them, the top reads slice ports up to
       0.209 ns better than flat timing for setup (``rep_data`` at slow) and
       0.166 ns for hold (``scan_in``); the top's own view reads
       ``spec_valid`` 0.309 ns better for setup, ``ahb_rdata`` 2.353 ns
       better for hold, and the resets several ns better in shift, where
       ``test_mode`` at 1 reaches every register (``make
       view-check-release-1-1``).
     - serious
     - Release 1.2: views that carry each level's 5% derates in every arc,
       with late and early clock-to-output copies, tables over pin slews,
       arcs kept apart by the test controls where they differ, and the
       level's clock latency left out where its constraints ignore it
       (*Specification*, Release 1.2). The integrator puts 1.0 on the view
       instances' cell delays.
     - ``make view-check`` at every port bit, mode, check and corner; runs
       R1 and R2 (release run: VIEW CHECK PASS)
   * - C27
     - The slice was signed off against planning budgets (5.0 ns outside,
       0.0 ns minimum) that the top as built does not keep: flat timing of
       release 1.1 shows the top's side of ``spw_valid``, ``spw_data``,
       ``bist_clr``, ``bist_port``, ``bist_re`` and ``bist_we`` shorter than
       the minimum (down to -0.168 ns on ``spw_valid`` at slow) and
       ``scan_in`` longer than the maximum (5.548 ns). The slice's own
       sign-off at those pins rests on budgets that the design does not meet.
     - moderate
     - Release 1.2: the budgets are measured on release 1.1's flat timing
       and the slice is signed off against them, frozen, in every mode
       (*Specification*, Release 1.2; *Integration notes*, Slice abstracts
       and budgets).
     - ``make slice-budgets``, ``make slice-budgets-check``,
       ``signoff/mfd_slice_budgets.toml``; runs B1 and R2
   * - C28
     - Where a view's late clock-to-output copy leaves the clock latency out
       (a path that the constraints bound with ``set_max_delay
       -ignore_clock_latency``), its early copy keeps the latency and can
       stand above it. A timer reads the later of two parallel copies for
       setup, so the top's view read ``scan_out[50]`` 0.852 ns late at slow,
       over the pessimism bound of 0.504 ns (run R1).
     - minor (pessimistic, the top's own view only)
     - Release 1.2: the view writer lowers each early copy that stands above
       its late copy to the late copy's values (*Specification*, Release
       1.2).
     - ``make view-writer-selftest`` (an early arc raised 0.6 ns above the
       late one); ``make view-check``, run R3 at slow in ``func`` and
       ``shift``, run R2 in every mode and corner (0.005 ns)

