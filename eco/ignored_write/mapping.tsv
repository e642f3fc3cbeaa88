# The ignored-write logic on the spare cells of groups 35 and 34 (plan, Ignored-write ECO). A net
# named here that release 1.2 lacks is made new. A flop's clock, scan enable and scan input are
# taken by the ECO script: clock leaf NET, scan_en (the nearest net of its tree) and chain N.
# cell	pin	net
spare_g35_nand0	A	u_chain._0251_
spare_g35_nand0	B	u_chain._0014_
spare_g35_nand0	Y	errors_upper_n
spare_g35_nor0	A	errors_upper_n
spare_g35_nor0	B	u_chain._0289_
spare_g35_nor0	Y	errors_zero_or_four
spare_g35_inv0	A	u_chain._0013_
spare_g35_inv0	Y	errors_address_bit2
spare_g35_nand1	A	errors_zero_or_four
spare_g35_nand1	B	errors_address_bit2
spare_g35_nand1	Y	errors_not_four
spare_g35_mux	A1	u_chain._0286_
spare_g35_mux	A2	u_chain._0255_
spare_g35_mux	Y	errors_commit
spare_g35_nor1	A	errors_read_n
spare_g35_nor1	B	errors_not_four
spare_g35_nor1	Y	errors_read
spare_g35_xor	A	u_chain.eco_0519_
spare_g35_xor	B	errors_read
spare_g35_xor	Y	errors_forward_data
u_chain.queue_data[0]$_DFFE_PP_	D	errors_forward_data
u_chain.queue_data[32]$_DFFE_PP_	D	errors_forward_data
spare_g34_nor0	A	u_chain.eco_0244_
spare_g34_nor0	B	errors_zero_or_four
spare_g34_nor0	Y	errors_ignored
spare_g34_nand0	A	u_chain._0236_
spare_g34_nand0	B	errors_ignored
spare_g34_nand0	Y	errors_take_n
spare_g34_aoi	A1	u_chain._0235_
spare_g34_aoi	A2	u_chain._0235_
spare_g34_aoi	B1	errors_staged_n
spare_g34_aoi	B2	errors_take_n
spare_g34_aoi	Y	errors_staged_next
spare_g34_flop0	D	errors_staged_next
spare_g34_flop0	QN	errors_staged_n
spare_g34_flop0	CLK	clock clknet_leaf_79_clk
spare_g34_flop0	SE	scan_en
spare_g34_flop0	SI	chain 6
spare_g34_nor1	A	errors_not_four
spare_g34_nor1	B	u_chain._0136_
spare_g34_nor1	Y	errors_clear
spare_g34_oai	A1	net70
spare_g34_oai	A2	errors_commit
spare_g34_oai	B1	net70
spare_g34_oai	B2	errors_clear
spare_g34_oai	Y	errors_keep
spare_g34_mux	A1	errors_commit
spare_g34_mux	A2	errors_staged_next
spare_g34_mux	B1	errors_flag
spare_g34_mux	B2	errors_keep
spare_g34_mux	Y	errors_flag_next
spare_g34_flop2	D	errors_flag_next
spare_g34_flop2	QN	errors_flag_n
spare_g34_flop2	CLK	clock clknet_leaf_79_clk
spare_g34_flop2	SE	scan_en
spare_g34_flop2	SI	chain 5
spare_g34_inv0	A	errors_flag_n
spare_g34_inv0	Y	errors_flag
spare_g34_nand1	A	u_chain._0401_
spare_g34_nand1	B	errors_flag
spare_g34_nand1	Y	errors_read_n
