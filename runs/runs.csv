run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit
hase_lane_layout_01_memory_grid,hase_lane,pdn,-,-,-,-,-,-,-,before 46d719d
hase_lane_layout_02_memory_rows,hase_lane,place_detail,0.000,0.000,-,-,-,3802,11725,before 46d719d
hase_lane_layout_03_first_scan_placement,hase_lane,place_global,0.000,0.000,0.008,-,-,3848,12155,before 46d719d
hase_lane_layout_03_first_scan_placement,hase_lane,place_detail,0.000,0.000,0.009,-,-,3848,12155,before 46d719d
hase_lane_layout_04_abstract_views,hase_lane,place_detail,0.000,0.000,0.020,-,-,3844,12173,before 46d719d
hase_gbx_layout_01_floorplan_grid,hase_gbx,pdn,-,-,-,-,-,-,-,before 46d719d
hase_gbx_layout_02_first_placement,hase_gbx,place_global,-0.025,-0.053,0.008,-,-,37726,35817,before 46d719d
hase_gbx_layout_02_first_placement,hase_gbx,place_detail,-0.019,-0.035,0.008,-,-,37726,35817,before 46d719d
hase_gbx_layout_03_scan_outputs,hase_gbx,place_global,-0.006,-0.006,0.018,-,-,37736,35419,before 46d719d
hase_gbx_layout_03_scan_outputs,hase_gbx,place_detail,0.000,0.000,0.019,-,-,37736,35419,before 46d719d
hase_gbx_layout_04_synthesis_of_record,hase_gbx,place_global,0.000,0.000,0.018,-,-,37672,35005,before 46d719d
hase_gbx_layout_04_synthesis_of_record,hase_gbx,place_detail,0.000,0.000,0.019,-,-,37672,35005,before 46d719d
hase_lane_layout_05_stage_depth,hase_lane,place_global,0.000,0.000,0.020,-,-,4066,13260,c98c933
hase_lane_layout_05_stage_depth,hase_lane,place_detail,0.000,0.000,0.020,-,-,4066,13260,c98c933
hase_gbx_layout_05_stage_depth,hase_gbx,place_detail,0.000,0.000,0.019,-,-,39201,35624,043ba91
hase_lane_layout_06_clock_tree_and_routing,hase_lane,cts,0.000,0.000,0.015,-,-,4233,15037,09fba6b
hase_lane_layout_06_clock_tree_and_routing,hase_lane,route_global,0.000,0.000,0.015,0,-,4262,15352,09fba6b
hase_lane_layout_06_clock_tree_and_routing,hase_lane,route_detail,0.000,0.000,0.012,0,0,4262,15352,09fba6b
hase_lane_layout_06_clock_tree_and_routing,hase_lane,final,0.000,0.000,0.012,0,0,4262,15352,09fba6b
hase_lane_layout_07_first_signoff,hase_lane,cts,0.000,0.000,0.015,-,-,4229,14920,09fba6b
hase_lane_layout_07_first_signoff,hase_lane,route_global,0.000,0.000,0.014,0,-,4247,15133,09fba6b
hase_lane_layout_07_first_signoff,hase_lane,route_detail,0.000,0.000,0.013,0,0,4247,15133,09fba6b
hase_lane_layout_07_first_signoff,hase_lane,final,0.000,0.000,0.013,0,0,4247,15133,09fba6b
hase_lane_layout_08_signoff_of_record,hase_lane,cts,0.000,0.000,0.015,-,-,4225,14921,09fba6b
hase_lane_layout_08_signoff_of_record,hase_lane,route_global,0.000,0.000,0.013,0,-,4245,15081,09fba6b
hase_lane_layout_08_signoff_of_record,hase_lane,route_detail,0.000,0.000,0.013,0,0,4245,15081,09fba6b
hase_lane_layout_08_signoff_of_record,hase_lane,final,0.000,0.000,0.013,0,0,4245,15081,09fba6b
hase_gbx_layout_06_clock_tree_to_gds,hase_gbx,cts,0.000,0.000,0.015,-,-,39536,39769,9207d88
hase_gbx_layout_06_clock_tree_to_gds,hase_gbx,route_global,0.000,0.000,0.014,0,-,39970,45131,9207d88
hase_gbx_layout_06_clock_tree_to_gds,hase_gbx,route_detail,0.000,0.000,0.011,0,0,39970,45131,9207d88
hase_gbx_layout_06_clock_tree_to_gds,hase_gbx,final,0.000,0.000,0.011,0,0,39970,45131,9207d88
hase_gbx_layout_07_supply_mesh,hase_gbx,cts,-0.265,-1.051,0.015,-,-,39551,39387,9207d88
hase_gbx_layout_07_supply_mesh,hase_gbx,route_global,-0.269,-1.058,0.015,0,-,39732,41470,9207d88
hase_gbx_layout_07_supply_mesh,hase_gbx,route_detail,-0.273,-1.060,0.012,0,0,39732,41470,9207d88
hase_gbx_layout_07_supply_mesh,hase_gbx,final,-0.273,-1.060,0.012,0,0,39732,41470,9207d88
hase_gbx_layout_08_reset_crossing,hase_gbx,final,0.000,0.000,0.009,0,0,39746,42941,9cb0108
hase_lane_signoff_09_pass,hase_lane,signoff,0.000,0.000,0.011,0,0,4245,15081,4351c32
hase_gbx_signoff_09_open,hase_gbx,signoff,0.000,0.000,0.009,0,0,39746,42941,5cffecc
hase_gbx_layout_10_bump_plan,hase_gbx,cts,0.000,0.000,0.015,-,-,39442,39449,a848558
hase_gbx_layout_10_bump_plan,hase_gbx,route_global,0.000,0.000,0.014,0,-,39651,42120,a848558
hase_gbx_layout_10_bump_plan,hase_gbx,route_detail,0.000,0.000,0.013,0,0,39651,42120,a848558
hase_gbx_layout_10_bump_plan,hase_gbx,final,0.000,0.000,0.013,0,0,39651,42120,a848558
hase_lane_signoff_10_frozen_rtl,hase_lane,cts,0.000,0.000,0.015,-,-,4216,14667,48eda5a
hase_lane_signoff_10_frozen_rtl,hase_lane,route_global,0.000,0.000,0.012,0,-,4227,14760,48eda5a
hase_lane_signoff_10_frozen_rtl,hase_lane,route_detail,0.000,0.000,0.012,0,0,4227,14760,48eda5a
hase_lane_signoff_10_frozen_rtl,hase_lane,final,0.000,0.000,0.012,0,0,4227,14760,48eda5a
hase_lane_signoff_10_frozen_rtl,hase_lane,signoff,0.000,0.000,0.010,0,0,4227,14760,95e1118
hase_gbx_signoff_11_pass,hase_gbx,signoff,0.000,0.000,0.012,0,0,39651,42120,4183e0b
