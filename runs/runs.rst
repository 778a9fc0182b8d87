Runs
====

One row a run of the flow that decided something. Slack is at the slow corner
in the functional mode unless stated, in ps. "Ideal" means before the clock
tree. Area is the cell area without macros, fill or taps. Each run's record
names the commit it ran.

.. list-table::
   :header-rows: 1

   * - Run
     - Level, commit
     - Stage reached
     - WNS
     - TNS
     - Hold (fast)
     - Overflow
     - DRC
     - Area
     - Record
   * - lane-place-1
     - pcs_lane, 78eb6f7 (40 offsets)
     - global placement
     - +156 (core_clk +141, lane_clk +603), ideal
     - 0
     - +15, ideal
     - not routed
     - not routed
     - 2,339 um2 (scan flops), 57.5% of the core
     - doc/lane_partition.rst
   * - lane-trial-route
     - pcs_lane, 74776d7 with 14 offsets (not committed as such)
     - detailed route, stock clock tree
     - core_clk minimum period 935 ps after the tree
     - 0 after the tree
     - not read
     - none
     - 0 after 40 min of detailed routing
     - not read
     - runs/lane_trial_route.rst
   * - top-place-1
     - pcs_rx, 7bb059b, interim partition views
     - detailed placement, global route
     - core_clk -338; all clocks -2,012 (unbounded crossings into the partitions)
     - -879,722 (same crossings)
     - not read
     - 692,614 (M6 at 105%)
     - not routed
     - 55,661 um2 with macros (80% of the core)
     - runs/top_first_placement.rst
   * - top-place-2
     - pcs_rx, 973f77f, read controller in a centre region
     - detailed placement
     - core_clk -209
     - not read
     - not read
     - not routed
     - not routed
     - 45.8% of the area the top owns
     - runs/top_first_placement.rst
   * - top-place-3
     - pcs_rx, f259d6c, partition's own views, top scan stitched
     - detailed placement
     - core_clk -170, lane clocks +537, ring_clk +5,647, ideal
     - not read
     - core_clk -13, ideal, no hold repair
     - not routed
     - not routed
     - 43.8% of the area the top owns
     - runs/top_partition_views.rst
   * - top-congestion-1
     - pcs_rx, RTL of f259d6c, interim views, band 25.92 um
     - detailed placement, global route with 2 extra iterations
     - core_clk -200; all groups -634
     - -854,749 (all groups)
     - not read
     - 88,020 (M6 at 70%)
     - not routed
     - 30.5% of the own area at synthesis
     - runs/top_congestion.rst
   * - top-outline-trial
     - pcs_rx, 4946d1b, partition at height/width 1.05
     - detailed placement
     - all groups -672 (SRAM marker flag to the ingress settings select)
     - -135,532 (all groups)
     - not read
     - not routed
     - not routed
     - 26.6% of the own area at synthesis
     - runs/top_outline_trial.rst
   * - lane-route-1
     - pcs_lane, eeb2f36
     - GDS, sign-off run
     - +138 (flow); sign-off shift hold -76
     - 0 functional
     - -76 shift, SS (outputs), fixed in lane-route-2
     - 0
     - 0
     - 2,681 um2, 60.1% of the core
     - runs/lane_route.rst
   * - lane-route-2
     - pcs_lane, b352034 to 5968d4a
     - GDS, sign-off run
     - -26 (ring reset crossing bound)
     - -26
     - -26 shift, SS (SerDes inputs)
     - 0
     - 0
     - 2,711 um2, 60.2% of the core
     - runs/lane_route.rst
   * - lane-route-3
     - pcs_lane, 1ebb28f (sign-off at 644d584)
     - GDS, SIGNOFF PASS
     - +86
     - 0
     - +5.8 (shift, FF)
     - 0
     - 0
     - 2,726 um2, 61.1% of the core
     - runs/lane_route.rst
   * - lane-route-4
     - pcs_lane, SerDes budget from the pin (this commit)
     - GDS, SIGNOFF PASS
     - +67
     - 0
     - +9.0
     - 0
     - 0
     - 2,763 um2, 61.4% of the core
     - runs/lane_route.rst
   * - top-place-5
     - pcs_rx, 1ebb28f (flow of a4c288e), views of lane-route-2
     - detailed placement
     - core_clk -168, ideal
     - -785
     - not read
     - not routed
     - not routed
     - 29.0% of the own area at synthesis
     - runs/top_route.rst
   * - top-cts-1
     - pcs_rx, same, views of lane-route-3
     - clock tree, skew schedule, repair
     - -72 (4 endpoints)
     - -152
     - -416 (SS), 11,455 endpoints before repair
     - not routed
     - not routed
     - 13,297 um2 of cells, 38.5% of the own area
     - runs/top_route.rst
   * - top-grt-1
     - pcs_rx, same, with 8a2e8c0's global route settings
     - global route and its repair
     - not read
     - not read
     - not read
     - 78,325 (M4 35,949, M6 22,226)
     - not routed
     - not read
     - runs/top_route.rst
   * - top-grt-2
     - pcs_rx, 20c8ae4, top-cts-1's tree, no repair at global route
     - global route; stopped in the flow's incremental call (GRT-0116)
     - not read
     - not read
     - not read
     - 78,325
     - not routed
     - not read
     - runs/top_gds.rst
   * - top-grt-3
     - pcs_rx, d0035f9, same
     - global route; stopped after 20 minutes of antenna repair with no diode cell
     - not read
     - not read
     - not read
     - 78,325
     - not routed
     - not read
     - runs/top_gds.rst
   * - top-route-1
     - pcs_rx, d0035f9, same, six detailed-route passes
     - detailed route; stopped at 60% of the first pass (117,562 violations)
     - not read
     - not read
     - not read
     - 78,325
     - not finished
     - not read
     - runs/top_gds.rst
   * - top-cts-2
     - pcs_rx, flow of 414dc32 before its partition-pin climb, -no_insertion_delay
     - clock tree hooks; stopped
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - runs/top_gds.rst
   * - top-cts-3
     - pcs_rx, same with the one-move climb, -no_insertion_delay
     - clock tree hooks; stopped in repair
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - runs/top_gds.rst
   * - top-cts-4
     - pcs_rx, 414dc32 (with -delay_buffer_derate 0, no effect seen)
     - clock tree and repair
     - -87 (2 endpoints)
     - -154
     - -201 (SS), 17,636 hold buffers
     - not routed
     - not routed
     - 13,404 um2, 38.76% of the own area
     - runs/top_gds.rst
   * - top-route-2
     - pcs_rx, top-cts-1's tree with tree_eco.tcl (414dc32), top-grt-4, two detailed-route passes
     - GDS, whole sign-off run: SIGNOFF FAIL (routing, drc, lvs, slack, clocks, electrical, ir)
     - -756 (sign-off, SS)
     - -542,180
     - -489 (sign-off, SS); -328 (FF)
     - 79,765 (top-grt-4)
     - 100,952 (router)
     - 13,428 um2, 38.83% of the own area
     - runs/top_gds.rst
   * - top-grt-5
     - pcs_rx, top-cts-4's tree (414dc32 flow)
     - global route, no repair
     - -206 (global-route parasitics)
     - -73,213
     - not read
     - 80,777
     - not routed
     - not read
     - runs/top_gds.rst
   * - top-cts-5
     - pcs_rx, 549007e
     - clock tree and repair
     - -87 (2 endpoints)
     - -154
     - -192 (SS), 17,543 hold buffers
     - not routed
     - not routed
     - not read
     - runs/top_gds.rst
   * - top-cts-6
     - pcs_rx, 1ebb28f netlist, views of lane-route-3, gates copied by cluster
     - clock tree (trial)
     - -66 after repair
     - not read
     - -199 (18,310 hold buffers)
     - not routed
     - not routed
     - not read
     - runs/top_closure.rst
   * - top-grt-6
     - pcs_rx, 1ebb28f netlist, placement of top-route-2, no tree
     - global route (trial)
     - not read
     - not read
     - not read
     - 65,127
     - not routed
     - not read
     - runs/top_closure.rst
   * - top-grt-7
     - pcs_rx, 1ebb28f netlist, logic band under the SRAM row, no tree
     - global route (trial)
     - not read
     - not read
     - not read
     - 74,325
     - not routed
     - not read
     - runs/top_closure.rst
   * - top-place-6
     - pcs_rx, frozen RTL, views of lane-route-3
     - detailed placement (trial)
     - -180.7, ideal
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - runs/top_closure.rst
   * - top-place-7
     - pcs_rx, frozen RTL, views of lane-route-3, MAX_PLACE_STEP_COEF 1.03
     - detailed placement (trial)
     - -80.7, ideal
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - runs/top_closure.rst
   * - top-place-8
     - pcs_rx, RTL with three setup changes (not committed), MAX_PLACE_STEP_COEF 1.03
     - detailed placement (trial)
     - -190.8, ideal
     - not read
     - not read
     - not routed
     - not routed
     - not read
     - runs/top_closure.rst
   * - top-place-9
     - pcs_rx, e1c4418, views of lane-route-4
     - detailed placement
     - -92.2, ideal
     - -473
     - not read
     - not routed
     - not routed
     - 33.1% of the area the top owns
     - runs/top_closure.rst
   * - top-cts-7
     - pcs_rx, e1c4418, views of lane-route-4
     - clock tree and repair
     - -87.5 after repair
     - not read
     - -154.4 at SS (13,563 hold buffers); SerDes inputs +25.7
     - not routed
     - not routed
     - not read
     - runs/top_closure.rst
   * - top-grt-8
     - pcs_rx, e1c4418, views of lane-route-4
     - global route (repair of hold cut off with the machine)
     - -126.8 after repair
     - not read
     - -108 during repair
     - 91,894
     - not routed
     - not read
     - runs/top_closure.rst
   * - lane-route-5
     - pcs_lane, 4825980 (partition inputs of e1c4418), clean rebuild
     - GDS, SIGNOFF PASS
     - +67
     - 0
     - +9.0
     - 0
     - 0
     - 2,763 um2, 61.4% of the core
     - runs/lane_route.rst
   * - top-place-10
     - pcs_rx, 4825980, placed views of lane-route-5
     - detailed placement
     - -139.0, ideal partition clocks
     - -3,597
     - not read
     - not routed
     - not routed
     - not read
     - runs/top_closure.rst
   * - top-grt-9
     - pcs_rx, 4825980, placement of top-place-10, no tree
     - global route (trial)
     - not read
     - not read
     - not read
     - 175,738
     - not routed
     - not read
     - runs/top_closure.rst
   * - top-grt-10
     - pcs_rx, 4825980, placement of top-place-10, 30 extra iterations
     - global route stopped in GRT-0229 (trial)
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
     - runs/top_closure.rst
   * - top-place-11
     - pcs_rx, 4825980, egress and codeword registers fenced by column (not committed)
     - detailed placement (trial)
     - -250.9, ideal partition clocks
     - -33,921
     - not read
     - not routed
     - not routed
     - not read
     - runs/top_closure.rst
   * - top-grt-11
     - pcs_rx, placement of top-place-11, no tree
     - global route (trial)
     - not read
     - not read
     - not read
     - 117,187
     - not routed
     - not read
     - runs/top_closure.rst
   * - top-place-12
     - pcs_rx, 4825980, views of lane-route-5
     - detailed placement (repeats top-place-9)
     - -92.2, ideal
     - -473
     - not read
     - not routed
     - not routed
     - 33.1% of the area the top owns
     - runs/top_closure.rst
   * - top-cts-8
     - pcs_rx, 6781565, views of lane-route-5 (repeats top-cts-7)
     - clock tree and repair
     - -87.5 after repair
     - not read
     - -154.4 at SS (13,563 hold buffers)
     - not routed
     - not routed
     - not read
     - runs/top_closure.rst
   * - top-grt-12
     - pcs_rx, 6781565 (stops at the first overflow)
     - global route, stopped (GRT-0116)
     - not read
     - not read
     - not read
     - 91,894
     - not routed
     - not read
     - runs/top_closure.rst
   * - top-place-13
     - pcs_rx, df62cb4 (row below the keep-out cut), views of lane-route-5
     - detailed placement
     - -85.6, ideal
     - -1,247
     - not read
     - not routed
     - not routed
     - not read
     - runs/top_closure.rst
   * - top-cts-9
     - pcs_rx, df62cb4, placement of top-place-13
     - clock tree, stopped in hold repair (RSZ-0060)
     - -104.4 after repair
     - not read
     - -140.7 when stopped (19,009 hold buffers)
     - not routed
     - not routed
     - not read
     - runs/top_closure.rst
   * - top-cts-10
     - pcs_rx, partition pins moved off repair buffers, placement of top-place-13
     - clock tree, stopped in hold repair (RSZ-0060)
     - -104.4 after repair
     - not read
     - -101.4 when stopped (19,009 hold buffers)
     - not routed
     - not routed
     - not read
     - runs/top_closure.rst
   * - top-cts-11
     - pcs_rx, a19b260, placement of top-place-13, snapshot before repair
     - clock tree, stopped before repair
     - -409.2 before repair
     - not read
     - -187.4 before repair (TNS -164,377)
     - not routed
     - not routed
     - not read
     - runs/top_outline.rst
   * - top-grt-13
     - pcs_rx, a19b260, placement of top-place-13 without a tree
     - global route, stopped (GRT-0116)
     - not read
     - not read
     - not read
     - 102,666
     - not routed
     - not read
     - runs/top_outline.rst
   * - top-place-14
     - pcs_rx, a19b260 with a 49.92 um logic band (trial, 98,620 um2)
     - detailed placement
     - -118.8, ideal
     - -488.7
     - not read
     - not routed
     - not routed
     - not read
     - runs/top_outline.rst
   * - top-grt-14
     - pcs_rx, placement of top-place-14 without a tree
     - global route, stopped (GRT-0116)
     - not read
     - not read
     - not read
     - 162
     - not routed
     - not read
     - runs/top_outline.rst
   * - top-place-15
     - pcs_rx, 5604035 (channels 3.888 um, band 42.54 um), 8 threads
     - detailed placement
     - +35.5, ideal
     - 0
     - not read
     - not routed
     - not routed
     - not read
     - runs/top_outline.rst
   * - top-grt-15 to 19
     - pcs_rx, placement of top-place-15 without a tree, five layer adjustments
     - global route, stopped (GRT-0116)
     - not read
     - not read
     - not read
     - 2,971, 677, 174, 53, 6
     - not routed
     - not read
     - runs/top_outline.rst
   * - top-cts-12
     - pcs_rx, 5604035, placement of top-place-15
     - clock tree and repair
     - +3.5 after repair
     - 0
     - +0.5 at SS (10,102 hold cells)
     - not routed
     - not routed
     - 12,711 um2, hold cells 8.11%
     - runs/top_outline.rst
   * - top-grt-20
     - pcs_rx, placement of top-place-15 without a tree, M2 0.30, M4 and M6 0.0
     - global route, stopped (GRT-0116)
     - not read
     - not read
     - not read
     - 44
     - not routed
     - not read
     - runs/top_outline.rst
   * - top-route-3
     - pcs_rx, 447afd4, top-cts-12's tree
     - detailed route, stopped after pass 2 (not converging)
     - +0.02 at global route after repair
     - 0
     - +10.0 at global route (254 more hold buffers)
     - 20
     - 72,422, 36,299 and 35,581 after passes 0 to 2, stopped
     - not read
     - runs/top_outline.rst
   * - top-grt-21
     - pcs_rx, top-cts-12's tree, M2 0.30, M4 and M6 0.0
     - global route, stopped (GRT-0116)
     - not read
     - not read
     - not read
     - 195
     - not routed
     - not read
     - runs/top_outline.rst
   * - top-place-16, top-grt-22
     - pcs_rx, synthesis of top-place-15, band 42.54 um, density 0.50, layer adjustments of global_route.tcl (M2 0.30, M4 0.10, M6 0.0)
     - global route without a tree, stopped (FLW-961)
     - +48.2, ideal
     - 0
     - not read
     - 759
     - not routed
     - not read
     - runs/top_outline.rst
   * - top-place-17, top-grt-23
     - pcs_rx, synthesis of top-place-15, band 50.64 um, density 0.55, layer adjustments of global_route.tcl (M2 0.30, M4 0.10, M6 0.0)
     - global route without a tree
     - -165.8, ideal
     - -906
     - not read
     - 7
     - not routed
     - not read
     - runs/top_outline.rst
   * - top-place-18, top-grt-24
     - pcs_rx, synthesis of top-place-15, band 56.58 um, density 0.55, layer adjustments of global_route.tcl (M2 0.30, M4 0.10, M6 0.0)
     - global route without a tree
     - -3.5, ideal
     - -3.5
     - not read
     - 0
     - not routed
     - not read
     - runs/top_outline.rst
   * - top-place-19, top-grt-25
     - pcs_rx, synthesis of top-place-15, band 62.10 um, density 0.55, layer adjustments of global_route.tcl (M2 0.30, M4 0.10, M6 0.0)
     - global route without a tree, stopped (GRT-0228)
     - -25.2, ideal
     - -46.1
     - not read
     - not read
     - not routed
     - not read
     - runs/top_outline.rst
   * - top-route-4
     - pcs_rx, ea33cb7 (band 56.58 um, density 0.55; placement that of top-place-18), make top-final
     - GDS and whole sign-off run (SIGNOFF FAIL: 20 pass; slack, clocks, electrical and goals open)
     - -22.9 (func, SS); codeword outputs -59.2
     - -607.8 (97 endpoints)
     - -10.7 at FF; shift chain outputs -103.9 at SS
     - 3 (30 by the router's table)
     - 0 router violations after 8 passes; sign-off routing, drc and lvs clean
     - 12,837 um2, hold cells 8.51%
     - runs/top_outline.rst
   * - top-eco-2
     - pcs_rx, eco.tcl of f688b57 but for its head comment, on top-route-4's base results (round one, variant eco)
     - ECO: repair, 1,138 cells new or resized, 2,255 nets routed again; final report and GDS; sign-off stopped after 20 min
     - -15.5 by the flow's extraction; -9.9 by sign-off (2 endpoints)
     - -35.7
     - -2.2 at FF by sign-off (8 endpoints); shift chain outputs -0.7 at FF
     - not read (incremental route)
     - 0 router violations after 8 passes, 20.6 min
     - not read
     - runs/top_eco.rst
   * - top-eco-4
     - pcs_rx, f688b57, make top-eco (round two, variant eco2, on top-eco-2)
     - ECO: 107 cells new or resized, 222 nets routed again; final report, GDS and whole sign-off run
     - met in both modes at SS by sign-off; +5.4 by the flow's report
     - 0
     - -2.7 at FF (3 endpoints); -3.1 in the shift mode at FF (4)
     - not read (incremental route)
     - 0 router violations after 6 passes, 17.1 min; sign-off routing, drc and lvs clean
     - 12,947 um2, hold cells 8.83%
     - runs/top_eco.rst
   * - top-route-5
     - pcs_rx, b02cebf, make top-eco on an empty build folder (a new machine)
     - GDS of the base flow, then the ECO rounds below
     - -54.0 by the flow's report (as top-route-4); placed -3.54 ideal
     - -1,324.2
     - not read by sign-off
     - 3 (FLW-960)
     - 0 router violations after 8 passes, 59 min
     - not read
     - runs/top_eco.rst
   * - top-eco-5
     - pcs_rx, b02cebf (round one, variant eco, on top-route-5; level's SDC in the session)
     - ECO: 1,095 cells new or resized, 2,145 nets routed again; final report and GDS
     - -58.8 at its start on the level's SDC; -14.5 by the flow's report
     - -140.7
     - -10.7 at its start, +5.7 after its repair
     - not read (incremental route)
     - 0 router violations after 7 passes, 25.7 min
     - not read
     - runs/top_eco.rst
   * - top-eco-6
     - pcs_rx, b02cebf, make top-eco (round two, variant eco2, on top-eco-5)
     - ECO: 114 cells new or resized, 242 nets routed again; final report, GDS and whole sign-off run (SIGNOFF FAIL: 26 pass; slack and goals open)
     - -3.1 by sign-off (func SS, 1 endpoint, fec_data[366])
     - -3.1
     - -2.8 at FF in both modes (2 endpoints each)
     - not read (incremental route)
     - 0 router violations after 12 passes, 23.5 min; sign-off routing, drc and lvs clean
     - 12,952 um2, hold cells 8.85%
     - runs/top_eco.rst
   * - top-eco-7
     - pcs_rx, 5d7f294 (round one in repair passes, variant eco, on top-route-5; 14 threads)
     - ECO: two passes, 1,067 and 106 cells changed, 2,279 nets to route; route stopped (DRT-1231), its retry stalled at 330 violations; no GDS
     - -0.2 after legalization by the session's new estimate, +10.0 after pass two; -3.4 by the global route's estimate
     - -4.7 (global route's estimate)
     - -17.9 after legalization, +1.5 after pass two
     - not read (incremental route)
     - stopped: 9,038, 421, DRT-1231; retry 37,910 to 330
     - not read
     - runs/top_eco.rst
   * - top-eco-8
     - pcs_rx, 1eb5a73 (as top-eco-7, the retry taking every touched net's wires)
     - ECO: the session repeated top-eco-7; route stopped (DRT-1231), its retry stalled at 330 violations; no GDS
     - as top-eco-7
     - as top-eco-7
     - as top-eco-7
     - not read (incremental route)
     - stopped: 9,038, 421, DRT-1231; retry 37,910, 8,948, 7,841, 779, 350, then 330 for 60 iterations
     - not read
     - runs/top_eco.rst
   * - top-eco-9
     - pcs_rx, 238440f (round three, variant eco3, flow/pcs_rx/eco_trim.tcl, on top-eco-6; 10 threads)
     - ECO: 1 buffer removed, 2 delay cells added, 5 nets routed again; final report, GDS and whole sign-off run (SIGNOFF FAIL: 27 pass; slack failed only on its pending row; goals open)
     - +10.9 by sign-off (func SS, fec_data[598])
     - 0
     - +0.7 at FF (fec_data[729]), +19.1 at SS
     - not read (incremental route)
     - 0 router violations after 3 passes, 22.0 min; sign-off routing, drc and lvs clean
     - 12,952 um2, hold cells 8.85%
     - runs/top_eco.rst
   * - top-eco-10
     - pcs_rx, 437f2f4 (round three, variant eco3, delay cells for every input under the hold margin, on top-eco-6; 10 threads)
     - ECO: 1 buffer removed, 17 delay cells added, 35 nets routed again; final report, GDS and whole sign-off run (SIGNOFF OPEN: 28 pass; goals open)
     - +11.1 by sign-off (func SS, fec_data[598])
     - 0
     - +4.8 at FF in shift, +5.1 in func (fec_data[686]); +19.1 at SS
     - not read (incremental route)
     - 0 router violations after 4 passes, 23.0 min; sign-off routing, drc and lvs clean
     - 12,953 um2, hold cells 8.86% (delay cells counted)
     - runs/top_eco.rst
   * - T0 (base42_d50)
     - pcs_rx, d1db958 with the trial target (band 42.54 um, density 0.50; 4 threads)
     - global route on the placed database, no tree
     - +48.2, ideal
     - not read
     - not read
     - 759
     - not routed
     - not read
     - runs/top_attempts.rst
   * - serdes2_d50, serdes2_d55
     - pcs_rx, as T0 with no SerDes port buffers and band 46.86 um (densities 0.50, 0.55)
     - global route on the placed database, no tree
     - +36.9 and +66.7, ideal
     - not read
     - not read
     - 51 and 51
     - not routed
     - not read
     - runs/top_attempts.rst
   * - gap0_d50, gap0_d55, gap0_d45
     - pcs_rx, as serdes2 with no gap under the SRAMs, band 49.02 um (densities 0.50, 0.55, 0.45)
     - global route on the placed database, no tree
     - +47.7, -69.7 and -672.6, ideal
     - not read
     - not read
     - 43, 3,268 and 20,099
     - not routed
     - not read
     - runs/top_attempts.rst
   * - mid_region_42, mid_noregion_d50, serdes_mid_d50, serdes_mid_d55
     - pcs_rx, reorder middle stage as a module (runs/top_attempt_reorder_middle.patch), with and without its region
     - global route on the placed database, no tree
     - +79.3, -87.9, not read, +76.6, ideal
     - not read
     - not read
     - 28,648, 6,153, 10,753 and 2,747
     - not routed
     - not read
     - runs/top_attempts.rst
   * - lane-wide
     - pcs_lane, d1db958 at LANE_ASPECT_RATIO=0.907 (72.144 x 66.96 um; 5 threads)
     - GDS and sign-off (27 pass; record has no row)
     - +56.0
     - 0
     - +12.8
     - 0
     - 0 after 4 passes
     - 2,793.8 um2
     - runs/top_attempts.rst
   * - wide_pairs2
     - pcs_rx, lane-wide's views, SRAM pairs, band 33.3 um (610.42 x 139.32 um)
     - global route on the placed database, no tree
     - -222.7, ideal
     - not read
     - not read
     - 11,745
     - not routed
     - not read
     - runs/top_attempts.rst
   * - record-1
     - both levels, e17445c, make signoff from a fresh clone into an empty build folder (pinned thread counts)
     - partition GDS and sign-off (SIGNOFF PASS, 27 pass); top base flow and all three ECO rounds to GDS; its build folder was lost before the top's sign-off
     - partition +67.5 by sign-off; top -54.00 (base), -14.45 (round one), -8.82 (round two), 0.00 (round three) by the flow's report
     - top -1,324.17 (base), -140.65, -8.82, 0.00
     - partition +9.0 by sign-off
     - partition 0; top 3 (FLW-960)
     - 0 router violations after 8 passes (base), 7 (round one), 12 (round two), 4 (round three)
     - partition 2,762.7 um2
     - runs/record.rst
   * - record-2
     - both levels, 4d650aa, make signoff from a fresh clone into an empty build folder (pinned thread counts)
     - partition GDS and sign-off (SIGNOFF PASS, 27 pass, every figure of record-1); top base flow and ECO rounds one and two to GDS; lost with the machine's cache during round three
     - partition +67.5 by sign-off; top -54.00 (base), -14.45 (round one), -8.82 (round two) by the flow's report
     - top -1,324.17 (base), -140.65, -8.82
     - partition +9.0 by sign-off
     - partition 0; top 3 (FLW-960)
     - 0 router violations after 8 passes (base), 7 (round one), 12 (round two)
     - partition 2,762.7 um2
     - runs/record.rst
   * - record-3
     - both levels, 1fc4f9b, make signoff from a fresh clone into an empty build folder (pinned thread counts, one job at a time)
     - partition GDS and sign-off (SIGNOFF PASS, 27 pass, every figure of record-1 and record-2); top base flow and ECO rounds one and two to GDS, round three running when the session ended
     - partition +67.5 by sign-off; top -54.00 (base), -14.45 (round one), -8.82 (round two) by the flow's report
     - top -1,324.17 (base), -140.65, -8.82
     - partition +9.0 by sign-off
     - partition 0; top 3 (FLW-960)
     - 0 router violations after 8 passes (base), 7 (round one), 12 (round two)
     - partition 2,762.7 um2
     - runs/record.rst
   * - record-4
     - both levels, a28a947 (five RTL mends), make -k -j 2 lane-signoff top-eco from a fresh clone into an empty build folder; the partition's sign-off again at 2b5e64a
     - partition GDS and sign-off (SIGNOFF FAIL, 26 pass, mutants 25 of 30); top base flow to GDS; ECO round one stopped with its route at 4,782 violations after 64 passes
     - partition +59.0 by sign-off; top -67.02 (base) by the flow's report
     - top -279.51 (base)
     - partition +13.5 by sign-off
     - partition 0; top 2 (FLW-960)
     - 0 router violations after 9 passes (base); 4,782 (round one, failed)
     - partition 2,776.9 um2
     - runs/record.rst
   * - record-5
     - both levels, the present RTL: record-4's partition and top base flow (a28a947) reused, make top-eco (four ECO rounds) at 85792d9 to e075974, sign-off of both levels and the own checks
     - partition sign-off (SIGNOFF PASS, 27 pass, mutants 27 of 30); top ECO rounds one to four to GDS, top sign-off (SIGNOFF FAIL, 27 pass, clocks failed on the clock-pin slew of 2 pins at TT, goals open) and own checks
     - partition +59.0 by sign-off; top -3.45 (round one), +9.29 (round two), +14.11 (rounds three and four) by the flow's report, +10.6 by sign-off
     - top -5.33 (round one), 0 after it
     - partition +13.5, top +2.2 by sign-off
     - partition 0; top 2 (FLW-960, record-4's base)
     - 0 router violations: round one 6,236 to 0 in 5 passes in a new session after DRT-1231, round two 652 to 0, round three 19 to 0, round four 0
     - top 12,780.2 um2 (own shares check)
     - runs/record.rst
   * - record-5, rounds five and six
     - pcs_rx, ECO rounds five (6d22429) and six (46e5958) on record-5's round four; partition's sign-off again with the bench of 93c48c2
     - top rounds five and six to GDS, sign-off of both levels (partition SIGNOFF PASS, 27 pass; top SIGNOFF OPEN, 28 pass, goals open), own checks, make handoff
     - partition +59.0 by sign-off; top +14.10 (both rounds) by the flow's report, +9.6 by sign-off
     - 0
     - partition +13.5, top +2.2 by sign-off
     - partition 0; top 2 (FLW-960, record-4's base)
     - 0 router violations: round five 371 to 0 in 6 passes, round six 18 to 0 in 2
     - top 12,796.4 um2 (sign-off)
     - runs/record.rst, runs/top_eco.rst
   * - record-6
     - pcs_rx, ECO rounds one to six at 02c9447 (the clock-pin step by a stronger leaf driver or a copy of it) on the base flow of the partial rebuild at 412d7b0, whose inputs are record-4's
     - top rounds one to six to GDS; clock report (core_clk skew 133.2 ps through the hierarchy, 94 of 96 offsets), shares (hold buffers 7.84%) and SerDes share on round six; sign-off, flat timing, scan shift and make handoff not run
     - top -0.94 (round one), +9.42 (round two), +10.68 (rounds three and four), +10.58 (rounds five and six) by the flow's report
     - top -0.94 (round one), 0 after it
     - top -7.88 (round one), -2.75 (round two), +2.20 (rounds three to six) by the flow's report
     - top 2 (FLW-960, the partial rebuild's base flow)
     - 0 router violations: round one 6,213 to 0 in 5 passes in a new session after DRT-1231, round two 590 to 0, round three 49 to 0, round four 0, round five 420 to 0 in 6, round six 21 to 0 in 2
     - top 12,802.5 um2 (own shares check)
     - runs/record.rst
   * - sdc-cache-1
     - pcs_rx func SDC of 1fc4f9b and d82c5e1, each read on record-3's routed base database with its extraction, on its database after the tree (placement parasitics) and after placement (ideal clocks), then write_sdc
     - constraints only
     - not read
     - not read
     - not read
     - not read
     - not routed
     - not read
     - runs/record.rst (routed: 656 s and 105 s to read, after the tree 652 s and 110 s, placed 11.4 s and 9.1 s; the same constraints, byte for byte, at each)

Bench and function runs are recorded in runs/bench_first_runs.rst, and the
first synthesis of both levels in runs/synthesis.rst.
