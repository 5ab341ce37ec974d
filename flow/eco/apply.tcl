set ::otc_eco_block [ord::get_db_block]
set ::otc_eco_prefix "$::env(OTC_ECO_NAME)_"
set ::otc_eco_new {}
set ::otc_eco_touched {}

# NAMES
# The database keeps the brackets of an escaped name escaped, and a bus bit's plain.
proc otc_eco_find { kind name } {
  set block $::otc_eco_block
  foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
    set object [$block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

proc otc_eco_net { reference } {
  set block $::otc_eco_block
  lassign [split $reference :] kind name
  switch $kind {
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
      return $net
    }
    db {
      set net [otc_eco_find Net $name]
      if {$net eq "NULL"} {
        utl::error FLW 1101 "ECO: no net $name in the database."
      }
      return $net
    }
    tie {
      set master [expr {$name ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R"}]
      set index [llength $::otc_eco_new]
      set inst [otc_eco_create ${::otc_eco_prefix}tie_$index $master 0]
      set net [odb::dbNet_create $block ${::otc_eco_prefix}tie_net_$index]
      [$inst findITerm [expr {$name ? "H" : "L"}]] connect $net
      return $net
    }
  }
  utl::error FLW 1102 "ECO: bad net reference $reference."
}

# PATCH CALLS
proc otc_eco_create { name master in_cc } {
  set block $::otc_eco_block
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 1103 "ECO: no master $master."
  }
  if {[otc_eco_find Inst $name] ne "NULL"} {
    utl::error FLW 1104 "ECO: instance $name exists already."
  }
  set inst [odb::dbInst_create $block $cell [string map {[ \\[ ] \\]} $name]]
  if {$in_cc} {
    [$block findGroup PD_CC] addInst $inst
  }
  lappend ::otc_eco_new $inst
  return $inst
}

# A new register takes the clock of its sibling, the layout register with the same clock and
# the nearest name, and joins the sibling's scan chain just ahead of it.
set ::otc_eco_registers {}

proc otc_eco_register { name master in_cc sibling } {
  set source [otc_eco_find Inst $sibling]
  if {$source eq "NULL"} {
    utl::error FLW 1109 "ECO: no sibling register $sibling for $name."
  }
  if {[$source findITerm SI] ne "NULL"} {
    set master [[$source getMaster] getName]
  }
  set inst [otc_eco_create $name $master $in_cc]
  [$inst findITerm CLK] connect [[$source findITerm CLK] getNet]
  lappend ::otc_eco_registers $inst $source
}

proc otc_eco_cell { name master in_cc } {
  otc_eco_create $name $master $in_cc
}

proc otc_eco_stitch {} {
  foreach {inst source} $::otc_eco_registers {
    set scan_in [$source findITerm SI]
    if {$scan_in eq "NULL"} {
      continue
    }
    set previous [$scan_in getNet]
    set output [[$inst findITerm QN] getNet]
    [$inst findITerm SE] connect [[$source findITerm SE] getNet]
    [$inst findITerm SI] connect $previous
    $scan_in disconnect
    $scan_in connect $output
    utl::info FLW 1110 "ECO: [$inst getName] joins the scan chain ahead of [$source getName]."
  }
}

proc otc_eco_connect { name pin reference } {
  set inst [otc_eco_find Inst $name]
  set net [otc_eco_net $reference]
  [$inst findITerm $pin] connect $net
}

# A rectification gate goes between a net's driver and its loads: the driver's pin moves to
# the new net pre, which the gate reads, and the gate drives the net.
proc otc_eco_interpose { reference pre } {
  set net [otc_eco_net $reference]
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL"} {
    utl::error FLW 1115 "ECO: net [$net getName] has no driver to move."
  }
  $driver disconnect
  $driver connect [otc_eco_net $pre]
  utl::info FLW 1116 "ECO: [[$driver getInst] getName]/[[$driver getMTerm] getName] now drives [string range $pre 4 end] in front of a gate to [$net getName]."
}

proc otc_eco_endpoint { name pin reference } {
  set inst [otc_eco_find Inst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 1105 "ECO: no register $name in the database."
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $iterm disconnect
    lappend ::otc_eco_touched $old
  }
  $iterm connect [otc_eco_net $reference]
}

# SWEEP
# A gate none of whose outputs has a load is removed, and so in turn are the gates that
# only it read. Registers, macros, clock gates and clamps stay.
proc otc_eco_loads { net } {
  set loads [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  return $loads
}

set ::otc_eco_holes {}

proc otc_eco_sweep {} {
  set removed {}
  set work $::otc_eco_touched
  while {[llength $work] > 0} {
    set net [lindex $work end]
    set work [lrange $work 0 end-1]
    if {[otc_eco_loads $net] > 0} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      continue
    }
    set master [$driver getMaster]
    set name [$driver getName]
    if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]
        || [string match u_clamp_* $name] || [$driver isDoNotTouch]} {
      continue
    }
    set used 0
    set inputs {}
    foreach iterm [$driver getITerms] {
      set other [$iterm getNet]
      if {$other eq "NULL" || [$other isSpecial]} {
        continue
      }
      if {[$iterm isOutputSignal] && [otc_eco_loads $other] > 0} {
        set used 1
      }
      if {[$iterm isInputSignal]} {
        lappend inputs $other
      }
    }
    if {$used} {
      continue
    }
    lappend removed "$name [$master getName]"
    set box [$driver getBBox]
    lappend ::otc_eco_holes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$master getName] [$driver getOrient]]
    set outputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend outputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    foreach other $outputs {
      if {[llength [$other getITerms]] == 0 && [llength [$other getBTerms]] == 0} {
        odb::dbNet_destroy $other
      }
    }
    lappend ::otc_eco_touched {*}$inputs
    lappend work {*}$inputs
  }
  return $removed
}

# PLACEMENT
# A new cell starts at the middle of the placed pins on its nets, and is legalized with every
# other cell locked.
set ::otc_eco_seeds [dict create]

# A first place on a macro or, for an always-on cell, inside the region moves to the nearest
# edge outside it.
proc otc_eco_push_out { x y width height box } {
  lassign $box x0 y0 x1 y1
  if {$x + $width <= $x0 || $x >= $x1 || $y + $height <= $y0 || $y >= $y1} {
    return [list $x $y]
  }
  set moves [list [list [expr {$x0 - $width - $x}] 0] [list [expr {$x1 - $x}] 0] \
    [list 0 [expr {$y0 - $height - $y}]] [list 0 [expr {$y1 - $y}]]]
  set best [lindex [lsort -integer -index 2 [lmap move $moves {
    list {*}$move [expr {abs([lindex $move 0]) + abs([lindex $move 1])}]
  }]] 0]
  return [list [expr {$x + [lindex $best 0]}] [expr {$y + [lindex $best 1]}]]
}

proc otc_eco_macro_boxes {} {
  set boxes {}
  foreach inst [$::otc_eco_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc otc_eco_seed {} {
  set block $::otc_eco_block
  set ::otc_eco_macros [otc_eco_macro_boxes]
  set region [lindex [[$block findRegion PD_CC] getBoundaries] 0]
  # A cell that the ECO's script placed itself keeps its place.
  set pending {}
  foreach inst $::otc_eco_new {
    if {[$inst isPlaced]} {
      dict set ::otc_eco_seeds [$inst getName] [$inst getLocation]
    } else {
      lappend pending $inst
    }
  }
  for {set pass 0} {$pass < 8 && [llength $pending] > 0} {incr pass} {
    set later {}
    foreach inst $pending {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour ne $inst && [$neighbour isPlaced]} {
            lassign [$neighbour getLocation] x y
            lappend xs $x
            lappend ys $y
          }
        }
        foreach bterm [$net getBTerms] {
          lassign [$bterm getFirstPinLocation] found x y
          if {$found} {
            lappend xs $x
            lappend ys $y
          }
        }
      }
      if {[llength $xs] == 0} {
        lappend later $inst
        continue
      }
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      set width [[$inst getMaster] getWidth]
      set height [[$inst getMaster] getHeight]
      if {[$inst getGroup] ne "NULL"} {
        set x [expr {min(max($x, [$region xMin]), [$region xMax] - $width)}]
        set y [expr {min(max($y, [$region yMin]), [$region yMax] - $height)}]
      } else {
        lassign [otc_eco_push_out $x $y $width $height [list [$region xMin] [$region yMin] [$region xMax] [$region yMax]]] x y
      }
      foreach box $::otc_eco_macros {
        lassign [otc_eco_push_out $x $y $width $height $box] x y
      }
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set ::otc_eco_seeds [$inst getName] [list $x $y]
    }
    set pending $later
  }
  if {[llength $pending] > 0} {
    utl::error FLW 1106 "ECO: [llength $pending] new cells have no placed neighbour."
  }
}

proc otc_eco_place {} {
  set block $::otc_eco_block
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::otc_eco_new $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set status [catch {detailed_placement} message]
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  if {$status} {
    utl::error FLW 1107 "ECO: legalization of the new cells failed: $message"
  }
  set far 0
  foreach inst $::otc_eco_new {
    lassign [dict get $::otc_eco_seeds [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    set far [expr {max($far, abs($placed_x - $x) + abs($placed_y - $y))}]
  }
  utl::info FLW 1108 "ECO: [llength $::otc_eco_new] new cells legalized with [llength $locked] cells locked, at most [expr {$far / 1000.0}] um from their first places."
}

# NETS UNDER NEW CELLS
# A new cell stands on sites that the start's wiring may cross. The scratch session holds that
# wiring as fixed, and its router neither mends nor reports a held wire on a new cell's metal
# (SD3: 73 LVS shorts, many with the M2 inside of SDFHx1), so a net is routed again where its
# wiring comes within spacing of a new cell's pins or obstructions on their layer.
proc otc_eco_cell_boxes { inst } {
  set master [$inst getMaster]
  set width [$master getWidth]
  set height [$master getHeight]
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set orient [$inst getOrient]
  set flip_x [expr {$orient in {MY R180}}]
  set flip_y [expr {$orient in {MX R180}}]
  set shapes [$master getObstructions]
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      lappend shapes {*}[$mpin getGeometry]
    }
  }
  set boxes {}
  foreach item $shapes {
    set layer [$item getTechLayer]
    if {$layer eq "NULL"} {
      continue
    }
    set xl [$item xMin]
    set xh [$item xMax]
    set yl [$item yMin]
    set yh [$item yMax]
    if {$flip_x} {
      lassign [list [expr {$width - $xh}] [expr {$width - $xl}]] xl xh
    }
    if {$flip_y} {
      lassign [list [expr {$height - $yh}] [expr {$height - $yl}]] yl yh
    }
    lappend boxes [list $layer [expr {$x0 + $xl}] [expr {$y0 + $yl}] [expr {$x0 + $xh}] [expr {$y0 + $yh}]]
  }
  return $boxes
}

proc otc_eco_covered_nets { } {
  set block $::otc_eco_block
  set bucket [expr {5 * [$block getDbUnitsPerMicron]}]
  set areas [dict create]
  foreach inst $::otc_eco_new {
    foreach box [otc_eco_cell_boxes $inst] {
      lassign $box layer xl yl xh yh
      set grow [expr {max([$layer getSpacing], 1)}]
      set area [list [expr {$xl - $grow}] [expr {$yl - $grow}] [expr {$xh + $grow}] [expr {$yh + $grow}]]
      for {set i [expr {[lindex $area 0] / $bucket}]} {$i <= [lindex $area 2] / $bucket} {incr i} {
        for {set j [expr {[lindex $area 1] / $bucket}]} {$j <= [lindex $area 3] / $bucket} {incr j} {
          dict lappend areas [$layer getName],$i,$j $area
        }
      }
    }
  }

  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set covered {}
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || $wire eq "NULL"} {
      continue
    }
    set boxes {}
    $itr begin $wire
    while {[$itr getNextPath $path]} {
      while {[$itr getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          foreach box [$via getBoxes] {
            lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
          }
        } else {
          lappend boxes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
      }
    }
    set hit 0
    foreach box $boxes {
      lassign $box layer xl yl xh yh
      for {set i [expr {$xl / $bucket}]} {!$hit && $i <= $xh / $bucket} {incr i} {
        for {set j [expr {$yl / $bucket}]} {!$hit && $j <= $yh / $bucket} {incr j} {
          if {![dict exists $areas $layer,$i,$j]} {
            continue
          }
          foreach area [dict get $areas $layer,$i,$j] {
            lassign $area al bl ah bh
            if {$xl < $ah && $xh > $al && $yl < $bh && $yh > $bl} {
              set hit 1
              break
            }
          }
        }
      }
      if {$hit} {
        lappend covered [$net getName]
        break
      }
    }
  }
  return $covered
}

# NETS TO ROUTE
# A net is routed again when any of its pins is new, gone or moved.
proc otc_eco_signatures {} {
  set signatures [dict create]
  foreach net [$::otc_eco_block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[$inst getLocation]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins [$bterm getName]
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

# FILL
# The fill is taken out before the edits and put back after routing, cell by cell with its
# name and place wherever no new cell stands. What is left of the space of a fill cell that a
# new cell covers, and of a swept gate, gets new fill of the same flavor, widest first. The
# legalizer's own fill is not used here, since it refills every gap of the row.
set ::otc_eco_fill {}

proc otc_eco_record_fill {} {
  foreach inst [$::otc_eco_block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lassign [$inst getLocation] x y
      lappend ::otc_eco_fill [list [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
    }
  }
}

proc otc_eco_overlaps { box x0 y0 x1 y1 } {
  expr {[$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0}
}

proc otc_eco_flavor { master } {
  regsub {^.*_ASAP7_75t_} $master {} flavor
  return $flavor
}

proc otc_eco_restore_fill { fill_cells } {
  set block $::otc_eco_block
  set db [ord::get_db]
  set restored 0
  set holes $::otc_eco_holes
  foreach record $::otc_eco_fill {
    lassign $record name master x y orient
    set cell [$db findMaster $master]
    set x1 [expr {$x + [$cell getWidth]}]
    set y1 [expr {$y + [$cell getHeight]}]
    set covered 0
    foreach inst $::otc_eco_new {
      if {[otc_eco_overlaps [$inst getBBox] $x $y $x1 $y1]} {
        set covered 1
        break
      }
    }
    if {$covered} {
      lappend holes [list $x $y $x1 $y1 $master $orient]
      continue
    }
    set inst [odb::dbInst_create $block $cell $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }

  # A decap cell has metal of its own on M1, which would short with a via landing there: with
  # the dangling branch of a net that only lost loads (LVS in SO16: 8 shorts), or with any
  # routed net's pin access beside a new cell. Only fillers go over those shapes.
  set landings {}
  foreach name [concat $::otc_eco_route_kept $::otc_eco_route_routed] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
      lappend landings {*}[otc_eco_low_shapes $net]
    }
  }

  # Fill masters of each flavor, widest first.
  set by_flavor [dict create]
  foreach master $fill_cells {
    dict lappend by_flavor [otc_eco_flavor $master] [list [[$db findMaster $master] getWidth] $master]
  }
  set added 0
  foreach hole $holes {
    lassign $hole x0 y0 x1 y1 master orient
    set spans [list [list $x0 $x1]]
    foreach inst $::otc_eco_new {
      set box [$inst getBBox]
      if {[$box yMin] >= $y1 || [$box yMax] <= $y0} {
        continue
      }
      set next {}
      foreach span $spans {
        lassign $span a b
        if {[$box xMax] <= $a || [$box xMin] >= $b} {
          lappend next $span
          continue
        }
        if {[$box xMin] > $a} {
          lappend next [list $a [$box xMin]]
        }
        if {[$box xMax] < $b} {
          lappend next [list [$box xMax] $b]
        }
      }
      set spans $next
    }
    set choices [lsort -integer -decreasing -index 0 [dict get $by_flavor [otc_eco_flavor $master]]]
    foreach span $spans {
      lassign $span a b
      while {$a < $b} {
        set placed 0
        foreach choice $choices {
          lassign $choice width name
          if {$a + $width <= $b && ![otc_eco_fill_shorts [$db findMaster $name] $a $y0 [expr {$a + $width}] $y1 $landings]} {
            set inst [odb::dbInst_create $block [$db findMaster $name] [string toupper $::otc_eco_prefix]FILLER_$added]
            $inst setOrient $orient
            $inst setLocation $a $y0
            $inst setPlacementStatus PLACED
            incr added
            set a [expr {$a + $width}]
            set placed 1
            break
          }
        }
        if {!$placed} {
          utl::error FLW 1114 "ECO: no fill cell fits [expr {$b - $a}] dbu at ($a, $y0)."
        }
      }
    }
  }
  set gone [expr {[llength $::otc_eco_fill] - $restored}]
  utl::info FLW 1112 "ECO: $restored fill cells back in place under their names, $gone gone, $added new."
}

# NETS THAT ONLY LOST LOADS
# True if the net still exists with a driver, and its pins are some of its old ones.
proc otc_eco_only_lost { name before after } {
  if {![dict exists $before $name] || ![dict exists $after $name]} {
    return 0
  }
  set old [dict get $before $name]
  set new [dict get $after $name]
  if {[llength $new] == 0 || [llength $new] >= [llength $old]} {
    return 0
  }
  foreach pin $new {
    if {[lsearch -exact -sorted $old $pin] < 0} {
      return 0
    }
  }
  set net [$::otc_eco_block findNet $name]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return 1
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return 1
    }
  }
  return 0
}

# Boxes of the net's wiring on the first routing layer, and of its vias whose lower layer it is.
proc otc_eco_low_shapes { net } {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set boxes {}
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $itr begin $wire
  while {[$itr getNextPath $path]} {
    while {[$itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set level [[$via getBottomLayer] getRoutingLevel]
      } else {
        set level [[$shape getTechLayer] getRoutingLevel]
      }
      if {$level <= 1} {
        lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      }
    }
  }
  return $boxes
}

# True if a new cell's outline covers any shape of the net's wiring on the first routing
# layer, or any via whose lower layer it is.
proc otc_eco_stub_covered { name } {
  set shapes [otc_eco_low_shapes [$::otc_eco_block findNet $name]]
  foreach inst $::otc_eco_new {
    set box [$inst getBBox]
    foreach shape $shapes {
      if {[otc_eco_overlaps $box {*}$shape]} {
        return 1
      }
    }
  }
  return 0
}

# True if the fill master has metal of its own on the first routing layer (a decap's
# obstructions; a filler has only its supply rails) and the box would cover any of the shapes.
proc otc_eco_fill_shorts { master x0 y0 x1 y1 shapes } {
  set metal 0
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] == 1} {
      set metal 1
      break
    }
  }
  if {!$metal} {
    return 0
  }
  foreach shape $shapes {
    lassign $shape a b c d
    if {$a < $x1 && $c > $x0 && $b < $y1 && $d > $y0} {
      return 1
    }
  }
  return 0
}
