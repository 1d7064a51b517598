# Lane pins: chains west to east at matching heights, everything else at the north centre

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDefUnits]
set die_lx [expr {[$die xMin] / double($dbu)}]
set die_ly [expr {[$die yMin] / double($dbu)}]
set die_ux [expr {[$die xMax] / double($dbu)}]
set die_uy [expr {[$die yMax] / double($dbu)}]

proc port_names {pattern} {
  lsort -dictionary [lmap term [get_ports $pattern] { get_name $term }]
}

# West edge, top to bottom: hidden-state chain word, then merge word
set west [concat \
  [port_names hs_in_valid] [port_names hs_in_head*] [port_names hs_in_addr*] [port_names hs_in_data*] \
  [port_names mg_in_valid] [port_names mg_in_first] [port_names mg_in_data*]]

# M4 tracks are 48 nm apart; keep the pins on whole tracks and spread them over the edge
set track 0.048
set margin 2.0
set step [expr {floor(($die_uy - $die_ly - 2 * $margin) / [llength $west] / $track) * $track}]
set y [expr {$die_uy - $margin}]
foreach name $west {
  set twin [string map {_in_ _out_} $name]
  place_pin -pin_name $name -layer M4 -location [list $die_lx $y] -force_to_die_boundary
  place_pin -pin_name $twin -layer M4 -location [list $die_ux $y] -force_to_die_boundary
  set y [expr {$y - $step}]
}

# North edge centre on M5: weight slice, clock and reset, control, status, scan
set placed [concat $west [lmap name $west { string map {_in_ _out_} $name }]]
set north [concat \
  [port_names wt_data*] [port_names wt_scale*] [port_names wt_valid] \
  [port_names clk] [port_names rst_n] \
  [port_names ctl_*] [port_names sts_*] [port_names scan_*]]
foreach term [$block getBTerms] {
  if {[$term getSigType] in {POWER GROUND}} continue
  if {[$term getName] ni $placed && [$term getName] ni $north} { lappend north [$term getName] }
}

set pitch [expr {6 * $track}]
set x [expr {($die_lx + $die_ux) / 2 - $pitch * ([llength $north] - 1) / 2}]
foreach name $north {
  place_pin -pin_name $name -layer M5 -location [list $x $die_uy] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}
