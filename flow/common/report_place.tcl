# Placement report

# Load the slow corner only
source $::env(SCRIPTS_DIR)/load.tcl
set ::env(CORNERS) slow
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(REPORT_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
puts "report_place: $::env(REPORT_ODB)"

# Count cells and area
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set flavours [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_([A-Z]+)$} [$master getName] -> flavour]} {
      dict incr flavours $flavour
    }
  }
}
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "report_place: die %.3f x %.3f um, core %.3f x %.3f um" \
  [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] \
  [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]
puts [format "report_place: %d cells, %.1f um2 cells, %.1f um2 taps, %.1f um2 macros" $cells $cell_area $tap_area $macro_area]
puts [format "report_place: utilization %.1f%%" [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]]
dict for {flavour count} $flavours {
  puts [format "report_place: %s %d cells (%.1f%%)" $flavour $count [expr {100.0 * $count / $cells}]]
}

# Time each mode with its committed constraints, as sign-off reads them
foreach sdc $::env(REPORT_SDC) {
  sta::clear_sta
  read_sdc $sdc
  estimate_parasitics -placement
  puts "report_place: $sdc at the slow corner"
  report_worst_slack -max
  report_tns -max
  report_checks -path_delay max -group_path_count 3 -fields {fanout capacitance slew} -digits 1
  report_worst_slack -min
}
