# After the clock tree

set block [ord::get_db_block]

# Collect the leaf nets below a clock net, through the tree's buffers and inverters only
proc clock_leaves {net} {
  set leaves {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    set sinks 0
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CLKBUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      } elseif {[string match *DF* $master]} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves $current
    }
  }
  return $leaves
}

# Find the pin that drives a net
proc driver_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return "NULL"
}

# Give each SRAM clock pin a leaf of its own, from the net that drives the nearest register leaf
# A leaf shared with registers reached 85.8 ps of clock-pin slew at typical in run R6. The new buffer sits at
# the depth of the leaf buffers, beside the SRAM's clock pin.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set sram_buffer [$db findMaster $::env(SRAM_CLOCK_BUFFER)]
set index 0
foreach entry $::sram_clocks {
  lassign $entry name net_name
  set inst [$block findInst $name]
  set clock [$inst findITerm clk]
  set root [$block findNet $net_name]
  lassign [$clock getAvgXY] found pin_x pin_y
  set best "NULL"
  set best_distance 0
  foreach leaf [clock_leaves $root] {
    set driver [driver_iterm $leaf]
    if {$driver eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "post_cts: no register leaf for $name"
  }
  set parent [[[driver_iterm $best] getInst] findITerm A]
  set parent_net [$parent getNet]
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$index]
  set leaf [odb::dbNet_create $block clknet_sram_$index]
  $leaf setSigType CLOCK
  [$buffer findITerm A] connect $parent_net
  [$buffer findITerm Y] connect $leaf
  $clock connect $leaf
  set width [[$buffer getMaster] getWidth]
  $buffer setLocation [expr {$pin_x - $width - 2 * $dbu}] $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "post_cts: %s/clk on clkbuf_sram_%d, driven from %s, %.1f um from the nearest leaf buffer" \
    $name $index [$parent_net getName] [expr {double($best_distance) / $dbu}]]
  incr index
}

# Split register leaves whose sinks spread past the clusters' diameter
# Run R8's worst clock pins (72.8 ps at typical) sat on a leaf of 12 sinks spread over 36.8 um, although the
# builder was given 20 um. Each part gets a copy of the leaf buffer at its centre, at the same level.
source flow/common/split_leaves.tcl
split_leaves $::env(PARTITION_LEAF_SPAN_UM)

# Read the committed constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(PARTITION_FUNC_SDC)

# Free scan_en again, so that the shift paths through SI get hold repair
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Buffer the output ports that the scan chains hand to their last flops
source flow/common/port_buffers.tcl
buffer_output_ports BUFx2_ASAP7_75t_L

# Order the scan chains by clock leaf and add lock-up latches
source flow/common/scan_reorder.tcl

# Repair setup and hold at both corners
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design_helper
repair_timing_helper

# Legalize the repairs
detailed_placement
check_placement -verbose
global_connect

# Report the tree and the slack
estimate_parasitics -placement
report_clock_skew
report_clock_latency
source flow/common/slack.tcl
report_corner_slack post_cts
