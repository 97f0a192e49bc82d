include = "signoff/vrf_lane.limits.toml"
design = "designs/vrf_lane.json"

[files]
synth = "build/vrf_lane/synth.v"
def = "build/vrf_lane/final.def"
gds = "build/vrf_lane/final.gds"

# Power on the workload at TT, with each bank port clocked only when enabled (release 1.1: 22.91 mW).
[[goal]]
figure = "power_mw"
max = 16.0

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
sdc = ["constraints/vrf_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vrf_lane.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["models/fakeregfile_64x64.sv"]
lef = "$FLOW_HOME/platforms/asap7/lef/fakeregfile_64x64.lef"
lib = { typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeregfile_64x64.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops and every clock gate's test enable joins scan_en after synthesis"
