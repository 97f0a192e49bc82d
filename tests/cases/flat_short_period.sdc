source constraints/dittany_vrf.func.sdc

# 700 ps of setup uncertainty on clk, which no register path of the design meets
set_clock_uncertainty -setup 700 [get_clocks clk]
