# port budgets in shift, where the functional ports keep their func budgets
[[timing.port]]
name = ["samp_data*", "samp_valid"]
modes = ["shift"]
input_ns = [0.0, 10.0]

[[timing.port]]
name = ["reg_req", "reg_we", "reg_addr*", "reg_wdata*"]
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["reg_rdata*", "reg_ack"]
modes = ["shift"]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["rec_data*", "rec_valid", "rec_last"]
modes = ["shift"]
output_ns = [0.0, 3.9]

[[timing.port]]
name = ["rec_ready"]
modes = ["shift"]
input_ns = [0.0, 4.3]

[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 16.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 16.0]

# drivers and loads, as the constraints derive them
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 55

# modes
[[mode]]
name = "func"
sdc = ["flow/constraints/ddm_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/constraints/ddm_top_shift.sdc"]

# reset ports
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "samp_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset port is released through a two-stage synchronizer of its own domain"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "samp_rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode passes each reset port straight to its domain's flops, and the ports are held inactive while the chains shift"

# reset views between domains
[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset_sync.stage[1]", "u_samp_reset_sync.stage[1]", "u_reg_reset_sync.stage[1]"]
reason = "each domain's synchronized reset, used by the other domains as a synchronous clear"

# input fifo
[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.write_gray", "u_input_fifo.read_gray"]
stages = 4
reason = "Gray-coded fifo pointers, two stages longer than the reset views"

[[crossing]]
scheme = "qualified"
from = ["u_input_fifo.g_word*.word"]
reason = "fifo words, read only below the synchronized write pointer"

[[crossing]]
scheme = "synchroniser"
from = ["u_input_fifo.overflow_samp"]
reason = "sticky overflow flag"

# register handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request"]
stages = 4
reason = "request level of the four-phase handshake, two stages longer than the reset views"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.acknowledge"]
reason = "acknowledge level of the four-phase handshake"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.access_write", "u_reg_port.access_address", "u_reg_port.access_data"]
reason = "request fields, without a reset, held still from their capture until the acknowledge falls, through a register reset too"

[[crossing]]
scheme = "qualified"
from = ["u_registers.read_data"]
reason = "read data, without a reset, held still by the core from the access until the next request, through a core reset too"

# the partitions' chains run straight from the top's scan ports; the
# partitions are timed by their views, so the crossing check can't see that
# scan_en keeps every first flop on its functional input
[[crossing]]
scheme = "static"
from = ["scan_in"]
to = ["u_point*.scan_in"]
modes = ["func"]
reason = "partition scan inputs, read only in shift mode; in func mode scan_en = 0 holds every flop of the partition on its functional input"

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops become scan flops after the floorplan, and the chains are stitched after global placement"

# memories
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
