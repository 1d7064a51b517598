# Top final timing: the extracted parasitics read for each corner, as sign-off reads them

set reports $::env(REPORTS_DIR)
source [file join [file dirname [info script]] slack.tcl]
source [file join [file dirname [info script]] modes.tcl]
foreach scene [get_scenes] {
  read_spef -corner [get_name $scene] $::env(RESULTS_DIR)/6_final.spef
}
# The ECO's modes of each corner's budgets come back with the database; were they missing, they are
# defined again here on the parasitics just read, and get them too
source [file join [file dirname [info script]] corner_budgets.tcl]
if {$corner_budgets_defined} {
  foreach mode $corner_budget_modes { read_spef -corner $mode $::env(RESULTS_DIR)/6_final.spef }
}

foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1 > $reports/6_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $reports/6_hold_$corner.rpt
  report_clock_skew -include_internal_latency -corner $corner > $reports/6_clock_skew_$corner.rpt
  report_clock_latency -include_internal_latency -corner $corner > $reports/6_clock_latency_$corner.rpt
}
report_corner_slack $reports/6_final_slack.rpt
report_design_area >> $reports/6_final_slack.rpt
