# cfe_partition functional mode

# Clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name rx_clk -period 4000 [get_ports rx_clk]
set_clock_uncertainty -setup 120 [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [get_clocks rx_clk]

# Scan enable
# Functional mode holds scan_en low
set_case_analysis 0 [get_ports scan_en]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load -pin_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has only a typical view, so it takes 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set rx [at_mean_arrival rx_clk]

# Receive lanes
set rx_inputs [get_ports {rx_lane0* rx_lane1* rx_valid rx_rate}]
set_input_delay {*}$rx -max 1900 $rx_inputs
set_input_delay {*}$rx -min 0 $rx_inputs

# Configuration
set cfg_inputs [get_ports {cfg_valid cfg_data* cfg_last}]
set_input_delay {*}$core -max 400 $cfg_inputs
set_input_delay {*}$core -min 0 $cfg_inputs
set_output_delay {*}$core -max 400 [get_ports cfg_ready]
set_output_delay {*}$core -min 0 [get_ports cfg_ready]

# Drain port
set_input_delay {*}$core -max 400 [get_ports drain_req]
set_input_delay {*}$core -min 0 [get_ports drain_req]
set drain_outputs [get_ports {drain_row_done drain_valid drain_data*}]
set_output_delay {*}$core -max 400 $drain_outputs
set_output_delay {*}$core -min 0 $drain_outputs

# Trigger and timestamp
set south_inputs [get_ports {trig_in ts*}]
set_input_delay {*}$core -max 400 $south_inputs
set_input_delay {*}$core -min 0 $south_inputs
set_output_delay {*}$core -max 400 [get_ports trig_out]
set_output_delay {*}$core -min 0 [get_ports trig_out]

# Readback bus
set rb_inputs [get_ports {rb_in*}]
set_input_delay {*}$core -max 500 $rb_inputs
# The west neighbour's east stage can be clocked up to 10 ps before this stage, and the top's tree can reach
# the two instances up to 10 ps apart, while the channel between them takes no cell. The minimum delay takes
# both off, counting the neighbour's clock-to-output and wire as zero, so that this partition's own hold
# repair pads the west stage's inputs.
set_input_delay {*}$core -min -20 $rb_inputs
set rb_outputs [get_ports {rb_out*}]
set_output_delay {*}$core -max 500 $rb_outputs
set_output_delay {*}$core -min 0 $rb_outputs

# Scan, with the budget of the other south pins. Chains 0 to 11 shift on core_clk and chain 12 on rx_clk.
set scan_core_inputs [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_input_delay {*}$core -max 400 $scan_core_inputs
set_input_delay {*}$core -min 0 $scan_core_inputs
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_output_delay {*}$core -max 400 $scan_core_outputs
set_output_delay {*}$core -min 0 $scan_core_outputs
set_input_delay {*}$rx -max 400 [get_ports {scan_in[12]}]
set_input_delay {*}$rx -min 0 [get_ports {scan_in[12]}]
set_output_delay {*}$rx -max 400 [get_ports {scan_out[12]}]
set_output_delay {*}$rx -min 0 [get_ports {scan_out[12]}]

# Core reset, tied to core_clk with no budget, since the bound below times it
set_input_delay {*}$core 0 [get_ports core_rst_n]
# The core reset asserts asynchronously into the reset synchronizers and onto the ready outputs, within one core period
set_max_delay 1111 -ignore_clock_latency -from [get_ports core_rst_n]
# Its release is timed by the synchronizers, so the raw pin needs no hold check
set_false_path -hold -from [get_ports core_rst_n]

# Receive reset, with the budget of the lanes
set_input_delay {*}$rx -max 1900 [get_ports rx_rst_n]
set_input_delay {*}$rx -min 0 [get_ports rx_rst_n]
# The receive reset asserts asynchronously into the reset synchronizers of both domains, within one receive period
set_max_delay 4000 -ignore_clock_latency -from [get_ports rx_rst_n]
# Its release is timed by the synchronizers, so the raw pin needs no hold check
set_false_path -hold -from [get_ports rx_rst_n]

# Receive FIFO crossings
set wr_gray_sync [get_pins *.u_wr_gray_sync.meta*/D]
set rd_gray_sync [get_pins *.u_rd_gray_sync.meta*/D]
set storage [get_cells *rx_fifo*.storage*]
# Only the Gray write pointer reaches these first stages. One core period keeps its bits within one step.
set_max_delay 1111 -ignore_clock_latency -to $wr_gray_sync
# The clocks are asynchronous, so there is no hold relation
set_false_path -hold -to $wr_gray_sync
# Only the Gray read pointer reaches these first stages, bounded to its own update interval
set_max_delay 1111 -ignore_clock_latency -to $rd_gray_sync
# The clocks are asynchronous, so there is no hold relation
set_false_path -hold -to $rd_gray_sync
# An entry is read only after its write pointer has passed the two-flop synchronizer, so one core period bounds it
set_max_delay 1111 -ignore_clock_latency -from $storage -to [get_clocks core_clk]
# The clocks are asynchronous, so there is no hold relation
set_false_path -hold -from $storage -to [get_clocks core_clk]
