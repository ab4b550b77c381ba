# Lane settings

DESIGN := dmvr_lane

# Synthesis
SYNTH_SOURCES = $(RTL)
SYNTH_BLACKBOXES :=

# Every lane flop is on a chain, and the asynchronous-reset flop has no scan twin
DONT_USE_CELLS += DFFASRHQNx1_*

# Floorplan
# The outline is sized from the frozen RTL's detailed placement so that
# cells, taps and macros fill 54% of the core. The lane keeps its rows and
# grows in width.
DIE_WIDTH := 161.892
DIE_HEIGHT := 138.24
CORE_MARGIN := 0
TARGET_UTILIZATION := 54
UTILIZATION_TOLERANCE := 0.5
MACRO_HALO := 2
WINDOW_PAIR_GAP := 12
WINDOW_ROW_OFFSET := 14
ORIGINAL_COLUMN_GAP := 16
PIN_LAYER := M4
WINDOW_MACROS := *window*
ORIGINAL_MACROS := *original*
MIN_ROUTING_LAYER := M2
MAX_ROUTING_LAYER := M6
LEVEL_FLOORPLAN_SETTINGS := WINDOW_ROW_OFFSET WINDOW_PAIR_GAP ORIGINAL_COLUMN_GAP WINDOW_MACROS ORIGINAL_MACROS
export $(LEVEL_FLOORPLAN_SETTINGS)

# Power grid
GRID_PIN_LAYER := M6
GRID_MACRO_HALO := 1
LEVEL_GRID_SETTINGS := GRID_MACRO_HALO
export GRID_MACRO_HALO

# Scan chains, stitched after global placement in 16 segments from the west
# to the east edge, each ending in a lockup latch that opens on the low phase.
# The lane passes no partition and gates no scan output, and these empty
# settings keep the top's values out when the top's build calls this one.
SCAN_CHAINS := 16
SCAN_EXCLUDE :=
SCAN_LOCKUP := DLLx1_ASAP7_75t_L
SCAN_OUTPUT_GATE :=
SCAN_LANE_MAP :=

# Each band runs in tiles of 5 um, each holding the flops of one clock gate,
# the nearest tile next, and a hop longer than 10 um gets a buffer
# beside its launching flop. At SS an SDFHx1 output slows by about 1 ps for
# each um of wire that it drives, and the scan wire hangs on the functional
# net of the flop.
SCAN_BRANCH_BUFFER := BUFx2_ASAP7_75t_L
SCAN_BRANCH_LENGTH := 10
SCAN_GATE_TILE := 5

# Clocks of the equivalence proof
EQUIVALENCE_CLOCKS := clk

# Placement
PLACE_DENSITY := 0.62

# Clock tree and repair, in ps. The slew aim at SS keeps the typical
# clock-pin slew under 60 ps. At a skew limit of 25 ps the tree builder
# pads the faster branches to the slowest one, and a move of a few flops
# changed the tree between 613 and 967 buffers. From 30 ps on it keeps a
# tree of about 21 ps with 490 to 570 buffers, and the port registers stay
# within the 30 ps of the mean clock arrival that sign-off allows.
CLOCK_MAX_SKEW := 32
CLOCK_MAX_SLEW := 60
SETUP_MARGIN := 10
HOLD_MARGIN := 10

# Repair on the global routes works to the full slew limits
ROUTE_SLEW_MARGIN := 0

# ECO aim for hold on the routed lane, in ps. The flow's extraction read the
# worst hold end, an input register behind org_data, 1.6 ps above sign-off
# (6.6 against 5.1 ps), so the ECO stage pads the ends under 9.5 ps. In run
# lane-8 that took 5 buffers.
ECO_HOLD_MARGIN := 9.5

# Picture width in pixels, enough for single cells to show
IMAGE_WIDTH := 660

# Equivalence
# Prove the detail-placed netlist, chains included, with scan held off and the
# scan outputs taken off both sides, since the RTL ties them low
EQUIVALENCE_STAGE := 5_2_detail
EQUIVALENCE_REMOVED_PORTS := scan_out
