name,figure,value
wce_part,bench_throughput_mbps,5442.2
wce_part,bench_track_cycles,320
wce_part,cell_area_um2,8758.69
wce_part,core_area_um2,19209.3
wce_part,die_area_um2,19834.6
wce_part,excepted_endpoints,0
wce_part,exceptions,2
wce_part,hold_slack_ns,0.014787
wce_part,period_ns,1.176
wce_part,power_mw,25.2006
wce_part,setup_slack_ns,0.001756
wce_part,synth_cells,52268
wce_part,timed_endpoints,26828
wce_part,wire_length_um,389799
