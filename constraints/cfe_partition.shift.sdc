# cfe_partition scan shift mode

# Clocks, both at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

create_clock -name rx_clk -period 10000 [get_ports rx_clk]
set_clock_uncertainty -setup 120 [get_clocks rx_clk]
set_clock_uncertainty -hold 10 [get_clocks rx_clk]

# Scan enable
# Shift mode holds scan_en high
set_case_analysis 1 [get_ports scan_en]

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

# Every port at 40% of the shift period, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set rx [at_mean_arrival rx_clk]

# Receive lanes and scan chain 12
set rx_inputs [get_ports {rx_lane0* rx_lane1* rx_valid rx_rate scan_in[12]}]
set_input_delay {*}$rx -max 4000 $rx_inputs
set_input_delay {*}$rx -min 0 $rx_inputs
set_output_delay {*}$rx -max 4000 [get_ports {scan_out[12]}]
set_output_delay {*}$rx -min 0 [get_ports {scan_out[12]}]

# Core ports and scan chains 0 to 11
set core_inputs [get_ports {cfg_valid cfg_data* cfg_last drain_req trig_in ts* rb_in* scan_en
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]}]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports {cfg_ready drain_row_done drain_valid drain_data* trig_out rb_out*
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11]}]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Resets, at 40% like every port
set resets [get_ports {core_rst_n rx_rst_n}]
set_input_delay {*}$core -max 4000 [get_ports core_rst_n]
set_input_delay {*}$core -min 0 [get_ports core_rst_n]
set_input_delay {*}$rx -max 4000 [get_ports rx_rst_n]
set_input_delay {*}$rx -min 0 [get_ports rx_rst_n]
# Resets assert asynchronously into the reset synchronizers and onto the ready outputs, within one period
set_max_delay 10000 -ignore_clock_latency -from $resets
# Their release is timed by the synchronizers, so the raw pins need no hold check
set_false_path -hold -from $resets

# Receive FIFO crossings
set wr_gray_sync [get_pins *.u_wr_gray_sync.meta*/D]
set rd_gray_sync [get_pins *.u_rd_gray_sync.meta*/D]
set storage [get_cells *rx_fifo*.storage*]
# Only the Gray write pointer reaches these first stages, bounded to one period
set_max_delay 10000 -ignore_clock_latency -to $wr_gray_sync
# The domains stay asynchronous in shift, so there is no hold relation
set_false_path -hold -to $wr_gray_sync
# Only the Gray read pointer reaches these first stages, bounded to one period
set_max_delay 10000 -ignore_clock_latency -to $rd_gray_sync
# The domains stay asynchronous in shift, so there is no hold relation
set_false_path -hold -to $rd_gray_sync
# An entry is read only after its write pointer has passed the two-flop synchronizer, bounded to one period
set_max_delay 10000 -ignore_clock_latency -from $storage -to [get_clocks core_clk]
# The domains stay asynchronous in shift, so there is no hold relation
set_false_path -hold -from $storage -to [get_clocks core_clk]
