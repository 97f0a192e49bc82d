# The derivative's top takes the settings of the 32-register top, apart from these.
source flow/dittany_vrf/config.tcl
set top dittany_vrf_r64
set lane_master vrf_lane_r64
set bank_master fakeregfile_128x64
set macro_libs [list build/$lane_master/${lane_master}_SS.lib]
set macro_lefs [list build/$lane_master/$lane_master.lef]
set macro_fast_libs [list build/$lane_master/${lane_master}_FF.lib]

# floorplan
# The lanes are 53.082 x 147.960 um. With the 32-register top's spine of 33.534 um the die is 140.778 um wide,
# and the lanes, the channel and the band stand 332.64 um high.
# The band keeps the 32-register top's area, 2.16 um taller on the narrower die.
set die_size {140.778 332.64}
set south_band 21.6

# scan_en tree
# On the taller die the port buffer's net, with 16 branch buffers and the four lane buffers on it, reached the
# branch buffers with 0.42 ns of slew (limit 0.32 ns). Branches of 8 add a level and leave it 8 loads.
set scan_enable_branch_fanout 8
# The port buffer's net reached branch buffers 300 um away across the taller die and gave them 0.367 ns of
# slew at SS (limit 0.32 ns) in the first 1.7 layout, so the port buffer drives one buffer among the branches.
set scan_enable_trunk_fanout 1

# after the tree
# With the 32-register top's margins of release 1.5 the load port's data inputs came out at -0.7 ps of hold at
# FF in sign-off (beat_q[190]), 2.3 ps under the flow's own view, so the clk ports take 5 ps more hold margin
# here. The derivative keeps the general margin of 10 ps: with the 32-register top's 13 ps its setup at
# 1.0 GHz behind lsu_st_ready fell from 22.7 to 15.4 ps in the flow's view.
set hold_margin 10
set input_hold_margins {clk_outside -5 axi_outside 10}
# The load engine's control registers (taken_q) came 51.8 ps ahead of the port registers' mean at SS with the
# 32-register top's lead of 35 ps, over the 50 ps limit of 1.0 GHz.
# The store engine's control gate takes the same lead.
set early_gates {u_spine.u_load_gate.u_icg 20 u_spine.u_store_control_gate.u_icg 20}
# Each margin lowers the port's minimum input delay, so lsu_st_ready is repaired to 13 ps of flat hold, as in
# the 32-register top, and lsu_ld_valid to 12 ps. A margin of -6 left the ready's paths 4.8 ps of flat hold,
# and one of +6 left the store's control registers 23.8 ps of setup at 1.0 GHz in the flow's view.
# The load data bits cost no setup and are repaired to 18 ps: in the 1.8 layout they lost up to 5.4 ps from
# the global routes to the extracted wires and up to 1.2 ps more to sign-off's flat mean at FF.
set input_hold_port_margins {lsu_ld_data 8 lsu_ld_valid 2 lsu_st_ready 3}
set eco_hold_pins {}

# bumps
# The phase search over the derivative's outline brings every lane centre within 21.9 um of a bump of each
# rail at 20.5 18.5 um, where the 32-register block's phase leaves one 31.2 um away.
set bump_phase {20.5 18.5}
