# Top clock tree, after it is built: port budgets against the tree, repair at both corners

set reports $::env(REPORTS_DIR)
source [file join [file dirname [info script]] slack.tcl]

# The lane clock gate sits at the root of the tree, since the lanes' own insertion delay lies behind it,
# while its enable register is a leaf some 700 ps later at SS, which leaves the gate's setup check under
# 100 ps. The enable register is moved up the tree to the net where the worse of its two setup slacks
# (into the gate, and from the sequencer's next-state logic) is best. Its only load is the gate.
set block [ord::get_db_block]
set enable_register {}
foreach cell [get_fanin -to [get_pins u_lane_clock_gate.u_gate/ENA] -startpoints_only -only_cells -flat] {
  if {[[[$block findInst [get_full_name $cell]] getMaster] findMTerm CLK] ne "NULL"} { lappend enable_register [get_full_name $cell] }
}
if {[llength $enable_register] != 1} { error "expected one register at the lane clock gate's enable, found: $enable_register" }
set enable_register [lindex $enable_register 0]

set clock_pin [[$block findInst $enable_register] findITerm CLK]
set net [$clock_pin getNet]
set path [list $net]
while 1 {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} break
  set net [[[$driver getInst] findITerm A] getNet]
  lappend path $net
}

set best {}
foreach net $path {
  $clock_pin disconnect
  $clock_pin connect $net
  estimate_parasitics -placement
  set worse [expr {min([get_property [get_pins u_lane_clock_gate.u_gate/ENA] slack_max], \
    [get_property [get_pins $enable_register/D] slack_max])}]
  if {$best eq "" || $worse > [lindex $best 0]} { set best [list $worse $net] }
}
lassign $best worse tap
$clock_pin disconnect
$clock_pin connect $tap
puts [format "Clock tree: %s on %s, %d of %d levels from the root, worse setup slack %.1f ps" $enable_register \
  [$tap getName] [expr {[llength $path] - 1 - [lsearch $path $tap]}] [expr {[llength $path] - 1}] $worse]

source [file join [file dirname [info script]] lane_clock.tcl]
source [file join [file dirname [info script]] loader_clock.tcl]

# Port delays count from the mean clock arrival once the tree stands, so the SDC is read again, with
# the shift and lanes-off modes beside it
source [file join [file dirname [info script]] modes.tcl]
estimate_parasitics -placement

report_corner_slack $reports/4_tree_slack.rpt
foreach corner {slow fast} {
  report_clock_latency -include_internal_latency -corner $corner > $reports/4_tree_latency_$corner.rpt
}

# Setup and hold at SS and FF. The hold buffers, most of them on scan and port inputs, cost setup
# elsewhere, so setup is repaired once more after them.
repair_timing_helper
repair_timing_helper -setup
detailed_placement
check_placement -verbose
estimate_parasitics -placement

foreach corner {slow fast} {
  report_clock_skew -include_internal_latency -corner $corner > $reports/4_clock_skew_$corner.rpt
  report_clock_latency -include_internal_latency -corner $corner > $reports/4_clock_latency_$corner.rpt
  report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1 > $reports/4_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $reports/4_hold_$corner.rpt
}
report_corner_slack $reports/4_cts_slack.rpt
report_design_area >> $reports/4_cts_slack.rpt
