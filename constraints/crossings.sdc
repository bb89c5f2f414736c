# OUTPUT FIFO
# Gray pointers cross through two-flop synchronizers. All bits of a pointer must land
# within the shorter of the two periods, so that the reader never sees two changes at
# once. The bound replaces the timing between the asynchronous clocks, and hold has
# no meaning there.
set write_pointer [get_pins u_out_fifo.u_wr_gray_sync.sync_q1*/D]
set read_pointer [get_pins u_out_fifo.u_rd_gray_sync.sync_q1*/D]
set_max_delay -ignore_clock_latency 1052.6 -from [get_clocks rclk] -to $write_pointer
set_max_delay -ignore_clock_latency 1052.6 -from [get_clocks cclk] -to $read_pointer
set_false_path -hold -from [get_clocks rclk] -to $write_pointer
set_false_path -hold -from [get_clocks cclk] -to $read_pointer

# The side-ready levels change only around a reset and cross through synchronizers.
# Each is bounded by the period of the side that samples it.
set write_ready [get_pins u_out_fifo.u_wr_ready_sync.sync_q1*/D]
set read_ready [get_pins u_out_fifo.u_rd_ready_sync.sync_q1*/D]
set_max_delay -ignore_clock_latency 1250 -from [get_clocks rclk] -to $write_ready
set_max_delay -ignore_clock_latency 1052.6 -from [get_clocks cclk] -to $read_ready
set_false_path -hold -from [get_clocks rclk] -to $write_ready
set_false_path -hold -from [get_clocks cclk] -to $read_ready

# REGISTER HANDSHAKE
# The request and acknowledge levels cross through two-flop synchronizers, each
# bounded by the period of the side that samples it.
set request_level [get_pins u_regs.u_req_sync.sync_q1*/D]
set acknowledge_level [get_pins u_regs.u_ack_sync.sync_q1*/D]
set_max_delay -ignore_clock_latency 1052.6 -from [get_clocks $register_clock] -to $request_level
set_max_delay -ignore_clock_latency 5000 -from [get_clocks rclk] -to $acknowledge_level
set_false_path -hold -from [get_clocks $register_clock] -to $request_level
set_false_path -hold -from [get_clocks rclk] -to $acknowledge_level

# Address, write data and direction are loaded with the request and held until the
# acknowledge falls, and rclk acts on them only once the request has passed its
# synchronizer. One rclk period bounds them, within the two that the request takes.
set request_words [get_cells {u_regs.u_port.we_q* u_regs.u_port.addr_q* u_regs.u_port.wdata_q*}]
set_max_delay -ignore_clock_latency 1052.6 -from $request_words -to [get_clocks rclk]
set_false_path -hold -from $request_words -to [get_clocks rclk]

# Read data is loaded before the acknowledge rises and held while it is high, and the
# front end takes it only once the acknowledge has passed its synchronizer. One
# regclk period bounds it, within the two that the acknowledge takes.
# The bound names the front end's data pins, so that it leaves alone the path from
# the last read data flop of a chain to its scan_out port.
set read_words [get_cells u_regs.u_file.rdata_q*]
set read_capture [get_pins u_regs.u_port.reg_rdata_q*/D]
set_max_delay -ignore_clock_latency 5000 -from $read_words -to $read_capture
set_false_path -hold -from $read_words -to $read_capture
