# ASAP7 settings of both levels

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Thresholds, default first
VT_TAGS := L SL
VT_NAMES := LVT SLVT

# Libraries at the slow corner (SS, 0.63 V, 100 C)
slow_libs = $(LIB_DIR)/asap7sc7p5t_SEQ_$(1)_SS_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(1)_SS_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_AO_$(1)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(1)_SS_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(1)_SS_nldm_211120.lib.gz
SLOW_LIB_FILES := $(foreach vt,$(VT_NAMES),$(call slow_libs,$(vt)))

# Libraries at the typical (TT, 0.7 V, 25 C) and fast (FF, 0.77 V, 0 C)
# corners, for hold repair and the timing views
corner_libs = $(subst _SS_,_$(2)_,$(call slow_libs,$(1)))
TYPICAL_LIB_FILES := $(foreach vt,$(VT_NAMES),$(call corner_libs,$(vt),TT))
FAST_LIB_FILES := $(foreach vt,$(VT_NAMES),$(call corner_libs,$(vt),FF))

# The port constraints name an RVT buffer as the outside driver, so its
# library is read too, and its cells are never placed
DRIVER_LIB_FILES := $(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
TYPICAL_DRIVER_LIB_FILES := $(subst _SS_,_TT_,$(DRIVER_LIB_FILES))
FAST_DRIVER_LIB_FILES := $(subst _SS_,_FF_,$(DRIVER_LIB_FILES))

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEF_FILES := $(foreach tag,$(VT_TAGS),$(LEF_DIR)/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# Register files behind the RAM wrappers
MACRO_NAMES := fakeregfile_128x64 fakeregfile_32x46
MACRO_LIB_FILES := $(foreach macro,$(MACRO_NAMES),$(LIB_DIR)/$(macro).lib)
MACRO_LEF_FILES := $(foreach macro,$(MACRO_NAMES),$(LEF_DIR)/$(macro).lef)

# The register files have one timing view for every corner, and no layout
TYPICAL_MACRO_LIB_FILES := $(MACRO_LIB_FILES)
FAST_MACRO_LIB_FILES := $(MACRO_LIB_FILES)
MACRO_GDS_FILES :=
GDS_ALLOW_EMPTY := fakeregfile_*

# Synthesis reads the same macro views as the layout, unless a level says
# otherwise
SYNTH_MACRO_LIB_FILES = $(MACRO_LIB_FILES)

# Layouts of the cells, and the technology that maps the DEF's layers.
# The GDS merge runs in a Python that has KLayout's module.
PYTHON_EXE ?= python3
CELL_GDS_FILES := $(foreach tag,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt

# Cells kept out of synthesis and repair.
# DFFHQx4 has no scan twin, and scan flops come in by the swap after the
# floorplan.
DONT_USE_CELLS := *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_R DFFHQx4_* DFFLQx4_* SDF*

# Placement and rows
PLACE_SITE := asap7sc7p5t
TAP_CELL := TAPCELL_ASAP7_75t_L
TAP_DISTANCE := 25
TRACKS_TCL := $(PLATFORM_DIR)/openRoad/make_tracks.tcl
RC_TCL := $(PLATFORM_DIR)/setRC.tcl
RC_RULES := $(PLATFORM_DIR)/rcx_patterns.rules

# Scan twins, plain master pattern and its scan master
SCAN_SWAP := DFFHQNx1:SDFHx1 DFFHQNx2:SDFHx2 DFFHQNx3:SDFHx3 \
  DFFLQNx1:SDFLx1 DFFLQNx2:SDFLx2 DFFLQNx3:SDFLx3

# Buffer behind every port
PORT_BUFFER := BUFx2_ASAP7_75t_L

# Clock tree. The trunks are estimated on M5, and the tree is built from
# LVT buffers up to BUFx12 with a BUFx12 at the root.
CLOCK_WIRE_LAYER := M5
CLOCK_ROOT_BUFFER := BUFx12_ASAP7_75t_L
CLOCK_BUFFERS := BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
CLOCK_TRUNK_LAYERS := M5-M6

# Hold delay cells, barred from logic by the dont-use list and freed for
# hold repair alone
HOLD_BUFFERS := HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L

# A hold cell further than this from its loads, in um, is moved beside them
HOLD_CELL_REACH := 10
SCAN_ENABLE := scan_en

# Test ports that the functional constraints hold constant. Repair of slew,
# load and fan-out frees them, because the timer takes no slew on a net that
# a constant holds, and sign-off reads the slew of every net in every mode
TEST_PORTS := scan_en test_mode

# Filler cells of each threshold, widest first, since a gap beside an SLVT
# cell takes an SLVT filler
FILL_CELLS := $(foreach tag,$(VT_TAGS),FILLER_ASAP7_75t_$(tag) FILLERxp5_ASAP7_75t_$(tag))
