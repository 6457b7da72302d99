# Layout check on damaged final layouts

# BAD_LEVEL is partition or top, BAD_SOURCE names its final database, BAD_ODB the damaged copy to write
if {$::env(BAD_LEVEL) eq "partition"} {
  # Turn an SRAM and move rx_valid to the south edge, as for the floorplan check
  source [file join [file dirname [info script]] bad_floorplan.tcl]
  set block [ord::get_db_block]

  # Remove one SRAM, about three points of utilization
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set sram $inst
    }
  }
  puts "bad_layout: [$sram getName] removed"
  odb::dbInst_destroy $sram
} else {
  source $::env(SCRIPTS_DIR)/load.tcl
  read_db $::env(BAD_SOURCE)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Move u_partition_1 4 um east, which widens the channel on its west side past 12 um
  set moved [$block findInst u_partition_1]
  lassign [$moved getLocation] x y
  $moved setPlacementStatus PLACED
  $moved setLocation [expr {$x + 4 * $dbu}] $y
  $moved setPlacementStatus FIRM
  puts "bad_layout: u_partition_1 moved 4 um east"

  # Place a buffer in the channel between u_partition_2 and u_partition_3
  set west [[$block findInst u_partition_2] getBBox]
  set east [[$block findInst u_partition_3] getBBox]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] bad_channel_buffer]
  $buffer setLocation [expr {([$west xMax] + [$east xMin]) / 2}] [expr {[$west yMin] + 10 * $dbu}]
  $buffer setPlacementStatus PLACED
  puts "bad_layout: bad_channel_buffer placed in the channel between u_partition_2 and u_partition_3"

  # Move xtrig_out from the spine to the north edge
  set die [$block getDieArea]
  set width [expr {double([[[ord::get_db_tech] findLayer M5] getWidth]) / $dbu}]
  place_pin -pin_name xtrig_out -layer M5 -pin_size [list $width 0.192] -force_to_die_boundary \
    -location [list [expr {double([$die xMax]) / 2 / $dbu}] [expr {double([$die yMax]) / $dbu}]]
  puts "bad_layout: xtrig_out moved to the north edge"
}

# Swap every cell that has an SLVT twin
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" || ![regexp {^(.*)_ASAP7_75t_[LR]$} [$master getName] -> base]} {
    continue
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL"} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "bad_layout: $swapped cells swapped to SLVT"

# Find the core clock leaf with the most registers. The tree builder names receive clock leaves after
# their rx clock, so those are passed over.
set leaf "NULL"
set most 0
foreach net [$block getNets] {
  if {[string match *rx* [$net getName]]} {
    continue
  }
  set driver "NULL"
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {$driver ne "NULL" && [string match BUF* [[$driver getMaster] getName]] && $sinks > $most} {
    set leaf $driver
    set most $sinks
  }
}

# Swap it and up to three buffers above it for hold buffers, so that its registers are clocked late
set hold_buffer [[ord::get_db] findMaster HB4xp67_ASAP7_75t_L]
set stage $leaf
for {set depth 0} {$depth < 4 && $stage ne "NULL" && [string match BUF* [[$stage getMaster] getName]]} {incr depth} {
  set input [[$stage findITerm A] getNet]
  $stage swapMaster $hold_buffer
  puts "bad_layout: [$stage getName] swapped to HB4xp67_ASAP7_75t_L"
  set stage "NULL"
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set stage [$iterm getInst]
    }
  }
}
puts "bad_layout: $depth clock buffers on the way to a leaf of $most registers slowed"

write_db $::env(BAD_ODB)
