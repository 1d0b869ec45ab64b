run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
partition_place_constraints first,partition,place,-290.6,-459310.6,,,,
partition_place_constraints fixed,partition,place,-86.9,-176.3,18.3,1412,,2086.2
partition_place_congestion pin strip,partition,place,-115.0,-216.7,18.4,734,,2039.6
partition_place_congestion routability,partition,place,-118.5,-235.4,18.4,761,,2042.9
partition_place_congestion south M5,partition,place,-96.1,-187.5,18.0,2474,,2051.5
partition_place_timing kept,partition,place,-115.0,-216.7,18.4,734,,2039.6
partition_place_timing reset register,partition,place,26.1,0.0,18.3,655,,2038.5
partition_place_ci clean build,partition,place,36.1,0.0,,,,2049.2
top_pdn_01 lumped PHY,top,pdn,,,,,,
top_pdn_01 spread PHY,top,pdn,,,,,,
top_place_01 hub region,top,floorplan,,,,,,
top_place_01 legalize,top,global_place,-10258.9,-15151058.0,,,,
top_place_01 third,top,place,-250.1,-24516.1,-111.8,,,8246
top_place_02 first,top,global_place,-10257.6,-14955012.0,,,,
top_place_02 second,top,place,-88.8,-3910.9,-111.8,,,9086
top_place_03 repair after legalization,top,place,-27.1,-111.9,-111.8,,,
scan partition placed,partition,stitch,,,,,,
scan top placed copy,top,stitch,,,,,,
scan top flow placement,top,stitch,,,,,,
scan top stitch stage,top,stitch,,,,,,
top_pdn_02 first grid at sign-off resistances,top,pdn,,,,,,
top_pdn_02 bump plan,top,pdn,,,,,,
scan partition routed,partition,scan_shift,,,,,,
partition_route SRAMs on leaf nets,partition,cts,18.9,0.0,-106.3,,,
partition_route twin one level up,partition,cts,1.9,0.0,-9.3,,,2506.3
partition_route twin two levels up,partition,cts,2.5,0.0,2.9,,,2452.6
partition_route reserve 15%,partition,global_route,,,,3,,
partition_route reserve 10%,partition,global_route,0.1,0.0,1.2,0,,2467.4
partition_route detailed route,partition,route,-25.2,-522.7,-2.4,0,0,2467.4
partition_route full sign-off,partition,signoff,-25.2,-527.0,3.4,0,0,2431.8
top_route placement with scan flops,top,place,-124.2,-39117.7,,,,10012
top_route first clock tree,top,cts,-251.4,-55227.6,-7.6,,,11425
partition_route second pass,partition,route,12.6,0.0,0.3,0,0,2465.2
partition_route second pass sign-off,partition,signoff,12.6,0.0,0.6,0,0,2429.6
top_route first global route,top,global_route,,,,316344,,
partition_route slew ECO sign-off,partition,signoff,14.1,0.0,0.7,0,0,2431.2
top_route_02 tree middle on hub mean,top,cts,-135.5,-65768.4,-6.9,,,11403
top_route_02 tree 60 ps lead,top,cts,-166.0,-54057.7,-8.1,,,11043
top_route_02 global route,top,global_route,-322.3,-182260.8,-37.5,11618,,
top_route_02 detailed route round 2,top,detailed_route,,,,,131471,
top_route_03 placement,top,place,-80.4,,,,,
top_route_03 tree,top,cts,-186.1,-1013.9,4.9,,,
top_route_03 global route,top,global_route,-163.3,-27235.4,-16.2,1,,
top_route_03 detailed route round 4,top,detailed_route,,,,,603,
top_route_03 final,top,final,-139.1,-1555.4,-41.9,1,603,
top_route_04 global route after slew repair,top,global_route,-159.2,-25429.0,-16.2,,,
top_route_04 detailed route round 20,top,detailed_route,,,,,1,
top_route_04 final,top,final,-124.9,-1590.8,-40.1,1,1,
top_cts_05 trial 6 tree,top,cts,-192.8,-1315.1,4.9,,,
top_cts_05 trial 7 tree (hold margin 15),top,cts,-192.8,-1315.1,-47.0,,,
top_cts_05 baseline global route (probe),top,global_route,-163.3,,-16.2,1,,
top_cts_05 trial 6 global route (probe),top,global_route,-144.7,,-13.1,0,,
top_route_04 sign-off run sb_full,top,signoff,-118.2,-35740.0,-30.6,,1,
top_route_05 partition clean rebuild,partition,final,14.1,0.0,0.7,,0,
top_route_05 tree,top,cts,-192.8,-1315.1,5.0,,,
top_route_05 global route,top,global_route,-144.7,-31757.1,-13.1,0,,
top_route_05 detailed route round 20,top,detailed_route,,,,,6,
top_route_05 final,top,final,-171.2,-1413.9,-49.7,0,6,
top_route_05 flat func SS,top,signoff,-162.0,-46455.0,-41.3,,,
top_route_05 sign-off run sb_fifth (--only),top,signoff,-162.0,-54280.0,-12.3,,,
top_grant_trial place (branch grant-pop),top,place,-657.5,-419901.3,,,,
top_grant_trial hold ECO on the fifth pass round 8,top,eco,,,-22.4,,1097,
top_signoff_05 sign-off run sb_full,top,signoff,-162.0,-54280.0,-12.3,,6,
top_grant_trial place, region released (branch grant-pop),top,place,-79.9,-132.9,-105.4,,,
top_grant_trial tree (branch grant-pop),top,cts,-183.7,-1075.7,2.3,,,
top_grant_trial global route (branch grant-pop),top,global_route,-184.7,-15514.0,-5.5,2,,
top_grant_trial global route after slew repair (branch grant-pop),top,global_route,-184.7,-14139.8,-5.5,2,,
top_grant_trial routed with select copies (branch grant-pop),top,route,-193.7,-15218.2,-4.3,2,0,
top_grant_trial sign-off slack run sb_branch_slack (branch grant-pop),top,signoff,-174.4,-11370.0,-7.7,,,
top_fill trial on the fifth pass's routed database,top,signoff,,,,,6,
make_signoff fourth run from commit 0c2e648 (clean checkout),top,signoff,-162.0,-54280.0,-12.3,,6,
top_final_report final stage on the fourth make signoff run's routed top (names plain and mode func),top,final,-162.0,-54250.7,-12.3,,,
flat_timing_shift flat shift SS with scan_en held,top,signoff,6327.7,0.0,-41.3,,,
partition_frozen channel_frozen2 sign-off (SRAM twins by timing),partition,signoff,13.9,,1.6,,0,2450.9
partition_frozen channel_combined_rec sign-off (link hold budget),partition,signoff,36.2,0.0,5.7,,0,2386.4
top_clock_frozen tree run 4 (placement parasitics),top,cts,-98.0,-387.5,8.8,,,
top_clock_frozen tree run 4 global route before repair,top,global_route,-177.8,-24867.3,2.2,0,,
top_clock_frozen tree run 4 global route after slew repair,top,global_route,-164.3,-23274.2,-11.4,0,,
top_clock_frozen trial tree run on the link-budget partition (latency set by hand),top,cts,-94.5,-320.3,8.0,,,
partition_frozen channel_clock_rec sign-off (clock spread bound),partition,signoff,18.9,0.0,4.4,,0,2422.8
top_route_frozen sb_full (timing and routing only),top,signoff,-122.6,-8475.0,-5.6,2,7,
top_reset_copies tree stage (mesh hold margin 30 ps),top,cts,0.6,0.0,16.0,,,
top_reset_copies global route before setup repair,top,global_route,-98.9,-6290.5,-17.0,0,,
top_reset_copies global route after setup repair,top,global_route,-14.3,-57.6,-17.3,0,,
top_reset_copies sb_full (whole sign-off),top,signoff,-57.2,-159.0,-15.1,0,0,
partition_frozen channel_reset_rec sign-off at the reset copies' RTL,partition,signoff,18.9,0.0,4.4,,0,2422.8
top_reset_copies ECO before routing (flow mode, own extraction),top,eco,0.9,,,,,
top_eco_phy_clock ECO after repair (flow mode; own extraction before routing),top,eco,5.1,0.0,3.2,,0,
top_eco_phy_clock ECO final stage (func),top,final,-0.6,-0.6,3.2,,0,
top_eco_phy_clock threshold swap final stage (func),top,final,5.3,0.0,3.2,,0,
top_eco_phy_clock sb_full sign-off of the threshold swap,top,signoff,5.3,0.0,3.2,0,0,
top_eco_phy_clock flat func SS of the threshold swap,top,flat,-60.4,-644.7,15.7,,,
top_eco_phy_clock flat swaps final stage (func),top,final,8.9,0.0,3.2,,0,
top_eco_phy_clock flat func SS after the flat swaps (sb_flat),top,flat,6.0,0.0,15.7,,,
top_eco_phy_clock sb_flat sign-off (whole top),top,signoff,8.9,0.0,3.2,0,0,
partition_budgets budgets alone,partition,place,-216.7,-6521.6,,,,
partition_budgets final build (tree),partition,cts,-45.2,-855.4,,,,
partition_budgets channel_full sign-off,partition,signoff,-55.8,-1844.0,8.6,,0,2378.8
partition_late_inputs committed scripts,partition,place,-65.0,-1304.0,,,,
partition_late_inputs A,partition,groute,-74.7,-7018.6,3.9,0,,
partition_late_inputs B,partition,cts,-33.4,-522.0,6.5,,,
partition_late_inputs C,partition,cts,-3.4,-16.5,7.0,,,
partition_late_inputs D,partition,cts,-18.6,-421.9,3.9,,,
partition_late_inputs E,partition,groute,-29.9,-235.8,6.1,0,,2385.9
partition_late_inputs F,partition,groute,-29.2,-242.2,7.1,0,,
top_flat_budgets global route after repair (estimated),top,groute,1.5,0.0,5.5,0,,
top_flat_budgets ECO after repair (own extraction before routing),top,eco,5.4,0.0,4.6,,165,
top_flat_budgets route repair after the ECO,top,eco_fix,,,,,0,
top_flat_budgets threshold swap final stage (func),top,final,7.7,0.0,4.4,,0,
top_flat_budgets flat func SS on sb_full and channel_full,top,flat,-4.9,-38.9,18.2,,,
top_flat_budgets sb_full sign-off (whole top),top,signoff,7.7,0.0,4.4,0,0,
make_signoff sixth run at commit d3bd768 channel_full,partition,signoff,-55.1,-1688.0,8.2,,0,2362.7
make_signoff sixth run at commit d3bd768 sb_full,top,signoff,15.5,0.0,2.4,0,0,11727.8
make_signoff sixth run flat func SS on sb_full and channel_full,top,flat,-11.5,-124.7,16.6,,,
make_signoff seventh run at commit 65731b5 channel_full,partition,signoff,-55.1,-1688.0,8.2,,0,2362.7
make_signoff seventh run at commit 65731b5 sb_full,top,signoff,15.5,0.0,3.0,0,0,11727.8
make_signoff seventh run flat func SS on sb_full and channel_full,top,flat,-11.5,-124.7,17.3,,,
