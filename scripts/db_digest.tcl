# Digest of a database's cells, connections and wires, to find the first
# stage at which two builds differ. Prints one line for each.
package require sha256

read_db $::env(DB)
set block [ord::get_db_block]

set cells {}
foreach inst [$block getInsts] {
  lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set cells [lsort -index 0 $cells]

set pins {}
foreach net [$block getNets] {
  set members {}
  foreach iterm [$net getITerms] {
    lappend members "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend members [$bterm getName]
  }
  lappend pins [list [$net getName] [lsort $members]]
}
set pins [lsort -index 0 $pins]

set wires {}
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    lappend wires [list [$net getName] [$wire length] [$wire count]]
  }
}
set wires [lsort -index 0 $wires]

puts [format "cells %d %s" [llength $cells] [string range [::sha2::sha256 -hex [join $cells \n]] 0 15]]
puts [format "connections %d %s" [llength $pins] [string range [::sha2::sha256 -hex [join $pins \n]] 0 15]]
puts [format "wires %d %s" [llength $wires] [string range [::sha2::sha256 -hex [join $wires \n]] 0 15]]
