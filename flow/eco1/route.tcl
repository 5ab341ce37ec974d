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
set ::otc_eco_route_rounds 3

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
  global_route -end_incremental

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
  for {set round 1} {1} {incr round} {
    set stream [open $dir/eco_route_nets.txt w]
    puts $stream [join [dict keys $names] "\n"]
    close $stream
    if {[catch {exec [info nameofexecutable] -no_init -no_splash -threads $::otc_eco_route_threads \
        -exit $dir/eco_route_scratch.tcl >& $dir/eco_route_scratch_$round.log} message]} {
      error "ECO routing: scratch session $round failed, see $dir/eco_route_scratch_$round.log: $message"
    }
    set stream [open $dir/eco_route_drc.rpt]
    set report [read $stream]
    close $stream
    set violations [regexp -all {violation type} $report]
    set offenders {}
    foreach {match name} [regexp -all -inline {net:(\S+)} $report] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set name [string map {\\ {}} $name]
        set net [$block findNet $name]
      }
      if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $names $name]} {
        lappend offenders $name
      }
    }
    set offenders [lsort -unique $offenders]
    utl::info FLW 994 "ECO routing round $round: [dict size $names] nets routed, $violations violations left, [llength $offenders] held nets in them."
    if {[llength $offenders] == 0 || $round >= $::otc_eco_route_rounds} {
      break
    }
    foreach name $offenders {
      dict set names $name 1
    }
  }
  set routed [otc_eco_route_splice $block $dir/eco_route_result.odb $names]
  utl::info FLW 992 "ECO routing: $routed nets took their new wiring from the scratch session."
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

  # DETAILED ROUTING
  detailed_route -output_drc $dir/eco_route_drc.rpt -verbose 1 {*}$::otc_eco_route_args

  # RESULT
  write_db $dir/eco_route_result.odb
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
