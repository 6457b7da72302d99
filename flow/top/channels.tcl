# Plain channels

set block [ord::get_db_block]

# Find the channels between neighbouring partitions of each row, with the rows' halo at both ends
set halo [expr {round($::env(MACRO_ROWS_HALO_Y) * [$block getDbUnitsPerMicron])}]
set channels {}
foreach row_name {upper lower} {
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match u_partition_* [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set upper [expr {[$box yMin] > [[$block getCoreArea] yMin] + [[$block getCoreArea] dy] / 2}]
    if {($row_name eq "upper") == $upper} {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set boxes [lsort -integer -index 0 $boxes]
  for {set index 1} {$index < [llength $boxes]} {incr index} {
    lassign [lindex $boxes [expr {$index - 1}]] west_lx ly west_ux uy
    lassign [lindex $boxes $index] east_lx
    lappend channels [list $west_ux [expr {$ly - $halo}] $east_lx [expr {$uy + $halo}]]
  }
}
if {[llength $channels] != 6} {
  error "channels: found [llength $channels] channels, expected 6"
}

# Report whether a box lies inside a channel
proc in_channel {box channels} {
  foreach channel $channels {
    lassign $channel lx ly ux uy
    if {[$box xMin] >= $lx && [$box xMax] <= $ux && [$box yMin] >= $ly && [$box yMax] <= $uy} {
      return 1
    }
  }
  return 0
}

# Remove the taps and rows that the tap step left inside the channels
set taps_removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [in_channel [$inst getBBox] $channels]} {
    odb::dbInst_destroy $inst
    incr taps_removed
  }
}
set rows_removed 0
foreach row [$block getRows] {
  if {[in_channel [$row getBBox] $channels]} {
    odb::dbRow_destroy $row
    incr rows_removed
  }
}
puts "channels: removed $rows_removed rows and $taps_removed cells from [llength $channels] channels"
