# Lane clock tree, before it is built

# Clock wires are estimated on M5, where the tree runs, not at the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own and clock them well before the
# registers. Take their clock pins off the net now, and hang them on the register tree once it stands.
set ::lane_srams {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} { error "SRAM [$inst getName] has no clock net" }
  lappend ::lane_srams [$inst getName]
  $pin disconnect
}
puts "Clock tree: [llength $::lane_srams] SRAM clock pins held off the tree"
