# The derivative's lane takes the settings of the 32-register lane, apart from these.
source flow/vrf_lane/config.tcl
set top vrf_lane_r64
set sdc constraints/vrf_lane_r64.func_1ghz.sdc
set bank_master fakeregfile_128x64
set macro_libs [list $lib_dir/$bank_master.lib]
set macro_lefs [list $platform/lef/$bank_master.lef]

# floorplan
# A 128 x 64 bank is 33.6 um high. The pitch keeps the 32-register lane's gaps of about 3 um between banks
# and stays on the 2.16 um step of the bank origins.
set bank_pitch 36.72

# power grid
# The 128 x 64 bank's M4 supply pins run every 0.384 um to within 48 nm of its signal pins. A strap at 8.64 um,
# 0.26 um from the bank's pin edge, left two signal pins no access (8 M4 spacing faults after routing), so the
# straps start 1.08 um in and stay 1.9 um from that edge.
set strap_offset 1.08

# The same supply pins end 24 nm short of the signal pins' column. Where the router reached a pin by a via
# from M5, the via's M4 broke the spacing to them (14 M4 faults), so M5 is kept 0.3 um off that edge.
set bank_edge_keepout {M5 0.3}

# The lane's logic sits one level down, in the derivative's wrapper.
set clock_gate u_lane.u_clock_gate.u_icg

# clock tree
set tree_port_gates {u_lane.g_bank*.u_bank.u_read_gate.u_icg u_lane.g_bank*.u_bank.u_write_gate.u_icg}
