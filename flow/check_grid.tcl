# Every supply net of the grid must be in one piece, macros' pins included. Before placement the cells
# have no place yet, so the grid is checked as a floorplan.
set floorplan 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![$inst isPlaced]} { set floorplan 1; break }
}
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  if {$floorplan} {
    check_power_grid -net [$net getName] -floorplanning
  } else {
    check_power_grid -net [$net getName]
  }
}
