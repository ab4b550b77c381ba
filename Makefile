# Triller-DMVR build
#
# make place                    lane through detailed placement
# make eco                      lane routed, timed in every mode and repaired by ECO
# make final gds views          lane routed, its GDS and its views for the top
# make LEVEL=dmvr_top final gds top routed on the lane's views
# make check images             floorplan check and pictures of the level
# make equivalence              proof of the placed netlist against the RTL
# make handoff                  views of both routed levels in build/handoff

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.PHONY: FORCE

# Every tool run uses this many threads, so that runs repeat exactly
THREADS := 4
export THREADS

LEVEL ?= dmvr_lane
BUILD := build
FLOW_DIR := flow
OUT := $(BUILD)/$(LEVEL)
REPORTS := $(OUT)/reports
LOGS := $(OUT)/logs
STAMP := python3 scripts/stamp.py

include tools/tools.mk
include flow/asap7.mk
include flow/$(LEVEL).mk
include flow/handoff.mk

# Sources and constraints
RTL := rtl/dmvr_pkg.sv $(filter-out rtl/dmvr_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SDC_FUNC ?= constraints/$(LEVEL)/func.sdc
SDC_FILES = $(SDC_FUNC) $(filter-out $(SDC_FUNC),$(wildcard $(dir $(SDC_FUNC))*.sdc))

export DESIGN FLOW_DIR TECH_LEF CELL_LEF_FILES MACRO_LEF_FILES SLOW_LIB_FILES DRIVER_LIB_FILES MACRO_LIB_FILES
export DONT_USE_CELLS PLACE_SITE TAP_CELL TAP_DISTANCE TRACKS_TCL RC_TCL SCAN_SWAP SCAN_EXCLUDE
export SYNTH_SOURCES SYNTH_BLACKBOXES
export DIE_WIDTH DIE_HEIGHT CORE_MARGIN MACRO_HALO PIN_LAYER MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export GRID_PIN_LAYER PLACE_DENSITY EQUIVALENCE_CLOCKS
export TYPICAL_LIB_FILES FAST_LIB_FILES TYPICAL_DRIVER_LIB_FILES FAST_DRIVER_LIB_FILES
export TYPICAL_MACRO_LIB_FILES FAST_MACRO_LIB_FILES RC_RULES
export CLOCK_WIRE_LAYER CLOCK_TRUNK_LAYERS CLOCK_ROOT_BUFFER CLOCK_BUFFERS CLOCK_MAX_SKEW CLOCK_MAX_SLEW
export SETUP_MARGIN HOLD_MARGIN HOLD_BUFFERS HOLD_CELL_REACH SCAN_ENABLE TEST_PORTS FILL_CELLS PORT_BUFFER
ROUTE_SLEW_MARGIN ?= 0
export ROUTE_SLEW_MARGIN
export RESULTS_DIR := $(abspath $(OUT))
export REPORTS_DIR := $(abspath $(REPORTS))
export SDC_FILE = $(abspath $(SDC_FUNC))
export EQUIVALENCE_REMOVED_PORTS
export SHIFT_SDC_FILE = $(abspath $(dir $(SDC_FUNC))shift.sdc)

# Settings that each stage depends on, beside its files
settings = $(foreach name,$(1),$(name)=$($(name));)
SYNTH_SETTINGS := DESIGN SYNTH_BLACKBOXES DONT_USE_CELLS THREADS
FLOORPLAN_SETTINGS := DIE_WIDTH DIE_HEIGHT CORE_MARGIN MACRO_HALO PIN_LAYER PLACE_SITE \
  TAP_CELL TAP_DISTANCE $(LEVEL_FLOORPLAN_SETTINGS)
GRID_SETTINGS := GRID_PIN_LAYER $(LEVEL_GRID_SETTINGS)
SCAN_SETTINGS := SCAN_SWAP SCAN_EXCLUDE
PLACE_SETTINGS := PLACE_DENSITY MIN_ROUTING_LAYER MAX_ROUTING_LAYER DONT_USE_CELLS PORT_BUFFER TEST_PORTS $(LEVEL_PLACE_SETTINGS)
CTS_SETTINGS := CLOCK_WIRE_LAYER CLOCK_ROOT_BUFFER CLOCK_BUFFERS CLOCK_MAX_SKEW CLOCK_MAX_SLEW \
  SETUP_MARGIN HOLD_MARGIN HOLD_BUFFERS HOLD_CELL_REACH SCAN_ENABLE $(PLACE_SETTINGS)
ROUTE_SETTINGS := CLOCK_TRUNK_LAYERS RC_RULES SETUP_MARGIN HOLD_MARGIN HOLD_BUFFERS HOLD_CELL_REACH SCAN_ENABLE $(PLACE_SETTINGS) \
  $(LEVEL_ROUTE_SETTINGS)
FINAL_SETTINGS := FILL_CELLS RC_RULES

.PHONY: synth floorplan grid scan global place abstract cts groute route eco final gds views equivalence \
  power-sources check images routed-images clean-level versions
synth: $(OUT)/1_synth.v
floorplan: $(OUT)/2_floorplan.odb
grid: $(OUT)/3_grid.odb
scan: $(OUT)/4_scan.odb
global: $(OUT)/5_1_global.odb
place: $(OUT)/5_2_detail.odb
abstract: $(OUT)/trial/$(DESIGN).lib
cts: $(OUT)/6_cts.odb
groute: $(OUT)/7_1_groute.odb
route: $(OUT)/7_2_route.odb
eco: $(OUT)/7_3_eco.odb
final: $(OUT)/8_final.odb
gds: $(OUT)/final.gds
views: $(OUT)/$(DESIGN).lef $(foreach corner,slow typical fast,$(OUT)/$(DESIGN)_$(corner).lib)

$(OUT) $(REPORTS) $(LOGS):
	mkdir -p $@

# --- Synthesis -------------------------------------------------------------

$(OUT)/1_synth.stamp: $(SYNTH_MACRO_LIB_FILES) FORCE | $(OUT)
	@$(STAMP) $@ $(SYNTH_SOURCES) $(SDC_FILES) $(SLOW_LIB_FILES) $(DRIVER_LIB_FILES) $(SYNTH_MACRO_LIB_FILES) tools/synth.tcl \
	  --settings '$(call settings,$(SYNTH_SETTINGS))'

$(OUT)/1_synth.v: $(OUT)/1_synth.stamp | $(REPORTS) $(LOGS)
	rm -rf $(OUT)/stages
	MACRO_LIB_FILES='$(SYNTH_MACRO_LIB_FILES)' $(RUN_SYNTH) 2>&1 | tee $(LOGS)/1_synth.log
	python3 scripts/count_cells.py $@ --top $(DESIGN) | tee $(REPORTS)/synth_units.rpt

# --- Layout stages ---------------------------------------------------------

# stage NAME, SCRIPT, INPUT, SETTINGS: one layout stage from its input database
define stage
$(OUT)/$(1).stamp: $(3) $(MACRO_LEF_FILES) $(MACRO_LIB_FILES) FORCE | $(OUT)
	@$(STAMP) $$@ $(3) $(SDC_FILES) $(MACRO_LEF_FILES) $(MACRO_LIB_FILES) $(FLOW_DIR)/open.tcl $(FLOW_DIR)/checks.tcl $(FLOW_DIR)/report_timing.tcl \
	  $(FLOW_DIR)/repair.tcl $(FLOW_DIR)/$(2) $(LAYOUT_SETTINGS) \
	  $(wildcard $(FLOW_DIR)/$(LEVEL)/*.tcl) --settings '$(call settings,$(4))'

$(OUT)/$(1).odb: $(OUT)/$(1).stamp | $(REPORTS) $(LOGS)
	STAGE_INPUT=$(abspath $(3)) $(RUN_LAYOUT) $(FLOW_DIR)/$(2) 2>&1 | tee $(LOGS)/$(1).log
endef

$(eval $(call stage,2_floorplan,floorplan.tcl,$(OUT)/1_synth.v,$(FLOORPLAN_SETTINGS)))
$(eval $(call stage,3_grid,grid.tcl,$(OUT)/2_floorplan.odb,$(GRID_SETTINGS)))
$(eval $(call stage,4_scan,scan.tcl,$(OUT)/3_grid.odb,$(SCAN_SETTINGS)))
$(eval $(call stage,5_1_global,global_place.tcl,$(OUT)/4_scan.odb,$(PLACE_SETTINGS)))

# --- Scan chains -------------------------------------------------------------
# Stitched by location after global placement, and traced in the stitched
# netlist for the chain map. make chain-map writes the readable report of
# both routed levels to doc/chains/.

.PHONY: stitch chain-map
stitch: $(OUT)/5_1_stitch.odb

STITCH_SETTINGS := SCAN_CHAINS SCAN_EXCLUDE SCAN_LOCKUP SCAN_OUTPUT_GATE SCAN_BRANCH_BUFFER SCAN_BRANCH_LENGTH \
  SCAN_GATE_TILE MACRO_HALO
export SCAN_CHAINS SCAN_LOCKUP SCAN_OUTPUT_GATE SCAN_BRANCH_BUFFER SCAN_BRANCH_LENGTH SCAN_GATE_TILE SCAN_LANE_MAP

$(OUT)/5_1_stitch.stamp: $(OUT)/5_1_global.odb $(MACRO_LEF_FILES) $(MACRO_LIB_FILES) $(SCAN_LANE_MAP) FORCE | $(OUT)
	@$(STAMP) $@ $(OUT)/5_1_global.odb $(MACRO_LEF_FILES) $(MACRO_LIB_FILES) $(SCAN_LANE_MAP) $(FLOW_DIR)/open.tcl \
	  $(FLOW_DIR)/scan_stitch.tcl scripts/scan_order.py scripts/chain_map.py --settings '$(call settings,$(STITCH_SETTINGS))'

$(OUT)/5_1_stitch.odb $(OUT)/chains.json &: $(OUT)/5_1_stitch.stamp | $(REPORTS) $(LOGS)
	STAGE_INPUT=$(abspath $(OUT)/5_1_global.odb) $(RUN_LAYOUT) $(FLOW_DIR)/scan_stitch.tcl 2>&1 | tee $(LOGS)/5_1_stitch.log
	python3 scripts/chain_map.py write --design $(DESIGN) --netlist $(OUT)/5_1_stitch.v \
	  --lef $(CELL_LEF_FILES) $(MACRO_LEF_FILES) --partition-map $(SCAN_LANE_MAP) \
	  --json $(OUT)/chains.json --text $(OUT)/chains.txt 2>&1 | tee -a $(LOGS)/5_1_stitch.log

# The top's chains pass the lane segments that the lane's build maps
ifneq ($(LEVEL),dmvr_lane)
$(SCAN_LANE_MAP): $(LANE_VIEWS)/dmvr_lane.lef ;
endif

chain-map:
	mkdir -p doc/chains
	python3 scripts/chain_report.py --lane $(BUILD)/dmvr_lane --top $(BUILD)/dmvr_top --out doc/chains \
	  --lef $(CELL_LEF_FILES) $(filter-out %/dmvr_lane.lef,$(MACRO_LEF_FILES)) $(BUILD)/dmvr_lane/dmvr_lane.lef

# --- Layout stages after stitching -------------------------------------------

$(eval $(call stage,5_2_detail,detail_place.tcl,$(OUT)/5_1_stitch.odb,$(PLACE_SETTINGS)))
$(eval $(call stage,6_cts,cts.tcl,$(OUT)/5_2_detail.odb,$(CTS_SETTINGS)))
$(eval $(call stage,7_1_groute,global_route.tcl,$(OUT)/6_cts.odb,$(ROUTE_SETTINGS)))
$(eval $(call stage,7_2_route,detail_route.tcl,$(OUT)/7_1_groute.odb,$(ROUTE_SETTINGS)))

# ECO on the routed database, from its own checkpoint: every mode is timed on
# the extracted wires and what misses is repaired and routed again
# (flow/eco.tcl). A round with a repair is followed by another over every
# mode, until one passes with no change; ECO_ROUNDS rounds that still change
# something fail the stage. With nothing to repair, the database passes on
# unchanged. A miss is a slack under the level's aim, which is sign-off's 0
# unless its settings raise it.
ECO_MODES := func shift capture bist
ECO_ROUNDS := 3
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?= 0
ECO_SETTINGS := ECO_MODES ECO_ROUNDS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_HOLD_OPTIONS HOLD_BUFFERS HOLD_CELL_REACH CLOCK_TRUNK_LAYERS \
  $(PLACE_SETTINGS)
export ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_HOLD_OPTIONS

$(OUT)/7_3_eco.stamp: $(OUT)/7_2_route.odb $(MACRO_LEF_FILES) $(MACRO_LIB_FILES) FORCE | $(OUT)
	@$(STAMP) $@ $(OUT)/7_2_route.odb $(OUT)/7_2_route.spef $(SDC_FILES) $(MACRO_LEF_FILES) $(MACRO_LIB_FILES) \
	  $(FLOW_DIR)/open.tcl $(FLOW_DIR)/checks.tcl $(FLOW_DIR)/report_timing.tcl $(FLOW_DIR)/repair.tcl $(FLOW_DIR)/eco.tcl \
	  $(wildcard $(FLOW_DIR)/$(LEVEL)/*.tcl) --settings '$(call settings,$(ECO_SETTINGS))'

$(OUT)/7_3_eco.odb: $(OUT)/7_3_eco.stamp | $(REPORTS) $(LOGS)
	cp $(OUT)/7_2_route.odb $(OUT)/7_3_eco_work.odb
	cp $(OUT)/7_2_route.spef $(OUT)/7_3_eco.spef
	rm -f $(REPORTS)/7_3_eco.rpt
	round=1; while true; do \
	  rm -f $(OUT)/7_3_eco.changed; \
	  for mode in $(ECO_MODES); do \
	    ECO_ROUND=$$round ECO_MODE=$$mode ECO_SDC=$(abspath $(dir $(SDC_FUNC)))/$$mode.sdc \
	      ECO_SPEF=$(abspath $(OUT)/7_3_eco.spef) ECO_REPORT=$(abspath $(REPORTS)/7_3_eco.rpt) \
	      ECO_CHANGED=$(abspath $(OUT)/7_3_eco.changed) STAGE_INPUT=$(abspath $(OUT)/7_3_eco_work.odb) \
	      $(RUN_LAYOUT) $(FLOW_DIR)/eco.tcl || exit 1; \
	  done; \
	  if [ ! -e $(OUT)/7_3_eco.changed ]; then echo "7_3_eco: round $$round passed every mode with no change"; break; fi; \
	  if [ $$round -ge $(ECO_ROUNDS) ]; then echo "FAIL 7_3_eco: round $$round still changed the layout"; exit 1; fi; \
	  round=$$((round + 1)); \
	done 2>&1 | tee $(LOGS)/7_3_eco.log
	mv $(OUT)/7_3_eco_work.odb $@

$(eval $(call stage,8_final,final.tcl,$(OUT)/7_3_eco.odb,$(FINAL_SETTINGS)))

# Files that come with a stage's database
$(OUT)/7_1_groute.guide: $(OUT)/7_1_groute.odb ;
$(OUT)/7_2_route.spef: $(OUT)/7_2_route.odb ;
$(OUT)/final.def $(OUT)/final.v $(OUT)/$(DESIGN).lef: $(OUT)/8_final.odb ;

# Merge the cells' layouts into the routed block
$(OUT)/final.gds: $(OUT)/final.def $(FLOW_DIR)/merge_gds.py $(MACRO_GDS_FILES)
	$(PYTHON_EXE) $(FLOW_DIR)/merge_gds.py --def $< --tech $(KLAYOUT_TECH) \
	  --lef $(TECH_LEF) $(CELL_LEF_FILES) $(MACRO_LEF_FILES) --gds $(CELL_GDS_FILES) $(MACRO_GDS_FILES) \
	  --allow-empty $(GDS_ALLOW_EMPTY) --out $@ 2>&1 | tee $(LOGS)/gds.log

# Timing views of the routed block, one corner a session
$(OUT)/$(DESIGN)_%.lib: $(OUT)/8_final.odb $(FLOW_DIR)/views.tcl $(SDC_FILES)
	VIEW_CORNER=$* STAGE_INPUT=$(abspath $<) $(RUN_LAYOUT) $(FLOW_DIR)/views.tcl 2>&1 | tee $(LOGS)/view_$*.log

# Trial views of a placed block, which the level above synthesizes with
$(OUT)/trial/$(DESIGN).lib: $(OUT)/5_2_detail.odb $(FLOW_DIR)/abstract.tcl
	STAGE_INPUT=$(abspath $<) $(RUN_LAYOUT) $(FLOW_DIR)/abstract.tcl 2>&1 | tee $(LOGS)/abstract.log

# The top takes the lane's views from the lane's own build, which make
# brings up to date first: the trial view for synthesis, and the routed
# abstract, timing views and GDS for the layout
ifneq ($(LEVEL),dmvr_lane)
# The lane's own settings of its repair aims override the top's, which
# reach it through the environment, unless a trial gives them on the
# command line
LANE_MAKE := $(MAKE) LEVEL=dmvr_lane OUT=$(LANE_VIEWS) SDC_FUNC=constraints/dmvr_lane/func.sdc
$(LANE_VIEWS)/trial/dmvr_lane.lib: FORCE
	$(LANE_MAKE) abstract
$(LANE_VIEWS)/dmvr_lane.lef $(LANE_VIEWS)/dmvr_lane_slow.lib $(LANE_VIEWS)/dmvr_lane_typical.lib \
  $(LANE_VIEWS)/dmvr_lane_fast.lib &: FORCE
	$(LANE_MAKE) views
$(LANE_VIEWS)/final.gds: FORCE
	$(LANE_MAKE) gds
endif

# --- Checks and pictures ---------------------------------------------------

# Copy the top's bump feed points, which the grid step writes, to where
# sign-off reads them
flow/dmvr_top/power_sources.toml: $(BUILD)/dmvr_top/3_grid.odb
	cp $(BUILD)/dmvr_top/power_sources.toml $@
power-sources: flow/dmvr_top/power_sources.toml

# Prove the globally placed netlist, scan flops and repairs included, equal
# to the RTL with scan held off
equivalence: $(OUT)/$(EQUIVALENCE_STAGE).odb
	$(RUN_EQUIVALENCE) $(OUT)/$(EQUIVALENCE_STAGE).v $(OUT)/equivalence 2>&1 | tee $(LOGS)/equivalence.log

check: $(OUT)/5_2_detail.odb
	python3 scripts/check_floorplan.py --level $(LEVEL) --def $(OUT)/5_2_detail.def \
	  --settings flow/asap7.mk flow/$(LEVEL).mk --lef $(CELL_LEF_FILES) $(MACRO_LEF_FILES)

IMAGE ?= doc/images/$(LEVEL)_placed.png

# Draw the placed level, then cut the picture to eight colours to keep it small
images: $(OUT)/5_2_detail.odb
	mkdir -p $(dir $(IMAGE))
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=$(IMAGE_WIDTH) STAGE_DEF=$(abspath $(OUT)/5_2_detail.def) IMAGE_FILE=$(abspath $(OUT)/placed.png) \
	  openroad -exit -no_splash $(FLOW_DIR)/image.tcl 2>&1 | tee $(LOGS)/image.log
	pngquant --force --output $(IMAGE) 8 $(OUT)/placed.png

ROUTED_IMAGE ?= doc/images/$(LEVEL)_routed.png

# Draw the routed level with its signal wires
routed-images: $(OUT)/final.def
	mkdir -p $(dir $(ROUTED_IMAGE))
	QT_QPA_PLATFORM=offscreen IMAGE_WIDTH=$(IMAGE_WIDTH) IMAGE_WIRES=1 STAGE_DEF=$(abspath $<) IMAGE_FILE=$(abspath $(OUT)/routed.png) \
	  openroad -exit -no_splash $(FLOW_DIR)/image.tcl 2>&1 | tee $(LOGS)/routed_image.log
	pngquant --force --output $(ROUTED_IMAGE) 8 $(OUT)/routed.png

# Count the cells that the stages after the first of ADDED_STAGES add, by
# kind, mode and place. The lane counts from detailed placement, and a
# level's settings may start earlier. The stage databases are read as they
# are and never rebuilt, so a missing one fails the count.
ADDED_STAGES ?= 5_2_detail 6_cts 7_1_groute 7_2_route 7_3_eco 8_final

.PHONY: added-cells
added-cells: | $(REPORTS) $(LOGS)
	for stage in $(ADDED_STAGES); do \
	  ADDED_STAGES='$(ADDED_STAGES)' STAGE_INPUT=$(abspath $(OUT))/$$stage.odb \
	    $(RUN_LAYOUT) $(FLOW_DIR)/count_added.tcl || exit 1; \
	done 2>&1 | tee $(LOGS)/added_cells.log

versions:
	$(TOOL_VERSIONS)

clean-level:
	rm -rf $(OUT)

# --- Sign-off ----------------------------------------------------------------
# Both levels from their sources to GDS, the sign-off command on each and the
# own checks on the final netlists, outside CI. The lane's sign-off runs while
# the top is laid out on the lane's views; the top's sign-off starts only
# when the lane's has ended, so that one whole sign-off runs at a time. Each
# run writes its figures to runs/signoff.csv. RELEASE=1 applies the release
# bars instead, which compare the figures with runs/signoff.csv and so write
# nothing there: record both levels first. A failed check stops nothing, so
# that every report is written; the last step fails unless both levels give
# SIGNOFF PASS, every own check passes and the committed bump feed points
# equal the ones that the top's grid step wrote.
SIGNOFF_LOGS := $(BUILD)/signoff_logs
SIGNOFF_RUN_JOBS ?= 4
SIGNOFF_FLAGS := $(if $(filter 1,$(RELEASE)),--release,--record)

.PHONY: signoff
signoff:
	rm -rf $(SIGNOFF_LOGS) && mkdir -p $(SIGNOFF_LOGS)
	date -u +'start %FT%TZ' | tee $(SIGNOFF_LOGS)/times.txt
	$(MAKE) LEVEL=dmvr_lane final gds views
	date -u +'lane built %FT%TZ' | tee -a $(SIGNOFF_LOGS)/times.txt
	( signoff run signoff/dmvr_lane.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/dmvr_lane.log 2>&1 || true; \
	  date -u +'lane signed off %FT%TZ' >> $(SIGNOFF_LOGS)/times.txt ) & \
	lane_run=$$!; \
	$(MAKE) LEVEL=dmvr_top final gds > $(SIGNOFF_LOGS)/dmvr_top_build.log 2>&1 && built=0 || built=$$?; \
	date -u +'top built %FT%TZ' >> $(SIGNOFF_LOGS)/times.txt; \
	wait $$lane_run; tail -n 3 $(SIGNOFF_LOGS)/dmvr_lane.log; exit $$built
	signoff run signoff/dmvr_top.toml -j $(SIGNOFF_RUN_JOBS) $(SIGNOFF_FLAGS) 2>&1 | tee $(SIGNOFF_LOGS)/dmvr_top.log || true
	date -u +'top signed off %FT%TZ' | tee -a $(SIGNOFF_LOGS)/times.txt
	$(MAKE) -k check-all 2>&1 | tee $(SIGNOFF_LOGS)/checks.log || true
	$(MAKE) handoff
	date -u +'end %FT%TZ' | tee -a $(SIGNOFF_LOGS)/times.txt
	cmp $(BUILD)/dmvr_top/power_sources.toml flow/dmvr_top/power_sources.toml
	grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/dmvr_lane.log
	grep -q '^SIGNOFF PASS' $(SIGNOFF_LOGS)/dmvr_top.log
	! grep -q '^FAIL' $(SIGNOFF_LOGS)/checks.log
	grep -q '^make.*Error' $(SIGNOFF_LOGS)/checks.log && exit 1 || echo "PASS signoff"

# --- Own checks --------------------------------------------------------------
# Checks that sign-off does not make. Each prints its progress and ends with
# PASS or FAIL; make -k check-all runs them all. GATE=final (the default)
# takes the netlists and parasitics that sign-off writes from the routed
# layouts, and GATE=synth the synthesized netlists, which have no scan chains
# and no parasitics. LANES=rtl simulates the lanes from their RTL.

include tools/sim.mk

.PHONY: check-all check-reset-x check-bist check-scan-shift check-vt check-ir-sum check-flat-timing check-clock-slew \
  check-chain-map ir-report

CHECKS_OUT ?= $(BUILD)/checks
SIGNOFF_OUT ?= $(BUILD)/signoff
GATE ?= final
LANES ?= netlist
TOP_MODES := func shift capture bist
CORNERS := SS FF

# Routed layouts of the flow, for the threshold share and the macro counts
LANE_DEF ?= $(BUILD)/dmvr_lane/final.def
TOP_DEF ?= $(BUILD)/dmvr_top/final.def

ifeq ($(GATE),final)
TOP_GATES := $(SIGNOFF_OUT)/dmvr_top/layout/final.v
LANE_GATES := $(SIGNOFF_OUT)/dmvr_lane/layout/final.v
VT_INPUTS := dmvr_lane=$(LANE_DEF) dmvr_top=$(TOP_DEF)
PARASITICS := $(foreach corner,$(CORNERS),--top-spef $(corner)=$(SIGNOFF_OUT)/dmvr_top/parasitics/$(corner).spef \
  --lane-spef $(corner)=$(SIGNOFF_OUT)/dmvr_lane/parasitics/$(corner).spef)
else
TOP_GATES := $(BUILD)/dmvr_top/1_synth.v
LANE_GATES := $(BUILD)/dmvr_lane/1_synth.v
VT_INPUTS := dmvr_lane=$(LANE_GATES) dmvr_top=$(TOP_GATES)
PARASITICS :=
endif

# Sources of the gate-level runs
CELL_MODELS := $(CHECKS_OUT)/cells/asap7_L.v $(CHECKS_OUT)/cells/asap7_SL.v
ifeq ($(LANES),rtl)
LANE_SOURCES := -f tests/gate/lane_rtl.f
else
LANE_SOURCES := $(LANE_GATES)
endif
GATE_SOURCES = $(SIM_NETLIST_FLAGS) $(TOP_GATES) $(LANE_SOURCES) $(CELL_MODELS)
RTL_SOURCES := -f tests/gate/top_rtl.f -f tests/gate/rtl_cells.f

# Libraries of the timing checks at the slow corner, the others derived from them
TIMING_LIBS = $(SLOW_LIB_FILES) $(DRIVER_LIB_FILES) $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)

# Planted faults of the BIST runs, as LANE:MACRO:ADDRESS:BIT:VALUE. The spread
# run puts macro m in lane m mod 8 at 0 and the mirror run in lane 7 - m mod 8
# at 1, so every lane and every macro position fails in both. The traffic
# run's fault lies in a window word that no subblock uses (row 31), so the
# traffic stays clean and the flag must outlive the lane reset.
BIST_SPREAD_FAULTS := 0:0:0:0:0,1:1:127:63:0,2:2:64:31:0,3:3:5:3:0,4:4:100:17:0,5:5:1:62:0,6:6:126:40:0,7:7:33:9:0,0:8:0:45:0,1:9:31:0:0,2:10:17:22:0,3:11:30:44:0
BIST_MIRROR_FAULTS := 7:0:127:63:1,6:1:0:0:1,5:2:77:12:1,4:3:2:50:1,3:4:64:1:1,2:5:120:33:1,1:6:9:7:1,0:7:90:60:1,7:8:31:45:1,6:9:0:44:1,5:10:12:1:1,4:11:25:30:1
BIST_TRAFFIC_FAULTS := 2:5:31:60:1
BIST_SOURCES = $(GATE_SOURCES) -f tests/gate/fault_models.f
CHAIN_MAP ?= $(BUILD)/dmvr_top/chains.json
LANE_CHAIN_MAP ?= $(BUILD)/dmvr_lane/chains.json

check-all: check-reset-x check-bist check-scan-shift check-vt check-ir-sum check-flat-timing check-clock-slew check-chain-map

$(CELL_MODELS) &: scripts/checks/cell_models.py
	python3 scripts/checks/cell_models.py --out $(CHECKS_OUT)/cells

# No control output unknown after the resets, on the RTL and on the netlists
check-reset-x: $(CELL_MODELS)
	$(RUN_SIM) $(CHECKS_OUT)/reset_x/rtl.log dmvr_reset_x_tb $(RTL_SOURCES) -f tests/gate/macro_models.f \
	  tests/gate/dmvr_reset_x_tb.sv && \
	$(RUN_SIM) $(CHECKS_OUT)/reset_x/gates.log dmvr_reset_x_tb $(GATE_SOURCES) -f tests/gate/macro_models.f \
	  tests/gate/dmvr_reset_x_tb.sv && \
	echo "PASS check-reset-x" || { echo "FAIL check-reset-x"; exit 1; }

# BIST through the TAP: clean, with planted faults, and in mid-traffic
check-bist: $(CELL_MODELS)
	@echo "check-bist: $(TOP_GATES) with lanes from $(LANE_SOURCES), simulator options $(SIM_NETLIST_FLAGS)"
	$(RUN_SIM) $(CHECKS_OUT)/bist/clean.log dmvr_bist_tb $(GATE_SOURCES) -f tests/gate/macro_models.f \
	  tests/gate/dmvr_bist_tb.sv && \
	$(RUN_SIM) $(CHECKS_OUT)/bist/spread.log dmvr_bist_tb $(BIST_SOURCES) tests/gate/dmvr_bist_tb.sv \
	  +bist_faults=$(BIST_SPREAD_FAULTS) && \
	$(RUN_SIM) $(CHECKS_OUT)/bist/mirror.log dmvr_bist_tb $(BIST_SOURCES) tests/gate/dmvr_bist_tb.sv \
	  +bist_faults=$(BIST_MIRROR_FAULTS) && \
	$(RUN_SIM) $(CHECKS_OUT)/bist/traffic.log dmvr_bist_traffic_tb $(BIST_SOURCES) tests/gate/dmvr_bist_traffic_tb.sv \
	  +bist_faults=$(BIST_TRAFFIC_FAULTS) && \
	echo "PASS check-bist" || { echo "FAIL check-bist"; exit 1; }

# Shift and capture through every chain, traced in the netlists and held to the chain maps
check-scan-shift: $(CELL_MODELS)
	python3 scripts/checks/check_scan_shift.py --top-netlist $(TOP_GATES) --lane-netlist $(LANE_GATES) \
	  --lef $(CELL_LEF_FILES) $(filter-out %/dmvr_lane.lef,$(MACRO_LEF_FILES)) --map $(CHAIN_MAP) --lane-map $(LANE_CHAIN_MAP) \
	  --out $(CHECKS_OUT)/scan -- \
	  $(RUN_SIM) $(CHECKS_OUT)/scan/shift.log dmvr_scan_shift_tb $(SIM_NETLIST_FLAGS) $(TOP_GATES) $(LANE_GATES) $(CELL_MODELS) \
	  -f tests/gate/macro_models.f tests/gate/dmvr_scan_shift_tb.sv

# Chain lengths and order against a nearest-neighbour order, on both routed levels
check-chain-map:
	mkdir -p $(CHECKS_OUT)/chains
	python3 scripts/chain_report.py --lane $(BUILD)/dmvr_lane --top $(BUILD)/dmvr_top --out $(CHECKS_OUT)/chains \
	  --lef $(CELL_LEF_FILES) $(filter-out %/dmvr_lane.lef,$(MACRO_LEF_FILES)) $(BUILD)/dmvr_lane/dmvr_lane.lef

check-vt:
	python3 scripts/checks/check_vt.py --limit 35 $(VT_INPUTS)

check-ir-sum:
	python3 scripts/checks/check_ir_sum.py --lane $(SIGNOFF_OUT)/dmvr_lane/report.json --top $(SIGNOFF_OUT)/dmvr_top/report.json \
	  --lane-def $(LANE_DEF) --top-def $(TOP_DEF) \
	  --limits signoff/dmvr_lane.limits.toml --scale 1.25 --limit 3.0

check-flat-timing:
	python3 scripts/checks/check_flat_timing.py --top-netlist $(TOP_GATES) --lane-netlist $(LANE_GATES) $(PARASITICS) \
	  $(foreach mode,$(TOP_MODES),--mode $(mode)=constraints/dmvr_top/$(mode).sdc) --lane-constraints constraints/dmvr_lane \
	  --corners $(CORNERS) --libs $(TIMING_LIBS) --out $(CHECKS_OUT)/flat_timing

check-clock-slew:
	python3 scripts/checks/check_clock_slew.py --constraints constraints \
	  --level dmvr_top=$(TOP_GATES) --level dmvr_lane=$(LANE_GATES) \
	  $(foreach level,dmvr_top dmvr_lane,$(foreach corner,$(CORNERS),--spef $(level):$(corner)=$(SIGNOFF_OUT)/$(level)/parasitics/$(corner).spef) \
	    $(foreach mode,$(TOP_MODES),--mode $(level):$(mode)=constraints/$(level)/$(mode).sdc)) \
	  --corners $(CORNERS) --libs $(TIMING_LIBS) --out $(CHECKS_OUT)/clock_slew

# IR report of the last whole runs and its drop maps, which name the runs.
# Give LANE_RUN and TOP_RUN after new whole runs, and the sign-off folders'
# layout/final.def as LANE_DEF and TOP_DEF once the flow has rebuilt a level.
ir-report:
	python3 scripts/ir_report.py --lane $(SIGNOFF_OUT)/dmvr_lane --top $(SIGNOFF_OUT)/dmvr_top \
	  --lane-run $(or $(LANE_RUN),lane-6) --top-run $(or $(TOP_RUN),top-6) --lane-def $(LANE_DEF) --top-def $(TOP_DEF) \
	  --lane-config signoff/dmvr_lane.toml --top-config signoff/dmvr_top.toml --lane-limits signoff/dmvr_lane.limits.toml \
	  --grid dmvr_lane=flow/dmvr_lane/grid.tcl --grid dmvr_top=flow/dmvr_top/grid.tcl --record runs/signoff.csv \
	  --bump-pitch 50 --scale 1.25 --limit 3.0 --out runs/ir_report.rst --images doc/images

# --- Landing checks ----------------------------------------------------------
# The test command of the README. Sign-off's lock, design, bench, coverage and mutant
# checks run on the RTL at both levels; the lane goes through placement with
# its floorplan check and equivalence proof; the early sign-off run holds
# each level's constraints to the limits. Run it as make -j 3 ci.
CI_OUT := $(BUILD)/ci
SIGNOFF_JOBS ?= 5

.PHONY: ci ci-model ci-function-lane ci-function-top ci-flow ci-early-top

ci: ci-model ci-function-lane ci-function-top ci-flow ci-early-top

ci-model:
	python3 -m pytest model/tests -q

ci-function-lane:
	signoff run signoff/dmvr_lane.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/dmvr_lane_function

ci-function-top:
	signoff run signoff/dmvr_top.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(CI_OUT)/dmvr_top_function

# The lane through placement, its checks, its proof and its early run
ci-flow:
	$(MAKE) LEVEL=dmvr_lane place check equivalence
	signoff run signoff/dmvr_lane.toml --early $(BUILD)/dmvr_lane/5_2_detail.def --out $(CI_OUT)/dmvr_lane_early

# The top's synthesized netlist, which needs the placed lane's views
ci-early-top: ci-flow
	$(MAKE) LEVEL=dmvr_top synth
	signoff run signoff/dmvr_top.toml --early $(BUILD)/dmvr_top/1_synth.v --out $(CI_OUT)/dmvr_top_early
