# Lane clock tree, after it is built: SRAM clocks, port budgets against the tree, repair at both corners

set block [ord::get_db_block]
set reports $::env(REPORTS_DIR)

# Each SRAM gets a buffer of its own, placed at its clock pin and fed from the tree two levels above the
# register leaves, so it is clocked a buffer earlier than the registers and its 50 ps of input hold costs
# few buffers. Hanging the 25 fF pin straight on a net of the tree slowed every leaf below that net by
# 40 ps and broke the port skew.
proc driver_input {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set input [[$iterm getInst] findITerm A]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} { return [$input getNet] }
    }
  }
  return NULL
}

set trunks {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set parent [driver_input [[$inst findITerm CLK] getNet]]
  if {$parent eq "NULL"} continue
  set trunk [driver_input $parent]
  if {$trunk ne "NULL"} { dict set trunks [$trunk getName] 1 }
}
if {![dict size $trunks]} { error "the clock tree has no level two above its leaves" }

set buffer_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_R]
set dbu [$block getDefUnits]
set index 0
foreach name $::lane_srams {
  set sram [$block findInst $name]
  set pin [[$sram findITerm clk] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

  # Nearest pin of a trunk net
  set best ""
  foreach candidate [dict keys $trunks] {
    foreach iterm [[$block findNet $candidate] getITerms] {
      set box [$iterm getBBox]
      set reach [expr {abs(([$box xMin] + [$box xMax]) / 2 - $pin_x) + abs(([$box yMin] + [$box yMax]) / 2 - $pin_y)}]
      if {$best eq "" || $reach < [lindex $best 0]} { set best [list $reach $candidate] }
    }
  }
  lassign $best reach trunk

  # The buffer stands 3 um out from the pin edge; detailed placement makes it legal
  set box [$sram getBBox]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - 3 * $dbu - [$buffer_master getWidth]}]
  } else {
    set x [expr {[$box xMax] + 3 * $dbu}]
  }
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$index]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block sram_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$block findNet $trunk]
  [$buffer findITerm Y] connect $net
  [$sram findITerm clk] connect $net
  puts [format "Clock tree: %s by sram_clock_buffer_%d from %s, %.1f um away" [$sram getName] $index $trunk \
    [expr {$reach / double($dbu)}]]
  incr index
}
global_connect
detailed_placement

# Port delays count from the mean clock arrival once the tree stands, so the SDC is read again
set ::clock_tree_built 1
read_sdc $::env(LANE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup and hold at SS and FF
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
  report_clock_skew -corner $corner > $reports/4_clock_skew_$corner.rpt
  report_clock_latency -corner $corner > $reports/4_clock_latency_$corner.rpt
  report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1 > $reports/4_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $reports/4_hold_$corner.rpt
}
report_worst_slack -max -digits 1 > $reports/4_cts_slack.rpt
report_tns -max -digits 1 >> $reports/4_cts_slack.rpt
report_worst_slack -min -digits 1 >> $reports/4_cts_slack.rpt
report_tns -min -digits 1 >> $reports/4_cts_slack.rpt
report_design_area >> $reports/4_cts_slack.rpt
