# Floorplan check on a damaged layout

# BAD_SOURCE names the placed partition, BAD_ODB the damaged copy to write
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]

# Turn the first SRAM to R0, so its pins face away from its channel
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    puts "bad_floorplan: [$inst getName] turned to R0"
    break
  }
}

# Move one receive pin from the north edge to the south edge
set bterm [$block findBTerm "rx_valid"]
set pin [lindex [$bterm getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set width [expr {[$box xMax] - [$box xMin]}]
set height [expr {[$box yMax] - [$box yMin]}]
set x [$box xMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x 0 [expr {$x + $width}] $height
puts "bad_floorplan: rx_valid moved to the south edge"

write_db $::env(BAD_ODB)
