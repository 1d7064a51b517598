# Oskaloosa-LMH engine: synthesis and layout of the lane partition and the top

include tools/tools.mk

PROJECT_DIR := $(CURDIR)
BUILD ?= build
THREADS ?= 6
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
PYTHON ?= python3

# Cells that no stage may use: the platform's own list, and DFFHQx4, which has no scan twin.
# Repair after synthesis adds no SLVT, which holds the SLVT share to what synthesis chose.
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_* *_ASAP7_75t_SL
# The top has 0.3% SLVT after synthesis against a bar of 32%, and its band paths are long, so its
# repair may use SLVT.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_*

.PHONY: all test test-scripts signoff-design lane-synth lane-floorplan lane-place lane-check lane-equiv \
        lane-early lane-image lane-views lane-congestion lane-cts lane-grt lane-route lane-final lane-gds lane-final-check \
        lane-columns lane-ir-estimate test-clock-check lane-signoff top-synth top-base top-floorplan top-place top-early top-image \
        top-check upf-check ir-maps top-ir-split top-image-routed top-congestion top-bumps top-cts top-grt top-route top-final top-gds top-signoff \
        lane-spef top-spef top-lef lane-model-check handoff signoff clean-lane clean-top FORCE
all: lane-place top-place

# Lane partition

LANE = $(BUILD)/lane
LANE_DESIGN ?= designs/lmh_lane.json
LANE_SIGNOFF ?= signoff/lmh_lane.toml
LANE_SDC = constraints/lmh_lane_func.sdc
LANE_RESULTS = $(LANE)/orfs/results/asap7/lmh_lane/base
LANE_ORFS = $(MAKE) --no-print-directory -C $(LANE)/orfs -f $(FLOW_HOME)/Makefile \
            DESIGN_CONFIG=$(PROJECT_DIR)/flow/lane/config.mk PROJECT_DIR=$(PROJECT_DIR) \
            OUTLINE=$(abspath $(LANE)/outline.mk) \
            OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'

$(LANE)/synth/files.f: $(LANE_DESIGN) FORCE
	@mkdir -p $(@D)
	$(PYTHON) scripts/design_files.py $(LANE_DESIGN) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LANE)/stamps/synth: $(LANE)/synth/files.f FORCE
	$(PYTHON) scripts/stamp.py $@ $$(cat $(LANE)/synth/files.f) $(LANE_SDC) tools/synth.tcl

$(LANE)/synth/lmh_lane.v: $(LANE)/stamps/synth
	$(SYNTHESIZE) lmh_lane $(LANE)/synth/files.f $(LANE_SDC) $(LANE)/synth $(THREADS) > $(LANE)/synth/synth.log 2>&1 \
	  || { tail -20 $(LANE)/synth/synth.log; exit 1; }

lane-synth: $(LANE)/synth/lmh_lane.v

$(LANE)/outline.mk: $(LANE)/synth/lmh_lane.v flow/lane/outline.tcl
	NETLIST=$< OUTLINE=$@ PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT) flow/lane/outline.tcl > $(LANE)/outline.log 2>&1 \
	  || { tail -5 $(LANE)/outline.log; rm -f $@; exit 1; }
	@grep Outline: $(LANE)/outline.log

$(LANE)/stamps/floorplan: $(LANE)/outline.mk FORCE
	$(PYTHON) scripts/stamp.py $@ $(LANE)/outline.mk $(LANE_SDC) flow/lane/config.mk flow/lane/pins.tcl flow/lane/macros.tcl \
	  flow/lane/pdn.tcl flow/scan/swap.tcl flow/check_grid.tcl -- $(DONT_USE)

$(LANE_RESULTS)/2_floorplan.odb: $(LANE)/synth/lmh_lane.v $(LANE)/stamps/floorplan
	@mkdir -p $(LANE_RESULTS)
	cp $(LANE)/synth/lmh_lane.v $(LANE_RESULTS)/1_2_yosys.v
	cp $(LANE_SDC) $(LANE_RESULTS)/1_2_yosys.sdc
	$(LANE_ORFS) do-1_synth do-floorplan
	ODB=$@ DEF=$(@:.odb=.def) $(LAYOUT) flow/write_def.tcl

lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb

$(LANE)/stamps/place: FORCE
	$(PYTHON) scripts/stamp.py $@ flow/lane/config.mk flow/scan/stitch.tcl flow/lane/resize_post.tcl flow/repair_place.tcl flow/report_place.tcl \
	  flow/check_grid.tcl

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/2_floorplan.odb $(LANE)/stamps/place
	$(LANE_ORFS) do-place
	ODB=$@ DEF=$(@:.odb=.def) NETLIST=$(@:.odb=.v) $(LAYOUT) flow/write_def.tcl
	$(PYTHON) tools/check_log.py $(LANE)/synth/synth.log $(LANE)/orfs/logs/asap7/lmh_lane/base/*.log

lane-place: $(LANE_RESULTS)/3_place.odb

# The placed netlist against the RTL, in functional mode
$(LANE)/equiv/proved: $(LANE_RESULTS)/3_place.odb
	$(PROVE) --top lmh_lane --files $(LANE)/synth/files.f --netlist $(LANE_RESULTS)/3_place.v \
	  --stages $(LANE)/synth/stages --work $(LANE)/equiv --clock clk --threads $(THREADS)
	touch $@

lane-equiv: $(LANE)/equiv/proved

LANE_LEFS = $(foreach flavour,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
            $(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lef/fakeram_32x46.lef

lane-check: $(LANE_RESULTS)/3_place.odb
	$(PYTHON) scripts/check_floorplan.py --def $(LANE_RESULTS)/3_place.def --netlist $(LANE)/synth/lmh_lane.v \
	  --config flow/lane/config.mk $(addprefix --lef ,$(LANE_LEFS))

lane-congestion: $(LANE_RESULTS)/3_place.odb
	ODB=$< PLATFORM_DIR=$(PLATFORM_DIR) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M6 REPORT=$(LANE)/congestion.rpt \
	  $(LAYOUT) flow/congestion.tcl > $(LANE)/congestion.log 2>&1 || { tail -5 $(LANE)/congestion.log; exit 1; }
	grep -h "overflow\|capacity" $(LANE)/congestion.log || true

lane-early: $(LANE_RESULTS)/3_place.odb
	signoff run $(LANE_SIGNOFF) --early $(LANE_RESULTS)/3_place.def

lane-image: $(LANE_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(LANE_RESULTS)/3_place.def IMAGE=$(LANE)/lmh_lane_placed.png RESOLUTION=0.25 \
	  PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit flow/image.tcl

# Lane clock tree, with setup and hold repaired at both corners
$(LANE)/stamps/cts: FORCE
	$(PYTHON) scripts/stamp.py $@ flow/lane/config.mk flow/lane/cts_pre.tcl flow/lane/cts_post.tcl $(LANE_SDC)

$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb $(LANE)/stamps/cts
	$(LANE_ORFS) do-cts
	ODB=$@ DEF=$(@:.odb=.def) $(LAYOUT) flow/write_def.tcl

lane-cts: $(LANE_RESULTS)/4_cts.odb

# Global route, with setup and hold repaired on its parasitics; it stops on overflow or far-off timing
$(LANE)/stamps/grt: FORCE
	$(PYTHON) scripts/stamp.py $@ flow/lane/config.mk flow/lane/grt_post.tcl

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/4_cts.odb $(LANE)/stamps/grt
	$(LANE_ORFS) do-5_1_grt
	ODB=$@ DEF=$(@:.odb=.def) $(LAYOUT) flow/write_def.tcl

lane-grt: $(LANE_RESULTS)/5_1_grt.odb

# Detailed route and filler cells, then the final database with its extracted parasitics
$(LANE)/stamps/route: FORCE
	$(PYTHON) scripts/stamp.py $@ flow/lane/config.mk

$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/5_1_grt.odb $(LANE)/stamps/route
	$(LANE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

lane-route: $(LANE_RESULTS)/5_route.odb

$(LANE)/stamps/final: FORCE
	$(PYTHON) scripts/stamp.py $@ flow/lane/config.mk flow/lane/final_post.tcl

$(LANE_RESULTS)/6_final.odb: $(LANE_RESULTS)/5_route.odb $(LANE)/stamps/final
	$(LANE_ORFS) do-finish
	$(PYTHON) tools/check_log.py $(LANE)/orfs/logs/asap7/lmh_lane/base/[456]_*.log

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/6_final.odb
	$(LANE_ORFS) do-gds

LANE_FINAL = $(LANE)/final

$(LANE_FINAL)/lmh_lane.def: $(LANE_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $(LANE_RESULTS)/6_final.def $@
	cp $(LANE_RESULTS)/6_final.v $(LANE_FINAL)/lmh_lane.v
	cp $(LANE_RESULTS)/6_final.spef $(LANE_FINAL)/lmh_lane.spef
	cp $(LANE_RESULTS)/6_final.sdc $(LANE_FINAL)/lmh_lane.sdc

$(LANE_FINAL)/lmh_lane.gds: $(LANE_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

lane-final: $(LANE_FINAL)/lmh_lane.def
lane-gds: $(LANE_FINAL)/lmh_lane.gds

# Our own checks on the routed lane: floorplan rules, SLVT share and utilization at synthesis, and the
# clock tree's insertion delay and skew at SS and FF with each SRAM clocked no later than its drivers
lane-final-check: $(LANE_FINAL)/lmh_lane.def
	$(PYTHON) scripts/check_floorplan.py --def $(LANE_FINAL)/lmh_lane.def --netlist $(LANE)/synth/lmh_lane.v \
	  --config flow/lane/config.mk $(addprefix --lef ,$(LANE_LEFS))
	for corner in SS FF; do \
	  PLATFORM_DIR=$(PLATFORM_DIR) CORNER=$$corner DEF=$(LANE_FINAL)/lmh_lane.def SPEF=$(LANE_FINAL)/lmh_lane.spef \
	    SDC=$(LANE_SDC) REPORT=$(LANE_FINAL)/clock_tree_$$corner.rpt \
	    openroad -no_init -exit scripts/clock_tree.tcl > $(LANE_FINAL)/clock_tree_$$corner.log 2>&1; \
	  cat $(LANE_FINAL)/clock_tree_$$corner.rpt || exit 1; \
	  grep -q "^clock_tree $$corner: PASS" $(LANE_FINAL)/clock_tree_$$corner.rpt || exit 1; \
	done

# M6 tracks that the routed wires use over each SRAM column
lane-columns: $(LANE_FINAL)/lmh_lane.def
	$(PYTHON) scripts/column_tracks.py --def $< --lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
	  --lef $(PLATFORM_DIR)/lef/fakeram_32x46.lef

# Static drop estimate of the routed lane while the sign-off command has no workload for its power:
# a 20% toggle rate on every net, and the SRAM power of the locked limits added to the SRAMs
SRAM_MW = $(shell $(PYTHON) -c 'import tomllib; power = tomllib.load(open("signoff/lmh_lane.limits.toml", "rb"))["power"]; \
            print(" ".join(f"{name} {value}" for name, value in power["macro_mw"].items()))')

lane-ir-estimate: $(LANE_RESULTS)/6_final.odb
	@mkdir -p $(LANE)/ir
	PLATFORM_DIR=$(PLATFORM_DIR) ODB=$< SPEF=$(LANE_RESULTS)/6_final.spef SDC=$(LANE_SDC) TOGGLE_RATE=0.2 \
	  SRAM_MW="$(SRAM_MW)" OUT_DIR=$(LANE)/ir \
	  $(LAYOUT) tools/ir_estimate.tcl > $(LANE)/ir/estimate.log 2>&1 || { tail -5 $(LANE)/ir/estimate.log; exit 1; }
	grep -h "mW\|^Net\|Worstcase IR\|Percentage" $(LANE)/ir/estimate.log

# The clock check must fail on the placed lane, which has no tree yet
test-clock-check: $(LANE_RESULTS)/3_place.odb
	! PLATFORM_DIR=$(PLATFORM_DIR) CORNER=FF DEF=$(LANE_RESULTS)/3_place.def SDC=$(LANE_SDC) \
	  REPORT=$(LANE)/clock_tree_placed.rpt openroad -no_init -exit scripts/clock_tree.tcl > $(LANE)/clock_tree_placed.log 2>&1
	grep -q "has no clock through a built tree" $(LANE)/clock_tree_placed.rpt

# The whole sign-off run of the lane, in its own folder
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_ARGS ?=
LANE_SIGNOFF_OUT ?= $(BUILD)/signoff/lmh_lane
lane-signoff: $(LANE_FINAL)/lmh_lane.def $(LANE_FINAL)/lmh_lane.gds
	signoff run $(LANE_SIGNOFF) -j $(THREADS) --out $(LANE_SIGNOFF_OUT) $(SIGNOFF_ARGS)

# Lane views for the top: LEF and one Liberty a corner, each from its own session

LANE_VIEWS = $(LANE)/views

$(LANE_VIEWS)/lmh_lane_views.sdc: $(LANE_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(LANE_VIEWS)/lmh_lane_SS.lib: $(LANE_RESULTS)/6_final.odb $(LANE_VIEWS)/lmh_lane_views.sdc flow/lane/abstract.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=SS ODB=$< SPEF=$(LANE_RESULTS)/6_final.spef \
	  VIEW_SDC=$(LANE_VIEWS)/lmh_lane_views.sdc VIEW_LIB=$@ VIEW_LEF=$(LANE_VIEWS)/lmh_lane.lef \
	  $(LAYOUT) flow/lane/abstract.tcl > $(LANE_VIEWS)/SS.log 2>&1 || { tail -5 $(LANE_VIEWS)/SS.log; exit 1; }

$(LANE_VIEWS)/lmh_lane_%.lib: $(LANE_RESULTS)/6_final.odb $(LANE_VIEWS)/lmh_lane_views.sdc flow/lane/abstract.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$* ODB=$< SPEF=$(LANE_RESULTS)/6_final.spef \
	  VIEW_SDC=$(LANE_VIEWS)/lmh_lane_views.sdc VIEW_LIB=$@ \
	  $(LAYOUT) flow/lane/abstract.tcl > $(LANE_VIEWS)/$*.log 2>&1 || { tail -5 $(LANE_VIEWS)/$*.log; exit 1; }

$(LANE_VIEWS)/lmh_lane.lef: $(LANE_VIEWS)/lmh_lane_SS.lib

lane-views: $(LANE_VIEWS)/lmh_lane.lef $(LANE_VIEWS)/lmh_lane_SS.lib $(LANE_VIEWS)/lmh_lane_TT.lib $(LANE_VIEWS)/lmh_lane_FF.lib

# Top

TOP = $(BUILD)/top
TOP_DESIGN ?= designs/lmh_top.json
TOP_SIGNOFF ?= signoff/lmh_top.toml
TOP_SDC = constraints/lmh_top_func.sdc
TOP_RESULTS = $(TOP)/orfs/results/asap7/lmh_top/base
TOP_ORFS = $(MAKE) --no-print-directory -C $(TOP)/orfs -f $(FLOW_HOME)/Makefile \
           DESIGN_CONFIG=$(PROJECT_DIR)/flow/top/config.mk PROJECT_DIR=$(PROJECT_DIR) \
           OUTLINE=$(abspath $(TOP)/outline.mk) LANE_VIEWS=$(abspath $(LANE_VIEWS)) LANE_GDS=$(abspath $(LANE_FINAL)/lmh_lane.gds) \
           OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(TOP_DONT_USE)' \
           TOOL_SETTINGS_TCL=$(LAYOUT_SETTINGS) TOOL_ROUTED_REPAIR_TCL=$(ROUTED_REPAIR) TOOL_ROUTED_EDITS_TCL=$(ROUTED_EDITS)

$(TOP)/synth/files.f: $(TOP_DESIGN) FORCE
	@mkdir -p $(@D)
	$(PYTHON) scripts/design_files.py $(TOP_DESIGN) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The top's own arithmetic (ln and adders in the result unit) and the band's long wires fell about
# 100 ps short after placement when synthesis stopped at its own estimate, so the top is built with margin.
TOP_SYNTH_MARGIN_PS = 120

$(TOP)/stamps/synth: $(TOP)/synth/files.f FORCE
	$(PYTHON) scripts/stamp.py $@ $$(cat $(TOP)/synth/files.f) $(TOP_SDC) tools/synth.tcl -- margin=$(TOP_SYNTH_MARGIN_PS)

$(TOP)/synth/lmh_top.v: $(TOP)/stamps/synth $(LANE_VIEWS)/lmh_lane_SS.lib
	SYNTH_MARGIN_PS=$(TOP_SYNTH_MARGIN_PS) $(SYNTHESIZE) lmh_top $(TOP)/synth/files.f $(TOP_SDC) $(TOP)/synth $(THREADS) lmh_lane $(LANE_VIEWS)/lmh_lane_SS.lib \
	  > $(TOP)/synth/synth.log 2>&1 || { tail -20 $(TOP)/synth/synth.log; exit 1; }

top-synth: $(TOP)/synth/lmh_top.v

$(TOP)/outline.mk: $(LANE_VIEWS)/lmh_lane.lef flow/top/outline.tcl
	@mkdir -p $(@D)
	LANE_LEF=$< OUTLINE=$@ PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT) flow/top/outline.tcl > $(TOP)/outline.log 2>&1 \
	  || { tail -5 $(TOP)/outline.log; rm -f $@; exit 1; }
	@grep Outline: $(TOP)/outline.log

# Base of the layout (flow/top/base/README.rst): the top synthesized with four modules as release 1.2
# has them, whose layout the final stage's ECO then changes to the current RTL
# (flow/top/eco_function.tcl). Sign-off proves the result against the synthesis above and against the
# RTL.
TOP_BASE = $(TOP)/base
TOP_BASE_MODULES = lmh_top lmh_power_seq lmh_weight_spine lmh_ahb_regs
TOP_BASE_NETLIST = $(TOP_BASE)/lmh_top.v

$(TOP_BASE)/files.f: $(TOP)/synth/files.f FORCE
	@mkdir -p $(@D)
	sed $(foreach module,$(TOP_BASE_MODULES),-e 's|^rtl/$(module).sv$$|flow/top/base/$(module).sv|') $< > $@.new
	@for module in $(TOP_BASE_MODULES); do grep -qx "flow/top/base/$$module.sv" $@.new || { echo "top base: no rtl/$$module.sv in $<"; rm $@.new; exit 1; }; done
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP)/stamps/base: $(TOP_BASE)/files.f FORCE
	$(PYTHON) scripts/stamp.py $@ $$(cat $(TOP_BASE)/files.f) $(TOP_SDC) tools/synth.tcl -- margin=$(TOP_SYNTH_MARGIN_PS)

$(TOP_BASE_NETLIST): $(TOP)/stamps/base $(LANE_VIEWS)/lmh_lane_SS.lib
	SYNTH_MARGIN_PS=$(TOP_SYNTH_MARGIN_PS) $(SYNTHESIZE) lmh_top $(TOP_BASE)/files.f $(TOP_SDC) $(TOP_BASE) $(THREADS) lmh_lane $(LANE_VIEWS)/lmh_lane_SS.lib \
	  > $(TOP_BASE)/synth.log 2>&1 || { tail -20 $(TOP_BASE)/synth.log; exit 1; }

top-base: $(TOP_BASE_NETLIST)

$(TOP)/stamps/floorplan: $(TOP)/outline.mk FORCE
	$(PYTHON) scripts/stamp.py $@ $(TOP)/outline.mk $(TOP_SDC) flow/top/config.mk flow/top/pins.tcl flow/top/macros.tcl \
	  flow/top/pdn.tcl flow/scan/swap.tcl flow/check_grid.tcl $(LANE_VIEWS)/lmh_lane.lef $(LANE_VIEWS)/lmh_lane_SS.lib -- $(TOP_DONT_USE)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_BASE_NETLIST) $(TOP)/stamps/floorplan $(LANE_VIEWS)/lmh_lane_FF.lib $(LANE_VIEWS)/lmh_lane_TT.lib
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP_BASE_NETLIST) $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan
	ODB=$@ DEF=$(@:.odb=.def) $(LAYOUT) flow/write_def.tcl

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP)/stamps/place: FORCE
	$(PYTHON) scripts/stamp.py $@ flow/top/config.mk flow/top/optimize.tcl flow/top/clamps.tcl flow/scan/stitch.tcl flow/repair_place.tcl flow/report_place.tcl \
	  flow/check_grid.tcl $(LAYOUT_SETTINGS)

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP)/stamps/place
	$(TOP_ORFS) do-place
	ODB=$@ DEF=$(@:.odb=.def) NETLIST=$(@:.odb=.v) $(LAYOUT) flow/write_def.tcl
	$(PYTHON) tools/check_log.py $(TOP_BASE)/synth.log $(TOP)/orfs/logs/asap7/lmh_top/base/*.log

top-place: $(TOP_RESULTS)/3_place.odb

# Top clock tree, with setup and hold repaired at both corners
$(TOP)/stamps/cts: FORCE
	$(PYTHON) scripts/stamp.py $@ flow/top/config.mk flow/top/cts_pre.tcl flow/top/cts_post.tcl flow/top/lane_clock.tcl flow/top/loader_clock.tcl flow/top/slack.tcl flow/top/modes.tcl constraints/lmh_top_*.sdc

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP)/stamps/cts
	$(TOP_ORFS) do-cts
	ODB=$@ DEF=$(@:.odb=.def) $(LAYOUT) flow/write_def.tcl

top-cts: $(TOP_RESULTS)/4_cts.odb

# Global route, with setup and hold repaired on its parasitics; it stops on overflow or far-off timing
$(TOP)/stamps/grt: FORCE
	$(PYTHON) scripts/stamp.py $@ flow/top/config.mk flow/top/grt_post.tcl flow/top/slack.tcl flow/top/modes.tcl

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP)/stamps/grt
	$(TOP_ORFS) do-5_1_grt
	ODB=$@ DEF=$(@:.odb=.def) $(LAYOUT) flow/write_def.tcl

top-grt: $(TOP_RESULTS)/5_1_grt.odb

# Detailed route and filler cells
$(TOP)/stamps/route: FORCE
	$(PYTHON) scripts/stamp.py $@ flow/top/config.mk

# The routed DEF is the start of sign-off's frozen table: what the final stage's ECO changed
$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP)/stamps/route
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	ODB=$@ DEF=$(@:.odb=.def) $(LAYOUT) flow/write_def.tcl

top-route: $(TOP_RESULTS)/5_route.odb

# Final database, with its extracted parasitics and timing at both corners
$(TOP)/stamps/final: FORCE
	$(PYTHON) scripts/stamp.py $@ flow/top/config.mk flow/top/eco.tcl flow/top/eco_function.tcl flow/top/eco_clocks.tcl flow/top/corner_budgets.tcl flow/top/final_post.tcl \
	  flow/top/slack.tcl flow/top/modes.tcl $(ROUTED_REPAIR) $(ROUTED_EDITS)

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(TOP)/stamps/final
	$(TOP_ORFS) do-finish
	$(PYTHON) tools/check_log.py $(TOP)/orfs/logs/asap7/lmh_top/base/[456]_*.log

TOP_FINAL = $(TOP)/final

$(TOP_FINAL)/lmh_top.def: $(TOP_RESULTS)/6_final.odb
	@mkdir -p $(@D)
	cp $(TOP_RESULTS)/6_final.def $@
	cp $(TOP_RESULTS)/6_final.v $(TOP_FINAL)/lmh_top.v
	cp $(TOP_RESULTS)/6_final.spef $(TOP_FINAL)/lmh_top.spef
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_FINAL)/lmh_top.sdc

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(LANE_FINAL)/lmh_lane.gds
	$(TOP_ORFS) do-gds

$(TOP_FINAL)/lmh_top.gds: $(TOP_RESULTS)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

top-final: $(TOP_FINAL)/lmh_top.def
top-gds: $(TOP_FINAL)/lmh_top.gds

# The whole sign-off run of the top, after the lane's, in its own folder
TOP_SIGNOFF_OUT ?= $(BUILD)/signoff/lmh_top
# It runs beside the project's checks in make signoff, so it takes fewer cores than the machine has
TOP_SIGNOFF_JOBS ?= 8
# Sign-off's equivalence reads the synthesis of the RTL, which the layout no longer starts from
top-signoff: $(TOP_FINAL)/lmh_top.def $(TOP_FINAL)/lmh_top.gds $(TOP)/synth/lmh_top.v
	signoff run $(TOP_SIGNOFF) -j $(TOP_SIGNOFF_JOBS) --out $(TOP_SIGNOFF_OUT) $(SIGNOFF_ARGS)

top-congestion: $(TOP_RESULTS)/3_place.odb
	ODB=$< PLATFORM_DIR=$(PLATFORM_DIR) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 REPORT=$(TOP)/congestion.rpt \
	  $(LAYOUT) flow/congestion.tcl > $(TOP)/congestion.log 2>&1 || { tail -5 $(TOP)/congestion.log; exit 1; }
	grep -h "overflow\|capacity" $(TOP)/congestion.log || true

# Bump positions for the sign-off power sources
top-bumps: $(TOP_RESULTS)/3_place.odb
	{ echo "# Generated by scripts/bump_sources.py from the placed top (make top-bumps): the bumps as power sources"; \
	  echo "[power]"; \
	  $(PYTHON) scripts/bump_sources.py --def $(TOP_RESULTS)/3_place.def --lane-lef $(LANE_VIEWS)/lmh_lane.lef; } > $(TOP)/bump_sources.toml
	cmp $(TOP)/bump_sources.toml signoff/lmh_top_bumps.toml || cp $(TOP)/bump_sources.toml signoff/lmh_top_bumps.toml

# Static drop of VDD_LANE and VSS fed at the bumps, on the floorplan's grid, with each lane at its own
# run's power; a second pass takes the lane pins' resistance out, which leaves the top's own straps. The
# layout tool's solver loads a lane differently from sign-off's (0.85% against 1.21% on the same grid),
# so this runs in OpenROAD as sign-off does.
IR_SPLIT = $(TOP)/ir_split
LANE_MW ?= 51.45664862256162
KIT_RESISTANCE = M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 \
                 M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401

top-ir-split: $(TOP_RESULTS)/2_floorplan.odb
	@mkdir -p $(IR_SPLIT)
	for net in VDD_LANE VSS; do \
	  sed -n "s/^sources\.$$net = //p" signoff/lmh_top_bumps.toml | grep -o '"M9", [0-9.]*, [0-9.]*' | cut -d, -f2,3 | tr -d , \
	    > $(IR_SPLIT)/$$net.sources; \
	  test -s $(IR_SPLIT)/$$net.sources || { echo "no $$net sources"; exit 1; }; \
	  for short in none M7; do \
	    DEF=$(TOP_RESULTS)/2_floorplan.def LEFS="$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(addprefix $(PLATFORM_DIR)/lef/asap7sc7p5t_28_,R_1x_220121a.lef L_1x_220121a.lef SL_1x_220121a.lef) $(LANE_VIEWS)/lmh_lane.lef" \
	      NET=$$net SOURCES=$(IR_SPLIT)/$$net.sources LANE_MW=$(LANE_MW) OHMS="$(KIT_RESISTANCE)" \
	      SHORT="$$(test $$short = none || echo $$short)" OUT=$(IR_SPLIT)/$$net.$$short.csv \
	      openroad -no_init -no_splash -threads 2 -exit scripts/ir_split.tcl > $(IR_SPLIT)/$$net.$$short.log 2>&1 \
	      || { tail -5 $(IR_SPLIT)/$$net.$$short.log; exit 1; }; \
	    echo "$$net, lane pins $$( test $$short = none && echo as drawn || echo shorted): $$(grep -h 'Percentage drop' $(IR_SPLIT)/$$net.$$short.log)"; \
	  done; \
	done

top-early: $(TOP)/synth/lmh_top.v lane-views
	signoff run $(TOP_SIGNOFF) --early $(TOP)/synth/lmh_top.v

top-image: $(TOP_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_RESULTS)/3_place.def IMAGE=$(TOP)/lmh_top_placed.png RESOLUTION=0.5 \
	  EXTRA_LEFS=$(LANE_VIEWS)/lmh_lane.lef PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit flow/image.tcl

# The routed top's west end: the loader, lane 0 and the start of the band
top-image-routed: $(TOP_FINAL)/lmh_top.def
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(TOP)/lmh_top_west_routed.png RESOLUTION=0.4 AREA="0 0 440 150" \
	  HIDE_LAYERS="M8 M9 V7 V8" \
	  EXTRA_LEFS=$(LANE_VIEWS)/lmh_lane.lef PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(TOP)/lmh_top_routed.png RESOLUTION=1.2 HIDE_LAYERS="M8 M9 V7 V8" \
	  EXTRA_LEFS=$(LANE_VIEWS)/lmh_lane.lef PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit flow/image.tcl
	QT_QPA_PLATFORM=offscreen DEF=$< IMAGE=$(TOP)/lmh_top_west_grid.png RESOLUTION=0.25 AREA="0 0 250 150" \
	  HIDE_LAYERS="M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 V6" \
	  EXTRA_LEFS=$(LANE_VIEWS)/lmh_lane.lef PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit flow/image.tcl

# Cells of a built level by kind at each stage, from synthesis to the final database. The targets read
# the build as it stands and rebuild nothing. Stages that keep only a database get a DEF in CELL_GROWTH.
.PHONY: lane-cell-growth top-cell-growth
CELL_GROWTH ?= $(BUILD)/growth
GROWTH_ODB_STAGES = 3_1_place_gp_skip_io 3_3_place_gp 5_2_route

# $(call cell_growth,LEVEL,RESULTS,SYNTHESIS NETLIST,OPTIONS) writes $(CELL_GROWTH)/LEVEL/cells.rpt
define cell_growth
	@mkdir -p $(CELL_GROWTH)/$(1)
	for stage in $(GROWTH_ODB_STAGES); do \
	  ODB=$(2)/$$stage.odb DEF=$(CELL_GROWTH)/$(1)/$$stage.def $(LAYOUT) flow/write_def.tcl \
	    > $(CELL_GROWTH)/$(1)/$$stage.log 2>&1 || { tail -5 $(CELL_GROWTH)/$(1)/$$stage.log; exit 1; }; \
	done
	$(PYTHON) scripts/cell_growth.py --synthesis $(3) $(4) \
	  floorplan=$(2)/2_floorplan.def stitched=$(CELL_GROWTH)/$(1)/3_1_place_gp_skip_io.def \
	  global-place=$(CELL_GROWTH)/$(1)/3_3_place_gp.def placed=$(2)/3_place.def clock-tree=$(2)/4_cts.def \
	  global-route=$(2)/5_1_grt.def routed=$(CELL_GROWTH)/$(1)/5_2_route.def final=$(2)/6_final.def \
	  > $(CELL_GROWTH)/$(1)/cells.rpt
	cat $(CELL_GROWTH)/$(1)/cells.rpt
endef

lane-cell-growth:
	$(call cell_growth,lane,$(LANE_RESULTS),$(LANE)/synth/lmh_lane.v,--ports 'hs_in_*' --ports 'wt_*' --ports '*' \
	  --where hold --where repair)

top-cell-growth:
	$(call cell_growth,top,$(TOP_RESULTS),$(TOP_BASE_NETLIST),--ports 'hs_tdata*' --ports 'w_data*' --ports '*' \
	  --where hold --where repair --where port)

# Flat timing of the top with its eight lanes, on the final netlists and parasitics of both levels. Each
# mode is timed at SS and FF in a session of its own, and any setup or hold miss or missing report fails.
.PHONY: flat-timing test-flat-timing
FLAT = $(BUILD)/flat
FLAT_TOP_NETLIST ?= $(TOP_RESULTS)/6_final.v
FLAT_TOP_SPEF ?= $(TOP_RESULTS)/6_final.spef
FLAT_LANE_NETLIST ?= $(LANE_FINAL)/lmh_lane.v
FLAT_LANE_SPEF ?= $(LANE_FINAL)/lmh_lane.spef
FLAT_MODES ?= func shift lanes_off
FLAT_CORNERS ?= SS FF
# Layout runs share the machine, so a session takes four threads at most
FLAT_THREADS ?= 4

# $(call flat_session,MODE,CORNER,SDC,NAME) writes $(FLAT)/NAME.rpt and NAME.log
flat_session = PLATFORM_DIR=$(PLATFORM_DIR) MODE=$(1) CORNER=$(2) SDC=$(3) \
  TOP_NETLIST=$(FLAT_TOP_NETLIST) TOP_SPEF=$(FLAT_TOP_SPEF) LANE_NETLIST=$(FLAT_LANE_NETLIST) LANE_SPEF=$(FLAT_LANE_SPEF) \
  REPORT=$(FLAT)/$(4).rpt $(LAYOUT) scripts/flat_timing.tcl > $(FLAT)/$(4).log 2>&1

flat-timing test-flat-timing: override THREADS = $(FLAT_THREADS)

flat-timing:
	@mkdir -p $(FLAT)
	@failed=; \
	for mode in $(FLAT_MODES); do for corner in $(FLAT_CORNERS); do \
	  rm -f $(FLAT)/$${mode}_$$corner.rpt; passed=1; \
	  $(call flat_session,$$mode,$$corner,constraints/lmh_top_$$mode.sdc,$${mode}_$$corner) || passed=; \
	  grep -h "^flat $$mode $$corner:" $(FLAT)/$${mode}_$$corner.rpt 2>/dev/null || { \
	    echo "flat $$mode $$corner: no report"; tail -3 $(FLAT)/$${mode}_$$corner.log; passed=; }; \
	  [ -n "$$passed" ] || failed="$$failed $${mode}_$$corner"; \
	done; done; \
	if [ -n "$$failed" ]; then echo "Flat timing failed:$$failed (reports in $(FLAT))"; exit 1; fi

# The check must fail on the functional constraints with the core clock period cut. FF is the default
# corner because functional setup there has the most room.
FLAT_CUT_PERIOD ?= 600
FLAT_CUT_CORNER ?= FF

test-flat-timing:
	@mkdir -p $(FLAT)
	rm -f $(FLAT)/func_cut_$(FLAT_CUT_CORNER).rpt
	sed 's/^create_clock -name core_clk -period 833 /create_clock -name core_clk -period $(FLAT_CUT_PERIOD) /' \
	  constraints/lmh_top_func.sdc > $(FLAT)/lmh_top_func_cut.sdc
	grep -q "^create_clock -name core_clk -period $(FLAT_CUT_PERIOD) " $(FLAT)/lmh_top_func_cut.sdc
	! $(call flat_session,func_cut,$(FLAT_CUT_CORNER),$(FLAT)/lmh_top_func_cut.sdc,func_cut_$(FLAT_CUT_CORNER))
	grep "^flat func_cut $(FLAT_CUT_CORNER): setup WNS -" $(FLAT)/func_cut_$(FLAT_CUT_CORNER).rpt

# What CI runs

test: test-scripts signoff-design lane-place lane-check lane-equiv lane-early test-clock-check top-early

test-scripts:
	$(PYTHON) scripts/test_check_floorplan.py
	$(PYTHON) scripts/test_check_top.py
	$(PYTHON) scripts/test_cell_growth.py
	$(PYTHON) scripts/test_ir_map.py

# Mutant runs are many short simulations: they take more cores than the layout stages
SIGNOFF_JOBS ?= 12

signoff-design:
	signoff run $(LANE_SIGNOFF) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/lmh_lane.ci
	signoff run $(TOP_SIGNOFF) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/lmh_top.ci

clean-lane:
	rm -rf $(LANE)

clean-top:
	rm -rf $(TOP)

FORCE:

# Simulation checks: the top's RTL through reset in four states, and scan shift through the layout
# netlists as they stand. Each target also runs broken copies, which must fail.
SIM_CHECKS = $(BUILD)/simchecks
SIM_PLATFORM = --simulator "$(SIMULATE)" --platform $(PLATFORM_DIR)
.PHONY: reset-sim scan-sim power-cycle-sim

reset-sim:
	$(PYTHON) scripts/reset_sim.py $(SIM_PLATFORM) --out $(SIM_CHECKS)/reset
	$(PYTHON) scripts/reset_sim.py $(SIM_PLATFORM) --out $(SIM_CHECKS)/reset --broken

# Four-state power cycle on the final netlists, with power-ups cut short. Two broken copies must fail, one
# with a clamp held open and one with a clamp that opens as soon as pwr_lane_good rises.
POWER_CYCLE = $(PYTHON) scripts/power_cycle_sim.py --simulator "$(SIMULATE_PLAIN)" --platform $(PLATFORM_DIR) \
              --lane $(LANE_FINAL)/lmh_lane.v --top $(TOP_FINAL)/lmh_top.v --out $(SIM_CHECKS)/power_cycle

power-cycle-sim:
	$(POWER_CYCLE)
	$(POWER_CYCLE) --broken open
	$(POWER_CYCLE) --broken early

SCAN_NETLISTS = --lane $(LANE_FINAL)/lmh_lane.v --top $(TOP_FINAL)/lmh_top.v

scan-sim:
	$(PYTHON) scripts/scan_sim.py $(SIM_PLATFORM) $(SCAN_NETLISTS) --out $(SIM_CHECKS)/scan
	for broken in chain request clamp; do \
	  $(PYTHON) scripts/scan_sim.py $(SIM_PLATFORM) $(SCAN_NETLISTS) --out $(SIM_CHECKS)/scan --broken $$broken || exit 1; \
	done

# Mutants that survive the lane's testbenches, proved equivalent to the RTL, and caught ones that the
# same settings must show different
MUTANT_PROOFS = $(BUILD)/mutants
.PHONY: mutant-proofs

mutant-proofs:
	$(PYTHON) scripts/mutant_proof.py --out $(MUTANT_PROOFS)

# The top's channels, SLVT share and clamp structure on its final layout
KIT_LEFS = $(addprefix --lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_,R_1x_220121a.lef L_1x_220121a.lef SL_1x_220121a.lef)

top-check: $(TOP_FINAL)/lmh_top.def
	$(PYTHON) scripts/check_top.py --def $(TOP_FINAL)/lmh_top.def --netlist $(TOP_FINAL)/lmh_top.v $(KIT_LEFS) \
	  --lef $(LANE_VIEWS)/lmh_lane.lef

# The UPF read against the top's final netlist; a copy that names a ninth lane must fail
UPF_CHECK = PLATFORM_DIR=$(PLATFORM_DIR) LANE_LEF=$(LANE_VIEWS)/lmh_lane.lef LANE_LIB=$(LANE_VIEWS)/lmh_lane_SS.lib \
            NETLIST=$(TOP_FINAL)/lmh_top.v openroad -no_init -exit scripts/check_upf.tcl

upf-check: $(TOP_FINAL)/lmh_top.def
	@mkdir -p $(TOP)/upf
	UPF=power/lmh_top.upf $(UPF_CHECK) > $(TOP)/upf/check.log 2>&1 || { tail -5 $(TOP)/upf/check.log; exit 1; }
	@tail -1 $(TOP)/upf/check.log
	sed 's/u_lane7/u_lane8/g' power/lmh_top.upf > $(TOP)/upf/broken.upf
	! UPF=$(TOP)/upf/broken.upf $(UPF_CHECK) > $(TOP)/upf/broken.log 2>&1
	@grep -m1 ERROR $(TOP)/upf/broken.log; echo "upf-check on the broken copy: failed as it must"

# IR maps of the top's rails, with the lanes' own drop added inside them, and of the lane's rails.
# The captions name each run and the commit it was made on. That defaults to the checkout's, which
# is right just after make signoff, so name the runs' own when drawing older ones.
IR_MAPS = $(BUILD)/ir_maps
IR_TOP_RUN ?= $(TOP_SIGNOFF_OUT)
IR_LANE_RUN ?= $(LANE_SIGNOFF_OUT)
IR_TOP_COMMIT ?= $(shell git rev-parse --short HEAD)
IR_LANE_COMMIT ?= $(IR_TOP_COMMIT)

ir-maps:
	$(PYTHON) scripts/ir_map.py --top-run $(TOP_SIGNOFF_OUT) --top-label '$(IR_TOP_RUN)' --top-commit $(IR_TOP_COMMIT) \
	  --lane-run $(LANE_SIGNOFF_OUT) --lane-label '$(IR_LANE_RUN)' --lane-commit $(IR_LANE_COMMIT) \
	  --top-def $(TOP_FINAL)/lmh_top.def --lane-def $(LANE_FINAL)/lmh_lane.def --lane-lef $(LANE_VIEWS)/lmh_lane.lef \
	  --net VDD --net VDD_LANE --net VSS --volts 0.7 --out $(IR_MAPS)

# Parasitics of each corner, each extracted from a final database in a session of its own. The kit's
# extraction rules hold a single RC model, so the three files of a level come out alike.
RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules
VIEW_CORNERS = SS TT FF

$(LANE)/spef/lmh_lane_%.spef: $(LANE_RESULTS)/6_final.odb flow/extract.tcl
	@mkdir -p $(@D)
	CORNER=$* RCX_RULES=$(RCX_RULES) ODB=$< SPEF=$@ $(LAYOUT) flow/extract.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -5 $(@D)/$*.log; rm -f $@; exit 1; }

$(TOP)/spef/lmh_top_%.spef: $(TOP_RESULTS)/6_final.odb flow/extract.tcl
	@mkdir -p $(@D)
	CORNER=$* RCX_RULES=$(RCX_RULES) ODB=$< SPEF=$@ $(LAYOUT) flow/extract.tcl > $(@D)/$*.log 2>&1 \
	  || { tail -5 $(@D)/$*.log; rm -f $@; exit 1; }

lane-spef: $(foreach corner,$(VIEW_CORNERS),$(LANE)/spef/lmh_lane_$(corner).spef)
top-spef: $(foreach corner,$(VIEW_CORNERS),$(TOP)/spef/lmh_top_$(corner).spef)

# Abstract of the routed top
$(TOP)/abstract/lmh_top.lef: $(TOP_RESULTS)/6_final.odb flow/top/abstract.tcl
	@mkdir -p $(@D)
	ODB=$< LEF=$@ $(LAYOUT) flow/top/abstract.tcl > $(@D)/abstract.log 2>&1 \
	  || { tail -5 $(@D)/abstract.log; rm -f $@; exit 1; }

top-lef: $(TOP)/abstract/lmh_top.lef

# The lane's Liberty of each corner against the routed lane's own timing at that corner, from the hand-off
# netlist and parasitics and the constraints the views are written from. A copy of the SS view with one
# arc moved must fail first.
LANE_MODEL_CHECK = $(PYTHON) scripts/check_lane_model.py --timer "$(LAYOUT)" --platform $(PLATFORM_DIR) \
                   --netlist $(LANE_FINAL)/lmh_lane.v --spef $(LANE)/spef/lmh_lane_%.spef \
                   --sdc $(LANE_VIEWS)/lmh_lane_views.sdc --liberty $(LANE_VIEWS)/lmh_lane_%.lib \
                   --out $(LANE)/model_check

lane-model-check: lane-views lane-spef $(LANE_FINAL)/lmh_lane.def
	$(LANE_MODEL_CHECK) --broken
	$(LANE_MODEL_CHECK)

# Hand-off views of both levels, each folder with a manifest. The lane's model check runs last, so that
# the views are collected even when it fails.
HANDOFF = $(BUILD)/handoff
LANE_HANDOFF = lmh_lane.gds=lane-gds lmh_lane.lef=lane-views lmh_lane.v=lane-final \
               $(foreach corner,$(VIEW_CORNERS),lmh_lane_$(corner).lib=lane-views lmh_lane_$(corner).spef=lane-spef) \
               lmh_lane_func.sdc=handoff lmh_lane_shift.sdc=handoff
TOP_HANDOFF = lmh_top.gds=top-gds lmh_top.lef=top-lef lmh_top.v=top-final \
              $(foreach corner,$(VIEW_CORNERS),lmh_top_$(corner).spef=top-spef) \
              lmh_top_func.sdc=handoff lmh_top_shift.sdc=handoff lmh_top_lanes_off.sdc=handoff lmh_top.upf=handoff
SINGLE_RC = The kit's extraction rules hold a single RC model, so the SS, TT and FF parasitics are one \
            extraction, made once for each corner from the final database.

handoff: lane-views lane-spef top-spef top-lef $(LANE_FINAL)/lmh_lane.def $(LANE_FINAL)/lmh_lane.gds \
         $(TOP_FINAL)/lmh_top.def $(TOP_FINAL)/lmh_top.gds
	rm -rf $(HANDOFF)
	@mkdir -p $(HANDOFF)/lmh_lane $(HANDOFF)/lmh_top
	cp $(LANE_FINAL)/lmh_lane.gds $(LANE_FINAL)/lmh_lane.v $(LANE_VIEWS)/lmh_lane.lef $(LANE_VIEWS)/lmh_lane_*.lib \
	  $(LANE)/spef/lmh_lane_*.spef constraints/lmh_lane_func.sdc constraints/lmh_lane_shift.sdc $(HANDOFF)/lmh_lane/
	cp $(TOP_FINAL)/lmh_top.gds $(TOP_FINAL)/lmh_top.v $(TOP)/abstract/lmh_top.lef $(TOP)/spef/lmh_top_*.spef \
	  constraints/lmh_top_func.sdc constraints/lmh_top_shift.sdc constraints/lmh_top_lanes_off.sdc \
	  power/lmh_top.upf $(HANDOFF)/lmh_top/
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF)/lmh_lane --note "$(SINGLE_RC)" $(LANE_HANDOFF)
	$(PYTHON) scripts/handoff_manifest.py $(HANDOFF)/lmh_top --note "$(SINGLE_RC)" $(TOP_HANDOFF)
	$(LANE_MODEL_CHECK) --broken
	$(LANE_MODEL_CHECK)

# Every level from a clean checkout to GDS, the sign-off command at each level, then the project's own
# checks. Each part runs even when an earlier one fails, and the target fails if any did. Parts that
# share no files run side by side: the lane's sign-off beside the top's layout, and the project's checks
# beside the top's sign-off run. The IR maps read both sign-off runs, so they come last. Each part's
# output goes to its own log in $(SIGNOFF_PARTS), and its last lines to this target's output.
SIGNOFF_PARTS = $(BUILD)/signoff-parts
SIGNOFF_LANE_BUILD = lane-final lane-gds lane-views
SIGNOFF_TOP_BUILD = top-synth top-final top-gds
SIGNOFF_LANE = lane-signoff lane-final-check
SIGNOFF_TOP = top-signoff
SIGNOFF_CHECKS = scan-sim reset-sim flat-timing test-flat-timing power-cycle-sim top-check upf-check mutant-proofs handoff
SIGNOFF_LAST = ir-maps

signoff:
	@rm -rf $(SIGNOFF_PARTS); mkdir -p $(SIGNOFF_PARTS); \
	run() { for target in "$$@"; do \
	  echo "make signoff: $$target started at $$(date -u +%H:%M:%S)"; \
	  if $(MAKE) --no-print-directory $$target > $(SIGNOFF_PARTS)/$$target.log 2>&1; then verdict=passed; \
	  else verdict=FAILED; echo $$target >> $(SIGNOFF_PARTS)/failed; fi; \
	  case $$target in *-signoff) lines=45;; *) lines=6;; esac; \
	  { echo "make signoff: $$target $$verdict at $$(date -u +%H:%M:%S); its last lines:"; \
	    tail -n $$lines $(SIGNOFF_PARTS)/$$target.log | sed 's/^/  /'; } > $(SIGNOFF_PARTS)/$$target.tail; \
	  cat $(SIGNOFF_PARTS)/$$target.tail; \
	done; }; \
	run $(SIGNOFF_LANE_BUILD); \
	run $(SIGNOFF_LANE) & run $(SIGNOFF_TOP_BUILD); wait; \
	run $(SIGNOFF_TOP) & run $(SIGNOFF_CHECKS); wait; \
	run $(SIGNOFF_LAST); \
	if [ -s $(SIGNOFF_PARTS)/failed ]; then echo "make signoff: failed:" $$(cat $(SIGNOFF_PARTS)/failed); exit 1; fi; \
	echo "make signoff: every level and check passed"
