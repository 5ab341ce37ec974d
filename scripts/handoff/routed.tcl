# A routed database has wires on its signal nets, and a clock tree.
proc is_routed { block } {
  foreach net [$block getNets] {
    if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}
