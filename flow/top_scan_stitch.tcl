source [file join [file dirname [info script]] load.tcl]

set block [ord::get_db_block]

# the clock port that a flop's clock comes from, through buffers and gates
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set bterms [$net getBTerms]
    if {[llength $bterms]} {
      return [[lindex $bterms 0] getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

# top scan flops by clock, with location
set domains [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set port [clock_port [[$inst findITerm CLK] getNet]]
  if {![dict exists $domains $port]} {
    error "[$inst getName] is clocked from '$port'"
  }
  set box [$inst getBBox]
  dict lappend domains $port [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin]]
}

set site [[lindex [$block getRows] 0] getSite]
set row_height [$site getHeight]

# a chain from scan_in to scan_out through the flops given, snaking up the
# rows; a synchroniser's first stage never ends a chain, since the crossing
# check would then see the asynchronous flop drive a port
proc stitch {block chain flops row_height} {
  set band {}
  foreach flop $flops {
    lassign $flop inst x y
    set row [expr {$y / $row_height}]
    lappend band [list $inst [expr {$row % 2 ? -$x : $x}] $row]
  }
  set band [lsort -integer -index 1 $band]
  set band [lsort -integer -index 2 $band]
  set band [lmap flop $band {lindex $flop 0}]
  set last [expr {[llength $band] - 1}]
  while {$last > 0 && [string match *stage1* [[lindex $band $last] getName]]} {
    incr last -1
  }
  set band [concat [lreplace $band $last $last] [list [lindex $band $last]]]

  set input [$block findBTerm "scan_in\[$chain\]"]
  set previous [$input getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $input connect $previous
  }
  foreach inst $band {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  puts "chain $chain: [llength $band] flops"

  # The port keeps the buffer that drove its constant, now from the last
  # flop, since that flop's output also drives its functional loads and a
  # port needs a buffer of its own. The constant's cell goes.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set driver [[$port getNet] getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  set input [[$driver getInst] findITerm A]
  set tied [$input getNet]
  $input connect $previous
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0 && [llength [$tied getITerms]] == 1} {
    set tie [lindex [$tied getITerms] 0]
    if {[$tie isOutputSignal]} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tied
    }
  }
}

# seven clk chains in bands of equal count from west to east, one ring_clk chain
set flops [lsort -integer -index 1 [dict get $domains clk]]
set total [llength $flops]
set first_chain 40
set chains 7
for {set index 0} {$index < $chains} {incr index} {
  set first [expr {$index * $total / $chains}]
  set last [expr {($index + 1) * $total / $chains - 1}]
  stitch $block [expr {$first_chain + $index}] [lrange $flops $first $last] $row_height
}
stitch $block 47 [dict get $domains ring_clk] $row_height

write_db $::env(OUT)
