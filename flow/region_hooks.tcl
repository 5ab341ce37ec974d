# REGION UPKEEP AROUND STOCK COMMANDS
# The stock stages legalize and join supplies with no regard for PD_CC. Before each
# legalization the fence script sorts new cells into or out of the region, and after each
# global connection the supply script gives the region's cells VDD_CC again, since the
# connection rules go by name and would put joined buffers and fill back on VDD.
set ::otc_flow_dir [file dirname [file normalize [info script]]]
source [file join $::otc_flow_dir cc_legalize.tcl]

if {[info commands ::otc_stock_detailed_placement] eq ""} {
  rename ::detailed_placement ::otc_stock_detailed_placement
  proc ::detailed_placement { args } {
    source [file join $::otc_flow_dir cc_fence.tcl]
    otc_legalize {*}$args
  }

  rename ::global_connect ::otc_stock_global_connect
  proc ::global_connect { args } {
    ::otc_stock_global_connect {*}$args
    source [file join $::otc_flow_dir cc_supply.tcl]
  }
}
