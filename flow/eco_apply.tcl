# the cells that flow/eco.tcl chose take their new flavours; the layouts
# match, so the wires stay as they are
read_db $::env(IN)
set block [ord::get_db_block]
set swaps 0
set file [open $::env(SWAPS)]
while {[gets $file line] >= 0} {
  lassign [split $line] name cell
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $cell]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "no instance $name or master $cell"
  }
  if {[[$inst getMaster] getName] ne $cell} {
    $inst swapMaster $master
    incr swaps
  }
}
close $file
puts "$swaps cells swapped"
write_db $::env(OUT)
