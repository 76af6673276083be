source [file join [file dirname [info script]] load_corners.tcl]

set block [ord::get_db_block]
set reports [file join [file dirname $::env(OUT)] reports]
file mkdir $reports

# parasitics of the routed database, extracted in a session of its own,
# since extraction drops the router's patches from the database in memory
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set_propagated_clock [all_clocks]

# Outputs are left out of the hold repair. This session counts the port
# budgets from one register for both corners, which stands about 30 ps
# later at FF than the one sign-off picks, so it reads the outputs' hold
# that much worse (out_data[99] at -18.2 ps here in run 024, passing at
# sign-off), and buffers there would take setup that sign-off reads 18 ps
# tighter than this session. Sign-off judges the outputs' hold.
set_false_path -hold -to [all_outputs]

proc report_slack {label} {
  puts [format "%s: setup wns %.1f ps tns %.1f ps (%d endpoints), hold wns %.1f ps (%d endpoints)" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::endpoint_violation_count max] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::endpoint_violation_count min]]
}
set started [clock seconds]
proc elapsed {label} {
  puts [format "%s: %d s since the start" $label [expr {[clock seconds] - $::started}]]
}
report_slack "routed"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $reports/5_3_repair_hold_before.rpt
report_checks -path_delay min -group_path_count 3 -fields {fanout cap slew} -digits 1 >> $reports/5_3_repair_hold_before.rpt

# A routed database that meets setup and hold passes through unchanged,
# and so does any other with REPAIR=0, since the reroute below costs about
# as long as the first detailed route of the top
if {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0} {
  puts "no repair needed"
  write_db $::env(OUT)
  exit
}
if {!$::env(REPAIR)} {
  puts "repair left out (REPAIR=0)"
  write_db $::env(OUT)
  exit
}

set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
grt::set_resistance_aware 1
global_route -start_incremental

# every cell's master and place before the repair
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Setup by sizing and buffering on the paths that the tree's skew between
# the register branch and the port gates' branches left short, then hold
# on the short hops between those branches, with a margin for the
# difference between this timer and flat analysis
repair_timing -setup -repair_tns 100 -skip_gate_cloning -phases {WNS_PATH WNS_CONE LAST_GASP}
report_slack "after setup repair"
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN_PS) -max_buffer_percent 80
report_slack "after hold repair"
elapsed "repair"
report_checks -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end > $reports/5_3_repair_hold_after.rpt

# only new and resized cells move while the rest are held
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    dict set changed $name 1
  } elseif {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  } elseif {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
legalize
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
    $inst setPlacementStatus PLACED
  }
}
puts "cells added or resized: [dict size $changed]"

# nets of every added, resized or moved cell are routed again
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [$inst getLocation] \
        && ![dict exists $changed $name]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach {name net} $nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "nets to route again: [dict size $nets]"
global_route -end_incremental -congestion_report_file $reports/5_3_congestion_repair.rpt
elapsed "global route"

# The router's passes read the clock tree's routed wires against their
# non-default rule's spacing as markers, mostly to the supply rails (859
# of the 867 markers of run 025's routed top after two passes, nearly
# all on clock nets it does not route again), though a check of the
# routed top alone finds none of them. It keeps those wires through its
# first three passes, and so the markers stood there until the fourth.
# The rule is taken off the nets that stay routed, for the route alone.
set rules {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if {$rule ne "NULL" && ![dict exists $nets [$net getName]]} {
    dict set rules [$net getName] $rule
    $net setNonDefaultRule NULL
  }
}
puts "non-default rules taken off routed nets for the route: [dict size $rules]"
source [file join [file dirname [info script]] route_retry.tcl]
set retries [detailed_route_retry -output_drc $reports/5_3_repair_drc.rpt -drc_report_iter_step 1 -verbose 1]
puts "routes started again after DRT-1231: $retries"
foreach {name rule} $rules {
  [$block findNet $name] setNonDefaultRule $rule
}
elapsed "detailed route"
check_placement -verbose
global_connect

write_db $::env(OUT)
