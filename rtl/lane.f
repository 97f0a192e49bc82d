rtl/vrf_clock_gate.sv
rtl/vrf_bank.sv
rtl/vrf_prefix_adder.sv
rtl/vrf_mac.sv
rtl/vrf_mac_array.sv
rtl/vrf_lane.sv
models/fakeregfile_64x64.sv
