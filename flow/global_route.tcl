source [file join [file dirname [info script]] load_corners.tcl]

set reports [file join [file dirname $::env(OUT)] reports]
file mkdir $reports

# signals from M2, the tree from M4, both up to the level's top layer
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose
set_propagated_clock [all_clocks]

# repair with global route parasitics, legalised and rerouted each time
estimate_parasitics -global_routing
repair_design
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -phases {WNS_PATH WNS_CONE LAST_GASP}
repair_timing -hold -hold_margin 20 -max_buffer_percent 40
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(OUT)
