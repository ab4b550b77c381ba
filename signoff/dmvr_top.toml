# Top sign-off configuration

# The bump feed points come from the power grid step (make power-sources)
include = ["signoff/dmvr_top.limits.toml", "flow/dmvr_top/power_sources.toml"]
design = "designs/dmvr_top.json"

[files]
synth = "build/dmvr_top/1_synth.v"
def = "build/dmvr_top/final.def"
gds = "build/dmvr_top/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmvr_top/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmvr_top/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dmvr_top/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dmvr_top/bist.sdc"]

# Register files inside the lanes, with the project's behavioural models
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

# Hardened lane, with the views that its own flow writes. An early run on a
# placed lane can point all three timing views at its one estimated view with
# -D lane_slow=... -D lane_typical=... -D lane_fast=...
[vars]
lane_slow = "build/dmvr_lane/dmvr_lane_slow.lib"
lane_typical = "build/dmvr_lane/dmvr_lane_typical.lib"
lane_fast = "build/dmvr_lane/dmvr_lane_fast.lib"

[[macro]]
name = "dmvr_lane"
lef = "build/dmvr_lane/dmvr_lane.lef"
gds = "build/dmvr_lane/final.gds"
lib = { slow = "$lane_slow", typical = "$lane_typical", fast = "$lane_fast" }

# Budgets of the TAP and scan ports at the functional periods, derived in doc/constraints.rst
[[timing.port]]
name = ["tms", "tdi", "tdo"]
modes = ["func", "capture", "bist"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

[[timing.port]]
name = ["scan_in*"]
modes = ["func", "capture", "bist"]
input_pct = [0.0, 10.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture", "bist"]
output_pct = [0.0, 10.0]

# Resets in the test modes, where test_mode hands them to the tester
[[crossing]]
scheme = "other"
from = ["rst_n", "presetn"]
modes = ["shift", "capture"]
reason = "test_mode bypasses both reset synchronizers, and the tester changes rst_n and presetn only while the clocks are stopped"

# Resets in mission mode
[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func", "bist"]
reason = "each asynchronous reset enters only its own two-stage dmvr_sync, in the core and APB domains"

[[crossing]]
scheme = "other"
from = ["trst_n"]
reason = "IEEE 1149.1 resets the TAP controller directly, and the tester releases trst_n on a falling TCK edge with the release bounded to half a TCK period"

# Flags between the core, APB and TAP domains
[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.port_enable*", "u_regfile.snapshot_request*", "u_input_port.port_open*", "u_event_counters.snapshot_ack*", "u_bist_ctrl.bist_state*", "u_tap.bist_request*", "u_bist_ctrl.bist_request_ack*"]
reason = "single-bit levels and four-phase handshakes through two-stage dmvr_sync synchronizers; the two-bit BIST state is taken only when two synchronized samples agree"

# Words taken under a synchronized flag
[[crossing]]
scheme = "qualified"
from = ["u_event_counters.snapshot[*", "u_bist_ctrl.bist_fail[*"]
reason = "the counter snapshot is held from the request until the acknowledge falls, and the fail flags change only while the BIST state is busy; each is loaded only under its synchronized flag"

# The lanes' scan inputs, which the RTL ties low, are held at 0 as well:
# stitching drives them from the top's chains, and with scan_en at 0 no lane
# reads them, as the lane's own proof shows with those inputs free
[[inserted]]
hold = { scan_en = 0, "u_lane_*/scan_in*" = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace plain ones after the floorplan, and the chains are stitched after global placement through the lanes' scan inputs, which the lane ignores while scan_en is 0"

[power]
workload = "+test=workload"

# Scan lockup latches, which the chain stitching adds after placement
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "low-phase lockup latches end every scan segment and sit at every partition and clock-domain crossing of a chain"

# APB write data bits that no register holds
[[allow]]
what = "unread_input"
names = ["pwdata[1]", "pwdata[2]", "pwdata[3]", "pwdata[4]", "pwdata[5]", "pwdata[6]", "pwdata[7]", "pwdata[8]", "pwdata[9]", "pwdata[10]", "pwdata[11]", "pwdata[12]", "pwdata[13]", "pwdata[14]", "pwdata[15]", "pwdata[16]", "pwdata[17]", "pwdata[18]", "pwdata[19]", "pwdata[20]", "pwdata[21]", "pwdata[22]", "pwdata[23]", "pwdata[24]", "pwdata[25]", "pwdata[26]", "pwdata[27]", "pwdata[28]", "pwdata[29]", "pwdata[30]", "pwdata[31]"]
reason = "CONTROL, the only writable register, holds bit 0 alone, and the interface chapter's register map leaves the other bits of every write ignored"
