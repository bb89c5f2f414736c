# MODES
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

# MACROS
# The kit ships no usable model for these, so the project's own stand in.
[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/models/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.v"]

# CROSSINGS
[[crossing]]
scheme = "synchroniser"
from = ["u_out_fifo.u_write.wr_gray_q*", "u_out_fifo.u_read.rd_gray_q*"]
reason = "FIFO write and read pointers in Gray code, so one bit changes per entry"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.u_port.req_q*", "u_regs.u_file.ack_q*"]
reason = "request and acknowledge levels of the register handshake, each held until the other side answers"

[[crossing]]
scheme = "reset"
from = ["u_out_fifo.u_wr_rst.u_sync_stage2", "u_out_fifo.u_wr_rst.delay_q2*", "u_out_fifo.u_rd_rst.u_sync_stage2", "u_out_fifo.u_rd_rst.delay_q2*", "u_rst_rclk.u_sync_stage2", "u_regs.u_reg_rst.u_sync_stage2"]
reason = "FIFO side-ready levels, the acknowledge mask and the request mask come from the reset synchronizers and change only around a reset"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_port.we_q*", "u_regs.u_port.addr_q*", "u_regs.u_port.wdata_q*"]
reason = "request words are loaded with the request level and held until the acknowledge falls, and rclk acts on them only after the request has passed its synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_file.rdata_q*"]
reason = "read data is loaded before the acknowledge rises and held while it is high, and the front end takes it only after the acknowledge has passed its synchronizer"

[[crossing]]
scheme = "reset"
from = ["rrst_n", "crst_n", "regrst_n"]
reason = "asynchronous resets, each released through a reset synchronizer in every domain that it clears"

[[crossing]]
scheme = "static"
from = ["test_mode", "test_rclk_pulses", "test_cclk_pulses"]
reason = "static in each mode: the tester sets them before scan_en falls and holds them through the capture"

[[crossing]]
scheme = "other"
from = ["reg_req", "reg_we", "reg_addr", "reg_wdata"]
modes = ["shift"]
reason = "the register port carries no data while the chains shift, and the shift SDC cuts it; the other functional inputs reach only the rclk and cclk domains, which shift on the gated sclk"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["capture"]
reason = "the ends of the rclk and cclk chains are strobed only while shifting; in capture they reach scan_out on sclk under a bound of one sclk period"

# STRUCTURE
[[allow]]
what = "unread_input"
names = ["reg_wdata[31]"]
reason = "no register has a field in bit 31, and writes ignore unused bits"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped after floorplan and stitched after global placement, so the RTL has the ports only"

[power]
workload = "test=workload"
