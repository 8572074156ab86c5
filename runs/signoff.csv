name,figure,value
hase_gbx,bench_host_words_per_frame,340
hase_gbx,bench_virus_from_ns,9019
hase_gbx,bench_virus_to_ns,11476
hase_gbx,cell_area_um2,6108
hase_gbx,core_area_um2,48742.7
hase_gbx,die_area_um2,50786.7
hase_gbx,excepted_endpoints,590
hase_gbx,exceptions,51
hase_gbx,hold_slack_ns,0.009232
hase_gbx,max_delays_ns,0.8462
hase_gbx,period_ns,0.9035
hase_gbx,power_mw,207.926
hase_gbx,setup_slack_ns,0.122723
hase_gbx,synth_cells,26504
hase_gbx,timed_endpoints,38201
hase_gbx,wire_length_um,278235
hase_lane,bench_host_words_per_frame,340
hase_lane,bench_virus_from_ns,9019
hase_lane,bench_virus_to_ns,11476
hase_lane,cell_area_um2,2396.03
hase_lane,core_area_um2,6905.63
hase_lane,die_area_um2,7657.26
hase_lane,excepted_endpoints,180
hase_lane,exceptions,30
hase_lane,hold_slack_ns,0.011093
hase_lane,max_delays_ns,0.8462
hase_lane,period_ns,0.9035
hase_lane,power_mw,30.4479
hase_lane,setup_slack_ns,0.274792
hase_lane,synth_cells,11656
hase_lane,timed_endpoints,17638
hase_lane,wire_length_um,108670
