# Every instance whose power pin is on VDD_CC, as the flow connected it.
read_db $::env(REGION_ODB)
set block [ord::get_db_block]
set vdd_cc [$block findNet VDD_CC]
if {$vdd_cc eq "NULL"} {
  error "region_cells: $::env(REGION_ODB) has no VDD_CC net"
}

# Cells with no signal pin (fill, taps, decaps) are physical only and stand in no netlist.
proc has_signal_pin { master } {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      return 1
    }
  }
  return 0
}

set list [open $::env(REGION_CELLS) w]
set count 0
set physical 0
foreach inst [$block getInsts] {
  if {![has_signal_pin [$inst getMaster]]} {
    incr physical
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] eq "POWER" && [$iterm getNet] eq $vdd_cc} {
      puts $list [string map {\\ {}} [$inst getName]]
      incr count
      break
    }
  }
}
close $list

if {$count == 0} {
  error "region_cells: no instance takes VDD_CC"
}
puts "region_cells: $count instances on VDD_CC, $physical physical-only instances left out"
