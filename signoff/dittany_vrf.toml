include = "signoff/dittany_vrf.limits.toml"
design = "designs/dittany_vrf.json"

[files]
synth = "build/dittany_vrf/synth.v"
def = "build/dittany_vrf/final.def"
gds = "build/dittany_vrf/final.gds"

# Ports that the specification's budgets leave out: the resets and the scan chains at half the period
# of their clock, the clock drivers, and every port in the shift mode at a fifth of its period.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "axi_rst_n"
modes = ["func"]
input_ns = [0.0, 1.176]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.588]
output_ns = [0.0, 0.588]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[timing.port]]
name = "*clk"
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

[[mode]]
name = "func"
sdc = ["constraints/dittany_vrf.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dittany_vrf.shift.sdc"]

[[macro]]
name = "vrf_lane"
lef = "build/vrf_lane/vrf_lane.lef"
gds = "build/vrf_lane/final.gds"
lib = { slow = "build/vrf_lane/vrf_lane_SS.lib", typical = "build/vrf_lane/vrf_lane_TT.lib", fast = "build/vrf_lane/vrf_lane_FF.lib" }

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
