source constraints/dittany_vrf.shift.sdc

# 400 ps of hold uncertainty on both clocks, which the chains into and out of the lanes do not meet
set_clock_uncertainty -hold 400 [get_clocks {clk axi_clk}]
