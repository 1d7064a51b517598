# A DEF and a netlist beside each saved database, for the open tools, the equivalence check and sign-off
read_db $::env(ODB)
write_def $::env(DEF)
if {[info exists ::env(NETLIST)]} { write_verilog $::env(NETLIST) }
