# CLOCK-GATE BALANCE
# The tree builder balances the registers behind each clock gate only coarsely against the
# ungated registers. On the first tree after the two-step legalization (F2), at SS, the
# ungated registers' median clock arrival was 653.8 ps; the registers behind 41 inferred gates
# arrived 25 to 95 ps before it, and the region's 975 registers, behind its own gate, 136 ps
# after it. 4,946 endpoints then missed hold at FF, and hold repair stopped at -125.6 ps.
#
# Each gate whose registers' mean arrival lies more than a tolerance after the median, and
# whose own stage takes more than 60 ps, is made stronger one size at a time while that
# helps. The region's gate, an ICGx1 outside the fence that drives about 145 um of wire to
# the roots of its subtree, closes from 136 to 18 ps late as an ICGx3. Each gate whose
# registers lie more than the tolerance before the median gets buffers in front of its clock
# pin, one at a time, until the gap is under half a buffer's delay. The gate's own clock pin
# moves later with its registers, so the registers that launch its enable gain the same time.
#
# Arrivals are the timer's latest rising arrivals on the built tree, before timing repair.

set ::otc_balance_tolerance_ps 25
set ::otc_balance_cell BUFx2_ASAP7_75t_R
set ::otc_balance_max_stages 16
set ::otc_gate_stage_limit_ps 60
set ::otc_gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}

proc otc_sta_pin { inst pin } {
  return [sta::find_pin "[$inst getName]/$pin"]
}

# CLOCK SLEW
# The builder sizes its buffers for delay, not for the 60 ps clock-pin slew that the tree must
# meet at SS. Each clock net over the target at the slow corner gets a stronger driver, one
# size a pass, and a net that the strongest driver cannot meet gets a repeater at the centre
# of its loads. The clock ports get a strong buffer at the pin first, because the outside
# BUFx4 of the constraints drives the wire to the root at the centre of the core.
set ::otc_slew_target_ps 50
set ::otc_slew_passes 6
set ::otc_buffer_sizes {BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}

# A clock buffer at a location in um, fed from a net, driving the given input terms.
proc otc_add_buffer { master name location feed loads } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  lassign $location x y
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_[string range $name 7 end]]
  $net setSigType CLOCK
  foreach iterm $loads {
    set owner [$iterm getInst]
    set barred [$owner isDoNotTouch]
    $owner setDoNotTouch false
    $iterm disconnect
    $iterm connect $net
    $owner setDoNotTouch $barred
  }
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $net
  return $inst
}

proc otc_clock_nets { root } {
  set found {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      if {$output ne "NULL"} {
        lappend nets $output
      }
    }
  }
  return $found
}

proc otc_net_slew { net } {
  set worst 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [otc_sta_pin [$iterm getInst] [[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
  }
  return $worst
}

proc otc_add_repeater { net } {
  set loads {}
  set sum_x 0
  set sum_y 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      lappend loads $iterm
    }
  }
  set count [llength $loads]
  set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
  otc_add_buffer BUFx16f_ASAP7_75t_R clkbuf_repeat_[incr ::otc_repeaters] $location $net $loads
}
set ::otc_repeaters 0

proc otc_buffer_clock_ports { clock_ports } {
  set block [ord::get_db_block]
  foreach port $clock_ports {
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    lassign [$bterm getFirstPinLocation] found x y
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    otc_add_buffer BUFx16f_ASAP7_75t_R clkbuf_port_$port \
      [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] $net $loads
  }
  estimate_parasitics -placement
}

proc otc_repair_clock_slew { clock_ports } {
  set block [ord::get_db_block]
  set first_repeater $::otc_repeaters
  set resized 0
  for {set pass 0} {$pass < $::otc_slew_passes} {incr pass} {
    set changed 0
    set stuck 0
    foreach port $clock_ports {
      foreach net [otc_clock_nets [[$block findBTerm $port] getNet]] {
        if {[otc_net_slew $net] <= $::otc_slew_target_ps} {
          continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        set sizes [expr {[regexp {^ICG} $master] ? $::otc_gate_sizes : $::otc_buffer_sizes}]
        set size [lsearch -exact $sizes $master]
        if {$size < 0} {
          continue
        }
        if {$size == [llength $sizes] - 1} {
          if {[string match clkbuf_repeat_* [$inst getName]]} {
            incr stuck
            continue
          }
          otc_add_repeater $net
          incr changed
          continue
        }
        set barred [$inst isDoNotTouch]
        $inst setDoNotTouch false
        replace_cell [sta::find_instance [$inst getName]] [lindex $sizes [expr {$size + 1}]]
        $inst setDoNotTouch $barred
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
    incr resized $changed
    estimate_parasitics -placement
  }
  set repeaters [expr {$::otc_repeaters - $first_repeater}]
  utl::info FLW 973 "Clock slew: [expr {$resized - $repeaters}] drivers made stronger and $repeaters repeaters added in $pass passes, $stuck nets over [format %.0f $::otc_slew_target_ps] ps at the strongest driver."
}

# Registers and clock gates that a clock net reaches through buffers and inverters.
proc otc_clock_loads { root } {
  set registers {}
  set gates {}
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[regexp {^ICG} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend gates $inst
      } elseif {[regexp {^(SDF|DFF|ASYNC_DFF)} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers $inst
      }
    }
  }
  return [list $registers $gates]
}

# The delay from a gate's clock pin to the latest input that its output drives.
proc otc_gate_stage { gate } {
  set latest 0.0
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set pin [otc_sta_pin [$iterm getInst] [[$iterm getMTerm] getName]]
      set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    }
  }
  return [expr {$latest - [get_property [otc_sta_pin $gate CLK] arrival_max_rise]}]
}

# A new size keeps the estimated wires of the gate's nets, so no new estimate is made.
proc otc_resize_gate { gate size } {
  set barred [$gate isDoNotTouch]
  $gate setDoNotTouch false
  replace_cell [sta::find_instance [$gate getName]] $size
  $gate setDoNotTouch $barred
}

proc otc_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# UNGATED REGISTERS
# After the slew repair the ungated registers arrive well before the registers behind gates,
# which are most of the registers and set the mean that the port delays count from (F13 at SS:
# ungated median 598 ps, mean 669 ps). Delay buffers at the root of the ungated tree take its
# median to within half a buffer of the mean, before the gates are balanced against it.
proc otc_delay_ungated { clock_port } {
  set block [ord::get_db_block]
  set root_buffer [$block findInst clkbuf_regs_0_$clock_port]
  if {$root_buffer eq "NULL"} {
    return
  }
  lassign [otc_clock_loads [[$block findBTerm $clock_port] getNet]] ungated gates
  set pins [lmap inst $ungated {otc_sta_pin $inst CLK}]
  set mean [otc_register_mean $clock_port]
  set gap [expr {$mean - [otc_arrival $pins]}]
  set input [otc_sta_pin $root_buffer A]
  lassign [$root_buffer getLocation] x y
  set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
  set stages 0
  while {$gap > $::otc_balance_tolerance_ps && $stages < $::otc_balance_max_stages} {
    insert_buffer -buffer_cell BUFx8_ASAP7_75t_R -net [get_nets -of_objects $input] -load_pins $input \
      -location $location -buffer_name otc_ungated_delay_$stages -net_name otc_ungated_delay_net_$stages
    incr stages
    set new_gap [expr {$mean - [otc_arrival $pins]}]
    set step [expr {$gap - $new_gap}]
    set gap $new_gap
    if {$step <= 0 || $gap < $step / 2.0} {
      break
    }
  }
  utl::info FLW 976 [format "Ungated registers: %d delay buffers at the root, %.1f ps from the mean of all registers." $stages $gap]
}

proc otc_balance_gates { clock_port } {
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock_port] getNet]
  lassign [otc_clock_loads $root] ungated gates
  if {[llength $ungated] == 0} {
    utl::error FLW 971 "No ungated register found on $clock_port."
  }
  set arrivals [lsort -real [lmap inst $ungated {get_property [otc_sta_pin $inst CLK] arrival_max_rise}]]
  set reference [lindex $arrivals [expr {[llength $arrivals] / 2}]]

  set balanced 0
  set buffers 0
  set resized 0
  set index 0
  while {[llength $gates]} {
    set gate [lindex $gates 0]
    set gates [lrange $gates 1 end]
    incr index
    set gclk [[$gate findITerm GCLK] getNet]
    if {$gclk eq "NULL"} {
      continue
    }
    lassign [otc_clock_loads $gclk] registers nested
    lappend gates {*}$nested
    if {[llength $registers] == 0} {
      continue
    }
    set pins [lmap inst $registers {otc_sta_pin $inst CLK}]
    set gap [expr {$reference - [otc_arrival $pins]}]
    # Late registers: a stronger gate, where the gate's own stage is slow.
    while {$gap < -$::otc_balance_tolerance_ps
           && [otc_gate_stage $gate] > $::otc_gate_stage_limit_ps} {
      set size [lsearch -exact $::otc_gate_sizes [[$gate getMaster] getName]]
      if {$size < 0 || $size == [llength $::otc_gate_sizes] - 1} {
        break
      }
      set old_size [[$gate getMaster] getName]
      otc_resize_gate $gate [lindex $::otc_gate_sizes [expr {$size + 1}]]
      set new_gap [expr {$reference - [otc_arrival $pins]}]
      if {[info exists ::otc_balance_debug]} {
        puts [format "  %s to %s gap %.1f -> %.1f" [$gate getName] [[$gate getMaster] getName] $gap $new_gap]
      }
      # A gate that is late for the tree above it, not for its own drive, keeps its size.
      if {$new_gap < $gap + 5.0} {
        otc_resize_gate $gate $old_size
        break
      }
      incr resized
      set gap $new_gap
    }
    if {$gap <= $::otc_balance_tolerance_ps} {
      continue
    }
    set clock_pin [otc_sta_pin $gate CLK]
    lassign [$gate getLocation] x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set stages 0
    while {$stages < $::otc_balance_max_stages} {
      set net [get_nets -of_objects $clock_pin]
      insert_buffer -buffer_cell $::otc_balance_cell -net $net -load_pins $clock_pin \
        -location $location -buffer_name otc_gate_delay_${index}_$stages \
        -net_name otc_gate_delay_net_${index}_$stages
      incr stages
      set new_gap [expr {$reference - [otc_arrival $pins]}]
      set step [expr {$gap - $new_gap}]
      if {[info exists ::otc_balance_debug]} {
        puts [format "  %s stage %d gap %.1f -> %.1f" [$gate getName] $stages $gap $new_gap]
      }
      set gap $new_gap
      if {$step <= 0 || $gap < $step / 2.0} {
        break
      }
    }
    incr balanced
    incr buffers $stages
  }
  utl::info FLW 972 [format "Clock gates: %d resizings, and %d register groups moved to the ungated median of %.1f ps with %d buffers." \
    $resized $balanced $reference $buffers]
}

# PORT REGISTERS
# Port delays count from the mean clock arrival of all registers, and every register on a port
# path must stay within 5% of the period of the port registers' mean, so the port registers
# are drawn to the first. A leaf whose port registers lie more than the tolerance after it is
# fed from one buffer higher, never from across a gate, where that brings it closer. The
# port registers of a leaf that lies more than the tolerance before it move to a buffer of
# their own, fed from the leaf.
set ::otc_port_tolerance_ps 20
set ::otc_port_passes 3

proc otc_port_registers { } {
  set block [ord::get_db_block]
  set registers {}
  foreach direction {INPUT OUTPUT} {
    set seen {}
    set nets {}
    foreach bterm [$block getBTerms] {
      if {[regexp {^(in_|out_|mem_)} [$bterm getName]] && [$bterm getIoType] eq $direction} {
        lappend nets [$bterm getNet]
      }
    }
    while {[llength $nets]} {
      set net [lindex $nets end]
      set nets [lrange $nets 0 end-1]
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {$direction eq "INPUT" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [regexp {^ICG} [$master getName]]} {
          continue
        }
        if {[regexp {^(SDF|DFF|ASYNC_DFF)} [$master getName]]} {
          dict set registers [$inst getName] $inst
          continue
        }
        foreach other [$inst getITerms] {
          if {$direction eq "INPUT" ? [$other isOutputSignal] : [$other isInputSignal]} {
            lappend nets [$other getNet]
          }
        }
      }
    }
  }
  return [dict values $registers]
}

proc otc_clock_arrival { iterm } {
  return [get_property [otc_sta_pin [$iterm getInst] [[$iterm getMTerm] getName]] arrival_max_rise]
}

# The mean clock arrival of every register on a clock, the reference of the port delays.
proc otc_register_mean { clock_port } {
  set total 0.0
  set count 0
  foreach net [otc_clock_nets [[[ord::get_db_block] findBTerm $clock_port] getNet]] {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"
          && [regexp {^(SDF|DFF|ASYNC_DFF)} [[[$iterm getInst] getMaster] getName]]} {
        set total [expr {$total + [otc_clock_arrival $iterm]}]
        incr count
      }
    }
  }
  return [expr {$total / $count}]
}

proc otc_trim_port_registers { } {
  set registers [otc_port_registers]
  set fed_higher 0
  set delayed 0
  for {set pass 0} {$pass < $::otc_port_passes} {incr pass} {
    set leaves {}
    foreach inst $registers {
      set clock_pin [$inst findITerm CLK]
      set arrival [otc_clock_arrival $clock_pin]
      dict lappend leaves [[$clock_pin getNet] getName] [list $clock_pin $arrival]
    }
    set mean [otc_register_mean clk]
    set changed 0
    dict for {name pins} $leaves {
      set net [[ord::get_db_block] findNet $name]
      set arrivals [lmap pin $pins {lindex $pin 1}]
      set late [expr {[tcl::mathfunc::max {*}$arrivals] - $mean}]
      set early [expr {[tcl::mathfunc::min {*}$arrivals] - $mean}]
      set driver [[$net getFirstOutput] getInst]
      if {$late > $::otc_port_tolerance_ps} {
        if {![regexp {^BUF} [[$driver getMaster] getName]]} {
          continue
        }
        set parent_net [[$driver findITerm A] getNet]
        set parent [[$parent_net getFirstOutput] getInst]
        if {$parent eq "NULL" || ![regexp {^BUF} [[$parent getMaster] getName]]} {
          continue
        }
        set step [expr {[otc_clock_arrival [$driver findITerm A]] - [otc_clock_arrival [$parent findITerm A]]}]
        if {abs($late - $step) >= $late || $early - $step < -$::otc_port_tolerance_ps} {
          continue
        }
        set barred [$driver isDoNotTouch]
        $driver setDoNotTouch false
        set input [$driver findITerm A]
        $input disconnect
        $input connect [[$parent findITerm A] getNet]
        $driver setDoNotTouch $barred
        incr fed_higher
        incr changed
      } elseif {$early < -$::otc_port_tolerance_ps} {
        if {[string match clkbuf_port_delay_* [$driver getName]]} {
          continue
        }
        set sum_x 0
        set sum_y 0
        foreach pin $pins {
          lassign [[[lindex $pin 0] getInst] getLocation] x y
          incr sum_x $x
          incr sum_y $y
        }
        set count [llength $pins]
        set location [list [ord::dbu_to_microns [expr {$sum_x / $count}]] [ord::dbu_to_microns [expr {$sum_y / $count}]]]
        otc_add_buffer [[$driver getMaster] getName] clkbuf_port_delay_$delayed $location $net \
          [lmap pin $pins {lindex $pin 0}]
        incr delayed
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
    estimate_parasitics -placement
  }
  utl::info FLW 974 [format "Port registers: %d leaves fed one stage higher, %d groups delayed by a buffer, mean %.1f ps." \
    $fed_higher $delayed $mean]
}
