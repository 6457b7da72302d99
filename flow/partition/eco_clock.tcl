# Clock edits of the partition's ECO round, on the extracted wires
# Sourced by flow/common/eco.tcl once the routed database and its parasitics are loaded. Run R6 failed
# sign-off on clock-pin slew (38 pins up to 114.65 ps at the typical corner, against 60 ps, on three
# leaves in the SRAM channel) and on port skew (19 readback output registers at the east edge clocked
# up to 64 ps after the mean of the port registers, against 55.55 ps). The placement estimate saw
# neither: it read 14 ps of lateness where the extracted wires give 48. So the edits are made here, on
# the extracted wires, and the flow routes the nets that they touch again.
# Sets ::eco_edit_nets to the nets whose wires must be routed again and ::eco_edit_count to the number
# of edits.

source flow/common/split_leaves.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::eco_edit_nets {}
set ::eco_edit_count 0

proc eco_iterm {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "eco_clock: no pin [get_full_name $pin] in the database"
  }
  return $iterm
}

proc eco_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# Split each leaf with a clock pin over ECO_CLOCK_SLEW_PS at either corner into parts of half its span. An
# SRAM clock pin on the leaf goes with its part.
set slow_leaves [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew ne "" && $slew > $::env(ECO_CLOCK_SLEW_PS)} {
    set net [[eco_iterm $pin] getNet]
    dict set slow_leaves [$net getName] $net
  }
}
dict for {name net} $slow_leaves {
  set sinks [leaf_sinks $net 1]
  if {[llength $sinks] < 2} {
    puts "eco_clock: $name has a slow clock pin but is not a buffered register leaf, left as it is"
    continue
  }
  lassign [leaf_sink_span $sinks] width height
  set added [split_leaf $net [expr {max(1, ($width + $height) / 2)}] 1]
  puts [format "eco_clock: %s, %d sinks over %.1f um, split into %d" $name [llength $sinks] \
    [expr {double($width + $height) / $dbu}] [expr {[llength $added] + 1}]]
  lappend ::eco_edit_nets $net [[[eco_driver $net] findITerm A] getNet] {*}$added
  incr ::eco_edit_count
}

# Move each core_clk port register that is clocked more than ECO_PORT_LATE_PS after the mean of the
# port registers from its leaf to the net that drives the leaf's buffer
set registers [dict create]
foreach cell [get_fanin -to [all_outputs] -startpoints_only -only_cells -flat] {
  dict set registers [get_full_name $cell] 1
}
# The inputs with a budget: not the clocks, resets or scan enable, which reach every register of a domain
set budget_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {scan_en core_rst_n rx_rst_n}} {
    lappend budget_inputs $port
  }
}
foreach cell [get_fanout -from $budget_inputs -endpoints_only -only_cells -flat] {
  dict set registers [get_full_name $cell] 1
}
set port_pins {}
foreach name [dict keys $registers] {
  set pin [get_pins -quiet $name/CLK]
  if {![llength $pin]} {
    continue
  }
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 1 && [get_name $clocks] eq "core_clk"} {
    lappend port_pins $pin
  }
}
# The port registers are a few hundred of the partition's registers; far more means the search above
# took in a net that reaches every register
if {![llength $port_pins] || [llength $port_pins] > 2000} {
  error "eco_clock: [llength $port_pins] core_clk port registers found, expected a few hundred"
}
set total 0.0
foreach pin $port_pins {
  set total [expr {$total + [get_property $pin arrival_max_rise]}]
}
set mean [expr {$total / [llength $port_pins]}]
set moved 0
foreach pin $port_pins {
  set late [expr {[get_property $pin arrival_max_rise] - $mean}]
  if {$late <= $::env(ECO_PORT_LATE_PS)} {
    continue
  }
  set iterm [eco_iterm $pin]
  set leaf [$iterm getNet]
  set buffer [eco_driver $leaf]
  if {$buffer eq "NULL" || ![regexp {^(BUF|CLKBUF)} [[$buffer getMaster] getName]]} {
    puts "eco_clock: [get_full_name $pin] is late but not on a buffered leaf, left as it is"
    continue
  }
  set parent [[$buffer findITerm A] getNet]
  $iterm disconnect
  $iterm connect $parent
  lappend ::eco_edit_nets $leaf $parent
  incr moved
  incr ::eco_edit_count
  puts [format "eco_clock: %s, %.1f ps after the mean, moved to %s" [get_full_name $pin] $late [$parent getName]]
}
puts [format "eco_clock: %d core_clk port registers, mean arrival %.1f ps, %d moved one level up" \
  [llength $port_pins] $mean $moved]
puts "eco_clock: $::eco_edit_count edits, [llength [lsort -unique $::eco_edit_nets]] nets to route again"
