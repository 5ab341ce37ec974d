source [file join [file dirname [info script]] apply.tcl]

# START
read_db $::env(OTC_ECO_START)
set ::otc_eco_block [ord::get_db_block]
set block $::otc_eco_block
set before [otc_eco_signatures]
set start_cells [llength [$block getInsts]]

# PATCH
source $::env(OTC_ECO_PATCH)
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
set site [[lindex [$block getRows] 0] getSite]
set_placement_padding -global -left $::env(OTC_CELL_PAD) -right $::env(OTC_CELL_PAD)
otc_eco_place [expr {20 * [$site getWidth]}] [$site getHeight] 10000
check_placement -verbose

# SUPPLIES
global_connect
source $::env(OTC_FLOW_DIR)/cc_supply.tcl

# ROUTING
set after [otc_eco_signatures]
set changed {}
dict for {name pins} $after {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    lappend changed [$block findNet $name]
  }
}
puts $report "nets to route: [llength $changed]"
foreach net $changed {
  puts $report "  route [$net getName]"
}
close $report
utl::info FLW 1111 "ECO: [llength $::otc_eco_new] cells added, [llength $removed] removed, [llength $changed] nets to route."

if {[info exists ::env(OTC_ECO_STOP_BEFORE_ROUTE)]} {
  write_db $::env(OTC_ECO_RESULTS)/6_eco_placed.odb
  exit
}
source $::env(OTC_FLOW_DIR)/eco1/route.tcl
otc_eco_route $changed

# FILL
otc_eco_restore_fill $::env(FILL_CELLS)
global_connect
source $::env(OTC_FLOW_DIR)/cc_supply.tcl
check_placement
write_db $::env(OTC_ECO_RESULTS)/5_route.odb
