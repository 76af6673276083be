# Detailed route that goes on past a pin without an access point.
# Reading a routed database back, the router can stop with DRT-1231 on a
# pin of a net that is not routed again (review row F33). The wires of the
# net at that pin are then destroyed, so that the net is routed again with
# the rest, and the route starts over, at most five times.
proc detailed_route_retry {args} {
  set block [ord::get_db_block]
  set retries 0
  while 1 {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
      return $retries
    }
    if {![regexp {Pin (\S+) does not have access point} $text -> pin_name] || [incr retries] > 5} {
      error "detailed route stopped: $message"
    }
    set separator [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$separator - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "detailed route stopped on $pin_name, which is not in the database"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$separator + 1}] end]] getNet]
    puts "DRT-1231 on $pin_name: net [$net getName] routed again, route [expr {$retries + 1}]"
    global_route -start_incremental
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    global_route -end_incremental
  }
}
