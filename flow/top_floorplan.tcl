source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]

proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 4} {
    error "expected four instances of $master_name, found [llength $found]"
  }
  return [lsort -dictionary -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} $found]
}

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# sizes from the abstracts
set partitions [instances_of $::env(PART_MASTER)]
set srams [instances_of $::env(SRAM_MASTER)]
set part_master [[lindex $partitions 0] getMaster]
set part_width [microns [$part_master getWidth]]
set part_height [microns [$part_master getHeight]]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [microns [$sram_master getWidth]]
set sram_height [microns [$sram_master getHeight]]
set row_height 0.270

# x positions sit on a common multiple of the site, M1, M3 and M5 pitches so
# that the partitions' M5 pins stay on the top's tracks
set x_grid $::env(TOP_X_GRID)
set halo $::env(MACRO_ROWS_HALO_Y)
set channel $::env(TOP_CHANNEL)
set edge $::env(TOP_EDGE)
set top_margin $::env(TOP_MARGIN)

# outline, 5:1, the row of partitions in the middle of the width with at
# least the edge margin each side
set core_ly [snap $halo $row_height]
set part_step [snap [expr {$part_width + $channel}] $x_grid]
set strip_top [snap [expr {$core_ly + $sram_height + $halo}] $row_height]
if {abs($strip_top - $::env(TOP_STRIP)) > 1e-6} {
  error "strip of $strip_top um, the partition was shaped for $::env(TOP_STRIP) um"
}
set core_uy [expr {$strip_top + $part_height}]
set die_uy [expr {$core_uy + $top_margin}]
set die_ux [expr {round(5.0 * $die_uy * [$block getDbUnitsPerMicron]) / double([$block getDbUnitsPerMicron])}]
set span [expr {3 * $part_step + $part_width}]
set core_lx [expr {floor(($die_ux - $span) / 2.0 / $x_grid + 1e-6) * $x_grid}]
if {$core_lx < $edge - 1e-6 || $die_ux - $core_lx - $span < $edge - 1e-6} {
  error "edges of [expr {$core_lx}] and [expr {$die_ux - $core_lx - $span}] um, least $edge um"
}
set core_ux [expr {$core_lx + $span}]
puts [format "outline: die %.3f x %.3f um, partition %.3f x %.3f um, channel %.3f um, strip %.3f um" \
  $die_ux $die_uy $part_width $part_height [expr {$part_step - $part_width}] $strip_top]

initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(MAKE_TRACKS)

# partitions west to east above the strip
set index 0
foreach inst $partitions {
  set x [expr {$core_lx + $index * $part_step}]
  place_macro -macro_name [$inst getName] -location [list $x $strip_top] -orientation R0
  $inst setPlacementStatus FIRM
  incr index
}

# buffer srams below their partitions with pins towards the partition's lane
# logic, upright since a turned macro's M4 pins would cross the M4 direction,
# and paired across the outer channels (R0 at the east end of an even
# partition's span, MY at the west end of an odd one's) to keep the strip's
# ends and middle open for the ring node and the shared control
foreach part $partitions sram $srams {
  set part_x [microns [[$part getBBox] xMin]]
  if {[lsearch $partitions $part] % 2 == 0} {
    set x [expr {floor(($part_x + $part_width - $sram_width) / $x_grid) * $x_grid}]
    set orient R0
  } else {
    set x $part_x
    set orient MY
  }
  place_macro -macro_name [$sram getName] -location [list $x $core_ly] -orientation $orient
  $sram setPlacementStatus FIRM
}

# pins
proc bit_names {name msb lsb} {
  set names {}
  for {set i $lsb} {$i <= $msb} {incr i} {
    lappend names "$name\[$i\]"
  }
  return $names
}

proc spread_pins {names layer side from to} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [microns [$tech_layer getWidth]]
  set depth 0.12
  set grid [lindex [$block findTrackGrid $tech_layer] 0]
  if {$side eq "north" || $side eq "south"} {
    set tracks [$grid getGridX]
  } else {
    set tracks [$grid getGridY]
  }
  set track_origin [microns [lindex $tracks 0]]
  set track_pitch [expr {[microns [lindex $tracks 1]] - $track_origin}]
  set step [expr {($to - $from) / double([llength $names])}]
  set k 0
  foreach name $names {
    if {[$block findBTerm $name] eq "NULL"} {
      error "port $name not in the netlist"
    }
    set along [expr {$from + ($k + 0.5) * $step}]
    set along [expr {$track_origin + round(($along - $track_origin) / $track_pitch) * $track_pitch}]
    switch $side {
      north {set location [list $along [expr {[microns [$die yMax]] - $depth / 2}]]}
      south {set location [list $along [expr {[microns [$die yMin]] + $depth / 2}]]}
      west {set location [list [expr {[microns [$die xMin]] + $depth / 2}] $along]}
      east {set location [list [expr {[microns [$die xMax]] - $depth / 2}] $along]}
    }
    if {$side eq "north" || $side eq "south"} {
      set size [list $width $depth]
    } else {
      set size [list $depth $width]
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary -placed_status
    incr k
  }
}

# Formatter pins stand over the channels and the end margins, in order from
# west to east. The global router takes M7 over a partition for unreachable,
# since the partition blocks M1 to M6 whole, so a pin above a partition was
# routed along the north band and down a channel on M3 and M4 (300 um,
# slews up to 1,012 ps, run 016).
proc north_gaps {partitions} {
  set die [[ord::get_db_block] getDieArea]
  set inset 0.3
  set gaps {}
  set west [microns [$die xMin]]
  foreach part $partitions {
    lappend gaps [list [expr {$west + $inset}] [expr {[microns [[$part getBBox] xMin]] - $inset}]]
    set west [microns [[$part getBBox] xMax]]
  }
  lappend gaps [list [expr {$west + $inset}] [expr {[microns [$die xMax]] - $inset}]]
  return $gaps
}

proc spread_pins_over {names layer side gaps} {
  set total 0.0
  foreach gap $gaps {
    set total [expr {$total + [lindex $gap 1] - [lindex $gap 0]}]
  }
  set start 0
  set covered 0.0
  foreach gap $gaps {
    set covered [expr {$covered + [lindex $gap 1] - [lindex $gap 0]}]
    set end [expr {int(round($covered / $total * [llength $names]))}]
    spread_pins [lrange $names $start [expr {$end - 1}]] $layer $side {*}$gap
    set start $end
  }
}

# block data by place with place 0 westmost, and the handshake, tags and
# flags in the middle
set north {}
foreach place {0 1 2 3} {
  if {$place == 2} {
    set north [concat $north in_valid in_ready [bit_names in_lane_valid 3 0] \
      [bit_names in_last 3 0] [bit_names in_track 19 0]]
  }
  set north [concat $north [bit_names in_data [expr {64 * $place + 63}] [expr {64 * $place}]]]
}
spread_pins_over $north M7 north [north_gaps $partitions]

# lanes 8p to 8p+7 and partition p's scan chains under partition p, clear of its SRAM
foreach part $partitions sram $srams {
  set p [lsearch $partitions $part]
  set south {}
  for {set lane [expr {8 * $p}]} {$lane < 8 * $p + 8} {incr lane} {
    set south [concat $south \
      [bit_names out_data [expr {8 * $lane + 7}] [expr {8 * $lane}]] \
      [list "out_valid\[$lane\]" "out_credit\[$lane\]"]]
  }
  for {set chain [expr {10 * $p}]} {$chain < 10 * $p + 10} {incr chain} {
    lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
  }
  set part_box [$part getBBox]
  set sram_box [$sram getBBox]
  if {[$sram_box xMin] > [$part_box xMin]} {
    set from [microns [$part_box xMin]]
    set to [expr {[microns [$sram_box xMin]] - $halo}]
  } else {
    set from [expr {[microns [$sram_box xMax]] + $halo}]
    set to [microns [$part_box xMax]]
  }
  spread_pins $south M5 south $from $to
}

# clock, resets, power handshake and test control below the middle channel,
# so that the clock root and the shared control sit at the strip's centre
set middle_west [microns [[[lindex $partitions 1] getBBox] xMax]]
set middle_east [microns [[[lindex $partitions 2] getBBox] xMin]]
set centre [concat [bit_names scan_in 43 40] [bit_names scan_out 43 40] \
  rst_n pwr_off_req clk pwr_off_ack test_mode scan_en \
  [bit_names scan_in 46 44] [bit_names scan_out 46 44]]
spread_pins $centre M5 south $middle_west $middle_east

# register ring and its scan chain on the west edge beside the ring node
set west [concat ring_clk ring_rst_n ring_in_valid [bit_names ring_in_data 7 0] \
  ring_out_valid [bit_names ring_out_data 7 0] "scan_in\[47\]" "scan_out\[47\]"]
spread_pins $west M4 west $core_ly $strip_top

set unplaced 0
foreach bterm [$block getBTerms] {
  set bpins [$bterm getBPins]
  if {[llength $bpins] == 0 || [[lindex $bpins 0] getPlacementStatus] in {NONE UNPLACED}} {
    puts "unplaced port [$bterm getName]"
    incr unplaced
  }
}
if {$unplaced > 0} {
  error "$unplaced ports without a place"
}

# outline for the bump map
proc box_list {box} {
  return [format "\[%.3f, %.3f, %.3f, %.3f\]" [microns [$box xMin]] [microns [$box yMin]] \
    [microns [$box xMax]] [microns [$box yMax]]]
}
set entries {}
foreach part $partitions {
  lappend entries [format "\"%s\": %s" [$part getName] [box_list [$part getBBox]]]
}
set channels {}
foreach west_part [lrange $partitions 0 end-1] east_part [lrange $partitions 1 end] {
  lappend channels [format "\[%.3f, %.3f, %.3f, %.3f\]" \
    [microns [[$west_part getBBox] xMax]] [microns [[$west_part getBBox] yMin]] \
    [microns [[$east_part getBBox] xMin]] [microns [[$west_part getBBox] yMax]]]
}
set outline [open [file join [file dirname $::env(OUT)] outline.json] w]
puts $outline "\{"
puts $outline "  \"die\": [box_list [$block getDieArea]],"
puts $outline "  \"core\": [box_list [$block getCoreArea]],"
puts $outline [format "  \"strip\": \[%.3f, %.3f, %.3f, %.3f\]," 0 0 [microns [[$block getDieArea] xMax]] $strip_top]
puts $outline "  \"partitions\": \{[join $entries {, }]\},"
puts $outline "  \"channels\": \[[join $channels {, }]\]"
puts $outline "\}"
close $outline

write_db $::env(OUT)
