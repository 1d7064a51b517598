# The three sign-off modes of the top, each at SS and FF, so that repair sees the shift and lanes-off
# paths too. The functional mode stays the mode of commands and of the SDC that each stage writes.

if {"shift_slow" in [lmap scene [get_scenes] { get_name $scene }]} return

set ::clock_tree_built 1
set constraints [file join $::env(PROJECT_DIR) constraints]
read_sdc -mode func $constraints/lmh_top_func.sdc
read_sdc -mode shift $constraints/lmh_top_shift.sdc
read_sdc -mode lanes_off $constraints/lmh_top_lanes_off.sdc

foreach mode {shift lanes_off} {
  define_scene ${mode}_slow -mode $mode -liberty $::env(SLOW_LIB_FILES)
  define_scene ${mode}_fast -mode $mode -liberty $::env(FAST_LIB_FILES)
  set_mode $mode
  set_propagated_clock [all_clocks]
}
set_mode func
set_propagated_clock [all_clocks]
