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

# Find where a net is driven
proc driver_location {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [[$iterm getInst] getLocation]
    }
  }
  return {}
}

# Hang each SRAM clock pin on the nearest register leaf of its old net
foreach entry $::sram_clocks {
  lassign $entry name net_name
  set inst [$block findInst $name]
  set clock [$inst findITerm clk]
  set root [$block findNet $net_name]
  lassign [$clock getAvgXY] found pin_x pin_y
  set best "NULL"
  set best_distance 0
  foreach leaf [clock_leaves $root] {
    set location [driver_location $leaf]
    if {![llength $location]} {
      continue
    }
    lassign $location x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "NULL" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    set best $root
  }
  $clock connect $best
  puts [format "post_cts: %s/clk on %s, driver %.1f um away" $name [$best getName] \
    [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
}

# Read the committed constraints again, so that port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(PARTITION_FUNC_SDC)

# Free scan_en again, so that the shift paths through SI get hold repair
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]

# Buffer the output ports that the scan chains hand to their last flops
source flow/common/port_buffers.tcl
buffer_output_ports BUFx2_ASAP7_75t_L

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
