# Partition floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Check the outline
if {[$die dx] != 2 * [$die dy]} {
  error "floorplan: die [um [$die dx]] x [um [$die dy]] um is not twice as wide as high"
}
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
puts "floorplan: die [um [$die dx]] x [um [$die dy]] um, core [expr {$core_ux - $core_lx}] x [expr {$core_uy - $core_ly}] um"

# Find the SRAMs
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend srams [list [$inst getName] $inst]
  }
}
if {[llength $srams] != 4} {
  error "floorplan: expected 4 SRAMs, found [llength $srams]"
}
set srams [lmap entry [lsort -dictionary -index 0 $srams] { lindex $entry 1 }]
set sram_master [[lindex $srams 0] getMaster]
set sram_width [um [$sram_master getWidth]]
set sram_height [um [$sram_master getHeight]]

# Place the SRAMs on the south edge, two pairs around their channels
set site_width 0.054
set end_gap $::env(SRAM_END_GAP)
set channel $::env(SRAM_CHANNEL)
proc snap {x origin step} {
  return [expr {$origin + round(($x - $origin) / $step) * $step}]
}
set sram_x [list \
  [snap [expr {$core_lx + $end_gap}] $core_lx $site_width] \
  [snap [expr {$core_lx + $end_gap + $sram_width + $channel}] $core_lx $site_width] \
  [snap [expr {$core_ux - $end_gap - 2 * $sram_width - $channel}] $core_lx $site_width] \
  [snap [expr {$core_ux - $end_gap - $sram_width}] $core_lx $site_width]]
set sram_orient {MY R0 MY R0}
foreach inst $srams x $sram_x orient $sram_orient {
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($core_ly * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: %s at (%.3f, %.3f) %s" [$inst getName] $x $core_ly $orient]
}

# Check the gaps
set gaps [dict create \
  "west end gap" [expr {[lindex $sram_x 0] - $core_lx}] \
  "west channel" [expr {[lindex $sram_x 1] - [lindex $sram_x 0] - $sram_width}] \
  "middle" [expr {[lindex $sram_x 2] - [lindex $sram_x 1] - $sram_width}] \
  "east channel" [expr {[lindex $sram_x 3] - [lindex $sram_x 2] - $sram_width}] \
  "east end gap" [expr {$core_ux - [lindex $sram_x 3] - $sram_width}]]
dict for {name width} $gaps {
  puts [format "floorplan: %s %.3f um" $name $width]
  if {$width < 14.0} {
    error "floorplan: $name is [format %.3f $width] um, under 14 um"
  }
}
set middle_lx [expr {[lindex $sram_x 1] + $sram_width}]
set middle_ux [lindex $sram_x 2]

# Collect the ports of a bus, lowest bit first
proc bus_pins {name} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set pin [$bterm getName]
    if {$pin eq $name} {
      lappend found [list -1 $pin]
    } elseif {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]\$" $pin -> bit]} {
      lappend found [list $bit $pin]
    }
  }
  if {![llength $found]} {
    error "floorplan: no port $name"
  }
  return [lmap entry [lsort -integer -index 0 $found] { lindex $entry 1 }]
}

# Place a row of pins from a start point along one edge, each on its layer's nearest track
set pin_depth 0.192
set placed {}
proc track_snap {layer_name position axis} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set target [expr {round($position * [$block getDbUnitsPerMicron])}]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return [um $best]
}
proc place_row {pins edge start pitch layers} {
  upvar placed placed
  upvar pin_depth pin_depth
  set die [[ord::get_db_block] getDieArea]
  set index 0
  foreach pin $pins {
    set layer [lindex $layers [expr {$index % [llength $layers]}]]
    set width [um [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set offset [expr {$start + $index * $pitch}]
    switch $edge {
      north {
        set location [list [track_snap $layer $offset x] [um [$die yMax]]]
        set size [list $width $pin_depth]
      }
      south {
        set location [list [track_snap $layer $offset x] [um [$die yMin]]]
        set size [list $width $pin_depth]
      }
      west {
        set location [list [um [$die xMin]] [track_snap $layer $offset y]]
        set size [list $pin_depth $width]
      }
      east {
        set location [list [um [$die xMax]] [track_snap $layer $offset y]]
        set size [list $pin_depth $width]
      }
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
    lappend placed $pin
    incr index
  }
}

# Place the receive pins on the north edge
set rx_pins [concat [bus_pins rx_lane0] [bus_pins rx_valid] [bus_pins rx_rst_n] \
  [bus_pins rx_clk] [bus_pins rx_rate] [bus_pins rx_lane1]]
set rx_pitch 0.768
set rx_start [expr {($core_lx + $core_ux) / 2 - ([llength $rx_pins] - 1) * $rx_pitch / 2}]
place_row $rx_pins north $rx_start $rx_pitch M5

# Place the readback bus on the west and east edges, bit for bit at one height, over the SRAM band
set rb_pitch 0.144
set rb_in_pins [concat [bus_pins rb_in] [bus_pins rb_in_valid]]
set rb_out_pins [concat [bus_pins rb_out] [bus_pins rb_out_valid]]
set rb_start [expr {$core_ly + ($sram_height - ([llength $rb_in_pins] - 1) * $rb_pitch) / 2}]
place_row $rb_in_pins west $rb_start $rb_pitch M4
place_row $rb_out_pins east $rb_start $rb_pitch M4

# Place the south pins between the SRAM pairs, alternating M5 and M3
set drain_data [bus_pins drain_data]
set south_pins [concat [lrange $drain_data 0 127] \
  [bus_pins drain_req] [bus_pins drain_valid] [bus_pins drain_row_done] \
  [bus_pins cfg_valid] [bus_pins cfg_ready] [bus_pins cfg_last] [bus_pins cfg_data] \
  [bus_pins trig_in] [bus_pins trig_out] \
  [bus_pins core_rst_n] [bus_pins core_clk] [bus_pins scan_en] \
  [bus_pins scan_in] [bus_pins scan_out] \
  [bus_pins ts] \
  [lrange $drain_data 128 255]]
set south_pitch 0.072
set south_start [expr {($middle_lx + $middle_ux) / 2 - ([llength $south_pins] - 1) * $south_pitch / 2}]
if {$south_start < $middle_lx + 1.0} {
  error "floorplan: [llength $south_pins] south pins do not fit between the SRAM pairs"
}
place_row $south_pins south $south_start $south_pitch {M5 M3}

# Check that every port is placed once
set ports [lmap bterm [$block getBTerms] { $bterm getName }]
set missing [lmap port $ports { expr {$port in $placed ? [continue] : $port} }]
if {[llength $missing] || [llength $placed] != [llength [lsort -unique $placed]]} {
  error "floorplan: ports left unplaced: $missing"
}
puts "floorplan: [llength $placed] pins placed"
