# Abstract of the routed top for the chip, from its final database
read_db $::env(ODB)
write_abstract_lef -bloat_occupied_layers $::env(LEF)
