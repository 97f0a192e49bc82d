# The lane's timing views are written from this file, which holds the functional constraints of the 1.0 GHz grade
# without their port drivers and without the false paths on the scan pins' setup. A driving cell on the clock
# port would be counted into every arc of the model. The own check lane_views holds the rest of this file to the
# functional constraints, line for line.

# clk
create_clock -name clk -period 1000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is held low in the functional mode, which closes the scan multiplexers and the clock gate's test enable.
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# the banks have a typical view only, so they are derated by 10% each way
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# load
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# spine links
# Every link input comes from a spine register and every output goes to one, a cycle each way.
# The spine side is given 470 ps of the cycle and 100 ps of skew between spine and lane registers, as at 850 MHz, so the lane side has 395 ps.
set links_in [get_ports {ctl_* dn_data* rst_n}]
set links_out [get_ports up_data*]
set_input_delay {*}$outside -max 570 $links_in
set_input_delay {*}$outside -min 0 $links_in
set_output_delay {*}$outside -max 570 $links_out
set_output_delay {*}$outside -min 0 $links_out

# lane clock enable
# The lane's clock gate is clocked at the pin, about 245 ps ahead of the lane's registers, which the delay counts
# from. Its spine side is given 370 ps, so the lane side has 495 ps.
set_input_delay {*}$outside -max 470 [get_ports clk_en]
set_input_delay {*}$outside -min 0 [get_ports clk_en]

# scan chains
# The views keep the scan pins' setup arcs, because the top's shift mode times the lane's scan pins through
# these same views. The functional constraints cut that setup with a false path, which is left out here.
set_input_delay {*}$outside -max 570 [get_ports scan_in*]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_output_delay {*}$outside -max 570 [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
