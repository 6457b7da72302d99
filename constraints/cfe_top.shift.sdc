# cfe_top scan shift mode

# Clocks, all at 100 MHz
create_clock -name core_clk -period 10000 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

for {set n 0} {$n < 8} {incr n} {
  create_clock -name rx${n}_clk -period 10000 [get_ports rx${n}_clk]
  set_clock_uncertainty -setup 120 [get_clocks rx${n}_clk]
  set_clock_uncertainty -hold 10 [get_clocks rx${n}_clk]
}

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

# Every port at 40% of the shift period, from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Receive lanes and resets, each against its own clock
for {set n 0} {$n < 8} {incr n} {
  set rx [at_mean_arrival rx${n}_clk]
  set rx_inputs [get_ports "rx${n}_lane0* rx${n}_lane1* rx${n}_valid rx${n}_rate rx${n}_rst_n"]
  set_input_delay {*}$rx -max 4000 $rx_inputs
  set_input_delay {*}$rx -min 0 $rx_inputs
}

# Receive scan chains, each against its own clock
for {set n 0} {$n < 8} {incr n} {
  set rx [at_mean_arrival rx${n}_clk]
  set chain [expr {13 * $n + 12}]
  set_input_delay {*}$rx -max 4000 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$rx -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$rx -max 4000 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$rx -min 0 [get_ports "scan_out\[$chain\]"]
}

# Core ports
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 114} {incr chain} {
  if {$chain >= 104 || $chain % 13 != 12} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set core_inputs [get_ports [concat {core_rst_n cfg_valid cfg_data* cfg_last trace_ready rb0_in* rb1_in* scan_en} $core_scan_in]]
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set core_outputs [get_ports [concat {cfg_ready trace_valid trace_data* trace_source* rb0_out* rb1_out* xtrig_out} $core_scan_out]]
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Resets
set resets [get_ports {core_rst_n rx*_rst_n}]
# Resets assert asynchronously into the reset synchronizers and onto the ready outputs, within one period
set_max_delay 10000 -ignore_clock_latency -from $resets
# Their release is timed by the synchronizers, so the raw pins need no hold check
set_false_path -hold -from $resets
