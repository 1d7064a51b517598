# Lane power grid: rails on M1 and M2, a mesh on M5 and M6 that also feeds the SRAMs' M4 pins,
# and M7 straps that are the lane's supply pins for the top's M8 grid

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Core mesh. M5 straps every 2.7 um keep each rail within 1.35 um of a via stack, which the lane's
# 0.6% share of the drop needs; M6 stays at 5.4 um because the chains cross the SRAM columns on it.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.7
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays put cuts 34 nm apart where the rule deck wants 45 nm: space them at 80 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08

# SRAM supply pins are M4 bars across each macro. Extra M5 straps over the hidden-state columns land on
# them every 1.08 um. The core straps stop only 0.5 um from a macro, inside its 2.16 um row keep-out,
# because rows that began a whole strap pitch from the nearest one left a clock buffer at their end
# with 4.7 mV of ground bounce.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128} -halo 0.5
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The candidate SRAM is only 6 um wide and drew its whole current through one M5 strap (26 mV of drop
# in the flow's own analysis), so it gets M5 every 0.54 um and its own M6 straps up to the M7 pins.
define_pdn_grid -name list -voltage_domains CORE -macro -cells {fakeram_32x46} -halo 0.5
add_pdn_stripe -grid list -layer M5 -width 0.12 -spacing 0.072 -pitch 0.54 -offset 0.3
add_pdn_stripe -grid list -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.3
add_pdn_connect -grid list -layers {M4 M5}
add_pdn_connect -grid list -layers {M5 M6}
add_pdn_connect -grid list -layers {M6 M7} -cut_pitch 0.08
