source constraints/dittany_vrf.shift.sdc

# lsu_ld_valid left without its shift budget
unset_input_delay -clock clk [get_ports lsu_ld_valid]
