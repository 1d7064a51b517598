# Lane macros: the four hidden-state SRAMs as full-height columns in two facing pairs,
# the candidate SRAM in the south-east corner with its pins facing the merge

set block [ord::get_db_block]
set dbu [expr {double([$block getDefUnits])}]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / $dbu}]
set core_ly [expr {[$core yMin] / $dbu}]
set core_ux [expr {[$core xMax] / $dbu}]
set core_uy [expr {[$core yMax] / $dbu}]

set heads {}
set lists {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend heads [$inst getName] }
    fakeram_32x46 { lappend lists [$inst getName] }
  }
}
set heads [lsort -dictionary $heads]
if {[llength $heads] != 4 || [llength $lists] != 1} {
  error "expected four fakeram_256x128 and one fakeram_32x46, found [llength $heads] and [llength $lists]"
}

set column_width [expr {[[[$block findInst [lindex $heads 0]] getMaster] getWidth] / $dbu}]
set column_height [expr {[[[$block findInst [lindex $heads 0]] getMaster] getHeight] / $dbu}]
if {$column_height > $core_uy - $core_ly} {
  error "core height [expr {$core_uy - $core_ly}] um does not hold the $column_height um SRAM columns"
}

# Share of the free width west of each column: the west chain registers, the products of heads 0 and 1,
# the accumulators and control at the centre, the products of heads 2 and 3; the merge takes the rest.
set free [expr {$core_ux - $core_lx - 4 * $column_width}]
set shares {0.06 0.29 0.20 0.29}

# Pins face the logic between each pair: heads 0 and 2 mirrored (pins east), heads 1 and 3 as drawn (pins west)
set x $core_lx
foreach name $heads share $shares orientation {MY R0 MY R0} {
  set x [expr {$x + $share * $free}]
  place_macro -macro_name $name -location [list $x $core_ly] -orientation $orientation
  set x [expr {$x + $column_width}]
}

set list_master [[$block findInst [lindex $lists 0]] getMaster]
set list_width [expr {[$list_master getWidth] / $dbu}]
place_macro -macro_name [lindex $lists 0] -location [list [expr {$core_ux - $list_width}] $core_ly] -orientation R0
