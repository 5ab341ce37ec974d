source [file join [file dirname [info script]] routed.tcl]

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

read_db $::env(ODB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set block [ord::get_db_block]

# The kit's via resistances, in the units of its Liberty, as the flow's own extraction uses them.
source $::env(PLATFORM_DIR)/setRC.tcl

# EXTRACTION
# The kit's rules hold one RC corner, which every timing corner uses. Before routing the wires
# are estimated from the placement.
if {[is_routed $block]} {
  define_process_corner -ext_model_index 0 $::env(CORNER)
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(SPEF)
} else {
  utl::warn FLW 980 "$::env(ODB) is not routed, so the SPEF holds placement estimates."
  estimate_parasitics -placement -spef_file $::env(SPEF)
}
