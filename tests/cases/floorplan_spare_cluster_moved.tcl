# expect: from the nearest spare cluster of its domain
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]

proc centre { prefix } {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $prefix* [$inst getName]]} {
      lassign [$inst getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# The south-west cluster of PD_AON moves whole onto its eastern neighbour.
lassign [centre otc_spare_aon_00_] from_x from_y
lassign [centre otc_spare_aon_01_] to_x to_y
foreach inst [$block getInsts] {
  if {[string match otc_spare_aon_00_* [$inst getName]]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + $to_x - $from_x}] [expr {$y + $to_y - $from_y}]
    $inst setPlacementStatus FIRM
  }
}
write_db $::env(SPOILED_ODB)
