source [file join [file dirname [info script]] apply.tcl]
source [file join [file dirname [info script]] route.tcl]

# START
read_db $::env(OTC_ECO_START)
set ::otc_eco_block [ord::get_db_block]
set block $::otc_eco_block
set before [otc_eco_signatures]
otc_eco_record_fill

# Global routing's layers and adjustments are the route stage's (pre_global_route.tcl).
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.2
set ::otc_eco_route_dir $::env(OTC_ECO_WORK)/route
set ::otc_eco_route_threads $::env(OTC_ECO_THREADS)
# The router's later passes leave a stuck violation as it is (E3: 12 from the tenth pass to the
# fiftieth), while routing the held net beside it in the next round mends it.
set ::otc_eco_route_args {-droute_end_iter 10}
otc_eco_route_begin

# PATCH
# The cones that the patched sources change come first, then the ECO's own scripts, which
# add what they create to ::otc_eco_new.
source $::env(OTC_ECO_PATCH)
foreach script $::env(OTC_ECO_SCRIPTS) {
  source $script
}
otc_eco_stitch
set removed [otc_eco_sweep]
set report [open $::env(OTC_ECO_REPORT) w]
puts $report "new cells: [llength $::otc_eco_new]"
foreach inst $::otc_eco_new {
  puts $report "  added [$inst getName] [[$inst getMaster] getName]"
}
puts $report "removed cells: [llength $removed]"
foreach line $removed {
  puts $report "  removed $line"
}

# PLACEMENT
otc_eco_seed
set_placement_padding -global -left $::env(OTC_CELL_PAD) -right $::env(OTC_CELL_PAD)
otc_eco_place
check_placement -verbose

# SUPPLIES
global_connect
source $::env(OTC_FLOW_DIR)/cc_supply.tcl

# ROUTING
set after [otc_eco_signatures]
set changed {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed $name
  }
}
# A net that only lost loads to the sweep could keep its wiring as it stands, with a dangling
# branch where a swept gate's pin was, unless a new cell covers any of its shapes on M1 or V1
# (::otc_eco_keep_lost). That is off: each such branch ends in a via whose M1 landing is left
# alone under the minimum area (SO16: 43 router markers, 3 of the deck's M1.A.1), so those
# nets are routed again like every other net whose pins changed.
set ::otc_eco_keep_lost 0
set route {}
set kept {}
foreach name $changed {
  if {$::otc_eco_keep_lost && [otc_eco_only_lost $name $before $after] && ![otc_eco_stub_covered $name]} {
    lappend kept $name
  } else {
    lappend route $name
  }
}
set covered {}
foreach name [otc_eco_covered_nets] {
  if {[lsearch -exact $changed $name] < 0} {
    lappend covered $name
    lappend route $name
  }
}
puts $report "nets whose pins changed: [llength $changed]"
puts $report "nets that only lost loads and keep their wiring: [llength $kept]"
foreach name $kept {
  puts $report "  keep $name"
}
puts $report "nets under new cells: [llength $covered]"
puts $report "nets to route: [llength $route]"
foreach name $route {
  puts $report "  route $name"
}
close $report
utl::info FLW 1111 "ECO: [llength $::otc_eco_new] cells added, [llength $removed] removed, [llength $changed] nets changed their pins, [llength $kept] of them keep their wiring, [llength $covered] more lie under new cells, [llength $route] to route."
set ::otc_eco_route_kept $kept
otc_eco_route $route

# FILL
otc_eco_restore_fill $::env(FILL_CELLS)
global_connect
source $::env(OTC_FLOW_DIR)/cc_supply.tcl
check_placement
write_db $::env(OTC_ECO_RESULTS)/5_route.odb
