# Settings of the layout tool, kept in the database from here on
source $::env(TOOL_SETTINGS_TCL)

# Output ports that a clamp drives (the lanes' scan outputs) get a buffer of their own, kept like the
# clamp: the flow's port buffering leaves out a port whose driver is kept, and sign-off wants a buffer
# on every port (top route 3 had none on scan_out[31:0]).
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  set clamp_driven 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match u_clamp_* [[$iterm getInst] getName]]} { set clamp_driven 1 }
  }
  if {!$clamp_driven} continue
  set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx4_ASAP7_75t_L \
    -buffer_name clamp_port_buf -net_name clamp_port_net]
  set_dont_touch $buffer
  incr port_buffers
}
puts "Port buffers after clamps: $port_buffers"

# The clamps stay the gates that the RTL instantiates, which the UPF names as isolation cells. Setup
# repair had merged six of them into larger gates (top route 2).
set_dont_touch [get_cells u_clamp_*]
puts "Clamp cells kept: [llength [get_cells u_clamp_*]]"

# Registers whose loads lie far apart along the band (lane resets, step configuration, clamp enable) are
# copied by placement and setup repair, each copy near its share of the loads.
set_opt_config -copy_registers any

source [file join [file dirname [info script]] clamps.tcl]
