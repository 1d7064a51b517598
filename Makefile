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

.PHONY: all test test-scripts signoff-design lane-synth lane-floorplan lane-place lane-check lane-equiv \
        lane-early lane-image lane-views lane-congestion top-synth top-floorplan top-place top-early top-image \
        top-congestion top-bumps clean-lane clean-top FORCE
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
	$(PYTHON) scripts/stamp.py $@ flow/lane/config.mk flow/scan/stitch.tcl flow/repair_place.tcl flow/report_place.tcl \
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

# Lane views for the top: LEF and one Liberty a corner, each from its own session

LANE_VIEWS = $(LANE)/views

$(LANE_VIEWS)/lmh_lane_views.sdc: $(LANE_SDC)
	@mkdir -p $(@D)
	grep -v set_driving_cell $< > $@

$(LANE_VIEWS)/lmh_lane_SS.lib: $(LANE_RESULTS)/3_place.odb $(LANE_VIEWS)/lmh_lane_views.sdc flow/lane/abstract.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=SS ODB=$< VIEW_SDC=$(LANE_VIEWS)/lmh_lane_views.sdc VIEW_LIB=$@ \
	  VIEW_LEF=$(LANE_VIEWS)/lmh_lane.lef $(LAYOUT) flow/lane/abstract.tcl > $(LANE_VIEWS)/SS.log 2>&1 \
	  || { tail -5 $(LANE_VIEWS)/SS.log; exit 1; }

$(LANE_VIEWS)/lmh_lane_%.lib: $(LANE_RESULTS)/3_place.odb $(LANE_VIEWS)/lmh_lane_views.sdc flow/lane/abstract.tcl
	PLATFORM_DIR=$(PLATFORM_DIR) VIEW_CORNER=$* ODB=$< VIEW_SDC=$(LANE_VIEWS)/lmh_lane_views.sdc VIEW_LIB=$@ \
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
           OUTLINE=$(abspath $(TOP)/outline.mk) LANE_VIEWS=$(abspath $(LANE_VIEWS)) \
           OPENROAD_EXE=$(LAYOUT_EXE) NUM_CORES=$(THREADS) DONT_USE_CELLS='$(DONT_USE)'

$(TOP)/synth/files.f: $(TOP_DESIGN) FORCE
	@mkdir -p $(@D)
	$(PYTHON) scripts/design_files.py $(TOP_DESIGN) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP)/stamps/synth: $(TOP)/synth/files.f FORCE
	$(PYTHON) scripts/stamp.py $@ $$(cat $(TOP)/synth/files.f) $(TOP_SDC) tools/synth.tcl

$(TOP)/synth/lmh_top.v: $(TOP)/stamps/synth $(LANE_VIEWS)/lmh_lane_SS.lib
	$(SYNTHESIZE) lmh_top $(TOP)/synth/files.f $(TOP_SDC) $(TOP)/synth $(THREADS) lmh_lane $(LANE_VIEWS)/lmh_lane_SS.lib \
	  > $(TOP)/synth/synth.log 2>&1 || { tail -20 $(TOP)/synth/synth.log; exit 1; }

top-synth: $(TOP)/synth/lmh_top.v

$(TOP)/outline.mk: $(LANE_VIEWS)/lmh_lane.lef flow/top/outline.tcl
	@mkdir -p $(@D)
	LANE_LEF=$< OUTLINE=$@ PLATFORM_DIR=$(PLATFORM_DIR) $(LAYOUT) flow/top/outline.tcl > $(TOP)/outline.log 2>&1 \
	  || { tail -5 $(TOP)/outline.log; rm -f $@; exit 1; }
	@grep Outline: $(TOP)/outline.log

$(TOP)/stamps/floorplan: $(TOP)/outline.mk FORCE
	$(PYTHON) scripts/stamp.py $@ $(TOP)/outline.mk $(TOP_SDC) flow/top/config.mk flow/top/pins.tcl flow/top/macros.tcl \
	  flow/top/pdn.tcl flow/scan/swap.tcl flow/check_grid.tcl $(LANE_VIEWS)/lmh_lane.lef $(LANE_VIEWS)/lmh_lane_SS.lib -- $(DONT_USE)

$(TOP_RESULTS)/2_floorplan.odb: $(TOP)/synth/lmh_top.v $(TOP)/stamps/floorplan
	@mkdir -p $(TOP_RESULTS)
	cp $(TOP)/synth/lmh_top.v $(TOP_RESULTS)/1_2_yosys.v
	cp $(TOP_SDC) $(TOP_RESULTS)/1_2_yosys.sdc
	$(TOP_ORFS) do-1_synth do-floorplan
	ODB=$@ DEF=$(@:.odb=.def) $(LAYOUT) flow/write_def.tcl

top-floorplan: $(TOP_RESULTS)/2_floorplan.odb

$(TOP)/stamps/place: FORCE
	$(PYTHON) scripts/stamp.py $@ flow/top/config.mk flow/top/optimize.tcl flow/scan/stitch.tcl flow/repair_place.tcl flow/report_place.tcl \
	  flow/check_grid.tcl

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP)/stamps/place
	$(TOP_ORFS) do-place
	ODB=$@ DEF=$(@:.odb=.def) NETLIST=$(@:.odb=.v) $(LAYOUT) flow/write_def.tcl
	$(PYTHON) tools/check_log.py $(TOP)/synth/synth.log $(TOP)/orfs/logs/asap7/lmh_top/base/*.log

top-place: $(TOP_RESULTS)/3_place.odb

top-congestion: $(TOP_RESULTS)/3_place.odb
	ODB=$< PLATFORM_DIR=$(PLATFORM_DIR) MIN_ROUTING_LAYER=M2 MAX_ROUTING_LAYER=M7 REPORT=$(TOP)/congestion.rpt \
	  $(LAYOUT) flow/congestion.tcl > $(TOP)/congestion.log 2>&1 || { tail -5 $(TOP)/congestion.log; exit 1; }
	grep -h "overflow\|capacity" $(TOP)/congestion.log || true

# Bump positions for the sign-off power sources
top-bumps: $(TOP_RESULTS)/3_place.odb
	$(PYTHON) scripts/bump_sources.py --def $(TOP_RESULTS)/3_place.def --lane-lef $(LANE_VIEWS)/lmh_lane.lef > $(TOP)/bump_sources.toml
	@wc -l $(TOP)/bump_sources.toml

top-early: $(TOP)/synth/lmh_top.v lane-views
	signoff run $(TOP_SIGNOFF) --early $(TOP)/synth/lmh_top.v

top-image: $(TOP_RESULTS)/3_place.odb
	QT_QPA_PLATFORM=offscreen DEF=$(TOP_RESULTS)/3_place.def IMAGE=$(TOP)/lmh_top_placed.png RESOLUTION=0.5 \
	  EXTRA_LEFS=$(LANE_VIEWS)/lmh_lane.lef PLATFORM_DIR=$(PLATFORM_DIR) openroad -no_init -exit flow/image.tcl

# What CI runs

test: test-scripts signoff-design lane-place lane-check lane-equiv lane-early top-early

test-scripts:
	$(PYTHON) scripts/test_check_floorplan.py

signoff-design:
	signoff run $(LANE_SIGNOFF) --only lock,design,bench
	signoff run $(TOP_SIGNOFF) --only lock,design,bench

clean-lane:
	rm -rf $(LANE)

clean-top:
	rm -rf $(TOP)

FORCE:
