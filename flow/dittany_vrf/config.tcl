set top dittany_vrf
set sdc constraints/dittany_vrf.func_1ghz.sdc
set shift_sdc constraints/dittany_vrf.shift.sdc
set lane_master vrf_lane
set bank_master fakeregfile_64x64
set macro_libs [list build/$lane_master/${lane_master}_SS.lib]
set macro_lefs [list build/$lane_master/$lane_master.lef]
set macro_fast_libs [list build/$lane_master/${lane_master}_FF.lib]

# floorplan
set core_margin 0.54
# The outline is that of release 1.3, and the spine takes what the lanes leave of its width.
set die_size {157.086 278.64}
set min_spine_width 30.0
set south_band 19.44
set channel 10.8
set north_margin 2.16
set lane_halo {1.08 5.4}
set tap_distance 25

# power grid
set rail_width 0.018
set strap_width 0.216
set strap_pitch 5.4
set strap_offset 2.7
# The lanes' 102 mW leave a mesh of 1.6 um straps every 21.6 um on M8 and 10.8 um on M9 at 5.1% of static drop.
# Both layers now carry a strap of each rail every 5.4 um; wider M9 straps at that pitch break its spacing rule.
set upper_width 1.6
set upper_pitch 5.4
set upper_offset 5.4
set top_pitch 5.4
set top_width 1.6

# bumps over the core, each rail on a 50 um grid, VSS a half step from VDD in both directions
set bump_pitch 50.0
set bump_size 16.0
# the phase of release 1.2, which the integration notes give
set bump_phase {13.0 23.5}

# routing
set signal_layers M2-M7
set clock_layers M6-M7
# The cells' pins are on M1 beside their V0 cuts, and a routed M1 wire that meets a pin there breaks rule
# V0.M1.AUX.3, so routing starts on M2 and reaches the pins through V1.
set route_bottom_layer M2
set route_top_layer M7

# scan_en tree
set scan_enable_leaf_cell BUFx4_ASAP7_75t_R
set scan_enable_leaf_fanout 24
set scan_enable_branch_cell BUFx8_ASAP7_75t_R
# Branches of 20 left the port buffer's net 0.325 ns of slew at SS at two branch buffers (limit 0.32 ns) once
# the spine's placement changed in 1.6; branches of 8 add a level, as in the derivative.
set scan_enable_branch_fanout 8
set scan_enable_trunk_cell BUFx12f_ASAP7_75t_R
# The port buffer drives one buffer among the branches, as in the derivative since 1.7: with the store port's
# registers moved in 1.8 its net gave a branch buffer 0.327 ns of slew at SS.
set scan_enable_trunk_fanout 1

# clock tree
set tree_buffer BUFx12f_ASAP7_75t_R
set root_buffer BUFx16f_ASAP7_75t_R
set tap_buffer BUFx4f_ASAP7_75t_R
set tap_gap 1.62
set tree_buffers {BUFx4f_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12f_ASAP7_75t_R}
set delay_cell BUFx2_ASAP7_75t_R
# gates clocked ahead of the spine's mean, with their lead in ps at SS
# The load engine takes lsu_ld_data and the store engine's control registers take lsu_st_ready, both at a
# minimum input delay of zero. The store engine's beat entries stay at the mean.
set early_gates {u_spine.u_load_gate.u_icg 35 u_spine.u_store_control_gate.u_icg 35}

# endpoints allowed to stay unconstrained
# Each lane ties its scan outputs low until the chains are stitched, so its timing view has no arc to them.
set open_endpoints [list {scan_out\[[0-9]\]} {scan_out\[1[0-9]\]}]

# placement
set place_density 0.55
# Setup is repaired to 40 ps at 1.0 GHz at placement, after the tree and on the global routes, so that the
# port and issue paths keep 30 ps in sign-off, whose port reference can lie a few ps later than the flow's.
set setup_margin 40

# spare cells
set spare_set {
  inv_a INVx1_ASAP7_75t_R
  inv_b INVx1_ASAP7_75t_R
  buf BUFx2_ASAP7_75t_R
  nand2 NAND2x1_ASAP7_75t_R
  nor2 NOR2x1_ASAP7_75t_R
  aoi22 AOI22x1_ASAP7_75t_R
  oai22 OAI22x1_ASAP7_75t_R
  ao22 AO22x1_ASAP7_75t_R
  xor2 XOR2x2_ASAP7_75t_R
  flop DFFHQNx1_ASAP7_75t_R
}
set spare_tie TIELOx1_ASAP7_75t_R
set spare_pitch {21.6 21.6}
set spare_reach 20.5

# after the tree
# Hold falls by 3 to 4 ps from the repair on global routes to the extracted wires (buffer_q SI at 6.3 ps with
# 10 ps of margin), so the margin is 13 ps, and the clk ports' raised by as much, which keeps their repair.
set hold_margin 13
# Repair refers the clk ports to a register near the flat mean arrival. At FF its early arrival lies about
# 24 ps ahead of the top's sign-off reference, so their hold is repaired against an earlier launch already, and
# their minimum input delays are raised by the general hold margin. A margin on top cost the 1.0 GHz load and
# store port paths their setup in hold buffers. The axi_clk ports have the same reference in both.
set input_hold_margins {clk_outside -13 axi_outside 10}
# lsu_st_ready and lsu_ld_valid are repaired to the general margin and 10 ps of flat hold. Each picosecond of
# hold delay on their paths at FF costs two to three of setup at SS.
# The load data bits reach only their beat registers, whose setup has some 340 ps to spare at 1.0 GHz, so they
# take hold delay at no cost. Their repair target is 22 ps: in the 1.8 layout they lost up to 4.3 ps from the
# global routes to the extracted wires, and up to 8.7 ps more from the flow's flat reference to sign-off's
# flat mean at FF, which left lsu_ld_data[249] at +0.3 ps in sign-off.
set input_hold_port_margins {lsu_ld_data 9 lsu_ld_valid -3 lsu_st_ready 0}

# lsu_st_ready reaches some 70 store and completion registers, lsu_ld_valid the load engine's count and rst_n
# 134 registers. Their trunks are kept free of hold cells, which would delay every path from the port for the
# sake of the shortest, and the eco stage takes out the hold cells on their paths that the extracted wires
# show to be more than needed.
set hold_branch_ports {lsu_st_ready lsu_ld_valid rst_n}
set hold_trim_ports {lsu_st_ready lsu_ld_* rst_n}

# delay cells after routing
# rst_n reaches the handshake output registers through one gate since 1.7, and its path to cmpl_valid had
# -0.1 ps of flat hold at SS on the routed top. Repairing rst_n to the general margin instead cost the store
# port's 1.0 GHz setup 19 ps through the hold delay that the repair placed on lsu_st_ready's paths.
set eco_hold_pins {{u_spine.u_completion.cmpl_valid$_SDFF_PP0_/D} HB1xp67_ASAP7_75t_R}

# fill
set fill_cells {FILLER_ASAP7_75t_R FILLER_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_R FILLERxp5_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL}

# scan chains: the chain numbers of each clock source
set scan_chains {clk {20 21 22 23} axi_clk {24}}
set scan_chain_limit 1200
set scan_strip 1.08
# Chains take flops in units under one clock gate, and a gate's larger group in units of this size.
set scan_unit 16
set scan_unit_strip 3.24
