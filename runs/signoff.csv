name,figure,value
songea_wce,bench_throughput_mbps,5442.2
songea_wce,bench_track_cycles,320
songea_wce,cell_area_um2,4129.84
songea_wce,core_area_um2,114543
songea_wce,die_area_um2,118719
songea_wce,excepted_endpoints,510
songea_wce,exceptions,17
songea_wce,hold_slack_ns,-0.008066
songea_wce,max_delays_ns,1.176
songea_wce,period_ns,1.176
songea_wce,power_mw,27.4972
songea_wce,setup_slack_ns,0.034328
songea_wce,synth_cells,16125
songea_wce,timed_endpoints,35367
songea_wce,wire_length_um,371601
wce_part,bench_throughput_mbps,5442.2
wce_part,bench_track_cycles,320
wce_part,cell_area_um2,8907.21
wce_part,core_area_um2,18860.6
wce_part,die_area_um2,19480.4
wce_part,excepted_endpoints,0
wce_part,exceptions,2
wce_part,hold_slack_ns,0.012337
wce_part,period_ns,1.176
wce_part,power_mw,25.3542
wce_part,setup_slack_ns,0.007203
wce_part,synth_cells,52268
wce_part,timed_endpoints,26828
wce_part,wire_length_um,391194
