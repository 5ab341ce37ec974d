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

# GENERIC SYNTHESIS
synth -top $::env(DESIGN_NAME) -run coarse:fine {*}$synth_args

# MEMORY REGISTERS
# Arrays become one register a word, named here after the array and its index.
memory_map
foreach cell [cells_of {t:\$dff t:\$dffe t:\$sdff t:\$sdffe t:\$sdffce}] {
  lassign $cell module name
  if {[regexp {^\$memory\\(.*\])\$[0-9]+$} $name -> word]} {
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
