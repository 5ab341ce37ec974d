source [file join [file dirname [info script]] region_hooks.tcl]

# CLOCK WIRES
# The platform estimates clock wires at the resistance of the lower layers. The tree is routed
# from M4 up, so the builder sizes it for M5.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the eight SRAMs on a macro tree of their own, clocked well before
# the registers around them. Their clock pins leave the tree here and join the register tree
# after it is built.
set block [ord::get_db_block]
set ::otc_sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  lappend ::otc_sram_clocks [list [$inst getName] [$net getName]]
  set barred [$inst isDoNotTouch]
  $inst setDoNotTouch false
  $pin disconnect
  $inst setDoNotTouch $barred
}
utl::info FLW 940 "[llength $::otc_sram_clocks] SRAM clock pins leave the tree."

# CLONES OF SCATTERED CLOCK GATES
# No leaf driver holds 60 ps at SS over a gate whose registers spread across 150 um (F13), so a
# gate whose registers span more than 60 um of half perimeter is copied. Its registers are
# halved along the longer side of their box until each part spans under 40 um or holds fewer
# than eight. The gate keeps the first part, and every other part gets a copy on the same
# clock, enable and test enable, in the gate's own group. The region's gate is never copied,
# since it alone clocks the region from outside the fence. A copy of a gate outside the fence
# stays outside, because the next step moves it to the fence edge like the gate itself.
proc register_clusters { registers limit } {
  set xs [lsort -integer [lmap entry $registers {lindex $entry 1}]]
  set ys [lsort -integer [lmap entry $registers {lindex $entry 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$width + $height < $limit || [llength $registers] < 8} {
    return [list $registers]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $registers]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [register_clusters [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [register_clusters [lrange $sorted $half end] $limit]]
}

set cc_group [$block findGroup PD_CC]
set spread_limit [ord::microns_to_dbu 60]
set cluster_limit [ord::microns_to_dbu 40]
set cloned 0
set copies 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![regexp {^ICG} [$master getName]] || [regexp {^u_cc_clock_gate[./]} [$gate getName]]} {
    continue
  }
  set gclk [[$gate findITerm GCLK] getNet]
  if {$gclk eq "NULL"} {
    continue
  }
  set registers {}
  foreach iterm [$gclk getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst isPlaced] && [regexp {^(SDFH|DFF|ASYNC_DFF)} [[$inst getMaster] getName]]} {
      lassign [$inst getLocation] x y
      lappend registers [list $iterm $x $y]
    }
  }
  if {[llength $registers] < 2} {
    continue
  }
  set clusters [register_clusters $registers $cluster_limit]
  set xs [lsort -integer [lmap entry $registers {lindex $entry 1}]]
  set ys [lsort -integer [lmap entry $registers {lindex $entry 2}]]
  set spread [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]
  if {$spread <= $spread_limit || [llength $clusters] < 2} {
    continue
  }
  set group [$gate getGroup]
  set index 0
  foreach cluster [lrange $clusters 1 end] {
    incr index
    set name [$gate getName]_clone$index
    set clone [odb::dbInst_create $block $master $name]
    foreach pin {CLK ENA SE} {
      set net [[$gate findITerm $pin] getNet]
      if {$net ne "NULL"} {
        [$clone findITerm $pin] connect $net
      }
    }
    set net [odb::dbNet_create $block ${name}_gclk]
    $net setSigType [$gclk getSigType]
    [$clone findITerm GCLK] connect $net
    set sum_x 0
    set sum_y 0
    foreach entry $cluster {
      lassign $entry iterm x y
      set inst [$iterm getInst]
      set barred [$inst isDoNotTouch]
      $inst setDoNotTouch false
      $iterm disconnect
      $iterm connect $net
      $inst setDoNotTouch $barred
      incr sum_x $x
      incr sum_y $y
    }
    $clone setLocation [expr {$sum_x / [llength $cluster]}] [expr {$sum_y / [llength $cluster]}]
    $clone setPlacementStatus PLACED
    if {$group ne "NULL"} {
      $group addInst $clone
    }
  }
  incr cloned
  incr copies $index
  utl::info FLW 946 "[$gate getName] clocks [llength $registers] registers over [format %.0f [ord::dbu_to_microns $spread]] um and is copied $index times."
}
utl::info FLW 947 "$cloned clock gates copied into $copies more gates."

# CLOCK GATES AT THEIR REGISTERS
# Each gate drives its subtree's root, which the builder puts at the centre of the gate's
# registers, through its own weak output. Synthesis and placement leave many gates near their
# enable logic, up to 145 um from that root (the region's gate), so each gate moves to the
# centre of its loads first. The region's gate stays in the always-on core and moves to the
# point just outside the fence that is nearest that centre.
set fence [lindex [[$block findRegion PD_CC] getBoundaries] 0]
set moved 0
foreach gate [$block getInsts] {
  if {![regexp {^ICG} [[$gate getMaster] getName]]} {
    continue
  }
  set gclk [[$gate findITerm GCLK] getNet]
  if {$gclk eq "NULL"} {
    continue
  }
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$gclk getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getInst] isPlaced]} {
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
      incr count
    }
  }
  if {$count == 0} {
    continue
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  set inside [expr {$x > [$fence xMin] && $x < [$fence xMax] && $y > [$fence yMin] && $y < [$fence yMax]}]
  if {$inside && [$gate getGroup] ne $cc_group} {
    set box [$gate getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set edges [list \
      [list [expr {$x - [$fence xMin]}] [expr {[$fence xMin] - $width}] $y] \
      [list [expr {[$fence xMax] - $x}] [$fence xMax] $y] \
      [list [expr {$y - [$fence yMin]}] $x [expr {[$fence yMin] - $height}]] \
      [list [expr {[$fence yMax] - $y}] $x [$fence yMax]]]
    lassign [lindex [lsort -integer -index 0 $edges] 0] distance x y
  }
  lassign [$gate getLocation] old_x old_y
  if {abs($x - $old_x) + abs($y - $old_y) < [ord::microns_to_dbu 5]} {
    continue
  }
  $gate setLocation $x $y
  incr moved
}
utl::info FLW 943 "$moved clock gates moved to the centre of their loads."

# TREE SETTINGS
# Clusters of at most 20 um keep every leaf net short enough for 60 ps at the clock pins at
# SS. The stock clustering made leaves of 50 um under the ungated root and up to 109 um under
# scattered gates, and clustered the gates four at a time over 84 um.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets \
  -buf_list $::env(CTS_BUF_LIST) \
  -sink_clustering_size 16 -sink_clustering_max_diameter 20 \
  -macro_clustering_size 4 -macro_clustering_max_diameter 30]
