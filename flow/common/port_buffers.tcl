# Output port buffers

# Put a buffer between each output port and the register or gate that drives it, as the scan chains
# hand scan_out straight to their last flop
proc buffer_output_ports {buffer_name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $buffer_name]
  set core [$block getCoreArea]
  set added 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set net [$bterm getNet]
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || [string match BUF* [[$driver getMaster] getName]]} {
      continue
    }

    # Move the port onto a new net behind the buffer
    set name [$bterm getName]
    set port_net [odb::dbNet_create $block "${name}_port"]
    $bterm disconnect
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block $master "port_buffer_$added"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net

    # Place it inside the core next to its pin, for the legalizer to finish
    set box [$bterm getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
  }
  puts "port_buffers: $added output ports buffered"
  return $added
}
