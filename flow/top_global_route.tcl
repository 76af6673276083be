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

# repair_design is left out: it legalises its own repeaters with the
# legaliser's default reach of 100 rows, and repeaters on wires over a
# partition lie half a partition's height from any row (DPL-0036 on 54 of
# them). The tree stage repaired slew and load with placement parasitics.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair with global route parasitics reroutes the nets of every buffer it
# tries, and took 15 minutes for 36 setup endpoints and over 20 for hold,
# so repair reads placement parasitics here and the changed nets are
# routed again once, at the end. Hold keeps a 10 ps margin for the
# difference.
estimate_parasitics -placement
global_route -start_incremental

# long wires get a repeater every 60 um rather than the stock 151, since a
# beat register bit at the top of a channel drove 90 um of routed wire
# with a 982 ps delay that the placement estimate does not show
repair_design -max_wire_length 60
repair_timing -setup -repair_tns 100 -phases {WNS_PATH WNS_CONE LAST_GASP}
repair_timing -hold -hold_margin 10 -max_buffer_percent 40
legalize
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_timing.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(OUT)
