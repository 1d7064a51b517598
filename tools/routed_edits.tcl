# Small edits on the routed top: the layout tool opens an incremental session before them, and after
# them places the new cells, routes the changed nets in detail and extracts

proc begin_routed_edits {} {
  follow_edits
}

proc end_routed_edits {} {
  set result [follow_edits -detailed -extract_args [list -ext_model_file $::env(RCX_RULES)]]
  puts "Routed edits: $result"
  global_route -end_incremental
}
