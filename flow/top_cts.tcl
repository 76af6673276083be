source [file join [file dirname [info script]] load_corners.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set driver_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
set common_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]

proc dbu {value} {
  global micron
  return [expr {round($value * $micron)}]
}

proc microns {value} {
  global micron
  return [expr {double($value) / $micron}]
}

proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# a buffer at x, y in um, on the site grid, driven from a net; returns its
# output net
set buffer_index 0
proc add_buffer {kind master x y input} {
  global block site_width row_height buffer_index
  set name "${kind}_$buffer_index"
  incr buffer_index
  set inst [odb::dbInst_create $block $master $name]
  set x [expr {([dbu $x] / $site_width) * $site_width}]
  set y [expr {([dbu $y] / $row_height) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_clk"]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

# a run of buffers from a net at one point to another point, no buffer
# further than the spacing from the last; returns the nets in order
proc add_run {kind master input x0 y0 x1 y1 spacing} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max(1, int(ceil($length / $spacing - 1e-6)))}]
  set nets {}
  set net $input
  for {set k 1} {$k <= $count} {incr k} {
    set x [expr {$x0 + ($x1 - $x0) * $k / double($count)}]
    set y [expr {$y0 + ($y1 - $y0) * $k / double($count)}]
    set net [add_buffer $kind $master $x $y $net]
    lappend nets $net
  }
  return $nets
}

# srams and partitions come off the clock net while the tree is built, and
# get drivers of their own once it stands
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(SRAM_MASTER)} {
    set kind sram
  } elseif {$master eq $::env(PART_MASTER)} {
    set kind partition
  } else {
    continue
  }
  set pin [$inst findITerm clk]
  lappend macros [list $kind $pin]
  $pin disconnect
}

# clock gates with their registers: each gate moves to the centre of the
# clock pins it drives
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  set sum_x 0.0
  set sum_y 0.0
  set registers {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [pin_center $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    lappend registers [$iterm getInst]
  }
  if {![llength $registers]} {
    error "clock gate [$inst getName] drives no register"
  }
  set count [llength $registers]
  set x [expr {([dbu [expr {$sum_x / $count}]] / $site_width) * $site_width}]
  set y [expr {([dbu [expr {$sum_y / $count}]] / $row_height) * $row_height}]
  $inst setLocation $x $y
  dict set gates [$inst getName] [list $inst $registers]
}
# legal before the tree, since the tree builder drops one of two sinks at
# the same place
legalize
puts "[dict size $gates] clock gates placed at the centre of their registers"

# trunk of the core clock along the strip: root at the middle channel,
# first branches at the outer channels between the buffer srams, then the
# four partition bays and their halves, so every tap lies the same wire
# and buffer count from the root
set partitions {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PART_MASTER)} {
    lappend partitions [list $inst [microns [[$inst getBBox] xMin]] [microns [[$inst getBBox] xMax]]]
  }
}
set partitions [lsort -real -index 1 $partitions]
if {[llength $partitions] != 4} {
  error "expected four partitions, found [llength $partitions]"
}
set bays {}
foreach partition $partitions {
  lappend bays [expr {([lindex $partition 1] + [lindex $partition 2]) / 2}]
}
set channels {}
for {set k 0} {$k < 3} {incr k} {
  lappend channels [expr {([lindex $partitions $k 2] + [lindex $partitions [expr {$k + 1}] 1]) / 2}]
}
set quarter [expr {([lindex $partitions 0 2] - [lindex $partitions 0 1]) / 4}]
set strip_top [microns [[[lindex $partitions 0 0] getBBox] yMin]]
set trunk_y [expr {$strip_top / 2}]
set spacing 120.0

set clock_net [$block findNet clk]
set port [lindex [$clock_net getBTerms] 0]
lassign [$port getFirstPinLocation] status port_x port_y
set port_x [microns $port_x]
set port_y [microns $port_y]
set root_x [lindex $channels 1]
set trunk_nets [add_run clock_trunk $trunk_master $clock_net $port_x $port_y $root_x $trunk_y $spacing]
set root [lindex $trunk_nets end]

set taps {}
foreach side {0 2} bay_pair {{0 1} {2 3}} {
  set branch_x [lindex $channels $side]
  set branch [add_run clock_trunk $trunk_master $root $root_x $trunk_y $branch_x $trunk_y $spacing]
  lappend trunk_nets {*}$branch
  foreach bay_index $bay_pair {
    set bay_x [lindex $bays $bay_index]
    set bay [add_run clock_trunk $trunk_master [lindex $branch end] $branch_x $trunk_y $bay_x $trunk_y $spacing]
    lappend trunk_nets {*}$bay
    foreach offset [list -$quarter $quarter] {
      set tap_x [expr {$bay_x + $offset}]
      set half [add_run clock_trunk $trunk_master [lindex $bay end] $bay_x $trunk_y $tap_x $trunk_y $spacing]
      lappend trunk_nets {*}$half
      lappend taps [list [lindex $half end] $tap_x]
    }
  }
}
puts [format "clock trunk: %d buffers, %d taps at %s um" [llength $trunk_nets] [llength $taps] \
  [join [lmap tap $taps {format %.1f [lindex $tap 1]}] ", "]]

# every register and clock gate joins the head of the tap nearest in x:
# one head for ungated registers, one for the gates, so that the two can
# be matched after the tree is built
set heads {}
foreach tap $taps {
  lassign $tap net x
  dict set heads $net [dict create x $x free {} gated {}]
}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set master [[$inst getMaster] getName]
  if {[string match clock_trunk_* [$inst getName]]} continue
  if {[string match ICG* $master]} {
    set group gated
  } elseif {[string match SDFH* $master] || [string match DFF* $master]} {
    set group free
  } else {
    error "clk reaches [$inst getName] ($master), neither a register nor a clock gate"
  }
  lassign [pin_center $iterm] x y
  set nearest ""
  foreach tap $taps {
    set distance [expr {abs([lindex $tap 1] - $x)}]
    if {$nearest eq "" || $distance < $nearest_distance} {
      set nearest [lindex $tap 0]
      set nearest_distance $distance
    }
  }
  dict with heads $nearest {
    lappend $group $iterm
  }
}

# head buffers beside each tap, each the root of a tree that the builder
# makes below it
set tree_nets {}
set groups {}
dict for {tap_net head} $heads {
  set x [dict get $head x]
  foreach group {free gated} {
    set pins [dict get $head $group]
    if {![llength $pins]} continue
    set head_net [add_buffer clock_head $trunk_master $x $trunk_y $tap_net]
    foreach iterm $pins {
      $iterm disconnect
      $iterm connect $head_net
    }
    lappend tree_nets [$head_net getName]
    lappend groups [list $group $head_net $pins]
  }
}

# the gates' own nets, and the ring clock, are built as well; a gated net
# left off the list gets no tree
foreach name [dict keys $gates] {
  lappend tree_nets [[[[lindex [dict get $gates $name] 0] findITerm GCLK] getNet] getName]
}
# the ring clock comes from the west edge to its registers in the strip
# through a run of its own, since the tree builder left its leaves with a
# slew of 130 ps at the end of one long wire
set ring_net [$block findNet ring_clk]
set ring_pins {}
set sum_x 0.0
foreach iterm [$ring_net getITerms] {
  lappend ring_pins $iterm
  set sum_x [expr {$sum_x + [lindex [pin_center $iterm] 0]}]
}
lassign [[lindex [$ring_net getBTerms] 0] getFirstPinLocation] status ring_x ring_y
set ring_center [expr {$sum_x / [llength $ring_pins]}]
set ring_run [add_run clock_ring $trunk_master $ring_net [microns $ring_x] [microns $ring_y] $ring_center $trunk_y $spacing]
set ring_head [add_buffer clock_head $trunk_master $ring_center $trunk_y [lindex $ring_run end]]
foreach iterm $ring_pins {
  $iterm disconnect
  $iterm connect $ring_head
}
lappend tree_nets [$ring_head getName]

proc unclocked {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match SDFH* $master] || [string match DFF* $master]} {
      if {[[$inst findITerm CLK] getNet] eq "NULL"} {
        lappend names [$inst getName]
      }
    }
  }
  return $names
}
clock_tree_synthesis -clk_nets [join $tree_nets " "] -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -sink_clustering_size 12 -sink_clustering_max_diameter 25 -distance_between_buffers 30 -repair_clock_nets
if {[llength [unclocked]]} {
  error "the tree builder left clock pins unconnected: [unclocked]"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaves that reach scattered registers (lane valid flops along the south
# edge, distribution flops at a bay's corner) end in long wires with a
# slew over 50 ps at SS, about the 60 ps allowed at TT. Their far
# registers, over 20 um from the leaf's driver, get a buffer for each
# cluster of them within 20 um, ahead of the latency match that then
# counts it.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  lassign [pin_center $driver] dx dy
  set far {}
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
    set inst [$iterm getInst]
    if {![string match SDFH* [[$inst getMaster] getName]] && ![string match DFF* [[$inst getMaster] getName]]} continue
    set worst [expr {max($worst, [get_property [get_pins [$inst getName]/CLK] slew_max_rise])}]
    lassign [pin_center $iterm] x y
    if {abs($x - $dx) + abs($y - $dy) > 20.0} {
      lappend far [list $iterm $x $y]
    }
  }
  if {$worst <= 50.0 || ![llength $far]} continue
  while {[llength $far]} {
    lassign [lindex $far 0] first fx fy
    set cluster {}
    set rest {}
    foreach item $far {
      if {abs([lindex $item 1] - $fx) + abs([lindex $item 2] - $fy) <= 20.0} {
        lappend cluster $item
      } else {
        lappend rest $item
      }
    }
    set far $rest
    set sum_x 0.0
    set sum_y 0.0
    foreach item $cluster {
      set sum_x [expr {$sum_x + [lindex $item 1]}]
      set sum_y [expr {$sum_y + [lindex $item 2]}]
    }
    set leaf [add_buffer clock_leaf $driver_master [expr {$sum_x / [llength $cluster]}] \
      [expr {$sum_y / [llength $cluster]}] $net]
    foreach item $cluster {
      set iterm [lindex $item 0]
      $iterm disconnect
      $iterm connect $leaf
    }
    incr split
  }
}
estimate_parasitics -placement
puts "$split buffers added on leaves for slew"

# latency match, measured at the slow corner with placement parasitics.
# Every group (the ungated registers of a head, the registers of each
# clock gate) is brought to the latest group's median by buffers ahead of
# its head or its gate, since the heads of crowded taps and the gates
# each add levels that the others lack
proc arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc median {values} {
  set values [lsort -real $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

proc clock_pins {iterms} {
  return [lmap iterm $iterms {format "%s/%s" [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
}

# buffers in series ahead of a clock pin, placed at the pin
proc add_delay {iterm count} {
  global delay_master
  lassign [pin_center $iterm] x y
  set net [$iterm getNet]
  $iterm disconnect
  for {set k 0} {$k < $count} {incr k} {
    set net [add_buffer clock_delay $delay_master $x $y $net]
  }
  $iterm connect $net
}

# the groups: a head's ungated registers, and each gate's registers,
# entered at the head's or the gate's clock input
set match {}
set gated_heads {}
foreach entry $groups {
  lassign $entry group head_net pins
  set head_input [[[$head_net getFirstOutput] getInst] findITerm A]
  if {$group eq "free"} {
    lappend match [list $head_input [clock_pins $pins]]
  } else {
    set head_pins {}
    foreach gate_pin $pins {
      set registers [lindex [dict get $gates [[$gate_pin getInst] getName]] 1]
      set register_pins [lmap inst $registers {format "%s/CLK" [$inst getName]}]
      lappend match [list $gate_pin $register_pins]
      lappend head_pins {*}$register_pins
    }
    lappend gated_heads [list $head_input $head_pins]
  }
}

proc group_medians {match} {
  set medians {}
  foreach entry $match {
    set value [median [lmap pin [lindex $entry 1] {arrival $pin}]]
    if {abs($value) > 1e4} {
      error "no clock arrival at [lindex $entry 1 0]: $value"
    }
    lappend medians $value
  }
  return $medians
}

# the partition's insertion from its view at this corner, and the hold
# allowance of an sram's inputs, which need about 50 ps of hold
set view [lsearch -inline -glob $::env(LIBS) "*$::env(PART_MASTER)*"]
set paths {}
set file [open $view]
set type ""
while {[gets $file line] >= 0} {
  if {[regexp {timing_type : (min|max)_clock_tree_path} $line]} {
    set type path
  } elseif {$type eq "path" && [regexp {values\("([0-9.]+)"\)} $line -> value]} {
    lappend paths $value
    set type ""
  }
}
close $file
if {![llength $paths]} {
  error "no clock tree path in $view"
}
set insertion [expr {[tcl::mathop::+ {*}$paths] / [llength $paths]}]
set hold_allowance 60.0

# partitions: a run of their own from the root to a driver under the pin;
# their arrival sets the registers' target when it is the later
set partition_pins {}
foreach macro $macros {
  lassign $macro kind pin
  if {$kind ne "partition"} continue
  lassign [pin_center $pin] px py
  set run [add_run clock_partition $trunk_master $root $root_x $trunk_y $px [expr {$py - 4.0}] $spacing]
  set driven [add_buffer clock_macro $driver_master $px [expr {$py - 2.0}] [lindex $run end]]
  $pin connect $driven
  lappend partition_pins [list $pin [[[$driven getFirstOutput] getInst] findITerm A]]
}
estimate_parasitics -placement
set partition_latest 0.0
foreach entry $partition_pins {
  set partition_latest [expr {max($partition_latest, [arrival [[[lindex $entry 0] getInst] getName]/clk] + $insertion)}]
}

# The partitions' runs leave the root ahead of the trunk, and the trunk
# takes the delay that their insertion asks for above its first branch,
# once for every register, so that the timer's common path takes it back
# on paths between registers
proc free_latest {match} {
  set medians {}
  foreach entry $match {
    if {[string match clock_head_* [[[lindex $entry 0] getInst] getName]]} {
      lappend medians [median [lmap pin [lindex $entry 1] {arrival $pin}]]
    }
  }
  return [tcl::mathfunc::max {*}$medians]
}
set common_buffers 0
for {set pass 0} {$pass < 4} {incr pass} {
  set count [expr {int(floor(($partition_latest - [free_latest $match]) / 25.0))}]
  if {$count <= 0} break
  set branches {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [string match clock_trunk_* [[$iterm getInst] getName]]} {
      lappend branches $iterm
    }
  }
  set net $root
  for {set k 0} {$k < $count} {incr k} {
    set net [add_buffer clock_common $common_master $root_x $trunk_y $net]
  }
  foreach iterm $branches {
    $iterm disconnect
    $iterm connect $net
  }
  set root $net
  incr common_buffers $count
  estimate_parasitics -placement
}
puts [format "%d buffers of common delay above the trunk, latest ungated head %.1f ps, partitions need %.1f ps" \
  $common_buffers [free_latest $match] $partition_latest]

# A gate adds its own delay and a level of tree, so the gated heads come
# off the trunk earlier: each moves up the path to its tap until its
# registers' median no longer stands after the latest ungated head's, and
# padding makes up the rest
set free_latest [free_latest $match]
foreach entry $gated_heads {
  lassign $entry head_input register_pins
  set late [expr {[median [lmap pin $register_pins {arrival $pin}]] - $free_latest}]
  set net [$head_input getNet]
  set start [arrival [[[$net getFirstOutput] getInst] getName]/Y]
  set chosen $net
  while {1} {
    set driver [[$net getFirstOutput] getInst]
    if {![string match clock_trunk_* [$driver getName]]} break
    set upstream [[$driver findITerm A] getNet]
    set upstream_driver [$upstream getFirstOutput]
    if {$upstream_driver eq "NULL"} break
    set gain [expr {$start - [arrival [[$upstream_driver getInst] getName]/Y]}]
    set net $upstream
    set chosen $net
    if {$gain >= $late} break
  }
  if {$chosen ne [$head_input getNet]} {
    $head_input disconnect
    $head_input connect $chosen
  }
  puts [format "gated head %s from %s, %.1f ps after the latest ungated head" \
    [[$head_input getInst] getName] [$chosen getName] $late]
}




# then every group is padded up to the latest, with the step of a delay
# buffer measured on the first pass
set step 22.0
estimate_parasitics -placement
# The target is the partitions' need or the 95th percentile of the
# groups' medians, so that a few gates with a deep branch of their own
# don't pull every other group after them
set medians [group_medians $match]
set sorted [lsort -real $medians]
set target [expr {max([lindex $sorted [expr {int(0.95 * ([llength $sorted] - 1))}]], $partition_latest)}]
for {set pass 0} {$pass < 4} {incr pass} {
  set added 0
  foreach entry $match value $medians {
    set count [expr {int(floor(($target - $value) / $step + 0.4))}]
    if {$pass > 0} {
      set count [expr {min($count, 1)}]
    }
    if {$count > 0} {
      add_delay [lindex $entry 0] $count
      incr added $count
    }
  }
  estimate_parasitics -placement
  set before $medians
  set medians [group_medians $match]
  set spread [lsort -real $medians]
  puts [format "latency match pass %d: target %.1f ps, %d delay buffers added, groups from %.1f to %.1f ps (median %.1f)" \
    $pass $target $added [lindex $spread 0] [lindex $spread end] [median $spread]]
  if {!$added} break
}
set register_target $target

# partitions padded to the target less their own insertion
foreach entry $partition_pins {
  lassign $entry pin driver_input
  set pin_name [[$pin getInst] getName]/clk
  set partition_target [expr {$register_target - $insertion}]
  for {set pass 0} {$pass < 3} {incr pass} {
    set early [expr {$partition_target - [arrival $pin_name]}]
    set count [expr {int(floor($early / $step + 0.4))}]
    if {$count <= 0} break
    add_delay $driver_input [expr {$pass ? 1 : $count}]
    estimate_parasitics -placement
  }
  puts [format "%s arrival %.1f ps against a target of %.1f ps" $pin_name [arrival $pin_name] $partition_target]
}

set sources {}
foreach net $trunk_nets {
  set driver [[$net getFirstOutput] getInst]
  lappend sources [list $net [arrival [$driver getName]/Y] [lindex [pin_center [$driver findITerm Y]] 0]]
}
puts "trunk: [join [lmap source $sources {format {%s %.0f ps at %.0f um} [[lindex $source 0] getName] [lindex $source 1] [lindex $source 2]}] {, }]"

# the driver starts on the trunk net nearest the pin that arrives well
# ahead of the target, then moves up the trunk while late and takes delay
# buffers while early
foreach macro $macros {
  lassign $macro kind pin
  if {$kind ne "sram"} continue
  set target [expr {$register_target - $hold_allowance}]
  lassign [pin_center $pin] px py
  set start ""
  foreach source [lsort -real -command {apply {{a b} {expr {$a < $b ? -1 : 1}}}} \
      [lmap source $sources {list [expr {abs([lindex $source 2] - $px)}] [lindex $source 0] [lindex $source 1]}]] {
    lassign $source distance net net_arrival
    if {$net_arrival < $target - 40.0} {
      set start $net
      break
    }
  }
  if {$start eq ""} {
    set start [lindex $trunk_nets 0]
  }
  set driven [add_buffer clock_macro $driver_master $px [expr {$kind eq "sram" ? $py : $py - 2.0}] $start]
  $pin connect $driven
  set driver_input [[[$driven getFirstOutput] getInst] findITerm A]
  set pin_name [[$pin getInst] getName]/clk
  for {set pass 0} {$pass < 8} {incr pass} {
    estimate_parasitics -placement
    set late [expr {[arrival $pin_name] - $target}]
    set source_net [$driver_input getNet]
    set source_output [$source_net getFirstOutput]
    set upstream [expr {$source_output ne "NULL" && [string match clock_trunk_* [[$source_output getInst] getName]]}]
    if {$late > $step / 2 && $upstream} {
      set source_driver [$source_output getInst]
      $driver_input disconnect
      $driver_input connect [[$source_driver findITerm A] getNet]
    } elseif {$late < -0.6 * $step} {
      add_delay $driver_input [expr {int(floor(-$late / $step + 0.4))}]
    } else {
      break
    }
  }
  estimate_parasitics -placement
  puts [format "%s clocked from %s, arrival %.1f ps against a target of %.1f ps" \
    $pin_name [[$driver_input getNet] getName] [arrival $pin_name] $target]
}



# Scan chains follow the tree: each chain keeps its flops and its ends,
# and is stitched again leaf by leaf, since a hop between two leaves is a
# hold path across their skew. Leaves, and flops within a leaf, go in
# nearest-neighbour order from the chain's input.
proc nearest_order {items x y} {
  set order {}
  while {[llength $items]} {
    set best 0
    set best_distance ""
    set index 0
    foreach item $items {
      set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set item [lindex $items $best]
    set items [lreplace $items $best $best]
    lappend order $item
    set x [lindex $item 1]
    set y [lindex $item 2]
  }
  return $order
}

set hops_before 0
set hops_after 0
set chain 0
while {[set input_port [$block findBTerm "scan_in\[$chain\]"]] ne "NULL"} {
  set input_net [$input_port getNet]
  set flops {}
  set net $input_net
  set port_buffer ""
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next $inst
      } elseif {[string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {[llength [$output getBTerms]] && [string match scan_out* [[lindex [$output getBTerms] 0] getName]]} {
          set port_buffer $inst
        }
      }
    }
    if {$next eq ""} break
    lappend flops $next
    set net [[$next findITerm QN] getNet]
  }
  incr chain
  if {![llength $flops]} continue
  if {$port_buffer eq "" || [[[$port_buffer findITerm A] getNet] getName] ne [$net getName]} {
    error "chain [expr {$chain - 1}] does not end at its scan_out buffer"
  }
  # leaves with their flops
  set leaves {}
  set previous_leaf ""
  foreach flop $flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {$leaf ne $previous_leaf} {
      incr hops_before
    }
    set previous_leaf $leaf
    lassign [pin_center [$flop findITerm CLK]] x y
    dict lappend leaves [$leaf getName] [list $flop $x $y]
  }
  set groups {}
  dict for {leaf members} $leaves {
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set sum_x [expr {$sum_x + [lindex $member 1]}]
      set sum_y [expr {$sum_y + [lindex $member 2]}]
    }
    lappend groups [list $members [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
  }
  # the leaf and the flop nearest the scan_out port come last, so that the
  # port is not reached by a long wire
  set output_port [lindex [[[$port_buffer findITerm Y] getNet] getBTerms] 0]
  lassign [$output_port getFirstPinLocation] status out_x out_y
  set out_x [microns $out_x]
  set out_y [microns $out_y]
  set last_group [lindex [nearest_order $groups $out_x $out_y] 0]
  set groups [lsearch -all -inline -not -exact $groups $last_group]
  lassign [$input_port getFirstPinLocation] status x y
  set x [microns $x]
  set y [microns $y]
  set order {}
  foreach group [concat [nearest_order $groups $x $y] [list $last_group]] {
    set members [lindex $group 0]
    if {$group eq $last_group} {
      set final [lindex [nearest_order $members $out_x $out_y] 0]
      set members [concat [nearest_order [lsearch -all -inline -not -exact $members $final] $x $y] [list $final]]
    } else {
      set members [nearest_order $members $x $y]
    }
    foreach member $members {
      lappend order [lindex $member 0]
    }
    set x [lindex $members end 1]
    set y [lindex $members end 2]
    incr hops_after
  }

  # a synchroniser's first stage never ends a chain
  set last [expr {[llength $order] - 1}]
  while {$last > 0 && [string match *stage1* [[lindex $order $last] getName]]} {
    incr last -1
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  set previous $input_net
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set buffer_input [$port_buffer findITerm A]
  $buffer_input disconnect
  $buffer_input connect $previous

  # the port's buffer moves beside the port, inside the core
  set core [$block getCoreArea]
  set x [expr {min(max([dbu $out_x], [$core xMin]), [$core xMax] - [[$port_buffer getMaster] getWidth])}]
  set y [expr {min(max([dbu $out_y], [$core yMin]), [$core yMax] - $row_height)}]
  $port_buffer setLocation [expr {($x / $site_width) * $site_width}] [expr {($y / $row_height) * $row_height}]
}
puts "scan chains by leaf: $hops_before leaf changes before, $hops_after after"

# The partition output nets are free for this stage's repair, since its pin
# swap on a clamp gate moves a do-not-touch net and stops the stage
# (ODB-0373), and do-not-touch clamp gates stop it as well (ODB-0370). The
# global route stage takes any buffer off these nets again.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $::env(PART_MASTER)} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 0
    }
  }
}

# timing from here on with the built tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
legalize
estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

# setup by path and by cone, then hold at the fast corner
repair_design
repair_timing -setup -repair_tns 100 -phases {WNS_PATH WNS_CONE LAST_GASP}
repair_timing -hold -hold_margin $::env(HOLD_MARGIN_PS) -max_buffer_percent 40
legalize
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns

write_db $::env(OUT)
