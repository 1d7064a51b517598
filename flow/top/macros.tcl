# Top macros: lanes 0 to 7 from west to east on the core's south edge, 10 um apart

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / $dbu}]
set core_ly [expr {[$core yMin] / $dbu}]

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "lmh_lane"} { lappend lanes [$inst getName] }
}
set lanes [lsort -dictionary $lanes]
if {[llength $lanes] != 8} { error "expected eight lmh_lane instances, found [llength $lanes]" }

set lane_width [expr {[[[$block findInst [lindex $lanes 0]] getMaster] getWidth] / $dbu}]
set x [expr {$core_lx + $::env(LANE_COLUMN)}]
foreach name $lanes {
  place_macro -macro_name $name -location [list $x $core_ly] -orientation R0
  set x [expr {$x + $lane_width + $::env(LANE_CHANNEL)}]
}
