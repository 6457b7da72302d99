# cfe_top functional mode

# Clocks
create_clock -name core_clk -period 1111 [get_ports core_clk]
set_clock_uncertainty -setup 33 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]

for {set n 0} {$n < 8} {incr n} {
  create_clock -name rx${n}_clk -period 4000 [get_ports rx${n}_clk]
  set_clock_uncertainty -setup 120 [get_clocks rx${n}_clk]
  set_clock_uncertainty -hold 10 [get_clocks rx${n}_clk]
}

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

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# Receive lanes, each against its own clock
for {set n 0} {$n < 8} {incr n} {
  set rx [at_mean_arrival rx${n}_clk]
  set rx_inputs [get_ports "rx${n}_lane0* rx${n}_lane1* rx${n}_valid rx${n}_rate"]
  set_input_delay {*}$rx -max 1800 $rx_inputs
  set_input_delay {*}$rx -min 0 $rx_inputs
}

# Configuration
set cfg_inputs [get_ports {cfg_valid cfg_data* cfg_last}]
set_input_delay {*}$core -max 450 $cfg_inputs
set_input_delay {*}$core -min 0 $cfg_inputs
set_output_delay {*}$core -max 450 [get_ports cfg_ready]
set_output_delay {*}$core -min 0 [get_ports cfg_ready]

# Trace stream
set_input_delay {*}$core -max 560 [get_ports trace_ready]
set_input_delay {*}$core -min 0 [get_ports trace_ready]
set trace_outputs [get_ports {trace_valid trace_data* trace_source*}]
set_output_delay {*}$core -max 560 $trace_outputs
set_output_delay {*}$core -min 0 $trace_outputs

# Readback buses
set rb_inputs [get_ports {rb0_in* rb1_in*}]
set_input_delay {*}$core -max 500 $rb_inputs
set_input_delay {*}$core -min 0 $rb_inputs
set rb_outputs [get_ports {rb0_out* rb1_out*}]
set_output_delay {*}$core -max 500 $rb_outputs
set_output_delay {*}$core -min 0 $rb_outputs

# Global trigger
set_output_delay {*}$core -max 610 [get_ports xtrig_out]
set_output_delay {*}$core -min 0 [get_ports xtrig_out]

# Scan, each receive chain against its own clock, with the functional budget of 10% of the period
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 114} {incr chain} {
  if {$chain >= 104 || $chain % 13 != 12} {
    lappend core_scan_in "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
set_input_delay {*}$core -max 450 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
set scan_inputs [get_ports $core_scan_in]
set_input_delay {*}$core -max 112 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set scan_outputs [get_ports $core_scan_out]
set_output_delay {*}$core -max 112 $scan_outputs
set_output_delay {*}$core -min 0 $scan_outputs
for {set n 0} {$n < 8} {incr n} {
  set rx [at_mean_arrival rx${n}_clk]
  set chain [expr {13 * $n + 12}]
  set_input_delay {*}$rx -max 400 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$rx -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$rx -max 400 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$rx -min 0 [get_ports "scan_out\[$chain\]"]
}
# Setup is removed on the scan port paths alone, and their hold stays checked. In this mode scan_en is held at
# 0, so no register selects its scan input, and the chip samples scan_out in shift mode only. The wires from
# the east edge to the far partitions are about 840 um and cannot meet a functional setup check.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]

# Core reset, tied to core_clk with no budget, since the bound below times it
set_input_delay {*}$core 0 [get_ports core_rst_n]
# The core reset asserts asynchronously into the reset synchronizers and onto the ready outputs within 4 ns.
# Its input delay counts from the tree's mean arrival, about 815 ps here, which leaves one core period too
# little for the 800 um to the far partitions. 4 ns still leaves 25 of the 29 cycles of a minimum reset.
set_max_delay 4000 -ignore_clock_latency -from [get_ports core_rst_n]
# Its release is timed by the synchronizers, so the raw pin needs no hold check
set_false_path -hold -from [get_ports core_rst_n]

# Receive resets, with the budget of their lanes
for {set n 0} {$n < 8} {incr n} {
  set rx [at_mean_arrival rx${n}_clk]
  set_input_delay {*}$rx -max 1800 [get_ports rx${n}_rst_n]
  set_input_delay {*}$rx -min 0 [get_ports rx${n}_rst_n]
}
# The receive resets go straight to the partitions' synchronizers, within one receive period
set_max_delay 4000 -ignore_clock_latency -from [get_ports rx*_rst_n]
# Their release is timed by the synchronizers, so the raw pins need no hold check
set_false_path -hold -from [get_ports rx*_rst_n]
