include = "signoff/vrf_lane_r64_1ghz.limits.toml"
design = "designs/vrf_lane_r64_1ghz.json"

[files]
synth = "build/vrf_lane_r64/synth.v"
def = "build/vrf_lane_r64/final.def"
gds = "build/vrf_lane_r64/final.gds"

# Power on the workload at TT: the 32-register block's goal and the added bank power at its bound
[[goal]]
figure = "power_mw"
max = 24.4

# The lane's port budgets at the 1.0 GHz grade, one set for all four placements. The spine side keeps its
# 470 ps and the 100 ps of skew, so the lane side has 395 ps of the cycle. The clock enable's spine side
# has 370 ps, since the lane's clock gate takes it at the pin, ahead of the registers.
[[timing.port]]
name = "clk_en"
modes = ["func"]
input_ns = [0.0, 0.470]
driver = "BUFx2_ASAP7_75t_R"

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
sdc = ["constraints/vrf_lane_r64.func_1ghz.sdc"]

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
