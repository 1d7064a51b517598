# Parasitics of one corner from a final database, in a session of its own

set corner $::env(CORNER)
set rules $::env(RCX_RULES)
foreach input [list $::env(ODB) $rules] {
  if {![file isfile $input]} { error "extract: no file $input" }
}
read_db $::env(ODB)

# The kit's rules hold one RC model, so every corner takes model 0.
define_process_corner -ext_model_index 0 $corner
extract_parasitics -ext_model_file $rules
write_spef $::env(SPEF)
