# the joins above left the srams up to 200 ps after the registers, so that
# their inputs missed hold, and the partitions between 190 and 330 ps. Each
# now moves to the ungated net whose arrival comes closest to its target:
# for a partition the registers' median arrival less the partition's own
# insertion delay from its view, for an sram that median less a hold
# allowance
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set micron [$block getDbUnitsPerMicron]

set flops {}
foreach pin [get_pins -hierarchical */CLK] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 1 && [get_full_name $clocks] eq "clk" \
        && [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend flops [list $pin [get_property $pin arrival_max_rise]]
  }
}
set flops [lsort -real -index 1 $flops]
set median [lindex $flops [expr {[llength $flops] / 2}] 1]

# insertion delay of the partition, the mean of its view's shortest and
# longest clock paths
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
set insertion [expr {([tcl::mathop::+ {*}$paths]) / [llength $paths]}]
set hold_allowance 60.0

# ungated nets of the tree, from the root down through buffers
set root [$block findNet clk]
set nets [list $root]
for {set k 0} {$k < [llength $nets]} {incr k} {
  foreach load [[lindex $nets $k] getITerms] {
    set inst [$load getInst]
    if {[$load isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
}
lassign [[lindex [$root getBTerms] 0] getFirstPinLocation] status x y
set candidates [list [list $root 0.0 $x $y]]
foreach net [lrange $nets 1 end] {
  set driver [[$net getFirstOutput] getInst]
  set x [[$driver getBBox] xMin]
  set y [[$driver getBBox] yMin]
  lappend candidates [list $net [get_property [get_pins [$driver getName]/Y] arrival_max_rise] $x $y]
}

# the arrival at a pin is taken as the net's own plus 0.6 ps/um of
# buffered wire to the pin; the root's own is taken as 0
foreach macro $macros {
  lassign $macro kind pin
  if {$kind eq "partition"} {
    set target [expr {$median - $insertion}]
  } else {
    set target [expr {$median - $hold_allowance}]
  }
  lassign [pin_center $pin] px py
  set best ""
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    set estimate [expr {$arrival + 0.6 * (abs($x - $px) + abs($y - $py)) / $micron}]
    if {$best eq "" || abs($estimate - $target) < abs([lindex $best 1] - $target)} {
      set best [list $net $estimate]
    }
  }
  # through the timer, which keeps the estimated parasitics in step
  set sta_pin [get_pins [[$pin getInst] getName]/clk]
  disconnect_pin [get_nets -of_objects $sta_pin] $sta_pin
  connect_pin [get_nets [[lindex $best 0] getName]] $sta_pin
  puts [format "%s moved to %s, estimated arrival %.0f ps against a target of %.0f ps" \
    [[$pin getInst] getName] [[lindex $best 0] getName] [lindex $best 1] $target]
}
# registers held at their pins lie along the die's edges, and the tree
# reached some of them through long wires, up to 190 ps after the median.
# An ungated register more than 50 ps late moves to the leaf net within
# 80 um whose estimated arrival comes nearest the median. A register behind
# a clock gate stays, since a leaf of the root would drop its gating.
set moved 0
foreach flop $flops {
  lassign $flop sta_pin late
  if {$late < $median + 50.0} {
    continue
  }
  set pin [sta::sta_to_db_pin $sta_pin]
  if {![llength [branch [$pin getNet] [$root getName]]]} {
    continue
  }
  lassign [pin_center $pin] px py
  set best ""
  foreach candidate $candidates {
    lassign $candidate net arrival x y
    set distance [expr {(abs($x - $px) + abs($y - $py)) / $micron}]
    if {![string match *leaf* [$net getName]] || $distance > 80} {
      continue
    }
    set estimate [expr {$arrival + 0.6 * $distance}]
    if {$best eq "" || abs($estimate - $median) < abs([lindex $best 1] - $median)} {
      set best [list $net $estimate]
    }
  }
  if {$best eq "" || [lindex $best 1] > $late - 20.0} {
    continue
  }
  disconnect_pin [get_nets -of_objects $sta_pin] $sta_pin
  connect_pin [get_nets [[lindex $best 0] getName]] $sta_pin
  incr moved
}
puts [format "%d late registers moved to nearer leaves" $moved]

# buffers left driving nothing, along the long wires that no register uses
# any more
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
      delete_instance [get_cells [$inst getName]]
      delete_net [get_nets [$output getName]]
      incr removed
    }
  }
}

estimate_parasitics -placement
repair_clock_nets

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

# Hold first, with a larger share of buffers than the stage's own repair
# allows. The top's scan hops between leaves took 10,581 hold buffers
# there and reached its bound of 40% (RSZ-0060); the stage's repair after
# this one finds what setup repair leaves.
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -hold -hold_margin 20 -max_buffer_percent 80
