set top vrf_lane
set sdc constraints/vrf_lane.func_1ghz.sdc
set bank_master fakeregfile_64x64
set macro_libs [list $lib_dir/$bank_master.lib]
set macro_lefs [list $platform/lef/$bank_master.lef]

# floorplan
set utilization 0.54
set core_margin 0.54
set bank_pitch 30.24
set bank_halo {2.16 0.27}
set hold_room {3.24 50}
set tap_distance 25
set gate_inset 3.0
set clock_gate u_clock_gate.u_icg

# power grid
set rail_width 0.018
# The straps are the lane's supply pins, and the top feeds the lane's current along them to its M8 straps.
# At 0.408 um pdngen takes stretched fixed vias onto the bank pins, which break rule M4.W.3; 0.312 um takes none.
set strap_width 0.312
set strap_pitch 5.4
set strap_offset 2.7

# routing
set signal_layers M2-M5
set clock_layers M4-M5
set layer_adjustment 0.25
set route_setup_margin 10
# The cells' pins are on M1 beside their V0 cuts, and a routed M1 wire that meets a pin there breaks rule
# V0.M1.AUX.3, so routing starts on M2 and reaches the pins through V1.
set route_bottom_layer M2
set route_top_layer M5

# endpoints allowed to stay unconstrained
set open_endpoints {}

# placement
set place_density 0.62
set setup_margin 0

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
set spare_pitch {14.4 13.5}
set spare_reach 18.0
set lock_spares 1

# scan chains: the chain numbers of each clock source
set scan_chains {clk {0 1 2 3 4}}
set scan_chain_limit 1200
set scan_strip 1.08
# Chains take flops in units under one clock gate, and a gate's larger group in units of this size.
set scan_unit 16
set scan_unit_strip 3.24

# scan_en tree
set scan_enable_leaf_cell BUFx4_ASAP7_75t_R
set scan_enable_leaf_fanout 24
set scan_enable_branch_cell BUFx8_ASAP7_75t_R
set scan_enable_branch_fanout 8
set scan_enable_trunk_cell BUFx12f_ASAP7_75t_R

# clock tree
set clock_wire_layer M5
set clock_skew 30
set tree_port_gates {g_bank*.u_bank.u_read_gate.u_icg g_bank*.u_bank.u_write_gate.u_icg}
set macro_clock_offset 1.5
# A port's clock pin loads 25 fF, on which the wrapper's ICGx2 gave 204 ps of slew at SS. The SLVT gate
# keeps the port ahead of the flops at FF too, where an RVT gate clocked it 16 ps after its address registers.
set port_gate_cell ICGx5_ASAP7_75t_SL
# Banks clocked ahead of the flops meet their 50 ps input hold with fewer buffers.
set bank_clock_lead 55
set bank_clock_window 15

# repair after the tree
set cts_setup_margin 20
set hold_margin 13

# fill
# Each threshold has its own implant, so each gets fill cells of its own flavour.
set fill_cells {}
foreach flavour {R L SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} { lappend fill_cells ${cell}_ASAP7_75t_$flavour }
}
