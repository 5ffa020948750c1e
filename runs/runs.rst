====
Runs
====

Every run that decided something is listed here, newest last. Timing is at
the slow corner (1.08 V, 125 C) with 5% OCV and 0.25 ns setup uncertainty,
in the functional mode. Up to P2 it is from placement parasitics with ideal
clocks, and hold before the clock tree is listed for completeness only. From
C1 on the clocks are propagated, and hold is the worse of the slow and fast
corners. Figures marked "sign-off" come from ``signoff run`` with extracted
parasitics.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - S1
     - before 485011a
     - both
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - slice 23,459 logic cells, top 22,459 at CAND_DEPTH 16
     - s1_first_synthesis.rst
   * - P1
     - before 7c868b8
     - mfd_slice
     - global placement and repair
     - +0.08
     - 0.00
     - -0.71
     - not routed
     - not routed
     - 726,000 um2, 55.2%
     - p1_first_placement.rst
   * - P1
     - before 7c868b8
     - mfd_top
     - global placement and repair
     - +0.36
     - 0.00
     - -0.32
     - not routed
     - not routed
     - die 3,816 x 2,544 um
     - p1_first_placement.rst
   * - P2
     - d6ed355
     - mfd_slice
     - global placement and repair
     - +0.63
     - 0.00
     - -0.70
     - not routed
     - not routed
     - 726,135 um2, 52.0%
     - p2_slice_at_52_percent.rst
   * - P2
     - d6ed355
     - mfd_top
     - global placement and repair
     - +0.13
     - 0.00
     - -0.46
     - not routed
     - not routed
     - die 3,986 x 2,657 um
     - p2_slice_at_52_percent.rst
   * - M1
     - a3803b8
     - mfd_top
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 20 of 30 caught, 15 of 20 in control
     - m1_mutants.rst
   * - M2
     - 95515cf
     - mfd_slice
     - mutants
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 27 of 30 caught, 18 of 20 in control
     - m1_mutants.rst
   * - R1
     - 2459885 to 32c1d76
     - mfd_slice
     - global routing
     - n/a
     - n/a
     - n/a
     - 2,145 down to 1,968 (FastRoute), 300 to 420 (CUGR)
     - not routed
     - side gap 75 to 130 um, datapath gap 42 to 140 rows
     - r1_slice_global_route.rst
   * - C1
     - 32c1d76
     - mfd_slice
     - clock tree and hold repair
     - -1.33
     - -9.74
     - +0.05
     - n/a
     - n/a
     - 763,857 um2, 53%; 139 hold buffers, 2,270 um2
     - c1_clock_trees.rst
   * - C1
     - 32c1d76
     - mfd_top
     - clock tree and hold repair
     - -0.35
     - -120.0
     - +0.05
     - n/a
     - n/a
     - 551 hold buffers, 8,998 um2
     - c1_clock_trees.rst
   * - D1
     - ecddc10
     - mfd_slice
     - routed, GDS, ``signoff run``
     - -9.66 (sign-off)
     - see record
     - -0.30 (sign-off, slow)
     - 300 (CUGR)
     - 125 router violations
     - 53.2% utilization, die 825.1 x 1,776.6 um
     - d1_first_routes.rst
   * - D1
     - same scripts, slice views from C1
     - mfd_top
     - detailed route stopped in round 7
     - n/a
     - n/a
     - n/a
     - 2,430 (CUGR)
     - 2,548 in round 6
     - die 3,866.9 x 2,578.0 um
     - d1_first_routes.rst
   * - E1
     - 1d778fd, RTL 2ae96c8
     - mfd_slice
     - routed, GDS, ``signoff run --record``
     - -3.84 (sign-off)
     - -87.5 (sign-off, setup)
     - -0.24 (sign-off, slow)
     - 26 before repair, 74 after (CUGR)
     - 44 router violations; DRC clean
     - 51.6% utilization, die 825.1 x 1,844.6 um; 301 hold buffers,
       4,915 um2
     - e1_repair_on_global_routes.rst
   * - E2
     - scratch build on 1d778fd
     - mfd_slice
     - global route (product register in the region)
     - -3.43 (global routes)
     - n/a
     - -0.08 (global routes)
     - n/a
     - n/a
     - not kept
     - e1_repair_on_global_routes.rst
   * - E1
     - 48c9be0 (stages after scan stitching run one by one)
     - mfd_top
     - routed, GDS, ``signoff run --record`` (DRC still running at landing)
     - -1.41 (sign-off)
     - see record
     - -0.023 (sign-off, fast)
     - 281 (FastRoute); CUGR 1,669, not kept
     - 3 router violations; sign-off routing clean
     - die 3,969.1 x 2,646.0 um; 697 hold buffers, 11,382 um2
     - e1_repair_on_global_routes.rst
   * - H1
     - f30ee54, ``make signoff`` from a clean clone
     - mfd_slice
     - routed, GDS, ``signoff run --record``: SIGNOFF OPEN
     - -3.84 (sign-off)
     - -87.5 (sign-off, setup)
     - -0.24 (sign-off, slow)
     - 74 (CUGR)
     - 44 router violations; DRC clean
     - equal to E1
     - h1_make_signoff.rst
   * - H1
     - f30ee54, ``make signoff`` from a clean clone
     - mfd_top
     - routed, GDS, ``signoff run --record``: SIGNOFF FAIL (drc)
     - -1.41 (sign-off)
     - see record
     - -0.023 (sign-off, fast)
     - 281 (FastRoute)
     - 3 router violations; DRC 2,048 off-grid Metal1 pins inside the
       slices' kit SRAMs
     - equal to E1; 697 hold buffers, 11,382 um2
     - h1_make_signoff.rst
   * - J1
     - scratch, ECO stage on E1's routed slice
     - mfd_slice
     - ECO reroute
     - -1.83 (before the reroute)
     - n/a
     - +0.05 (before the reroute)
     - n/a
     - 2,429 at the first round, 32 after ten
     - not kept
     - g3_engine_region_and_eco.rst
   * - F1
     - scratch, east strip region
     - mfd_top
     - global route
     - -3.91 (global routes)
     - -1,280
     - -0.36
     - not read
     - n/a
     - not kept
     - g3_engine_region_and_eco.rst
   * - F2
     - scratch, 7a17ea4 (pins, clock gates)
     - mfd_top
     - global route
     - -1.18 (global routes)
     - -79
     - -0.13
     - 728 (FastRoute)
     - n/a
     - 609 hold buffers, 9,945 um2
     - g3_engine_region_and_eco.rst
   * - G1
     - scratch, 175-row gap
     - mfd_slice
     - routed, ECO
     - -3.12 routed, +0.04 after the ECO with slew buffers (extracted)
     - -45.7, 0.00
     - -0.24, +0.05
     - 47 (CUGR)
     - 18; 28 after the ECO
     - n/a
     - g3_engine_region_and_eco.rst
   * - G2
     - scratch, G1 and the neighbour rule
     - mfd_slice
     - global route
     - -1.45 (global routes)
     - -12.3
     - -0.16
     - 16 (CUGR)
     - n/a
     - n/a
     - g3_engine_region_and_eco.rst
   * - G3
     - scratch, 5fd2a6e (gap, input cones, reset budget)
     - mfd_slice
     - routed, ECO, finish, GDS, ``signoff run``
     - -0.495 (sign-off); +0.11 in the flow's extraction
     - -0.99 (sign-off, setup)
     - +0.020 (sign-off)
     - 11 (CUGR)
     - 0 router violations, 0 antennas
     - 51% utilization
     - g3_engine_region_and_eco.rst
   * - F3
     - scratch, 7a17ea4 on G3's slice views
     - mfd_top
     - detailed route, stopped in round 9 (not converging)
     - -0.26 (global routes)
     - -31.1
     - -0.13
     - 713 (FastRoute)
     - 1,083 after nine rounds
     - 855 hold buffers, 13,962 um2 (over budget)
     - g3_engine_region_and_eco.rst
   * - G3e
     - scratch, G3 with capacitance buffering in the ECO
     - mfd_slice
     - ECO
     - +0.05 (extracted, flow)
     - 0.00
     - +0.04
     - n/a
     - 96 after the ECO (shorts in the lower bank)
     - not kept
     - g3_engine_region_and_eco.rst
   * - G3v
     - scratch, ef123ff (LEF via resistance in extraction)
     - mfd_slice
     - ECO, finish
     - +0.11 (extracted, flow)
     - 0.00
     - +0.02
     - n/a
     - 0, no antenna
     - 51% utilization
     - g3_engine_region_and_eco.rst
   * - T1
     - scratch, F3 with clocks up to TopMetal1 and repair margins
     - mfd_top
     - global route
     - -0.14 (global routes)
     - -17.7
     - +0.05
     - 135 (FastRoute)
     - n/a
     - 1,092 hold buffers, 17,832 um2 (over budget)
     - t1_top_congestion_and_hold.rst
   * - T1g
     - scratch, T1 with the entry gates on one buffer
     - mfd_top
     - clock tree
     - -0.22
     - -21.3
     - +0.05
     - n/a
     - n/a
     - 549 hold buffers, not kept
     - t1_top_congestion_and_hold.rst
   * - T2
     - scratch, surface banks east, scan order by clock gate
     - mfd_top
     - global route
     - -0.30 (after repair)
     - -27.7
     - +0.05
     - 687 for repair (FastRoute)
     - n/a
     - 530 hold buffers, 8,655 um2; floorplan not kept
     - t1_top_congestion_and_hold.rst
   * - J1
     - scratch, 784fe61 RTL with 35dc87b flow
     - mfd_slice
     - finish, sign-off in a scratch clone
     - -0.387 at sign-off (+0.01 flow)
     - -1.81 at sign-off
     - met at sign-off
     - n/a
     - 2 Metal4 shorts at the lower bank
     - 51% utilization
     - j1_slice_after_rtl_changes.rst
   * - J1e
     - scratch, J1 ECO with capacitance drivers buffered, then upsized
     - mfd_slice
     - ECO
     - n/a
     - n/a
     - n/a
     - n/a
     - 350 and 157 after ten rounds (J1: 18)
     - not kept
     - j1_slice_after_rtl_changes.rst
   * - K1
     - scratch, 784fe61 top on F3 slice views
     - mfd_top
     - global route
     - -0.29 (after repair)
     - -60.1
     - +0.04
     - 194 for repair
     - n/a
     - 627 hold buffers, 10,239 um2
     - j1_slice_after_rtl_changes.rst
   * - T4
     - scratch, d08b845 top at density 0.45 on J1 slice views
     - mfd_top
     - detailed route, stopped after round 8 (not converging)
     - -0.02 (after repair)
     - -0.14
     - +0.03
     - 231 (FastRoute)
     - 1,414 after eight rounds
     - 354 hold buffers, 5,781 um2
     - j3_corner_wires_and_t4.rst
   * - J3
     - scratch, f3f6f10 (corner-scaled wires), sign-off in a scratch clone of d08b845
     - mfd_slice
     - finish, sign-off
     - met at sign-off (+0.06 flow)
     - 0.00
     - met at sign-off
     - n/a
     - 0
     - 52% utilization; 2 pins over 300 fF
     - j3_corner_wires_and_t4.rst
   * - J4
     - scratch, 9b011b7 (read registers at drive strength 2), reverted
     - mfd_slice
     - finish
     - -0.40 (flow, corner-scaled)
     - -0.50
     - +0.05
     - n/a
     - 0
     - 6 slew and 1 capacitance pins over; not signed off
     - j3_corner_wires_and_t4.rst
   * - T5d
     - scratch, T4's repaired database with TopMetal1 tracks at 3.28 um and no TopMetal1 reserve (9cd884a)
     - mfd_top
     - detailed route, stopped after round 8
     - -0.02 (T4's repair)
     - -0.14
     - +0.03
     - 202 (FastRoute)
     - 229 after nine rounds (169 TopMetal1 over replica bank 3)
     - n/a
     - t5_topmetal1_tracks.rst
   * - T6
     - scratch, T5d settings with the candidate list held south of the replica banks, not kept
     - mfd_top
     - global route
     - -0.74 (after repair)
     - -2.30
     - +0.02
     - 628 (FastRoute)
     - n/a
     - not kept
     - t5_topmetal1_tracks.rst
   * - L1
     - 9cd884a, ``make signoff`` from a clean clone
     - mfd_slice
     - routed, GDS, ``signoff run --record``: SIGNOFF OPEN; ``--release``: SIGNOFF FAIL (electrical)
     - +0.037 (sign-off)
     - 0.00
     - +0.042 (sign-off)
     - n/a (CUGR)
     - 0; DRC and LVS clean
     - 2 pins over 300 fF (317.3 and 314.1 fF)
     - l1_make_signoff.rst
   * - L1
     - 9cd884a, ``make signoff`` from a clean clone
     - mfd_top
     - detailed route, stopped before the ECO stage
     - -0.78 (after repair; slices' rst_n through the views' test bypass)
     - -2.40
     - +0.03
     - 134 (FastRoute)
     - 202 after eleven rounds (TopMetal1 160)
     - 267 hold buffers, 4,360 um2
     - l1_make_signoff.rst
   * - L2
     - scratch, L1's top placement with functional-mode slice views (0b02447)
     - mfd_top
     - global route, detailed route
     - +0.38 (global routes)
     - 0.00
     - +0.03
     - 95 (FastRoute)
     - 248 after nine rounds, stopped
     - 293 hold buffers, 4,785 um2
     - l1_make_signoff.rst
   * - N4
     - scratch, accumulator, list, refinement, transmitter and memory-test controller held in the interface zone and east strip (1d7ee0c), not kept
     - mfd_top
     - clock tree, estimate stopped
     - -9.13 (clock tree stage; cells moved 30.8 um on average)
     - -1,613
     - +0.05
     - n/a
     - n/a
     - interface zone about 85% full
     - n_unit_regions.rst
   * - N7
     - scratch, list, refinement and transmitter held in the east strip, not kept
     - mfd_top
     - global route
     - -1.35 (global routes)
     - -41.8
     - -0.12
     - 37 (FastRoute)
     - n/a
     - TopMetal1 nets over bank 3: 51
     - n_unit_regions.rst
   * - N8
     - scratch, list and transmitter held in the east strip (fc6b32e), not kept
     - mfd_top
     - global route
     - -0.86 (global routes)
     - -38.5
     - -0.07
     - 68 (FastRoute)
     - n/a
     - TopMetal1 nets over bank 3: 62
     - n_unit_regions.rst
   * - N10
     - scratch, accumulator, list and transmitter held in the east strip (18a7a60)
     - mfd_top
     - global route
     - -0.33 (global routes)
     - -2.42
     - -0.10
     - 79 (FastRoute)
     - n/a
     - TopMetal1 nets over bank 3: 85, one of them a clock net
     - n_unit_regions.rst
   * - M1
     - 18a7a60, ``make signoff`` in L1's build folder (slice stages current by content)
     - mfd_slice
     - ``signoff run``: SIGNOFF OPEN (electrical), figures equal to L1's
     - +0.037 (sign-off)
     - 0.00
     - +0.042 (sign-off)
     - n/a (CUGR)
     - 0; DRC and LVS clean
     - 2 pins over 300 fF (317.3 and 314.1 fF)
     - m1_make_signoff.rst
   * - M1
     - 18a7a60, ``make signoff`` in L1's build folder
     - mfd_top
     - final layout, ``signoff run``: SIGNOFF FAIL (gatesim, crossings; slack, clocks, electrical open); flat timing FAIL
     - -0.370 (sign-off)
     - -3.755
     - +0.045 (sign-off); flat -0.004
     - 79 (FastRoute)
     - 0 after eleven rounds and the ECO; DRC and LVS clean
     - 771 hold buffers, 12,590 um2; port skew 1.063 ns
     - m1_make_signoff.rst
   * - M1e
     - scratch, M1's routed top with clock delay cells on late capture registers in the ECO (5, then 84 cells), not kept
     - mfd_top
     - ECO, routed again and extracted
     - -0.31 and -0.20 (extracted)
     - -0.84 (84 cells)
     - +0.05
     - n/a
     - 0
     - ECO estimates +0.05 and +0.06 ns
     - m1_make_signoff.rst
   * - X1
     - scratch, M1's stitched top without the clock-wire repair after the tree, not kept
     - mfd_top
     - global route
     - -0.27 (after repair)
     - -54.8
     - -0.29
     - n/a
     - n/a
     - clock arrivals median 3.753, maximum 4.651 ns
     - m1_make_signoff.rst
   * - Y1
     - scratch, flow of 5d8c266 with every early tree branch lifted to the latest arrival less 0.35 ns, not kept
     - mfd_top
     - repair after global-route estimate
     - -0.68
     - -187.24
     - +0.04
     - n/a
     - n/a
     - 551 hold buffers, 8,998 um2; mean arrival 3.880 to 4.515 ns
     - y_clock_lift.rst
   * - Y2
     - scratch, as Y1 with the lift to the mean, not kept
     - mfd_top
     - repair after global-route estimate
     - -0.35
     - -10.17
     - +0.05
     - n/a
     - n/a
     - 605 hold buffers, 9,879 um2
     - y_clock_lift.rst
   * - Y3
     - scratch, flow of 5d8c266 without a lift (V1's flow)
     - mfd_top
     - repair after global-route estimate
     - -0.20
     - -4.72
     - -0.00
     - n/a
     - n/a
     - 744 hold buffers, 12,149 um2
     - y_clock_lift.rst
   * - Y4
     - scratch, late leaves on a branch of their own, not kept alone
     - mfd_top
     - repair after global-route estimate
     - -0.26
     - -7.96
     - +0.03
     - n/a
     - n/a
     - 37 leaves moved, 47 pad buffers
     - y_clock_lift.rst
   * - Y5
     - scratch, late branch and lift to the mean (flow of 05a770f)
     - mfd_top
     - repair after global-route estimate
     - -0.33 (``clk`` group -0.134)
     - -50.92
     - +0.02
     - n/a
     - n/a
     - 592 hold buffers, 9,667 um2
     - y_clock_lift.rst
   * - V1
     - b384c38, ``make signoff`` from a clean clone and an empty build folder
     - mfd_slice
     - ``signoff run``: SIGNOFF OPEN (electrical); ``--release`` SIGNOFF FAIL (electrical)
     - +0.037 (sign-off)
     - 0.00
     - +0.042 (sign-off)
     - n/a (CUGR)
     - 0; DRC and LVS clean
     - 2 pins over 300 fF (317.3 and 314.1 fF)
     - v_make_signoff.rst
   * - V1
     - b384c38, ``make signoff`` from a clean clone and an empty build folder
     - mfd_top
     - final layout, ``signoff run``: SIGNOFF FAIL (electrical; slack, clocks, levels open); flat timing FAIL
     - -0.391 (sign-off)
     - -2.330
     - +0.011 (sign-off)
     - 109 (FastRoute)
     - 0 after eight rounds and the ECO; DRC and LVS clean
     - 843 hold buffers, 13,766 um2; port skew 1.048 ns; slew 0.617 ns on 2 macro pins
     - v_make_signoff.rst
   * - V2
     - 05a770f, the top from its clock tree stage in a copy of V1's build folder (not a clean checkout)
     - mfd_top
     - final layout, ``signoff run``: SIGNOFF FAIL (electrical; slack, clocks, levels open); ``--release`` SIGNOFF FAIL (27 pass); flat timing FAIL
     - -0.176 (sign-off)
     - -1.733
     - -0.105 (sign-off, 2 endpoints)
     - 114 (FastRoute)
     - 0 after eleven rounds and the ECO; DRC and LVS clean
     - 655 hold buffers, 10,696 um2; port skew 0.655 ns; slew 0.627 ns on 2 macro pins
     - v_make_signoff.rst
   * - V2e
     - scratch, V2's routed top through the ECO with a second round after the reroute, not yet in the flow
     - mfd_top
     - ECO, routed again and extracted
     - -0.17 (extracted)
     - -1.62
     - +0.05
     - n/a
     - 0
     - no slew, capacitance or fanout misses left
     - v_make_signoff.rst
   * - W1, W2
     - scratch, V2's routed top and slice through the ECO in rounds (commit 9d7bb55's ECO, with setup sizing in every round)
     - both
     - ECO, routed again and extracted
     - top -0.25 after round 2 (-0.17 after round 1); slice +0.06
     - top -4.38 after round 1
     - +0.05
     - n/a
     - 0
     - slice: the 2 read registers' capacitance and 2 slew pins cleared by round 2
     - w_eco_rounds.rst
   * - W3, W4
     - scratch, the top from V2's placement: own leaves before the late branch (W3), then dummy loads ignored and leaves grouped in columns (W4)
     - mfd_top
     - W3 clock tree; W4 global route
     - W4 -0.68 at global route (flow-only scan group; ``clk`` -0.335)
     - -178.11
     - -0.05
     - 143 (FastRoute)
     - n/a
     - latest register 4.340 ns against a mean of 3.997 ns at the clock tree stage (V2 4.652)
     - w_eco_rounds.rst
   * - W5, W6
     - scratch, W4's routed top through the ECO with useful skew in the later rounds (W6: rounds 2 and 3 alone)
     - mfd_top
     - ECO, routed again and extracted
     - -0.19 (extracted)
     - -0.19
     - +0.05
     - n/a
     - 0
     - 29 skew buffers on 9 clock leaves
     - w_eco_rounds.rst
   * - V3
     - 9d7bb55 from a clean clone and an empty build folder; the top's ECO at c178e97 (see the record)
     - mfd_slice
     - ``signoff run``: SIGNOFF PASS (29); ``--release`` SIGNOFF PASS (30)
     - +0.037 (sign-off)
     - 0.00
     - +0.048 (sign-off)
     - n/a (CUGR)
     - 0; DRC and LVS clean
     - 223 hold buffers, 3,642 um2; worst capacitance 297.1 fF
     - v3_make_signoff.rst
   * - V3
     - 9d7bb55 from a clean clone and an empty build folder; the top's ECO at c178e97 (see the record)
     - mfd_top
     - final layout, ``signoff run``: SIGNOFF OPEN (slack); ``--release`` SIGNOFF FAIL (30 pass; slack); flat timing FAIL (setup)
     - -0.110 (sign-off)
     - -0.170
     - +0.051 (sign-off)
     - 136 (FastRoute)
     - 0 after ten router iterations and three ECO rounds; DRC and LVS clean
     - 572 hold buffers, 9,341 um2; port skew 0.400 ns; no slew, capacitance or fanout miss
     - v3_make_signoff.rst
   * - W7
     - scratch, b91576b's ECO (useful skew on clock gates) and finish stage on V3's routed top
     - mfd_top
     - finish stage; ``signoff run --only timing``
     - -0.002 (sign-off; ``spec_last`` to ``u_spec_rx.drop_count[5]`` alone)
     - -0.002
     - +0.051 (sign-off)
     - n/a
     - 0
     - 29 skew buffers on 9 leaves and 2 gates in round 2, 1 in round 3
     - w_eco_rounds.rst
   * - V4
     - b91576b, ``make signoff`` from a clean clone
     - mfd_slice
     - stopped in the top's clock tree stage when 76cd342 changed the ECO
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - slice byte-identical to V3's at every stage to ``final.odb``
     - w_eco_rounds.rst
   * - W8
     - scratch, 76cd342's ECO (reference register picked on the wires) and finish stage on V3's routed top
     - mfd_top
     - finish stage; ``signoff run --only timing``
     - +0.014 (sign-off)
     - 0.00
     - +0.051 (sign-off)
     - n/a
     - 0
     - timing met in every mode
     - w_eco_rounds.rst
   * - W9
     - scratch, W8 with useful skew for endpoints under the 0.05 ns margin
     - mfd_top
     - stopped in the ECO's round 2, no result
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - not in the flow
     - w_eco_rounds.rst
   * - V5
     - 76cd342, ``make signoff`` from a clean clone and an empty build folder (records and pending fast-forwarded to 7c91fd2 before the top's sign-off)
     - mfd_slice
     - ``signoff run``: SIGNOFF PASS (29); ``--release`` SIGNOFF PASS (30)
     - +0.061 (sign-off)
     - 0.00
     - +0.046 (sign-off)
     - n/a (CUGR)
     - 0; DRC and LVS clean
     - 223 hold buffers, 3,642 um2; worst capacitance 294.3 fF
     - v5_make_signoff.rst
   * - V5
     - 76cd342, as above
     - mfd_top
     - ``signoff run``: SIGNOFF FAIL (29 pass; electrical: 9 slew pins); ``--release`` SIGNOFF FAIL (30 pass; electrical); flat timing FAIL (setup -0.048)
     - +0.062 (sign-off)
     - 0.00
     - +0.049 (sign-off)
     - 127 (FastRoute)
     - 0 after three ECO rounds; DRC and LVS clean
     - 523 hold buffers, 8,540 um2; port skew 0.428 ns; 9 replica-bank BIST data pins up to 0.648 ns slew (0.595)
     - v5_make_signoff.rst
   * - V5e
     - 1aeb5b1, make in a copy of V5's build folder on the stages whose inputs changed (the top's ECO and later; the slice's ECO, byte-identical)
     - mfd_top
     - ``signoff run``: SIGNOFF PASS (30); ``--release`` SIGNOFF PASS (31); flat timing FAIL (setup -0.048, ``scan_in[37]`` into slice 3)
     - +0.062 (sign-off)
     - 0.00
     - +0.049 (sign-off)
     - 127 (FastRoute)
     - 0 after four ECO rounds; DRC and LVS clean
     - 523 hold buffers, 8,540 um2; port skew 0.428 ns; no slew, capacitance or fanout miss
     - v5_make_signoff.rst
   * - X1
     - 3ae5f04 (scratch), the ECO with the slice-boundary margins on V5e's routed top, then the finish stage, ``signoff run --only timing`` and flat timing
     - mfd_top
     - ``--only timing``: SIGNOFF PARTIAL, 8 of 8 pass; flat timing PASS (setup +0.037, ``scan_in[37]`` +0.282)
     - +0.054 (sign-off)
     - 0.00
     - +0.012 (sign-off)
     - 127 (FastRoute, as V5e)
     - 0 after two ECO rounds
     - 543 hold buffers, 8,867 um2; 31 useful-skew buffers
     - v6_make_signoff.rst
   * - V6
     - 210159d, ``THREADS=8 make signoff`` from a clean clone, run to its end
     - mfd_slice
     - ``signoff run``: SIGNOFF PASS (29); ``--release`` SIGNOFF PASS (30)
     - +0.061 (sign-off)
     - 0.00
     - +0.046 (sign-off)
     - n/a (CUGR)
     - 0; DRC and LVS clean
     - final database byte-identical to V5's; 223 hold buffers, 3,642 um2
     - v6_make_signoff.rst
   * - V6
     - 210159d, as above
     - mfd_top
     - ``signoff run``: SIGNOFF PASS (30); ``--release`` SIGNOFF PASS (31); flat timing PASS; own checks pass (16 of 16 steps)
     - +0.054 (sign-off)
     - 0.00
     - +0.012 (sign-off)
     - 127 (FastRoute)
     - 0 after two ECO rounds; DRC and LVS clean
     - final database byte-identical to X1's; 543 hold buffers, 8,867 um2; port skew 0.429 ns; worst slew 0.590 ns (0.595)
     - v6_make_signoff.rst
   * - Q1
     - before f7895a0 (scratch), the functional ECO on V6's routed top with a first patch's cones
     - mfd_top
     - ECO stage: 83 cells added, 45 removed, 155 nets routed; 0 router violations
     - +0.05 (flow)
     - 0.00
     - +0.01 (flow)
     - n/a (incremental)
     - 0
     - three cone buffers with 10 loads, one clock leaf, reset and scan enable net with 9: over the fanout limit of 8
     - q_release_1_1.rst
   * - Q2
     - f7895a0 (scratch), the ECO, ``signoff run --record`` and the own checks
     - mfd_top
     - ``signoff run``: SIGNOFF FAIL, 29 pass, frozen and goals fail; flat timing PASS; own checks pass
     - +0.053 (sign-off)
     - 0.00
     - +0.012 (sign-off)
     - n/a (incremental)
     - 0; DRC and LVS clean
     - 92 cells added, 45 removed, 270 nets rerouted; the frozen table named the wrong cells, 270 nets against a bound of 200
     - q_release_1_1.rst
   * - Q3
     - cc52359, release run from a clean clone
     - mfd_top
     - stopped at the ECO's sign-off: no macro entries in its configuration
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - ECO stage as Q2
     - q_release_1_1.rst
   * - Q4
     - 2839ae4, release 1.1 from a clean clone on V6's databases: ``scripts/eco1.sh``, ``make handoff``, ``make handoff-selftest``, run to the end
     - mfd_top
     - ``signoff run signoff/mfd_top_eco1.toml``: SIGNOFF PASS (33); flat timing PASS (setup +0.038); own checks pass (10 of 10); hand-off written, no view with +changes
     - +0.053 (sign-off)
     - 0.00
     - +0.012 (sign-off)
     - n/a (incremental)
     - 0; DRC and LVS clean
     - ECO and final databases byte-identical to Q2's; 92 cells added, 45 removed, 0 moved, 270 nets rerouted
     - q_release_1_1.rst
   * - Q5
     - f7895a0, release 1.0's stages (``mfd_slice-final``, ``mfd_slice-abstract``, ``mfd_top-final``) from a clean clone and an empty build folder
     - both
     - final databases and views byte-identical to V6's; the GDS streams differ in their time stamps alone
     - as V6
     - as V6
     - as V6
     - as V6
     - as V6
     - as V6
     - q_release_1_1.rst
   * - B1
     - 050da7d, on Q4's release 1.1 sign-off netlists and SPEF and V6's slice: ``make slice-budgets``, ``make slice-budgets-check``, ``make slice-budgets-selftest``, ``signoff run signoff/mfd_slice_budgets.toml``
     - mfd_slice
     - port budgets as built, per bit; slice alone never above flat timing; ``signoff run signoff/mfd_slice_budgets.toml``: SIGNOFF PASS (31)
     - +0.037 (sign-off)
     - 0.00
     - +0.046 (sign-off)
     - n/a (frozen)
     - 0; DRC and LVS clean
     - release 1.0's layout, frozen: nothing added, removed, moved, resized or rerouted
     - b1_slice_budgets.rst
   * - R1
     - ac31ae6 and before (scratch), on Q4's build: ``make views``, ``make view-check``, ``signoff run signoff/mfd_top_views.toml --record``
     - both
     - views with each level's variation, never optimistic at any port; pessimism within the bound except the top's ``scan_out[50]`` (0.85 ns against 0.50 ns); ``signoff run signoff/mfd_top_views.toml``: SIGNOFF PASS (32)
     - +0.033 (sign-off, on the slice views)
     - 0.00
     - +0.012 (sign-off)
     - n/a (frozen)
     - 0
     - release 1.1's layout, frozen
     - r_release_1_2.rst
   * - R0
     - 68ec3b0, ``THREADS=8 make signoff`` from a clean clone and an empty build folder, beside R1
     - both
     - release 1.0's 16 steps pass; release 1.1's ECO layout passes; databases byte-identical to V6's and Q4's; release 1.1's sign-off cut by the session's end
     - as V6
     - as V6
     - as V6
     - as V6
     - as V6
     - as V6
     - r_release_1_2.rst
   * - R3
     - 604518a (scratch), on R1's build: ``make mfd_top-views`` at slow, ``make view-check VIEW_CHECK_MODES="func shift" VIEW_CHECK_CORNERS=slow``
     - mfd_top
     - views: the writer lowers early clock-to-output copies that stand above the late ones; ``scan_out[50]`` 0.005 ns pessimistic (0.852 in R1); VIEW CHECK PASS in the modes and corner run
     - as R1
     - as R1
     - as R1
     - n/a (frozen)
     - 0
     - release 1.1's layout, frozen
     - r_release_1_2.rst
   * - R2
     - 604518a, ``THREADS=8 make signoff`` from a clean clone and an empty build folder, then ``make handoff`` and ``make handoff-selftest``; the hand-off again at c54ee06 on its build
     - both
     - releases 1.0, 1.1 and 1.2 in one run: 19 steps pass in 4 h 41 min; databases byte-identical to V6's and Q4's; ``mfd_top_views`` and ``mfd_slice_budgets`` SIGNOFF PASS (33, 31); VIEW CHECK PASS; release 1.1's views fail it as they must
     - +0.033 (sign-off, on the slice views); +0.053 release 1.1
     - 0.00
     - +0.012 (sign-off)
     - n/a (frozen)
     - 0; DRC and LVS clean
     - releases 1.0 and 1.1 rebuilt, byte for byte
     - r2_release_run.rst
   * - U1
     - 559228b and e690213 (content), ``make mfd_slice-final mfd_top-final``
     - both
     - top through the ECO, which stopped in round 4 with RSZ-0074
     - -2.05 routed, -0.80 after ECO round 3
     - n/a
     - +0.05
     - n/a
     - n/a
     - slice byte-identical in every rebuild here
     - u_release_1_3.rst
   * - U2 to U6
     - scratch, the ECO stage alone on U1's routed top
     - mfd_top
     - ECO: transition limit 1.2 ns (U2), 0.8 ns (U3), early leaves for ``entry_scale`` (U4), without ``sg13g2_buf_1`` (U5), ``cand_delay`` early too (U6)
     - -0.31 (U2), -0.15 after round 2 (U5)
     - n/a
     - +0.03 to +0.05
     - n/a
     - n/a
     - n/a
     - u_release_1_3.rst
   * - U7
     - 9a97fe5 less the rule for equal rounds, the ECO stage's command into a scratch folder
     - mfd_top
     - ECO, round 2 of 3 kept
     - -0.150 (flow)
     - n/a
     - +0.03
     - n/a
     - n/a
     - n/a
     - u_release_1_3.rst
   * - U8
     - 9a97fe5: U7's ECO result as the stage's output, then ``make mfd_top-final``, ``signoff run`` on both levels, flat timing and the own checks
     - both
     - sign-off: slice SIGNOFF PASS (29); top SIGNOFF FAIL (26 of 31 checks pass; slack, routing, drc, lvs, and crossings since mended)
     - -0.136 (sign-off, top); +0.061 (slice)
     - -0.251 (top)
     - +0.031 ns (top); +0.046 (slice)
     - n/a
     - 2 shorts, 1 Metal5 spacing
     - 12 top chains of at most 409 flops
     - u_release_1_3.rst
   * - A1
     - scratch, on U8's finished top (9a97fe5), in U8's build folder
     - mfd_top
     - closing-ECO trials: sizing and pin swaps, clock lifts, buffers, reroutes of the violating nets
     - -0.136 to +0.033 before reroute; -0.026 after the first close run's reroute
     - n/a
     - n/a
     - n/a
     - 6 in U8's finish stage; 1 to 16 after the trials' reroutes
     - n/a
     - a_release_1_3.rst
   * - A2
     - RTL 575b322, flow c72454c, bench d12da26; empty build folder, ``make mfd_slice-final``, ``signoff run`` (slice, and the top's function checks), ``make THREADS=8 mfd_top-close``
     - both
     - slice: SIGNOFF PASS (29); top: closing ECO stage, stopped by the end of the session
     - +0.061 (slice, sign-off); top -0.04 after finish (flow)
     - top -0.04
     - +0.046 (slice); top +0.05 (flow)
     - 298
     - top: 277 after detailed route, 269 after finish, all over and beside replica bank 3
     - slice byte-identical to R2's
     - a_release_1_3.rst
   * - A3
     - c2253db to 0bbdf5d, ``make mfd_top-final`` at 14 threads (6 for the closing ECO), ``signoff run`` on the top, flat timing and the own checks
     - mfd_top
     - sign-off: top SIGNOFF PASS (31); flat timing FAIL on hold at 4 ``spec_data`` inputs
     - +0.031 (sign-off and flat)
     - 0.000
     - +0.052 (sign-off); flat -0.073 at slow, -0.010 at fast
     - 164
     - 0 at every stage; sign-off routing, drc and lvs pass
     - 4,905 scan flops in 12 top chains of at most 409; 60 TopMetal1 wires over bank 3 (A2: 124)
     - a_release_1_3.rst
   * - A4
     - 7c36700, ``make THREADS=6 mfd_top-final`` (closing ECO with a -0.20 ns minimum input delay on the clk-domain inputs, then the GDS), ``signoff run`` on the top, flat timing and the own checks
     - mfd_top
     - sign-off: top SIGNOFF PASS (31); FLAT TIMING PASS in every mode
     - +0.025 (sign-off and flat)
     - 0.000
     - +0.052 at fast (sign-off); flat +0.046 at slow, +0.049 at fast
     - 164 (A3's stages)
     - 0 at every step; sign-off routing, drc and lvs pass
     - the closing ECO at 8 threads gave the same figures and another database; views, VIEW CHECK PASS, the top on the slice views and the slice on its as-built budgets SIGNOFF PASS (31 each), hand-off at 7cb0754; at fa8fb55 (bench: MBIST in test mode) all four sign-offs again PASS, top mutants 28 of 30
     - a_release_1_3.rst
   * - F1
     - 9ddc615 (stages to the repair), bd2891b (slice; top to the finish), bf0e090 (the top's closing ECO); empty build folder, ``make`` at 8 threads, ``signoff run`` on both levels, flat timing, the antenna check and the own checks
     - both
     - slice: SIGNOFF PASS (29); top: SIGNOFF FAIL on setup alone (30 of 31 pass); antenna check PASS on both GDS
     - slice +0.057 (sign-off); top -0.0013 (sign-off), flat -0.001
     - top -0.0013
     - slice +0.044; top +0.053 at fast (sign-off); flat +0.044 at slow, +0.053 at fast
     - slice 4 (CUGR); top 217
     - 0 at every final stage; top's ECO rounds 0 after each
     - slice 395,991 um2 of cells, utilization 52.1% (target 52%); 888 edge diodes in the slice, 2,645 at the top
     - f1_antenna_diodes.rst
   * - F3a
     - scratch, on F1's closed top; not kept
     - mfd_top
     - mending ECO, first version: a buffer that fed only another buffer removed
     - +0.028 on the old wires, -0.0026 once routed (flow)
     - n/a
     - +0.053
     - n/a
     - 0
     - ``rebuffer6455`` removed; the merged net's new wire slowed its side branch
     - f3_mending_eco.rst
   * - F3
     - 2eba1d0; F1's build folder, ``make`` at 8 threads (the top's stages to its closing ECO held at F1's with ``-o``), ``signoff run`` on both levels, flat timing, the antenna check and the own checks
     - both
     - slice: SIGNOFF PASS (29); top: SIGNOFF PASS (31 checks); antenna check PASS on both GDS
     - slice +0.050 (sign-off); top +0.025 ns (sign-off), flat +0.025 ns
     - 0.000
     - slice +0.043; top +0.053 ns at fast (sign-off); flat +0.043 ns at slow and +0.053 ns at fast
     - F1's
     - 0 after each mending ECO
     - slice 394,472 um2 of cells, utilization 51.98% (395 gates one drive smaller, 1,519 um2); top 2 cells resized
     - f3_mending_eco.rst
   * - F4
     - 55db112 layouts, d43c845 sign-off scripts; ``make signoff`` from an empty build folder, 8 threads a stage
     - both
     - slice: SIGNOFF PASS (29); top: SIGNOFF PASS (31), and on the slice's views; flat timing PASS; antenna check PASS on both GDS; ``make slice-budgets`` FAIL (stopped on the diode beside each slice's ``clk`` pin, mended in 577ed55)
     - slice +0.050 (sign-off); top +0.095 (sign-off), flat +0.056
     - 0.000
     - slice +0.043; top +0.045 at fast (sign-off); flat +0.043 at slow, +0.045 at fast
     - slice 4 (CUGR); top 217, as F1
     - 0 at every final stage
     - slice 394,472 um2 of cells, utilization 51.98%; top 703,162 um2 of cells
     - f4_make_signoff.rst
   * - F5
     - 764ebbb; ``make signoff`` in a clean clone from an empty build folder, 8 threads a stage
     - both
     - as F4, every stage and sign-off figure: slice SIGNOFF PASS (29); top SIGNOFF PASS (31), and on the slice's views; flat timing PASS; VIEW CHECK PASS; antenna check PASS on both GDS; ``make slice-budgets`` FAIL (budgets equal, header names another top SPEF: the top's GDS is 72 bytes larger than F4's)
     - slice +0.050 (sign-off); top +0.095 (sign-off), flat +0.056
     - 0.000
     - slice +0.043; top +0.045 at fast (sign-off); flat +0.043 at slow, +0.045 at fast
     - slice 4 (CUGR); top 217, as F4
     - 0 at every final stage
     - slice 394,472 um2 of cells, utilization 51.98%; top 703,162 um2 of cells
     - f5_make_signoff.rst
