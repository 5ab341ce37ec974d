source [file join [file dirname [info script]] .. flow spares.tcl]
read_db $::env(PLACED_ODB)
set block [ord::get_db_block]
set failures 0

proc pass { check message } {
  puts "PASS $check: $message"
}

proc fail { check message } {
  global failures
  puts "FAIL $check: $message"
  incr failures
}

proc microns { value } {
  return [format %.2f [ord::dbu_to_microns $value]]
}

proc overlaps { a b } {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
    && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

proc inside { inner outer } {
  return [expr {[$inner xMin] >= [$outer xMin] && [$inner xMax] <= [$outer xMax]
    && [$inner yMin] >= [$outer yMin] && [$inner yMax] <= [$outer yMax]}]
}

proc in_cc { inst } {
  set group [$inst getGroup]
  return [expr {$group ne "NULL" && [$group getName] eq "PD_CC"}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [expr {[$core xMax] - [$core xMin]}]
set core_height [expr {[$core yMax] - [$core yMin]}]

# UTILIZATION
# The outline was fixed at RTL freeze from the routed area of cells and macros, so the target
# is met on the routed database (check-utilization), after the tree, repair and hold buffers
# have been added. Those only add area, so a placed design already over the band can never
# meet it. Taps, fill and decap are left out, as on the routed database. Spare cells take
# their room like any other cell, so they count.
set placed_area 0.0
set spare_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {$type in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* $type]} {
    continue
  }
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  set placed_area [expr {$placed_area + $area}]
  if {[otc_is_spare $inst]} {
    set spare_area [expr {$spare_area + $area}]
  }
}
set core_area [expr {[ord::dbu_to_microns $core_width] * [ord::dbu_to_microns $core_height]}]
set utilization [expr {100.0 * $placed_area / $core_area}]
set target $::env(TARGET_UTILIZATION)
set tolerance $::env(UTILIZATION_TOLERANCE)
set summary "[format %.1f $utilization]% of [format %.0f $core_area] um2 from [format %.0f $placed_area] um2 of placed cells and macros, target $target +- $tolerance after routing"
if {$utilization > $target + $tolerance} {
  fail utilization $summary
} else {
  pass utilization $summary
}
puts "INFO utilization: [format %.1f [expr {100.0 * ($placed_area - $spare_area) / $core_area}]]% without the [format %.0f $spare_area] um2 of spare cells"

# The die must be the outline of the specification's limits.
set die_area [expr {[ord::dbu_to_microns [$die dx]] * [ord::dbu_to_microns [$die dy]]}]
set limits_file [file join [file dirname [info script]] .. signoff pastoral_otc.limits.toml]
set stream [open $limits_file]
set limits [read $stream]
close $stream
if {![regexp {figure = "die_area_um2"\s*\nmin = ([0-9.]+)\s*\nmax = ([0-9.]+)} $limits -> die_min die_max]} {
  fail outline "no die_area_um2 goal in $limits_file"
} elseif {$die_area < $die_min || $die_area > $die_max} {
  fail outline "die of [format %.1f $die_area] um2 outside the fixed outline's $die_min to $die_max um2"
} else {
  pass outline "die of [format %.1f $die_area] um2 within the fixed outline's $die_min to $die_max um2"
}

set measured [dict create]
set report [open $::env(FLOORPLAN_AREA)]
foreach line [split [read $report] "\n"] {
  if {[llength $line] == 2} {
    dict set measured {*}$line
  }
}
close $report
if {![dict exists $measured cell_area_um2] || ![dict exists $measured macro_area_um2]} {
  fail utilization "no measured area of the scan netlist in $::env(FLOORPLAN_AREA)"
} else {
  set scan_area [expr {[dict get $measured cell_area_um2] + [dict get $measured macro_area_um2]}]
  puts "INFO utilization: [format %.1f [expr {100.0 * $scan_area / $core_area}]]% from the scan netlist's cells and macros"
}

set aspect [expr {double($core_width) / $core_height}]
if {abs($aspect - 2.0) > 0.05} {
  fail outline "core aspect [format %.3f $aspect], not 2:1"
} else {
  pass outline "core [microns $core_width] x [microns $core_height] um, aspect [format %.3f $aspect]"
}

# MACROS
# Each macro's pins are on one long edge. The side that holds them is read from the placed pins.
proc pin_side { inst } {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2}]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "SIGNAL"} {
      set pin [$iterm getBBox]
      return [expr {[$pin xMin] < $middle ? "west" : "east"}]
    }
  }
  return none
}

proc find_ways { pattern } {
  set ways {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp $pattern [$inst getName] -> way]} {
      lappend ways [list $way $inst]
    }
  }
  return [lmap entry [lsort -integer -index 0 $ways] {lindex $entry 1}]
}

set die_middle_x [expr {([$die xMin] + [$die xMax]) / 2}]
set tlb [find_ways {^u_page_tlb[./]u_way([0-3])[./]u_ram$}]
if {[llength $tlb] != 4} {
  fail macros "[llength $tlb] page-TLB macros, not 4"
} else {
  set columns {}
  foreach inst $tlb {
    dict lappend columns [[$inst getBBox] xMin] $inst
  }
  set lefts [lsort -integer [dict keys $columns]]
  if {[llength $lefts] != 2 || [llength [dict get $columns [lindex $lefts 0]]] != 2} {
    fail macros "page-TLB macros are not in two columns of two"
  } else {
    set west [dict get $columns [lindex $lefts 0]]
    set east [dict get $columns [lindex $lefts 1]]
    set facing 1
    foreach inst $west {
      if {[$inst getOrient] ne "MY" || [pin_side $inst] ne "east"} {
        set facing 0
      }
    }
    foreach inst $east {
      if {[$inst getOrient] ne "R0" || [pin_side $inst] ne "west"} {
        set facing 0
      }
    }
    set channel [expr {[lindex $lefts 1] - [[[lindex $west 0] getBBox] xMax]}]
    if {!$facing} {
      fail macros "page-TLB columns do not face each other (west MY with pins east, east R0 with pins west)"
    } elseif {[[[lindex $east 0] getBBox] xMax] > $die_middle_x} {
      fail macros "page-TLB macros reach past the middle of the die"
    } else {
      pass macros "page-TLB columns face a [microns $channel] um compare channel"
    }
  }
}

set own [find_ways {^u_cc[./]u_own_cache[./]u_way([0-3])[./]u_ram$}]
if {[llength $own] != 4} {
  fail macros "[llength $own] ownership macros, not 4"
} else {
  set row [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $own]
  set orients [lmap inst $row {$inst getOrient}]
  set sides [lmap inst $row {pin_side $inst}]
  set bottoms [lsort -unique [lmap inst $row {[$inst getBBox] yMin}]]
  if {[llength $bottoms] != 1} {
    fail macros "ownership macros are not in one row"
  } elseif {$orients ne {MY R0 MY R0} || $sides ne {east west east west}} {
    fail macros "ownership macros are $orients with pins $sides, not two facing pairs"
  } elseif {[[ord::get_db_block] findRegion PD_CC] eq "NULL"
      || ![inside [[lindex $row 0] getBBox] [lindex [[[ord::get_db_block] findRegion PD_CC] getBoundaries] 0]]
      || ![inside [[lindex $row 3] getBBox] [lindex [[[ord::get_db_block] findRegion PD_CC] getBoundaries] 0]]} {
    fail macros "ownership macros are not inside PD_CC"
  } else {
    pass macros "ownership macros in one row as two facing pairs"
  }
}

# KEEP-OUTS
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set intruders 0
foreach macro [concat $tlb $own] {
  set box [$macro getBBox]
  set keepout [odb::Rect]
  $keepout init [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
  foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keepout]} {
      fail keepouts "row [$row getName] enters the halo of [$macro getName]"
      incr intruders
    }
  }
}
if {$intruders == 0} {
  pass keepouts "no row within $::env(MACRO_ROWS_HALO_X) x $::env(MACRO_ROWS_HALO_Y) um of a macro"
}

# PINS
set edges {
  {^in_} west
  {^out_} east
  {^mem_} north
  {^(apb_|pwr_cc_|test_mode$|scan_|mbist_|clk$|rst_n$|pclk$|presetn$)} south
}
set misplaced 0
set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  incr signal_ports
  set name [$bterm getName]
  set wanted ""
  foreach {pattern edge} $edges {
    if {[regexp $pattern $name]} {
      set wanted $edge
      break
    }
  }
  set box [$bterm getBBox]
  set side ""
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  }
  if {$wanted eq "" || $side ne $wanted} {
    fail pins "$name is on the [expr {$side eq "" ? "inside" : $side}] edge, wanted [expr {$wanted eq "" ? "none" : $wanted}]"
    incr misplaced
  }
}
if {$misplaced == 0} {
  pass pins "$signal_ports signal ports on their edges"
}

# ROUTING LAYERS
set tech [[ord::get_db] getTech]
set top_signal [[$tech findLayer $::env(MAX_ROUTING_LAYER)] getRoutingLevel]
set bottom_signal [[$tech findLayer $::env(MIN_ROUTING_LAYER)] getRoutingLevel]
set layer_faults 0
if {$::env(MAX_ROUTING_LAYER) ne "M7" || $bottom_signal > 2} {
  fail layers "the flow routes signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), not within M1 to M7"
  incr layer_faults
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        fail layers "port [$bterm getName] has a pin on [[$box getTechLayer] getName]"
        incr layer_faults
      }
    }
  }
}
foreach net [$block getNets] {
  set supply [expr {[$net getSigType] in {POWER GROUND}}]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > 7 && !$supply} {
        fail layers "signal net [$net getName] has a special wire on [[$box getTechLayer] getName]"
        incr layer_faults
        break
      }
    }
  }
}
foreach layer {M8 M9} {
  set nets {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer} {
          lappend nets [$net getName]
          break
        }
      }
    }
  }
  if {[lsort -unique $nets] ne {VDD VDD_CC VSS}} {
    fail layers "$layer carries [lsort -unique $nets], not VDD, VDD_CC and VSS"
    incr layer_faults
  }
}
if {$layer_faults == 0} {
  pass layers "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), M8 and M9 carry VDD, VDD_CC and VSS only"
}

# PD_CC FENCE
set region [$block findRegion PD_CC]
if {$region eq "NULL"} {
  fail fence "no region PD_CC"
} else {
  set fence [lindex [$region getBoundaries] 0]
  set fence_width [ord::dbu_to_microns [expr {[$fence xMax] - [$fence xMin]}]]
  set fence_height [ord::dbu_to_microns [expr {[$fence yMax] - [$fence yMin]}]]
  set below [ord::dbu_to_microns [expr {[$fence yMin] - [$core yMin]}]]
  set above [ord::dbu_to_microns [expr {[$core yMax] - [$fence yMax]}]]
  set fence_faults 0
  if {$below < 15.0 || $above < 15.0} {
    fail fence "AON channels of [format %.1f $below] um below and [format %.1f $above] um above PD_CC, at least 15 wanted"
    incr fence_faults
  }
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set lowest [$fence yMax]
  set highest [$fence yMin]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[inside $box $fence]} {
      set lowest [expr {min($lowest, [$box yMin])}]
      set highest [expr {max($highest, [$box yMax])}]
    } elseif {[overlaps $box $fence]} {
      fail fence "AON row [$row getName] reaches into PD_CC"
      incr fence_faults
    }
  }
  if {($lowest - [$core yMin]) % (2 * $row_height) != 0 || ($highest - [$core yMin]) % (2 * $row_height) != 0} {
    fail fence "an outer rail of PD_CC lies on a VDD rail line, which the AON rows beside it would share"
    incr fence_faults
  }
  if {[$fence xMin] + [$fence xMax] <= [$die xMin] + [$die xMax]} {
    fail fence "PD_CC is not east of the middle"
    incr fence_faults
  }
  set members 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cc [in_cc $inst]
    incr members $cc
    set box [$inst getBBox]
    if {$cc && ![inside $box $fence]} {
      fail fence "[$inst getName] of PD_CC lies outside the fence"
      incr fence_faults
    }
    set region_macro [expr {[$master isBlock] && [regexp {^u_cc[./]} [$inst getName]]}]
    if {!$cc && !$region_macro && [overlaps $box $fence]
        && [$master getType] ni {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      fail fence "[$inst getName] lies in PD_CC but is not one of its cells"
      incr fence_faults
    }
    set wanted [expr {[inside $box $fence] ? "VDD_CC" : "VDD"}]
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq "POWER" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $wanted)} {
        fail fence "[$inst getName] is not on $wanted"
        incr fence_faults
      }
    }
    if {$fence_faults > 20} {
      break
    }
  }
  if {$fence_faults == 0} {
    pass fence "PD_CC of [format %.1f $fence_width] x [format %.1f $fence_height] um holds its $members cells on VDD_CC, channels [format %.1f $below] and [format %.1f $above] um"
  }
}

# SCAN CHAINS
# A chain runs from scan_in[i] to scan_out[i] from SI to QN, through buffers, inverters and,
# out of PD_CC, a clamp and the AND with test_mode.
proc is_repeater { inst } {
  return [regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
}

proc repeater_output { inst } {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc repeater_input { inst } {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The next scan input, or the output port, behind a net.
proc next_in_chain { net } {
  set found {}
  set nets [list $net]
  for {set depth 0} {$depth < 8 && [llength $nets]} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
          lappend found [list port [$bterm getName]]
        }
      }
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
          lappend found [list register $inst]
        } elseif {[is_repeater $inst] || [regexp {^scan_out_(clamp|gate)_[0-9]+$} [$inst getName]]
                  || [string match *clamp* [$inst getName]]} {
          lappend next [repeater_output $inst]
        }
      }
    }
    set nets $next
  }
  return $found
}

proc clock_port { net } {
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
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
    } elseif {[is_repeater $inst]} {
      set net [repeater_input $inst]
    } else {
      return ""
    }
  }
  return ""
}

set chained [dict create]
set chain_faults 0
for {set index 0} {$index < 8} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  if {$port eq "NULL"} {
    fail scan "no port scan_in\[$index\]"
    incr chain_faults
    continue
  }
  set net [$port getNet]
  set length 0
  set clocks {}
  set domains {}
  set end ""
  while {1} {
    set found [next_in_chain $net]
    if {[llength $found] != 1} {
      fail scan "chain $index forks or breaks after $length registers ([llength $found] successors)"
      incr chain_faults
      break
    }
    lassign [lindex $found 0] kind target
    if {$kind eq "port"} {
      set end $target
      break
    }
    if {[dict exists $chained [$target getName]]} {
      fail scan "chain $index meets [$target getName] a second time"
      incr chain_faults
      break
    }
    dict set chained [$target getName] $index
    incr length
    lappend clocks [clock_port [[$target findITerm CLK] getNet]]
    lappend domains [expr {[in_cc $target] ? "PD_CC" : "PD_AON"}]
    set net [[$target findITerm QN] getNet]
  }
  if {$end eq ""} {
    continue
  }
  set clocks [lsort -unique $clocks]
  set domains [lsort -unique $domains]
  if {$end ne "scan_out\[$index\]"} {
    fail scan "chain $index ends at $end"
    incr chain_faults
  } elseif {$length == 0} {
    fail scan "chain $index holds no register"
    incr chain_faults
  } elseif {[llength $clocks] != 1 || [llength $domains] != 1} {
    fail scan "chain $index mixes clocks {$clocks} or domains {$domains}"
    incr chain_faults
  } else {
    puts "INFO scan: chain $index holds $length registers on $clocks in $domains"
  }
}

set unchained 0
set excluded 0
set spare_flops 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[otc_is_spare $inst]} {
    if {[dict exists $chained $name]} {
      fail scan "spare $name is on chain [dict get $chained $name]"
      incr chain_faults
    }
    incr spare_flops [otc_spare_is_flop $inst]
  } elseif {[regexp {^u_power_seq[./](pwr_req_q|clamp_q|region_reset_q)} $name]} {
    incr excluded
    if {[dict exists $chained $name]} {
      fail scan "$name is on chain [dict get $chained $name]"
      incr chain_faults
    }
  } elseif {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $chained $name]} {
    incr unchained
  }
}
if {$excluded != 3} {
  fail scan "found $excluded of the three registers kept out of scan"
  incr chain_faults
}
if {$unchained > 0} {
  fail scan "$unchained scan registers are on no chain"
  incr chain_faults
}
if {$chain_faults == 0} {
  pass scan "8 chains with [dict size $chained] registers, one clock and one domain each, the power sequencer's registers and $spare_flops spare flip-flops kept out"
}

# SPARE CELLS
# The placed spares against their plan: cells by domain and master, every cluster on its own
# side of the fence and on its own supply, each cell near its cluster's centre, and the
# farthest row site of each domain from the nearest cluster of that domain. Row sites are
# taken every 1 um and at both ends of each row.
set names {aon PD_AON cc PD_CC}
set spare_faults 0
set spares 0
set clusters [dict create]
set counts [dict create]
set fence [lindex [[$block findRegion PD_CC] getBoundaries] 0]
foreach inst [$block getInsts] {
  if {![otc_is_spare $inst]} {
    continue
  }
  incr spares
  set name [$inst getName]
  if {![regexp "^${::otc_spare_prefix}(aon|cc)_(\\d+)_" $name -> domain cluster]} {
    fail spares "$name names no domain and cluster"
    incr spare_faults
    continue
  }
  dict incr counts "$domain [[$inst getMaster] getName]"
  dict lappend clusters "$domain $cluster" $inst
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    fail spares "$name is [$inst getPlacementStatus], not fixed"
    incr spare_faults
  }
  if {$domain eq "cc"} {
    set home [expr {[in_cc $inst] && [inside $box $fence]}]
    set supply VDD_CC
  } else {
    set home [expr {[$inst getGroup] eq "NULL" && ![overlaps $box $fence]}]
    set supply VDD
  }
  if {!$home} {
    fail spares "$name of [dict get $names $domain] lies [expr {[overlaps $box $fence] ? "across or inside" : "outside"}] the fence or out of its group"
    incr spare_faults
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER" && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $supply)} {
      fail spares "$name of [dict get $names $domain] is not on $supply"
      incr spare_faults
    }
  }
}

dict for {domain planned} $::otc_spare_clusters {
  set found [llength [lsearch -all -index 0 [dict keys $clusters] $domain]]
  if {$found != $planned} {
    fail spares "[dict get $names $domain] has $found spare clusters, the plan $planned"
    incr spare_faults
  }
  set wanted [dict create]
  foreach {master count} [dict get $::otc_spare_mix $domain] {
    dict incr wanted $master [expr {$count * $planned}]
  }
  dict for {key count} $counts {
    lassign $key other master
    if {$other eq $domain && ![dict exists $wanted $master]} {
      fail spares "[dict get $names $domain] has $count spare $master, the plan none"
      incr spare_faults
    }
  }
  dict for {master count} $wanted {
    set have [expr {[dict exists $counts "$domain $master"] ? [dict get $counts "$domain $master"] : 0}]
    if {$have != $count} {
      fail spares "[dict get $names $domain] has $have spare $master, the plan $count"
      incr spare_faults
    }
  }
}

set radius [ord::microns_to_dbu $::otc_spare_radius]
set centres [dict create aon {} cc {}]
set spread 0
dict for {key members} $clusters {
  set sum_x 0
  set sum_y 0
  foreach inst $members {
    set box [$inst getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  dict lappend centres [lindex $key 0] [list $x $y]
  foreach inst $members {
    set box [$inst getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    set spread [expr {max($spread, $distance)}]
    if {$distance > $radius} {
      fail spares "[$inst getName] lies [microns $distance] um from its cluster's centre, over $::otc_spare_radius um"
      incr spare_faults
    }
  }
}

set step [ord::microns_to_dbu 1.0]
set bound [ord::microns_to_dbu $::otc_spare_bound]
set reach [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set domain [expr {[inside $box $fence] ? "cc" : "aon"}]
  set points [dict get $centres $domain]
  if {![llength $points]} {
    continue
  }
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set xs {}
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $step} {
    lappend xs $x
  }
  lappend xs [$box xMax]
  foreach x $xs {
    set nearest -1
    foreach point $points {
      set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
      if {$nearest < 0 || $distance < $nearest} {
        set nearest $distance
      }
    }
    if {![dict exists $reach $domain] || $nearest > [lindex [dict get $reach $domain] 0]} {
      dict set reach $domain [list $nearest $x $y]
    }
  }
}
dict for {domain farthest} $reach {
  lassign $farthest distance x y
  if {$distance > $bound} {
    fail spares "a [dict get $names $domain] row site at ([microns $x], [microns $y]) lies [microns $distance] um from the nearest spare cluster of its domain, over the plan's $::otc_spare_bound um"
    incr spare_faults
  }
}

if {$spare_faults == 0} {
  set farthest [join [lmap domain [dict keys $reach] {format "%s %s um" [dict get $names $domain] [microns [lindex [dict get $reach $domain] 0]]}] {, }]
  pass spares "$spares spare cells in [dict size $clusters] clusters as planned, each within [microns $spread] um of its centre; farthest row site from a cluster of its domain: $farthest, bound $::otc_spare_bound um"
}

# VERDICT
if {$failures > 0} {
  utl::error FLW 950 "$failures floorplan checks failed."
}
puts "All floorplan checks passed."
