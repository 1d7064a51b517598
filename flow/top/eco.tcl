# Top ECO on the routed database, before the final report: the last setup and hold misses are repaired
# on extracted parasitics in all three modes, and the fillers laid again around the new cells

source [file join [file dirname [info script]] modes.tcl]
source [file join [file dirname [info script]] slack.tcl]

# The same filler cells go back in afterwards; the flow's fill list is not set in this stage
set fillers {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match FILLER* $master] && $master ni $fillers} { lappend fillers $master }
}
remove_fillers

# The repair keeps slews 20 ps under the cells' 320 ps limit in every mode: sign-off's extraction read
# four pins 13 ps over it after route 3's ECO, which the flow's extraction had put under the limit.
foreach mode {func shift lanes_off} {
  set_mode $mode
  set_max_transition 300 [current_design]
}
set_mode func
source $::env(TOOL_ROUTED_REPAIR_TCL)

filler_placement $fillers
global_connect
check_placement

report_corner_slack $::env(REPORTS_DIR)/6_eco_slack.rpt
report_design_area >> $::env(REPORTS_DIR)/6_eco_slack.rpt
