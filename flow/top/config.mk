# Engine top: settings for the flow, by stage

export DESIGN_NAME = lmh_top
export DESIGN_NICKNAME = lmh_top
export PLATFORM = asap7

# Libraries: SS corner, three Vt flavours with LVT first, and the placed lane as a hardened block
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export ADDITIONAL_LEFS = $(LANE_VIEWS)/lmh_lane.lef
export ADDITIONAL_LIBS = $(LANE_VIEWS)/lmh_lane_SS.lib
export SDC_FILE = $(PROJECT_DIR)/constraints/lmh_top_func.sdc

# Floorplan: the outline comes from the lane's size (outline.tcl)
include $(OUTLINE)
export FOOTPRINT_TCL = $(PROJECT_DIR)/flow/top/pins.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan/swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/top/macros.tcl
export MACRO_PLACE_HALO = 1.08 1.08
# Half a channel on each side of a lane, so the channels keep no rows and carry only the lane-to-lane wires
export MACRO_ROWS_HALO_X = 5.0
export MACRO_ROWS_HALO_Y = 1.08
export PDN_TCL = $(PROJECT_DIR)/flow/top/pdn.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/check_grid.tcl

# Placement: the top's own chains, four on the core clock and one on the fabric clock
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_DIR)/flow/scan/stitch.tcl
export SCAN_CHAINS = core_clk:32-35 fabric_clk:36
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/top/optimize.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/repair_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/report_place.tcl

# Routing: signals on M2 to M7, power on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
