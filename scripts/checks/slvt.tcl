source [file join [file dirname [info script]] census.tcl]

set limit $::env(SLVT_LIMIT_PCT)
set figures [census $block]
set cells [dict get $figures cells]
if {$cells == 0} {
  utl::error FLW 972 "No standard cells in $odb."
}
if {[dict get $figures other] > 0} {
  utl::error FLW 973 "[dict get $figures other] cells have no RVT, LVT or SLVT suffix."
}

# SHARE
# The share is judged over the functional cells. The spares hold no SLVT, so counting them
# would only lower it. The share with them is printed beside.
set spares [dict get $figures spares]
set functional [expr {$cells - $spares}]
set slvt [expr {[dict get $figures SLVT] - [dict get $figures spare_SLVT]}]
set share [expr {100.0 * $slvt / $functional}]
figure slvt_share_pct [format %.2f $share]
figure lvt_share_pct [format %.2f [expr {100.0 * ([dict get $figures LVT] - [dict get $figures spare_LVT]) / $functional}]]
figure rvt_share_pct [format %.2f [expr {100.0 * ([dict get $figures RVT] - [dict get $figures spare_RVT]) / $functional}]]
figure slvt_share_with_spares_pct [format %.2f [expr {100.0 * [dict get $figures SLVT] / $cells}]]
figure spare_cells $spares
set summary "$slvt SLVT of $functional cells in $odb, spares aside, at most $limit%"
if {$share > $limit} {
  puts "FAIL slvt: $summary"
  utl::error FLW 974 "SLVT share [format %.2f $share]% is over $limit%."
}
puts "PASS slvt: $summary"
