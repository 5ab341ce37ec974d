set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_balance.tcl]

# SRAM CLOCK PINS
# Each SRAM gets a buffer of its own beside the leaf buffer whose driver stands nearest its clock
# pin, fed from that leaf's input net, so that it is clocked with the registers that it talks
# to. On the leaf itself its pin and wire took the leaf to 35 fF and 78 ps (F12 at SS), and
# those registers launched late.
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

set sram_index 0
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
  set leaf_buffer [[$best getFirstOutput] getInst]
  set feed [[$leaf_buffer findITerm A] getNet]
  otc_add_buffer [[$leaf_buffer getMaster] getName] clkbuf_sram_$sram_index \
    [list [ord::dbu_to_microns $pin_x] [ord::dbu_to_microns $pin_y]] $feed [list $pin]
  incr sram_index
  utl::info FLW 942 "$name takes a buffer beside [$leaf_buffer getName], [format %.1f [ord::dbu_to_microns $best_distance]] um from its clock pin."
}

# CLOCK SLEW, GATES AND PORT REGISTERS
# The placement constraints time the clocks as ideal, so the clocks are propagated here for
# the balance, before the flow's constraints are read on the finished tree.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
otc_buffer_clock_ports {clk pclk}
otc_repair_clock_slew {clk pclk}
otc_delay_ungated clk
otc_balance_gates clk
otc_trim_port_registers
otc_repair_clock_slew {clk pclk}

# SPARE FLIP-FLOPS
# The spare flip-flops hang on their domain's leaves now, and are held like the other spares
# from here on. The tree builder stops at a dont_touch sink, so they were free until now.
source [file join [file dirname [info script]] spares.tcl]
utl::info FLW 959 "[otc_hold_spares 1] spare flip-flops held on the built tree."

# CONSTRAINTS ON THE BUILT TREE
# Port delays count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
set ::env(CONSTRAINTS_DIR) $::env(OTC_CONSTRAINTS_DIR)
source $::env(OTC_FLOW_SDC)
estimate_parasitics -placement

# ENABLE AND SCAN NETS
# The clock gates copied before the tree (pre_cts.tcl) share the enable net of the gate that
# they copy, so that net now runs to every copy, after placement has repaired its slew. On F15
# the enable of _83477_ ran from x = 5 to 210 um on one BUFx10: 473.7 ps on placement
# parasitics at SS, 0.552 ns in sign-off (SO7), while global routing's estimate kept it under
# the repair's view of the 320 ps limit. The nets are repaired here on placement parasitics,
# which read these nets 15 to 20% short of extraction, hence the slew margin. The tree's
# buffers and inverters stay as built. The gates stay free: a dont-touch gate bars a buffer in
# front of its enable (RSZ-3006), and the repair leaves the drivers of clock nets alone.
set kept {}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch] || ![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      $inst setDoNotTouch true
      lappend kept $inst
      break
    }
  }
}
repair_design -slew_margin $::env(OTC_CTS_SLEW_MARGIN) -verbose
foreach inst $kept {
  $inst setDoNotTouch false
}
utl::info FLW 985 "Enable and data nets repaired with [llength $kept] tree cells kept."

# TIMING REPAIR
# Setup repair stops after a fixed number of moves, since the tree's skew leaves more than it
# can mend here. Hold is repaired in full.
repair_timing_helper -setup -max_iterations $::env(OTC_CTS_SETUP_MOVES)
repair_timing_helper -hold
detailed_placement
check_placement -verbose
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
