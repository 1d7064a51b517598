# Placed timing at SS with the SDC's derates and uncertainty, and the checks that stop the flow

set reports $::env(REPORTS_DIR)
estimate_parasitics -placement

# Legal placement, macros included, and a supply grid in one piece
set violations [check_placement -verbose]
if {[string is integer -strict $violations] && $violations > 0} { error "check_placement: $violations violations" }
source $::env(PROJECT_DIR)/flow/check_grid.tcl

# Unconstrained endpoints, missing clocks and loops stop the flow
check_setup -verbose > $reports/3_check_setup.rpt
set file [open $reports/3_check_setup.rpt]
set findings [string trim [read $file]]
close $file
if {$findings ne ""} {
  puts $findings
  error "check_setup is not clean: see $reports/3_check_setup.rpt"
}

report_worst_slack -max -digits 1 > $reports/3_place_slack.rpt
report_tns -digits 1 >> $reports/3_place_slack.rpt
report_worst_slack -min -digits 1 >> $reports/3_place_slack.rpt
report_checks -path_delay max -group_path_count 30 -format end > $reports/3_place_endpoints.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $reports/3_place_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/3_place_hold.rpt
report_design_area > $reports/3_place_area.rpt

# Cells by Vt flavour
set flavours [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] && ![string match TAPCELL* $master]} {
    dict incr flavours $flavour
    incr total
  }
}
set out [open $reports/3_place_flavours.rpt w]
dict for {flavour count} $flavours {
  puts $out [format "%-3s %7d %5.1f%%" $flavour $count [expr {100.0 * $count / max($total, 1)}]]
}
close $out
