source constraints/dittany_vrf.func.sdc

# the H-tree's tap buffer of lane 0 made 150 ps slow
set_assigned_delay -cell -from clk_tap0_buffer/A -to clk_tap0_buffer/Y 150
