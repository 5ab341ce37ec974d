# The threshold-voltage ECO's own session (eco_vt.tcl), started by the final report on the
# database that the final report itself loads.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables final
load_design 6_1_fill.odb 6_1_fill.sdc
source [file join [file dirname [file normalize [info script]]] eco_vt.tcl]
