# Lane partition: settings for the flow, by stage

export DESIGN_NAME = lmh_lane
export DESIGN_NICKNAME = lmh_lane
export PLATFORM = asap7

# Libraries: SS corner, three Vt flavours with LVT first, and the two SRAMs
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_32x46.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_32x46.lib
export SDC_FILE = $(PROJECT_DIR)/constraints/lmh_lane_func.sdc

# Floorplan: the outline comes from the synthesized netlist (outline.tcl)
include $(OUTLINE)
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/lane/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan/swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/lane/macros.tcl
export MACRO_PLACE_HALO = 2.16 2.16
export MACRO_ROWS_HALO_X = 2.16
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(PROJECT_DIR)/flow/lane/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/check_grid.tcl

# Placement: stitch the chains on a first global placement, then place for timing
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan/stitch.tcl
export SCAN_CHAINS = clk:0-3
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/repair_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/report_place.tcl

# Routing: signals on M2 to M6, the grid's M7 straps are the supply pins
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
