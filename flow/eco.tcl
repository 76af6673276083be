source [file join [file dirname [info script]] load_corners.tcl]

# Parasitics extracted in a session of their own (flow/extract.tcl), read
# for each corner. This session only chooses the swaps, and
# flow/eco_apply.tcl makes them on the database as routed.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(SPEF)
}
set_propagated_clock [all_clocks]
set hold_floor $::env(ECO_HOLD_FLOOR_PS)
set hold_margin $::env(ECO_HOLD_MARGIN_PS)
set setup_margin $::env(ECO_SETUP_MARGIN_PS)
set max_rounds 12

proc report_slack {label} {
  puts [format "%s: setup wns %.1f ps tns %.1f ps (%d endpoints), hold wns %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::endpoint_violation_count max] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}

# the same cell in SLVT, or nothing where none is allowed; scan flops are
# kept from the resizer's own choices, not from a change of flavour
proc slvt_cell {cell_name} {
  if {![regsub {_(R|L)$} $cell_name {_SL} slvt_name]} {
    return ""
  }
  set cells [get_lib_cells -quiet */$slvt_name]
  if {![llength $cells]} {
    return ""
  }
  if {[get_property [lindex $cells 0] dont_use] && ![string match SDFH* $slvt_name]} {
    return ""
  }
  return [lindex $cells 0]
}

# swaps are dicts of instance name to {instance old_cell new_cell}
proc apply_swaps {swaps} {
  foreach {name swap} $swaps {
    lassign $swap inst old_cell new_cell
    replace_cell $inst $new_cell
  }
}

proc undo_swaps {swaps} {
  foreach {name swap} $swaps {
    lassign $swap inst old_cell new_cell
    replace_cell $inst [lindex [get_lib_cells */$old_cell] 0]
  }
}

# Vt swaps on the cells of every setup path within the margin, round by round. The
# flavours share their layout, so the routing stands as it is. A round that
# takes hold at either corner below the floor is undone, and the stage stops.
# Paths from scan_en and test_mode are passed over: the flow SDC leaves them
# free, but every sign-off mode holds them constant. Where hold already
# stands under the floor, a round may not lower it further.
set masters {}
foreach inst [get_cells *] {
  dict set masters [get_full_name $inst] [get_property $inst ref_name]
}

report_slack "before"
set total 0
for {set round 1} {$round <= $max_rounds} {incr round} {
  # hold first, since a slack query after find_timing_paths leaves its
  # paths pointing at freed data (signal 11)
  set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $setup_margin]
  if {![llength $paths]} {
    break
  }
  set swaps {}
  foreach path $paths {
    if {[get_full_name [get_property $path startpoint]] in {scan_en test_mode}} {
      continue
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set name [get_full_name $inst]
      if {[dict exists $swaps $name]} {
        continue
      }
      set old_cell [get_property $inst ref_name]
      set new_cell [slvt_cell $old_cell]
      if {$new_cell ne ""} {
        dict set swaps $name [list $inst $old_cell $new_cell]
      }
    }
  }

  # swapped once every path is read, since a swap leaves the other paths
  # of the round pointing at timing arcs that no longer exist
  apply_swaps $swaps
  if {![dict size $swaps]} {
    puts "round $round: no cell left to swap on [llength $paths] failing paths"
    break
  }
  if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < min($hold_floor, $hold_before)} {
    undo_swaps $swaps
    puts "round $round: [dict size $swaps] swaps undone, hold would fall below $hold_floor ps"
    break
  }
  incr total [dict size $swaps]
  report_slack "round $round, [dict size $swaps] swaps"
}
report_slack "after $total swaps"

# Drivers of nets whose pins stand within the slew margin of the limit at
# the slow corner get the SLVT flavour as well, since sign-off's extraction
# read two pins of the partition 0.9 ps over 320 ps in run 021 where this
# one read them under it. Undone if hold falls as above.
set slew_limit [expr {320.0 - $::env(ECO_SLEW_MARGIN_PS)}]
set_max_transition $slew_limit [current_design]
set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
sta::redirect_string_begin
report_check_types -max_slew -violators
set slew_report [sta::redirect_string_end]
set swaps {}
foreach line [split $slew_report "\n"] {
  if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+} $line -> pin_name]} {
    continue
  }
  foreach net [get_nets -quiet -of_objects [get_pins -quiet $pin_name]] {
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set inst [get_cells -of_objects $driver]
      set name [get_full_name $inst]
      set old_cell [get_property $inst ref_name]
      set new_cell [slvt_cell $old_cell]
      if {$new_cell ne "" && ![dict exists $swaps $name]} {
        dict set swaps $name [list $inst $old_cell $new_cell]
      }
    }
  }
}
apply_swaps $swaps
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < min($hold_floor, $hold_before)} {
  undo_swaps $swaps
  puts "slew: [dict size $swaps] swaps undone, hold would fall below $hold_floor ps"
} else {
  puts "slew: [dict size $swaps] drivers swapped for pins over [format %.0f $slew_limit] ps"
}

# Cells on hold paths under the hold margin take the next slower flavour
# (SLVT to LVT, LVT to RVT), where their setup slack allows, round by
# round. Sign-off read hold 8.1 ps under zero on scan hops of the top in
# run 021, which the routed database can gain this way without a reroute.
# A round that takes setup below its margin, or below where it stood, is
# undone and the step stops.
proc slower_cell {cell_name} {
  if {[regsub {_SL$} $cell_name {_L} slower_name] || [regsub {_L$} $cell_name {_R} slower_name]} {
    set cells [get_lib_cells -quiet */$slower_name]
    if {[llength $cells] && ![get_property [lindex $cells 0] dont_use]} {
      return [lindex $cells 0]
    }
  }
  return ""
}
set hold_total 0
for {set round 1} {$round <= $max_rounds} {incr round} {
  set setup_before [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_before [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set paths [find_timing_paths -path_delay min -group_path_count 2000 -endpoint_path_count 1 -slack_max $hold_margin]
  if {![llength $paths]} {
    break
  }
  # names only, since the slack queries below free the paths' data
  set candidates {}
  foreach path $paths {
    # the launching register is left as it is
    set start [get_property $path startpoint]
    set launch ""
    if {![get_property $start is_port]} {
      set launch [get_full_name [get_cells -of_objects $start]]
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      if {[get_full_name [get_cells -of_objects $pin]] ne $launch} {
        lappend candidates [get_full_name $pin]
      }
    }
  }
  unset paths
  set swaps {}
  set tight 0
  foreach pin_name [lsort -unique $candidates] {
    set pin [get_pins $pin_name]
    set inst [get_cells -of_objects $pin]
    set name [get_full_name $inst]
    if {[dict exists $swaps $name]} {
      continue
    }
    set setup_slack [sta::time_sta_ui [get_property $pin slack_max]]
    if {$setup_slack < 2 * $setup_margin} {
      incr tight
      continue
    }
    set old_cell [get_property $inst ref_name]
    set new_cell [slower_cell $old_cell]
    if {$new_cell ne ""} {
      dict set swaps $name [list $inst $old_cell $new_cell]
    }
  }
  if {![dict size $swaps]} {
    puts "hold round $round: no cell left to swap on [llength [lsort -unique $candidates]] output pins of the hold paths under $hold_margin ps ($tight without the setup slack)"
    break
  }
  apply_swaps $swaps
  set setup_after [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold_after [sta::time_sta_ui [sta::worst_slack_cmd min]]
  if {$setup_after < min($setup_margin, $setup_before) || $hold_after < $hold_before} {
    undo_swaps $swaps
    puts "hold round $round: [dict size $swaps] swaps undone, setup [format %.1f $setup_after] ps, hold [format %.1f $hold_after] ps"
    break
  }
  incr hold_total [dict size $swaps]
  report_slack "hold round $round, [dict size $swaps] swaps ($tight cells without the setup slack)"
}
report_slack "after $hold_total swaps to slower cells"

# share of SLVT cells
set count 0
set slvt 0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[string match *_ASAP7_75t_* $cell] && ![string match {TAPCELL*} $cell] && ![string match {FILLER*} $cell] \
        && ![string match {DECAP*} $cell]} {
    incr count
    if {[string match *_SL $cell]} {
      incr slvt
    }
  }
}
puts [format "slvt cells %d of %d (%.1f%%)" $slvt $count [expr {100.0 * $slvt / max($count, 1)}]]

# every cell whose master changed
set file [open $::env(OUT) w]
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {$cell ne [dict get $masters [get_full_name $inst]]} {
    puts $file "[[sta::sta_to_db_inst $inst] getName] $cell"
  }
}
close $file
