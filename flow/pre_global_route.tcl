source [file join [file dirname [info script]] region_hooks.tcl]

# REPAIR EFFORT
# Setup repair at global routing stops after a fixed number of moves, as after the tree.
rename ::repair_timing_helper ::otc_stock_repair_timing_helper
proc ::repair_timing_helper { args } {
  if {"-max_iterations" ni $args} {
    lappend args -max_iterations $::env(OTC_CTS_SETUP_MOVES)
  }
  ::otc_stock_repair_timing_helper {*}$args
  ::otc_hold_delay
}

# HOLD DELAY AT THE CAPTURE PIN
# On F15 the stock hold repair stopped at u_sector_port.rsp_id[3] (-76.1 ps, RSZ-0064) without a
# buffer. The mem_rsp_id buffer there also fed the outstanding-table compare, whose setup slack
# at SS (43.6 to 60.1 ps in probe H1) lay under the delay that the miss needs. Each endpoint
# that still misses hold after the stock repair, and has setup slack to spare, gets one BUFx2
# in front of its own pin a pass until it meets the target, as probe H1 did on F15's final
# database. The stock flow legalizes and routes the new cells after this. The new nets have no
# global route until then, so the target keeps OTC_HOLD_DELAY_EXTRA ps above the repair margin.
proc ::otc_hold_delay { } {
  set target [expr {$::env(HOLD_SLACK_MARGIN) + $::env(OTC_HOLD_DELAY_EXTRA)}]
  set setup_floor [expr {$::env(SETUP_SLACK_MARGIN) + $::env(OTC_HOLD_DELAY_SETUP_ROOM)}]
  set pins {}
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    if {[string first / [get_full_name $pin]] >= 0} {
      lappend pins $pin
    }
  }
  set inserted 0
  set stopped {}
  for {set pass 0} {$pass < $::env(OTC_HOLD_DELAY_PASSES)} {incr pass} {
    set changed 0
    foreach pin $pins {
      set name [get_full_name $pin]
      set hold [get_property $pin slack_min]
      set setup [get_property $pin slack_max]
      if {$hold >= $target} {
        continue
      }
      if {$setup < $setup_floor} {
        dict set stopped $name [format "hold %.1f setup %.1f" $hold $setup]
        continue
      }
      insert_buffer -buffer_cell $::env(OTC_HOLD_DELAY_CELL) -net [get_nets -of_objects $pin] -load_pins $pin \
        -buffer_name otc_hold_delay_$inserted -net_name otc_hold_delay_net_$inserted
      incr inserted
      incr changed
    }
    if {$changed == 0} {
      break
    }
  }
  dict for {name figures} $stopped {
    utl::warn FLW 986 "Hold delay stopped at $name for setup: $figures ps."
  }
  utl::info FLW 987 [format "Hold delay: %d cells at %d capture pins that missed hold, in %d passes; worst hold %.1f ps, worst setup %.1f ps." \
    $inserted [llength $pins] $pass [sta::worst_slack -min] [sta::worst_slack -max]]
}

# CLOCK TREE CELLS
# Timing repair here takes the tree's buffers for logic. On F14 it swapped the eleven buffers
# ahead of the region's clock gate to SLVT. PD_CC and its SRAMs were then clocked 187 ps
# earlier at SS and the SRAM enables missed setup by 104.7 ps. The same swaps moved the
# registers behind the inferred gates earlier, and hold at the sector port opened from
# -77.3 ps after the tree to -173.9 ps. The buffers and inverters of the tree therefore stay
# as the tree stage left them.
set clock_cells 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      $inst setDoNotTouch true
      incr clock_cells
      break
    }
  }
}
utl::info FLW 984 "$clock_cells clock tree buffers are kept from timing repair."

# REPAIR MARGINS
# Routing moved F8's slack by up to 10 ps for setup and 14 ps for hold against global routing's
# estimate, while the ECO stage that should take these up cannot yet run. Global routing's
# repair keeps these margins instead. With a slew margin of 20% as well, the repair left the
# SRAM address inputs 63.7 ps short of the setup margin (F11), so slew keeps none.
set ::env(SETUP_SLACK_MARGIN) 12
set ::env(HOLD_SLACK_MARGIN) 12

# LAYER ADJUSTMENTS
# The first full pass routed globally without overflow at the platform's flat 0.25, with M2
# and M3 at 41 and 42%, but its first detailed-routing pass took 42 minutes and left 30,203
# violations, most of them shorts on M2 and spacing on M4 (clock-tree record, R2). Lower
# layers get less of their capacity, so that global routing moves wires upwards and leaves
# the pin-access layers room. The placer never reads these: they are set only here.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.4
set_global_routing_layer_adjustment M4 0.3
set_global_routing_layer_adjustment M5-M7 0.2
