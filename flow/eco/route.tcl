# ROUTING OF THE ECO'S CHANGED NETS
# The ECO stage calls otc_eco_route_begin on the loaded final database before any edit,
# then otc_eco_route with the nets whose pins changed once the new cells are placed and
# joined to their supplies. Scratch files go to ::otc_eco_route_dir.
#
# The detailed router takes up every regular net that it finds, guides or none, and rips it
# up in its first passes: on release 1.0's database, with the guides of untouched nets
# cleared, its first pass still grew to 20 GB by a tenth of the die (probe H4). So the
# router runs in a scratch session on a copy, in which every untouched net near the changed
# ones is special wiring, and only the changed nets' wires are copied back here.

set ::otc_eco_route_script [file normalize [info script]]
set ::otc_eco_route_dir [pwd]
set ::otc_eco_route_threads 8
set ::otc_eco_route_args {}
set ::otc_eco_route_tile 5
set ::otc_eco_route_margin 10
set ::otc_eco_route_rounds 8
set ::otc_eco_route_kept {}
set ::otc_eco_route_routed {}
set ::otc_eco_route_check_tile 30

proc otc_eco_route_net { block net } {
  if {[string match {_*_p_odb__dbNet} $net]} {
    return $net
  }
  set found [$block findNet $net]
  if {$found eq "NULL"} {
    error "ECO routing: no net $net"
  }
  return $found
}

# NETS SECTION OF A DEF
# One entry a net, keyed by name, with the connections and the wiring as written.
proc otc_eco_def_nets { path } {
  set stream [open $path]
  set nets [dict create]
  set inside 0
  set name ""
  set entry ""
  while {[gets $stream line] >= 0} {
    if {!$inside} {
      set inside [regexp {^NETS [0-9]+ ;} $line]
      continue
    }
    if {[string match "END NETS*" $line]} {
      break
    }
    if {[regexp {^\s*- (\S+)} $line match next]} {
      set name $next
      set entry ""
    }
    append entry $line "\n"
    if {[string match "* ;" $line] || $line eq ";"} {
      dict set nets $name $entry
    }
  }
  close $stream
  return $nets
}

proc otc_eco_route_begin { } {
  file mkdir $::otc_eco_route_dir

  # WIRING OF RELEASE
  write_def $::otc_eco_route_dir/eco_route_before.def

  remove_fillers
  global_route -start_incremental
}

proc otc_eco_route { changed } {
  set block [ord::get_db_block]
  set nets {}
  foreach net $changed {
    lappend nets [otc_eco_route_net $block $net]
  }
  set names [dict create]
  foreach name [lsort -unique [lmap net $nets {$net getName}]] {
    dict set names $name 1
  }
  set nets [lmap name [dict keys $names] {$block findNet $name}]

  # CHANGED NETS LOSE THEIR WIRES
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  # Global routing's end destroys the wiring of every net whose pins changed, those that keep
  # their wiring too (::otc_eco_route_kept), so their wires wait on nets of their own.
  set holders {}
  foreach name $::otc_eco_route_kept {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL"} {
      error "ECO routing: net $name, which keeps its wiring, has none"
    }
    set holder [odb::dbNet_create $block otc_eco_hold_[llength $holders]]
    [odb::dbWire_create $holder] append [$net getWire]
    lappend holders $net $holder
  }
  global_route -end_incremental
  foreach {net holder} $holders {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    [odb::dbWire_create $net] append [$holder getWire]
    odb::dbNet_destroy $holder
  }

  # ROUTING IN A SCRATCH SESSION
  # Every other net is held there as special wiring, which the router reads as fixed metal,
  # and only the changed nets' new wiring comes back into this database. A held net in a
  # violation that the router could not mend is routed again with the changed nets in the
  # next round, from its own guides.
  set dir $::otc_eco_route_dir
  write_db $dir/eco_route_scratch.odb
  set stream [open $dir/eco_route_scratch.tcl w]
  puts $stream [list source $::otc_eco_route_script]
  foreach name {args tile margin} {
    puts $stream [list set ::otc_eco_route_$name [set ::otc_eco_route_$name]]
  }
  puts $stream [list otc_eco_route_scratch $dir]
  close $stream
  set keepouts {}
  set keepouts_of [dict create]
  for {set round 1} {1} {incr round} {
    set stream [open $dir/eco_route_nets.txt w]
    puts $stream [join [dict keys $names] "\n"]
    close $stream
    set stream [open $dir/eco_route_keepouts.txt w]
    puts $stream [join $keepouts "\n"]
    close $stream
    if {[catch {exec [info nameofexecutable] -no_init -no_splash -threads $::otc_eco_route_threads \
        -exit $dir/eco_route_scratch.tcl >& $dir/eco_route_scratch_$round.log} message]} {
      error "ECO routing: scratch session $round failed, see $dir/eco_route_scratch_$round.log: $message"
    }
    file copy -force $dir/eco_route_drc.rpt $dir/eco_route_drc_$round.rpt
    set violations [llength [otc_eco_route_markers $dir/eco_route_drc.rpt]]
    set offenders {}
    foreach marker [otc_eco_route_markers $dir/eco_route_drc.rpt] {
      foreach name [dict get $marker nets] {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $names $name]} {
          lappend offenders $name
        }
      }
    }
    set offenders [lsort -unique $offenders]
    utl::info FLW 994 "ECO routing round $round: [dict size $names] nets routed, [llength $keepouts] keep-outs, $violations violations left, [llength $offenders] held nets in them."
    if {[llength $offenders] > 0 && $round < $::otc_eco_route_rounds} {
      foreach name $offenders {
        dict set names $name 1
      }
      continue
    }

    # CHECK WITH EVERY NET AS REGULAR WIRING
    # The router does not judge corner spacing or end-of-line keep-out against the special
    # wiring that holds the untouched nets (SO15: 67 such markers, none in its own report).
    # The spliced layout is checked with every net regular, as sign-off reads it, and each
    # marker between a routed net and a held one becomes a keep-out in the next round: a
    # routing obstruction over the marker, grown by the layer's corner spacing less its
    # minimum spacing, which the router keeps its spacing from. A held net that is in a
    # marker again after a keep-out of its own is routed with the changed nets from then on,
    # where the router judges the rule, and its keep-outs go.
    set routed [otc_eco_route_splice $block $dir/eco_route_result.odb $names]
    set checked [otc_eco_route_check $block $dir $names $round]
    set earlier $keepouts_of
    set added 0
    set promoted {}
    set stuck 0
    set relevant 0
    foreach marker $checked {
      set inside {}
      set outside {}
      foreach name [dict get $marker nets] {
        if {[dict exists $names $name]} {
          lappend inside $name
        } else {
          lappend outside $name
        }
      }
      # A marker between held nets alone was in the start layout too.
      if {[llength $inside] == 0} {
        continue
      }
      incr relevant
      if {[llength $outside] == 0} {
        incr stuck
        continue
      }
      set again [lmap name $outside {expr {[dict exists $earlier $name] ? $name : [continue]}}]
      if {[llength $again] > 0} {
        lappend promoted {*}$again
        continue
      }
      set keepout [otc_eco_route_keepout $marker]
      if {[lsearch -exact $keepouts $keepout] < 0} {
        lappend keepouts $keepout
        incr added
      }
      foreach name $outside {
        dict lappend keepouts_of $name $keepout
      }
    }
    set promoted [lsort -unique $promoted]
    foreach name $promoted {
      dict set names $name 1
      foreach keepout [dict get $keepouts_of $name] {
        set keepouts [lsearch -all -inline -not -exact $keepouts $keepout]
      }
    }
    utl::info FLW 995 "ECO routing round $round: $relevant markers on routed nets with every net regular ([llength $checked] near them in all), $added new keep-outs, [llength $promoted] held nets to route, $stuck markers between routed nets only."
    set violations [expr {$violations + $relevant}]
    if {$relevant == 0 || ($added == 0 && [llength $promoted] == 0) || $round >= $::otc_eco_route_rounds} {
      break
    }
  }
  utl::info FLW 992 "ECO routing: $routed nets took their new wiring from the scratch session."
  set ::otc_eco_route_routed [dict keys $names]
  set ::otc_eco_route_violations $violations

  # UNTOUCHED WIRING
  write_def $dir/eco_route_after.def
  if {[otc_eco_route_compare $names] > 0} {
    error "ECO routing: untouched nets lost their wiring, see $dir/eco_route_altered.txt"
  }
}

# SCRATCH SESSION
proc otc_eco_route_scratch { dir } {
  read_db $dir/eco_route_scratch.odb
  set block [ord::get_db_block]
  set names [dict create]
  set stream [open $dir/eco_route_nets.txt]
  foreach name [split [string trim [read $stream]] "\n"] {
    dict set names $name 1
  }
  close $stream
  foreach name [dict keys $names] {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }

  # AREA OF THE CHANGED NETS
  # Tiles that the changed nets' guides touch, widened by the margin. Held wiring outside
  # them is left out of the scratch session, since the router never comes near it.
  set tile [expr {int($::otc_eco_route_tile * [$block getDbUnitsPerMicron])}]
  set reach [expr {int(ceil(double($::otc_eco_route_margin) / $::otc_eco_route_tile))}]
  set tiles [dict create]
  foreach name [dict keys $names] {
    foreach guide [[$block findNet $name] getGuides] {
      set box [$guide getBox]
      for {set i [expr {[$box xMin] / $tile - $reach}]} {$i <= [$box xMax] / $tile + $reach} {incr i} {
        for {set j [expr {[$box yMin] / $tile - $reach}]} {$j <= [$box yMax] / $tile + $reach} {incr j} {
          dict set tiles $i,$j 1
        }
      }
    }
  }

  # CELLS FAR FROM THE CHANGED NETS
  # The router finds access points for every cell it reads, which is most of its time and
  # memory on the whole die. A cell that lies in no tile and has no pin on a changed net is
  # left out of the scratch session too.
  set pruned 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    for {set i [expr {[$box xMin] / $tile}]} {!$near && $i <= [$box xMax] / $tile} {incr i} {
      for {set j [expr {[$box yMin] / $tile}]} {!$near && $j <= [$box yMax] / $tile} {incr j} {
        set near [dict exists $tiles $i,$j]
      }
    }
    if {$near} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [dict exists $names [$net getName]]} {
        set near 1
        break
      }
    }
    if {!$near} {
      odb::dbInst_destroy $inst
      incr pruned
    }
  }
  utl::info FLW 990 "ECO routing: $pruned cells far from the changed nets left out of the scratch session."

  # HELD NETS AS SPECIAL WIRING
  set held 0
  set boxes 0
  set dropped 0
  set itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $names [$net getName]]} {
      continue
    }
    $net clearGuides
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      set swire NULL
      $itr begin $wire
      while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          set near 0
          for {set i [expr {[$shape xMin] / $tile}]} {!$near && $i <= [$shape xMax] / $tile} {incr i} {
            for {set j [expr {[$shape yMin] / $tile}]} {!$near && $j <= [$shape yMax] / $tile} {incr j} {
              set near [dict exists $tiles $i,$j]
            }
          }
          if {!$near} {
            incr dropped
            continue
          }
          if {$swire eq "NULL"} {
            set swire [odb::dbSWire_create $net ROUTED]
          }
          if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
              set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y NONE
          } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
          }
          incr boxes
        }
      }
      odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
  }
  utl::info FLW 993 "ECO routing: $held nets held as special wiring with $boxes shapes near the changed nets, $dropped shapes further away left out, [dict size $names] nets left to route."

  # STORED PIN ACCESS
  # The router crashes writing its access points back over those that the block's own route
  # stored, so the scratch copy drops them first.
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      for {set index 0} {$index < 4} {incr index} {
        $master clearPinAccess $index
      }
    }
  }
  foreach inst [$block getInsts] {
    $inst setPinAccessIdx 0
    foreach iterm [$inst getITerms] {
      $iterm clearPrefAccessPoints
    }
  }
  foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach point [$bpin getAccessPoints] {
        odb::dbAccessPoint_destroy $point
      }
    }
  }

  # KEEP-OUTS
  # Obstructions that earlier rounds' checks asked for, a layer and a box in database units.
  set stream [open $dir/eco_route_keepouts.txt]
  set count 0
  foreach line [split [string trim [read $stream]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line layer xl yl xh yh
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $xl $yl $xh $yh
    incr count
  }
  close $stream
  utl::info FLW 996 "ECO routing: $count keep-outs from earlier checks."

  # DETAILED ROUTING
  detailed_route -output_drc $dir/eco_route_drc.rpt -verbose 1 {*}$::otc_eco_route_args

  # RESULT
  write_db $dir/eco_route_result.odb
}

# MARKERS
# The router's and the checker's reports: a type, the nets and a box in microns on a layer.
proc otc_eco_route_markers { path } {
  set stream [open $path]
  set text [read $stream]
  close $stream
  set markers {}
  set marker {}
  foreach line [split $text "\n"] {
    if {[regexp {^violation type: (.*)$} $line match type]} {
      set marker [dict create type [string trim $type] nets {}]
    } elseif {[regexp {^\s*srcs:(.*)$} $line match sources]} {
      set nets {}
      foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
        lappend nets $name
      }
      dict set marker nets [lsort -unique $nets]
    } elseif {[regexp {^\s*bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) on Layer (\S+)} \
        $line match xl yl xh yh layer]} {
      dict set marker box [list $xl $yl $xh $yh]
      dict set marker layer $layer
      lappend markers $marker
    } elseif {[string trim $line] ne "" && ![regexp {^\s*(comment|aggressors|victims)} $line]} {
      error "ECO routing: unread line in $path: $line"
    }
  }
  if {[regexp -all {violation type} $text] != [llength $markers]} {
    error "ECO routing: [regexp -all {violation type} $text] markers in $path, [llength $markers] read"
  }
  return $markers
}

# CHECK
# The spliced block goes to a session of its own, which reads it as sign-off's routing check
# does (no guides, every net's wiring regular) and runs the router's checker over the routed
# nets' guides, grown by a micron, in tiles. Returns the markers.
proc otc_eco_route_check { block dir names round } {
  set units [$block getDbUnitsPerMicron]
  set box {}
  foreach name [dict keys $names] {
    foreach guide [[$block findNet $name] getGuides] {
      set rect [$guide getBox]
      set edges [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
      if {$box eq {}} {
        set box $edges
      } else {
        set box [list [expr {min([lindex $box 0], [lindex $edges 0])}] [expr {min([lindex $box 1], [lindex $edges 1])}] \
          [expr {max([lindex $box 2], [lindex $edges 2])}] [expr {max([lindex $box 3], [lindex $edges 3])}]]
      }
    }
  }
  if {$box eq {}} {
    error "ECO routing: the routed nets have no guides to check around"
  }
  lassign $box xl yl xh yh
  set box [list [expr {$xl - $units}] [expr {$yl - $units}] [expr {$xh + $units}] [expr {$yh + $units}]]
  set guides [dict create]
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    dict set guides $name [lmap guide [$net getGuides] {list [[$guide getLayer] getName] {*}[[$guide getBox] ll] {*}[[$guide getBox] ur]}]
  }
  write_db $dir/eco_route_check.odb
  set stream [open $dir/eco_route_check.tcl w]
  puts $stream [list read_db $dir/eco_route_check.odb]
  puts $stream {
    set block [ord::get_db_block]
    foreach net [$block getNets] {
      foreach guide [$net getGuides] { odb::dbGuide_destroy $guide }
      $net setWireType ROUTED
    }
  }
  # The checker's memory grows faster than its box: over the whole area of the changed nets
  # (123 x 90 um) it passed 44 GB (E8), in tiles of 30 um it needs a fraction of that.
  set step [expr {int($::otc_eco_route_check_tile * $units)}]
  set reports {}
  lassign $box xl yl xh yh
  for {set x $xl} {$x < $xh} {incr x $step} {
    for {set y $yl} {$y < $yh} {incr y $step} {
      set tile [list $x $y [expr {min($x + $step, $xh)}] [expr {min($y + $step, $yh)}]]
      set report $dir/eco_route_check_${round}_[llength $reports].rpt
      file delete $report
      lappend reports $report
      puts $stream [list drt::check_drc -box $tile -output_file $report -marker_name eco_check_[llength $reports]]
    }
  }
  close $stream
  if {[catch {exec [info nameofexecutable] -no_init -no_splash -threads $::otc_eco_route_threads \
      -exit $dir/eco_route_check.tcl >& $dir/eco_route_check_$round.log} message]} {
    error "ECO routing: check session $round failed, see $dir/eco_route_check_$round.log: $message"
  }
  set markers {}
  foreach report $reports {
    if {![file exists $report]} {
      error "ECO routing: check session $round wrote no report $report, see $dir/eco_route_check_$round.log"
    }
    lappend markers {*}[otc_eco_route_markers $report]
  }
  return $markers
}

# KEEP-OUT
# A marker's box grown by the layer's corner spacing less its minimum spacing (at least one
# database unit), so that a wire at minimum spacing from it is clear of the corner rule too.
proc otc_eco_route_keepout { marker } {
  set tech [ord::get_db_tech]
  set units [$tech getDbUnitsPerMicron]
  set layer [$tech findLayer [dict get $marker layer]]
  if {$layer eq "NULL"} {
    error "ECO routing: no layer [dict get $marker layer]"
  }
  set grow [expr {max(1, [otc_eco_route_corner_spacing $layer] - [$layer getSpacing])}]
  lassign [dict get $marker box] xl yl xh yh
  return [list [$layer getName] [expr {int(round($xl * $units)) - $grow}] [expr {int(round($yl * $units)) - $grow}] \
    [expr {int(round($xh * $units)) + $grow}] [expr {int(round($yh * $units)) + $grow}]]
}

# The largest SPACING of a layer's LEF58_CORNERSPACING property in the technology LEF
# (::env(TECH_LEF)), in database units, or the layer's minimum spacing where it has none.
proc otc_eco_route_corner_spacing { layer } {
  if {![info exists ::otc_eco_route_corners]} {
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    set stream [open $::env(TECH_LEF)]
    set text [read $stream]
    close $stream
    set ::otc_eco_route_corners [dict create]
    set current ""
    set rule ""
    set inside 0
    foreach line [split $text "\n"] {
      if {[regexp {^LAYER\s+(\S+)} $line match name]} {
        set current $name
      } elseif {[regexp {^END\s} $line]} {
        set current ""
      } elseif {$current ne "" && [string match {*PROPERTY LEF58_CORNERSPACING*} $line]} {
        set inside 1
        set rule ""
      }
      if {!$inside} {
        continue
      }
      append rule $line " "
      if {[regexp {"[^"]*"} $rule]} {
        set inside 0
        foreach {match value} [regexp -all -inline {SPACING\s+([0-9.]+)} $rule] {
          set spacing [expr {int(round($value * $units))}]
          if {![dict exists $::otc_eco_route_corners $current] || [dict get $::otc_eco_route_corners $current] < $spacing} {
            dict set ::otc_eco_route_corners $current $spacing
          }
        }
      }
    }
    if {[dict size $::otc_eco_route_corners] == 0} {
      error "ECO routing: no LEF58_CORNERSPACING read from $::env(TECH_LEF)"
    }
  }
  set name [$layer getName]
  if {[dict exists $::otc_eco_route_corners $name]} {
    return [expr {max([$layer getSpacing], [dict get $::otc_eco_route_corners $name])}]
  }
  return [$layer getSpacing]
}

# SPLICE
# The scratch database has the same instances, nets and pins in the same order, so a
# routed wire is copied over as it stands. A via that the router made in the scratch
# session would not exist here, so each copy is decoded again and checked.
proc otc_eco_wire_ops { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_VIA} {
      lappend ops [list via [[$decoder getVia] getName]]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend ops [list tech_via [[$decoder getTechVia] getName]]
    } elseif {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      lappend ops [list path [[$decoder getLayer] getName]]
    } elseif {$op == $odb::dbWireDecoder_POINT} {
      lappend ops [list point {*}[$decoder getPoint]]
    } elseif {$op == $odb::dbWireDecoder_ITERM} {
      set iterm [$decoder getITerm]
      lappend ops [list iterm [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    } else {
      lappend ops $op
    }
  }
  return $ops
}

proc otc_eco_route_splice { block path names } {
  set scratch [odb::dbDatabase_create]
  odb::read_db $scratch $path
  set scratch_block [[$scratch getChip] getBlock]
  set routed 0
  foreach name [dict keys $names] {
    set net [$block findNet $name]
    set source [[$scratch_block findNet $name] getWire]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    if {$source eq "NULL"} {
      continue
    }
    set wire [odb::dbWire_create $net]
    $wire append $source
    if {[otc_eco_wire_ops $wire] ne [otc_eco_wire_ops $source]} {
      error "ECO routing: the copy of net $name differs from the scratch session's wiring"
    }
    incr routed
  }
  odb::dbDatabase_destroy $scratch
  return $routed
}

# The wiring of a DEF net entry: everything from its first routing statement on.
proc otc_eco_def_wiring { entry } {
  set start [string first "+ ROUTED" $entry]
  if {$start < 0} {
    return ""
  }
  return [string range $entry $start end]
}

# COMPARE
# Every net that kept its pins must keep its DEF entry, wiring included, to the character.
proc otc_eco_route_compare { names } {
  set before [otc_eco_def_nets $::otc_eco_route_dir/eco_route_before.def]
  set after [otc_eco_def_nets $::otc_eco_route_dir/eco_route_after.def]
  set kept 0
  set altered {}
  set removed 0
  set rerouted 0
  dict for {name entry} $before {
    if {![dict exists $after $name]} {
      incr removed
      continue
    }
    set other [dict get $after $name]
    # Supply nets gain and lose pins with every new cell and filler. Their wiring is special.
    if {[regexp {\+ USE (POWER|GROUND)} $entry]} {
      continue
    }
    if {[dict exists $names $name]} {
      incr rerouted [expr {$other ne $entry}]
      continue
    }
    # A net that only lost loads keeps its wiring; its connections lose the swept pins.
    if {[lsearch -exact $::otc_eco_route_kept $name] >= 0} {
      if {[otc_eco_def_wiring $other] eq [otc_eco_def_wiring $entry]} {
        incr kept
      } else {
        lappend altered $name
      }
      continue
    }
    if {$other eq $entry} {
      incr kept
    } else {
      lappend altered $name
    }
  }
  set added 0
  foreach name [dict keys $after] {
    if {![dict exists $before $name]} {
      incr added
    }
  }
  set stream [open $::otc_eco_route_dir/eco_route_altered.txt w]
  puts $stream [join $altered "\n"]
  close $stream
  utl::info FLW 991 "ECO routing: $kept untouched nets kept their wiring exactly, [llength $altered] changed it. $rerouted existing and $added new nets were routed, $removed nets were removed."
  set ::otc_eco_route_altered [llength $altered]
  return [llength $altered]
}
