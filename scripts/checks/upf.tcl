source [file join [file dirname [info script]] census.tcl]
set failures 0

proc pass { check message } {
  puts "PASS $check: $message"
}

proc fail { check message } {
  global failures
  puts "FAIL $check: [string map {\\ {}} $message]"
  incr failures
}

proc read_text { path } {
  if {![file exists $path]} {
    utl::error FLW 940 "No file $path."
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# UPF
# The UPF runs in a safe interpreter whose only commands record what they declare. A command
# that the check does not know stops it, so that no declaration goes unread.
set upf_commands {
  upf_version create_power_domain create_supply_port create_supply_net connect_supply_net
  set_domain_supply_net add_port_state create_pst add_pst_state set_isolation set_level_shifter
}
set flag_options {-include_scope -no_shift}
set declarations {}

proc record { command args } {
  global declarations flag_options
  set options [dict create command $command]
  set positional {}
  while {[llength $args]} {
    set args [lassign $args word]
    if {$word in $flag_options} {
      dict set options $word 1
    } elseif {[string match -* $word]} {
      set args [lassign $args value]
      dict lappend options $word {*}[expr {$word eq "-state" ? [list $value] : $value}]
    } else {
      lappend positional $word
    }
  }
  dict set options name [lindex $positional 0]
  lappend declarations $options
}

set upf_path $::env(UPF)
set reader [interp create -safe]
foreach command [$reader eval {info commands}] {
  if {$command ni {set foreach list lindex llength if expr incr}} {
    $reader hide $command
  }
}
foreach command $upf_commands {
  $reader alias $command record $command
}
if {[catch {$reader invokehidden eval [read_text $upf_path]} message]} {
  fail upf "$upf_path cannot be read: $message"
  utl::error FLW 941 "The UPF is not understood."
}
interp delete $reader

proc declared { command } {
  global declarations
  set found {}
  foreach declaration $declarations {
    if {[dict get $declaration command] eq $command} {
      lappend found $declaration
    }
  }
  return $found
}

proc option { declaration name {default ""} } {
  if {[dict exists $declaration $name]} {
    return [dict get $declaration $name]
  }
  return $default
}

# UPF hierarchy names use /, the flattened database uses . between levels.
proc flat { name } {
  return [string map {/ .} $name]
}

# DOMAINS AND THEIR SUPPLIES
set scope_domain ""
set domains [dict create]
foreach declaration [declared create_power_domain] {
  set name [dict get $declaration name]
  if {[option $declaration -include_scope 0]} {
    set scope_domain $name
  }
  dict set domains $name elements [lmap element [option $declaration -elements] {flat $element}]
}
foreach declaration [declared set_domain_supply_net] {
  set name [dict get $declaration name]
  if {![dict exists $domains $name]} {
    fail domains "supplies are set for $name, which is no domain"
    continue
  }
  dict set domains $name power [option $declaration -primary_power_net]
  dict set domains $name ground [option $declaration -primary_ground_net]
}
if {$scope_domain eq ""} {
  fail domains "no domain holds the top scope"
}

set switched {}
foreach declaration [declared add_port_state] {
  foreach state [option $declaration -state] {
    if {[lindex $state 1] eq "off"} {
      lappend switched [dict get $declaration name]
    }
  }
}

set supply_nets [lmap declaration [declared create_supply_net] {dict get $declaration name}]
set supply_ports [lmap declaration [declared create_supply_port] {dict get $declaration name}]
dict for {name domain} $domains {
  foreach kind {power ground} {
    if {![dict exists $domain $kind] || [dict get $domain $kind] ni $supply_nets} {
      fail domains "$name has no primary $kind net among the supply nets {$supply_nets}"
    }
  }
}

# SUPPLY NETS AND PORTS
set grounds [lsort -unique [lmap name [dict keys $domains] {
  expr {[dict exists $domains $name ground] ? [dict get $domains $name ground] : ""}
}]]
set supply_ok 1
foreach name $supply_nets {
  set net [$block findNet $name]
  set wanted [expr {$name in $grounds ? "GROUND" : "POWER"}]
  if {$net eq "NULL"} {
    fail supplies "the database has no net $name"
    set supply_ok 0
  } elseif {[$net getSigType] ne $wanted} {
    fail supplies "$name is a [$net getSigType] net in the database, not $wanted"
    set supply_ok 0
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} && [$net getName] ni $supply_nets} {
    fail supplies "the database's supply net [$net getName] is not in the UPF"
    set supply_ok 0
  }
}
foreach declaration [declared connect_supply_net] {
  set name [dict get $declaration name]
  foreach port [option $declaration -ports] {
    set bterm [$block findBTerm $port]
    if {$port ni $supply_ports} {
      fail supplies "$name connects to $port, which is no supply port"
      set supply_ok 0
    } elseif {$bterm eq "NULL" || [$bterm getNet] eq "NULL" || [[$bterm getNet] getName] ne $name} {
      fail supplies "the block's pin $port is not on $name"
      set supply_ok 0
    }
  }
}
if {$supply_ok} {
  pass supplies "[llength $supply_nets] supply nets {$supply_nets} on the block's pins of the same names"
}

# DOMAIN OF EACH CELL
# A cell belongs to a domain when it lies under one of its elements, or, for cells that the
# flow added (buffers, taps, fill), when it is in the domain's group or placed inside its region.
set regions [dict create]
dict for {name domain} $domains {
  if {$name eq $scope_domain} {
    continue
  }
  set region [$block findRegion $name]
  if {$region eq "NULL" || [llength [$region getBoundaries]] == 0} {
    fail domains "$name has no region in the database"
    continue
  }
  dict set regions $name [lindex [$region getBoundaries] 0]
}

proc inside { inst box } {
  if {![$inst isPlaced]} {
    return 0
  }
  set bbox [$inst getBBox]
  return [expr {[$bbox xMin] >= [$box xMin] && [$bbox xMax] <= [$box xMax]
    && [$bbox yMin] >= [$box yMin] && [$bbox yMax] <= [$box yMax]}]
}

proc under { name elements } {
  foreach element $elements {
    if {[string first $element. $name] == 0} {
      return 1
    }
  }
  return 0
}

set domain_of [dict create]
set members [dict create]
set outside {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set found $scope_domain
  dict for {domain box} $regions {
    set group [$inst getGroup]
    set by_name [under $name [dict get $domains $domain elements]]
    if {$by_name && ![inside $inst $box]} {
      lappend outside $name
    }
    if {$by_name || ($group ne "NULL" && [$group getName] eq $domain) || [inside $inst $box]} {
      set found $domain
    }
  }
  dict set domain_of $name $found
  dict incr members $found
}
dict for {domain box} $regions {
  if {![dict exists $members $domain]} {
    fail domains "no cell of the database lies under {[dict get $domains $domain elements]}"
  }
}
if {[llength $outside]} {
  fail domains "[llength $outside] cells of a switched domain lie outside its region: [lrange $outside 0 9]"
} elseif {[dict size $regions]} {
  pass domains "[join [lmap domain [dict keys $members] {format "%s %d instances" $domain [dict get $members $domain]}] {, }]"
}

# SUPPLY CONNECTIONS
# Read from the power-aware netlist, and compared with the database that wrote it.
set netlist_path $::env(NETLIST)
set netlist [read_text $netlist_path]
set instances [dict create]
foreach inst [$block getInsts] {
  dict set instances [string map {\\ {}} [$inst getName]] $inst
}
set supply_pins [dict create]
set wrong {}
set differing {}
set unknown {}
set checked 0
foreach statement [split $netlist ";"] {
  if {![regexp {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)\s*$} $statement -> master name body]} {
    continue
  }
  if {$master in {module input output inout wire assign}} {
    continue
  }
  set name [string trimleft $name \\]
  if {![dict exists $instances $name]} {
    lappend unknown $name
    continue
  }
  set inst [dict get $instances $name]
  set name [$inst getName]
  set domain [dict get $domain_of $name]
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {![regexp "\\.$pin\\(\\s*(\\S+?)\\s*\\)" $body -> net]} {
      lappend wrong "$name/$pin unconnected"
      continue
    }
    set wanted [dict get $domains $domain [expr {$kind eq "POWER" ? "power" : "ground"}]]
    if {$net ne $wanted} {
      lappend wrong "$name/$pin on $net, not $domain's $wanted"
    }
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net} {
      lappend differing "$name/$pin"
    }
    incr checked
  }
}
set listed [expr {$checked > 0}]
if {!$listed} {
  fail connections "$netlist_path names no supply pin of any cell"
}
if {[llength $unknown]} {
  fail connections "[llength $unknown] cells of the netlist are not in the database: [lrange $unknown 0 9]"
}
if {[llength $differing]} {
  fail connections "[llength $differing] supply pins differ between netlist and database: [lrange $differing 0 9]"
}
if {[llength $wrong]} {
  fail connections "[llength $wrong] supply pins off their domain's supply: [lrange $wrong 0 9]"
} elseif {$listed} {
  pass connections "$checked supply pins, each on its domain's primary supply"
}

# ISOLATION
proc driver_of { net } {
  if {$net eq "NULL"} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The cell behind an input, past buffers and inverters, with the number of inversions.
proc source_of { iterm } {
  set inversions 0
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of [$iterm getNet]]
    if {$driver eq "NULL"} {
      return [list NULL $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list $inst $inversions]
    }
    if {[string match INV* $master]} {
      incr inversions
    }
    set iterm [$inst findITerm A]
  }
  return [list NULL $inversions]
}

# The RTL's clamps are the otc_iso_clamp instances, named after their parameter list.
proc clamp_instances { text } {
  set names {}
  set start 0
  while {[regexp -indices -start $start {\motc_iso_clamp\s*#\s*\(} $text match]} {
    set depth 1
    set index [lindex $match 1]
    while {$depth > 0 && [incr index] < [string length $text]} {
      switch -- [string index $text $index] {
        ( { incr depth }
        ) { incr depth -1 }
      }
    }
    if {[regexp -start [expr {$index + 1}] {\A\s*([A-Za-z_][A-Za-z0-9_]*)\s*\(} $text -> name]} {
      lappend names $name
    }
    set start [expr {$index + 1}]
  }
  return $names
}

set rtl_clamps {}
foreach path $::env(RTL_FILES) {
  lappend rtl_clamps {*}[clamp_instances [read_text $path]]
}
if {![llength $rtl_clamps]} {
  fail isolation "the RTL has no otc_iso_clamp instance"
}

set strategies [declared set_isolation]
set upf_clamps {}
set enables {}
foreach strategy $strategies {
  set name [dict get $strategy name]
  set domain [option $strategy -domain]
  if {![dict exists $domains $domain] || $domain eq $scope_domain} {
    fail isolation "$name isolates $domain, which is no switched domain"
    continue
  }
  if {[dict get $domains $domain power] ni $switched} {
    fail isolation "$name isolates $domain, whose supply [dict get $domains $domain power] is never off"
  }
  if {[option $strategy -location] ne "parent"} {
    fail isolation "$name places its clamps at [option $strategy -location], not in the parent"
  }
  foreach kind {power ground} {
    if {[option $strategy -isolation_${kind}_net] ne [dict get $domains $scope_domain $kind]} {
      fail isolation "$name clamps on [option $strategy -isolation_${kind}_net], not $scope_domain's $kind"
    }
  }
  lappend enables [flat [option $strategy -isolation_signal]]
  foreach pair [option $strategy -instance] {
    lappend upf_clamps [flat [lindex $pair 0]]
  }
}
set enables [lsort -unique $enables]
set upf_clamps [lsort -unique $upf_clamps]
if {[llength $enables] != 1} {
  fail isolation "the strategies name [llength $enables] isolation signals {$enables}, not one"
}

set missing {}
foreach name $rtl_clamps {
  if {$name ni $upf_clamps} {
    lappend missing $name
  }
}
# The scan stitch adds one clamp of its own on each chain of the switched domain, after
# synthesis, and the UPF names those too.
set extra {}
set stitch_clamps {}
foreach name $upf_clamps {
  if {[regexp {^scan_out_clamp_[0-9]+$} $name]} {
    lappend stitch_clamps $name
  } elseif {$name ni $rtl_clamps} {
    lappend extra $name
  }
}
if {[llength $missing] || [llength $extra]} {
  fail isolation "clamps of the RTL not in the UPF {$missing}, in the UPF not in the RTL {$extra}"
} else {
  pass isolation "the UPF names the RTL's [llength $rtl_clamps] clamps {$rtl_clamps} and the scan stitch's {$stitch_clamps}"
}

# The isolation signal is a register of the power sequencer, and its flip-flop keeps the
# register's name.
set sequencers {}
foreach path $::env(RTL_FILES) {
  foreach {match name} [regexp -all -inline {\motc_power_seq\s+([A-Za-z_][A-Za-z0-9_]*)\s*\(} [read_text $path]] {
    lappend sequencers $name
  }
}
set enable_register NULL
foreach name $enables {
  set inst [$block findInst ${name}_reg]
  if {[llength $sequencers] != 1 || [string first [lindex $sequencers 0]. $name] != 0} {
    fail isolation "the isolation signal $name is not a register of the power sequencer {$sequencers}"
  } elseif {$inst eq "NULL"} {
    fail isolation "no register ${name}_reg for the isolation signal $name"
  } elseif {[dict get $domain_of [$inst getName]] ne $scope_domain} {
    fail isolation "the isolation register [$inst getName] is not in $scope_domain"
  } else {
    set enable_register $inst
  }
}

# CLAMP CELLS
# Each gate of a clamp takes one input from the switched domain and the other, past buffers and
# inverters, from the isolation register. Every AND gate sees the enable inverted once more than
# every OR gate, so all of them clamp in the same cycle.
set clamp_pins {}
set clamp_faults {}
set parity [dict create AND {} OR {}]
set gates 0
foreach clamp $upf_clamps {
  set cells {}
  foreach inst [$block getInsts] {
    if {[string first $clamp. [$inst getName]] == 0 || [$inst getName] eq $clamp} {
      lappend cells $inst
    }
  }
  if {![llength $cells]} {
    lappend clamp_faults "$clamp has no cell"
    continue
  }
  foreach inst $cells {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[dict get $domain_of $name] ne $scope_domain} {
      lappend clamp_faults "$name is in [dict get $domain_of $name]"
    }
    if {[regexp {^INV} $master]} {
      continue
    }
    if {![regexp {^(AND|OR)2} $master -> kind]} {
      lappend clamp_faults "$name is a $master"
      continue
    }
    incr gates
    set enable_pins {}
    set data_pins {}
    foreach pin {A B} {
      set iterm [$inst findITerm $pin]
      lassign [source_of $iterm] source inversions
      if {$source ne "NULL" && $source eq $enable_register} {
        lappend enable_pins $pin
        dict lappend parity $kind [expr {$inversions % 2}]
      } else {
        lappend data_pins $iterm
      }
    }
    if {[llength $enable_pins] != 1} {
      lappend clamp_faults "$name has [llength $enable_pins] inputs from [expr {$enable_register eq "NULL" ? "no register" : [$enable_register getName]}]"
      continue
    }
    set driver [driver_of [[lindex $data_pins 0] getNet]]
    if {$driver eq "NULL" || [dict get $domain_of [[$driver getInst] getName]] eq $scope_domain} {
      lappend clamp_faults "$name takes its data from outside the switched domain"
    }
    lappend clamp_pins [lindex $data_pins 0]
  }
}
set and_parity [lsort -unique [dict get $parity AND]]
set or_parity [lsort -unique [dict get $parity OR]]
if {[llength $and_parity] > 1 || [llength $or_parity] > 1
    || ([llength $and_parity] && [llength $or_parity] && $and_parity == $or_parity)} {
  lappend clamp_faults "the gates see the enable in different senses (AND {$and_parity}, OR {$or_parity})"
}
if {[llength $clamp_faults]} {
  fail clamps "[llength $clamp_faults] faults: [lrange $clamp_faults 0 9]"
} elseif {$gates == 0} {
  fail clamps "no clamp gate was found"
} else {
  pass clamps "$gates gates ([llength [dict get $parity AND]] AND, [llength [dict get $parity OR]] OR), each enabled by [$enable_register getName]"
}

# SWITCHED OUTPUTS
# Every load outside a switched domain of a net that the domain drives is a clamp's data input.
set unclamped {}
set undeclared {}
set crossings 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL" || [dict get $domain_of [[$driver getInst] getName]] eq $scope_domain} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [dict get $domain_of [[$iterm getInst] getName]] ne $scope_domain} {
      continue
    }
    incr crossings
    if {$iterm in $clamp_pins} {
      continue
    }
    set load [$iterm getInst]
    set gate 0
    if {[regexp {^(AND|OR)2} [[$load getMaster] getName]]} {
      foreach pin {A B} {
        if {[lindex [source_of [$load findITerm $pin]] 0] eq $enable_register && $enable_register ne "NULL"} {
          set gate 1
        }
      }
    }
    if {$gate} {
      lappend undeclared [$load getName]
    } else {
      lappend unclamped "[$load getName]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    lappend unclamped "port [$bterm getName]"
  }
}
if {[llength $undeclared]} {
  fail outputs "[llength $undeclared] gates enabled by the isolation register clamp switched nets but are named by no UPF strategy: [lrange $undeclared 0 9]"
}
if {[llength $unclamped]} {
  fail outputs "[llength $unclamped] loads outside the switched domain take no clamp: [lrange $unclamped 0 9]"
} elseif {![llength $undeclared]} {
  pass outputs "$crossings loads of switched nets outside the domain, each a clamp input"
}

if {$failures > 0} {
  utl::error FLW 942 "$failures UPF checks failed."
}
puts "All UPF checks passed."
