# Top power grid. The band and the always-on columns take VDD and VSS down to the M1 and M2 rails.
# M8 runs east to west: VDD_LANE and VSS straps over the lane row, dropped onto each lane's M7 pins,
# VDD and VSS straps over the band. M9 runs north to south in a fine pattern of all three nets, and
# every VSS strap joins both regions.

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

# M8 over the lane row: VDD_LANE and VSS pairs at M8's widest (2 um) and its wide-metal spacing (1 um),
# over the lanes' whole height. A VDD_LANE strap is centred on the lanes' mid-height, where sign-off
# draws each lane's current from its pins.
set lane_bottom [expr {$lane_top - [lindex [[[ord::get_db] findMaster lmh_lane] getHeight]] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
set lane_offset [expr {fmod(($lane_bottom + $lane_top) / 2.0 - 1.0 - $core_bottom, 6.0)}]
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.0 -offset $lane_offset -nets {VDD_LANE VSS} \
  -number_of_straps [expr {int(($lane_top - 6.0 - $core_bottom - $lane_offset) / 6.0) + 1}]
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset [expr {$lane_rows + 2.0}] -nets {VDD VSS} \
  -number_of_straps [expr {int(($band_rows - 4.0) / 10.8)}]

# M9: an 18 um group of two VDD_LANE, three VSS and one VDD strap across the die, so that every bump pad
# covers straps of its own net wherever it stands
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 18.0 -offset 10.0 \
  -nets {VDD_LANE VSS VDD_LANE VSS VDD VSS}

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
