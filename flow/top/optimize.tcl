# Settings of the layout tool, kept in the database from here on
source $::env(TOOL_SETTINGS_TCL)

# Registers whose loads lie far apart along the band (lane resets, step configuration, clamp enable) are
# copied by placement and setup repair, each copy near its share of the loads.
set_opt_config -copy_registers any
