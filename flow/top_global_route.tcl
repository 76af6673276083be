source [file join [file dirname [info script]] load_corners.tcl]

set reports [file join [file dirname $::env(OUT)] reports]
file mkdir $reports

# signals from M2, the tree from M4, both up to M7. Layers by resistance:
# without it long nets of the strip stayed on M2 to M5 and went round the
# partitions, -316 ps of setup and -95 ps of hold before repair, against
# -16 and +10 ps with it on the same placement
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
global_route -congestion_iterations 50 -resistance_aware \
  -congestion_report_file $reports/5_1_congestion.rpt -verbose
set_propagated_clock [all_clocks]

# No repair here. repair_design legalises its own repeaters at the
# legaliser's default reach of 100 rows, which repeaters over a partition
# miss (DPL-0036 on 54 of them). Repair on global route parasitics
# reroutes the nets of every buffer that it tries (15 minutes for 36 setup
# endpoints). Repair on placement parasitics inside an incremental route
# left -68.4 ps of setup and -69.3 ps of hold, against -26.5 and -12.1 ps
# before it. The tree stage left hold 20 ps clear, and the Vt swap stage
# after routing takes setup.
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(OUT)
