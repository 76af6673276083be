set_thread_count $::env(THREADS)
source [file join [file dirname [info script]] legalize.tcl]

# slow and fast corners; the sram has one typical view, used at both
define_corners slow fast
foreach lib $::env(LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(FAST_LIBS) {
  read_liberty -corner fast $lib
}

read_db $::env(IN)

# after the tree the port budgets count from the mean register clock arrival
if {[info exists ::env(CLOCK_TREE_BUILT)]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl

# tree wires go on M5 and above, not at the stock average of all layers
set_wire_rc -clock -layer M5

foreach pattern $::env(DONT_USE_CELLS) {
  set_dont_use [get_lib_cells $pattern]
}
