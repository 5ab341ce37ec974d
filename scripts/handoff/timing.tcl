source [file join [file dirname [info script]] routed.tcl]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

read_db $::env(ODB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_spef $::env(SPEF)

# CONSTRAINTS
# The port budgets count from the clock's mean arrival, so the clocks are propagated first
# wherever a tree has been built.
if {[is_routed [ord::get_db_block]]} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC)

# The SDC's output loads came after the SPEF, and are timed wrongly until it is read again.
read_spef $::env(SPEF)

# VIEWS
if {[info exists ::env(TIMING_MODEL)]} {
  write_timing_model -library_name [file rootname [file tail $::env(TIMING_MODEL)]] \
    -cell_name pastoral_otc $::env(TIMING_MODEL)
}
if {[info exists ::env(RESOLVED_SDC)]} {
  write_sdc -no_timestamp $::env(RESOLVED_SDC)
}
