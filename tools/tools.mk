# Team tools, as the Makefile calls them: gatesyn synthesizes, laypnr places and routes
# (taking OpenROAD's commands and the flow's scripts), eqcheck proves netlists against the RTL.

SYNTHESIZE = gatesyn tools/synth.tcl
LAYOUT_EXE = /usr/local/bin/laypnr
LAYOUT = $(LAYOUT_EXE) -no_init -no_splash -threads $(THREADS) -exit
PROVE = python3 tools/prove.py
SIMULATE = poppy sim --threads $(THREADS) --build-threads $(THREADS) --timescale 1ns/1ps --seed 1

# Settings of the layout tool that the flow's hooks source by name
LAYOUT_SETTINGS = $(PROJECT_DIR)/tools/layout_settings.tcl
ROUTED_REPAIR = $(PROJECT_DIR)/tools/routed_repair.tcl
ROUTED_EDITS = $(PROJECT_DIR)/tools/routed_edits.tcl

# The simulator's plain form: its optimized form stalls on the routed lane in the power-cycle simulation
SIMULATE_PLAIN = POPPY_OPT=0 $(SIMULATE)
