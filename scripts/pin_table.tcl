read_db $::env(DB)

set block [ord::get_db_block]
set die [$block getDieArea]
set edges [dict create \
  north [ord::dbu_to_microns [$die yMax]] south [ord::dbu_to_microns [$die yMin]] \
  west [ord::dbu_to_microns [$die xMin]] east [ord::dbu_to_microns [$die xMax]]]

# signal ports by side, with the position along the edge
set supplies 0
set pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    incr supplies
    continue
  }
  set bpins [$bterm getBPins]
  if {[llength $bpins] != 1} {
    error "port [$bterm getName] has [llength $bpins] pins"
  }
  set bpin [lindex $bpins 0]
  if {[$bpin getPlacementStatus] in {NONE UNPLACED}} {
    error "port [$bterm getName] is not placed"
  }
  set boxes [$bpin getBoxes]
  if {[llength $boxes] != 1} {
    error "port [$bterm getName] has [llength $boxes] shapes"
  }
  set box [lindex $boxes 0]
  set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set side ""
  # a pin centre within a micron of an edge stands on that edge
  set nearest 1.0
  dict for {edge at} $edges {
    set distance [expr {abs(($edge in {north south} ? $y : $x) - $at)}]
    if {$distance < $nearest} {
      set nearest $distance
      set side $edge
    }
  }
  if {$side eq ""} {
    error "port [$bterm getName] at ($x, $y) is on no edge"
  }
  set along [expr {$side in {north south} ? $x : $y}]
  lappend pins [list $side [[$box getTechLayer] getName] $along [$bterm getName]]
}
if {![llength $pins]} {
  error "no signal ports in $::env(DB)"
}

# regions along the edges: the partitions and the channels and ends between them
set parts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $::env(PART_MASTER)} {
    set bbox [$inst getBBox]
    lappend parts [list [$inst getName] [ord::dbu_to_microns [$bbox xMin]] [ord::dbu_to_microns [$bbox xMax]] \
      [ord::dbu_to_microns [$bbox yMin]]]
  }
}
if {![llength $parts]} {
  error "no $::env(PART_MASTER) in $::env(DB)"
}
set parts [lsort -real -index 1 $parts]
set strip_top [tcl::mathfunc::min {*}[lmap part $parts {lindex $part 3}]]

proc region {side along} {
  if {$side in {west east}} {
    return [expr {$along < $::strip_top ? "strip" : "beside the partitions"}]
  }
  set previous "west end"
  foreach part $::parts {
    lassign $part name from to
    if {$along < $from} {
      return [expr {$previous eq "west end" ? $previous : "channel east of $previous"}]
    }
    if {$along <= $to} {
      return $name
    }
    set previous $name
  }
  return "east end"
}

set rows {}
foreach side {north south west east} {
  set run {}
  foreach pin [lsort -real -index 2 [lsearch -all -inline -index 0 $pins $side]] {
    lassign $pin - layer along name
    set place [region $side $along]
    if {[llength $run] && ($layer ne [lindex $run end 1] || $place ne [lindex $run end 4])} {
      lappend rows $run
      set run {}
    }
    lappend run [list $side $layer $along $name $place]
  }
  if {[llength $run]} {
    lappend rows $run
  } else {
    lappend rows [list [list $side - - - -]]
  }
}

proc row {out values} {
  puts $out "   * - [lindex $values 0]"
  foreach value [lrange $values 1 end] {
    puts $out "     - $value"
  }
}

set out [open $::env(OUT) w]
puts $out ".. list-table:: Signal ports of [$block getName] by side, position in um along the edge (x on north and south, y on west and east)"
puts $out "   :header-rows: 1"
puts $out ""
row $out {Side Region Layer Pins First Last Position}
foreach run $rows {
  lassign [lindex $run 0] side layer from first place
  lassign [lindex $run end] - - to last
  if {$layer eq "-"} {
    row $out [list $side - - 0 - - -]
  } else {
    row $out [list $side $place $layer [llength $run] "``$first``" "``$last``" [format "%.3f to %.3f" $from $to]]
  }
}
close $out
puts "pin table: [llength $pins] signal ports in [llength $rows] rows, $supplies supply ports left out, $::env(OUT)"
