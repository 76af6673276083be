# legal placement. At the top, tree and repair buffers can land over a
# partition, half its height from the nearest row and beyond the
# legaliser's default reach of 100 rows, so the reach there is a
# partition's height
proc legalize {} {
  set block [ord::get_db_block]
  set height 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set height [expr {max($height, [[$inst getMaster] getHeight])}]
    }
  }
  if {$height == 0} {
    detailed_placement
    return
  }
  set reach [expr {int(ceil(double($height) / [$block getDbUnitsPerMicron])) + 10}]
  detailed_placement -max_displacement [list $reach $reach]
}
