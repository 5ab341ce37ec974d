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

# CLOCK GATES AT THEIR REGISTERS
# Each gate drives its subtree's root, which the builder puts at the centre of the gate's
# registers, through its own weak output. Synthesis and placement leave many gates near their
# enable logic, up to 145 um from that root (the region's gate), so each gate moves to the
# centre of its loads first. The region's gate stays in the always-on core and moves to the
# point just outside the fence that is nearest that centre.
set fence [lindex [[$block findRegion PD_CC] getBoundaries] 0]
set cc_group [$block findGroup PD_CC]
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
