# DOMAINS
create_power_domain PD_AON -include_scope
create_power_domain PD_SW -elements {u_inspect}

# SUPPLY PORTS
create_supply_port VDD_AON -direction in
create_supply_port VDD_SW -direction in
create_supply_port VSS -direction in

# SUPPLY NETS
# VSS is one net for both domains, joined in metal at both levels.
create_supply_net VDD_AON -domain PD_AON
create_supply_net VSS -domain PD_AON
create_supply_net VDD_SW -domain PD_SW
create_supply_net VSS -domain PD_SW -reuse
connect_supply_net VDD_AON -ports VDD_AON
connect_supply_net VDD_SW -ports VDD_SW
connect_supply_net VSS -ports VSS
set_domain_supply_net PD_AON -primary_power_net VDD_AON -primary_ground_net VSS
set_domain_supply_net PD_SW -primary_power_net VDD_SW -primary_ground_net VSS

# POWER STATES
add_port_state VDD_AON -state {on 1.2}
add_port_state VDD_SW -state {on 1.2} -state {off off}
add_port_state VSS -state {ground 0.0}
create_pst enforcer_states -supplies {VDD_AON VDD_SW VSS}
add_pst_state inspecting -pst enforcer_states -state {on on ground}
add_pst_state pass_through -pst enforcer_states -state {on off ground}

# CLAMPS
# Every output of PD_SW is ANDed with the enable u_iso_clamp/open by a gate of u_iso_clamp in PD_AON, so a
# closed clamp gives 0. These gates are part of the RTL and stand in for isolation cells, so none are to be
# inserted.
set_isolation sw_outputs -domain PD_SW -applies_to outputs \
  -isolation_power_net VDD_AON -isolation_ground_net VSS \
  -clamp_value 0 -location parent \
  -isolation_signal u_iso_clamp/open -isolation_sense low

# INPUTS OF PD_SW
# The switched domain's inputs come from PD_AON and need no clamp.
set_isolation sw_inputs -domain PD_SW -applies_to inputs -no_isolation
