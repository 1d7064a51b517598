# Layout tool settings beyond OpenROAD's commands, sourced by the top's first placement hook

# The repair's noise cures buffer every net that runs over a hardened block, which no limit asks for.
# At the top they added 9,437 buffers after global route (top route 1).
set_signoff_parts -noise_cures 0
