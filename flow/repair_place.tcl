# Setup repair on the global placement, before legalization; hold waits for the clock tree
estimate_parasitics -placement
repair_timing_helper -setup
