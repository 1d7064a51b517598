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

# Timing corners for repair from placement on: SS and FF, each with the lane's view of that corner
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/lmh_lane_SS.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/lmh_lane_FF.lib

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
export SCAN_END_RESET = 1
export PRE_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/top/optimize.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT = 100
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/repair_place.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/report_place.tcl

# Clock tree: the lanes' clock pins are balanced by the insertion delay in their views, and the SDC is read
# again against the built tree before setup and hold are repaired, so the flow's own repair is skipped
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/top/cts_pre.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/top/cts_post.tcl
export SKIP_CTS_REPAIR_TIMING = 1
# Leaves aim at 60 ps of slew at SS, where the default 37.5 ps took the tree to 16 levels and 750 ps; the
# clock pins stay within the 60 ps limit at TT. The tree keeps the RVT buffers of the lane's own tree, so
# that the lanes stay balanced against the top's registers at both corners.
export CTS_ARGS = -max_slew 60
export TOP_SDC = $(PROJECT_DIR)/constraints/lmh_top_func.sdc
export HOLD_SLACK_MARGIN = 10
# The loader's own clock branch stays within 36 ps of the mean at SS and FF (loader_clock.tcl), under
# the 41.65 ps (5% of the period) that sign-off allows registers on port paths
export LOADER_CLOCK_SPREAD_PS = 36
# A lane may be clocked at most 10 ps after the lane west of it, which drives its inputs (lane_clock.tcl)
export LANE_CLOCK_EAST_LEAD_PS = 10

# Routing: signals on M2 to M7, power on M8 and M9
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export PRE_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/top/modes.tcl
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/top/grt_post.tcl

# The lane's own GDS is merged into the top's
export ADDITIONAL_GDS = $(LANE_GDS)

# Filler cells alone, as in the lane
export FILL_CELLS = FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L

# Final report: timing on the extracted parasitics at each corner. The flow's own drop analysis is left
# out, because it feeds every M9 strap and the platform gives M8 and M9 no resistance; the drop is
# measured by sign-off from the bumps.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/top/eco.tcl
export POST_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/top/final_post.tcl
