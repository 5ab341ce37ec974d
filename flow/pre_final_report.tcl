source [file join [file dirname [info script]] region_hooks.tcl]

# THRESHOLD-VOLTAGE ECO
# The last setup, hold and slew misses are mended by flavor swaps, which keep every wire
# (eco_vt.tcl). It runs while the tree, the gates and the clamps are still dont-touch.
source [file join [file dirname [info script]] eco_vt.tcl]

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
