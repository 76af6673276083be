read_db $::env(DB)

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set failed 0

proc report {kind item text} {
  global failed
  puts "$kind $item: $text"
  if {$kind eq "FAIL"} {
    incr failed
  }
}

proc um {value} {
  global micron
  return [expr {double($value) / $micron}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}

# utilization, judged on the final database; fill and decap fill the rest
# of the rows after routing and do not count
set used 0.0
foreach inst [concat $cells $macros] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
if {$::env(FINAL) eq "1"} {
  if {$utilization < 53.5 || $utilization > 54.5} {
    report FAIL utilization [format "%.2f%% of the core, target 54%% within half a point" $utilization]
  } else {
    report pass utilization [format "%.2f%% of the core, target 54%% within half a point" $utilization]
  }
} else {
  report note utilization [format "%.1f%% of the core before the tree and routing, target 54%% on the final database" $utilization]
}

# channel between partitions, from the top's settings
if {$::env(TOP_PART_CHANNEL) eq ""} {
  report note channel "the top floorplan gives no partition channel yet"
} elseif {$::env(TOP_PART_CHANNEL) > 12.0} {
  report FAIL channel "$::env(TOP_PART_CHANNEL) um between partitions, at most 12 um"
} else {
  report pass channel "$::env(TOP_PART_CHANNEL) um between partitions"
}

# two srams at the west and east ends, flush with the north core edge,
# pins facing the logic between them
set macros [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $macros]
if {[llength $macros] != 2} {
  report FAIL macros "[llength $macros] macros, expected two"
} else {
  lassign $macros west east
  foreach inst $macros side {west east} orient {MY R0} {
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orient} {
      report FAIL orientation "[$inst getName] at the $side end is [$inst getOrient], expected $orient"
    } else {
      report pass orientation "[$inst getName] is $orient"
    }
    set edge [expr {$side eq "west" ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
    set north [expr {[$core yMax] - [$box yMax]}]
    if {$edge != 0 || $north < 0 || [um $north] > 0.048} {
      report FAIL position "[$inst getName] is [um $edge] um from the $side core edge and [um $north] um below the north edge"
    } else {
      report pass position "[$inst getName] at the $side end, flush with the north edge"
    }
  }
}

# keep-out of 2 um around each sram: no row and no cell
set halo [expr {round(2.0 * $micron)}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  set inside 0
  foreach cell $cells {
    set cell_box [$cell getBBox]
    if {[$cell_box xMin] < $x1 && [$cell_box xMax] > $x0 && [$cell_box yMin] < $y1 && [$cell_box yMax] > $y0} {
      incr inside
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && [$row_box xMax] > $x0 && [$row_box yMin] < $y1 && [$row_box yMax] > $y0} {
      incr inside
    }
  }
  if {$inside} {
    report FAIL keepout "$inside rows or cells within 2 um of [$inst getName]"
  } else {
    report pass keepout "nothing within 2 um of [$inst getName]"
  }
}

# signal pins on M5 at the south edge, supply pins on M6
set wrong {}
set signals 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$supply} {
        if {$layer ne "M6"} {
          lappend wrong "[$bterm getName] on $layer"
        }
      } elseif {$layer ne "M5" || [$box yMin] != [$die yMin]} {
        lappend wrong "[$bterm getName] on $layer at y [um [$box yMin]]"
      }
    }
  }
  if {!$supply} {
    incr signals
  }
}
if {[llength $wrong]} {
  report FAIL pins "[llength $wrong] pins off their side or layer: [lrange $wrong 0 9]"
} else {
  report pass pins "$signals signal pins on M5 at the south edge, supply pins on M6"
}

# routing layers M1 to M6
set top_layer [[[ord::get_db_tech] findLayer M6] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_layer} {
        lappend high [$net getName]
        break
      }
    }
  }
}

# signal wires, read from the routed DEF since the database's wire shapes
# have no Tcl interface
if {[info exists ::env(DEF)] && $::env(DEF) ne ""} {
  set file [open $::env(DEF)]
  set text [read $file]
  close $file
  set start [string first "\nNETS " $text]
  set end [string first "\nEND NETS" $text]
  if {$start < 0 || $end < 0} {
    report FAIL layers "no NETS section in $::env(DEF)"
  }
  set net ""
  foreach line [split [string range $text $start $end] "\n"] {
    if {[regexp {^- (\S+)} $line -> name]} {
      set net $name
    }
    if {[regexp {(?:ROUTED|NEW) (M[7-9])\M} $line]} {
      lappend high $net
    }
  }
}
if {$::env(MAX_ROUTING_LAYER) ne "M6"} {
  report FAIL layers "the flow routes up to $::env(MAX_ROUTING_LAYER), the partition ends at M6"
} elseif {[llength $high]} {
  report FAIL layers "[llength [lsort -unique $high]] nets above M6"
} else {
  report pass layers "wires and pins within M1 to M6"
}

# scan chains from scan_in[i] to scan_out[i], at most 800 flops each

# the scan input or output port that a net reaches, through buffers
proc successor {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[string match BUF* [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[successor [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  return $found
}

set scan_flops 0
foreach inst $cells {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chained 0
set chain 0
while {[set port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set net [$port getNet]
  set length 0
  set end ""
  while {$length <= $scan_flops} {
    set found [successor $net]
    set next [lindex $found 0]
    if {[llength $found] != 1 || [string match scan_out* $next]} {
      set end [join $found]
      break
    }
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set chained [expr {$chained + $length}]
  if {$end ne "scan_out\[$chain\]"} {
    report FAIL chains "chain $chain leaves scan_in\[$chain\] and ends at '$end' after $length flops"
  } elseif {$length > 800} {
    report FAIL chains "chain $chain holds $length flops, at most 800"
  } else {
    report pass chains "chain $chain holds $length flops"
  }
  incr chain
}
if {$chain != 10} {
  report FAIL chains "$chain scan inputs, expected 10"
}
if {$chained != $scan_flops} {
  report FAIL chains "$chained of $scan_flops scan flops are on a chain"
}

if {$failed} {
  exit 1
}
