# Top power grid. The band and the always-on columns take VDD and VSS down to the M1 and M2 rails.
# M8 runs east to west: VDD_LANE and VSS straps over the lane row, dropped onto each lane's M7 pins,
# VDD and VSS straps over the band. M9 runs north to south under the 50 um bump columns: VDD_LANE and
# VSS columns serve the lanes, VDD and VSS columns 25 um beside them serve the band, and every VSS
# strap joins both.

# The lanes' rule comes first: of two rules that match a pin, the first one connects it.
add_global_connection -net VDD_LANE -inst_pattern {u_lane[0-7]} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDD_LANE

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set lane_top 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lmh_lane"} {
    set lane_top [expr {max($lane_top, [[$inst getBBox] yMax] / $dbu)}]
  }
}
set lane_rows [expr {$lane_top - [$core yMin] / $dbu}]
set band_rows [expr {[$core yMax] / $dbu - $lane_top}]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 -nets {VDD VSS}
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 2.7 -nets {VDD VSS}

# M8: ten micron pairs, lane nets over the lane row and band nets above it
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0 -nets {VDD_LANE VSS} \
  -number_of_straps [expr {int(($lane_rows - 2.0) / 10.8)}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset [expr {$lane_rows + 2.0}] -nets {VDD VSS} \
  -number_of_straps [expr {int(($band_rows - 4.0) / 10.8)}]

# M9: bump columns 50 um apart in each region
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 48.4 -pitch 100 -offset 20 -nets {VDD_LANE VSS}
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 48.4 -pitch 100 -offset 45 -nets {VDD VSS}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default V6 arrays put cuts 34 nm apart where the rule deck wants 45 nm: space them at 80 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.08
add_pdn_connect -grid core -layers {M7 M8}
# Likewise the default V8 arrays break the GDS rules: 114 nm.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Lanes: their M7 supply pins meet the M8 straps above them
define_pdn_grid -name lanes -voltage_domains CORE -macro -cells lmh_lane -halo 1.0
add_pdn_connect -grid lanes -layers {M7 M8}
