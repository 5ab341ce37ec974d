source [file join [file dirname [info script]] .. flow bumps.tcl]
if {[info exists ::env(BUMP_NETS)]} {
  set bump_nets $::env(BUMP_NETS)
}

read_db $::env(PLACED_ODB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(SDC)
set block [ord::get_db_block]

# PARASITICS
# The platform gives M8 and M9 no resistance. They take that of M7 and of sign-off,
# 0.4 ohm a square at the minimum width of 0.04 um.
source $::env(PLATFORM_DIR)/setRC.tcl
set_layer_rc -layer M8 -resistance 0.01 -capacitance 0.15
set_layer_rc -layer M9 -resistance 0.01 -capacitance 0.15
estimate_parasitics -placement

# POWER
# Until the workload gives activities, every net toggles in a fraction of the cycles given by
# ACTIVITY, and each macro draws MACRO_MW (3.5 mW unless set) on top of its own Liberty power.
# ACTIVITY_TCL names instead a file of pin activities from a simulation, such as the one that
# sign-off's power check writes (activity/activity.tcl), to be sourced here.
if {[info exists ::env(ACTIVITY_TCL)]} {
  namespace eval ::so {}
  source $::env(ACTIVITY_TCL)
} else {
  set_power_activity -global -activity $::env(ACTIVITY)
  set_power_activity -input -activity $::env(ACTIVITY)
}
set macro_w [expr {([info exists ::env(MACRO_MW)] ? $::env(MACRO_MW) : 3.5) / 1000.0}]
report_power

set supply $::env(SUPPLY_VOLTS)
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VDD_CC -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

set corner [sta::cmd_scene]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set own [lindex [sta::instance_power [sta::find_instance [$inst getName]] $corner] 3]
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {$own + $macro_w}]
  }
}

# NET CURRENTS
set net_power [dict create VDD 0.0 VDD_CC 0.0]
foreach inst [$block getInsts] {
  set total [lindex [sta::instance_power [sta::find_instance [$inst getName]] $corner] 3]
  if {[[$inst getMaster] isBlock]} {
    set total [expr {$total + $macro_w}]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER" && [$iterm getNet] ne "NULL"} {
      dict set net_power [[$iterm getNet] getName] [expr {[dict get $net_power [[$iterm getNet] getName]] + $total}]
    }
  }
}
dict set net_power VSS [expr {[dict get $net_power VDD] + [dict get $net_power VDD_CC]}]

# SOURCES
# Each bump feeds every M9 strap of its net under its pad, at the pad's centre row. The same
# points are written for sign-off's power sources.
set half [expr {$bump_size / 2.0}]
set folder [file dirname $::env(IR_REPORT)]
set signoff_sources [open $folder/sources.toml w]
set report [open $::env(IR_REPORT) w]
puts $report "activity [expr {[info exists ::env(ACTIVITY_TCL)] ? $::env(ACTIVITY_TCL) : $::env(ACTIVITY)}], macro [expr {1000.0 * $macro_w}] mW, supply $supply V"
puts $report [format "%-7s %8s %6s %10s %10s %8s" net power_mw bumps worst_mv average_mv worst_pct]
foreach net {VDD VDD_CC VSS} {
  set sites 0
  set points {}
  set sources [open $folder/$net.vsrc w]
  for {set row 0} {$row < [llength $bump_nets]} {incr row} {
    set nets [lindex $bump_nets $row]
    for {set column 0} {$column < [llength $nets]} {incr column} {
      if {[lindex $nets $column] ne $net} {
        continue
      }
      incr sites
      set x [expr {[lindex $bump_origin 0] + $column * $bump_pitch}]
      set y [expr {[lindex $bump_origin 1] + $row * $bump_pitch}]
      foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
          if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
            continue
          }
          set left [ord::dbu_to_microns [$box xMin]]
          set right [ord::dbu_to_microns [$box xMax]]
          set bottom [ord::dbu_to_microns [$box yMin]]
          set top [ord::dbu_to_microns [$box yMax]]
          if {$left >= $x - $half && $right <= $x + $half && $bottom <= $y && $top >= $y} {
            set middle [expr {($left + $right) / 2.0}]
            puts $sources "$middle, $y, [expr {$right - $left}], [expr {$net eq "VSS" ? 0 : $supply}]"
            lappend points [format {["M9", %.3f, %.3f]} $middle $y]
          }
        }
      }
    }
  }
  close $sources
  puts $signoff_sources "sources.$net = \[[join $points {, }]\]"

  utl::teeStringBegin
  analyze_power_grid -net $net -vsrc $folder/$net.vsrc -voltage_file $folder/$net.voltage.csv
  set messages [utl::teeStringEnd]
  if {![regexp {Worstcase IR drop:\s+([0-9.eE+-]+)\s*(m?V)} $messages -> worst worst_unit]
      || ![regexp {Average IR drop\s*:\s+([0-9.eE+-]+)\s*(m?V)} $messages -> average average_unit]} {
    close $report
    utl::error FLW 960 "No drop figures for $net in the analysis report."
  }
  set worst_mv [expr {$worst_unit eq "mV" ? $worst : $worst * 1000.0}]
  set average_mv [expr {$average_unit eq "mV" ? $average : $average * 1000.0}]
  puts $report [format "%-7s %8.2f %6d %10.2f %10.2f %8.2f" $net [expr {1000.0 * [dict get $net_power $net]}] \
    $sites $worst_mv $average_mv [expr {$worst_mv / (10.0 * $supply)}]]
}
close $report
close $signoff_sources
puts [exec cat $::env(IR_REPORT)]
