upf_version 2.1

# SUPPLY PORTS AND NETS
create_supply_port VDD -direction in
create_supply_port VDD_DISP -direction in
create_supply_port VSS -direction in

create_supply_net VDD
create_supply_net VDD_DISP
create_supply_net VSS

connect_supply_net VDD -ports VDD
connect_supply_net VDD_DISP -ports VDD_DISP
connect_supply_net VSS -ports VSS

create_supply_set SS_AON -function {power VDD} -function {ground VSS}
create_supply_set SS_DISP -function {power VDD_DISP} -function {ground VSS}

# POWER DOMAINS
# u_disp_clock_gate and u_disp_clamp belong to PD_AON with the rest of the tile.
# The region's register gates sit in u_disp, so they are in PD_DISP behind u_disp_clock_gate, enabled from always-on flops.
create_power_domain PD_AON -include_scope -supply {primary SS_AON}
create_power_domain PD_DISP -elements {u_disp} -supply {primary SS_DISP}

# CLAMPS
# The kit has no isolation cells, so the clamps are ordinary AND gates in the RTL (u_disp_clamp),
# placed in PD_AON and driven by the tile's clamp control net. The strategy records them for
# the power intent and must not be implemented with inserted cells.
set_isolation disp_outputs -domain PD_DISP -applies_to outputs \
    -clamp_value 0 -isolation_signal clamp -isolation_sense high \
    -location parent -isolation_supply SS_AON

# SUPPLY STATES
add_port_state VDD -state {ON 0.63 0.70 0.77}
add_port_state VDD_DISP -state {ON 0.63 0.70 0.77} -state {OFF off}
add_port_state VSS -state {GND 0.0}

create_pst tile_states -supplies {VDD VDD_DISP VSS}
add_pst_state all_on -pst tile_states -state {ON ON GND}
add_pst_state disp_off -pst tile_states -state {ON OFF GND}
