# Hand-off views

handoff_default_goal := $(.DEFAULT_GOAL)

.PHONY: handoff handoff-level

# Write the views of both levels
handoff:
	$(MAKE) LEVEL=dmvr_lane handoff-level
	$(MAKE) LEVEL=dmvr_top handoff-level

HANDOFF_DIR := $(BUILD)/handoff/$(LEVEL)
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift capture bist
HANDOFF_SOURCES := $(notdir $(wildcard constraints/$(LEVEL)/*.sdc))
HANDOFF_SCRIPT := $(FLOW_DIR)/handoff.tcl

# Take the routed block as it stands. Its absolute path names no target of
# the stage rules, so make never walks the stages back to synthesis from
# here: a copied database can be handed off, and make signoff brings the
# stages up to date before it hands off.
FINAL := $(abspath $(OUT))

# Hand-off files, with the stage that each comes from
handoff_gds := $(HANDOFF_DIR)/gds/$(DESIGN).gds
handoff_lef := $(HANDOFF_DIR)/lef/$(DESIGN).lef
handoff_libs := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/lib/$(DESIGN)_$(corner).lib)
handoff_spefs := $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/spef/$(DESIGN)_$(corner).spef)
handoff_netlists := $(HANDOFF_DIR)/netlist/$(DESIGN).v $(HANDOFF_DIR)/netlist/$(DESIGN)_physical.v
handoff_sdcs := $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/sdc/$(DESIGN)_$(mode).sdc)
handoff_sources := $(addprefix $(HANDOFF_DIR)/sdc/source/,$(HANDOFF_SOURCES))
HANDOFF_FILES := gds:$(handoff_gds) 8_final:$(handoff_lef) \
  $(addprefix handoff:,$(handoff_libs) $(handoff_spefs) $(handoff_netlists) $(handoff_sdcs)) \
  $(addprefix constraints:,$(handoff_sources))

handoff-level: $(HANDOFF_DIR)/manifest.json

# Run the layout tool on the routed block for one step of flow/handoff.tcl
handoff_run = HANDOFF_DIR=$(abspath $(HANDOFF_DIR)) STAGE_INPUT=$(FINAL)/8_final.odb $(RUN_LAYOUT) $(HANDOFF_SCRIPT)

$(HANDOFF_DIR)/gds $(HANDOFF_DIR)/lef $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/spef $(HANDOFF_DIR)/netlist \
  $(HANDOFF_DIR)/sdc/source:
	mkdir -p $@

# Copy the merged GDS, which at the top holds the lanes' layouts, and the
# abstract that the routed stage wrote
$(handoff_gds): $(FINAL)/final.gds | $(HANDOFF_DIR)/gds
	cp $< $@
$(handoff_lef): $(FINAL)/$(DESIGN).lef | $(HANDOFF_DIR)/lef
	cp $< $@

# Timing view and parasitics of one corner a session
handoff_corner = $(word 2,$(subst :, ,$(filter $(1):%,SS:slow TT:typical FF:fast)))
$(HANDOFF_DIR)/lib/$(DESIGN)_%.lib $(HANDOFF_DIR)/spef/$(DESIGN)_%.spef: $(FINAL)/8_final.odb $(HANDOFF_SCRIPT) \
  $(wildcard constraints/$(LEVEL)/*.sdc) | $(HANDOFF_DIR)/lib $(HANDOFF_DIR)/spef $(LOGS)
	HANDOFF_STEP=corner HANDOFF_CORNER=$(call handoff_corner,$*) $(handoff_run) 2>&1 | tee $(LOGS)/handoff_$*.log

$(handoff_netlists) &: $(FINAL)/8_final.odb $(HANDOFF_SCRIPT) | $(HANDOFF_DIR)/netlist $(LOGS)
	HANDOFF_STEP=netlist $(handoff_run) 2>&1 | tee $(LOGS)/handoff_netlist.log

# Each mode resolved at SS on the routed wires, then timed again from the
# written file alone
$(HANDOFF_DIR)/sdc/$(DESIGN)_%.sdc: $(HANDOFF_DIR)/spef/$(DESIGN)_SS.spef constraints/$(LEVEL)/%.sdc \
  $(wildcard constraints/$(LEVEL)/*.sdc) $(HANDOFF_SCRIPT) | $(HANDOFF_DIR)/sdc/source $(REPORTS) $(LOGS)
	HANDOFF_STEP=mode HANDOFF_MODE=$* HANDOFF_SDC=$(abspath constraints/$(LEVEL)/$*.sdc) $(handoff_run) 2>&1 \
	  | tee $(LOGS)/handoff_sdc_$*.log
	HANDOFF_STEP=check HANDOFF_MODE=$* $(handoff_run) 2>&1 | tee -a $(LOGS)/handoff_sdc_$*.log

$(HANDOFF_DIR)/sdc/source/%.sdc: constraints/$(LEVEL)/%.sdc | $(HANDOFF_DIR)/sdc/source
	cp $< $@

# List every file with its stage, commit and digest, failing on one that is
# missing or empty or on a layout built from other sources than the checkout's
$(HANDOFF_DIR)/manifest.json: $(foreach file,$(HANDOFF_FILES),$(lastword $(subst :, ,$(file)))) \
  scripts/handoff_manifest.py FORCE
	rm -f $@
	python3 scripts/handoff_manifest.py --design $(DESIGN) --folder $(HANDOFF_DIR) --build $(BUILD) \
	  --stamps $(wildcard $(FINAL)/*.stamp) --files $(HANDOFF_FILES) --out $@ 2>&1 | tee $(LOGS)/handoff_manifest.log

.DEFAULT_GOAL := $(handoff_default_goal)
