# After the top clock tree

global block
set block [ord::get_db_block]

# Read the committed constraints again, so that port budgets count from the built tree
proc read_top_constraints {} {
  set ::clock_tree_built 1
  read_sdc $::env(TOP_FUNC_SDC)

  # Free scan_en again, so that the shift paths through SI get hold repair
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# Time the built tree before balancing, with the constraints the flow carried from placement
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Read a partition clock pin's insertion delay from its slow view, in ps
proc partition_insertion {} {
  set file [open $::env(PARTITION_SLOW_LIB)]
  set state outside
  set value ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set state [expr {$pin eq "core_clk" ? "pin" : "outside"}]
    } elseif {$state eq "pin" && [string match *max_clock_tree_path* $line]} {
      set state arc
    } elseif {$state eq "arc" && [regexp {values\("([0-9.eE+-]+)} $line -> value]} {
      break
    }
  }
  close $file
  if {$value eq ""} {
    error "post_cts: no max_clock_tree_path on core_clk in $::env(PARTITION_SLOW_LIB)"
  }
  return $value
}

# Find the latest arrival of core_clk at a pin, in ps
proc clock_arrival {pin_name} {
  return [get_property [get_pins $pin_name] arrival_max_rise]
}

# Measure how much later the partitions' registers are clocked than the top's, in ps
proc partition_lead {insertion} {
  set arrivals {}
  for {set index 0} {$index < 8} {incr index} {
    lappend arrivals [clock_arrival u_partition_$index/core_clk]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / 8.0}]
  set top [mean_clock_arrival core_clk slow]
  puts [format "post_cts: partition pins %.1f to %.1f ps, their registers about %.1f ps, top registers %.1f ps" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {$mean + $insertion}] $top]
  return [expr {$mean + $insertion - $top}]
}

# Balance the top registers against the partitions' own insertion delay. Delay buffers go on the
# register nets below the column taps when the partitions are late, and on the taps' partition pins
# when the top is late.
set insertion [partition_insertion]
puts "post_cts: partition insertion delay $insertion ps from $::env(PARTITION_SLOW_LIB)"
set delay_master $::env(TOP_CLOCK_DELAY_BUFFER)
set step 0.0
set lead [partition_lead $insertion]
for {set round 0} {$round < $::env(TOP_CLOCK_BALANCE_ROUNDS) && abs($lead) > $::env(TOP_CLOCK_BALANCE_PS)} {incr round} {
  # Size the round from the delay that one buffer added in the last one
  set count [expr {$step > 0 ? max(1, min(40, round(abs($lead) / $step))) : 1}]
  for {set column 0} {$column < 4} {incr column} {
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      if {$lead > 0} {
        insert_buffer -buffer_cell $delay_master -net clk_registers_${column}_net \
          -buffer_name clk_delay_${column}_${round}_$buffer
      } else {
        set tap [[[$block findInst u_partition_$column] findITerm core_clk] getNet]
        insert_buffer -buffer_cell $delay_master -net [$tap getName] \
          -load_pins [list u_partition_$column/core_clk u_partition_[expr {$column + 4}]/core_clk] \
          -buffer_name clk_partition_delay_${column}_${round}_$buffer
      }
    }
  }
  estimate_parasitics -placement
  set before $lead
  set lead [partition_lead $insertion]
  set step [expr {abs($before - $lead) / $count}]
  puts [format "post_cts: round %d, %d buffers a column, %.1f ps each" $round $count $step]
}
puts [format "post_cts: partitions lead the top registers by %.1f ps after %d rounds" [partition_lead $insertion] $round]

# Repair setup and hold at both corners, the budgets now counting from the balanced tree
read_top_constraints
if {$::env(TOP_HOLD_REPAIR)} {
  repair_timing_helper
} else {
  repair_timing -setup -setup_margin 0 -verbose
}

# Legalize the tree buffers and the repairs
detailed_placement
check_placement -verbose
global_connect

# Report the tree and the slack
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_worst_slack -max
report_worst_slack -min
report_tns
