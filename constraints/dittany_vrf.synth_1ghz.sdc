# late inputs in synthesis
# Read after the functional constraints, by synthesis alone. The registers behind these inputs are clocked
# ahead of the port reference at SS, and the hold delay of their short paths costs as much again, neither of
# which synthesis sees, so it takes each input later than its budget and keeps it near the registers.
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival clk] -max 850 [get_ports lsu_st_ready]
set_input_delay {*}[at_mean_arrival clk] -max 820 [get_ports lsu_ld_valid]
set_input_delay {*}[at_mean_arrival clk] -max 700 [get_ports rst_n]
