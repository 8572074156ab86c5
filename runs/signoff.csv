name,figure,value
hase_gbx,bench_host_words_per_frame,340
hase_gbx,bench_virus_from_ns,9019
hase_gbx,bench_virus_to_ns,11476
hase_gbx,cell_area_um2,6174.75
hase_gbx,core_area_um2,48725.8
hase_gbx,die_area_um2,50769.5
hase_gbx,excepted_endpoints,594
hase_gbx,exceptions,55
hase_gbx,hold_slack_ns,0.013052
hase_gbx,max_delays_ns,0.8462
hase_gbx,period_ns,0.9035
hase_gbx,power_mw,242.993
hase_gbx,setup_slack_ns,0.11188
hase_gbx,synth_cells,26532
hase_gbx,timed_endpoints,38217
hase_gbx,wire_length_um,282191
hase_gbx_compact,bench_host_words_per_frame,340
hase_gbx_compact,bench_virus_from_ns,9019
hase_gbx_compact,bench_virus_to_ns,11476
hase_gbx_compact,cell_area_um2,6234.28
hase_gbx_compact,core_area_um2,42392.5
hase_gbx_compact,die_area_um2,44284.7
hase_gbx_compact,excepted_endpoints,584
hase_gbx_compact,exceptions,54
hase_gbx_compact,hold_slack_ns,0.011524
hase_gbx_compact,max_delays_ns,0.8462
hase_gbx_compact,period_ns,0.9035
hase_gbx_compact,power_mw,239.436
hase_gbx_compact,setup_slack_ns,0.041515
hase_gbx_compact,synth_cells,26522
hase_gbx_compact,timed_endpoints,38216
hase_gbx_compact,wire_length_um,290803
hase_gbx_compact_eco5,bench_host_words_per_frame,340
hase_gbx_compact_eco5,bench_virus_from_ns,9019
hase_gbx_compact_eco5,bench_virus_to_ns,11476
hase_gbx_compact_eco5,cell_area_um2,6283.67
hase_gbx_compact_eco5,core_area_um2,42392.5
hase_gbx_compact_eco5,die_area_um2,44284.7
hase_gbx_compact_eco5,excepted_endpoints,610
hase_gbx_compact_eco5,exceptions,57
hase_gbx_compact_eco5,hold_slack_ns,0.011444
hase_gbx_compact_eco5,max_delays_ns,0.8462
hase_gbx_compact_eco5,period_ns,0.9035
hase_gbx_compact_eco5,power_mw,240.973
hase_gbx_compact_eco5,setup_slack_ns,0.125445
hase_gbx_compact_eco5,synth_cells,26604
hase_gbx_compact_eco5,timed_endpoints,38272
hase_gbx_compact_eco5,wire_length_um,292768
hase_gbx_eco1,bench_host_words_per_frame,340
hase_gbx_eco1,bench_virus_from_ns,9019
hase_gbx_eco1,bench_virus_to_ns,11476
hase_gbx_eco1,cell_area_um2,6180.29
hase_gbx_eco1,core_area_um2,48725.8
hase_gbx_eco1,die_area_um2,50769.5
hase_gbx_eco1,excepted_endpoints,594
hase_gbx_eco1,exceptions,55
hase_gbx_eco1,hold_slack_ns,0.013051
hase_gbx_eco1,max_delays_ns,0.8462
hase_gbx_eco1,period_ns,0.9035
hase_gbx_eco1,power_mw,243.104
hase_gbx_eco1,setup_slack_ns,0.110878
hase_gbx_eco1,synth_cells,26556
hase_gbx_eco1,timed_endpoints,38221
hase_gbx_eco1,wire_length_um,283336
hase_gbx_eco2,bench_host_words_per_frame,340
hase_gbx_eco2,bench_virus_from_ns,9019
hase_gbx_eco2,bench_virus_to_ns,11476
hase_gbx_eco2,cell_area_um2,6352.97
hase_gbx_eco2,core_area_um2,48725.8
hase_gbx_eco2,die_area_um2,50769.5
hase_gbx_eco2,excepted_endpoints,594
hase_gbx_eco2,exceptions,55
hase_gbx_eco2,hold_slack_ns,0.013064
hase_gbx_eco2,max_delays_ns,0.8462
hase_gbx_eco2,period_ns,0.9035
hase_gbx_eco2,power_mw,243.127
hase_gbx_eco2,setup_slack_ns,0.110534
hase_gbx_eco2,synth_cells,26556
hase_gbx_eco2,timed_endpoints,38221
hase_gbx_eco2,wire_length_um,284692
hase_gbx_eco3,bench_host_words_per_frame,340
hase_gbx_eco3,bench_virus_from_ns,9019
hase_gbx_eco3,bench_virus_to_ns,11476
hase_gbx_eco3,cell_area_um2,6352.97
hase_gbx_eco3,core_area_um2,48725.8
hase_gbx_eco3,die_area_um2,50769.5
hase_gbx_eco3,excepted_endpoints,584
hase_gbx_eco3,exceptions,54
hase_gbx_eco3,hold_slack_ns,0.013064
hase_gbx_eco3,max_delays_ns,0.8462
hase_gbx_eco3,period_ns,0.9035
hase_gbx_eco3,power_mw,243.127
hase_gbx_eco3,setup_slack_ns,0.110534
hase_gbx_eco3,synth_cells,26522
hase_gbx_eco3,timed_endpoints,38216
hase_gbx_eco3,wire_length_um,284694
hase_gbx_eco4,bench_host_words_per_frame,340
hase_gbx_eco4,bench_virus_from_ns,9019
hase_gbx_eco4,bench_virus_to_ns,11476
hase_gbx_eco4,cell_area_um2,6026.96
hase_gbx_eco4,core_area_um2,48725.8
hase_gbx_eco4,die_area_um2,50769.5
hase_gbx_eco4,excepted_endpoints,584
hase_gbx_eco4,exceptions,54
hase_gbx_eco4,hold_slack_ns,0.008168
hase_gbx_eco4,max_delays_ns,0.8462
hase_gbx_eco4,period_ns,0.9035
hase_gbx_eco4,power_mw,235.688
hase_gbx_eco4,setup_slack_ns,0.061012
hase_gbx_eco4,synth_cells,26522
hase_gbx_eco4,timed_endpoints,38216
hase_gbx_eco4,wire_length_um,285151
hase_gbx_eco5,bench_host_words_per_frame,340
hase_gbx_eco5,bench_virus_from_ns,9019
hase_gbx_eco5,bench_virus_to_ns,11476
hase_gbx_eco5,cell_area_um2,5844.5
hase_gbx_eco5,core_area_um2,48725.8
hase_gbx_eco5,die_area_um2,50769.5
hase_gbx_eco5,excepted_endpoints,610
hase_gbx_eco5,exceptions,57
hase_gbx_eco5,hold_slack_ns,0.006974
hase_gbx_eco5,max_delays_ns,0.8462
hase_gbx_eco5,period_ns,0.9035
hase_gbx_eco5,power_mw,234.603
hase_gbx_eco5,setup_slack_ns,0.064709
hase_gbx_eco5,synth_cells,26604
hase_gbx_eco5,timed_endpoints,38272
hase_gbx_eco5,wire_length_um,278482
hase_gbx_lp,bench_host_words_per_frame,340
hase_gbx_lp,bench_virus_from_ns,9019
hase_gbx_lp,bench_virus_to_ns,11476
hase_gbx_lp,cell_area_um2,5745.07
hase_gbx_lp,core_area_um2,48725.8
hase_gbx_lp,die_area_um2,50769.5
hase_gbx_lp,excepted_endpoints,584
hase_gbx_lp,exceptions,54
hase_gbx_lp,hold_slack_ns,0.006673
hase_gbx_lp,max_delays_ns,0.8462
hase_gbx_lp,period_ns,0.9035
hase_gbx_lp,power_mw,224.707
hase_gbx_lp,setup_slack_ns,0.072915
hase_gbx_lp,synth_cells,26522
hase_gbx_lp,timed_endpoints,38216
hase_gbx_lp,wire_length_um,266433
hase_gbx_lp_eco5,bench_host_words_per_frame,340
hase_gbx_lp_eco5,bench_virus_from_ns,9019
hase_gbx_lp_eco5,bench_virus_to_ns,11476
hase_gbx_lp_eco5,cell_area_um2,5860.2
hase_gbx_lp_eco5,core_area_um2,48725.8
hase_gbx_lp_eco5,die_area_um2,50769.5
hase_gbx_lp_eco5,excepted_endpoints,610
hase_gbx_lp_eco5,exceptions,57
hase_gbx_lp_eco5,hold_slack_ns,0.004589
hase_gbx_lp_eco5,max_delays_ns,0.8462
hase_gbx_lp_eco5,period_ns,0.9035
hase_gbx_lp_eco5,power_mw,225.52
hase_gbx_lp_eco5,setup_slack_ns,0.066259
hase_gbx_lp_eco5,synth_cells,26604
hase_gbx_lp_eco5,timed_endpoints,38272
hase_gbx_lp_eco5,wire_length_um,274761
hase_gbx_speed,bench_host_words_per_frame,340
hase_gbx_speed,bench_virus_from_ns,7843
hase_gbx_speed,bench_virus_to_ns,9980
hase_gbx_speed,cell_area_um2,6320.43
hase_gbx_speed,core_area_um2,48725.8
hase_gbx_speed,die_area_um2,50769.5
hase_gbx_speed,excepted_endpoints,584
hase_gbx_speed,exceptions,54
hase_gbx_speed,hold_slack_ns,0.014584
hase_gbx_speed,max_delays_ns,0.7358
hase_gbx_speed,period_ns,0.7856
hase_gbx_speed,power_mw,264.169
hase_gbx_speed,setup_slack_ns,0.082769
hase_gbx_speed,synth_cells,26742
hase_gbx_speed,timed_endpoints,38216
hase_gbx_speed,wire_length_um,282316
hase_gbx_speed_eco5,bench_host_words_per_frame,340
hase_gbx_speed_eco5,bench_virus_from_ns,7843
hase_gbx_speed_eco5,bench_virus_to_ns,9980
hase_gbx_speed_eco5,cell_area_um2,6322.54
hase_gbx_speed_eco5,core_area_um2,48725.8
hase_gbx_speed_eco5,die_area_um2,50769.5
hase_gbx_speed_eco5,excepted_endpoints,610
hase_gbx_speed_eco5,exceptions,57
hase_gbx_speed_eco5,hold_slack_ns,0.013483
hase_gbx_speed_eco5,max_delays_ns,0.7358
hase_gbx_speed_eco5,period_ns,0.7856
hase_gbx_speed_eco5,power_mw,263.706
hase_gbx_speed_eco5,setup_slack_ns,0.099177
hase_gbx_speed_eco5,synth_cells,26741
hase_gbx_speed_eco5,timed_endpoints,38272
hase_gbx_speed_eco5,wire_length_um,284089
hase_lane,bench_host_words_per_frame,340
hase_lane,bench_virus_from_ns,9019
hase_lane,bench_virus_to_ns,11476
hase_lane,cell_area_um2,2392.13
hase_lane,core_area_um2,6901.97
hase_lane,die_area_um2,7653.36
hase_lane,excepted_endpoints,180
hase_lane,exceptions,30
hase_lane,hold_slack_ns,0.011876
hase_lane,max_delays_ns,0.8462
hase_lane,period_ns,0.9035
hase_lane,power_mw,39.2893
hase_lane,setup_slack_ns,0.133755
hase_lane,synth_cells,11642
hase_lane,timed_endpoints,17638
hase_lane,wire_length_um,110688
hase_lane_compact,bench_host_words_per_frame,340
hase_lane_compact,bench_virus_from_ns,9019
hase_lane_compact,bench_virus_to_ns,11476
hase_lane_compact,cell_area_um2,2384.94
hase_lane_compact,core_area_um2,5986.91
hase_lane_compact,die_area_um2,6693.75
hase_lane_compact,excepted_endpoints,204
hase_lane_compact,exceptions,30
hase_lane_compact,hold_slack_ns,0.011622
hase_lane_compact,max_delays_ns,0.8462
hase_lane_compact,period_ns,0.9035
hase_lane_compact,power_mw,38.6378
hase_lane_compact,setup_slack_ns,0.102242
hase_lane_compact,synth_cells,11740
hase_lane_compact,timed_endpoints,17690
hase_lane_compact,wire_length_um,111722
hase_lane_eco1,bench_host_words_per_frame,340
hase_lane_eco1,bench_virus_from_ns,9019
hase_lane_eco1,bench_virus_to_ns,11476
hase_lane_eco1,cell_area_um2,2407.19
hase_lane_eco1,core_area_um2,6901.97
hase_lane_eco1,die_area_um2,7653.36
hase_lane_eco1,excepted_endpoints,204
hase_lane_eco1,exceptions,30
hase_lane_eco1,hold_slack_ns,0.011876
hase_lane_eco1,max_delays_ns,0.8462
hase_lane_eco1,period_ns,0.9035
hase_lane_eco1,power_mw,39.3157
hase_lane_eco1,setup_slack_ns,0.1213
hase_lane_eco1,synth_cells,11740
hase_lane_eco1,timed_endpoints,17690
hase_lane_eco1,wire_length_um,111905
hase_lane_eco2,bench_host_words_per_frame,340
hase_lane_eco2,bench_virus_from_ns,9019
hase_lane_eco2,bench_virus_to_ns,11476
hase_lane_eco2,cell_area_um2,2467.85
hase_lane_eco2,core_area_um2,6901.97
hase_lane_eco2,die_area_um2,7653.36
hase_lane_eco2,excepted_endpoints,204
hase_lane_eco2,exceptions,30
hase_lane_eco2,hold_slack_ns,0.011883
hase_lane_eco2,max_delays_ns,0.8462
hase_lane_eco2,period_ns,0.9035
hase_lane_eco2,power_mw,39.3193
hase_lane_eco2,setup_slack_ns,0.121271
hase_lane_eco2,synth_cells,11740
hase_lane_eco2,timed_endpoints,17690
hase_lane_eco2,wire_length_um,112458
hase_lane_eco4,bench_host_words_per_frame,340
hase_lane_eco4,bench_virus_from_ns,9019
hase_lane_eco4,bench_virus_to_ns,11476
hase_lane_eco4,cell_area_um2,2382.01
hase_lane_eco4,core_area_um2,6901.97
hase_lane_eco4,die_area_um2,7653.36
hase_lane_eco4,excepted_endpoints,204
hase_lane_eco4,exceptions,30
hase_lane_eco4,hold_slack_ns,0.008454
hase_lane_eco4,max_delays_ns,0.8462
hase_lane_eco4,period_ns,0.9035
hase_lane_eco4,power_mw,38.3977
hase_lane_eco4,setup_slack_ns,0.075686
hase_lane_eco4,synth_cells,11740
hase_lane_eco4,timed_endpoints,17690
hase_lane_eco4,wire_length_um,112039
hase_lane_eco5,bench_host_words_per_frame,340
hase_lane_eco5,bench_virus_from_ns,9019
hase_lane_eco5,bench_virus_to_ns,11476
hase_lane_eco5,cell_area_um2,2382.01
hase_lane_eco5,core_area_um2,6901.97
hase_lane_eco5,die_area_um2,7653.36
hase_lane_eco5,excepted_endpoints,204
hase_lane_eco5,exceptions,30
hase_lane_eco5,hold_slack_ns,0.008454
hase_lane_eco5,max_delays_ns,0.8462
hase_lane_eco5,period_ns,0.9035
hase_lane_eco5,power_mw,38.3977
hase_lane_eco5,setup_slack_ns,0.075686
hase_lane_eco5,synth_cells,11740
hase_lane_eco5,timed_endpoints,17690
hase_lane_eco5,wire_length_um,112039
hase_lane_lp,bench_host_words_per_frame,340
hase_lane_lp,bench_virus_from_ns,9019
hase_lane_lp,bench_virus_to_ns,11476
hase_lane_lp,cell_area_um2,2013.15
hase_lane_lp,core_area_um2,6400.45
hase_lane_lp,die_area_um2,7124.55
hase_lane_lp,excepted_endpoints,204
hase_lane_lp,exceptions,30
hase_lane_lp,hold_slack_ns,0.003871
hase_lane_lp,max_delays_ns,0.8462
hase_lane_lp,period_ns,0.9035
hase_lane_lp,power_mw,36.1696
hase_lane_lp,setup_slack_ns,0.086074
hase_lane_lp,synth_cells,10204
hase_lane_lp,timed_endpoints,14594
hase_lane_lp,wire_length_um,105790
hase_lane_speed,bench_host_words_per_frame,340
hase_lane_speed,bench_virus_from_ns,7843
hase_lane_speed,bench_virus_to_ns,9980
hase_lane_speed,cell_area_um2,2467.74
hase_lane_speed,core_area_um2,6901.97
hase_lane_speed,die_area_um2,7653.36
hase_lane_speed,excepted_endpoints,204
hase_lane_speed,exceptions,30
hase_lane_speed,hold_slack_ns,0.013354
hase_lane_speed,max_delays_ns,0.7358
hase_lane_speed,period_ns,0.7856
hase_lane_speed,power_mw,42.4185
hase_lane_speed,setup_slack_ns,0.165114
hase_lane_speed,synth_cells,11756
hase_lane_speed,timed_endpoints,17690
hase_lane_speed,wire_length_um,110479
