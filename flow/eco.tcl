# The ECO runs in the route stage's own session, right after the router's last pass. Only
# there does the router take up just the nets that changed. A new session's router takes
# every net of the block again, even on an unchanged clean layout (E2: 432 violations a third
# into its first pass on F12's layout, with the memory of a full route).
set block [ord::get_db_block]
write_db $::env(RESULTS_DIR)/5_2_route_drt.odb

# EXTRACTED PARASITICS
# Each corner reads the extracted file, since one read_spef serves only the first corner.
define_process_corner -ext_model_index 0 X
proc otc_extract { name } {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/$name.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

proc otc_report { stage } {
  puts "ECO $stage"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  report_check_types -max_slew -max_capacitance -violators
}

otc_extract 5_2_eco_before
otc_report "before"

# NET SIGNATURES
# A net is routed again when any of its pins is new, gone or moved.
proc otc_net_signatures { block } {
  set signatures [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lassign [$inst getLocation] x y
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]/$x/$y"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set before [otc_net_signatures $block]
set placed [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    dict set placed [$inst getName] [[$inst getMaster] getName]
  }
}

# REPAIR
# A layout with no miss beyond the margins is left as the router made it. Otherwise hold is
# repaired at every corner with a small margin only, since every added buffer must be routed
# here.
set margin $::env(OTC_ECO_MARGIN)
set setup_slack [sta::worst_slack -max]
set hold_slack [sta::worst_slack -min]
set electrical [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
if {$setup_slack >= $margin && $hold_slack >= $margin && $electrical == 0} {
  utl::info FLW 982 "ECO: setup [format %.1f $setup_slack] ps, hold [format %.1f $hold_slack] ps and no slew or capacitance miss, so nothing is repaired."
  return
}

# The route stage reads neither the cells barred from repair nor the placement padding, and
# the flow drops the padding's own variable in this stage.
set_dont_use $::env(DONT_USE_CELLS)
set_placement_padding -global -left $::env(OTC_CELL_PAD) -right $::env(OTC_CELL_PAD)
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $margin -repair_tns 100 -max_iterations $::env(OTC_CTS_SETUP_MOVES)
repair_timing -hold -hold_margin $margin

# LEGALIZATION
# Cells that the repair left alone are locked, so that only new and resized cells move.
set locked {}
dict for {name master} $placed {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED" && [[$inst getMaster] getName] eq $master} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# SUPPLIES OF NEW AND RESIZED CELLS
# A new or resized cell has no supply net until it is joined, and the router takes a bare
# supply pin under the rails for a short.
global_connect

# ROUTING OF CHANGED NETS
set after [otc_net_signatures $block]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
    continue
  }
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
utl::info FLW 980 "$rerouted nets lose their wires and are routed again."
global_route -end_incremental

# DETAILED ROUTING
# On a layout that the route stage left with violations, the router goes on repairing them here,
# so OTC_ECO_ROUTE_END_ITERATION can bound its passes. The router can stop on a pin of an
# untouched net that has lost its last access point beside a new or resized cell (DRT-1231).
# Every net of that pin's instance then loses its wires too, and the router runs again, at most
# three times.
set log_file [lindex [glob -nocomplain $::env(LOG_DIR)/5_2_route.tmp.log $::env(LOG_DIR)/5_2_route.log] 0]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_2_eco_drc.rpt -verbose 1]
if {[env_var_exists_and_non_empty OTC_ECO_ROUTE_END_ITERATION]} {
  lappend route_args -droute_end_iter $::env(OTC_ECO_ROUTE_END_ITERATION)
}
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} {
    break
  }
  if {$attempt >= 3 || ![string match *DRT-1231* $message]} {
    error "ECO routing failed in attempt $attempt: $message"
  }
  set stream [open $log_file]
  set pins {}
  foreach {match pin} [regexp -all -inline {Pin (\S+) does not have access point} [read $stream]] {
    lappend pins $pin
  }
  close $stream
  set cleared 0
  foreach pin [lsort -unique $pins] {
    set name [string range $pin 0 [expr {[string last / $pin] - 1}]]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $name]]
    }
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {[ \\[ ] \\]} [string map {\\ {}} $name]]]
    }
    if {$inst eq "NULL"} {
      error "ECO routing: no instance for pin $pin"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr cleared
      }
    }
  }
  if {$cleared == 0} {
    error "ECO routing stopped on pins without access points, and no wire was left to clear: $pins"
  }
  utl::warn FLW 981 "Attempt $attempt stopped at pins without access points. $cleared nets of their instances lose their wires."
}

otc_extract 5_2_eco_after
otc_report "after"
