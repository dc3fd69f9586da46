run,date,level,stage reached,WNS (ps),TNS (ps),hold (ps),overflow,DRC count,area (um2),cells,timing session
001_first_synthesis,2026-12-19,rxe_slice,synthesis,,,,,,3636,30093,
001_first_synthesis,2026-12-19,rxe_top,synthesis,,,,,,8178,51183,
002_slice_scan_enable,2026-12-19,rxe_slice,placement,91.4,0.0,-10.7,,,3887,29006,SS and FF together
003_slice_place,2026-12-19,rxe_slice,placement,86.9,0.0,-10.5,,,3935,29271,SS and FF together
004_top_slice_clock_model,2026-12-19,rxe_top,placement,-2127.9,-2936323.2,-2383.4,,,10083,56385,SS and FF together
005_slice_place_rtl,2026-12-19,rxe_slice,placement,123.3,0.0,-6.8,,,4006,29850,SS and FF together
006_top_global_placement,2026-12-20,rxe_top,placement,-211.2,-427377.6,-12.9,,,9886,54715,SS and FF together
007_top_place,2026-12-20,rxe_top,placement,-56.2,-1596.4,-13.5,,,9809,54462,SS and FF together
007_top_place,2026-12-20,rxe_top,placement,7.1,0.0,-11.1,,,9810,54394,SS and FF together
007_top_place,2026-12-20,rxe_slice,placement,131.8,0.0,-6.6,,,4033,30168,SS and FF together
008_top_enables,2026-12-20,rxe_top,placement,-86.6,-72592.3,-17.6,,,12609,83085,SS and FF together
008_top_enables,2026-12-20,rxe_slice,placement,131.8,0.0,-6.6,,,4033,30168,SS and FF together
009_top_paths,2026-12-20,rxe_top,placement,16.7,0.0,-10.1,,,9711,53233,SS and FF together
009_top_paths,2026-12-20,rxe_top,placement,11.4,0.0,-10.6,,,9324,46453,SS and FF together
009_top_paths,2026-12-20,rxe_top,placement,10.3,0.0,-7.0,,,9388,46971,SS and FF together
010_slice_route,2026-12-20,rxe_slice,clock tree,113.3,0.0,9.4,,,4373,33210,SS and FF together
010_slice_route,2026-12-20,rxe_slice,global route,91.8,0.0,11.6,0,,4390,33437,SS and FF together
010_slice_route,2026-12-20,rxe_slice,detailed route,79.3,0.0,6.8,0,0,4390,33437,SS and FF together
010_slice_route,2026-12-20,rxe_slice,sign-off,79.1,0.0,9.1,0,0,4390,33440,one corner a session (sign-off)
012_top_clock_tree,2026-12-20,rxe_top,clock tree (not repaired),-553.5,,,,,,,SS and FF together
011_done_status,2026-12-20,rxe_top,placement,11.1,0.0,-14.3,,,9358,47474,SS and FF together
013_gate_enables,2026-12-20,rxe_top,placement,20.3,0.0,-9.2,,,9368,47001,SS and FF together
013_gate_enables,2026-12-20,rxe_top,clock tree (not repaired),-387.3,,-256.6,,,,,SS and FF together
013_gate_enables,2026-12-20,rxe_top,placement,11.3,0.0,-9.1,,,9306,46712,SS and FF together
013_gate_enables,2026-12-20,rxe_top,clock tree (not repaired),-593.4,-3060.0,-224.3,,,,,SS and FF together
014_slice_rebuild,2026-12-20,rxe_slice,sign-off,91.1,0.0,9.1,0,0,4391,33442,one corner a session (sign-off)
015_top_tree_and_route,2026-12-20,rxe_top,placement (trial),12.0,,,,,,46693,SS and FF together
015_top_tree_and_route,2026-12-20,rxe_top,global route (trial),-51.7,,,0,,,,"SS and FF together, clk_core to clk_cfg hold left out"
016_first_full_pass,2026-12-20,rxe_slice,placement,137.9,0.0,-6.7,,,4031,30151,SS and FF together
016_first_full_pass,2026-12-20,rxe_slice,clock tree,123.9,0.0,9.3,,,4372,33199,SS and FF together
016_first_full_pass,2026-12-20,rxe_slice,global route,108.1,0.0,12.0,0,,4386,33390,SS and FF together
016_first_full_pass,2026-12-20,rxe_slice,detailed route,116.4,0.0,4.3,0,,4386,33390,SS and FF together
016_first_full_pass,2026-12-20,rxe_slice,sign-off,116.5,0.0,9.1,0,0,4386,33391,one corner a session (sign-off)
016_first_full_pass,2026-12-20,rxe_top,placement,15.9,0.0,7.4,,,9376,47424,"SS and FF together, clk_core to clk_cfg hold left out"
016_first_full_pass,2026-12-20,rxe_top,clock tree,-78.2,-3460.1,5.3,,,10754,58634,"SS and FF together, clk_core to clk_cfg hold left out"
016_first_full_pass,2026-12-20,rxe_top,global route,-74.6,-3994.7,-18.6,0,,11030,62326,"SS and FF together, clk_core to clk_cfg hold left out"
016_first_full_pass,2026-12-20,rxe_top,global route,-55.1,-2419.3,-37.5,0,,10838,59691,"SS and FF together, clk_core to clk_cfg hold left out"
017_write_channel_timing,2026-12-21,rxe_top,"placement (e2701bb, b28d806)",26.9,0.0,8.0,,,9325,46603,"SS and FF together, clk_core to clk_cfg hold left out"
017_write_channel_timing,2026-12-21,rxe_top,"clock tree (e2701bb, b28d806)",-46.1,-715.0,6.7,,,10580,56061,"SS and FF together, clk_core to clk_cfg hold left out"
017_write_channel_timing,2026-12-21,rxe_top,"global route (e2701bb, b28d806)",-52.9,-1081.8,-7.5,0,,10638,56828,"SS and FF together, clk_core to clk_cfg hold left out"
017_write_channel_timing,2026-12-21,rxe_top,"clock tree (e2701bb, c045849)",-22.0,-101.2,6.7,,,10542,55844,"SS and FF together, clk_core to clk_cfg hold left out"
017_write_channel_timing,2026-12-21,rxe_top,"global route (e2701bb, c045849)",-45.8,-790.8,-9.6,0,,10605,56659,"SS and FF together, clk_core to clk_cfg hold left out"
017_write_channel_timing,2026-12-21,rxe_top,"detailed route (e2701bb, b28d806 through 0773f3c; first pass, stopped in the second)",,,,,28556,,,
017_write_channel_timing,2026-12-21,rxe_top,"placement (39710f4, c045849)",39.4,0.0,9.3,,,9327,46681,"SS and FF together, clk_core to clk_cfg hold left out"
017_write_channel_timing,2026-12-21,rxe_top,"clock tree (39710f4, c045849)",9.4,0.0,5.7,,,10473,55152,"SS and FF together, clk_core to clk_cfg hold left out"
017_write_channel_timing,2026-12-21,rxe_top,"global route (39710f4, c045849)",14.5,0.0,-22.1,0,,10537,55986,"SS and FF together, clk_core to clk_cfg hold left out"
018_first_top_signoff,2026-12-21,rxe_top,"detailed route, one pass (39710f4, c045849; checkout c727d8f)",3.6,0.0,-44.5,,30201,10537,55986,"SS and FF together, clk_core to clk_cfg hold left out"
018_first_top_signoff,2026-12-21,rxe_top,"final, GDS and views (39710f4, c045849; 4b04ba6)",5.4,0.0,-44.5,,,10537,55986,"SS and FF together, clk_core to clk_cfg hold left out"
018_first_top_signoff,2026-12-21,rxe_top,"sign-off of the final database, in three partial runs",-2.3,,-119.2,,,10537,55986,one corner a session (sign-off)
018_first_top_signoff,2026-12-21,rxe_top,"placement (39710f4, trial: density 0.55, one free site)",16.5,0.0,7.0,,,9338,46873,"SS and FF together, clk_core to clk_cfg hold left out"
018_first_top_signoff,2026-12-21,rxe_top,"clock tree (39710f4, trial with 13243a5)",5.9,0.0,8.2,,,10523,55693,"SS and FF together, clk_core to clk_cfg hold left out"
018_first_top_signoff,2026-12-21,rxe_top,"global route (39710f4, trial with layer adjustments)",13.2,0.0,-8.3,0,,10600,56687,"SS and FF together, clk_core to clk_cfg hold left out"
018_first_top_signoff,2026-12-21,rxe_top,"placement (checkout e17dbbf, slice of run 016 held)",19.1,0.0,7.0,,,9435,47836,"SS and FF together, clk_core to clk_cfg hold left out"
018_first_top_signoff,2026-12-21,rxe_top,"detailed route, one pass (39710f4, trial with 13243a5 and 99039d1 settings)",,,,,24237,10600,56687,
018_first_top_signoff,2026-12-21,rxe_top,"clock tree (checkout e17dbbf, slice of run 016 held)",0.6,0.0,5.7,,,10621,56732,"SS and FF together, clk_core to clk_cfg hold left out"
019_current_sources,2026-12-21,rxe_slice,"placement (3d38735; RTL 9bfa8b2, synthesis 816df67)",120.8,0.0,,,,,,SS and FF together
019_current_sources,2026-12-21,rxe_slice,"final, GDS and views, sign-off PASS at 3c6c3db",95.0,0.0,8.6,,0,4421,33665,SS and FF together; sign-off read the same
019_current_sources,2026-12-21,rxe_top,placement (3d38735),13.7,,,,,,47836,"SS and FF together, clk_core to clk_cfg hold left out"
019_current_sources,2026-12-21,rxe_top,clock tree (2aa4f87),6.8,,4.6,,,,56018,"SS and FF together, clk_core to clk_cfg hold left out"
019_current_sources,2026-12-21,rxe_top,global route (2aa4f87),16.4,,-5.7,0,,,57119,"SS and FF together, clk_core to clk_cfg hold left out"
019_current_sources,2026-12-21,rxe_top,"detailed route, one pass, stopped at 90% by a machine stop",,,,,18830,,57119,
020_clean_signoff,2026-12-21,rxe_slice,"placement (make signoff, clone of 180c328)",120.8,0.0,-6.8,,,4063,30327,SS and FF together
020_clean_signoff,2026-12-21,rxe_slice,clock tree,94.8,0.0,9.4,,,4405,33445,SS and FF together
020_clean_signoff,2026-12-21,rxe_slice,global route,71.5,0.0,12.0,0,,4421,33665,SS and FF together
020_clean_signoff,2026-12-21,rxe_slice,"final, GDS and views; SIGNOFF PASS",95.0,0.0,8.6,,0,4421,33665,SS and FF together; sign-off read the same
020_clean_signoff,2026-12-21,rxe_top,"placement (make signoff, clone of 180c328)",13.7,0.0,7.0,,,9424,47836,"SS and FF together, clk_core to clk_cfg hold left out"
020_clean_signoff,2026-12-21,rxe_top,clock tree,6.8,0.0,4.6,,,10562,56018,"SS and FF together, clk_core to clk_cfg hold left out"
020_clean_signoff,2026-12-21,rxe_top,global route,16.4,0.0,-5.7,0,,10647,57119,"SS and FF together, clk_core to clk_cfg hold left out"
020_clean_signoff,2026-12-21,rxe_top,"detailed route, one pass, no repair",34.5,0.0,-12.5,,26934,10647,57119,"SS and FF together, clk_core to clk_cfg hold left out"
020_clean_signoff,2026-12-21,rxe_top,sign-off of the final database (SIGNOFF FAIL),19.7,0.0,-212.1,,1814,10647,57119,one corner a session (sign-off)
021_change_a_throughput,2026-12-21,rxe_slice,"synthesis (RTL of e889030 with the skid level and the carried respin flops)",,,,,,3815,31531,
021_change_a_throughput,2026-12-21,rxe_slice,"placement (RTL of e889030 with the skid level and the carried respin flops)",69.1,0.0,-6.7,,,4074,30483,SS and FF together
022_top_flow_trial,2026-12-21,rxe_top,placement (routability-driven),13.5,0.0,8.4,,,9478,48210,SS and FF together (ideal clocks)
022_top_flow_trial,2026-12-21,rxe_top,clock tree and SS hold repair,-20.5,-27.9,-7.0,,,10656,56655,one corner a session (SS)
022_top_flow_trial,2026-12-21,rxe_top,"hold repair at FF, shift SS and FF",,,10.0,,,,,one corner a session
022_top_flow_trial,2026-12-21,rxe_top,global route,20.0,0.0,-6.6,0,,11031,61626,one corner a session (SS)
022_top_flow_trial,2026-12-22,rxe_top,"detailed route, first pass (stopped in the second)",,,,,28215,11031,61626,
023_respin_base,2026-12-21,rxe_slice,placement,105.1,0.0,-6.8,,,4073,30471,SS and FF together
023_respin_base,2026-12-21,rxe_slice,clock tree,84.1,0.0,9.1,,,4414,33552,SS and FF together (no generated clock)
023_respin_base,2026-12-21,rxe_slice,global route,61.4,0.0,11.6,0,,4427,33723,SS and FF together (no generated clock)
023_respin_base,2026-12-22,rxe_slice,detailed route,98.3,0.0,7.2,,0,4427,33723,SS and FF together (no generated clock)
023_respin_base,2026-12-21,rxe_top,placement (routability-driven),8.2,0.0,-8.0,,,9472,48316,SS and FF together (ideal clocks)
023_respin_base,2026-12-22,rxe_top,clock tree and SS hold repair,8.8,0.0,-0.2,,,10610,56204,one corner a session (SS)
023_respin_base,2026-12-22,rxe_top,"global route, stopped at legalization after repair (27 cells unplaced)",-22.9,,,0,,,,one corner a session (SS)
023_respin_base,2026-12-22,rxe_slice,"repair after routing, final and GDS",98.2,0.0,8.5,,,4427,33726,SS and FF together (no generated clock)
024_slice_signoff_top_route,2026-12-22,rxe_slice,"sign-off, SIGNOFF PASS (39bc021)",98.2,0.0,8.5,,0,4427,33726,sign-off (one corner at a time)
024_slice_signoff_top_route,2026-12-22,rxe_top,clock tree and SS hold repair,7.2,0.0,-0.2,,,10612,56229,one corner a session (SS)
024_slice_signoff_top_route,2026-12-22,rxe_top,global route after hold repair at FF and in shift,31.6,0.0,-3.6,0,,10940,60646,one corner a session (SS)
024_slice_signoff_top_route,2026-12-22,rxe_top,"detailed route, first pass (26,245 violations)",,,,,26245,,,
024_slice_signoff_top_route,2026-12-22,rxe_slice_a1,"ECO of change A and sign-off, SIGNOFF PASS (45bdf66)",98.3,0.0,8.5,,0,4427,33726,sign-off (one corner at a time)
025_new_machine_top_route,2026-12-22,rxe_slice,"rebuilt from an empty build folder and signed off, SIGNOFF PASS (6125ebc)",83.5,0.0,8.3,,0,4430,33783,sign-off (one corner at a time)
025_new_machine_top_route,2026-12-22,rxe_top,tree (SS session),6.8,0.0,-0.4,,,10640,56637,one corner a session (SS)
025_new_machine_top_route,2026-12-22,rxe_top,global route after hold repair at FF and in shift,32.5,0.0,-2.4,0,,10994,61416,one corner a session (SS)
025_new_machine_top_route,2026-12-22,rxe_top,"detailed route, sixth pass (10 violations), still running",,,,,10,,,
026_banks_side_by_side,2026-12-22,rxe_slice,"rebuilt from an empty build folder and signed off, SIGNOFF PASS (28937d6)",83.5,0.0,8.3,,0,4430,33783,sign-off (one corner at a time)
026_banks_side_by_side,2026-12-22,rxe_top,"placement, banks side by side (f8504b2)",46.4,0.0,30.0,,,9376,47442,one corner a session (SS)
026_banks_side_by_side,2026-12-22,rxe_top,tree (SS session),10.4,0.0,3.5,,,10401,53971,one corner a session (SS)
026_banks_side_by_side,2026-12-22,rxe_top,global route after hold repair at FF and in shift,28.9,0.0,-3.4,0,,10642,57223,one corner a session (SS)
026_banks_side_by_side,2026-12-22,rxe_top,"detailed route, no violations after nine passes",34.7,0.0,-14.7,,0,10642,57223,one corner a session (SS)
026_banks_side_by_side,2026-12-22,rxe_top,"global route with the tree of a548b17 (trial at 4 threads, not routed)",36.4,0.0,-0.1,0,,10670,57288,one corner a session (SS)
026_banks_side_by_side,2026-12-23,rxe_slice_a1,"ECO of change A and sign-off, SIGNOFF PASS (87aa148)",84.0,0.0,8.3,,0,4430,33783,sign-off (one corner at a time)
027_top_routed_with_tree,2026-12-23,rxe_slice,"repair after routing, final, GDS, views and sign-off, SIGNOFF PASS (e977e2b)",84.0,0.0,8.3,,0,4430,33783,sign-off (one corner at a time)
027_top_routed_with_tree,2026-12-23,rxe_top,tree (SS session),11.9,0.0,-0.2,,,10458,54459,one corner a session (SS)
027_top_routed_with_tree,2026-12-23,rxe_top,global route after hold repair at FF and in shift,30.9,0.0,13.6,0,,10689,57568,one corner a session (SS)
027_top_routed_with_tree,2026-12-23,rxe_top,"detailed route, no violations after eight passes",22.7,0.0,5.1,,0,10689,57568,one corner a session (SS)
027_top_routed_with_tree,2026-12-23,rxe_slice_a1,"ECO of change A and sign-off, SIGNOFF PASS (6ec3a1b)",84.7,0.0,8.3,,0,4430,33783,sign-off (one corner at a time)
028_one_route,2026-12-23,rxe_top,global route after the sessions on global route parasitics (b797934),28.7,0.0,18.6,0,,10994,61205,one corner a session (SS)
028_one_route,2026-12-23,rxe_top,"detailed route, no violations after seven passes (b797934)",12.7,0.0,-4.4,,0,10994,61205,one corner a session (SS)
028_one_route,2026-12-23,rxe_top,"threshold swaps after the route (99c9216); FF hold -4.3 ps at 2 endpoints",12.7,0.0,7.2,,0,10994,61205,one corner a session (SS)
029_rtl_fixes_rebuild,2026-12-24,rxe_slice,"repair after routing, no violations (4008946)",36.8,0.0,8.2,,0,4424,33659,sign-off's corners one at a time (SS; hold FF)
029_rtl_fixes_rebuild,2026-12-24,rxe_top,global route after the sessions on global route parasitics (4008946),22.6,0.0,25.3,0,,10707,59065,one corner a session (SS)
030_far_leaf_margin_route,2026-12-24,rxe_slice,"repair after routing, no violations (6bf701c)",36.8,0.0,8.2,,0,4424,33659,sign-off's corners one at a time (SS; hold FF)
030_far_leaf_margin_route,2026-12-24,rxe_top,global route with far-leaf hold margin (6bf701c); detailed route not ended,23.2,0.0,23.4,0,,10715,59159,one corner a session (SS)
031_late_events_and_slew_views,2026-12-24,rxe_slice,"repair after routing, no violations (df23d20)",26.8,0.0,8.7,,0,4375,33381,sign-off's corners one at a time (SS; hold FF)
031_late_events_and_slew_views,2026-12-24,rxe_top,global route after the sessions on global route parasitics (998cf0f),-1.3,-1.3,28.7,0,,11349,59913,one corner a session (SS)
032_top_route_and_timing_eco,2026-12-25,rxe_top,"detailed route, no violations, and swaps (998cf0f)",-35.5,-83.8,-22.2,,0,11349,59913,"one corner a session (SS; hold FF)"
033_short_pdu_gap_rebuild,2026-12-25,rxe_slice,"repair after routing, no violations (b9589b7)",23.2,0.0,8.4,,0,4385,33427,sign-off's corners one at a time (SS; hold FF)
033_short_pdu_gap_rebuild,2026-12-25,rxe_top,global route after the sessions on global route parasitics (b9589b7),-0.9,-0.9,20.2,0,,11403,60441,one corner a session (SS)
033_short_pdu_gap_rebuild,2026-12-25,rxe_top,"detailed route stopped after three passes (b9589b7), 2,820 markers",-29.2,-41.1,5.1,,2820,11403,60441,one corner a session (SS)
034_payload_budget_and_open_lookups,2026-12-26,rxe_slice,"repair after routing, no violations (fc7d49a)",27.5,0.0,9.5,,0,4389,33502,sign-off's corners one at a time (SS; hold FF)
034_payload_budget_and_open_lookups,2026-12-26,rxe_top,global route after the sessions on global route parasitics (22a1014),-28.1,-41.5,17.7,0,,11308,59815,one corner a session (SS)
