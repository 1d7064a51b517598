# Power intent of the engine top, on the flat netlist of lmh_top
upf_version 2.1

# Supply ports and nets
create_supply_port VDD -direction in
create_supply_port VDD_LANE -direction in
create_supply_port VSS -direction in
create_supply_net VDD
create_supply_net VDD_LANE
create_supply_net VSS
connect_supply_net VDD -ports VDD
connect_supply_net VDD_LANE -ports VDD_LANE
connect_supply_net VSS -ports VSS

# Domains
set lanes {u_lane0 u_lane1 u_lane2 u_lane3 u_lane4 u_lane5 u_lane6 u_lane7}
create_power_domain PD_TOP -elements {.}
create_power_domain PD_LANE -elements $lanes
set_domain_supply_net PD_TOP -primary_power_net VDD -primary_ground_net VSS
set_domain_supply_net PD_LANE -primary_power_net VDD_LANE -primary_ground_net VSS

# The lanes are hardened with supply pins VDD and VSS of their own
foreach lane $lanes {
  connect_supply_net VDD_LANE -ports $lane/VDD
  connect_supply_net VSS -ports $lane/VSS
}

# Power states. VDD_LANE is cut by the package regulator, so there is no switch on the die.
add_port_state VDD -state {ON 0.63 0.70 0.77}
add_port_state VDD_LANE -state {ON 0.63 0.70 0.77} -state {LANE_OFF off}
add_port_state VSS -state {GND 0.0}
create_pst lmh_top_pst -supplies {VDD VDD_LANE VSS}
add_pst_state lanes_on -pst lmh_top_pst -state {ON ON GND}
add_pst_state lanes_off -pst lmh_top_pst -state {ON LANE_OFF GND}

# Isolation: the AND clamps of the RTL, in the top's rows, hold every lane output that reaches the top at 0
# while the lane's clamp control is high. The control enters each clamp block at the input of its
# inverter; synthesis renames the control nets, so the pin names the signal. Outputs that go from lane
# to lane (hs_out_*, and mg_out_* of lanes 0 to 6) stay on VDD_LANE and are not isolated.
foreach lane {0 1 2 3 4 5 6 7} {
  set ports [list u_lane$lane/sts_final u_lane$lane/sts_nonfinite]
  for {set bit 0} {$bit < 4} {incr bit} { lappend ports u_lane$lane/scan_out\[$bit\] }
  set gates {}
  foreach port $ports { lappend gates [list u_clamp_lane$lane.g_gate\[[llength $gates]\].u_gate $port] }
  set_isolation iso_lane$lane -domain PD_LANE -elements $ports -applies_to outputs \
    -clamp_value 0 -isolation_signal u_clamp_lane$lane.u_invert/A -isolation_sense high \
    -isolation_supply_set PD_TOP.primary -location parent -instance $gates
}

set ports {}
for {set bit 0} {$bit < 46} {incr bit} { lappend ports u_lane7/mg_out_data\[$bit\] }
lappend ports u_lane7/mg_out_first u_lane7/mg_out_valid
set gates {}
foreach port $ports { lappend gates [list u_clamp_merge.g_gate\[[llength $gates]\].u_gate $port] }
set_isolation iso_merge -domain PD_LANE -elements $ports -applies_to outputs \
  -clamp_value 0 -isolation_signal u_clamp_merge.u_invert/A -isolation_sense high \
  -isolation_supply_set PD_TOP.primary -location parent -instance $gates
