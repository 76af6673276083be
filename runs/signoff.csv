name,figure,value
songea_wce,bench_throughput_mbps,5442.2
songea_wce,bench_track_cycles,320
songea_wce,cell_area_um2,4184.87
songea_wce,core_area_um2,115476
songea_wce,die_area_um2,119552
songea_wce,excepted_endpoints,504
songea_wce,exceptions,17
songea_wce,hold_slack_ns,0.009541
songea_wce,max_delays_ns,1.176
songea_wce,period_ns,1.176
songea_wce,power_mw,127.846
songea_wce,setup_slack_ns,0.025807
songea_wce,synth_cells,16156
songea_wce,timed_endpoints,35373
songea_wce,wire_length_um,370013
wce_part,bench_throughput_mbps,5442.2
wce_part,bench_track_cycles,320
wce_part,cell_area_um2,8744.59
wce_part,core_area_um2,19048.8
wce_part,die_area_um2,19671.6
wce_part,excepted_endpoints,0
wce_part,exceptions,2
wce_part,hold_slack_ns,0.015222
wce_part,period_ns,1.176
wce_part,power_mw,25.1439
wce_part,setup_slack_ns,0.008828
wce_part,synth_cells,52268
wce_part,timed_endpoints,26828
wce_part,wire_length_um,381383
