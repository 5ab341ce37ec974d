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
#
# The first register of each scan chain gets a target of its own, OTC_HOLD_DELAY_SCAN_TARGET
# ps at every corner. F16's chain head behind scan_in[0] (u_large_tlb.base_q[19][5]) had
# +14.4 ps of hold at FF here with the flow's constraints (probe G1 on F16's 5_1_grt.odb) and
# -6.7 ps in sign-off's scan_shift mode on the routed layout (SO10): its clock arrives 45 ps
# after the registers' mean, from which sign-off counts the port delay, and routing moved it
# further. No flavor swap after routing could take up the 21 ps, since its three hold buffers
# were RVT already. The eight chain heads have over 300 ps of setup slack on their scan input.
proc ::otc_hold_delay { } {
  set target [expr {$::env(HOLD_SLACK_MARGIN) + $::env(OTC_HOLD_DELAY_EXTRA)}]
  set scan_target [expr {[info exists ::env(OTC_HOLD_DELAY_SCAN_TARGET)] ? $::env(OTC_HOLD_DELAY_SCAN_TARGET) : 35}]
  set setup_floor [expr {$::env(SETUP_SLACK_MARGIN) + $::env(OTC_HOLD_DELAY_SETUP_ROOM)}]
  set pins {}
  set targets [dict create]
  foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $path endpoint]
    if {[string first / [get_full_name $pin]] >= 0} {
      lappend pins $pin
      dict set targets [get_full_name $pin] $target
    }
  }
  set scan_ports [get_ports -quiet scan_in*]
  if {[llength $scan_ports] != 8} {
    utl::error FLW 988 "Hold delay: [llength $scan_ports] scan_in ports found where the block has eight."
  }
  foreach port $scan_ports {
    foreach path [find_timing_paths -path_delay min -from $port -group_path_count 4 -endpoint_path_count 1 -slack_max $scan_target] {
      set pin [get_property $path endpoint]
      set name [get_full_name $pin]
      if {[string first / $name] >= 0 && ![dict exists $targets $name]} {
        lappend pins $pin
      }
      if {[string first / $name] >= 0} {
        dict set targets $name $scan_target
      }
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
      if {$hold >= [dict get $targets $name]} {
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

# SPARE CELLS
# The spares and their tie nets stay as placed through the repair here, whatever marks an
# earlier step may have cleared.
source [file join [file dirname [info script]] spares.tcl]
utl::info FLW 969 "Spare cells held through global routing, [otc_hold_spares 1] of them flip-flops."

# REPAIR MARGINS
# Routing moved F8's slack by up to 10 ps for setup and 14 ps for hold against global routing's
# estimate, while the ECO stage that should take these up cannot yet run. Global routing's
# repair keeps these margins instead.
#
# Slew keeps OTC_GRT_SLEW_MARGIN percent. On F16 global routing estimated 249 to 318 ps at the
# loads of four nets that routing then took to 333 to 373 ps against the limit of 320 ps (probe
# G1 against SO10): each is a placement buffer driving 56 to 86 loads on resistive low metal, up
# to 97 um across, where the estimate's wires were short of the routed ones by 15 to 34%. With
# 25% the repair splits the 46 nets estimated above 240 ps, which hold none of the SRAM pins:
# F11's 20% margin had left the SRAM address inputs 63.7 ps short of setup, when those nets
# were among the repaired.
set ::env(SETUP_SLACK_MARGIN) 12
set ::env(HOLD_SLACK_MARGIN) 12
set ::env(SLEW_MARGIN) [expr {[info exists ::env(OTC_GRT_SLEW_MARGIN)] ? $::env(OTC_GRT_SLEW_MARGIN) : 25}]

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
