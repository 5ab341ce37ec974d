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

set share [expr {100.0 * [dict get $figures SLVT] / $cells}]
figure slvt_share_pct [format %.2f $share]
figure lvt_share_pct [format %.2f [expr {100.0 * [dict get $figures LVT] / $cells}]]
figure rvt_share_pct [format %.2f [expr {100.0 * [dict get $figures RVT] / $cells}]]
set summary "[dict get $figures SLVT] SLVT of $cells cells in $odb, at most $limit%"
if {$share > $limit} {
  puts "FAIL slvt: $summary"
  utl::error FLW 974 "SLVT share [format %.2f $share]% is over $limit%."
}
puts "PASS slvt: $summary"
