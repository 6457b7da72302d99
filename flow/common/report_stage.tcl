# Stage report

# Load the stage at both corners
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source flow/common/slack.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage $::env(REPORT_STAGE)

# Count cells and area, taps and fill apart
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } elseif {![string match FILLER* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "report_stage: %s %d cells, %.1f um2 cells, utilization %.1f%%" $stage $cells $cell_area \
  [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]

# Read the committed constraints against the built tree, with wires by stage
# Estimate the wires first. The port budgets count from the register nearest the mean clock arrival, chosen
# when the SDC is read: chosen with no wires, it clocked 135 ps after T13's mean at global route.
if {[string match 5_1* $stage]} {
  estimate_parasitics -global_routing
  set ::clock_tree_built 1
  read_sdc $::env(REPORT_SDC)
  set_propagated_clock [all_clocks]
} elseif {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(REPORT_SPEF)
  }
  set ::clock_tree_built 1
  read_sdc $::env(REPORT_SDC)
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
  set ::clock_tree_built 1
  read_sdc $::env(REPORT_SDC)
  set_propagated_clock [all_clocks]
}
report_corner_slack "report_stage: $stage"

# Report the tree
foreach corner $::env(CORNERS) {
  report_clock_latency -scenes $corner
}

# Registers on port paths against the mean clock arrival at each corner, as the specification's port-skew limit
# (5% of the period for ASAP7) reads them. Judged here at the tree and at global route: T15's output registers
# clocked 41 ps after the mean at the slow corner and failed that limit at sign-off.
proc report_port_registers {clock} {
  lassign [::clock_arrival::measure $clock] name pins means
  if {![dict size $means]} {
    error "report_stage: $clock has no propagated arrival at any register"
  }
  set limit [expr {0.05 * [sta::time_sta_ui [[sta::find_clock $clock] period]]}]
  set registers {}
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {[$pin instance] ne "NULL"} {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 100 -unique_paths_to_endpoint] {
    set pin [get_property $end startpoint]
    if {[$pin instance] ne "NULL"} {
      dict set registers [get_full_name [$pin instance]] 1
    }
  }
  set found 0
  set worst {}
  set over {}
  dict for {pin corners} $pins {
    if {![dict exists $registers [get_full_name [$pin instance]]]} {
      continue
    }
    incr found
    dict for {corner time} $corners {
      set off [expr {[sta::time_sta_ui $time] - [sta::time_sta_ui [dict get $means $corner]]}]
      if {![dict exists $worst $corner] || abs($off) > abs([lindex [dict get $worst $corner] 0])} {
        dict set worst $corner [list $off [get_full_name $pin]]
      }
      if {abs($off) > $limit} {
        dict incr over $corner
      }
    }
  }
  if {!$found} {
    error "report_stage: no register of $clock on a port path"
  }
  # The whole tree's spread, as the plan's clock tree limits read it in scripts/check_layout.tcl
  set times {}
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict lappend times $corner [list [sta::time_sta_ui $time] [get_full_name $pin]]
    }
  }
  dict for {corner values} $times {
    set sorted [lsort -real -index 0 $values]
    lassign [lindex $sorted 0] low low_pin
    lassign [lindex $sorted end] high high_pin
    puts [format "report_stage: registers of %s at %s, %.1f ps (%s) to %.1f ps (%s), skew %.1f ps over %d registers" \
      $name $corner $low $low_pin $high $high_pin [expr {$high - $low}] [llength $values]]
  }
  dict for {corner entry} $worst {
    lassign $entry off pin
    puts [format "report_stage: port registers of %s at %s, mean %.1f ps, farthest %+.1f ps (%s), %d of %d over %.2f ps" \
      $name $corner [sta::time_sta_ui [dict get $means $corner]] $off $pin \
      [expr {[dict exists $over $corner] ? [dict get $over $corner] : 0}] $found $limit]
  }
}
report_port_registers core_clk
