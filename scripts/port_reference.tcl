suppress_msg 1212
foreach lib [concat $::env(LIBS) $::env(PART_VIEW)] {
  read_liberty $lib
}
read_verilog $::env(TOP_NETLIST)
link_design $::env(TOP)
read_spef $::env(TOP_SPEF)

set ::clock_tree_built [expr {$::env(CLOCKS) eq "propagated"}]
source $::env(SDC)

# the register that each clock's port budgets count from
set stream [open $::env(OUT) w]
foreach clock [all_clocks] {
  if {[$clock is_virtual]} {
    continue
  }
  set words [at_mean_arrival [get_name $clock]]
  set at [lsearch $words -reference_pin]
  if {$at >= 0} {
    puts $stream "[get_name $clock] [get_full_name [lindex $words [expr {$at + 1}]]]"
  }
}
close $stream
