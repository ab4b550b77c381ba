# Top settings

DESIGN := dmvr_top

# Synthesis, with the lanes as hardened blocks
SYNTH_SOURCES = $(RTL)
SYNTH_BLACKBOXES := dmvr_lane
LANE_VIEWS := $(BUILD)/dmvr_lane
SYNTH_MACRO_LIB_FILES := $(MACRO_LIB_FILES) $(LANE_VIEWS)/trial/dmvr_lane.lib

# Layout, on the routed lane's abstract, timing views and GDS
MACRO_LEF_FILES += $(LANE_VIEWS)/dmvr_lane.lef
MACRO_LIB_FILES += $(LANE_VIEWS)/dmvr_lane_slow.lib
TYPICAL_MACRO_LIB_FILES += $(LANE_VIEWS)/dmvr_lane_typical.lib
FAST_MACRO_LIB_FILES += $(LANE_VIEWS)/dmvr_lane_fast.lib
MACRO_GDS_FILES += $(LANE_VIEWS)/final.gds

# Floorplan
# Lanes stand in two columns of four. Spines carry the wide buses: the west
# spine beside the west column, the central spine between the columns, the
# east spine beside the east column, and the horizontal spine between the
# second and third lanes of each column. Other gaps are plain channels.
WEST_SPINE := 40
CENTRAL_SPINE := 40
EAST_SPINE := 24
HORIZONTAL_SPINE := 40
CHANNEL := 10.8
MAX_CHANNEL := 12
CONTROL_STRIP := 30
NORTH_MARGIN := 5.4
CORE_MARGIN := 0
MACRO_HALO := 2
PIN_LAYER := M4
SOUTH_PIN_LAYER := M5
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M7
LEVEL_FLOORPLAN_SETTINGS := WEST_SPINE CENTRAL_SPINE EAST_SPINE HORIZONTAL_SPINE CHANNEL \
  CONTROL_STRIP NORTH_MARGIN SOUTH_PIN_LAYER
export $(LEVEL_FLOORPLAN_SETTINGS)

# Power grid
GRID_PIN_LAYER := M9
BUMP_PITCH := 50
LEVEL_GRID_SETTINGS := BUMP_PITCH
export BUMP_PITCH

# Scan chains, stitched after global placement through a share of the top's
# flops and then one segment of every lane. The TAP's own flops control the
# test and stay off the chains. So does the first stage of every
# synchronizer, because a scan connection would load its output beside the
# second stage. The database escapes the brackets of a name and the DEF
# does not, so the synchronizer pattern is given in both forms.
SCAN_CHAINS := 16
SCAN_EXCLUDE := u_tap.* *_sync.stage?0?* *_sync.stage??0??*
SCAN_LOCKUP := DLLx1_ASAP7_75t_L
SCAN_OUTPUT_GATE := AND2x2_ASAP7_75t_L
SCAN_LANE_MAP := $(LANE_VIEWS)/chains.json

# Clocks of the equivalence proof
EQUIVALENCE_CLOCKS := clk pclk tck

# Placement
PLACE_DENSITY := 0.5

# Spine repeaters, placed along the spine nets before repair
SPINE_REPEATER := BUFx12_ASAP7_75t_L
SPINE_PITCH := 150
LEVEL_PLACE_SETTINGS := SPINE_REPEATER SPINE_PITCH
export SPINE_REPEATER SPINE_PITCH

# Clock tree and repair, in ps. The tree builder balances the top's
# registers against the lanes' clock-pin latencies from their timing views.
# The trunks may cross the lanes on M7. The tree aims at 50 ps of slew, below
# the lane's 60, because at 60 the clock slew check read four clock-buffer
# inputs of run top-8 up to 79.5 ps on sign-off's extraction, over the
# 75 ps clock-path limit, where the flow's own extraction read none over it
CLOCK_MAX_SKEW := 25
CLOCK_MAX_SLEW := 50
CLOCK_TRUNK_LAYERS := M6-M7
SETUP_MARGIN := 10
HOLD_MARGIN := 10

# Repair on the global routes keeps 15% of every slew limit in hand,
# because repair sizes most spine repeaters down to BUFx2 and the extracted
# wires of run topbuf-3 then put nine pins up to 28 ps over 320 ps at SS
ROUTE_SLEW_MARGIN := 15
LEVEL_ROUTE_SETTINGS := ROUTE_SLEW_MARGIN

# The ECO stage pads every mode to 13 ps of hold, so that sign-off keeps
# the 7.5 ps that the top must hold at FF. The flow's extraction gives the
# clock trunk nets less capacitance than sign-off's, and on the routed top
# of run top-8 sign-off read the hold of the 4,939 ends under 30 ps up to
# 5.0 ps lower than the flow (median 0.5 ps), worst on scan hops between
# result-merge registers whose clocks part high in the tree
ECO_HOLD_MARGIN := 13

# Cells added after synthesis are counted from the scan swap on, so that
# the buffers of timing-driven global placement, the scan stitching and the
# port buffers count too
ADDED_STAGES := 4_scan 5_1_global 5_1_stitch 5_2_detail 6_cts 7_1_groute 7_2_route 7_3_eco 8_final

# Picture width in pixels, enough for single cells to show
IMAGE_WIDTH := 1400

# Equivalence
# Prove the globally placed netlist: once stitched, the top drives the lanes'
# scan inputs, which the proof compares at the lanes' boxes against the RTL's
# zeros, so the stitched top is left to sign-off's own checks
EQUIVALENCE_STAGE := 5_1_global
EQUIVALENCE_REMOVED_PORTS := 
