source [file join [file dirname [info script]] census.tcl]
set handoff $::env(HANDOFF)
set failures 0

proc pass { check message } {
  puts "PASS $check: $message"
}

proc fail { check message } {
  global failures
  puts "FAIL $check: $message"
  incr failures
}

# Names of the first dictionary that the second lacks, and those that it has with another value.
proc compare { wanted found } {
  set missing {}
  set differing {}
  dict for {name value} $wanted {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[dict get $found $name] ne $value} {
      lappend differing $name
    }
  }
  return [list $missing $differing]
}

proc read_text { path } {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# FILES
set corners {ss tt ff}
set modes {func_cc_on func_cc_off scan_shift}
set rails {VDD VDD_CC VSS}
set views [concat {pastoral_otc.gds pastoral_otc.v pastoral_otc_pg.v pastoral_otc.lef} \
  [lmap corner $corners {format pastoral_otc_%s.spef $corner}] \
  {pastoral_otc_ss.lib pastoral_otc_ff.lib pastoral_otc.upf} \
  [lmap mode $modes {format sdc/pastoral_otc_%s.sdc $mode}] \
  [lmap rail $rails {format ir/%s.png $rail}] ir/drop.txt]
set present {}
foreach view $views {
  if {![file exists $handoff/$view] || [file size $handoff/$view] == 0} {
    fail files "$view is missing or empty"
  } else {
    lappend present $view
  }
}
if {[llength $present] == [llength $views]} {
  pass files "[llength $views] views in $handoff"
}

# The ports as the database has them, with the direction of each.
set ports [dict create]
set signal_ports [dict create]
foreach bterm [$block getBTerms] {
  dict set ports [$bterm getName] [$bterm getIoType]
  if {[$bterm getSigType] ni {POWER GROUND}} {
    dict set signal_ports [$bterm getName] [$bterm getIoType]
  }
}

# COPIES
foreach {view source} [list pastoral_otc.gds $::env(GDS) pastoral_otc.upf $::env(UPF)] {
  if {$view in $present} {
    if {![file exists $source] || [read_text $source] ne [read_text $handoff/$view]} {
      fail copies "$view differs from $source"
    } else {
      pass copies "$view equals $source"
    }
  }
}

# ABSTRACT
# Read into the session's database beside the design, then compared with its ports and die.
if {"pastoral_otc.lef" in $present} {
  read_lef $handoff/pastoral_otc.lef
  set abstract NULL
  foreach lib [[ord::get_db] getLibs] {
    set master [$lib findMaster pastoral_otc]
    if {$master ne "NULL"} {
      set abstract $master
    }
  }
  if {$abstract eq "NULL"} {
    fail lef "no macro pastoral_otc in the abstract"
  } else {
    set lef_ports [dict create]
    foreach mterm [$abstract getMTerms] {
      dict set lef_ports [$mterm getName] [$mterm getIoType]
    }
    set die [$block getDieArea]
    lassign [compare $ports $lef_ports] missing turned
    set extra [lindex [compare $lef_ports $ports] 0]
    if {[llength $missing] || [llength $extra] || [llength $turned]} {
      fail lef "pins missing {[lrange $missing 0 9]}, extra {[lrange $extra 0 9]}, other direction {[lrange $turned 0 9]}"
    } elseif {[$abstract getWidth] != [$die dx] || [$abstract getHeight] != [$die dy]} {
      fail lef "size [ord::dbu_to_microns [$abstract getWidth]] x [ord::dbu_to_microns [$abstract getHeight]] um is not the die's"
    } else {
      pass lef "[dict size $lef_ports] pins and the die's size"
    }
  }
}

# LIBERTY
# Each view holds the block's signal ports and was written at its own corner.
set library_corners {ss {0.63 100} ff {0.77 0}}
dict for {corner conditions} $library_corners {
  set view pastoral_otc_$corner.lib
  if {$view ni $present} {
    continue
  }
  set text [read_text $handoff/$view]
  lassign $conditions volts degrees
  if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage] || ![regexp {nom_temperature\s*:\s*(-?[0-9.]+)} $text -> temperature]} {
    fail liberty "$view states no nominal voltage or temperature"
    continue
  }
  if {$voltage != $volts || $temperature != $degrees} {
    fail liberty "$view is at $voltage V and $temperature C, not the $corner corner's $volts V and $degrees C"
    continue
  }
  read_liberty $handoff/$view
  set cell [sta::find_liberty_cell pastoral_otc]
  if {$cell eq "NULL" || $cell eq ""} {
    fail liberty "$view has no cell pastoral_otc"
    continue
  }
  set lib_ports [dict create]
  foreach pin [get_lib_pins pastoral_otc_$corner/pastoral_otc/*] {
    set direction [string toupper [get_property $pin direction]]
    dict set lib_ports [get_property $pin name] $direction
  }
  lassign [compare $signal_ports $lib_ports] missing turned
  if {[llength $missing] || [llength $turned]} {
    fail liberty "$view lacks {[lrange $missing 0 9]}, other direction {[lrange $turned 0 9]}"
  } else {
    pass liberty "$view has the [dict size $signal_ports] signal ports at $voltage V and $temperature C"
  }
}

# NETLISTS
# Each module header names every port, and the power-aware one the supplies too. The logic
# netlist leaves out taps, fill, decap and end caps, and the power-aware one keeps them.
set logic_cells 0
foreach inst [$block getInsts] {
  set type [[$inst getMaster] getType]
  if {$type ni {CORE_WELLTAP CORE_SPACER} && ![string match ENDCAP* $type]} {
    incr logic_cells
  }
}
foreach {view wanted} [list pastoral_otc.v $signal_ports pastoral_otc_pg.v $ports] {
  if {$view ni $present} {
    continue
  }
  set text [read_text $handoff/$view]
  if {![regexp {module pastoral_otc\s*\(([^;]*)\);} $text -> header]} {
    fail netlist "$view has no module pastoral_otc"
    continue
  }
  set declared [dict create]
  foreach word [regexp -all -inline {[A-Za-z_][A-Za-z0-9_]*} $header] {
    dict set declared $word port
  }
  set buses [dict create]
  dict for {name direction} $wanted {
    dict set buses [regsub {\[[0-9]+\]$} $name {}] port
  }
  set missing [lindex [compare $buses $declared] 0]
  set count [regexp -all -line {^\s*[A-Za-z][A-Za-z0-9_]*\s+\S+\s*\(\.} $text]
  set wanted_count [expr {$view eq "pastoral_otc.v" ? $logic_cells : [llength [$block getInsts]]}]
  if {[llength $missing]} {
    fail netlist "$view lacks ports {[lrange $missing 0 9]}"
  } elseif {$count != $wanted_count} {
    fail netlist "$view holds $count cells, not the database's $wanted_count"
  } else {
    pass netlist "$view declares [dict size $buses] ports and holds $count cells"
  }
}
if {"pastoral_otc_pg.v" in $present} {
  set text [read_text $handoff/pastoral_otc_pg.v]
  set supplied [regexp -all {\.VSS\(VSS\)} $text]
  if {$supplied != [llength [$block getInsts]]} {
    fail netlist "pastoral_otc_pg.v joins $supplied cells to VSS, of [llength [$block getInsts]]"
  } else {
    pass netlist "pastoral_otc_pg.v joins every cell to VSS"
  }
}

# PARASITICS
# Each corner's SPEF covers every net with a load.
set loaded 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr loaded
  }
}
foreach corner $corners {
  set view pastoral_otc_$corner.spef
  if {$view ni $present} {
    continue
  }
  set text [read_text $handoff/$view]
  set annotated [regexp -all -line {^\*D_NET } $text]
  if {![regexp {\*DESIGN "pastoral_otc"} $text]} {
    fail spef "$view is not of pastoral_otc"
  } elseif {$annotated < $loaded} {
    fail spef "$view has parasitics on $annotated nets, of $loaded nets with a load"
  } else {
    pass spef "$view has parasitics on $annotated nets, of $loaded nets with a load"
  }
  unset text
}

# CONSTRAINTS
# Each mode's clock periods (ps) and the case that selects it.
set mode_clocks {func_cc_on {943 10000} func_cc_off {943 10000} scan_shift {10000 10000}}
set mode_cases {
  func_cc_on {{set_case_analysis 0 \[get_ports \{test_mode\}\]}}
  func_cc_off {{set_case_analysis 0 \[get_ports \{test_mode\}\]} {set_case_analysis 1 \[get_pins \{u_clamp_}}
  scan_shift {{set_case_analysis 1 \[get_ports \{test_mode\}\]} {set_case_analysis 1 \[get_ports \{scan_en\}\]}}
}
foreach mode $modes {
  set view sdc/pastoral_otc_$mode.sdc
  if {$view ni $present} {
    continue
  }
  set text [read_text $handoff/$view]
  lassign [dict get $mode_clocks $mode] core_period apb_period
  set lacking {}
  foreach {clock period} [list clk $core_period pclk $apb_period] {
    if {![regexp "create_clock -name $clock -period (\[0-9.\]+) " $text -> found] || $found != $period} {
      lappend lacking "$clock at $period ps"
    }
  }
  foreach pattern [dict get $mode_cases $mode] {
    if {![regexp $pattern $text]} {
      lappend lacking "the case [regsub -all {\\} $pattern {}]"
    }
  }
  if {$mode eq "func_cc_on" && [regexp {set_case_analysis 1 \[get_pins \{u_clamp_} $text]} {
    lappend lacking "open clamps"
  }
  if {[llength $lacking]} {
    fail sdc "$view lacks [join $lacking {, }]"
  } else {
    pass sdc "$view creates clk at $core_period ps and pclk at $apb_period ps, with the mode's cases"
  }
}

# MAPS
# Each rail's map is a PNG, and the figures name every rail with its worst drop.
foreach net $rails {
  set view ir/$net.png
  if {$view ni $present} {
    continue
  }
  set channel [open $handoff/$view rb]
  set header [read $channel 24]
  close $channel
  if {[string range $header 0 7] ne "\x89PNG\r\n\x1a\n" || [string range $header 12 15] ne "IHDR"} {
    fail maps "$view is not a PNG image"
    continue
  }
  binary scan [string range $header 16 23] II width height
  if {$width < 100 || $height < 50} {
    fail maps "$view is only $width x $height pixels"
  } else {
    pass maps "$view, $width x $height pixels"
  }
}
if {"ir/drop.txt" in $present} {
  set text [read_text $handoff/ir/drop.txt]
  if {![regexp -line {^source (.+)$} $text -> source]} {
    fail maps "ir/drop.txt names no source"
  }
  foreach net $rails {
    if {![regexp -line "^$net\\s+(\\d+)\\s+(\[0-9.\]+)\\s+(\[0-9.\]+)\\s" $text -> pins worst_mv worst_pct]} {
      fail maps "ir/drop.txt gives no worst drop of $net"
    } elseif {$pins == 0 || $worst_mv <= 0} {
      fail maps "ir/drop.txt gives $net a drop of $worst_mv mV on $pins pins"
    } else {
      pass maps "$net worst drop $worst_mv mV ($worst_pct%) over $pins pins, from the [lindex [split $source ,] 0]"
    }
  }
}

if {$failures > 0} {
  utl::error FLW 977 "$failures hand-off checks failed."
}
puts "All hand-off checks passed."
