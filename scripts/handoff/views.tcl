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
