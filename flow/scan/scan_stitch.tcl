set block [ord::get_db_block]

# CHAINS
# Chains 0 to 4 hold the always-on registers on clk, 5 and 6 those of the switched region,
# and 7 those on pclk.
set chains_of {core {0 1 2 3 4} region {5 6} apb {7}}
set asynchronous_ports {rst_n presetn pwr_cc_ack mbist_start}

proc ::scan_is_register {inst} {
  set master [$inst getMaster]
  if {[string match ICG* [$master getName]]} {
    return 0
  }
  return [expr {[$master findMTerm CLK] ne "NULL"}]
}

# The input port behind a clock pin, through buffers, inverters and clock gates.
proc ::scan_clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      return ""
    }
    set net [[lindex $inputs 0] getNet]
  }
  return ""
}

# Whether an asynchronous port or a register of another clock is in the data cone of a register.
proc ::scan_is_first_stage {inst clock ports} {
  set nets [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 6 && [llength $nets]} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} continue
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] in $ports} {
          return 1
        }
      }
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set source [$driver getInst]
      if {[::scan_is_register $source]} {
        if {[::scan_clock_port [[$source findITerm CLK] getNet]] ne $clock} {
          return 1
        }
        continue
      }
      foreach iterm [$source getITerms] {
        if {[$iterm isInputSignal]} {
          lappend next [$iterm getNet]
        }
      }
    }
    set nets $next
  }
  return 0
}

proc ::scan_point {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc ::scan_distance {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# An open path over a clock group's registers: nearest neighbour from the start point, then
# 2-opt. The end point, when given, stays last, so that the path can be redone between its
# neighbours in the chain.
proc ::scan_path {members start {end {}}} {
  set left $members
  lassign $start x y
  set path {}
  while {[llength $left]} {
    set best 0
    set best_distance -1
    set index 0
    foreach member $left {
      set distance [expr {abs([lindex $member 0] - $x) + abs([lindex $member 1] - $y)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    set member [lindex $left $best]
    lappend path $member
    set left [lreplace $left $best $best]
    lassign $member x y
  }

  set nodes [concat [list $start] $path]
  if {$end ne ""} {
    lappend nodes $end
  }
  set xs [lmap node $nodes {lindex $node 0}]
  set ys [lmap node $nodes {lindex $node 1}]
  set last [expr {[llength $nodes] - ($end eq "" ? 1 : 2)}]
  set open [expr {$end eq ""}]
  for {set pass 0} {$pass < 8} {incr pass} {
    set improved 0
    for {set i 1} {$i < $last} {incr i} {
      set ax [lindex $xs $i-1]
      set ay [lindex $ys $i-1]
      set bx [lindex $xs $i]
      set by [lindex $ys $i]
      set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
      for {set j [expr {$i + 1}]} {$j <= $last} {incr j} {
        set cx [lindex $xs $j]
        set cy [lindex $ys $j]
        if {$open && $j == $last} {
          set gain [expr {$ab - abs($ax - $cx) - abs($ay - $cy)}]
        } else {
          set dx [lindex $xs $j+1]
          set dy [lindex $ys $j+1]
          set gain [expr {$ab + abs($cx - $dx) + abs($cy - $dy) - abs($ax - $cx) - abs($ay - $cy) - abs($bx - $dx) - abs($by - $dy)}]
        }
        if {$gain > 0} {
          set nodes [lreplace $nodes $i $j {*}[lreverse [lrange $nodes $i $j]]]
          set xs [lreplace $xs $i $j {*}[lreverse [lrange $xs $i $j]]]
          set ys [lreplace $ys $i $j {*}[lreverse [lrange $ys $i $j]]]
          set bx $cx
          set by $cy
          set ab [expr {abs($ax - $bx) + abs($ay - $by)}]
          set improved 1
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  return [lrange $nodes 1 $last]
}

# Registers behind one clock gate shift into each other, since the gates are scattered and the
# tree skews their groups apart. In plain location order, half of F3's shifts changed group and
# 3,147 scan inputs took hold buffers at FF. Each group is one short path, the groups follow
# each other from nearest end to nearest end, and the chain starts and ends at its ports.
proc ::scan_chain_order {members start end} {
  set groups [dict create]
  foreach member $members {
    dict lappend groups [[[[lindex $member 2] findITerm CLK] getNet] getName] $member
  }

  # Greedy start: the group of the nearest register comes next.
  set paths {}
  set point $start
  while {[dict size $groups]} {
    set best ""
    set best_distance -1
    dict for {clock_net group} $groups {
      foreach member $group {
        set distance [::scan_distance $point $member]
        if {$best_distance < 0 || $distance < $best_distance} {
          set best $clock_net
          set best_distance $distance
          set best_member $member
        }
      }
    }
    set path [::scan_path [dict get $groups $best] $best_member]
    lappend paths $path
    dict unset groups $best
    set point [lindex $path end]
  }

  # Group order: reversed runs of groups (2-opt) and single groups moved elsewhere (or-opt),
  # both judged by the hops at the group ends only.
  for {set pass 0} {$pass < 20} {incr pass} {
    set improved 0
    set count [llength $paths]
    for {set i 0} {$i < $count} {incr i} {
      set before [expr {$i == 0 ? $start : [lindex $paths $i-1 end]}]
      for {set j $i} {$j < $count} {incr j} {
        set after [expr {$j == $count - 1 ? $end : [lindex $paths $j+1 0]}]
        set first [lindex $paths $i 0]
        set final [lindex $paths $j end]
        set gain [expr {[::scan_distance $before $first] + [::scan_distance $final $after]
          - [::scan_distance $before $final] - [::scan_distance $first $after]}]
        if {$gain > 0} {
          set run [lmap path [lreverse [lrange $paths $i $j]] {lreverse $path}]
          set paths [lreplace $paths $i $j {*}$run]
          set improved 1
        }
      }
    }
    for {set i 0} {$i < [llength $paths]} {incr i} {
      set count [llength $paths]
      set path [lindex $paths $i]
      set before [expr {$i == 0 ? $start : [lindex $paths $i-1 end]}]
      set after [expr {$i == $count - 1 ? $end : [lindex $paths $i+1 0]}]
      set saved [expr {[::scan_distance $before [lindex $path 0]] + [::scan_distance [lindex $path end] $after]
        - [::scan_distance $before $after]}]
      set rest [lreplace $paths $i $i]
      set best_cost $saved
      set best_place -1
      for {set k 0} {$k <= [llength $rest]} {incr k} {
        set left [expr {$k == 0 ? $start : [lindex $rest $k-1 end]}]
        set right [expr {$k == [llength $rest] ? $end : [lindex $rest $k 0]}]
        foreach candidate [list $path [lreverse $path]] {
          set cost [expr {[::scan_distance $left [lindex $candidate 0]] + [::scan_distance [lindex $candidate end] $right]
            - [::scan_distance $left $right]}]
          if {$cost < $best_cost} {
            set best_cost $cost
            set best_place $k
            set best_path $candidate
          }
        }
      }
      if {$best_place >= 0} {
        set paths [linsert $rest $best_place $best_path]
        set improved 1
      }
    }
    if {!$improved} {
      break
    }
  }

  # Each group's path again, now between the ends of its neighbours.
  set count [llength $paths]
  for {set i 0} {$i < $count} {incr i} {
    set before [expr {$i == 0 ? $start : [lindex $paths $i-1 end]}]
    set after [expr {$i == $count - 1 ? $end : [lindex $paths $i+1 0]}]
    lset paths $i [::scan_path [lindex $paths $i] $before $after]
  }

  set order {}
  foreach path $paths {
    foreach member $path {
      lappend order [lindex $member 2]
    }
  }
  return $order
}

# MEMBERS
# Spare flip-flops stay off the chains.
source [file join [file dirname [info script]] .. spares.tcl]
set members {core {} region {} apb {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [otc_is_spare $inst]} continue
  set clock [::scan_clock_port [[$inst findITerm CLK] getNet]]
  if {$clock eq "pclk"} {
    set domain apb
  } elseif {$clock ne "clk"} {
    error "scan_stitch: no clock port found for [$inst getName]"
  } elseif {[string match u_cc.* [$inst getName]]} {
    set domain region
  } else {
    set domain core
  }
  dict lappend members $domain [list {*}[::scan_point $inst] $inst]
}

# ORDER
# Each domain is cut by x into chains of equal length, and each chain runs from its scan_in
# port through its clock groups to its scan_out port.
proc ::scan_port_point {block name} {
  set box [[$block findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set chain_members {}
dict for {domain indices} $chains_of {
  set sorted [lsort -integer -index 0 [dict get $members $domain]]
  set total [llength $sorted]
  set count [llength $indices]
  if {$total < $count} {
    error "scan_stitch: $total registers in $domain for $count chains"
  }
  set first 0
  foreach index $indices {
    set last [expr {($total * ([lsearch $indices $index] + 1)) / $count - 1}]
    set start [::scan_port_point $block "scan_in\[$index\]"]
    set end [::scan_port_point $block "scan_out\[$index\]"]
    dict set chain_members $index [::scan_chain_order [lrange $sorted $first $last] $start $end]
    set first [expr {$last + 1}]
  }
}

# CHAIN ENDS
# A chain must not end on the first stage of a synchronizer, whose output may feed nothing but
# the second stage. Such a register trades places with an earlier one.
dict for {index order} $chain_members {
  set clock [expr {$index in [dict get $chains_of apb] ? "pclk" : "clk"}]
  set position [expr {[llength $order] - 1}]
  while {[::scan_is_first_stage [lindex $order $position] $clock $asynchronous_ports]} {
    incr position -1
    if {$position < 0} {
      error "scan_stitch: chain $index holds only first stages of synchronizers"
    }
  }
  if {$position != [llength $order] - 1} {
    set end [lindex $order $position]
    set order [lreplace $order $position $position]
    lappend order $end
    dict set chain_members $index $order
  }
}

# STITCH
# SDFH has only QN, so every register shifts the inverse of its predecessor's bit.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set clamp_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set clamp_enable ""
foreach inst [$block getInsts] {
  if {[string match u_clamp_*u_clamp_inv [$inst getName]]} {
    set clamp_enable [[$inst findITerm Y] getNet]
    break
  }
}
if {$clamp_enable eq ""} {
  error "scan_stitch: no inverted clamp enable found in the clamps"
}
set test_mode_net [[$block findBTerm test_mode] getNet]
set loads [$test_mode_net getITerms]
if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
  set test_mode_net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
}

# LONG HOPS
# A register's QN drives each hop longer than 20 um through a buffer beside it, which keeps
# the hop's wire off the functional net. Repair stops at the slew limit on estimated wire, and
# in F12 eight unbuffered hops of 62 to 103 um from SDFHx1 were 12 to 33% slower once routed
# and extracted, up to 0.390 ns at SS. Hops from scan_in start at the port's own buffer.
set long_hop_um 20
set long_hop [expr {$long_hop_um * [$block getDbUnitsPerMicron]}]
set hop_buffers 0

proc ::scan_hop_buffer {block net point name} {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_hop_buffer_$name"]
  set hop_net [odb::dbNet_create $block "scan_hop_$name"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $hop_net
  $buffer setLocation [lindex $point 0] [lindex $point 1]
  $buffer setPlacementStatus PLACED
  return $hop_net
}

dict for {index order} $chain_members {
  set input_net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set loads [$input_net getITerms]
  if {[llength $loads] == 1} {
    set input_buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$input_buffer getMaster] getName]]} {
      set input_net [[$input_buffer findITerm Y] getNet]
    }
  }
  set previous $input_net
  set previous_point {}
  set position 0
  foreach inst $order {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    set point [::scan_point $inst]
    if {$previous_point ne "" && [::scan_distance $previous_point $point] > $long_hop} {
      set previous [::scan_hop_buffer $block $previous $previous_point "${index}_$position"]
      incr hop_buffers
    }
    $shift_in connect $previous
    set previous [[$inst findITerm QN] getNet]
    set previous_point $point
    incr position
  }
  if {[::scan_distance $previous_point [::scan_port_point $block "scan_out\[$index\]"]] > $long_hop} {
    set previous [::scan_hop_buffer $block $previous $previous_point "${index}_$position"]
    incr hop_buffers
  }

  # The RTL ties scan_out low. The tie cell goes, and a buffer drives the port from the last register.
  set output_net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set driver [$output_net getFirstOutput]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [$driver getInst]
    set tie_net [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
  } else {
    set tie_net $output_net
    set port [$block findBTerm "scan_out\[$index\]"]
    set output_net [odb::dbNet_create $block "scan_out_$index"]
    $port disconnect
    $port connect $output_net
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm Y] connect $output_net
    set pin [$port getBBox]
    $buffer setLocation [$pin xMin] [$pin yMin]
    $buffer setPlacementStatus PLACED
  }
  set tie [$tie_net getFirstOutput]
  if {$tie eq "NULL" || ![string match TIELO* [[[$tie getInst] getMaster] getName]]} {
    error "scan_stitch: scan_out\[$index\] is not tied low"
  }
  if {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net
  }

  # The region's chains leave through a clamp like every other output of PD_CC, so that scan_out
  # stays 0 while VDD_CC is off. It takes the inverted clamp enable of the RTL clamps.
  if {$index in [dict get $chains_of region]} {
    set clamp [odb::dbInst_create $block $clamp_master "scan_out_clamp_$index"]
    set clamped_net [odb::dbNet_create $block "scan_out_clamped_$index"]
    [$clamp findITerm A] connect $previous
    [$clamp findITerm B] connect $clamp_enable
    [$clamp findITerm Y] connect $clamped_net
    set location [$buffer getLocation]
    $clamp setLocation [lindex $location 0] [lindex $location 1]
    $clamp setPlacementStatus PLACED
    set previous $clamped_net

    # The last register of a region chain can hold an unknown value after power-up until the
    # logic first loads it, and the clamp opens with the others, so the port shows only the
    # shifted bit while test_mode is high.
    set gate [odb::dbInst_create $block $clamp_master "scan_out_gate_$index"]
    set gated_net [odb::dbNet_create $block "scan_out_gated_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $test_mode_net
    [$gate findITerm Y] connect $gated_net
    $gate setLocation [lindex $location 0] [lindex $location 1]
    $gate setPlacementStatus PLACED
    set previous $gated_net
  }
  [$buffer findITerm A] connect $previous
}

# REPORT
set report [open $::env(REPORTS_DIR)/scan_chains.tsv w]
puts $report "chain\tdomain\tclock\tposition\tregister"
dict for {domain indices} $chains_of {
  foreach index $indices {
    set clock [expr {$domain eq "apb" ? "pclk" : "clk"}]
    set position 0
    set hops 0
    set previous_point [::scan_port_point $block "scan_in\[$index\]"]
    foreach inst [dict get $chain_members $index] {
      puts $report "$index\t$domain\t$clock\t$position\t[string map {\\ {}} [$inst getName]]"
      set point [::scan_point $inst]
      incr hops [::scan_distance $previous_point $point]
      set previous_point $point
      incr position
    }
    incr hops [::scan_distance $previous_point [::scan_port_point $block "scan_out\[$index\]"]]
    set length [format %.0f [expr {double($hops) / [$block getDbUnitsPerMicron]}]]
    puts "scan_stitch: chain $index ($domain, $clock) holds [llength [dict get $chain_members $index]] registers over $length um"
  }
}
close $report
puts "scan_stitch: $hop_buffers hops over $long_hop_um um buffered"
