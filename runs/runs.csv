run,level,stage,setup_worst_ns,tns_ns,hold_worst_ff_ns,overflow,drc,area_um2,cells,commit
hase_lane_layout_01_memory_grid,hase_lane,pdn,-,-,-,-,-,-,-,before 46d719d
hase_lane_layout_02_memory_rows,hase_lane,place_detail,-,0.000,-,-,-,3802,11725,before 46d719d
hase_lane_layout_03_first_scan_placement,hase_lane,place_global,0.2198,0.000,-,-,-,3848,12155,before 46d719d
hase_lane_layout_03_first_scan_placement,hase_lane,place_detail,0.2133,0.000,-,-,-,3848,12155,before 46d719d
hase_lane_layout_04_abstract_views,hase_lane,place_detail,0.2447,0.000,-,-,-,3844,12173,before 46d719d
hase_gbx_layout_01_floorplan_grid,hase_gbx,pdn,-,-,-,-,-,-,-,before 46d719d
hase_gbx_layout_02_first_placement,hase_gbx,place_global,-,-0.053,-,-,-,37726,35817,before 46d719d
hase_gbx_layout_02_first_placement,hase_gbx,place_detail,-0.0188,-0.035,-,-,-,37726,35817,before 46d719d
hase_gbx_layout_03_scan_outputs,hase_gbx,place_global,-0.0060,-0.006,-,-,-,37736,35419,before 46d719d
hase_gbx_layout_03_scan_outputs,hase_gbx,place_detail,0.0100,0.000,-,-,-,37736,35419,before 46d719d
hase_gbx_layout_04_synthesis_of_record,hase_gbx,place_global,0.0282,0.000,-,-,-,37672,35005,before 46d719d
hase_gbx_layout_04_synthesis_of_record,hase_gbx,place_detail,0.0339,0.000,-,-,-,37672,35005,before 46d719d
hase_lane_layout_05_stage_depth,hase_lane,place_global,-,0.000,-,-,-,4066,13260,c98c933
hase_lane_layout_05_stage_depth,hase_lane,place_detail,0.2618,0.000,-,-,-,4066,13260,c98c933
hase_gbx_layout_05_stage_depth,hase_gbx,place_detail,0.1710,0.000,-,-,-,39201,35624,043ba91
hase_lane_layout_06_clock_tree_and_routing,hase_lane,cts,0.1342,0.000,0.0150,-,-,4233,15037,09fba6b
hase_lane_layout_06_clock_tree_and_routing,hase_lane,route_global,0.2031,0.000,0.0149,0,-,4262,15352,09fba6b
hase_lane_layout_06_clock_tree_and_routing,hase_lane,route_detail,0.2074,0.000,0.0115,0,0,4262,15352,09fba6b
hase_lane_layout_06_clock_tree_and_routing,hase_lane,final,0.2074,0.000,0.0115,0,0,4262,15352,09fba6b
hase_lane_layout_07_first_signoff,hase_lane,cts,-,0.000,-,-,-,4229,14920,09fba6b
hase_lane_layout_07_first_signoff,hase_lane,route_global,-,0.000,-,0,-,4247,15133,09fba6b
hase_lane_layout_07_first_signoff,hase_lane,route_detail,-,0.000,-,0,0,4247,15133,09fba6b
hase_lane_layout_07_first_signoff,hase_lane,final,-,0.000,-,0,0,4247,15133,09fba6b
hase_lane_layout_08_signoff_of_record,hase_lane,cts,0.1722,0.000,0.0150,-,-,4225,14921,09fba6b
hase_lane_layout_08_signoff_of_record,hase_lane,route_global,0.2439,0.000,0.0134,0,-,4245,15081,09fba6b
hase_lane_layout_08_signoff_of_record,hase_lane,route_detail,0.2689,0.000,0.0127,0,0,4245,15081,09fba6b
hase_lane_layout_08_signoff_of_record,hase_lane,final,0.2689,0.000,0.0127,0,0,4245,15081,09fba6b
hase_gbx_layout_06_clock_tree_to_gds,hase_gbx,cts,0.1245,0.000,0.0150,-,-,39536,39769,9207d88
hase_gbx_layout_06_clock_tree_to_gds,hase_gbx,route_global,0.0926,0.000,0.0141,0,-,39970,45131,9207d88
hase_gbx_layout_06_clock_tree_to_gds,hase_gbx,route_detail,0.1058,0.000,0.0113,0,0,39970,45131,9207d88
hase_gbx_layout_06_clock_tree_to_gds,hase_gbx,final,0.1058,0.000,0.0113,0,0,39970,45131,9207d88
hase_gbx_layout_07_supply_mesh,hase_gbx,cts,-0.265,-1.051,0.0150,-,-,39551,39387,9207d88
hase_gbx_layout_07_supply_mesh,hase_gbx,route_global,-0.269,-1.058,0.0150,0,-,39732,41470,9207d88
hase_gbx_layout_07_supply_mesh,hase_gbx,route_detail,-0.273,-1.060,0.0120,0,0,39732,41470,9207d88
hase_gbx_layout_07_supply_mesh,hase_gbx,final,-0.273,-1.060,0.0120,0,0,39732,41470,9207d88
hase_gbx_layout_08_reset_crossing,hase_gbx,final,-,0.000,-,0,0,39746,42941,9cb0108
hase_lane_signoff_09_pass,hase_lane,signoff,0.2748,0.000,0.0111,0,0,4245,15081,4351c32
hase_gbx_signoff_09_open,hase_gbx,signoff,0.1227,0.000,0.0092,0,0,39746,42941,5cffecc
hase_gbx_layout_10_bump_plan,hase_gbx,cts,-,0.000,-,-,-,39442,39449,a848558
hase_gbx_layout_10_bump_plan,hase_gbx,route_global,-,0.000,-,0,-,39651,42120,a848558
hase_gbx_layout_10_bump_plan,hase_gbx,route_detail,-,0.000,-,0,0,39651,42120,a848558
hase_gbx_layout_10_bump_plan,hase_gbx,final,0.1201,0.000,0.0131,0,0,39651,42120,a848558
hase_lane_signoff_10_frozen_rtl,hase_lane,cts,-,0.000,-,-,-,4216,14667,48eda5a
hase_lane_signoff_10_frozen_rtl,hase_lane,route_global,-,0.000,-,0,-,4227,14760,48eda5a
hase_lane_signoff_10_frozen_rtl,hase_lane,route_detail,-,0.000,-,0,0,4227,14760,48eda5a
hase_lane_signoff_10_frozen_rtl,hase_lane,final,-,0.000,-,0,0,4227,14760,48eda5a
hase_lane_signoff_10_frozen_rtl,hase_lane,signoff,0.2857,0.000,0.0097,0,0,4227,14760,95e1118
hase_gbx_signoff_11_pass,hase_gbx,signoff,0.1251,0.000,0.0118,0,0,39651,42120,4183e0b
hase_gbx_signoff_14_virus_hot_spots,hase_lane,signoff,0.2857,0.000,0.0097,0,0,4227,14760,cbfc8b6
hase_gbx_signoff_14_virus_hot_spots,hase_gbx,signoff,0.1251,0.000,0.0118,0,0,39651,42120,cbfc8b6
hase_gbx_signoff_14_virus_hot_spots,hase_lane,signoff trial A,0.1338,0.000,0.0119,0,0,-,-,c93a8b7
hase_gbx_signoff_15_make_signoff,hase_lane,place_detail,0.2557,0.0000,-,-,-,4066,13232,9bc44a7
hase_gbx_signoff_15_make_signoff,hase_lane,cts,0.1299,0.0000,0.0150,-,-,4228,14842,9bc44a7
hase_gbx_signoff_15_make_signoff,hase_lane,route_global,0.1135,0.0000,0.0142,-,-,4241,15003,9bc44a7
hase_gbx_signoff_15_make_signoff,hase_lane,route_detail,0.1269,0.0000,0.0123,-,0,4241,15003,9bc44a7
hase_gbx_signoff_15_make_signoff,hase_lane,final,0.1269,0.0000,0.0123,-,0,4241,15003,9bc44a7
hase_gbx_signoff_15_make_signoff,hase_gbx,place_detail,0.0844,0.0000,-,-,-,39199,35657,9bc44a7
hase_gbx_signoff_15_make_signoff,hase_gbx,cts,0.0489,0.0000,0.0150,-,-,39571,40051,9bc44a7
hase_gbx_signoff_15_make_signoff,hase_gbx,route_global,0.0966,0.0000,0.0140,-,-,39797,42751,9bc44a7
hase_gbx_signoff_15_make_signoff,hase_gbx,route_detail,0.1093,0.0000,0.0138,-,0,39797,42751,9bc44a7
hase_gbx_signoff_15_make_signoff,hase_gbx,final,0.1093,0.0000,0.0138,-,0,39797,42751,9bc44a7
hase_gbx_signoff_15_make_signoff,hase_lane,signoff,0.1338,0.000,0.0119,0,0,4241,15003,9bc44a7
hase_gbx_signoff_15_make_signoff,hase_gbx,signoff,0.1119,0.000,0.0131,0,0,39797,42751,9bc44a7
hase_lane_eco1_01_layout,hase_lane,eco_route,0.1142,0.000,0.0123,-,0,4256,15137,6a3f9a9
hase_gbx_eco1_01_layout,hase_gbx,eco_route,0.1078,0.000,0.0138,-,0,39803,42813,6a3f9a9
hase_gbx_signoff_16_eco1_make_signoff,hase_lane,signoff,0.1213,0.000,0.0119,0,0,4256,15137,6a3f9a9
hase_gbx_signoff_16_eco1_make_signoff,hase_gbx,signoff,0.1109,0.000,0.0131,0,0,39803,42813,6a3f9a9
hase_lane_eco2_01_layout,hase_lane,final,0.1141,0.0000,0.0123,-,0,4317,15688,f8513fa
hase_gbx_eco2_01_layout,hase_gbx,final,0.1075,0.0000,0.0138,-,0,39975,44577,f8513fa
hase_gbx_signoff_17_eco2_make_signoff,hase_lane,signoff,0.1213,0.000,0.0119,0,0,4317,15688,f8513fa
hase_gbx_signoff_17_eco2_make_signoff,hase_gbx,signoff,0.1105,0.000,0.0131,0,0,39975,44577,f8513fa
hase_gbx_eco3_01_layout,hase_gbx,final,0.1075,0.0000,0.0138,-,0,39975,44577,9734d57
hase_gbx_signoff_18_eco3_make_signoff,hase_lane,signoff,0.1213,0.000,0.0119,0,0,4317,15688,9734d57
hase_gbx_signoff_18_eco3_make_signoff,hase_gbx,signoff,0.1105,0.000,0.0131,0,0,39975,44577,9734d57
hase_gbx_eco4_01_layout,hase_lane,final,0.0618,0.0000,0.0091,-,0,4231,15208,1fc54ab
hase_gbx_eco4_01_layout,hase_gbx,final,0.0523,0.0000,0.0077,-,0,39649,43881,1fc54ab
hase_gbx_signoff_19_eco4_make_signoff,hase_lane,signoff,0.0757,0.000,0.0085,0,0,4231,15208,1fc54ab
hase_gbx_signoff_19_eco4_make_signoff,hase_gbx,signoff,0.0610,0.000,0.0082,0,0,39649,43881,1fc54ab
hase_gbx_speed_01_layout,hase_lane,place_detail,0.1529,0.0000,-,-,-,4122,13744,36be54c
hase_gbx_speed_01_layout,hase_lane,cts,0.1087,0.0000,0.0150,-,-,4302,15450,36be54c
hase_gbx_speed_01_layout,hase_lane,route_global,0.1533,0.0000,0.0144,-,-,4317,15591,36be54c
hase_gbx_speed_01_layout,hase_lane,route_detail,0.1566,0.0000,0.0135,-,0,4317,15591,36be54c
hase_gbx_speed_01_layout,hase_lane,final,0.1566,0.0000,0.0135,-,0,4317,15591,36be54c
hase_gbx_speed_01_layout,hase_gbx,place_detail,0.1063,0.0000,-,-,-,39268,36908,36be54c
hase_gbx_speed_01_layout,hase_gbx,cts,0.0252,0.0000,0.0150,-,-,39612,41188,36be54c
hase_gbx_speed_01_layout,hase_gbx,route_global,0.0890,0.0000,0.0141,-,-,39872,44226,36be54c
hase_gbx_speed_01_layout,hase_gbx,route_detail,0.1010,0.0000,0.0133,-,0,39872,44226,36be54c
hase_gbx_speed_01_layout,hase_gbx,final,0.1010,0.0000,0.0133,-,0,39872,44226,36be54c
hase_gbx_speed_01_layout,hase_gbx,place_detail,0.0982,0.0000,-,-,-,39365,36926,830faee
hase_gbx_speed_01_layout,hase_gbx,cts,0.0364,0.0000,0.0148,-,-,39598,40765,830faee
hase_gbx_speed_01_layout,hase_gbx,route_global,0.0531,0.0000,0.0129,-,-,39899,44413,830faee
hase_gbx_speed_01_layout,hase_gbx,route_detail,0.0834,0.0000,0.0150,-,0,39940,44944,830faee
hase_gbx_speed_01_layout,hase_gbx,final,0.0834,0.0000,0.0150,-,0,39940,44944,830faee
hase_gbx_speed_01_layout,hase_gbx,final,0.0834,0.0000,0.0150,-,0,39943,44972,5749b7e
hase_gbx_compact_01_layout,hase_lane,place_detail,0.2188,0.0000,-,-,-,4106,13609,180823b
hase_gbx_compact_01_layout,hase_lane,cts,0.2132,0.0000,0.0148,-,-,4286,15423,180823b
hase_gbx_compact_01_layout,hase_lane,route_global,0.2656,0.0000,0.0145,-,-,4301,15567,180823b
hase_gbx_compact_01_layout,hase_lane,route_detail,0.2692,0.0000,0.0136,-,0,4301,15567,180823b
hase_gbx_compact_01_layout,hase_lane,final,0.2692,0.0000,0.0136,-,0,4301,15567,180823b
hase_gbx_compact_01_layout,hase_gbx,place_detail,0.1280,0.0000,-,-,-,35459,37178,180823b
hase_gbx_compact_01_layout,hase_gbx,cts,0.0752,0.0000,0.0150,-,-,35791,41025,180823b
hase_gbx_compact_01_layout,hase_gbx,route_global,0.0874,0.0000,0.0129,-,-,35978,43287,180823b
hase_gbx_compact_01_layout,hase_gbx,route_detail,0.1143,0.0000,0.0122,-,0,35978,43287,180823b
hase_gbx_compact_01_layout,hase_gbx,final,0.1143,0.0000,0.0122,-,0,35980,43315,180823b
hase_gbx_compact_01_layout,hase_lane,place_detail,0.2188,0.0000,-,-,-,4106,13609,e49246e
hase_gbx_compact_01_layout,hase_lane,cts,0.2132,0.0000,0.0148,-,-,4286,15423,e49246e
hase_gbx_compact_01_layout,hase_lane,route_global,0.2656,0.0000,0.0145,-,-,4301,15567,e49246e
hase_gbx_compact_01_layout,hase_lane,route_detail,0.2692,0.0000,0.0136,-,0,4301,15567,e49246e
hase_gbx_compact_01_layout,hase_lane,final,0.0880,0.0000,0.0104,-,0,4230,15359,e49246e
hase_gbx_compact_01_layout,hase_gbx,place_detail,0.1886,0.0000,-,-,-,35489,37444,e49246e
hase_gbx_compact_01_layout,hase_gbx,cts,0.1166,0.0000,0.0150,-,-,35785,41203,e49246e
hase_gbx_compact_01_layout,hase_gbx,route_global,-0.0713,-0.0713,0.0144,-,-,35965,43456,e49246e
hase_gbx_compact_01_layout,hase_gbx,route_detail,0.0445,0.0000,0.0145,-,0,36003,43956,e49246e
hase_gbx_compact_01_layout,hase_gbx,final,0.0445,0.0000,0.0145,-,0,36003,43956,e49246e
hase_gbx_signoff_21,hase_lane,final,0.0880,0.0000,0.0104,-,0,4230,15359,596a30d
hase_gbx_signoff_21,hase_gbx,final,0.0445,0.0000,0.0145,-,0,36003,43956,596a30d
hase_gbx_lp_01_layout,hase_lane,place_detail,0.2505,0.0000,-,-,-,3787,12069,1f8cd9d
hase_gbx_lp_01_layout,hase_lane,cts,0.1273,0.0000,0.0150,-,-,3934,13536,1f8cd9d
hase_gbx_lp_01_layout,hase_lane,route_global,0.2273,0.0000,0.0135,-,-,3953,13749,1f8cd9d
hase_gbx_lp_01_layout,hase_lane,route_detail,0.2419,0.0000,0.0109,-,0,3953,13749,1f8cd9d
hase_gbx_lp_01_layout,hase_lane,final,0.0762,0.0000,0.0055,-,0,3860,13193,1f8cd9d
hase_gbx_lp_01_layout,hase_gbx,place_detail,0.1429,0.0000,-,-,-,37217,37154,1f8cd9d
hase_gbx_lp_01_layout,hase_gbx,cts,0.1455,0.0000,0.0150,-,-,37440,40032,1f8cd9d
hase_gbx_lp_01_layout,hase_gbx,route_global,0.0989,0.0000,0.0129,-,-,37643,42424,1f8cd9d
hase_gbx_lp_01_layout,hase_gbx,route_detail,0.1174,0.0000,0.0127,-,0,37643,42424,1f8cd9d
hase_gbx_lp_01_layout,hase_gbx,final,0.0629,0.0000,0.0060,-,0,37253,39899,1f8cd9d
hase_gbx_signoff_22,hase_lane,final,0.0762,0.0000,0.0055,-,0,3860,13193,022f77a
hase_gbx_signoff_22,hase_gbx,final,0.0629,0.0000,0.0060,-,0,37253,39899,022f77a
hase_gbx_signoff_23_base,hase_gbx,final,0.0548,0.0000,0.0080,-,0,39467,41014,0d5522c
hase_gbx_signoff_23_speed,hase_gbx,final,0.1005,0.0000,0.0125,-,0,39945,44242,0d5522c
hase_gbx_signoff_23_compact,hase_gbx,final,0.1182,0.0000,0.0133,-,0,36052,44100,0d5522c
hase_gbx_signoff_23_lp,hase_gbx,final,0.0499,0.0000,0.0053,-,0,37368,41293,0d5522c
