source [file join [file dirname [info script]] load_corners.tcl]
source $::env(CONES)

set block [ord::get_db_block]
set db [ord::get_db]
set prefix $::env(ECO)
set reports [file join [file dirname $::env(OUT)] reports]
file mkdir $reports
set started [clock seconds]
proc elapsed {label} {
  puts [format "%s: %d s since the start" $label [expr {[clock seconds] - $::started}]]
}

# instance names from the netlist, with the escaped brackets of the database
proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}

proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# every start cell's master and place, for the count of moved cells
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

remove_fillers
set top_layer $::env(MAX_ROUTING_LAYER)
set_routing_layers -signal M2-$top_layer -clock M4-$top_layer
set_global_routing_layer_adjustment M2-$top_layer 0.25
grt::set_resistance_aware 1
global_route -start_incremental
elapsed "incremental global route set up"

# timing before and after, on global route parasitics, as a guide only;
# sign-off judges the ECO top with extracted parasitics in every mode
set_propagated_clock [all_clocks]
proc report_slack {label} {
  estimate_parasitics -global_routing
  puts [format "%s: setup wns %.1f ps tns %.1f ps (%d endpoints), hold wns %.1f ps (%d endpoints)" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::endpoint_violation_count max] [sta::time_sta_ui [sta::worst_slack_cmd min]] \
    [sta::endpoint_violation_count min]]
}
report_slack "before"

# nets whose pins change, routed again at the end
set touched {}
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

# a net of the patched cone: new, at a start cell's pin, or at a port,
# where the port's own input buffer is read in its place
proc cone_net {token} {
  lassign $token kind first second
  switch $kind {
    net {
      set net [$::block findNet $first]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $first]
      }
    }
    pin {
      set inst [find_inst $first]
      if {$inst eq "NULL"} {
        error "eco: no start cell $first in the database"
      }
      set net [[$inst findITerm $second] getNet]
      if {$net eq "NULL"} {
        error "eco: $first/$second is not connected"
      }
    }
    port {
      set net [[$::block findBTerm $first] getNet]
      set loads [$net getITerms]
      if {[llength $loads] == 1} {
        set load [lindex $loads 0]
        if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
          foreach iterm [[$load getInst] getITerms] {
            if {[$iterm isOutputSignal]} {
              set net [$iterm getNet]
            }
          }
        }
      }
    }
    default {
      error "eco: unknown net token $token"
    }
  }
  touch $net
  return $net
}

# new gates of the patched cones
set added {}
set count 0
foreach gate $eco_gates {
  lassign $gate source master out_pin out_net inputs
  set lib_master [$db findMaster $master]
  if {$lib_master eq "NULL"} {
    error "eco: no master $master"
  }
  set inst [odb::dbInst_create $block $lib_master ${prefix}_cell_[incr count]]
  dict set added [$inst getName] $inst
  [$inst findITerm $out_pin] connect [cone_net [list net $out_net]]
  foreach input $inputs {
    lassign $input pin token
    [$inst findITerm $pin] connect [cone_net $token]
  }
}

# added registers; their clock pins are joined after placement
set clocked {}
foreach flop $eco_flops {
  lassign $flop name master inputs outputs
  set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
  dict set added [$inst getName] $inst
  foreach output $outputs {
    lassign $output pin token
    [$inst findITerm $pin] connect [cone_net $token]
  }
  foreach input $inputs {
    lassign $input pin token
    if {[lindex $token 0] eq "clock"} {
      dict set clocked [$inst getName] [list $pin [lrange $token 1 end]]
      continue
    }
    [$inst findITerm $pin] connect [cone_net $token]
  }
}

# changed registers read their new cones
foreach rewire $eco_rewires {
  lassign $rewire name pin token
  set inst [find_inst $name]
  if {$inst eq "NULL"} {
    error "eco: no register $name in the database"
  }
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  $iterm disconnect
  $iterm connect [cone_net $token]
}
global_connect
puts "cells added: [dict size $added] ([llength $eco_gates] gates, [llength $eco_flops] registers)"
puts "pins rewired: [llength $eco_rewires]"

# Each new cell goes to the mean place of the start cells that it serves:
# the registers that its cone feeds, or, in the cone of an added register
# and for that register itself, the start cells that feed it. The
# legaliser then takes the nearest free sites with every start cell locked.
proc linked {inst direction} {
  set result {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$iterm isClocked]} {
      continue
    }
    if {($direction eq "out") != [$iterm isOutputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst && ([$other isOutputSignal] != ($direction eq "out"))} {
        lappend result [$other getInst]
      }
    }
    foreach bterm [$net getBTerms] {
      lappend result $bterm
    }
  }
  return $result
}

# start cells reached through new cells, and whether an added register lies on the way
proc reach {inst direction} {
  set anchors {}
  set through_register 0
  set seen [dict create $inst 1]
  set queue [list $inst]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach other [linked $current $direction] {
      set key [expr {[string match "*dbBTerm*" $other] ? "port:[$other getName]" : [$other getName]}]
      if {[dict exists $seen $key]} {
        continue
      }
      dict set seen $key 1
      if {[string match "*dbInst*" $other] && [dict exists $::added $key]} {
        if {[string match DFF* [[$other getMaster] getName]]} {
          set through_register 1
        }
        lappend queue $other
      } else {
        lappend anchors $other
      }
    }
  }
  return [list $anchors $through_register]
}

proc centre {object} {
  set box [$object getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set place {}
dict for {name inst} $added {
  lassign [reach $inst out] anchors through_register
  if {$through_register || [string match DFF* [[$inst getMaster] getName]] || ![llength $anchors]} {
    lassign [reach $inst in] anchors
  }
  set xs 0.0
  set ys 0.0
  foreach anchor $anchors {
    lassign [centre $anchor] x y
    set xs [expr {$xs + $x}]
    set ys [expr {$ys + $y}]
  }
  if {[llength $anchors]} {
    dict set place $name [list [expr {$xs / [llength $anchors]}] [expr {$ys / [llength $anchors]}]]
  }
}
dict for {name inst} $added {
  if {![dict exists $place $name]} {
    error "eco: $name connects to nothing placed"
  }
  lassign [dict get $place $name] x y
  set master [$inst getMaster]
  $inst setLocation [expr {int($x - [$master getWidth] / 2)}] [expr {int($y - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

foreach inst [$block getInsts] {
  if {![dict exists $added [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
legalize
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 2] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] ne [$inst getLocation]} {
    incr moved
    puts "moved: $name"
  }
}
puts "start cells moved: $moved"
set displacement 0.0
set units [$block getDbUnitsPerMicron]
dict for {name inst} $added {
  lassign [dict get $place $name] x y
  lassign [centre $inst] cx cy
  set displacement [expr {max($displacement, (abs($cx - $x) + abs($cy - $y)) / $units)}]
}
puts [format "largest move of a new cell from its mean place: %.1f um" $displacement]
elapsed "placement"

# new registers hang on the leaf net of the nearest register that shares their clock
dict for {name spec} $clocked {
  lassign $spec pin siblings
  set inst [dict get $added $name]
  lassign [centre $inst] x y
  set best ""
  set best_distance 0
  foreach sibling $siblings {
    set other [find_inst $sibling]
    if {$other eq "NULL"} {
      continue
    }
    lassign [centre $other] ox oy
    set distance [expr {abs($ox - $x) + abs($oy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $other
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "eco: no register for the clock of $name"
  }
  set net [[$best findITerm $pin] getNet]
  [$inst findITerm $pin] connect $net
  touch $net
  puts [format "clock of %s: %s, from %s %.1f um away" $name [$net getName] [$best getName] [expr {$best_distance / $units}]]
}

# start cells left without a load: kept in place, since no start cell is removed
set dead 0
dict for {name net} $touched {
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 1} {
    incr dead
  }
}
puts "nets left with a driver alone: $dead"

# wires of every net whose pins changed are routed again
set rerouted 0
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "nets to route again: $rerouted"
# the route goes on past congestion, and the stage stops before detailed
# routing while any remains (GRT-0115)
utl::teeStringBegin
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt
set congested [regexp {GRT-0115} [utl::teeStringEnd]]
elapsed "global route"
puts "global route left congestion: [expr {$congested ? "yes" : "no"}]"
report_slack "after"
report_checks -path_delay max -through [get_pins ${prefix}_cell_*/*] -format end -group_path_count 5 > $reports/eco_setup.rpt
report_checks -path_delay min -through [get_pins ${prefix}_cell_*/*] -format end -group_path_count 5 > $reports/eco_hold.rpt

# a trial on a database before detailed routing stops after global route
if {[info exists ::env(ECO_TRIAL)] && $::env(ECO_TRIAL)} {
  puts "trial: detailed route left out"
  write_db $::env(OUT)
  exit
}
if {$congested} {
  error "eco: global route left congestion"
}
source [file join [file dirname [info script]] route_retry.tcl]
set retries [detailed_route_retry -output_drc $reports/eco_drc.rpt -drc_report_iter_step 1 -verbose 1]
puts "routes started again after DRT-1231: $retries"
elapsed "detailed route"

filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect
write_db $::env(OUT)
