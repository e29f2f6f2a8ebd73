instance	master	pin	net	register
spare_22_sdfrbpq_1	sg13g2_sdfrbpq_1	D	eco_marker_empty_marker_next	u_core.u_command_dispatch.empty_marker
spare_22_sdfrbpq_1	sg13g2_sdfrbpq_1	CLK	clknet_leaf_101__00642_	u_core.u_command_dispatch.empty_marker
spare_22_sdfrbpq_1	sg13g2_sdfrbpq_1	RESET_B	net5000	u_core.u_command_dispatch.empty_marker
spare_22_sdfrbpq_1	sg13g2_sdfrbpq_1	SCD	u_core.gen_channel[13].u_channel.gen_slot[4].slot_entry[11]	u_core.u_command_dispatch.empty_marker
spare_22_sdfrbpq_1	sg13g2_sdfrbpq_1	SCE	net1018	u_core.u_command_dispatch.empty_marker
spare_22_sdfrbpq_1	sg13g2_sdfrbpq_1	Q	eco_marker_empty_marker	u_core.u_command_dispatch.empty_marker
spare_21_mux2_1	sg13g2_mux2_1	A0	eco_marker_empty_marker	-
spare_21_mux2_1	sg13g2_mux2_1	A1	u_command_fifo.read_payload[15]	-
spare_21_mux2_1	sg13g2_mux2_1	S	net4319	-
spare_21_mux2_1	sg13g2_mux2_1	X	eco_marker_empty_marker_next	-
spare_23_sdfrbpq_1	sg13g2_sdfrbpq_1	D	eco_marker_pending_empty_marker_next	u_core.u_line_control.pending_empty_marker
spare_23_sdfrbpq_1	sg13g2_sdfrbpq_1	CLK	clknet_leaf_102__00642_	u_core.u_line_control.pending_empty_marker
spare_23_sdfrbpq_1	sg13g2_sdfrbpq_1	RESET_B	net9442	u_core.u_line_control.pending_empty_marker
spare_23_sdfrbpq_1	sg13g2_sdfrbpq_1	SCD	u_core.gen_quad[2].u_table_controller.table_write	u_core.u_line_control.pending_empty_marker
spare_23_sdfrbpq_1	sg13g2_sdfrbpq_1	SCE	net923	u_core.u_line_control.pending_empty_marker
spare_23_sdfrbpq_1	sg13g2_sdfrbpq_1	Q	eco_marker_pending_empty_marker	u_core.u_line_control.pending_empty_marker
spare_23_mux2_1	sg13g2_mux2_1	A0	eco_marker_pending_empty_marker	-
spare_23_mux2_1	sg13g2_mux2_1	A1	eco_marker_empty_marker	-
spare_23_mux2_1	sg13g2_mux2_1	S	net4294	-
spare_23_mux2_1	sg13g2_mux2_1	X	eco_marker_pending_empty_marker_next	-
spare_22_xor2_1	sg13g2_xor2_1	A	_17816_	-
spare_22_xor2_1	sg13g2_xor2_1	B	eco_marker_pending_empty_marker	-
spare_22_xor2_1	sg13g2_xor2_1	X	eco_marker_zero_when_marked	-
spare_22_and2_1	sg13g2_and2_1	A	eco_marker_pending_empty_marker	-
spare_22_and2_1	sg13g2_and2_1	B	eco_marker_zero_when_marked	-
spare_22_and2_1	sg13g2_and2_1	X	eco_marker_empty_line	-
spare_22_nor2_1	sg13g2_nor2_1	A	_23422_	-
spare_22_nor2_1	sg13g2_nor2_1	B	eco_marker_empty_line	-
spare_22_nor2_1	sg13g2_nor2_1	Y	eco_marker_window_drop_next_n	-
spare_22_inv_1	sg13g2_inv_1	A	eco_marker_window_drop_next_n	-
spare_22_inv_1	sg13g2_inv_1	Y	eco_marker_window_drop_next	-
u_core.u_line_control.window_drop$_DFF_PN0_	sg13g2_sdfrbpq_1	D	eco_marker_window_drop_next	-
u_core.gen_channel[13].u_channel.gen_slot[4].slot_entry[0]$_DFF_PN0_	sg13g2_sdfrbpq_1	SCD	eco_marker_empty_marker	-
u_core.gen_channel[12].u_channel.gen_slot[4].slot_entry[14]$_DFF_PN0_	sg13g2_sdfrbpq_1	SCD	eco_marker_pending_empty_marker	-
