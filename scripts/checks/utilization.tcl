source [file join [file dirname [info script]] census.tcl]
set failures 0

# UTILIZATION
# Cells and macros over the core, as the floorplan sized the outline. Spare cells take their
# room like any other, so they count. Taps, and the figure without spares, are reported beside.
set figures [census $block]
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set used [expr {[dict get $figures cell_area_um2] + [dict get $figures macro_area_um2]}]
set utilization [expr {100.0 * $used / $core_area}]
set with_taps [expr {100.0 * ($used + [dict get $figures tap_area_um2]) / $core_area}]
set without_spares [expr {100.0 * ($used - [dict get $figures spare_area_um2]) / $core_area}]
figure utilization_pct [format %.2f $utilization]
figure utilization_with_taps_pct [format %.2f $with_taps]
figure utilization_without_spares_pct [format %.2f $without_spares]
figure cells [dict get $figures cells]
figure cells_without_spares [expr {[dict get $figures cells] - [dict get $figures spares]}]
figure core_area_um2 [format %.1f $core_area]

set target $::env(UTILIZATION_TARGET)
set tolerance $::env(UTILIZATION_TOLERANCE)
set summary "[format %.1f $used] um2 of cells and macros in [format %.1f $core_area] um2, target $target +- $tolerance%"
if {abs($utilization - $target) > $tolerance} {
  puts "FAIL utilization: [format %.2f $utilization]%, $summary"
  incr failures
} else {
  puts "PASS utilization: [format %.2f $utilization]%, $summary"
}

# OUTLINE
# The die and the core are both 2:1 with the long axis west to east.
set tolerance $::env(ASPECT_TOLERANCE)
foreach {name box} [list die [$block getDieArea] core $core] {
  set width [ord::dbu_to_microns [$box dx]]
  set height [ord::dbu_to_microns [$box dy]]
  set aspect [expr {double($width) / $height}]
  figure ${name}_aspect [format %.3f $aspect]
  set summary "$name [format %.2f $width] x [format %.2f $height] um, aspect [format %.3f $aspect]"
  if {$width < $height} {
    puts "FAIL outline: $summary, long axis south to north"
    incr failures
  } elseif {abs($aspect - 2.0) > $tolerance} {
    puts "FAIL outline: $summary, not 2:1 within $tolerance"
    incr failures
  } else {
    puts "PASS outline: $summary"
  }
}

if {$failures > 0} {
  utl::error FLW 975 "$failures utilization and outline checks failed."
}
