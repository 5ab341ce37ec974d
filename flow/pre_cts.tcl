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
