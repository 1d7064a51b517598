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

# Timing corners for repair from placement on: SS and FF, with the SRAMs' typical view in both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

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
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/lane/resize_post.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/report_place.tcl

# Clock tree: SRAM clocks held off the tree and hung on it afterwards; the SDC is read again against the
# built tree before setup and hold are repaired, so the flow's own repair after the tree is skipped
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/lane/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/lane/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export LANE_SDC = $(PROJECT_DIR)/constraints/lmh_lane_func.sdc
export HOLD_SLACK_MARGIN = 10

# Routing: signals on M2 to M6, the grid's M7 straps are the supply pins
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/lane/grt_post.tcl

# Filler cells alone: decaps laid after routing can break spacing to the wires
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# Final report: timing on the extracted parasitics at each corner
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/lane/final_post.tcl
