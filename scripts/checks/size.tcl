source [file join [file dirname [info script]] census.tcl]

# SIZE
# The cell count is a figure against the plan and judges nothing. The macros are judged.
# Spare cells serve no function, so the count against the plan leaves them out.
set figures [census $block]
set planned $::env(PLANNED_CELLS)
set spares [dict get $figures spares]
set cells [expr {[dict get $figures cells] - $spares}]
figure placed_cells $cells
figure planned_cells $planned
figure cells_over_plan_pct [format %.1f [expr {100.0 * ($cells - $planned) / $planned}]]
figure spare_cells $spares
figure cells_with_spares [dict get $figures cells]
figure spare_share_pct [format %.2f [expr {100.0 * $spares / [dict get $figures cells]}]]
figure cell_area_um2 [format %.1f [expr {[dict get $figures cell_area_um2] - [dict get $figures spare_area_um2]}]]
figure spare_area_um2 [format %.1f [dict get $figures spare_area_um2]]
figure tap_cells [dict get $figures taps]
figure macros [dict get $figures macros]
figure macro_area_um2 [format %.1f [dict get $figures macro_area_um2]]

set masters {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend masters [[$inst getMaster] getName]
  }
}
set expected [lrepeat $::env(PLANNED_MACROS) $::env(MACRO_MASTER)]
if {$masters ne $expected} {
  puts "FAIL macros: [llength $masters] macros ([lsort -unique $masters]), wanted $::env(PLANNED_MACROS) of $::env(MACRO_MASTER)"
  utl::error FLW 976 "The macros are not the planned ones."
}
puts "PASS macros: $::env(PLANNED_MACROS) of $::env(MACRO_MASTER)"
