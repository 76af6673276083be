source [file join [file dirname [info script]] load_corners.tcl]

set block [ord::get_db_block]
set reports [file join [file dirname $::env(OUT)] reports]
file mkdir $reports

# Buffers that the tree stage's repair put between partition outputs and
# their clamp gates come off, and the nets are do-not-touch again, because
# on VDD_AO such a buffer has a floating input while VDD_SW is off. The
# repair below then buffers after the clamps.
proc partition_output_nets {block} {
  set nets {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $::env(PART_MASTER)} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  return $nets
}
set buffers {}
set frontier [partition_output_nets $block]
while {[llength $frontier] > 0} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers [$inst getName]
        lappend next [[$inst findITerm Y] getNet]
      }
    }
  }
  set frontier $next
}
puts "buffers taken off partition outputs: [llength $buffers]"
if {[llength $buffers] > 0} {
  remove_buffers {*}$buffers
}
foreach net [partition_output_nets $block] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      error "buffer [[$iterm getInst] getName] still on partition output [$net getName]"
    }
  }
  $net setDoNotTouch 1
}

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

# Slew, setup and hold repair with global route parasitics, every placed
# cell held where it is, so that the legaliser moves only the new buffers
# and any resized cell and no other net is rerouted. Let free on the same
# placement, it moved other cells as well, and after the incremental route
# setup read -70.9 ps instead of -24.4 and hold -38.7 ps instead of -0.2.
# Each is repaired with a margin here, since the routed repair reroutes
# the whole top. In run 021 routing took 3.3 ps of hold and sign-off read
# seven pins up to 29 ps over the slew limit, which the slew margin keeps
# off; the hold repair had 22 endpoints left by the tree stage.
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held [list $inst [[$inst getMaster] getName]]
  }
}
estimate_parasitics -global_routing
repair_design -slew_margin $::env(SLEW_MARGIN_PERCENT)
report_worst_slack -max
repair_timing -setup -setup_margin $::env(SETUP_MARGIN_PS) -repair_tns 100 -skip_gate_cloning \
  -phases {WNS_PATH WNS_CONE LAST_GASP}
report_worst_slack -min
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 40
foreach pair $held {
  lassign $pair inst master
  if {[[$inst getMaster] getName] ne $master} {
    $inst setPlacementStatus PLACED
  }
}
# the incremental route keeps layers by resistance, which the option of the
# first route does not carry over
grt::set_resistance_aware 1
global_route -start_incremental
legalize
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
foreach pair $held {
  [lindex $pair 0] setPlacementStatus PLACED
}

check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_check_types -max_slew -max_capacitance -violators
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(OUT)
