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
