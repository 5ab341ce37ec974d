# THRESHOLD-VOLTAGE ECO ON THE ROUTED LAYOUT
# The last setup, hold and slew misses are mended here by changing cells between their RVT,
# LVT and SLVT flavors. The three flavors of a cell share one outline and one pin layout, so
# the routed wires stay as the router left them and no net is routed again; only the final
# database, its netlist and the GDS change. A full ECO with new cells costs a route of the
# whole die (ECO record), which this stage avoids.
#
# The final report (pre_final_report.tcl) runs this file in a session of its own on the
# filled database, and applies the swaps that it writes to OTC_VT_SWAPS. The extraction here
# rewrites the order of the routed wires, and a DEF written after it gave the GDS 13 joined M2
# paths that the layout no longer matched (F16 with the first form of this stage, sign-off's
# gds/wires check), so the final database never sees it. The stage times the extracted
# parasitics of every corner and leaves the clock tree, the clock gates, the clamps and the
# macros as they are, and every cell that drives a clock net, with one exception below.
#
# - Port registers: the leaf buffer of a clk port register far from the registers' mean
#   arrival takes another flavor (below).
# - Setup: each endpoint under OTC_VT_SETUP_MARGIN ps takes the cells of its worst path one
#   step faster (RVT to LVT, LVT to SLVT).
# - Slew: each driver of a pin over its slew limit at any corner takes the fastest flavor.
# - Hold: each endpoint under OTC_VT_HOLD_MARGIN ps takes the cells of its worst hold path one
#   step slower (SLVT to LVT, LVT to RVT) while their own setup slack stays OTC_VT_HOLD_SETUP_ROOM
#   ps above the setup margin.
# - Hold at a late register: an endpoint still under OTC_VT_HOLD_CLOCK_MARGIN ps takes the
#   buffers of its own clock branch one step faster, from the leaf upwards, while it is under. This is the second
#   exception to the tree: only the OTC_VT_HOLD_CLOCK_LEVELS buffers nearest the register, and
#   only those with at most OTC_VT_HOLD_CLOCK_SINKS registers below them.
# A change that takes the worst hold or setup slack of the block below where it stood, and
# below its margin, is taken back at once.

set block [ord::get_db_block]

# SETTINGS
# Margins in ps, the setup room that a cell keeps before it is slowed for hold, the passes,
# and the mode's constraints. Each can be given in the environment instead.
foreach {name value} [list OTC_VT_SETUP_MARGIN 10 OTC_VT_HOLD_MARGIN 10 OTC_VT_HOLD_SETUP_ROOM 30 \
    OTC_VT_PASSES 3 OTC_VT_PORT_TOLERANCE 38 OTC_VT_HOLD_CLOCK_MARGIN 3 OTC_VT_HOLD_CLOCK_LEVELS 2 OTC_VT_HOLD_CLOCK_SINKS 32 OTC_VT_SDC [file join [file dirname [file normalize [info script]]] .. constraints pastoral_otc_func_cc_on.sdc]] {
  if {![info exists ::env($name)]} {
    set ::env($name) $value
  }
}
set ::otc_vt_setup_margin $::env(OTC_VT_SETUP_MARGIN)
set ::otc_vt_hold_margin $::env(OTC_VT_HOLD_MARGIN)

# EXTRACTED PARASITICS
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set ::otc_vt_spef $::env(RESULTS_DIR)/6_eco_vt_before.spef
write_spef $::otc_vt_spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::otc_vt_spef
}

# CONSTRAINTS OF THE MODE
# The flow's constraints leave scan_en free, which times shift paths that no functional mode
# has, and their port delays count from the reference register that the flow found after the
# tree. The stage reads the func_cc_on constraints on the routed tree instead, as sign-off does,
# with every corner loaded at once.
# The final report that follows times with these constraints too.
set ::clock_tree_built 1
read_sdc $::env(OTC_VT_SDC)
set_propagated_clock [all_clocks]

# CELLS THAT STAY
# Spare cells keep their flavor whatever their dont_touch mark, since a metal-only ECO can
# never change it later.
source [file join [file dirname [file normalize [info script]]] spares.tcl]
set ::otc_vt_kept [dict create]
set ::otc_vt_original [dict create]
foreach inst [$block getInsts] {
  dict set ::otc_vt_original [$inst getName] [[$inst getMaster] getName]
  set master [$inst getMaster]
  set keep [expr {[$inst isDoNotTouch] || [$master isBlock] || ![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName]]
                  || [regexp {^(ICG|SDF|DFF|ASYNC|DLL|DHL|TIE|DECAP|FILL|TAP)} [$master getName]]
                  || [otc_is_spare $inst]}]
  if {!$keep} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set keep 1
        break
      }
    }
  }
  if {$keep} {
    dict set ::otc_vt_kept [$inst getName] 1
  }
}

proc otc_vt_flavor { inst } {
  regexp {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavor
  return $flavor
}

# The same cell in another flavor, or "" where the library has none.
proc otc_vt_master { inst flavor } {
  set name [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] "_ASAP7_75t_$flavor"]
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    return ""
  }
  return $master
}

# The database's instance of a name that timing gives: the database keeps the brackets of a
# bus register's name escaped, so u_large_tlb.base_q[19][5]_reg is found only with them.
proc otc_vt_db_inst { name } {
  return [[ord::get_db_block] findInst [regsub -all {([][])} $name {\\\1}]]
}

proc otc_vt_worst { } {
  return [list [sta::worst_slack -max] [sta::worst_slack -min]]
}

# Swaps an instance to a flavor, and takes the swap back if the block's worst setup or hold
# slack falls below where it stood and below its margin. Returns 1 for a kept swap.
proc otc_vt_try { inst flavor {clock_leaf 0} } {
  if {(!$clock_leaf && [dict exists $::otc_vt_kept [$inst getName]]) || [otc_vt_flavor $inst] eq $flavor} {
    return 0
  }
  set master [otc_vt_master $inst $flavor]
  if {$master eq ""} {
    return 0
  }
  lassign [otc_vt_worst] setup_before hold_before
  set old [$inst getMaster]
  set barred [$inst isDoNotTouch]
  $inst setDoNotTouch false
  $inst swapMaster $master
  lassign [otc_vt_worst] setup_after hold_after
  set kept 1
  if {($setup_after < $setup_before && $setup_after < $::otc_vt_setup_margin)
      || ($hold_after < $hold_before && $hold_after < $::otc_vt_hold_margin)} {
    $inst swapMaster $old
    set kept 0
  }
  $inst setDoNotTouch $barred
  return $kept
}

# The database names of the instances whose outputs lie on a path, from the launch to the
# endpoint.
proc otc_vt_path_insts { path } {
  set names {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} {
      continue
    }
    set name [get_full_name $pin]
    set slash [string last / $name]
    if {$slash < 0} {
      continue
    }
    set inst [otc_vt_db_inst [string range $name 0 [expr {$slash - 1}]]]
    if {$inst ne "NULL"} {
      lappend names [$inst getName]
    }
  }
  return $names
}

proc otc_vt_report { stage } {
  lassign [otc_vt_worst] setup hold
  utl::info FLW 990 [format "VT ECO %s: worst setup %.1f ps, worst hold %.1f ps, %d slew and %d capacitance misses." \
    $stage $setup $hold [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

otc_vt_report before

# PORT REGISTERS
# Port delays count from the mean clock arrival of all registers, and each register at a port
# must lie within 5% of the period of it. The tree stage draws the port registers to the mean
# on placement parasitics (clock_balance.tcl); on F16's routed layout eight of them lay up to
# 48.0 ps from it at SS, 0.85 ps beyond the bar. Here the leaf buffer of each port register
# more than OTC_VT_PORT_TOLERANCE ps from the mean takes one flavor faster when the register
# is late, or one slower when it is early, at most once, and only where no setup or hold slack
# falls below its margin. Registers of pclk are left out.
source [file join [file dirname [file normalize [info script]]] clock_balance.tcl]
proc otc_vt_port_registers { } {
  set block [ord::get_db_block]
  set registers [dict create]
  foreach direction {INPUT OUTPUT} {
    set seen [dict create]
    set nets {}
    foreach bterm [$block getBTerms] {
      if {[regexp {^(in_|out_|mem_|scan_in|scan_out|mbist_done|mbist_fail)} [$bterm getName]] && [$bterm getIoType] eq $direction} {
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
set mean [otc_register_mean clk]
set clk_nets [dict create]
foreach net [otc_clock_nets [[$block findBTerm clk] getNet]] {
  dict set clk_nets [$net getName] 1
}
set leaves [dict create]
foreach inst [otc_vt_port_registers] {
  set pin [$inst findITerm CLK]
  if {![dict exists $clk_nets [[$pin getNet] getName]]} {
    continue
  }
  set offset [expr {[otc_clock_arrival $pin] - $mean}]
  if {abs($offset) <= $::env(OTC_VT_PORT_TOLERANCE)} {
    continue
  }
  set driver [[$pin getNet] getFirstOutput]
  if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  dict set leaves [[$driver getInst] getName] [expr {$offset > 0 ? "late" : "early"}]
}
set port_swaps 0
dict for {name side} $leaves {
  set inst [$block findInst $name]
  set flavor [otc_vt_flavor $inst]
  set to [dict get [expr {$side eq "late" ? {R L L SL SL SL} : {SL L L R R R}}] $flavor]
  if {[otc_vt_try $inst $to 1]} {
    incr port_swaps
  }
}
utl::info FLW 992 [format "VT ECO: %d of %d port-register leaves more than %s ps from the mean of %.1f ps changed flavor." \
  $port_swaps [dict size $leaves] $::env(OTC_VT_PORT_TOLERANCE) $mean]
set faster {R L L SL SL SL}
set slower {SL L L R R R}
set counts [dict create setup 0 slew 0 hold 0 hold_clock 0]

for {set pass 0} {$pass < $::env(OTC_VT_PASSES)} {incr pass} {
  set changed 0

  # SETUP
  # Each path is read out in full before the first swap, which leaves the found paths stale.
  # The cells are taken in the order of their names. Each swap is judged on the slack that the
  # swaps before it left, so the order decides the result. Sorted handles would follow the
  # cells' addresses in memory, which change with the session's environment.
  set names {}
  foreach path [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
                  -slack_max $::otc_vt_setup_margin] {
    lappend names {*}[otc_vt_path_insts $path]
  }
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    if {[otc_vt_try $inst [dict get $faster [otc_vt_flavor $inst]]]} {
      dict incr counts setup
      incr changed
    }
  }

  # SLEW
  with_output_to_variable report { report_check_types -max_slew -violators }
  set drivers [dict create]
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> name]} {
      continue
    }
    set pin [sta::find_pin $name]
    if {$pin eq "" || $pin eq "NULL"} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      dict set drivers [get_full_name $driver] 1
    }
  }
  foreach name [dict keys $drivers] {
    set inst [otc_vt_db_inst [string range $name 0 [expr {[string last / $name] - 1}]]]
    if {$inst ne "NULL" && [otc_vt_try $inst SL]} {
      dict incr counts slew
      incr changed
    }
  }

  # HOLD
  set names {}
  foreach path [find_timing_paths -path_delay min -group_path_count 500 -endpoint_path_count 1 \
                  -slack_max $::otc_vt_hold_margin] {
    lappend names {*}[otc_vt_path_insts $path]
  }
  foreach name [lsort -unique $names] {
    set inst [$block findInst $name]
    set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
    set pin [sta::find_pin "[$inst getName]/[[$output getMTerm] getName]"]
    if {[get_property $pin slack_max] < $::otc_vt_setup_margin + $::env(OTC_VT_HOLD_SETUP_ROOM)} {
      continue
    }
    if {[otc_vt_try $inst [dict get $slower [otc_vt_flavor $inst]]]} {
      dict incr counts hold
      incr changed
    }
  }

  # HOLD AT A LATE REGISTER
  # F16's chain head u_large_tlb.base_q[19][5] was clocked 45 ps after the registers' mean and
  # missed hold by 5.9 ps in this stage's timing, behind three hold buffers that were RVT
  # already. Its leaf buffer and the one above it, each with eight or sixteen registers, one
  # and two steps faster gave it +2.8 ps at no cost in setup (probe L1 on F16v's final database).
  # Each such swap moves up to OTC_VT_HOLD_CLOCK_SINKS registers earlier, so the margin here is
  # smaller than the one of the data cells: with the same 10 ps, L1's run of this stage changed
  # 92 tree buffers for endpoints that already met hold.
  # The endpoints are read out before the first swap, which leaves the found paths stale.
  set names {}
  foreach path [find_timing_paths -path_delay min -group_path_count 50 -endpoint_path_count 1 \
                  -slack_max $::env(OTC_VT_HOLD_CLOCK_MARGIN)] {
    lappend names [get_full_name [get_property $path endpoint]]
  }
  foreach name $names {
    set slash [string last / $name]
    if {$slash < 0} {
      continue
    }
    set register [otc_vt_db_inst [string range $name 0 [expr {$slash - 1}]]]
    if {$register eq "NULL" || [$register findITerm CLK] eq "NULL"} {
      continue
    }
    set net [[$register findITerm CLK] getNet]
    for {set level 0} {$level < $::env(OTC_VT_HOLD_CLOCK_LEVELS) && $net ne "NULL"} {incr level} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set buffer [$driver getInst]
      if {[llength [lindex [otc_clock_loads [$driver getNet]] 0]] > $::env(OTC_VT_HOLD_CLOCK_SINKS)} {
        break
      }
      while {[get_property [sta::find_pin $name] slack_min] < $::env(OTC_VT_HOLD_CLOCK_MARGIN)
             && [otc_vt_flavor $buffer] ne "SL"
             && [otc_vt_try $buffer [dict get $faster [otc_vt_flavor $buffer]] 1]} {
        dict incr counts hold_clock
        incr changed
      }
      set net [[$buffer findITerm A] getNet]
    }
  }

  if {$changed == 0} {
    break
  }
}

utl::info FLW 991 [format "VT ECO: %d swaps for setup, %d for slew, %d for hold and %d in the clock branches of late registers in %d passes." \
  [dict get $counts setup] [dict get $counts slew] [dict get $counts hold] [dict get $counts hold_clock] [expr {$pass + 1}]]
otc_vt_report after

# SWAP LIST
set stream [open $::env(OTC_VT_SWAPS) w]
set swaps 0
dict for {name master} $::otc_vt_original {
  set now [[[$block findInst $name] getMaster] getName]
  if {$now ne $master} {
    puts $stream [list $name $master $now]
    incr swaps
  }
}
close $stream
utl::info FLW 993 "VT ECO: $swaps cells change flavor, listed in $::env(OTC_VT_SWAPS)."
