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

# Registers in bands of ten rows, up the left half and down the right, so that a chain starts
# and ends near the south edge where the scan ports are.
proc ::scan_order {members band} {
  set sorted [lsort -integer -index 0 $members]
  set middle [expr {[llength $sorted] / 2}]
  set halves [list [lrange $sorted 0 [expr {$middle - 1}]] [lrange $sorted $middle end]]
  set order {}
  foreach half $halves direction {increasing decreasing} {
    set bands {}
    foreach member $half {
      dict lappend bands [expr {[lindex $member 1] / $band}] $member
    }
    set count 0
    foreach key [lsort -integer -$direction [dict keys $bands]] {
      set way [expr {$count % 2 ? "decreasing" : "increasing"}]
      foreach member [lsort -integer -$way -index 0 [dict get $bands $key]] {
        lappend order [lindex $member 2]
      }
      incr count
    }
  }
  return $order
}

# MEMBERS
set members {core {} region {} apb {}}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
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
  set box [$inst getBBox]
  dict lappend members $domain [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}

# Registers behind one clock gate shift into each other, since the gates are scattered and the
# tree skews their groups apart. In plain location order, half of F3's shifts changed group and
# 3,147 scan inputs took hold buffers at FF. Grouping costs about 5% more wire in all.
proc ::scan_group_order {order} {
  set groups [dict create]
  set sums [dict create]
  set position 0
  foreach inst $order {
    set clock_net [[[$inst findITerm CLK] getNet] getName]
    dict lappend groups $clock_net $inst
    dict incr sums $clock_net $position
    incr position
  }
  set keys {}
  dict for {clock_net insts} $groups {
    lappend keys [list [expr {double([dict get $sums $clock_net]) / [llength $insts]}] $clock_net]
  }
  set grouped {}
  foreach key [lsort -real -index 0 $keys] {
    lappend grouped {*}[dict get $groups [lindex $key 1]]
  }
  return $grouped
}

# ORDER
# Each domain is cut by x into chains of equal length, each of which is ordered by clock group
# and location.
set band [expr {10 * [[[lindex [$block getRows] 0] getSite] getHeight]}]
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
    dict set chain_members $index [::scan_group_order [::scan_order [lrange $sorted $first $last] $band]]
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
  foreach inst $order {
    set shift_in [$inst findITerm SI]
    $shift_in disconnect
    $shift_in connect $previous
    set previous [[$inst findITerm QN] getNet]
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
    foreach inst [dict get $chain_members $index] {
      puts $report "$index\t$domain\t$clock\t$position\t[string map {\\ {}} [$inst getName]]"
      incr position
    }
    puts "scan_stitch: chain $index ($domain, $clock) holds [llength [dict get $chain_members $index]] registers"
  }
}
close $report
