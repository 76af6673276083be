set label "$::env(MODE) $::env(CORNER)"
set report [open $::env(OUT) w]

proc verdict {kind text} {
  global label report
  puts $report "$kind flat $label: $text"
  close $report
  puts "$kind flat $label: $text"
  exit [expr {$kind eq "FAIL"}]
}

foreach name {PART_NETLIST TOP_NETLIST PART_SPEF TOP_SPEF SDC} {
  if {![file readable $::env($name)]} {
    verdict FAIL "missing $::env($name)"
  }
}
foreach lib $::env(LIBS) {
  if {![file readable $lib]} {
    verdict FAIL "missing $lib"
  }
}

# libraries of one corner only
suppress_msg 1212
foreach lib $::env(LIBS) {
  read_liberty $lib
}

# both levels linked flat
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)

# physical cells (taps, fill, decap) have no Liberty and no signal pins
set unresolved {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL" && [llength [get_pins -quiet -of_objects $inst]] > 0} {
    lappend unresolved "[get_full_name $inst] ([get_property $inst ref_name])"
  }
}
if {[llength $unresolved] > 0} {
  verdict FAIL "[llength $unresolved] instances without a Liberty cell, first [lindex $unresolved 0]"
}

set copies {}
foreach inst [get_cells -quiet -filter "ref_name == $::env(PART)" *] {
  lappend copies [get_full_name $inst]
}
if {[llength $copies] != $::env(COPIES)} {
  verdict FAIL "[llength $copies] copies of $::env(PART) in $::env(TOP), expected $::env(COPIES)"
}

proc read_parasitics {} {
  global copies
  read_spef $::env(TOP_SPEF)
  foreach copy $copies {
    read_spef -path $copy $::env(PART_SPEF)
  }
}

# the sdc picks its port reference pins from the built tree, and here takes
# those of the top alone, read in a session of their own
set ::clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
if {$::clock_tree_built} {
  if {![file readable $::env(REFERENCE)]} {
    verdict FAIL "missing $::env(REFERENCE)"
  }
  set stream [open $::env(REFERENCE)]
  set ::port_reference [dict create {*}[read $stream]]
  close $stream
  foreach clock {clk ring_clk} {
    if {![dict exists $::port_reference $clock]} {
      verdict FAIL "no reference register of $clock in $::env(REFERENCE)"
    }
  }
}
source $::env(SDC)
if {$::clock_tree_built} {
  foreach clock [all_clocks] {
    if {![$clock is_virtual]} {
      set_propagated_clock $clock
    }
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# parasitics after the sdc, whose loads and drivers they then take
read_parasitics

# every driver with a load is annotated
set annotation [file rootname $::env(OUT)].annotation
report_parasitic_annotation -report_unannotated > $annotation
set stream [open $annotation]
set text [read $stream]
close $stream
if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
  verdict FAIL "no parasitic annotation report"
}
set unloaded {}
set missing {}
set listing [lindex [regexp -inline {unannotated drivers\.\n(.*?)Found} $text] 1]
foreach name [split [string trim $listing] \n] {
  set name [string trim $name]
  if {$name eq ""} {
    continue
  }
  if {[llength [get_ports -quiet $name]] > 0} {
    set net [get_nets -quiet $name]
    set others 0
  } else {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
    set others 1
  }
  if {[llength $net] > 0 && [llength [get_pins -quiet -of_objects $net]] > $others} {
    lappend missing $name
  } else {
    lappend unloaded $name
  }
}

proc ps {seconds} {
  format %.1f [sta::time_sta_ui $seconds]
}

set setup_wns [sta::worst_slack_cmd max]
set setup_tns [sta::total_negative_slack_cmd max]
set setup_count [sta::endpoint_violation_count max]
set hold_wns [sta::worst_slack_cmd min]
set hold_tns [sta::total_negative_slack_cmd min]
set hold_count [sta::endpoint_violation_count min]

puts $report "flat timing of $::env(TOP) with [llength $copies] copies of $::env(PART)"
puts $report "mode $::env(MODE), corner $::env(CORNER), clocks $::env(CLOCKS)"
puts $report "sdc $::env(SDC)"
puts $report "netlists $::env(TOP_NETLIST) $::env(PART_NETLIST)"
puts $report "parasitics $::env(TOP_SPEF), and $::env(PART_SPEF) for each copy"
puts $report "libraries $::env(LIBS)"
if {[info exists ::port_reference]} {
  puts $report "port budgets from [dict get $::port_reference clk] (clk), [dict get $::port_reference ring_clk] (ring_clk), the top's own mean"
}
puts $report "unannotated drivers with loads [llength $missing], without loads [llength $unloaded] ([lrange $unloaded 0 9])"
puts $report ""
puts $report [format "%-6s %10s %14s %10s" check wns_ps tns_ps failing]
puts $report [format "%-6s %10s %14s %10d" setup [ps $setup_wns] [ps $setup_tns] $setup_count]
puts $report [format "%-6s %10s %14s %10d" hold [ps $hold_wns] [ps $hold_tns] $hold_count]
puts $report ""

# worst endpoints of each check, then the worst paths in full
foreach {check delay} {setup max hold min} {
  puts $report "$check, worst endpoints"
  puts $report [format "%10s  %-s" slack_ps "start -> end"]
  foreach path [find_timing_paths -path_delay $delay -group_path_count 20 -endpoint_path_count 1 -sort_by_slack] {
    puts $report [format "%10.1f  %s -> %s" [get_property $path slack] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  puts $report ""
}
close $report
report_checks -path_delay max -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(OUT)
report_checks -path_delay min -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $::env(OUT)
set report [open $::env(OUT) a]

# verdict
if {[llength $missing] > 0} {
  verdict FAIL "[llength $missing] drivers with loads lack parasitics, first [lindex $missing 0]"
}
if {$setup_wns > 1e20 || $hold_wns > 1e20} {
  verdict FAIL "no path is timed"
}
set figures "setup wns [ps $setup_wns] ps, tns [ps $setup_tns] ps, $setup_count failing,\
 hold wns [ps $hold_wns] ps, tns [ps $hold_tns] ps, $hold_count failing"
if {$setup_wns < 0 || $hold_wns < 0} {
  verdict FAIL $figures
}
verdict pass $figures
