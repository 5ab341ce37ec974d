source [file join [file dirname [info script]] region_hooks.tcl]

# THRESHOLD-VOLTAGE ECO
# The last setup, hold and slew misses are mended by flavor swaps, which keep every wire. The
# swaps are found in a session of their own (eco_vt.tcl), since its extraction rewrites the
# wires, and applied here: each listed cell must still have the master that the list starts
# from.
set ::env(OTC_VT_SWAPS) $::env(RESULTS_DIR)/6_eco_vt_swaps.txt
file delete $::env(OTC_VT_SWAPS)
exec $::env(OPENROAD_EXE) -no_init -no_splash -threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 1}] \
  -exit [file join [file dirname [file normalize [info script]]] eco_vt_run.tcl] \
  >@ stdout 2>@ stderr
set stream [open $::env(OTC_VT_SWAPS)]
set swapped 0
foreach line [split [string trim [read $stream]] "\n"] {
  if {$line eq ""} {
    continue
  }
  lassign $line name from to
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $from} {
    utl::error FLW 994 "VT ECO: $name is not a $from in the final database."
  }
  set barred [$inst isDoNotTouch]
  $inst setDoNotTouch false
  if {![$inst swapMaster [[ord::get_db] findMaster $to]]} {
    utl::error FLW 995 "VT ECO: $name did not take $to."
  }
  $inst setDoNotTouch $barred
  incr swapped
}
close $stream
utl::info FLW 996 "VT ECO: $swapped cells changed flavor in the final database."

# SUPPLIES OF THE TREE
# The tree's buffers are dont-touch from global routing on, and global_connect passes over
# dont-touch instances. F15's first final database had 2,525 clock buffers with no supply net,
# which stopped sign-off's grid and drop checks. Nothing is repaired from here on, so the flag
# is cleared before the final report joins the supplies.
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch false
    incr released
  }
}
utl::info FLW 985 "$released dont-touch cells released before the supplies are joined."

# TOP LAYER RESISTANCE
# The platform gives M8 and M9 no resistance, which stops the drop analysis of the final
# report. These are the values of the extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
