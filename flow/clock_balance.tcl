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
set ::otc_gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R}

proc otc_sta_pin { inst pin } {
  return [sta::find_pin "[$inst getName]/$pin"]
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

proc otc_resize_gate { gate size } {
  set barred [$gate isDoNotTouch]
  $gate setDoNotTouch false
  replace_cell [sta::find_instance [$gate getName]] $size
  $gate setDoNotTouch $barred
  estimate_parasitics -placement
}

proc otc_arrival { pins } {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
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
