source [file join [file dirname [info script]] routed.tcl]
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl

read_db $::env(ODB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
set block [ord::get_db_block]
set handoff $::env(HANDOFF)

# NETLISTS
# The logic netlist leaves out taps, fill and decap. The power-aware one keeps every cell with
# its supply pins.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $handoff/pastoral_otc.v
write_verilog -include_pwr_gnd $handoff/pastoral_otc_pg.v

# ABSTRACT
write_abstract_lef -bloat_occupied_layers $handoff/pastoral_otc.lef

# PARASITICS
# A routed database is extracted with the kit's rules, which hold one RC corner, so SS and FF
# share one SPEF. Before routing the wires are estimated from the placement.
if {[is_routed $block]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $handoff/pastoral_otc.spef
} else {
  utl::warn FLW 980 "$::env(ODB) is not routed, so the SPEF holds placement estimates."
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement -spef_file $handoff/pastoral_otc.spef
}
