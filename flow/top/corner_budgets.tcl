# Port budgets of each corner alone, without credit from a reference register's clock path.
#
# The SDCs count each clock's port budgets from one register near the clock's mean arrival (midway
# between early and late), named as -reference_pin. Which register that is depends on the corners that
# the session holds: one near both means here, one near each corner's own mean in sign-off, which loads
# one corner at a time. Their clock paths differ, and so does the common path with each port register
# that the timer credits back. On top route 9 the flow's repair read hold on w_data[34] at +13.1 ps at FF
# and sign-off -6.8 ps: the flow's reference sat in the weight spine, on the port registers' own branch.
#
# So each sign-off mode gets, for each corner, one more mode of its own whose port delays count from the
# ideal clock edge plus that corner's mean latency of the clock's registers: the mean late latency where
# the budget starts a path (an input's setup, an output's hold) and the mean early latency where it
# ends one (an input's hold, an output's setup), with no common path to credit. The repair meets these
# as well as the SDC's own.
#
# Sourced after modes.tcl, with parasitics in the session; writes the SDC copies to OBJECTS_DIR.

set corner_budget_modes {}
set corner_budgets_defined 0
foreach mode {func shift lanes_off} {
  foreach corner {slow fast} { lappend corner_budget_modes ${mode}_at_$corner }
}
# The routed database keeps the modes of the ECO, which the final report reads again
if {"func_at_slow" in [lmap scene [get_scenes] { get_name $scene }]} return

# Mean early and late clock latency at a scene of the rising-edge registers of a clock, in ps. Blocks (the
# lanes) and clock gates are not registers of the tree.
proc corner_latency {clock scene} {
  set head "\\($clock \\^\\) r (\[-+0-9.eE\]+):(\[-+0-9.eE\]+)"
  set count 0
  set early 0.0
  set late 0.0
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_macro]} continue
    set gate 0
    foreach out [get_pins -of_objects $cell -filter "direction == output"] {
      if {[sta::is_clock $out]} { set gate 1 }
    }
    if {$gate} continue
    with_output_to_variable text { report_arrival -scene $scene -digits 6 $pin }
    if {![regexp $head $text -> pin_early pin_late]} continue
    set early [expr {$early + $pin_early}]
    set late [expr {$late + $pin_late}]
    incr count
  }
  if {!$count} { error "corner budgets: no register of $clock has an arrival at $scene" }
  set early [expr {$early / $count}]
  set late [expr {$late / $count}]
  puts [format "Corner budgets: %s at %s, %d registers, mean latency early %.1f ps, late %.1f ps" \
    $clock $scene $count $early $late]
  return [list $early $late]
}

# Every port delay of the SDCs reads 'set_input_delay {*}$core -max 330 ...' or the like, with $core and
# $fabric from at_mean_arrival; each becomes a delay from the ideal edge.
set budget_line {^(set_(?:input|output)_delay) \{\*\}\$(core|fabric) -(max|min) ([0-9.]+) (.*)$}

foreach {mode sdc} {func lmh_top_func.sdc shift lmh_top_shift.sdc lanes_off lmh_top_lanes_off.sdc} {
  foreach {corner libraries} [list slow $::env(SLOW_LIB_FILES) fast $::env(FAST_LIB_FILES)] {
    set scene [expr {$mode eq "func" ? $corner : "${mode}_$corner"}]
    set_mode $mode
    set latency [dict create \
      core [corner_latency core_clk $scene] \
      fabric [corner_latency fabric_clk $scene]]
    set file [open [file join $::env(PROJECT_DIR) constraints $sdc]]
    set lines [split [read $file] \n]
    close $file
    set out {}
    set changed 0
    foreach line $lines {
      if {[regexp {\{\*\}\$(core|fabric)} $line]} {
        if {![regexp $budget_line [string trim $line] -> command variable bound value rest]} {
          error "corner budgets: $sdc has a port delay that this script cannot read: $line"
        }
        lassign [dict get $latency $variable] early late
        set starts [expr {($command eq "set_input_delay") == ($bound eq "max")}]
        if {$command eq "set_input_delay"} {
          set value [expr {$value + ($starts ? $late : $early)}]
        } else {
          set value [expr {$value - ($starts ? $late : $early)}]
        }
        set clock [expr {$variable eq "core" ? "core_clk" : "fabric_clk"}]
        set line [format "%s -clock %s -%s %.3f %s" $command $clock $bound $value $rest]
        incr changed
      }
      lappend out $line
    }
    if {!$changed} { error "corner budgets: $sdc has no port delay to move" }
    set copy [file join $::env(OBJECTS_DIR) corner_${mode}_$corner.sdc]
    set file [open $copy w]
    puts $file [join $out \n]
    close $file
    set budget_mode ${mode}_at_$corner
    read_sdc -mode $budget_mode $copy
    define_scene $budget_mode -mode $budget_mode -liberty $libraries
    set_mode $budget_mode
    set_propagated_clock [all_clocks]
    set_max_transition 300 [current_design]
  }
}
set corner_budgets_defined 1
set_mode func
