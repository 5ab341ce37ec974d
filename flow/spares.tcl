# SPARE CELL PLAN
# Every spare and spare tie cell is named otc_spare_<domain>_<cluster>_<function>_<n>, with the
# domain aon or cc. Names stay at the top level for both domains: PD_CC membership of a cell
# that the flow adds goes by the PD_CC group and the fence, as for buffers and taps.
set ::otc_spare_prefix otc_spare_

# Lattice pitch, the farthest any row site of a domain may lie from a cluster of its own
# domain, and the farthest a spare may lie from its cluster's centre, Manhattan, in um.
set ::otc_spare_pitch 23.0
set ::otc_spare_bound 25.0
set ::otc_spare_radius 3.0

# Clusters that the lattice gives on this floorplan, and the cells of one cluster. The logic
# is LVT and the flip-flop RVT like every register of the block. Each cluster's tie cells share
# its tied inputs evenly.
set ::otc_spare_clusters [dict create aon 38 cc 10]
set ::otc_spare_common {
  SDFHx1_ASAP7_75t_R 1
  INVx2_ASAP7_75t_L 2
  BUFx4_ASAP7_75t_L 1
  NAND2x1_ASAP7_75t_L 2
  NOR2x1_ASAP7_75t_L 2
  AOI21x1_ASAP7_75t_L 1
  OAI21x1_ASAP7_75t_L 1
  AOI22x1_ASAP7_75t_L 1
  AND2x2_ASAP7_75t_L 1
  OR2x2_ASAP7_75t_L 1
  AO22x1_ASAP7_75t_L 1
  AO31x2_ASAP7_75t_L 1
  TIELOx1_ASAP7_75t_R 4
}
set ::otc_spare_mix [dict create \
  aon [concat $::otc_spare_common {XOR2x1_ASAP7_75t_L 1}] \
  cc [concat $::otc_spare_common {XOR2x1_ASAP7_75t_L 2}]]

# Largest fanout of a spare tie cell.
set ::otc_spare_tie_fanout 10

# QUERIES
proc otc_is_spare { inst } {
  return [string match $::otc_spare_prefix* [$inst getName]]
}

proc otc_spare_domain { inst } {
  if {[regexp "^${::otc_spare_prefix}(aon|cc)_" [$inst getName] -> domain]} {
    return $domain
  }
  return ""
}

proc otc_spare_is_flop { inst } {
  return [expr {[[$inst getMaster] findMTerm CLK] ne "NULL"}]
}

# Row segments of each domain by row level: {domain {level {{x0 x1 row} ...}}}. A row is in
# PD_CC when it lies inside the fence. Rows stop at the macro halos, so they alone tell where
# cells can stand.
proc otc_spare_rows { block } {
  set fence [lindex [[$block findRegion PD_CC] getBoundaries] 0]
  set bottom [[$block getCoreArea] yMin]
  set rows [dict create aon {} cc {}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    set inside [expr {[$box xMin] >= [$fence xMin] && [$box xMax] <= [$fence xMax]
      && [$box yMin] >= [$fence yMin] && [$box yMax] <= [$fence yMax]}]
    set domain [expr {$inside ? "cc" : "aon"}]
    set level [expr {([$box yMin] - $bottom) / [$box dy]}]
    dict update rows $domain levels {
      dict lappend levels $level [list [$box xMin] [$box xMax] $row]
    }
  }
  return $rows
}

proc otc_spare_intersect { first second } {
  set result {}
  foreach a $first {
    foreach b $second {
      set low [expr {max([lindex $a 0], [lindex $b 0])}]
      set high [expr {min([lindex $a 1], [lindex $b 1])}]
      if {$high > $low} {
        lappend result [list $low $high]
      }
    }
  }
  return $result
}

# CLUSTER SITES
# A lattice of about the pitch spans each domain's box, the core for aon and the fence for cc.
# A point stands where three rows of its domain, one above and one below its own, run at least
# 1.5 um each side of it, so that a cluster never sits on a lone row between two macros. A point
# elsewhere moves to the nearest such place, unless a point already taken lies within half a
# pitch. Returns {domain {{x y} ...}} in database units, ordered by y and then x.
proc otc_spare_sites { block } {
  set units [$block getDbUnitsPerMicron]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set bottom [[$block getCoreArea] yMin]
  set reach [expr {round(1.5 * $units)}]
  set rows [otc_spare_rows $block]
  set core [$block getCoreArea]
  set fence [lindex [[$block findRegion PD_CC] getBoundaries] 0]
  set boxes [dict create \
    aon [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] \
    cc [list [$fence xMin] [$fence yMin] [$fence xMax] [$fence yMax]]]
  set sites [dict create]
  dict for {domain levels} $rows {
    set roomy [dict create]
    dict for {level segments} $levels {
      if {![dict exists $levels [expr {$level - 1}]] || ![dict exists $levels [expr {$level + 1}]]} {
        continue
      }
      set spans [lmap segment $segments {lrange $segment 0 1}]
      foreach other [list [expr {$level - 1}] [expr {$level + 1}]] {
        set spans [otc_spare_intersect $spans [lmap segment [dict get $levels $other] {lrange $segment 0 1}]]
      }
      set spans [lmap span $spans {
        lassign $span low high
        if {$high - $low < 2 * $reach} {
          continue
        }
        list [expr {$low + $reach}] [expr {$high - $reach}]
      }]
      if {[llength $spans]} {
        dict set roomy $level $spans
      }
    }

    lassign [dict get $boxes $domain] left lower right upper
    set pitch [expr {$::otc_spare_pitch * $units}]
    set columns [expr {max(1, round(($right - $left) / $pitch))}]
    set lines [expr {max(1, round(($upper - $lower) / $pitch))}]
    set step_x [expr {double($right - $left) / $columns}]
    set step_y [expr {double($upper - $lower) / $lines}]
    set kept {}
    set moved {}
    for {set line 0} {$line < $lines} {incr line} {
      for {set column 0} {$column < $columns} {incr column} {
        set x [expr {round($left + ($column + 0.5) * $step_x)}]
        set y [expr {round($lower + ($line + 0.5) * $step_y)}]
        set best ""
        dict for {level spans} $roomy {
          set centre [expr {$bottom + $level * $row_height + $row_height / 2}]
          set dy [expr {abs($centre - $y)}]
          foreach span $spans {
            lassign $span low high
            set near [expr {min(max($x, $low), $high)}]
            set distance [expr {abs($near - $x) + $dy}]
            if {$best eq "" || $distance < [lindex $best 0]} {
              set best [list $distance $near $centre]
            }
          }
        }
        if {$best eq ""} {
          continue
        }
        if {[lindex $best 0] <= $row_height / 2} {
          lappend kept [lrange $best 1 2]
        } else {
          lappend moved $best
        }
      }
    }
    set taken $kept
    set spacing [expr {0.5 * min($step_x, $step_y)}]
    foreach candidate [lsort -integer -index 0 $moved] {
      lassign $candidate distance x y
      set free 1
      foreach site $taken {
        if {abs([lindex $site 0] - $x) + abs([lindex $site 1] - $y) < $spacing} {
          set free 0
          break
        }
      }
      if {$free} {
        lappend taken [list $x $y]
      }
    }
    dict set sites $domain [lsort -integer -index 1 [lsort -integer -index 0 $taken]]
  }
  return $sites
}

# CLOCK LEAVES
# A spare flip-flop is clocked from the start, so that a change rewires only its data pins. A
# tied clock pin would make it an unclocked register, which check_setup reports and sign-off
# rejects. Its net is the register net of its domain's tree whose driver stands nearest it: the
# clk port's net for aon and the region clock gate's output for cc, followed through buffers
# only. Before the tree is built that is the root itself.
proc otc_spare_clock_root { block domain } {
  if {$domain eq "aon"} {
    return [[$block findBTerm clk] getNet]
  }
  foreach inst [$block getInsts] {
    if {[regexp {^u_cc_clock_gate[./]} [$inst getName]] && [regexp {^ICG} [[$inst getMaster] getName]]} {
      return [[$inst findITerm GCLK] getNet]
    }
  }
  utl::error FLW 951 "No region clock gate found for the PD_CC spare flip-flops."
}

proc otc_spare_clock_net { block domain x y } {
  set root [otc_spare_clock_root $block $domain]
  set best $root
  set best_distance -1
  set nets [list $root]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^BUF} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[regexp {^(SDF|DFF)} $master] && ![otc_is_spare $inst]} {
        incr registers
      }
    }
    if {$registers == 0 || $net eq $root} {
      continue
    }
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  return $best
}

# INSERTION
# otc_insert_spares creates the planned clusters in the current block and returns a list of
# the new instances and a list of the new nets (dbInst and dbNet). It needs the PD_CC region,
# the rows and the supply nets. Every placed instance and hard blockage is an obstacle, so it
# serves a floorplan before global placement as well as a placed or routed block whose fill has
# been removed. Each cell takes the free legal site nearest its cluster's site, FIRM and
# dont_touch. The flip-flops stay free while the tree is still to be built, since the tree
# builder stops at a dont_touch sink (ODB-0370), and otc_hold_spares marks them once it stands.
proc otc_insert_spares { } {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set bottom [[$block getCoreArea] yMin]
  set group [$block findGroup PD_CC]

  # The flow pads every cell by OTC_CELL_PAD sites each side, and padded cells may not
  # overlap, so neighbours stand twice that apart.
  set pad [expr {[info exists ::env(OTC_CELL_PAD)] ? $::env(OTC_CELL_PAD) : 1}]
  set clearance [expr {2 * $pad * $site_width}]
  set supplies [dict create aon [$block findNet VDD] cc [$block findNet VDD_CC]]
  set ground [$block findNet VSS]
  foreach net [list {*}[dict values $supplies] $ground] {
    if {$net eq "NULL"} {
      utl::error FLW 952 "Spare cells need the supply nets VDD, VDD_CC and VSS."
    }
  }
  foreach inst [$block getInsts] {
    if {[otc_is_spare $inst]} {
      utl::error FLW 953 "The block already holds spare cells ([$inst getName])."
    }
  }

  # Sites against the plan
  set sites [otc_spare_sites $block]
  dict for {domain count} $::otc_spare_clusters {
    if {[llength [dict get $sites $domain]] != $count} {
      utl::error FLW 954 "The lattice gives [llength [dict get $sites $domain]] $domain spare clusters, the plan $count."
    }
  }

  # Obstacles by row level
  set taken [dict create]
  set obstacles {}
  foreach inst [$block getInsts] {
    if {[$inst isPlaced]} {
      lappend obstacles [$inst getBBox]
    }
  }
  foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
      lappend obstacles [$blockage getBBox]
    }
  }
  foreach box $obstacles {
    set first [expr {max(0, ([$box yMin] - $bottom) / $row_height)}]
    set last [expr {([$box yMax] - $bottom - 1) / $row_height}]
    for {set level $first} {$level <= $last} {incr level} {
      dict lappend taken $level [list [$box xMin] [$box xMax]]
    }
  }
  dict for {level spans} $taken {
    dict set taken $level [lsort -integer -index 0 $spans]
  }

  set rows [otc_spare_rows $block]
  set instances {}
  set nets {}
  dict for {domain centres} $sites {
    set levels [dict get $rows $domain]
    set cluster 0
    foreach centre $centres {
      lassign $centre centre_x centre_y
      set tag [format "%s%s_%02d" $::otc_spare_prefix $domain $cluster]

      # Cells of the cluster, widest first, ties last
      set cells {}
      set ties {}
      foreach {name count} [dict get $::otc_spare_mix $domain] {
        set master [$db findMaster $name]
        if {$master eq "NULL"} {
          utl::error FLW 955 "No master $name for the spare cells."
        }
        set function [string tolower [regsub {x[0-9p]+_ASAP7_75t_.*$} $name ""]]
        for {set index 0} {$index < $count} {incr index} {
          set entry [list $master ${tag}_${function}_$index]
          if {[regexp {^TIE} $name]} {
            lappend ties $entry
          } else {
            lappend cells [list [$master getWidth] {*}$entry]
          }
        }
      }
      set cells [lmap entry [lsort -integer -decreasing -index 0 $cells] {lrange $entry 1 2}]

      # Placement near the site
      # Levels are searched outwards from the site's own and the search stops once a level
      # lies farther than the best place found.
      set placed {}
      set home [expr {($centre_y - $bottom) / $row_height}]
      foreach entry [concat $cells $ties] {
        lassign $entry master name
        set width [$master getWidth]
        set best ""
        for {set offset 0} {$offset <= [llength [dict keys $levels]] + $home} {incr offset} {
          set dy [expr {$offset * $row_height}]
          if {$best ne "" && $dy > [lindex $best 0]} {
            break
          }
          foreach level [lsort -unique [list [expr {$home - $offset}] [expr {$home + $offset}]]] {
            if {![dict exists $levels $level]} {
              continue
            }
            set level_y [expr {$bottom + $level * $row_height}]
            set dy [expr {abs($level_y + $row_height / 2 - $centre_y)}]
            foreach segment [dict get $levels $level] {
              lassign $segment low high row
              set origin [[$row getBBox] xMin]
              set edge [expr {$low + $clearance}]
              set gaps {}
              foreach span [expr {[dict exists $taken $level] ? [dict get $taken $level] : {}}] {
                lassign $span left right
                if {$right <= $low || $left >= $high} {
                  continue
                }
                lappend gaps [list $edge [expr {$left - $clearance}]]
                set edge [expr {max($edge, $right + $clearance)}]
              }
              lappend gaps [list $edge [expr {$high - $clearance}]]
              foreach gap $gaps {
                lassign $gap first last
                set first [expr {$origin + (($first - $origin + $site_width - 1) / $site_width) * $site_width}]
                set last [expr {$origin + (($last - $width - $origin) / $site_width) * $site_width}]
                if {$last < $first} {
                  continue
                }
                set wanted [expr {$centre_x - $width / 2}]
                set x [expr {$origin + round(double($wanted - $origin) / $site_width) * $site_width}]
                set x [expr {min(max($x, $first), $last)}]
                set distance [expr {abs($x + $width / 2 - $centre_x) + $dy}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                  set best [list $distance $x $level_y $level $row]
                }
              }
            }
          }
        }
        if {$best eq "" || [lindex $best 0] > $::otc_spare_pitch * $units} {
          utl::error FLW 956 "No free site for $name within $::otc_spare_pitch um of its cluster."
        }
        lassign $best distance x y level row
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient [$row getOrient]
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        if {$domain eq "cc"} {
          $group addInst $inst
        }
        dict lappend taken $level [list $x [expr {$x + [$master getWidth]}]]
        dict set taken $level [lsort -integer -index 0 [dict get $taken $level]]
        lappend placed $inst
        lappend instances $inst
      }

      # Tie nets
      set loads {}
      foreach inst $placed {
        if {[regexp {^TIE} [[$inst getMaster] getName]]} {
          continue
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK"} {
            lappend loads $iterm
          }
        }
      }
      set tie_cells [lmap inst $placed {expr {[regexp {^TIE} [[$inst getMaster] getName]] ? $inst : [continue]}}]
      set share [expr {([llength $loads] + [llength $tie_cells] - 1) / [llength $tie_cells]}]
      if {$share > $::otc_spare_tie_fanout} {
        utl::error FLW 957 "$tag ties $share inputs to a cell, over the fanout of $::otc_spare_tie_fanout."
      }
      set tie_nets {}
      set fanout {}
      foreach tie $tie_cells {
        set net [odb::dbNet_create $block [regsub {_tielo_} [$tie getName] {_low_}]]
        [$tie findITerm L] connect $net
        lappend tie_nets $net
        lappend fanout 0
        lappend nets $net
      }
      foreach iterm $loads {
        lassign [[$iterm getInst] getLocation] x y
        set best -1
        set best_distance 0
        for {set index 0} {$index < [llength $tie_cells]} {incr index} {
          if {[lindex $fanout $index] >= $share} {
            continue
          }
          lassign [[lindex $tie_cells $index] getLocation] tie_x tie_y
          set distance [expr {abs($tie_x - $x) + abs($tie_y - $y)}]
          if {$best < 0 || $distance < $best_distance} {
            set best $index
            set best_distance $distance
          }
        }
        $iterm connect [lindex $tie_nets $best]
        lset fanout $best [expr {[lindex $fanout $best] + 1}]
      }

      # Clocks and supplies
      foreach inst $placed {
        if {[otc_spare_is_flop $inst]} {
          lassign [$inst getLocation] x y
          set net [otc_spare_clock_net $block $domain $x $y]
          [$inst findITerm CLK] connect $net
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm getSigType] eq "POWER"} {
            $iterm connect [dict get $supplies $domain]
          } elseif {[$iterm getSigType] eq "GROUND"} {
            $iterm connect $ground
          }
        }
      }
      incr cluster
    }
  }

  set flops_held [otc_hold_spares 0]
  utl::info FLW 958 "[llength $instances] spare cells in [llength [concat {*}[dict values $sites]]] clusters, $flops_held flip-flops held."
  return [list $instances $nets]
}

# HOLDING
# Every spare stays FIRM and dont_touch, and so does each tie net. The flip-flops are held
# only once the tree is built, or when they already hang on a leaf below the root. Returns
# the number of spare flip-flops held.
proc otc_hold_spares { tree_built } {
  set block [ord::get_db_block]
  set roots [dict create]
  set held 0
  foreach inst [$block getInsts] {
    if {![otc_is_spare $inst]} {
      continue
    }
    $inst setPlacementStatus FIRM
    if {[otc_spare_is_flop $inst]} {
      set domain [otc_spare_domain $inst]
      if {![dict exists $roots $domain]} {
        dict set roots $domain [otc_spare_clock_root $block $domain]
      }
      if {!$tree_built && [[$inst findITerm CLK] getNet] eq [dict get $roots $domain]} {
        continue
      }
      incr held
    }
    $inst setDoNotTouch true
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && $net ne "NULL" && [regexp {^TIE} [[$inst getMaster] getName]]} {
        $net setDoNotTouch true
      }
    }
  }
  return $held
}
