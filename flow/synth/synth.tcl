source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# LIBRARY ARGUMENTS
# DFFHQx4 has no scan twin, so every register is mapped to DFFHQN, which scan insertion swaps for SDFH.
# AO221, OA33, OA222 and AO32 drew 0.8 to 2.4 of the router's first-pass violations a cell on F3R,
# against 0.3 on the average cell, so synthesis leaves them out.
set liberty_args {}
foreach lib $::env(LIB_FILES) {
  lappend liberty_args -liberty $lib
}
set dont_use_args {}
foreach cell [concat $::env(DONT_USE_CELLS) DFFHQx4_ASAP7_75t_* AO221x*_ASAP7_75t_* OA33x*_ASAP7_75t_* OA222x*_ASAP7_75t_* AO32x*_ASAP7_75t_*] {
  lappend dont_use_args -dont_use $cell
}
set synth_args [concat [env_var_or_empty SYNTH_ARGS] -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]

proc cells_of {selection} {
  set found {}
  foreach path [split [string trim [tee -q -s result.string select -list {*}$selection]] "\n"] {
    if {$path eq ""} continue
    set slash [string first / $path]
    lappend found [list [string range $path 0 [expr {$slash - 1}]] [string range $path [expr {$slash + 1}] end]]
  }
  return $found
}

proc next_states {selection} {
  set found {}
  foreach line [split [tee -q -s result.string dump {*}$selection] "\n"] {
    if {[regexp {^module \\?(\S+)$} $line -> module]} continue
    if {[regexp {^  cell \S+ \\?(\S+)$} $line -> cell]} continue
    if {[regexp {^    connect \\D (.+)$} $line -> next]} {
      lappend found [list $module $cell $next]
    }
  }
  return $found
}

# KEPT CELLS
# Clamps, clock gates and macros are instantiated in their wrappers and must reach the layout as
# written. The layout gives them no dont_touch, which would stop buffering at their pins.
setattr -set keep 1 t:AND2x2_ASAP7_75t_R t:OR2x2_ASAP7_75t_R t:INVx2_ASAP7_75t_R
setattr -set keep 1 t:ICGx1_ASAP7_75t_R t:fakeram_256x64

# REGISTER NAMES
# The DFF passes rename cells, so each register's name is kept in an attribute and restored before
# mapping.
foreach cell [cells_of t:\$_DFF_*] {
  rtlil::set_attr -string {*}$cell register [lindex $cell 1]
}

# Registers by next state, for those that memory mapping builds again
set register_of [dict create]
foreach state [next_states t:\$_DFF_*] {
  lassign $state module name next
  dict set register_of $module $next $name
}

# ARRAY WIDTHS
# Memory sharing widens an array whose ports all take whole rows, so that one mapped word holds
# several RTL words side by side. The RTL word width of each array is kept to name them.
set array_width [dict create]
foreach cell [cells_of {t:\$memrd_v2 t:\$memwr_v2}] {
  dict set array_width [lindex $cell 0] [rtlil::get_param -string {*}$cell MEMID] [rtlil::get_param -int {*}$cell WIDTH]
}

# GENERIC SYNTHESIS
synth -top $::env(DESIGN_NAME) -run coarse:fine {*}$synth_args

# MEMORY REGISTERS
# Arrays become one register a word, named here after the array and its index. A widened array
# counts its RTL words in each row.
memory_map
set row_words [dict create]
foreach cell [cells_of {t:\$dff t:\$dffe t:\$sdff t:\$sdffe t:\$sdffce}] {
  lassign $cell module name
  if {[regexp {^\$memory\\((.*)\[[0-9]+\])\$[0-9]+$} $name -> word array]} {
    set words [expr {[rtlil::get_param -int $module $name WIDTH] / [dict get $array_width $module \\$array]}]
    if {$words > 1} {
      dict set row_words $module $array $words
    }
    yosys cd $module
    yosys rename $name ${word}_word
    yosys cd ..
  }
}
autoname n:*_word %co:+\[Q\] w:* %i
simplemap t:\$dff t:\$dffe t:\$sdff t:\$sdffe t:\$sdffce
yosys rename -wire -suffix _reg t:\$_*DFF* n:\$* %i
foreach cell [cells_of {t:\$_*DFF* a:register %d}] {
  rtlil::set_attr -string {*}$cell register [lindex $cell 1]
}

# READ PORT REGISTERS
# A register that addresses a memory read port is taken into the port and built again by
# memory_map without a name. Where its next state is still the net of an RTL register, it is
# named after that register at the end.
set rebuilt [dict create]
foreach state [next_states {t:\$_*DFF* n:\$* %i}] {
  lassign $state module name next
  if {[dict exists $register_of $module $next]} {
    dict set rebuilt $module [rtlil::get_attr -string $module $name register] [dict get $register_of $module $next]
  }
}

synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args
chformal -remove
delete t:\$print
opt -purge

# RESTORED REGISTER NAMES
set restored 0
foreach cell [cells_of t:\$_*DFF*] {
  lassign $cell module name
  if {![rtlil::has_attr $module $name register]} continue
  set register [rtlil::get_attr -string $module $name register]
  if {$register eq $name} continue
  yosys cd $module
  yosys rename $name $register
  yosys cd ..
  incr restored
}
puts "Register names restored: $restored"

# CLOCK GATES
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(SYNTH_CLOCK_GATE_MIN_FLOPS)

# FLIP-FLOPS
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

# LOGIC
set abc_script $::env(SCRIPTS_DIR)/abc_speed.script
if { $::env(ABC_AREA) } {
  set abc_script $::env(SCRIPTS_DIR)/abc_area.script
}
set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
abc -script $abc_script {*}$liberty_args {*}$dont_use_args \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)
splitnets
opt_clean -purge

# WIDENED ARRAYS
# Each bit of a widened row is named after the RTL word that it holds. This waits until after
# ABC, whose result follows the order of the names.
set renames {}
foreach cell [cells_of a:register] {
  lassign $cell module name
  if {![regexp {^(.*)\[([0-9]+)\]\[([0-9]+)\]_reg$} $name -> array row bit]} continue
  if {![dict exists $row_words $module $array]} continue
  set width [dict get $array_width $module \\$array]
  set word [expr {$row * [dict get $row_words $module $array] + $bit / $width}]
  lappend renames $module $name "$array\[$word\]\[[expr {$bit % $width}]\]_reg"
}

# Two passes, since a new name may still be held by another row
foreach {module name register} $renames {
  yosys cd $module
  yosys rename $name ${name}_row
  yosys cd ..
}
foreach {module name register} $renames {
  yosys cd $module
  yosys rename ${name}_row $register
  yosys cd ..
  rtlil::set_attr -string $module $register register $register
}

# READ PORT REGISTER NAMES
# A rebuilt register takes the name of its RTL register, or of a twin with the same clock and
# next state. Where the RTL register is still there as well, the copy is its clone.
set taken [dict create]
foreach cell [cells_of a:register] {
  dict set taken {*}$cell 1
}
foreach cell [cells_of {a:register n:\$* %i}] {
  lassign $cell module name
  set register [rtlil::get_attr -string $module $name register]
  if {[dict exists $rebuilt $module $register]} {
    set register [dict get $rebuilt $module $register]
  } else {
    set same [list $module/c:$name %ci1:+\[D\] %co1:+\[D\] $module/c:$name %ci1:+\[CLK\] %co1:+\[CLK\] %i]
    set twins [cells_of [concat $same $module/a:register %i $module/n:\$* %d]]
    if {[llength $twins] == 0} continue
    set register [lindex $twins 0 1]
  }
  if {[dict exists $taken $module $register]} {
    regsub {(_reg)?$} $register {_clone\1} register
  }
  yosys cd $module
  yosys rename $name $register
  yosys cd ..
  rtlil::set_attr -string $module $register register $register
  dict set taken $module $register 1
}

# REGION NAMES
# Cells of the region keep the prefix u_cc after flattening, where the fence finds them.
setattr -mod -unset keep_hierarchy otc_cc_region*
flatten
set number 0
yosys cd $::env(DESIGN_NAME)
foreach cell [cells_of c:\$*] {
  if {[string match {$flatten\\u_cc.*} [lindex $cell 1]]} {
    yosys rename [lindex $cell 1] u_cc.cell_$number
    incr number
  }
}
yosys cd ..
opt_clean -purge

# TIES AND PORT BUFFERS
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$liberty_args
check -assert -mapped
write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
