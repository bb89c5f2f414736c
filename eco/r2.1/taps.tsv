# role		net	function in the 2.0 layout (build/flow/7_eco.odb)
count_we_n	_43702_	not count_we of u_out_fifo.u_write (count enable of the TA byte count)
flag0_n	_43718_	not entry_ta[0] of u_out_fifo.u_write
flag1_n	_43712_	not entry_ta[1]
flag2_n	_43721_	not entry_ta[2]
wdata14	net8590	req_wdata[14] after the 2.0 hold buffers of u_regs.u_port.wdata_q[14]_reg
clear_sel	_39343_	write and hit_status in u_regs.u_file (clear enable of the sticky STATUS bits)
reset	net6797	not rst_n of u_regs.u_file (synchronous reset of the register file)
status_sel_n	_40349_	not hit_status
read14_term	_40345_	register term of rdata_q[14]: the A3 input of the AO32 that drives its D net
id_sel	_40214_	hit_id (req_addr is ID)
front_load	_10062_	rst_n and done of u_regs.u_port (reg_rdata_q loads)
front_read0	_09313_	next value of u_regs.u_port.reg_rdata_q[0]_reg (its D net)
