read_db $::env(PLACED_ODB)
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_sdc $::env(SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# TIMING
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 30 -endpoint_path_count 1 -format end
report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew}

# STAGE-2 AND STAGE-4 PATHS
# Stage 2 ends at the ownership macros' pins inside PD_CC, stage 4 at the registered way
# compare, and the stage-4 results leave the region through the clamps into stage 5.
set stage2_pins [get_pins -of_objects [get_cells u_cc.u_own_cache.u_way*.u_ram] -filter "direction == input"]
puts "stage 2 into the ownership macros"
report_checks -path_delay max -to $stage2_pins -format end
set stage4_registers [get_cells {u_cc.u_own_resolve.own_q* u_cc.u_own_resolve.own_hit_q_reg}]
puts "stage 4 into the way compare registers"
report_checks -path_delay max -to $stage4_registers -format end
puts "stage 4 results through the clamps"
report_checks -path_delay max -from $stage4_registers -format end

# CONGESTION
# Global routing on the signal layers gives the overflow that detailed routing would meet.
source $::env(PLATFORM_DIR)/fastroute.tcl
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -allow_congestion -verbose -congestion_report_file $::env(CONGESTION_REPORT)
