include = "signoff/vrf_lane_r64.limits.toml"
design = "designs/vrf_lane_r64.json"

[files]
synth = "build/vrf_lane_r64/synth.v"
def = "build/vrf_lane_r64/final.def"
gds = "build/vrf_lane_r64/final.gds"

# Power on the workload at TT: the 32-register block's goal and the added bank power at its bound
[[goal]]
figure = "power_mw"
max = 20.8

# The lane's port budgets are its own, one set for all four placements. Every link input comes from a spine
# register and every output goes to one. Besides the 100 ps of skew, the spine side has 470 ps of the cycle.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.570]
output_ns = [0.0, 0.570]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/vrf_lane_r64.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrf_lane_r64.shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_128x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and every clock gate's test enable joins scan_en after synthesis"
