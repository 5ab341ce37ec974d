source [file join [file dirname [info script]] region_hooks.tcl]

# REPAIR EFFORT
# Setup repair at global routing stops after a fixed number of moves, as after the tree.
rename ::repair_timing_helper ::otc_stock_repair_timing_helper
proc ::repair_timing_helper { args } {
  if {"-max_iterations" ni $args} {
    lappend args -max_iterations $::env(OTC_CTS_SETUP_MOVES)
  }
  ::otc_stock_repair_timing_helper {*}$args
}
