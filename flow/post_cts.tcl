set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each SRAM takes the leaf net of its own clock, behind buffers only, whose driver stands
# nearest its clock pin, so that it is clocked with the registers that it talks to.
proc register_leaves { root } {
  set leaves {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[regexp {^(BUFx|CKBUF)} [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]]} {
        incr registers
      }
    }
    if {$registers > 0 && $net ne $root} {
      lappend leaves $net
    }
  }
  return $leaves
}

foreach entry $::otc_sram_clocks {
  lassign $entry name root_name
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net [register_leaves [$block findNet $root_name]] {
    set driver [[$net getFirstOutput] getInst]
    lassign [$driver getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    utl::error FLW 941 "No register leaf of $root_name for $name."
  }
  set barred [$inst isDoNotTouch]
  $inst setDoNotTouch false
  $pin connect $best
  $inst setDoNotTouch $barred
  utl::info FLW 942 "$name takes [$best getName], [format %.1f [ord::dbu_to_microns $best_distance]] um from its driver."
}

# CONSTRAINTS ON THE BUILT TREE
# Port delays count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
set ::env(CONSTRAINTS_DIR) $::env(OTC_CONSTRAINTS_DIR)
source $::env(OTC_FLOW_SDC)
estimate_parasitics -placement

# CLOCK GATES
source [file join [file dirname [info script]] clock_balance.tcl]
otc_balance_gates clk

# TIMING REPAIR
# Setup repair stops after a fixed number of moves, since the tree's skew leaves more than it
# can mend here. Hold is repaired in full.
repair_timing_helper -setup -max_iterations $::env(OTC_CTS_SETUP_MOVES)
repair_timing_helper -hold
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
