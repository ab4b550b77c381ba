# Lane sign-off configuration

include = "signoff/dmvr_lane.limits.toml"
design = "designs/dmvr_lane.json"

[files]
synth = "build/dmvr_lane/1_synth.v"
def = "build/dmvr_lane/final.def"
gds = "build/dmvr_lane/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dmvr_lane/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dmvr_lane/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/dmvr_lane/capture.sdc"]

[[mode]]
name = "bist"
sdc = ["constraints/dmvr_lane/bist.sdc"]

# Register files, with the project's behavioural models
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

# Port budgets, derived in doc/constraints.rst
[[timing.port]]
name = ["scan_out*"]
modes = ["func", "capture", "bist"]
output_pct = [0.0, 10.0]

# The inputs' minimum of 25 ps is 2.65% of the core period and 0.25% of the
# shift period
[[timing.port]]
name = ["*"]
modes = ["func", "capture", "bist"]
input_pct = [2.7, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.26, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# Bench on the lane's own ports, for the reset and test-clock behaviour of
# its BIST and macro ports that the top never drives
[[extra_bench]]
top = "dmvr_lane_port_tb"
files = ["tb/dmvr_lane_port_tb.sv"]
plusargs = ["+test=reset_bist", "+test=test_clock"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops replace plain ones after the floorplan and the chains are stitched after global placement"

[power]
workload = "+test=workload"

# Scan lockup latches, which the chain stitching adds after placement
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "low-phase lockup latches end every scan segment and sit at every partition and clock-domain crossing of a chain"

# Reserved sideband bits, which the specification ignores
[[allow]]
what = "unread_input"
names = ["win_data[485]", "win_data[486]", "win_data[487]", "win_data[488]", "win_data[489]", "win_data[490]", "win_data[491]", "win_data[492]", "win_data[493]", "win_data[494]", "win_data[495]", "win_data[496]", "win_data[497]", "win_data[498]", "win_data[499]", "win_data[500]", "win_data[501]", "win_data[502]", "win_data[503]", "win_data[504]", "win_data[505]", "win_data[506]", "win_data[507]", "win_data[508]", "win_data[509]", "win_data[510]"]
reason = "bits 510:485 of the first window beat are reserved and ignored, as the interface chapter's window beat table states"

# Filter pipelines whose registers synthesis re-encodes
[[retimed]]
registers = ["u_final.*", "u_search.*"]
reason = "synthesis shares and re-encodes registers of the filter and search pipelines, so their next states cannot be paired one to one with the RTL's; every lane output is proved equal to the RTL, the equivalence proof of the placed netlist with registers free passes, and the random runs cover what these registers feed"
