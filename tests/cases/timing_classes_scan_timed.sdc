# A copy of the 850 MHz functional constraints with their two false paths of the scan ports taken out, the one on
# setup from scan_in and the one on setup to scan_out, together with their comments.
# clk
create_clock -name clk -period 1176 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# axi_clk
# The core divides axi_clk from clk, and every rising edge of axi_clk falls on a rising edge of clk.
# Both are ports, so no generated clock can tie them. Both waveforms rise at 0, and the two are timed as one synchronous system.
create_clock -name axi_clk -period 2352 -waveform {0 1176} [get_ports axi_clk]
set_clock_uncertainty -setup 35 [get_clocks axi_clk]
set_clock_uncertainty -hold 8 [get_clocks axi_clk]

# scan_en is held low in the functional mode, which closes the scan multiplexers and every clock gate's test enable.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set axi_outside [at_mean_arrival axi_clk]

# dispatch
set_input_delay {*}$clk_outside -max 530 [get_ports {disp_valid disp_instr*}]
set_input_delay {*}$clk_outside -min 0 [get_ports {disp_valid disp_instr*}]
set_output_delay {*}$clk_outside -max 470 [get_ports disp_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports disp_ready]

# completion
set_output_delay {*}$clk_outside -max 470 [get_ports cmpl_*]
set_output_delay {*}$clk_outside -min 0 [get_ports cmpl_*]

# load and store
set_input_delay {*}$clk_outside -max 590 [get_ports {lsu_ld_valid lsu_ld_data* lsu_st_ready}]
set_input_delay {*}$clk_outside -min 0 [get_ports {lsu_ld_valid lsu_ld_data* lsu_st_ready}]
set_output_delay {*}$clk_outside -max 590 [get_ports {lsu_ld_ready lsu_st_valid lsu_st_data*}]
set_output_delay {*}$clk_outside -min 0 [get_ports {lsu_ld_ready lsu_st_valid lsu_st_data*}]

# AXI4-Lite
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_wvalid s_axi_wdata* s_axi_wstrb* s_axi_bready
  s_axi_arvalid s_axi_araddr* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready
  s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$axi_outside -max 940 $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 940 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# resets, half of the period of their clock
set_input_delay {*}$clk_outside -max 588 [get_ports rst_n]
set_input_delay {*}$clk_outside -min 0 [get_ports rst_n]
set_input_delay {*}$axi_outside -max 1176 [get_ports axi_rst_n]
set_input_delay {*}$axi_outside -min 0 [get_ports axi_rst_n]

# scan chains
# The scan ports carry no data in the functional mode: scan_en is held low, which closes every scan
# multiplexer, and the outside does not capture scan_out (the Dittany-VRF interface, section Scan). Their
# budgets of half the period of their clock serve the hold checks here and the shift mode, which times their
# setup.
set clk_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]
  scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15] scan_in[16]
  scan_in[17] scan_in[18] scan_in[19] scan_in[20] scan_in[21] scan_in[22] scan_in[23]}]
set clk_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]
  scan_out[16] scan_out[17] scan_out[18] scan_out[19] scan_out[20] scan_out[21] scan_out[22] scan_out[23]}]
set_input_delay {*}$clk_outside -max 588 $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max 588 $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out
set_input_delay {*}$axi_outside -max 1176 [get_ports {scan_in[24]}]
set_input_delay {*}$axi_outside -min 0 [get_ports {scan_in[24]}]
set_output_delay {*}$axi_outside -max 1176 [get_ports {scan_out[24]}]
set_output_delay {*}$axi_outside -min 0 [get_ports {scan_out[24]}]
