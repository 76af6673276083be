read_db $::env(IN)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc area {master} {
  global micron
  return [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
}

# content as the check counts it, without fill and decap
set used 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
  set used [expr {$used + [area $master]}]
  if {![$master isBlock]} {
    lappend cells $inst
  }
}

# three percent of the content added or taken away moves utilization by
# more than 1.5 points, past either edge of the band from anywhere in it
set change [expr {0.03 * $used}]
set done 0.0
if {$::env(SIDE) eq "high"} {
  set master [[ord::get_db] findMaster BUFx24_ASAP7_75t_R]
  set index 0
  while {$done < $change} {
    odb::dbInst_create $block $master "bad_extra_$index"
    set done [expr {$done + [area $master]}]
    incr index
  }
} else {
  foreach inst $cells {
    if {$done >= $change} break
    set done [expr {$done + [area [$inst getMaster]]}]
    odb::dbInst_destroy $inst
  }
}
puts [format "%s: %.1f of %.1f um2" $::env(SIDE) $done $used]

write_db $::env(OUT)
