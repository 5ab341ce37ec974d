upf_version 2.1

# POWER DOMAINS
create_power_domain PD_AON -include_scope
create_power_domain PD_CC -elements {u_cc}

# SUPPLY PORTS AND NETS
create_supply_port VDD
create_supply_port VDD_CC
create_supply_port VSS

create_supply_net VDD
create_supply_net VDD_CC
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_CC -ports VDD_CC
connect_supply_net VSS -ports VSS

# DOMAIN SUPPLIES
# VSS is shared. VDD_CC is switched by the package regulator, so the block holds no switch.
set_domain_supply_net PD_AON -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_CC -primary_power_net VDD_CC -primary_ground_net VSS

# POWER STATES
add_port_state VDD -state {ON 0.70}
add_port_state VDD_CC -state {ON 0.70} -state {OFF off}
add_port_state VSS -state {GROUND 0.00}

create_pst otc_power_states -supplies {VDD VDD_CC VSS}
add_pst_state CC_ON -pst otc_power_states -state {ON ON GROUND}
add_pst_state CC_OFF -pst otc_power_states -state {ON OFF GROUND}

# ISOLATION
# Every output of PD_CC passes an otc_iso_clamp instance in the always-on parent, built of AND
# and OR cells that the RTL instantiates. The strategies describe those clamps, so none is added.
# The clamp enable is the sequencer register clamp_q, 1 while the region is off.
set_isolation iso_cc_zero -domain PD_CC -applies_to outputs \
  -clamp_value 0 -location parent \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal u_power_seq/clamp_q -isolation_sense high \
  -instance {
    {u_clamp_lookup u_cc/own_hit}
    {u_clamp_lookup u_cc/own}
    {u_clamp_verdict u_cc/verdict_pass}
    {u_clamp_verdict u_cc/verdict_key}
    {u_clamp_verdict u_cc/verdict_blocked}
    {u_clamp_parity u_cc/parity_errors}
    {u_clamp_walker u_cc/own_start_ready}
    {u_clamp_walker u_cc/own_done_valid}
    {u_clamp_walker u_cc/own_done_entry}
    {u_clamp_walker u_cc/own_done}
    {u_clamp_walker u_cc/own_req_valid}
    {u_clamp_walker u_cc/own_req_addr}
    {u_clamp_walker u_cc/own_req_id}
    {u_clamp_bist u_cc/bist_fail}
    {u_clamp_bist u_cc/bist_run}
  }

# The two state bits of the ownership result clamp to 1, so that a clamped lookup reads blocked.
set_isolation iso_cc_blocked -domain PD_CC -elements {u_cc/own[0] u_cc/own[1]} \
  -clamp_value 1 -location parent \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal u_power_seq/clamp_q -isolation_sense high \
  -instance {
    {u_clamp_lookup u_cc/own[0]}
    {u_clamp_lookup u_cc/own[1]}
  }

# The scan stitch ends each of the region's two chains in an AND cell of its own in the
# always-on logic, enabled like the RTL's clamps, so that scan_out stays 0 while VDD_CC is off.
set_isolation iso_cc_scan -domain PD_CC -applies_to outputs \
  -clamp_value 0 -location parent \
  -isolation_power_net VDD -isolation_ground_net VSS \
  -isolation_signal u_power_seq/clamp_q -isolation_sense high \
  -instance {
    {scan_out_clamp_5 scan_out[5]}
    {scan_out_clamp_6 scan_out[6]}
  }

# LEVEL SHIFTERS
# Both supplies run at the same voltage.
set_level_shifter no_shift -domain PD_CC -applies_to both -no_shift
