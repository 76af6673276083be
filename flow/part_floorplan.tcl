source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# synthesized area
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# core = (growth x synthesized cell area + taps + srams) / 0.54, where 54% is
# the utilization target of the final database; the growth for scan, the
# clock tree, repair and hold buffers is the mean of the routed partitions
# of runs 019 to 021 (1.322, 1.301, 1.323 from 6,731.9 um2 synthesized),
# whose spread of 1.6% then moves the final figure by less than half a point
set growth 1.316
set utilization 0.54
set row_height 0.270
set site_width 0.054
set margin [expr {4 * $row_height}]

# shape from the 5:1 die: four partitions and three channels beside each
# other, two edge margins, above the strip, so 4 w + c = 5 (h + s); the top
# steps partitions by their width and the least channel, rounded up to its
# x grid, so the channel follows the width
set above [expr {$::env(TOP_STRIP) + $::env(TOP_MARGIN)}]
proc top_channel {die_width} {
  set step [expr {ceil(($die_width + $::env(TOP_CHANNEL)) / $::env(TOP_X_GRID) - 1e-6) * $::env(TOP_X_GRID)}]
  return [expr {$step - $die_width}]
}
proc partition_height {die_area across above} {
  set b [expr {5.0 * $above - $across}]
  return [expr {(-$b + sqrt($b * $b + 80.0 * $die_area)) / 10.0}]
}

set tap_master [[ord::get_db] findMaster $::env(TAP_CELL_NAME)]
set tap_cell_area [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $micron / $micron}]
set core_area [expr {($growth * $cell_area + $macro_area) / $utilization}]
set core_height [expr {sqrt($core_area / 5.0)}]
for {set pass 0} {$pass < 3} {incr pass} {
  set core_width [expr {$core_area / $core_height}]
  set die_area [expr {($core_width + 2 * $margin) * ($core_height + 2 * $margin)}]
  set across [expr {3 * [top_channel [expr {$core_width + 2 * $margin}]] + 2 * $::env(TOP_EDGE)}]
  set core_height [expr {[partition_height $die_area $across $above] - 2 * $margin}]
  set rows [expr {ceil($core_height / $row_height)}]
  # taps alternate between rows, so a row holds one each two distances and
  # its two end caps
  set taps_per_row [expr {ceil($core_width / $::env(TAP_DISTANCE) / 2.0) + 2}]
  set tap_area [expr {$rows * $taps_per_row * $tap_cell_area}]
  set core_area [expr {($growth * $cell_area + $tap_area + $macro_area) / $utilization}]
}
set rows [expr {2 * int(round($core_height / $row_height / 2))}]
set core_height [expr {$rows * $row_height}]

# The width then comes from the 5:1 die and not from the area, since whole
# row pairs move the ratio by up to 0.4% (4.974 to 1 from the area alone)
# and the width moves the utilization by less than 0.2 point. The die is
# w + 3 step + 2 edge wide for a partition w wide and a step of w plus its
# channel, so each step on the grid near the area's gives the widest w
# that keeps to that step and to the 5:1 width with the least edges.
set die_target [expr {5.0 * ($core_height + 2 * $margin + $above)}]
set grid $::env(TOP_X_GRID)
set area_step [expr {ceil(($core_area / $core_height + 2 * $margin + $::env(TOP_CHANNEL)) / $grid)}]
set part_width 0.0
foreach offset {-3 -2 -1 0 1 2 3} {
  set step [expr {($area_step + $offset) * $grid}]
  set width [expr {min($die_target - 3 * $step - 2 * $::env(TOP_EDGE), $step - $::env(TOP_CHANNEL))}]
  if {$width > $step - $grid - $::env(TOP_CHANNEL) && $width > $part_width} {
    set part_width $width
  }
}
if {$part_width == 0.0} {
  error "no channel step gives a 5:1 die"
}
set core_width [expr {floor(($part_width - 2 * $margin) / $site_width + 1e-6) * $site_width}]
set channel [top_channel [expr {$core_width + 2 * $margin}]]
# the top widens its edges to the 5:1 width
set top_height [expr {$core_height + 2 * $margin + $above}]
set top_width [expr {5.0 * $top_height}]
puts [format "outline: cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.3f x %.3f um" \
  $cell_area $tap_area $macro_area $core_width $core_height]
puts [format "outline: %.2f%% at a growth of %.3f" \
  [expr {100.0 * ($growth * $cell_area + $tap_area + $macro_area) / ($core_width * $core_height)}] $growth]
puts [format "outline: top die %.3f x %.3f um (%.1f um2, %.3f to 1), channel %.3f um" \
  $top_width $top_height [expr {$top_width * $top_height}] [expr {$top_width / $top_height}] $channel]

# die with a margin of four rows
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $::env(PLACE_SITE) \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $::env(MAKE_TRACKS)

# srams at the west and east ends, flush with the north edge, pins facing
# inwards; the bottom edge is rounded down to the M4 track pitch, which
# place_macro keeps so that every M4 pin lies on a track
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
set macros [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $macros]
if {[llength $macros] != 2} {
  error "expected two srams, found [llength $macros]"
}
lassign $macros west east
set macro_width [expr {double([[$west getMaster] getWidth]) / $micron}]
set macro_height [expr {double([[$west getMaster] getHeight]) / $micron}]
set m4_pitch 0.048
set macro_bottom [expr {floor(($core_top - $macro_height) / $m4_pitch) * $m4_pitch}]
place_macro -macro_name [$west getName] -orientation MY -location [list $core_left $macro_bottom]
place_macro -macro_name [$east getName] -orientation R0 -location [list [expr {$core_right - $macro_width}] $macro_bottom]

# signal pins on the south edge, grouped by interface from west to east
set interfaces {
  {bist_en bist_op bist_addr bist_bg bist_fail}
  {cfg_w_rds cfg_w_run cfg_w_par}
  {blk_valid blk_ready blk_track blk_last blk_data}
  {clk rst_n}
  {cw_valid cw_track cw_seed cw_last cw_data part_idle}
  {trk_room}
  {scan_en test_mode scan_in scan_out}
}
set ports {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  regexp {^([^\[]+)(?:\[(\d+)\])?$} [$bterm getName] -> base bit
  dict lappend ports $base [list [expr {$bit eq "" ? 0 : $bit}] [$bterm getName]]
}
set order {}
foreach interface $interfaces {
  set group {}
  foreach base $interface {
    if {![dict exists $ports $base]} continue
    foreach bit [lsort -integer -index 0 [dict get $ports $base]] {
      lappend group [lindex $bit 1]
    }
    dict unset ports $base
  }
  lappend order $group
}
if {[dict size $ports]} {
  error "ports in no interface group: [dict keys $ports]"
}
set track 0.048
set gap 8
set slots [expr {[llength [join $order]] + $gap * ([llength $order] - 1)}]
set pitch [expr {floor(($core_width - 2 * $macro_width) / $slots / $track) * $track}]
set x [expr {0.012 + ceil(($die_width - $pitch * ($slots - 1)) / 2 / $track) * $track}]
foreach group $order {
  foreach name $group {
    place_pin -pin_name $name -layer M5 -location [list $x 0.096] -pin_size {0.024 0.192} -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  set x [expr {$x + $gap * $pitch}]
}

write_db $::env(OUT)
