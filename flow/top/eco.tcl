# Top ECO on the routed database, before the final report: the last setup and hold misses are repaired
# on extracted parasitics in all three modes, each also with the port budgets of each corner alone, and
# the fillers laid again around the new cells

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

# Every mode holds scan_en and scan_mode constant, so no mode gave their fanout trees a slew, and the
# repair never saw them; sign-off judges those nets too and read 328.2 ps at SS on one net of the
# scan_en tree of top route 7h (an INVx1 driving six inverters). A fourth mode, the functional SDC with
# both ports free and every path false, gives the repair their slews and loads at SS and times nothing.
# On route 7h's database it read that net at 328.1 ps with sign-off's parasitics, as sign-off did, and the
# repair then gave its driver and two others on the trees the SLVT flavour (240 ps).
read_sdc -mode scan_trees [file join $::env(PROJECT_DIR) constraints lmh_top_func.sdc]
define_scene scan_trees_slow -mode scan_trees -liberty $::env(SLOW_LIB_FILES)
set_mode scan_trees
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports {scan_en scan_mode}]
set_false_path -from [all_inputs]
set_false_path -from [all_clocks]
set_max_transition 300 [current_design]

# Port budgets of each corner alone, as sign-off reads them (corner_budgets.tcl). The session has no
# parasitics of the routed wires until the repair extracts them, and extraction alone does not reach the
# timer: the clock latencies of route 9 read 268 to 316 ps at SS without them and 568 to 653 ps with
# them. So the wires are extracted and read back for every scene first.
extract_parasitics -ext_model_file $::env(RCX_RULES)
set eco_spef [file join $::env(OBJECTS_DIR) eco_start.spef]
write_spef $eco_spef
foreach scene [get_scenes] { read_spef -corner [get_name $scene] $eco_spef }

# The power sequencer's functional change (eco_function.tcl) and the clock edits on the extracted tree
# (eco_clocks.tcl), routed, then extracted and read back again
source $::env(TOOL_ROUTED_EDITS_TCL)
begin_routed_edits
source [file join [file dirname [info script]] eco_function.tcl]
source [file join [file dirname [info script]] eco_clocks.tcl]
end_routed_edits
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $eco_spef
foreach scene [get_scenes] { read_spef -corner [get_name $scene] $eco_spef }

source [file join [file dirname [info script]] corner_budgets.tcl]

set_mode func
source $::env(TOOL_ROUTED_REPAIR_TCL)

filler_placement $fillers
global_connect
check_placement

report_corner_slack $::env(REPORTS_DIR)/6_eco_slack.rpt
report_design_area >> $::env(REPORTS_DIR)/6_eco_slack.rpt
