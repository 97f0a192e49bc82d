# STATUS.ERROR and revision 0x02 in ID, made from the spine's spare cells on the 1.2 layout
# The stage checks each distance against the layout, in um between cell origins (Manhattan): for a signal
# net the farthest other cell or port on it, for a clock net the nearest other register.

spare	set	distance_um	serves
spare_0_2_flop	0_2	22.8	u_axi_regs.write_clear_q, the port register of s_axi_wdata[1]
spare_0_2_buf	0_2	14.5	hold delay on s_axi_wdata[1]
spare_0_2_xor2	0_2	21.9	hold delay on s_axi_wdata[1], a buffer with its other input on the tie
spare_0_1_buf	0_1	21.9	hold delay on s_axi_wdata[1]
spare_0_1_inv_a	0_1	0.3	hold delay on s_axi_wdata[1]
spare_0_1_inv_b	0_1	22.8	hold delay on s_axi_wdata[1]
spare_0_2_nand2	0_2	19.1	clear request, address bits 11:5
spare_0_2_oai22	0_2	20.6	clear request, address bits 1:0
spare_0_2_aoi22	0_2	19.8	clear request, address bits 4 and 2
spare_0_2_nor2	0_2	8.6	clear request, address bit 3 and write data bit 1
spare_0_2_ao22	0_2	21.5	clear request, the write take
spare_0_1_nor2	0_1	20.6	clear request
spare_0_1_nand2	0_1	21.5	clear request
spare_0_1_aoi22	0_1	19.8	clear request, high for the axi_clk cycle that ends with the take
spare_0_1_ao22	0_1	18.7	clear request, inverted
spare_0_1_flop	0_1	13.1	u_counters.error_clear_seen
spare_0_1_oai22	0_1	56.5	clear at the clk edge that takes the write
spare_1_4_flop	1_4	8.2	u_counters.error_flag, STATUS.ERROR
spare_1_4_aoi22	1_4	56.5	error_flag held unless cleared
spare_1_4_ao22	1_4	19.7	error_flag next state
spare_1_4_inv_a	1_4	21.0	error_flag to the read sample
spare_0_3_flop	0_3	21.0	u_axi_regs.error_seen_q
spare_0_3_nor2	0_3	14.7	STATUS read decode
spare_0_3_aoi22	0_3	16.3	error_seen_q under the read reset
spare_0_3_ao22	0_3	15.5	read data bit 1
spare_0_3_oai22	0_3	20.0	read data bit 9, ID revision bit
spare_0_2_inv_b	0_2	6.2	read data bit 8, constant high in place of the ID term

instance	pin	net	makes
# write data bit 1, registered at the write offer
spare_0_2_buf	A	s_axi_wdata[1]	wdata1_delay_a = s_axi_wdata[1]
spare_0_2_buf	Y	eco_wdata1_delay_a	
spare_0_2_xor2	A	eco_wdata1_delay_a	wdata1_delay_b = wdata1_delay_a ^ 0
spare_0_2_xor2	B	spare_0_2_low	
spare_0_2_xor2	Y	eco_wdata1_delay_b	
spare_0_1_buf	A	eco_wdata1_delay_b	wdata1_delay_c = wdata1_delay_b, by way of set 0_1 for the wire's delay
spare_0_1_buf	Y	eco_wdata1_delay_c	
spare_0_1_inv_a	A	eco_wdata1_delay_c	wdata1_delay_d = !wdata1_delay_c
spare_0_1_inv_a	Y	eco_wdata1_delay_d	
spare_0_1_inv_b	A	eco_wdata1_delay_d	wdata1_delay_e = !wdata1_delay_d
spare_0_1_inv_b	Y	eco_wdata1_delay_e	
spare_0_2_flop	CLK	clknet_0__03946_	the branch gated by the write offer, beside write_addr_q and write_bit_q
spare_0_2_flop	D	eco_wdata1_delay_e	
spare_0_2_flop	QN	eco_write_clear_n	write_clear_n = !write_clear_q
# clear request: write_take && write_addr_q == 0x008 && write_clear_q
spare_0_2_nand2	A	_11331_	address_high_n = !(write_addr_q[8:5] == 0 && write_addr_q[11:9] == 0)
spare_0_2_nand2	B	_11332_	
spare_0_2_nand2	Y	eco_address_high_n	
spare_0_2_oai22	A1	_03325_	address_low_n = !(!write_addr_q[0] && !write_addr_q[1])
spare_0_2_oai22	A2	_03325_	
spare_0_2_oai22	B1	_03326_	
spare_0_2_oai22	B2	_03326_	
spare_0_2_oai22	Y	eco_address_low_n	
spare_0_2_aoi22	A1	_03327_	address_middle_n = !(!write_addr_q[2] && !write_addr_q[4])
spare_0_2_aoi22	A2	_03329_	
spare_0_2_aoi22	B1	_03327_	
spare_0_2_aoi22	B2	_03329_	
spare_0_2_aoi22	Y	eco_address_middle_n	
spare_0_2_nor2	A	_03328_	clear_data = write_addr_q[3] && write_clear_q
spare_0_2_nor2	B	eco_write_clear_n	
spare_0_2_nor2	Y	eco_clear_data	
spare_0_2_ao22	A1	net609	clear_take = write_take && clear_data
spare_0_2_ao22	A2	eco_clear_data	
spare_0_2_ao22	B1	net609	
spare_0_2_ao22	B2	eco_clear_data	
spare_0_2_ao22	Y	eco_clear_take	
spare_0_1_nor2	A	eco_address_high_n	address_outer = !address_high_n && !address_low_n
spare_0_1_nor2	B	eco_address_low_n	
spare_0_1_nor2	Y	eco_address_outer	
spare_0_1_nand2	A	eco_clear_take	clear_outer_n = !(clear_take && address_outer)
spare_0_1_nand2	B	eco_address_outer	
spare_0_1_nand2	Y	eco_clear_outer_n	
spare_0_1_aoi22	A1	eco_address_middle_n	status_clear = !address_middle_n && !clear_outer_n
spare_0_1_aoi22	A2	eco_address_middle_n	
spare_0_1_aoi22	B1	eco_clear_outer_n	
spare_0_1_aoi22	B2	eco_clear_outer_n	
spare_0_1_aoi22	Y	eco_status_clear	
spare_0_1_ao22	A1	eco_address_middle_n	status_clear_n = address_middle_n || clear_outer_n
spare_0_1_ao22	A2	eco_address_middle_n	
spare_0_1_ao22	B1	eco_clear_outer_n	
spare_0_1_ao22	B2	eco_clear_outer_n	
spare_0_1_ao22	Y	eco_status_clear_n	
# the clk side: the request is taken at the second of its two clk edges
spare_0_1_flop	CLK	clknet_leaf_24_clk_spine	a free leaf of the spine's clk tree
spare_0_1_flop	D	eco_status_clear	error_clear_seen <= status_clear
spare_0_1_flop	QN	eco_clear_seen_n	
spare_0_1_oai22	A1	eco_status_clear_n	error_clear = status_clear && error_clear_seen
spare_0_1_oai22	A2	eco_clear_seen_n	
spare_0_1_oai22	B1	eco_status_clear_n	
spare_0_1_oai22	B2	eco_clear_seen_n	
spare_0_1_oai22	Y	eco_error_clear	
spare_1_4_aoi22	A1	eco_error_flag_n	error_hold = error_flag && !error_clear
spare_1_4_aoi22	A2	eco_error_flag_n	
spare_1_4_aoi22	B1	eco_error_clear	
spare_1_4_aoi22	B2	eco_error_clear	
spare_1_4_aoi22	Y	eco_error_hold	
spare_1_4_ao22	A1	net4093	error_next = error_set || !reset && error_hold, where error_set is the cmpl_error register's next state
spare_1_4_ao22	A2	eco_error_hold	
spare_1_4_ao22	B1	_11421_	
spare_1_4_ao22	B2	_11421_	
spare_1_4_ao22	Y	eco_error_next	
spare_1_4_flop	CLK	clknet_leaf_23_clk_spine	a free leaf of the spine's clk tree
spare_1_4_flop	D	eco_error_next	
spare_1_4_flop	QN	eco_error_flag_n	
spare_1_4_inv_a	A	eco_error_flag_n	error_flag
spare_1_4_inv_a	Y	eco_error_flag	
# read sample and read data
spare_0_3_flop	CLK	clknet_0__03944_	the branch gated by the read take, beside busy_seen_q
spare_0_3_flop	D	eco_error_flag	error_seen_q <= error_flag at the read take
spare_0_3_flop	QN	eco_error_seen_n	
spare_0_3_nor2	A	_11848_	status_read = read_addr_q[3:0] == 8 && read_addr_q[11:4] == 0
spare_0_3_nor2	B	_11850_	
spare_0_3_nor2	Y	eco_status_read	
spare_0_3_aoi22	A1	_11855_	error_read = error_seen_q && !reset
spare_0_3_aoi22	A2	_11855_	
spare_0_3_aoi22	B1	eco_error_seen_n	
spare_0_3_aoi22	B2	eco_error_seen_n	
spare_0_3_aoi22	Y	eco_error_read	
spare_0_3_ao22	A1	_11862_	read_word[1] = old term || status_read && error_read
spare_0_3_ao22	A2	_11862_	
spare_0_3_ao22	B1	eco_status_read	
spare_0_3_ao22	B2	eco_error_read	
spare_0_3_ao22	Y	eco_read_bit1	
u_spine.u_axi_regs.s_axi_rdata[1]$_DFFE_PP_	D	eco_read_bit1	
spare_0_3_oai22	A1	_11887_	read_word[9] = old term || ID decode && !reset
spare_0_3_oai22	A2	_11887_	
spare_0_3_oai22	B1	_11863_	
spare_0_3_oai22	B2	net1069	
spare_0_3_oai22	Y	eco_read_bit9	
u_spine.u_axi_regs.s_axi_rdata[9]$_DFFE_PP_	D	eco_read_bit9	
spare_0_2_inv_b	A	spare_0_2_low	high = !tie
spare_0_2_inv_b	Y	eco_high	
_20186_	C1	eco_high	read_word[8] loses the ID decode term
