# Block abstract

# Load the stage with the one corner in CORNERS
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ABSTRACT_SOURCE)
set view_corner $::env(CORNERS)
set name $::env(DESIGN_NAME)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb

# Drop the ports' driving cells, since one on a clock port would count in every arc of the model
if {[info exists ::env(ABSTRACT_SDC)] && $::env(ABSTRACT_SDC) ne ""} {
  set source [open $::env(ABSTRACT_SDC)]
} else {
  set source [open $::env(RESULTS_DIR)/$stage.sdc]
}
set sdc $::env(OBJECTS_DIR)/${stage}_${view_corner}_abstract.sdc
set target [open $sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the extracted wires first, so that the port budgets count from the routed tree
set routed [expr {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""}]
if {$routed} {
  read_spef $::env(ABSTRACT_SPEF)
}

# Read the constraints against the built tree once there is one
if {![string match {[0-3]_*} $stage]} {
  set ::clock_tree_built 1
}
read_sdc $sdc
set_clock_latency -source 0 [all_clocks]

# Keep scan_en free, as the flow does, so that the shift arcs through SI stay in the model
if {[info exists ::env(ABSTRACT_SDC)] && $::env(ABSTRACT_SDC) ne ""} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# Keep the clocks ideal before the tree is built, or the model would carry the delay of one
# unbuffered net to every register
if {[string match {[0-3]_*} $stage]} {
  set_wire_rc -clock -resistance 0 -capacitance 0
  estimate_parasitics -placement
} elseif {$routed} {
  set_propagated_clock [all_clocks]
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# Write the views
write_timing_model -scene $view_corner -library_name ${name}_$view_corner $::env(RESULTS_DIR)/${name}_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
set marker [open $::env(RESULTS_DIR)/views_source w]
puts $marker $stage
close $marker
puts "write_abstract: ${name}_$view_corner.lib and $name.lef from $stage"
