# Settings of the layout tool, kept in the database from here on
source $::env(TOOL_SETTINGS_TCL)

# The clamps stay the gates that the RTL instantiates, which the UPF names as isolation cells. Setup
# repair had merged six of them into larger gates (top route 2).
set_dont_touch [get_cells u_clamp_*]
puts "Clamp cells kept: [llength [get_cells u_clamp_*]]"

# Registers whose loads lie far apart along the band (lane resets, step configuration, clamp enable) are
# copied by placement and setup repair, each copy near its share of the loads.
set_opt_config -copy_registers any
