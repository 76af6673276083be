source [file join [file dirname [info script]] load_corners.tcl]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# srams come off the clock net while the tree is built, since the tree
# builder would give them a macro branch of its own, which clocked them
# early
set macros {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $::env(SRAM_MASTER)} {
    set kind sram
  } else {
    continue
  }
  set pin [$inst findITerm clk]
  lappend macros [list $kind $pin [[$pin getNet] getName]]
  $pin disconnect
}

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -balance_levels -repair_clock_nets

# the nets from a flop's clock pin up to the root, through buffers alone;
# empty if a clock gate lies between
proc branch {net root} {
  set nets {}
  for {set depth 0} {$depth < 400} {incr depth} {
    lappend nets $net
    if {[$net getName] eq $root} {
      return $nets
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return {}
    }
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      return {}
    }
    set net [[$inst findITerm A] getNet]
  }
  return {}
}
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# an sram joins the ungated leaf whose flops lie nearest its pin
foreach macro $macros {
  lassign $macro kind pin root
  lassign [pin_center $pin] x y
  set candidates {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_pin [$inst findITerm CLK]
    lassign [pin_center $clock_pin] fx fy
    lappend candidates [list [expr {abs($fx - $x) + abs($fy - $y)}] [$clock_pin getNet]]
  }
  set nets {}
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance net
    set nets [branch $net $root]
    if {[llength $nets]} break
  }
  if {![llength $nets]} {
    error "no ungated leaf of $root for [[$pin getInst] getName]"
  }
  set net [lindex $nets 0]
  if {[llength $nets] == 1} {
    $pin connect $net
    puts "[[$pin getInst] getName] clocked from [$net getName]"
    continue
  }

  # The sram gets a buffer of its own beside its pin, fed from the net
  # above that leaf, since on the leaf itself its pin 50 um away slowed
  # the leaf's clock pins to 88.8 ps at TT (run 020)
  set macro [$pin getInst]
  set leaf_master [[[$net getFirstOutput] getInst] getMaster]
  set name [$macro getName]_clock
  regsub -all {[^A-Za-z0-9_]} $name _ name
  set buffer [odb::dbInst_create $block $leaf_master ${name}_buffer]
  set macro_box [$macro getBBox]
  if {abs($x - [$macro_box xMin]) < abs($x - [$macro_box xMax])} {
    set bx [expr {[$macro_box xMin] - 3 * $micron - [$leaf_master getWidth]}]
  } else {
    set bx [expr {[$macro_box xMax] + 3 * $micron}]
  }
  $buffer setLocation $bx $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [lindex $nets 1]
  set macro_net [odb::dbNet_create $block ${name}_net]
  $macro_net setSigType CLOCK
  [$buffer findITerm Y] connect $macro_net
  $pin connect $macro_net
  puts "$name: [$leaf_master getName] from [[lindex $nets 1] getName], beside the leaf [$net getName]"
}
repair_clock_nets

# timing from here on with the built tree
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
legalize
estimate_parasitics -placement

foreach macro $macros {
  set name [[[lindex $macro 1] getInst] getName]/clk
  puts [format "%s clock arrival %.0f ps" $name [get_property [get_pins $name] arrival_max_rise]]
}
report_clock_skew
report_worst_slack -max
report_tns

# setup by path and by cone, since endpoint by endpoint repair took over
# 20 minutes at 4,000 failing endpoints and the STARTPOINT_FANOUT phase
# crashes (signal 11). Then hold at the fast corner with a margin for
# routing and for flat analysis, which reads hold inside a block a few ps
# worse. At the top the stock limit of 20% of the cells in hold buffers
# stopped the repair (RSZ-0060)
repair_design
repair_timing -setup -repair_tns 100 -phases {WNS_PATH WNS_CONE LAST_GASP}
repair_timing -hold -hold_margin 20 -max_buffer_percent 40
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
