# cfe_partition sign-off configuration

include = "signoff/cfe_partition.limits.toml"
design = "designs/cfe_partition.json"

[files]
synth = "build/cfe_partition/results/1_2_yosys.v"
odb = "build/cfe_partition/results/6_final.odb"
gds = "build/cfe_partition/results/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cfe_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cfe_partition.shift.sdc"]

[[macro]]
name = "fakeram_256x64"

# receive lanes, against rx_clk
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 1.9]

# configuration link from the top's router stage
[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# drain port toward the column node
[[timing.port]]
name = "drain_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# cross-trigger and timestamp
[[timing.port]]
name = "trig_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

[[timing.port]]
name = "ts*"
modes = ["func"]
input_ns = [0.0, 0.40]

# scan ports in functional mode, with the other south pins
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# readback bus between neighbours
[[timing.port]]
name = "rb_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10.0

# scan lock-up latches, placed by flow/common/scan_reorder.tcl after the clock tree
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "Each lock-up latch sits on a scan hop that would miss hold. It is clocked from its launching register's leaf and is transparent while that clock is low, so the hop gains half a period of hold."

# scan is stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis"

# timestamp bits above the record field
[[allow]]
what = "unread_input"
names = ["ts[56]", "ts[57]", "ts[58]", "ts[59]", "ts[60]", "ts[61]", "ts[62]", "ts[63]"]
reason = "Timestamp records carry ts[55:0] (interface specification, Capture records), so the top eight bits of the port are not read."

# receive FIFO pointers, Gray coded; synthesis merged rd_ptr[3] with rd_gray[3], which it equals
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_fifo.rd_gray", "u_rx_fifo.rd_ptr[3]", "u_rx_fifo.wr_gray"]
reason = "Each FIFO pointer crosses as a Gray count, so one bit changes per step, into a two-flop sync_bit per bit."

# resets, asserted asynchronously and released through reset_sync in each domain
[[crossing]]
scheme = "reset"
from = ["rx_rst_n"]
to = ["u_rx_fifo.u_rx_reset_core.meta", "u_rx_fifo.u_rx_reset_core.rst_n_out", "u_rx_fifo.u_rx_reset_rx.meta", "u_rx_fifo.u_rx_reset_rx.rst_n_out"]
modes = ["func"]
reason = "The receive reset reaches only its two-flop reset synchronizers, one in each clock domain."

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_rx_fifo.u_core_reset_core.meta", "u_rx_fifo.u_core_reset_core.rst_n_out", "u_rx_fifo.u_core_reset_rx.meta", "u_rx_fifo.u_core_reset_rx.rst_n_out"]
modes = ["func"]
reason = "The core reset reaches only its two-flop reset synchronizers, one in each clock domain."

# FIFO words, read only behind the synchronized write pointer
[[crossing]]
scheme = "qualified"
from = ["u_rx_fifo.storage"]
to = ["g_lane[*].u_aligner.held_data", "g_lane[*].u_aligner.held_rate", "g_lane[*].u_aligner.held_valid"]
reason = "An entry is read only once the write pointer that passed it has come through the core-side Gray synchronizer, so the word is stable when the aligner takes it."

[power]
workload = "test=workload"
# the window in which the drain is busy every cycle
from_ns = "drain_busy_start_ns"
to_ns = "drain_busy_end_ns"
