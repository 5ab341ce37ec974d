set block [ord::get_db_block]
set group [$block findGroup PD_CC]
set fence [lindex [[$block findRegion PD_CC] getBoundaries] 0]

proc in_cc { inst } {
  set group [$inst getGroup]
  if {[[$inst getMaster] isBlock]} {
    return [regexp {^u_cc[./]} [$inst getName]]
  }
  return [expr {$group ne "NULL" && [$group getName] eq "PD_CC"}]
}

# FIXED MACROS
# Global placement is done, and detailed placement would try to move a member of a group,
# fixed or not. The macros take VDD_CC by their place inside the fence.
foreach inst [$group getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $group removeInst $inst
  }
}

# The tree builder hangs dummy loads, with no output, on some clock nets to balance them.
# They follow their driver.
proc dummy_load { inst } {
  if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

# NEW CELLS OF PD_CC
# Buffers that the flow puts on a net driven from PD_CC, or on one that feeds only PD_CC, and
# tie cells that feed only PD_CC join the region's group. Otherwise they would stay on VDD
# and be legalized outside the fence.
set joined 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || ![regexp {^(BUF|HB|INV|CKINV|TIE)} [[$inst getMaster] getName]]} {
      continue
    }
    set driven_from_cc 0
    set loads 0
    set cc_loads 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
        continue
      }
      if {[$iterm isInputSignal]} {
        set driver [$net getFirstOutput]
        if {$driver ne "NULL" && [in_cc [$driver getInst]]} {
          set driven_from_cc 1
        }
      } elseif {[$iterm isOutputSignal]} {
        foreach other [$net getITerms] {
          if {[$other isInputSignal] && ![dummy_load [$other getInst]]} {
            incr loads
            incr cc_loads [in_cc [$other getInst]]
          }
        }
        incr loads [llength [$net getBTerms]]
      }
    }
    if {$driven_from_cc || ($loads > 0 && $cc_loads == $loads)} {
      $group addInst $inst
      incr joined
      set changed 1
    }
  }
}

# CELLS ON MACROS
# Repair during global placement leaves some new buffers where it made them, on top of a
# macro. Each moves just past the nearest macro edge that is clear of other macros.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getBBox]
  }
}

proc on_macro { left bottom right top macros } {
  foreach macro $macros {
    if {$left < [$macro xMax] && [$macro xMin] < $right && $bottom < [$macro yMax] && [$macro yMin] < $top} {
      return $macro
    }
  }
  return ""
}

set lifted 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced] || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  set macro [on_macro [$box xMin] [$box yMin] [$box xMax] [$box yMax] $macros]
  if {$macro eq ""} {
    continue
  }
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set moves [list \
    [list [expr {[$box xMax] - [$macro xMin]}] [expr {[$macro xMin] - $width}] [$box yMin]] \
    [list [expr {[$macro xMax] - [$box xMin]}] [$macro xMax] [$box yMin]] \
    [list [expr {[$box yMax] - [$macro yMin]}] [$box xMin] [expr {[$macro yMin] - $height}]] \
    [list [expr {[$macro yMax] - [$box yMin]}] [$box xMin] [$macro yMax]]]
  foreach move [lsort -integer -index 0 $moves] {
    lassign $move distance x y
    if {[on_macro $x $y [expr {$x + $width}] [expr {$y + $height}] $macros] eq ""} {
      $inst setLocation $x $y
      incr lifted
      break
    }
  }
}

# CELLS OUTSIDE PD_CC
# Global placement spreads the other cells over the fence too, and the tree builder drops
# always-on clock buffers inside it at branch points. Each such cell moves just past the edge
# where its nets' other pins are nearest, from where legalization takes it. The nearest edge
# alone took F13's clock buffers to the east edge, up to 150 um from registers in the north
# channel.
# A clock buffer goes by its loads alone, since its driver is often a branch buffer that moves
# out of the fence too.
proc pin_distance { inst x y } {
  set distance 0
  set clock_buffer 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock_buffer 1
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    if {$clock_buffer && [$iterm isInputSignal]} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] eq $inst} {
        continue
      }
      lassign [[$other getInst] getLocation] other_x other_y
      incr distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
    }
    foreach bterm [$net getBTerms] {
      set pin [$bterm getBBox]
      incr distance [expr {abs([$pin xMin] - $x) + abs([$pin yMin] - $y)}]
    }
  }
  return $distance
}

set evicted 0
foreach inst [$block getInsts] {
  if {[$inst getGroup] ne "NULL" || ![$inst isPlaced] || [$inst isFixed]} {
    continue
  }
  set box [$inst getBBox]
  if {[$box xMax] <= [$fence xMin] || [$box xMin] >= [$fence xMax]
      || [$box yMax] <= [$fence yMin] || [$box yMin] >= [$fence yMax]} {
    continue
  }
  set width [expr {[$box xMax] - [$box xMin]}]
  set height [expr {[$box yMax] - [$box yMin]}]
  set best ""
  foreach exit [list \
      [list [expr {[$fence xMin] - $width}] [$box yMin]] \
      [list [$fence xMax] [$box yMin]] \
      [list [$box xMin] [expr {[$fence yMin] - $height}]] \
      [list [$box xMin] [$fence yMax]]] {
    set cost [pin_distance $inst {*}$exit]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost {*}$exit]
    }
  }
  $inst setLocation [lindex $best 1] [lindex $best 2]
  incr evicted
}
utl::info FLW 930 "$joined new buffer and tie cells joined PD_CC, $lifted cells left macros, $evicted other cells left the fence."

source [file join [file dirname [info script]] cc_supply.tcl]
