# Repair of the routed top on extracted parasitics, in every mode that the session holds: a round
# repairs, routes the changed nets again and extracts, and a round that makes timing worse is undone.
# The margins cover the gap between the flow's extraction and sign-off's: up to 12 ps of hold at FF on
# the spine's slices into the lanes (top sign-off 1), and 11 ps of setup at SS on the hidden-state inputs
# (top sign-off 2).
repair_routed_timing -rounds 4 -setup_margin 15 -hold_margin 12 -skip_layers \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
