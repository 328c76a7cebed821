# Written by flow/spare_eco.tcl: every connection that the metal-only change moved
cell	pin	net_before	net_after
spare_control_02_flop_0	QN	-	u_control.capture_trigger_n
spare_control_02_inv_0	A	spare_control_02_low	u_control.capture_trigger_n
spare_control_02_inv_0	Y	-	u_control.capture_trigger
spare_control_02_buf_0	A	spare_control_02_low	ahb_hwdata[1]
spare_control_02_buf_0	Y	-	u_control.write_data_1
spare_control_02_ao22	A1	spare_control_02_low	_038884_
spare_control_02_ao22	A2	spare_control_02_low	u_control.write_data_1
spare_control_02_ao22	B1	spare_control_02_low	_000353_
spare_control_02_ao22	B2	spare_control_02_low	u_control.capture_trigger
spare_control_02_ao22	Y	-	u_control.trigger_hold
spare_control_02_nand2_0	A	spare_control_02_low	net3450
spare_control_02_nand2_0	B	spare_control_02_low	u_control.trigger_hold
spare_control_02_nand2_0	Y	-	u_control.trigger_next_n
spare_control_02_inv_1	A	spare_control_02_low	u_control.trigger_next_n
spare_control_02_inv_1	Y	-	u_control.trigger_next
spare_control_02_flop_0	D	spare_control_02_low	u_control.trigger_next
spare_control_02_flop_0	CLK	spare_control_02_low	clknet_leaf_14__011474_
spare_control_01_nand2_0	A	spare_control_01_low	_023740_
spare_control_01_nand2_0	B	spare_control_01_low	net3649
spare_control_01_nand2_0	Y	-	u_control.read_ready_n
spare_control_01_nand2_1	A	spare_control_01_low	_037710_
spare_control_01_nand2_1	B	spare_control_01_low	u_control.capture_trigger
spare_control_01_nand2_1	Y	-	u_control.read_trigger_n
spare_control_01_nor2_0	A	spare_control_01_low	u_control.read_ready_n
spare_control_01_nor2_0	B	spare_control_01_low	u_control.read_trigger_n
spare_control_01_nor2_0	Y	-	u_control.read_trigger
spare_control_01_nor2_1	A	spare_control_01_low	_056007_
spare_control_01_nor2_1	B	spare_control_01_low	u_control.read_trigger
spare_control_01_nor2_1	Y	-	u_control.read_data_1_n
spare_control_01_inv_0	A	spare_control_01_low	u_control.read_data_1_n
spare_control_01_inv_0	Y	-	u_control.read_data_1
u_control.ahb_hrdata\[1\]$_DFFE_PP_	D	_056007_	u_control.read_data_1
spare_control_03_nand2_0	A	spare_control_03_low	_037703_
spare_control_03_nand2_0	B	spare_control_03_low	_037695_
spare_control_03_nand2_0	Y	-	u_control.info_page_n
spare_control_03_nor2_0	A	spare_control_03_low	u_control.read_ready_n
spare_control_03_nor2_0	B	spare_control_03_low	u_control.info_page_n
spare_control_03_nor2_0	Y	-	u_control.info_read
spare_control_03_inv_0	A	spare_control_03_low	_055877_
spare_control_03_inv_0	Y	-	u_control.read_data_8_old_n
spare_control_03_nor2_1	A	spare_control_03_low	u_control.read_data_8_old_n
spare_control_03_nor2_1	B	spare_control_03_low	u_control.info_read
spare_control_03_nor2_1	Y	-	u_control.read_data_8
spare_control_03_ao22	A1	spare_control_03_low	_055815_
spare_control_03_ao22	A2	spare_control_03_low	_055815_
spare_control_03_ao22	B1	spare_control_03_low	u_control.info_read
spare_control_03_ao22	B2	spare_control_03_low	u_control.info_read
spare_control_03_ao22	Y	-	u_control.read_data_9
u_control.ahb_hrdata\[8\]$_DFFE_PP_	D	_055877_	u_control.read_data_8
u_control.ahb_hrdata\[9\]$_DFFE_PP_	D	_055815_	u_control.read_data_9
spare_capture_02_flop_0	D	spare_capture_02_low	u_control.capture_trigger
spare_capture_02_flop_0	QN	-	u_capture.trigger_stage_n
spare_capture_02_inv_0	A	spare_capture_02_low	u_capture.trigger_stage_n
spare_capture_02_inv_0	Y	-	u_capture.trigger_stage
spare_capture_02_flop_1	D	spare_capture_02_low	u_capture.trigger_stage
spare_capture_02_flop_1	QN	-	u_capture.trigger_sync_n
spare_capture_02_nor2_0	A	spare_capture_02_low	_008793_
spare_capture_02_nor2_0	B	spare_capture_02_low	u_capture.trigger_sync_n
spare_capture_02_nor2_0	Y	-	u_capture.trigger_start
spare_capture_02_inv_1	A	spare_capture_02_low	_023776_
spare_capture_02_inv_1	Y	-	u_capture.strobe_start
spare_capture_02_nor2_1	A	spare_capture_02_low	u_capture.strobe_start
spare_capture_02_nor2_1	B	spare_capture_02_low	u_capture.trigger_start
spare_capture_02_nor2_1	Y	-	u_capture.no_start
_080851_	A1	_023776_	u_capture.no_start
_079777_	C	_023776_	u_capture.no_start
_079753_	A	_023776_	u_capture.no_start
spare_capture_02_flop_0	CLK	spare_capture_02_low	clknet_leaf_25_net8333
spare_capture_02_flop_1	CLK	spare_capture_02_low	clknet_leaf_25_net8333
