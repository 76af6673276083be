foreach lib $::env(LIBS) {
  read_liberty $lib
}
read_db $::env(DB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# a register is gated when a clock gate lies between it and the port
proc gated {net} {
  for {set depth 0} {$depth < 200} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 0
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "clock net [$net getName] has no driver"
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set net [[$inst findITerm A] getNet]
  }
  error "no clock port above [$net getName]"
}

# registers on port paths, as sign-off takes them
set ports {}
foreach port [all_inputs -no_clocks] {
  if {![regexp {^(scan_|test_mode|rst_n|ring_rst_n)} [get_full_name $port]]} {
    lappend ports $port
  }
}
set port_registers {}
foreach pin [concat [get_fanout -from $ports -endpoints_only] [get_fanin -to [all_outputs] -startpoints_only]] {
  if {![get_property $pin is_port]} {
    dict set port_registers [[[sta::sta_to_db_pin $pin] getInst] getName] 1
  }
}

# clock pins by group
set rows {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] || [string match DFF* $master]} {
    set iterm [$inst findITerm CLK]
  } elseif {$master eq $::env(SRAM_MASTER) || $master eq $::env(PART_MASTER)} {
    set iterm [$inst findITerm clk]
  } else {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set clock [get_full_name $clocks]
  if {$master eq $::env(SRAM_MASTER)} {
    set group sram
  } elseif {$master eq $::env(PART_MASTER)} {
    set group partition
  } elseif {$clock eq "ring_clk"} {
    set group ring_clk
  } elseif {[gated $net]} {
    set group gated
  } else {
    set group ungated
  }
  set arrival [get_property $pin arrival_max_rise]
  set slew [get_property $pin slew_max_rise]
  lappend rows [list $group $arrival $slew]
  if {[dict exists $port_registers [$inst getName]] && $group in {ungated gated}} {
    lappend rows [list port $arrival $slew]
  }
}

proc stats {values} {
  set values [lsort -real $values]
  set count [llength $values]
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  return [list $count [lindex $values 0] [lindex $values [expr {$count / 2}]] [lindex $values end] [expr {$sum / $count}]]
}

set limit [expr {0.05 * $::env(PERIOD_PS)}]
set out [open $::env(OUT) w]
puts $out [format "%-10s %6s %8s %8s %8s %8s %8s %9s" group pins min median max mean skew slew_max]
foreach group {ungated gated port sram partition ring_clk} {
  set arrivals {}
  set slews {}
  foreach row $rows {
    if {[lindex $row 0] eq $group} {
      lappend arrivals [lindex $row 1]
      lappend slews [lindex $row 2]
    }
  }
  if {![llength $arrivals]} {
    error "no clock pins in group $group"
  }
  lassign [stats $arrivals] count min median max mean
  puts $out [format "%-10s %6d %8.1f %8.1f %8.1f %8.1f %8.1f %9.1f" $group $count $min $median $max $mean \
    [expr {$max - $min}] [lindex [lsort -real $slews] end]]
  if {$group eq "port"} {
    set over 0
    foreach value $arrivals {
      if {abs($value - $mean) > $limit} {
        incr over
      }
    }
    set port_line [format "port registers over %.1f ps from their mean: %d of %d" $limit $over $count]
  }
}
puts $out $port_line

# insertion delay from each clock port
proc span {rows groups} {
  set arrivals {}
  foreach row $rows {
    if {[lindex $row 0] in $groups} {
      lappend arrivals [lindex $row 1]
    }
  }
  lassign [stats $arrivals] count min median max
  return [format "%.1f to %.1f ps over %d" $min $max $count]
}
puts $out "latency clk: registers [span $rows {ungated gated}], partition clock pins [span $rows partition]"
puts $out "latency ring_clk: registers [span $rows ring_clk]"
close $out
