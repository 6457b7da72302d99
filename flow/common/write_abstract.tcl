# Block abstract

# Load the stage with the one corner in CORNERS
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ABSTRACT_SOURCE)
set view_corner $::env(CORNERS)
set name $::env(DESIGN_NAME)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb

# Drop the ports' driving cells, since one on a clock port would count in every arc of the model
set source [open $::env(RESULTS_DIR)/$stage.sdc]
set sdc $::env(OBJECTS_DIR)/${stage}_abstract.sdc
set target [open $sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line]} {
    puts $target $line
  }
}
close $source
close $target
read_sdc $sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_clock_latency -source 0 [all_clocks]

# Keep the clocks ideal before the tree is built, or the model would carry the delay of one
# unbuffered net to every register
if {[string match {[0-3]_*} $stage]} {
  set_wire_rc -clock -resistance 0 -capacitance 0
}
estimate_parasitics -placement

# Write the views
write_timing_model -scene $view_corner -library_name ${name}_$view_corner $::env(RESULTS_DIR)/${name}_$view_corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
puts "write_abstract: ${name}_$view_corner.lib and $name.lef from $stage"
