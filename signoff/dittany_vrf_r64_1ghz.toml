include = ["signoff/dittany_vrf_r64_1ghz.limits.toml", "signoff/dittany_vrf_r64.bumps.toml"]
design = "designs/dittany_vrf_r64_1ghz.json"

# Every rising edge of axi_clk falls on a rising edge of clk (Dittany-VRF interface, Clocks).
related_clocks = [["axi_clk", "clk"]]

# The routed lane's views and netlist. The early checks point at the placed lane's views, and the checks
# that need only the sources at the lane's RTL, since neither has a routed lane to read.
[vars]
lane = "build/vrf_lane_r64"
lane_model = "build/vrf_lane_r64/final_logic.v"

[files]
synth = "build/dittany_vrf_r64/synth.v"
def = "build/dittany_vrf_r64/final.def"
gds = "build/dittany_vrf_r64/final.gds"

# Power on the workload at TT: the 32-register block's goal and the added bank power at its bound
[[goal]]
figure = "power_mw"
max = 104.8

# Ports that the specification's budgets leave out: the resets and the scan chains at half the period
# of their clock, the clock drivers, and every port in the shift mode at a fifth of its period.
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.0, 0.500]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "axi_rst_n"
modes = ["func"]
input_ns = [0.0, 1.000]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]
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
sdc = ["constraints/dittany_vrf.func_1ghz.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dittany_vrf.shift.sdc"]

# The top's gate-level runs take the lane's routed netlist, so that they simulate both levels as gates.
[[macro]]
name = "vrf_lane_r64"
model = ["$lane_model"]
lef = "$lane/vrf_lane_r64.lef"
gds = "build/vrf_lane_r64/final.gds"
report = "build/signoff/vrf_lane_r64_1ghz/report.json"
lib = { slow = "$lane/vrf_lane_r64_SS.lib", typical = "$lane/vrf_lane_r64_TT.lib", fast = "$lane/vrf_lane_r64_FF.lib" }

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

# The scan ports carry no data in the functional mode, whose constraints keep only their hold (Dittany-VRF
# interface, section Scan), so sign-off takes them for asynchronous inputs there. Inside a lane they reach only
# scan multiplexers, which scan_en holds on the functional input; the spine's own chains end in its scan
# multiplexers, which the case analysis closes here.
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_lane*.scan_in"]
modes = ["func"]
reason = "scan data, which no register takes while scan_en is low, as the equivalence of the scan-inserted netlists with scan_en at 0 shows"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp", "s_axi_rresp"]
reason = "both AXI4-Lite responses are always OKAY (Dittany-VRF interface, Control registers)"

[[allow]]
what = "unread_input"
names = [
  "disp_instr[30]", "disp_instr[31]", "disp_instr[32]",
  "disp_instr[33]", "disp_instr[34]", "disp_instr[35]", "disp_instr[36]", "disp_instr[37]", "disp_instr[38]",
  "disp_instr[39]", "disp_instr[40]", "disp_instr[41]", "disp_instr[42]", "disp_instr[43]", "disp_instr[44]",
  "disp_instr[45]", "disp_instr[46]", "disp_instr[47]", "disp_instr[48]", "disp_instr[49]", "disp_instr[50]",
  "disp_instr[51]", "disp_instr[52]", "disp_instr[53]", "disp_instr[54]", "disp_instr[55]", "disp_instr[56]",
  "disp_instr[57]", "disp_instr[58]", "disp_instr[59]", "disp_instr[60]", "disp_instr[61]", "disp_instr[62]",
  "disp_instr[63]",
]
reason = "bits 63 to 30 of the instruction word are ignored (Dittany-VRF interface, Instruction word)"

[[allow]]
what = "unread_input"
names = [
  "s_axi_wdata[2]", "s_axi_wdata[3]", "s_axi_wdata[4]", "s_axi_wdata[5]", "s_axi_wdata[6]",
  "s_axi_wdata[7]", "s_axi_wdata[8]", "s_axi_wdata[9]", "s_axi_wdata[10]", "s_axi_wdata[11]", "s_axi_wdata[12]",
  "s_axi_wdata[13]", "s_axi_wdata[14]", "s_axi_wdata[15]", "s_axi_wdata[16]", "s_axi_wdata[17]", "s_axi_wdata[18]",
  "s_axi_wdata[19]", "s_axi_wdata[20]", "s_axi_wdata[21]", "s_axi_wdata[22]", "s_axi_wdata[23]", "s_axi_wdata[24]",
  "s_axi_wdata[25]", "s_axi_wdata[26]", "s_axi_wdata[27]", "s_axi_wdata[28]", "s_axi_wdata[29]", "s_axi_wdata[30]",
  "s_axi_wdata[31]", "s_axi_wstrb",
]
reason = "a write changes CTRL bit 0 and STATUS bit 1 alone, and wstrb is ignored (Dittany-VRF interface, Control registers)"
