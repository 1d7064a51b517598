# Top global route: timing at both corners, and a stop before detailed routing if timing is far off

set reports $::env(REPORTS_DIR)
source [file join [file dirname [info script]] slack.tcl]
estimate_parasitics -global_routing

foreach corner {slow fast} {
  report_checks -path_delay max -corner $corner -group_path_count 5 -digits 1 > $reports/5_grt_setup_$corner.rpt
  report_checks -path_delay min -corner $corner -group_path_count 5 -digits 1 > $reports/5_grt_hold_$corner.rpt
  report_clock_skew -include_internal_latency -corner $corner > $reports/5_grt_clock_skew_$corner.rpt
}
report_corner_slack $reports/5_grt_slack.rpt
report_design_area >> $reports/5_grt_slack.rpt

# Detailed routing starts only with timing nearly met: setup and hold within 2% of the period, in every
# mode. What is left is repaired on the extracted parasitics after routing. The router itself refuses a
# global route with overflow.
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
if {$setup < -0.02 * 833 || $hold < -0.02 * 833} {
  error [format "global route: setup %.1f ps, hold %.1f ps; not routing further" $setup $hold]
}
