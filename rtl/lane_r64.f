rtl/vrf_clock_gate.sv
rtl/vrf_bank.sv
rtl/vrf_prefix_adder.sv
rtl/vrf_mac.sv
rtl/vrf_mac_array.sv
rtl/vrf_lane.sv
rtl/vrf_lane_r64.sv
models/fakeregfile_128x64.sv
