# Top pins: the weight port, bus, regulator, clocks, resets and scan at the north centre,
# the hidden-state stream on the west edge and the result stream on the east edge, both beside the band

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set die [$block getDieArea]
set die_lx [expr {[$die xMin] / $dbu}]
set die_ux [expr {[$die xMax] / $dbu}]
set die_uy [expr {[$die yMax] / $dbu}]

proc port_names {pattern} {
  lsort -dictionary [lmap term [get_ports $pattern] { get_name $term }]
}

# M4 and M5 tracks are 48 nm apart
set track 0.048

# Weight port in the middle, two M5 tracks a pin, so the source's registers see w_ready in the same cycle
set weight [concat [port_names w_data*] [port_names w_scale*] [port_names w_valid] [port_names w_ready]]
set west_group [concat [port_names ahb_*] [port_names pwr_lane_*] [port_names irq]]
set east_group [concat [port_names core_clk] [port_names fabric_clk] [port_names core_rst_n] [port_names fabric_rst_n] \
  [port_names scan_en] [port_names scan_mode] [port_names scan_in*] [port_names scan_out*]]

set pitch [expr {2 * $track}]
set centre [expr {($die_lx + $die_ux) / 2}]
set x [expr {$centre - $pitch * [llength $weight] / 2}]
foreach name $weight {
  place_pin -pin_name $name -layer M5 -location [list $x $die_uy] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
set weight_east $x
set weight_west [expr {$centre - $pitch * [llength $weight] / 2}]

set pitch [expr {4 * $track}]
set x [expr {$weight_west - $pitch * [llength $west_group]}]
foreach name $west_group {
  place_pin -pin_name $name -layer M5 -location [list $x $die_uy] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
set x [expr {$weight_east + $pitch}]
foreach name $east_group {
  place_pin -pin_name $name -layer M5 -location [list $x $die_uy] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# Streams beside the band, from the top of the edge down
set pitch [expr {4 * $track}]
set y [expr {$die_uy - 2.0}]
foreach name [concat [port_names hs_tvalid] [port_names hs_tready] [port_names hs_tlast] [port_names hs_tdata*]] {
  place_pin -pin_name $name -layer M4 -location [list $die_lx $y] -force_to_die_boundary
  set y [expr {$y - $pitch}]
}
set y [expr {$die_uy - 2.0}]
foreach name [concat [port_names res_tvalid] [port_names res_tready] [port_names res_tlast] [port_names res_tdata*]] {
  place_pin -pin_name $name -layer M4 -location [list $die_ux $y] -force_to_die_boundary
  set y [expr {$y - $pitch}]
}

# Nothing may be left for the pin placer
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[$term getFirstPinPlacementStatus] eq "NONE"} { error "port [$term getName] has no place" }
}
