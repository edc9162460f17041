# Masonry-SNB sign-off

include = "signoff/masonry_snb.limits.toml"
design = "design.json"

[files]
synth = "build/flow/orfs/results/asap7/masonry_snb/base/1_2_yosys.v"
def = "build/flow/orfs/results/asap7/masonry_snb/base/6_final.def"
gds = "build/flow/orfs/results/asap7/masonry_snb/base/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# port drive and load
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4

# shift mode clocks and ports
[[timing.clock]]
name = "*"
modes = ["shift"]
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]

[[timing.port]]
name = "db_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 2.700]
output_ns = [0.0, 2.700]

[[timing.port]]
name = "apb_*"
modes = ["shift"]
input_ns = [0.0, 5.000]
output_ns = [0.0, 5.000]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 5.000]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 5.000]

# SRAM macros
[[macro]]
name = "fakeram_256x128"
model = ["macros/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"
model = ["macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_32x46"
model = ["macros/fakeram_32x46.v"]

# crossings: core and link FIFOs
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.wr_gray*", "u_rx_fifo.rd_gray*", "u_rx_fifo.wr_live*", "u_tx_fifo.wr_gray*", "u_tx_fifo.rd_gray*", "u_tx_fifo.wr_live*", "u_status_fifo.wr_gray*", "u_status_fifo.rd_gray*", "u_status_fifo.wr_live*"]
gated_by = ["u_core_up_sync.q*", "u_link_up_sync.q*"]
reason = "Gray-coded FIFO pointers and the write side's live flag, each bit into a two-flop synchronizer; each FIFO half is also cleared while the other domain is in reset, seen through its own synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.storage*", "u_tx_fifo.storage*", "u_status_fifo.storage*"]
reason = "FIFO words, read only after their write pointer has passed the synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.stage*", "u_link_reset.stage*", "u_apb_reset.stage*"]
reason = "each domain's synchronized reset, taken into the other domains' FIFO halves and handshakes through a two-flop synchronizer"

# crossings: APB and core handshakes
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_regs.a_req*", "u_apb_core.a_ack*", "u_apb_core.b_req*", "u_apb_regs.b_ack*"]
reason = "request and acknowledge levels of the four-phase handshake from APB to core, and request and acknowledge toggles of the status channel from core to APB, each into a two-flop synchronizer; a reset of either side leaves both toggles at 0, so it starts no transfer"

[[crossing]]
scheme = "qualified"
from = ["u_apb_regs.a_*", "u_apb_regs.tx_dwords_field*"]
reason = "operations and configuration, held stable by the APB side from a_req until a_ack returns"

[[crossing]]
scheme = "qualified"
from = ["u_apb_core.a_rdata*", "u_apb_core.a_err*", "u_apb_core.b_*"]
reason = "read data, its error flag and the status bundle, held stable by the core until the APB side answers"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_link_n", "rst_apb_n"]
modes = ["func"]
reason = "asserted asynchronously and released through a two-flop synchronizer in each domain that it reaches"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_link_n", "rst_apb_n"]
modes = ["shift"]
reason = "scan mode bypasses the reset synchronizers and the tester drives every reset directly"

# test inputs
[[crossing]]
scheme = "static"
from = ["scan_en"]
modes = ["func"]
reason = "scan enable, low throughout functional mode and changed by the tester only between shift cycles"

# scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement, so the RTL has the scan ports with scan_out tied low"

# AXI fields the slave does not read
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_araddr[2]", "s_axi_araddr[3]",
         "s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_awaddr[2]", "s_axi_awaddr[3]",
         "s_axi_arburst", "s_axi_awburst", "s_axi_arsize", "s_axi_awsize"]
reason = "every beat is 16 bytes and aligned, and every burst is INCR, as the interface requires of the drive, so the low address bits, the size and the burst type carry nothing the slave needs"
