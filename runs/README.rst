Runs
====

One row for each run that reached a stage. Slack is at the slow corner
(SS, 0.63 V, 100 C) with OCV derates and 25 ps of setup uncertainty; rows
up to T2 are the flow's own timing after placement, with ideal clocks, and
rows R1 and T3 the sign-off command's, with extracted parasitics. Hold is
at the fast corner once a clock tree exists. Figures that
depend on the SRAM views rest on typical-only models with a 10% derate, so
they are estimates. Area is the standard-cell area of the placed cells,
without taps and macros.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cells
     - Record
   * - P1
     - ``lpm_group``
     - detailed placement
     - +1.2
     - 0
     - -9.4 (before clock tree)
     - not run
     - not run
     - 32,408
     - `Partitions placed <p1_partitions_placed.rst>`_
   * - P1
     - ``lpm_root``
     - detailed placement
     - +0.4
     - 0
     - -7.0 (before clock tree)
     - not run
     - not run
     - 21,477
     - `Partitions placed <p1_partitions_placed.rst>`_
   * - P2
     - ``lpm_group``, three entries
     - detailed placement
     - +0.3
     - 0
     - -6.7 (before clock tree)
     - not run
     - not run
     - 28,402
     - `Partitions placed <p1_partitions_placed.rst>`_
   * - T1
     - ``dalmatian_lpm``
     - detailed placement
     - clk +33.1, hclk -113.2
     - -113.2
     - -3.6
     - 0 (estimate)
     - not run
     - 9,838
     - `Top placed <t1_top_placed.rst>`_
   * - T2
     - ``dalmatian_lpm``
     - detailed placement
     - +36.8
     - 0
     - -1.5
     - not run
     - not run
     - not read
     - `Top placed <t1_top_placed.rst>`_
   * - C1
     - ``lpm_root``
     - clock tree trials
     - -45.6 to -580.1
     - 
     - -66.2 to -108.9
     - 
     - 
     - 
     - `SRAM clock lead <c1_clock_trees.rst>`_
   * - R1
     - ``lpm_group``
     - routed, GDS, sign-off
     - -137
     - -11,730
     - -2.5
     - 0
     - 10,999 router
     - 33,722
     - `Partitions routed <r1_partitions_routed.rst>`_
   * - R1
     - ``lpm_root``
     - routed, GDS, sign-off
     - -67.7
     - -1,527
     - -8.7
     - 0
     - 4,299 router
     - 25,231
     - `Partitions routed <r1_partitions_routed.rst>`_
   * - C2
     - all levels
     - grid, clock leaf and scan fixes
     - 
     - 
     - 
     - 
     - 
     - 
     - `Grid and clock fixes <c2_grid_and_clock_fixes.rst>`_
   * - R2
     - ``lpm_root``
     - routed, GDS, sign-off
     - -52.4
     - -85
     - +1.0
     - 0
     - 4,100 router
     - 24,368
     - `Root rebuilt <r2_root_grid.rst>`_
   * - T3
     - ``dalmatian_lpm``
     - routed, GDS, sign-off
     - -51.5
     - -973
     - -47.6
     - 0
     - 3,434 router
     - 24,168
     - `Top routed <t3_top_routed.rst>`_
   * - T4
     - ``dalmatian_lpm``
     - routed, GDS, sign-off without DRC
     - -50.6
     - -494
     - -33.3 (SS), -24.3 (FF)
     - 0
     - 3,049 router
     - 22,723
     - `Top rebuilt <t4_top_fixes.rst>`_
   * - S1
     - ``lpm_group``
     - ``make signoff``: routed, GDS, sign-off
     - -72.7
     - -2,978
     - +2.1 (FF)
     - 0
     - 8,820 router, 264 DRC
     - 37,337
     - `make signoff <s1_make_signoff.rst>`_
   * - S1
     - ``lpm_root``
     - ``make signoff``: routed, GDS, sign-off
     - -65.9
     - -875
     - +7.2 (FF)
     - 0
     - 4,016 router, 137 DRC
     - 24,011
     - `make signoff <s1_make_signoff.rst>`_
   * - S1
     - ``dalmatian_lpm``
     - ``make signoff``: stopped in global routing
     - -16.6 (flow, global routing)
     - 
     - -143 (flow, global routing, before its repair)
     - 0
     - not run
     - 24,622 (placed)
     - `make signoff <s1_make_signoff.rst>`_
   * - D1
     - ``lpm_group``
     - detailed route to fifteen rounds, GDS, sign-off
     - -62.0
     - -2,100
     - +2.4 (FF)
     - 0
     - 1 router, 0 DRC
     - 37,337
     - `Routed to the end <d1_routing_rounds.rst>`_
   * - D1
     - ``lpm_root``
     - detailed route to nine rounds, GDS, sign-off
     - -66.1
     - -529
     - +7.2 (FF)
     - 0
     - 0 router, 0 DRC
     - 24,011
     - `Routed to the end <d1_routing_rounds.rst>`_
   * - T5
     - ``dalmatian_lpm``
     - clock tree and global route with repair, on S1's placement and views
     - -72.6 (global route)
     - 
     - -24.5, 6 endpoints (3,098 hold buffers)
     - 0
     - not run
     - 24,355
     - `The top's clock trunk <t5_top_clock_trunk.rst>`_
   * - C3
     - ``lpm_group``
     - clock tree, on S1's placement
     - +0.3
     - 
     - +9.8 (FF)
     - 
     - 
     - 
     - `Partition clock trees <c3_partition_clock_trees.rst>`_
   * - C3
     - ``lpm_root``
     - clock tree, on S1's placement
     - -0.4
     - 
     - +10.1 (FF)
     - 
     - 
     - 
     - `Partition clock trees <c3_partition_clock_trees.rst>`_
   * - E2
     - ``lpm_group``
     - disable-bit ECO on S1's routed group, stopped after global routing
     - -175.7 (flow, placement estimate, changed paths)
     - 
     - not run
     - 0
     - not run
     - 37,553 (206 added)
     - `ECO trial <e2_eco_trial.rst>`_
   * - S2
     - ``lpm_root``
     - make signoff, GDS and sign-off
     - -24.5
     - -129
     - -9.1 (SS)
     - 0
     - 2 router, 0 DRC, 1 short
     - 25,009
     - `make signoff with the fixes <s2_make_signoff.rst>`_
   * - S2
     - ``lpm_group``
     - make signoff, detailed routing under way
     - -42.3 (global route, flow estimate)
     - -119
     - +8.9 (flow estimate)
     - 0
     - 2,886 router after nine rounds
     - 
     - `make signoff with the fixes <s2_make_signoff.rst>`_
   * - V1
     - all levels
     - function checks
     - 
     - 
     - 
     - 
     - 
     - 
     - `Mutant runs <v1_mutants.rst>`_
   * - P3
     - ``lpm_group``, command copies
     - detailed placement
     - +2.4
     - 0
     - -8.8 (before clock tree)
     - not run
     - not run
     - 30,858
     - `Command register copies <p3_command_copies.rst>`_
   * - P3
     - ``lpm_root``, command copies
     - detailed placement
     - +0.1
     - 0
     - -5.7 (before clock tree)
     - not run
     - not run
     - 22,829
     - `Command register copies <p3_command_copies.rst>`_
   * - V2
     - ``dalmatian_lpm``
     - mutants, test bypass run
     - 
     - 
     - 
     - 
     - 
     - 
     - `Top mutants with the test bypass run <v2_mutants.rst>`_
   * - G1
     - ``dalmatian_lpm``
     - floorplan grid, static drop estimate
     - 
     - 
     - 
     - 
     - 
     - 
     - `Top grid over the partitions <g1_top_grid.rst>`_
   * - S3
     - ``lpm_root``
     - make signoff, GDS and sign-off
     - -22.7
     - -39
     - -10.1 (SS)
     - 0
     - 1 router, 0 DRC, 0 shorts
     - 25,001
     - `make signoff with the scan reorder fix <s3_make_signoff.rst>`_
   * - D2
     - ``lpm_group``
     - placement density 0.48 and vertical layers held back, stopped in global routing
     - +0.4 (flow, after the tree)
     - 0
     - 
     - 3,424 gcells after 30 rounds
     - not run
     - 
     - `The group's logic column <d2_group_column.rst>`_
   * - E3
     - ``lpm_group``
     - rebuilt disable bit kept, synthesis to placement
     - 
     - 
     - 
     - not run
     - not run
     - 
     - `Disable bit kept for the ECO <e3_disable_bit_kept.rst>`_
   * - R3
     - ``lpm_root``
     - the flow's repair stage on S3's routed root, GDS and sign-off
     - +3.5
     - 0
     - +2.7 (FF)
     - 0
     - 1 router, 0 DRC, 0 shorts (first attempts 1,570,961, then a crash)
     - 25,061
     - `Timing repair on the routed root <r3_route_repair.rst>`_
   * - R4
     - ``lpm_root``, S3's tree database
     - global and detailed routing with the macro-edge obstructions
     - -16.9 (global route)
     - 
     - 
     - 0
     - 5 router after 21 rounds, none at a macro (R3's net alone: 0)
     - 25,000 (global route)
     - `Tracks beside the macros <r4_macro_edge_tracks.rst>`_
   * - T6
     - ``dalmatian_lpm``, on S3's root and S3's group at global route
     - GDS merge stopped (no group GDS), sign-off in part
     - -31.0
     - -127
     - -29.6 (FF)
     - 0
     - 0 router
     - 25,165 (global route)
     - `The top on S3's partitions <t6_top_on_current_views.rst>`_
   * - S3
     - ``lpm_group``
     - make signoff, detailed routing under way
     - 
     - 
     - 
     - 0
     - 448 router after 20 rounds (398 after 17)
     - 33,910 (global route)
     - `make signoff with the scan reorder fix <s3_make_signoff.rst>`_
   * - T7
     - ``dalmatian_lpm``, a copy of T6's routed top
     - route repair stage, not finished
     - +5.2 (stage's extraction)
     - 0
     - +10.4 (FF, stage's extraction)
     - 0
     - 0 router after 4 rounds on 172 nets
     - 25,169
     - `The route repair stage at the top <t7_top_route_repair.rst>`_
   * - G4
     - ``lpm_group``, entry 3 not stored
     - detailed routing, route repair stopped in its routing
     - +6.0 (route repair's extraction)
     - 0
     - +10.3 (FF, route repair's extraction)
     - 0
     - 3 router after the first routing, 7 in the repair's fourth round
     - 31,943 (global route)
     - `The group without entry 3 <g4_group_stored_entries.rst>`_
   * - S4
     - ``lpm_group``, entry 3 not stored
     - sign-off, SIGNOFF PASS
     - +4.2
     - 0
     - +9.5 (FF)
     - 0
     - 0 router, 0 DRC (sampled), LVS passes
     - 28,521
     - `Every level on one checkout <s4_levels_on_one_checkout.rst>`_
   * - S4
     - ``lpm_root``, R3's database
     - sign-off, SIGNOFF OPEN
     - +3.5
     - 0
     - +2.7 (FF)
     - 0
     - 1 router, 0 DRC (sampled), LVS passes
     - 25,061
     - `Every level on one checkout <s4_levels_on_one_checkout.rst>`_
   * - S4
     - ``lpm_root`` from synthesis
     - route repair, stopped
     - +10.5 (repair's extraction)
     - 
     - +3.1 (repair's extraction)
     - 0
     - 931 router after the restart
     - not recorded
     - `Every level on one checkout <s4_levels_on_one_checkout.rst>`_
   * - S4
     - ``dalmatian_lpm`` on S4's group and R3's root
     - sign-off, FAIL
     - -4.7
     - -12
     - +11.3 (FF)
     - 0
     - 0 router, LVS passes, DRC see record
     - not recorded
     - `Every level on one checkout <s4_levels_on_one_checkout.rst>`_
   * - S4
     - ``lpm_group`` with the disable-bit ECO
     - ECO stage and sign-off
     - -235.3
     - -8,711
     - +9.3 (FF)
     - 0
     - 1 router, LVS passes
     - not recorded
     - `Every level on one checkout <s4_levels_on_one_checkout.rst>`_
   * - R5
     - ``lpm_root``, a copy of S4's root from synthesis
     - route repair with the router restarted in a new process, stopped
     - +10.5 (repair's extraction)
     - 0
     - +3.1 (repair's extraction)
     - 0
     - 33 router after 7 rounds of the restart (S4: 931)
     - not recorded
     - `The router restart in a process of its own <r5_route_restart.rst>`_
   * - E4
     - ``lpm_group`` with the disable-bit ECO, on S4's group
     - ECO stage to global route
     - +92.5 (placement estimate, entry length registers)
     - 
     - 
     - 0
     - not run
     - 32,044 instances (ECO stage)
     - `The ECO's timing repair <e4_eco_timing.rst>`_
   * - T8
     - ``dalmatian_lpm``, a copy of S4's routed top
     - route repair with slew repair, stopped in routing
     - +5.3 (stage's extraction)
     - 0
     - +10.3 (FF, stage's extraction)
     - 0
     - 414 router after 2 rounds
     - not recorded
     - `Slew repair in the top's route repair <t8_top_route_slew.rst>`_
   * - L1
     - ``lpm_group``, a copy of S4's group
     - SRAM lead trim in the route repair, routed and finished
     - +5.1 (repair's extraction)
     - 0
     - +10.3 (FF, repair's extraction)
     - 0
     - 0 router
     - not recorded
     - `Trimming the SRAM clock lead after routing <l1_sram_lead_trim.rst>`_
   * - S5
     - ``lpm_group``
     - make signoff from a clean checkout, SIGNOFF PASS
     - +4.2
     - 0
     - +9.5 (FF)
     - 0
     - 0 router, 0 DRC (sampled), LVS passes
     - 28,521
     - `make signoff from a clean checkout <s5_make_signoff.rst>`_
   * - S5
     - ``lpm_root``
     - make signoff from a clean checkout, SIGNOFF FAIL
     - -28.4
     - -179
     - +5.7 (FF)
     - 0
     - 5 router, 1 short, 0 DRC (sampled)
     - 25,096
     - `make signoff from a clean checkout <s5_make_signoff.rst>`_
   * - S5
     - ``lpm_group`` with the disable-bit ECO, on S5's group
     - ECO stage, finish and sign-off, SIGNOFF OPEN (setup)
     - -121.1
     - -1,185
     - +9.4 (FF)
     - 0
     - 0 router, 0 DRC (sampled), LVS passes
     - 32,044 instances (ECO stage)
     - `The ECO's timing repair <e4_eco_timing.rst>`_
   * - H1
     - ``lpm_group`` and ``lpm_root`` of S5, timed with the SRAM checks derated
     - timing probe, no layout change
     - -0.9 (group, macro write data)
     - 
     - +6.8 (group, FF)
     - 
     - not run
     - S5's
     - `Derating the SRAM setup and hold checks <h1_macro_check_derate.rst>`_
   * - T9
     - ``dalmatian_lpm`` on S5's views, from S5's detailed routing
     - fill step with the full reroute, partial sign-off (no DRC)
     - -332.5
     - -6,713
     - +9.0 (FF)
     - 0
     - 0 router
     - not recorded
     - `The top routed again in full after DRT-1231 <t9_top_full_reroute.rst>`_
   * - T10
     - ``dalmatian_lpm`` on S5's views, from S5's detailed routing
     - fill step with the dont-use list, partial sign-off (no DRC)
     - -2.5
     - -2.5
     - +11.0 (FF)
     - 0
     - 0 router, LVS passes, 0 DRC (sampled)
     - 14,331
     - `The top routed again in full after DRT-1231 <t9_top_full_reroute.rst>`_
   * - E5
     - ``lpm_group`` with the disable-bit ECO, on S5's group
     - ECO with the fold placed at its loads, sign-off stopped before mutants
     - -46.0
     - -598
     - +9.4 (FF)
     - 0
     - 0 router, LVS passes
     - not recorded
     - `Placing and sizing the ECO's fold <e5_eco_placement.rst>`_
   * - E6
     - ``lpm_group`` with the disable-bit ECO, on S5's group
     - ECO with the repair on global routes, SIGNOFF PASS
     - +2.7
     - 0
     - +9.2 (FF)
     - 0
     - 0 router, 0 DRC (sampled), LVS passes
     - 28,643
     - `Placing and sizing the ECO's fold <e5_eco_placement.rst>`_
   * - R6
     - ``lpm_root`` of S5, from its detailed routing
     - fill step with the dont-use list and obstructions, timing and layout sign-off
     - +0.8
     - 0
     - +9.1 (FF)
     - 0
     - 32 router, 9 LVS shorts
     - not recorded
     - `The root's fill step again <r6_root_fill_again.rst>`_
   * - T11
     - ``dalmatian_lpm`` on S5's views, from S5's detailed routing
     - fill step with the routed clock-leaf steps and scaled repair estimates, sign-off stopped after the timing, clock and function groups
     - -87.6
     - -315.2
     - -5.2 (FF)
     - 0
     - 0 router
     - not recorded
     - `The top's clock leaves on the routed wires <t11_top_clock_leaves.rst>`_
   * - T12
     - ``dalmatian_lpm`` on S5's views, from S5's detailed routing
     - fill step with the routed clock-leaf steps, sign-off without DRC
     - -14.1
     - -53.5
     - -5.1 (FF)
     - 0
     - 0 router, LVS passes, DRC not run
     - 14,529
     - `The top's clock leaves on the routed wires <t11_top_clock_leaves.rst>`_
   * - R7
     - ``lpm_root`` from S5's placement
     - clock gates fed anew at the tree stage, full sign-off
     - -3.0
     - -3.0
     - +6.5 (FF)
     - 0
     - 1 router short (sign-off), 1 LVS short, DRC passes (sampled)
     - 25,203
     - `The root from placement with its clock gates fed anew <r7_root_gate_feeds.rst>`_
   * - R7
     - ``lpm_root`` from S5's placement, touched up
     - Vt swaps on the extracted routing, swapped nets routed again, full sign-off
     - +7.0
     - 0
     - +6.6 (FF)
     - 0
     - 1 router short (sign-off), 1 LVS short, DRC passes (sampled); SIGNOFF OPEN
     - 25,203
     - `The root from placement with its clock gates fed anew <r7_root_gate_feeds.rst>`_
   * - R8
     - ``lpm_root``, R7's route-fixed database
     - touch-up with the supply shorts obstructed and routed again, full sign-off
     - +6.95
     - 0
     - +6.64 (FF)
     - 0
     - 0 router, LVS passes, 0 DRC (sampled); SIGNOFF PASS
     - 25,203
     - `Supply shorts and sizing in the touch-up, the group's check derate <r8_touchup_shorts_and_derate.rst>`_
   * - G8
     - ``lpm_group``, S5's routed group, SRAM checks derated
     - touch-up by Vt swaps, full sign-off
     - +6.97
     - 0
     - +6.80 (FF)
     - 0
     - 0 router, LVS passes, 0 DRC (sampled); SIGNOFF PASS
     - 28,521
     - `Supply shorts and sizing in the touch-up, the group's check derate <r8_touchup_shorts_and_derate.rst>`_
   * - E7
     - ``lpm_group`` with the disable-bit ECO, on G8's group
     - ECO stage, finish and full sign-off
     - +3.6
     - 0
     - +6.8 (FF)
     - 0
     - 0 router, LVS passes, 0 DRC (sampled); SIGNOFF PASS
     - 28,646
     - `Supply shorts and sizing in the touch-up, the group's check derate <r8_touchup_shorts_and_derate.rst>`_
   * - T13a
     - ``dalmatian_lpm`` on R7's and S5's views, from S5's detailed routing
     - clock and slew changes routed first; stopped in the route fix
     - -102.7 (repair's view)
     - 
     - -53.1 (repair's view)
     - 0
     - not run
     - not recorded
     - `Supply shorts and sizing in the touch-up, the group's check derate <r8_touchup_shorts_and_derate.rst>`_
   * - T13
     - ``dalmatian_lpm`` on R8's and G8's views, from S5's detailed routing
     - fill step, Vt touch-up, full sign-off
     - -17.1
     - -93.1
     - -6.7 (FF)
     - 0
     - 0 router, LVS passes, 0 DRC (449 sampled windows); SIGNOFF FAIL (a stale pending row)
     - 14,618
     - `Supply shorts and sizing in the touch-up, the group's check derate <r8_touchup_shorts_and_derate.rst>`_
   * - T14
     - ``dalmatian_lpm``, T13's routed database
     - touch-up with sizing and hold buffers, full sign-off
     - -0.5
     - -0.5
     - +10.0 (FF)
     - 0
     - 0 router, LVS passes, 0 DRC (449 sampled windows)
     - 14,724
     - `Supply shorts and sizing in the touch-up, the group's check derate <r8_touchup_shorts_and_derate.rst>`_
   * - T15
     - ``dalmatian_lpm``, T14's routed database
     - touch-up with a 15 ps setup margin, full sign-off, SIGNOFF OPEN (slew)
     - +0.6
     - 0
     - +10.2 (FF)
     - 0
     - 0 router, LVS passes, 0 DRC (449 sampled windows)
     - 14,726
     - `Supply shorts and sizing in the touch-up, the group's check derate <r8_touchup_shorts_and_derate.rst>`_
   * - T15 with E7
     - ``dalmatian_lpm_eco``, T15's top with E7's group
     - GDS merged again, full sign-off, SIGNOFF OPEN (slew)
     - +0.6
     - 0
     - +9.4 (FF)
     - 0
     - 0 router, LVS passes, 0 DRC (449 sampled windows)
     - 14,726
     - `Supply shorts and sizing in the touch-up, the group's check derate <r8_touchup_shorts_and_derate.rst>`_
   * - T16
     - ``dalmatian_lpm``, T15's routed database
     - touch-up with slew repair and a 15 ps hold margin, full sign-off, SIGNOFF FAIL (mutants)
     - +1.1
     - 0
     - +14.3 (FF)
     - 0
     - 0 router, LVS passes, 0 DRC (449 sampled windows)
     - 14,918
     - `Slew in the top's touch-up, routing attempts in processes of their own <t16_touchup_slew.rst>`_
   * - S6
     - ``lpm_root``, ``make signoff`` from a clean checkout (not finished)
     - route fix, touch-up, finish, full sign-off, SIGNOFF FAIL (routing, LVS)
     - +7.3
     - 0
     - +8.0 (FF)
     - 0
     - 3 router (2 M3 spacings to the supply, 1 M5 short), LVS short, 0 DRC (sampled)
     - 25,241
     - `Slew in the top's touch-up, routing attempts in processes of their own <t16_touchup_slew.rst>`_
   * - S6
     - ``lpm_group``, ``make signoff`` from a clean checkout (not finished)
     - route fix, touch-up, finish, full sign-off, SIGNOFF FAIL (clocks)
     - +6.0
     - 0
     - +6.2 (FF)
     - 0
     - 0 router; port skew 47.0 ps, register clock slew 90.5 ps at TT
     - 
     - `Slew in the top's touch-up, routing attempts in processes of their own <t16_touchup_slew.rst>`_
   * - S6
     - ``lpm_root``, rebuilt from the fill step (fill out, 16 rounds)
     - route fix, touch-up, finish, full sign-off, **SIGNOFF PASS**
     - +5.0
     - 0
     - +7.7 (FF)
     - 0
     - 0 router, LVS passes, 0 DRC (sampled); port skew 25.9 ps, clock slew 36.7 ps
     - 25,241
     - `S6: the release run's partitions, rebuilt <s6_release_partitions.rst>`_
   * - S6
     - ``lpm_group``, rebuilt from the tree (far leaf drivers)
     - route fix, touch-up, finish, full sign-off, SIGNOFF FAIL (clocks, one port register)
     - +6.6
     - 0
     - +8.5 (FF)
     - 0
     - 0 router, LVS passes, 0 DRC (sampled); port skew 47.5 ps on one register, slew passes
     - 28,504
     - `S6: the release run's partitions, rebuilt <s6_release_partitions.rst>`_
   * - T16
     - ``dalmatian_lpm``, signed off again on the bench with the coded-read sweep
     - full sign-off, SIGNOFF OPEN (mutants, a tool item)
     - +1.1
     - 0
     - +14.3 (FF)
     - 0
     - 0 router, LVS passes, 0 DRC (sampled)
     - 14,918
     - `S6: the release run's partitions, rebuilt <s6_release_partitions.rst>`_
   * - C5
     - ``lpm_group``, far clock leaves with drivers of their own
     - tree stage and global route, on S6's placement
     - +0.2 (flow's view)
     - 
     - +10.1 (flow's view)
     - 
     - port registers at most 27.1 ps off the mean at SS on the global route (S6: 32.2)
     - 
     - `C4 and C5: the group's clock branches and leaves on the routed wires <c5_group_clock_branches.rst>`_
   * - M1
     - ``dalmatian_lpm``
     - bench and mutants, coded-read sweep run, 25 of 30
     - 
     - 
     - 
     - 
     - 
     - 
     - `Top mutants and a coded-read sweep <m1_bench_mutants.rst>`_
   * - S7
     - ``lpm_root``, clean build on a new machine
     - full sign-off, SIGNOFF PASS (28 checks)
     - +4.5
     - 0
     - +7.6 (FF)
     - 0
     - 0 router, LVS passes, 0 DRC (sampled); port skew 39.3 ps, clock slew 42.4 ps; scan shift passes
     - 25,163
     - `S7: the partitions rebuilt on a new machine <s7_new_machine_partitions.rst>`_
   * - S7
     - ``lpm_group``, clean build on a new machine
     - full sign-off, SIGNOFF PASS (28 checks)
     - +9.3
     - 0
     - +9.8 (FF)
     - 0 (all nets routed again after GRT-0116)
     - 0 router, LVS passes, 0 DRC (sampled); port skew 29.3 ps, clock slew 32.6 ps; scan shift passes
     - 28,422
     - `S7: the partitions rebuilt on a new machine <s7_new_machine_partitions.rst>`_
   * - S7
     - ``lpm_group_eco``, the ECO on S7's group
     - ECO layout (0 moved, 107 added) and full sign-off, SIGNOFF PASS (29 checks)
     - +10.0
     - 0
     - +9.8 (FF)
     - 
     - 0 router, LVS passes, 0 DRC (sampled); port skew 29.2 ps, frozen items unchanged
     - 28,529
     - `S7: the partitions rebuilt on a new machine <s7_new_machine_partitions.rst>`_
   * - L2
     - ``lpm_group``, a copy of S7's group
     - touch-up with SRAM feed buffers to SLVT, finished; clock report passes (earliest register +2.8 ps); partial sign-off
     - +9.3
     - 0
     - +9.8 (FF)
     - 
     - 0 router; port skew 29.3 ps, clock slew 32.6 ps
     - not recorded
     - `SRAM feed buffers to SLVT in the group's route touch-up <l2_sram_feed_vt.rst>`_
