# Top floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
puts "floorplan: die [um [$die dx]] x [um [$die dy]] um, core [expr {$core_ux - $core_lx}] x [expr {$core_uy - $core_ly}] um"

# Find the partitions
set partitions {}
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_partition_$index]
  if {$inst eq "NULL"} {
    error "floorplan: no instance u_partition_$index"
  }
  lappend partitions $inst
}
set master [[lindex $partitions 0] getMaster]
set width [um [$master getWidth]]
set height [um [$master getHeight]]
set channel $::env(TOP_CHANNEL)
if {$channel > 12.0} {
  error "floorplan: channel $channel um is wider than 12 um"
}

# Place the upper row in R0 a strip's width below the core's north edge and the lower row in MX a strip's
# width above its south edge. Mirrored, the partition's M4 pins fall half a pitch off the top's tracks, so
# the lower row is raised by the few nanometres that put them back on.
set strip $::env(TOP_STRIP)
set m4_pitch 0.048
set lower_base [expr {$core_ly + $strip}]
set lower_y [expr {$lower_base + fmod($m4_pitch - fmod($lower_base + $height - 0.024, $m4_pitch), $m4_pitch)}]
set upper_y [expr {$core_uy - $strip - $height}]
for {set column 0} {$column < 4} {incr column} {
  set x [expr {$core_lx + $strip + $column * ($width + $channel)}]
  foreach {index y orient} [list $column $upper_y R0 [expr {$column + 4}] $lower_y MX] {
    set inst [lindex $partitions $index]
    $inst setOrient $orient
    $inst setLocation [dbu $x] [dbu $y]
    $inst setPlacementStatus FIRM
    puts [format "floorplan: u_partition_%d at (%.3f, %.3f) %s" $index $x $y $orient]
  }
}
set spine_ly [expr {$lower_y + $height}]
set spine_uy $upper_y
puts [format "floorplan: spine from %.3f to %.3f um, %.3f um high" $spine_ly $spine_uy [expr {$spine_uy - $spine_ly}]]

# Keep the channels plain
for {set column 0} {$column < 3} {incr column} {
  set x [expr {$core_lx + $strip + ($column + 1) * $width + $column * $channel}]
  foreach {ly uy} [list $upper_y [expr {$upper_y + $height}] $lower_y $spine_ly] {
    odb::dbBlockage_create $block [dbu $x] [dbu $ly] [dbu [expr {$x + $channel}]] [dbu $uy]
  }
}

# Place one top port on an edge at the point that lines it up with a pin of a partition
proc place_port {port edge position layer} {
  set die [[ord::get_db_block] getDieArea]
  set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
  set depth 0.192
  switch $edge {
    north { place_pin -pin_name $port -layer $layer -location [list $position [um [$die yMax]]] -pin_size [list $width $depth] -force_to_die_boundary }
    south { place_pin -pin_name $port -layer $layer -location [list $position [um [$die yMin]]] -pin_size [list $width $depth] -force_to_die_boundary }
    west { place_pin -pin_name $port -layer $layer -location [list [um [$die xMin]] $position] -pin_size [list $depth $width] -force_to_die_boundary }
    east { place_pin -pin_name $port -layer $layer -location [list [um [$die xMax]] $position] -pin_size [list $depth $width] -force_to_die_boundary }
  }
}

# Find the centre of a partition pin on the top, and its layer
proc partition_pin {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "floorplan: [$inst getName] has no pin $pin"
  }
  set box [$iterm getBBox]
  set mpin [lindex [[$iterm getMTerm] getMPins] 0]
  set layer [[[lindex [$mpin getGeometry] 0] getTechLayer] getName]
  return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]] $layer]
}

# Find the top port that feeds or takes a partition pin
proc top_port {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL" || ![llength [$net getBTerms]]} {
    return ""
  }
  return [[lindex [$net getBTerms] 0] getName]
}

set placed {}

# Place the receive ports over their partitions, on the north edge for the upper row and the south edge for the lower
for {set index 0} {$index < 8} {incr index} {
  set inst [lindex $partitions $index]
  set edge [expr {$index < 4 ? "north" : "south"}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match rx_* $pin]} {
      continue
    }
    set port [top_port $inst $pin]
    if {$port eq ""} {
      error "floorplan: u_partition_$index/$pin reaches no top port"
    }
    lassign [partition_pin $inst $pin] x y layer
    place_port $port $edge $x $layer
    lappend placed $port
  }
}

# Place the readback ports in line with the first and last partition of each row
foreach {index pins edge} {0 rb_in* west 3 rb_out* east 4 rb_in* west 7 rb_out* east} {
  set inst [lindex $partitions $index]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {![string match $pins $pin]} {
      continue
    }
    set port [top_port $inst $pin]
    if {$port eq ""} {
      error "floorplan: u_partition_$index/$pin reaches no top port"
    }
    lassign [partition_pin $inst $pin] x y layer
    place_port $port $edge $y $layer
    lappend placed $port
  }
}

# Place every other port on the east edge at the spine, alternating M4 and M6
set east_ports {}
foreach bterm [$block getBTerms] {
  if {[$bterm getName] ni $placed && [$bterm getSigType] ni {POWER GROUND}} {
    lappend east_ports [$bterm getName]
  }
}
set east_ports [lsort -dictionary $east_ports]
set pitch [expr {($spine_uy - $spine_ly - 4.0) / [llength $east_ports]}]
if {$pitch < 0.072} {
  error "floorplan: [llength $east_ports] ports do not fit on the spine's east edge"
}
set index 0
foreach port $east_ports {
  set layer [expr {$index % 2 ? "M6" : "M4"}]
  set y [expr {$spine_ly + 2.0 + $index * $pitch}]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [$grid getGridY]
  set target [dbu $y]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  place_port $port east [um $best] $layer
  lappend placed $port
  incr index
}
puts "floorplan: [llength $placed] ports placed, [llength $east_ports] of them at the spine"
