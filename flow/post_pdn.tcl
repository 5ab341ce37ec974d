set block [ord::get_db_block]
set region_box [lindex [[$block findRegion PD_CC] getBoundaries] 0]

# VSS ACROSS THE REGION BOUNDARY
# The M8 and M9 straps of both grids lie on one pitch from the bump sites, so each VSS strap
# of PD_CC has an AON strap in line with it beyond the boundary gap. A bridge on the same
# layer closes each gap and makes VSS one mesh.
set vss_wire [lindex [[$block findNet VSS] getSWires] 0]
set straps {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {![$box isVia] && [lsearch {M8 M9} [[$box getTechLayer] getName]] >= 0} {
      lappend straps $box
    }
  }
}

proc in_region { box region_box } {
  return [expr {[$box xMin] >= [$region_box xMin] && [$box xMax] <= [$region_box xMax]
    && [$box yMin] >= [$region_box yMin] && [$box yMax] <= [$region_box yMax]}]
}

set bridges 0
foreach inner $straps {
  if {![in_region $inner $region_box]} {
    continue
  }
  set layer [$inner getTechLayer]
  set vertical [expr {[$layer getName] eq "M9"}]
  foreach outer $straps {
    if {[$outer getTechLayer] ne $layer || [in_region $outer $region_box]} {
      continue
    }
    if {$vertical && [$outer xMin] == [$inner xMin] && [$outer xMax] == [$inner xMax]} {
      if {[$outer yMax] < [$inner yMin]} {
        odb::dbSBox_create $vss_wire $layer [$inner xMin] [$outer yMax] [$inner xMax] [$inner yMin] STRIPE
        incr bridges
      } elseif {[$outer yMin] > [$inner yMax]} {
        odb::dbSBox_create $vss_wire $layer [$inner xMin] [$inner yMax] [$inner xMax] [$outer yMin] STRIPE
        incr bridges
      }
    } elseif {!$vertical && [$outer yMin] == [$inner yMin] && [$outer yMax] == [$inner yMax]} {
      if {[$outer xMax] < [$inner xMin]} {
        odb::dbSBox_create $vss_wire $layer [$outer xMax] [$inner yMin] [$inner xMin] [$inner yMax] STRIPE
        incr bridges
      } elseif {[$outer xMin] > [$inner xMax]} {
        odb::dbSBox_create $vss_wire $layer [$inner xMax] [$inner yMin] [$outer xMin] [$inner yMax] STRIPE
        incr bridges
      }
    }
  }
}
if {$bridges == 0} {
  utl::error FLW 920 "No VSS strap of PD_CC lines up with an AON strap."
}
utl::info FLW 921 "$bridges VSS bridges join the PD_CC grid to the AON grid."

# STRAPS UNDER THE BUMPS
# Every pad must cover at least two M9 straps and two M8 straps of its own net across their
# whole width, each running under the pad's centre.
source [file join [file dirname [info script]] bumps.tcl]
set half [expr {$bump_size / 2.0}]
for {set row 0} {$row < [llength $bump_nets]} {incr row} {
  set nets [lindex $bump_nets $row]
  for {set column 0} {$column < [llength $nets]} {incr column} {
    set net [lindex $nets $column]
    set x [expr {[lindex $bump_origin 0] + $column * $bump_pitch}]
    set y [expr {[lindex $bump_origin 1] + $row * $bump_pitch}]
    set pad_left [ord::microns_to_dbu [expr {$x - $half}]]
    set pad_right [ord::microns_to_dbu [expr {$x + $half}]]
    set pad_bottom [ord::microns_to_dbu [expr {$y - $half}]]
    set pad_top [ord::microns_to_dbu [expr {$y + $half}]]
    set centre_x [ord::microns_to_dbu $x]
    set centre_y [ord::microns_to_dbu $y]
    set covered [dict create M8 0 M9 0]
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M9" && [$box xMin] >= $pad_left && [$box xMax] <= $pad_right
            && [$box yMin] <= $centre_y && [$box yMax] >= $centre_y} {
          dict incr covered M9
        }
        if {$layer eq "M8" && [$box yMin] >= $pad_bottom && [$box yMax] <= $pad_top
            && [$box xMin] <= $centre_x && [$box xMax] >= $centre_x} {
          dict incr covered M8
        }
      }
    }
    if {[dict get $covered M8] < 2 || [dict get $covered M9] < 2} {
      utl::error FLW 922 "The $net bump at ($x, $y) covers [dict get $covered M9] M9 and [dict get $covered M8] M8 straps of its net."
    }
  }
}

# SUPPLY CHECK
# Cells are not placed yet (ties stand at their loads' pins), so only the grid is checked
# here. Placement checks every cell against it.
foreach net {VDD VDD_CC VSS} {
  check_power_grid -net $net -floorplanning
}

# SPARE CELLS
# The spare clusters are placed and fixed now, so that global placement plans round them.
source [file join [file dirname [info script]] spares.tcl]
otc_insert_spares
