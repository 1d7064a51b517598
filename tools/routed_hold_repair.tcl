# Hold repair of the routed top at FF alone, on extracted parasitics: setup at FF has hundreds of ps in
# hand, so only hold is aimed at, with 10 ps of margin, and no limits are repaired at this corner
repair_routed_timing -rounds 2 -hold_margin 10 -skip_design -skip_layers \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
