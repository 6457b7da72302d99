# Routed parasitics for the ECO

# Extract in a session of its own, since extraction drops the router's patches from the database
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE) 5_route.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
puts "extract: $::env(ECO_SPEF) from $::env(ECO_SOURCE)"
