# After global placement

# Stitch the scan chains by location
source flow/common/scan_stitch.tcl

# Join the port buffers to the supplies
global_connect
