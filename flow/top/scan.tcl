# Top scan chains

global block port_buffer
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set partition_chains 13
set first_top_chain [expr {8 * $partition_chains}]
set top_chains 10
set chain_max 999

# Find a top port or stop
proc scan_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  return $bterm
}

# Find the net on a port, creating it if the port has none
proc port_net {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$bterm getName]]
    $bterm connect $net
  }
  return $net
}

# Remove an instance that only drove a net now unused, and its own input if that is left unused too.
# The scan outputs come out of synthesis tied low through a buffer, and the flow adds a port buffer.
proc remove_dead_driver {net} {
  while {$net ne "NULL" && ![llength [$net getBTerms]]} {
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads} {
      return
    }
    if {$driver eq "NULL"} {
      odb::dbNet_destroy $net
      return
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    puts "scan: removing [$driver getName] ([[$driver getMaster] getName])"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Hand a scan output port over to a new driving net
proc drive_scan_out {index net} {
  set scan_out [scan_port "scan_out\[$index\]"]
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  remove_dead_driver $old
}

# Put a buffer beside a scan port, between it and the chain, since the flow buffered the ports before the
# chains reached them
proc buffer_port {bterm} {
  global block port_buffer
  set net [$bterm getNet]
  set inst [odb::dbInst_create $block $port_buffer "scan_port_buffer_[incr ::scan_port_buffers]"]
  set core [$block getCoreArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $inst setLocation [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}] \
    [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setPlacementStatus PLACED
  set inner [odb::dbNet_create $block "[$net getName]_buffered"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner
  }
}

# Trace a clock pin back through buffers, inverters and clock gates to its port
proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver "NULL"
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Connect each partition chain to its own pair of top ports
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "cfe_partition"} {
    continue
  }
  if {![regexp {^u_partition_([0-7])$} [$inst getName] -> partition]} {
    error "scan: unexpected partition instance [$inst getName]"
  }
  for {set chain 0} {$chain < $partition_chains} {incr chain} {
    set index [expr {$partition_chains * $partition + $chain}]
    set scan_in [$inst findITerm "scan_in\[$chain\]"]
    set scan_out [$inst findITerm "scan_out\[$chain\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "scan: [$inst getName] has no scan_in\[$chain\] or scan_out\[$chain\]"
    }
    set tie [$scan_in getNet]
    $scan_in disconnect
    $scan_in connect [port_net [scan_port "scan_in\[$index\]"]]
    remove_dead_driver $tie

    set net [$scan_out getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan_out_$chain"]
      $scan_out connect $net
    }
    drive_scan_out $index $net
  }
  incr partitions_done
}
if {![info exists partitions_done] || $partitions_done != 8} {
  error "scan: found [expr {[info exists partitions_done] ? $partitions_done : 0}] partitions, not 8"
}
set last_partition_chain [expr {$first_top_chain - 1}]
puts "scan: $first_top_chain partition chains joined to scan_in\[$last_partition_chain:0\] and scan_out\[$last_partition_chain:0\]"

# Collect the top's own scan flops, which must all be on core_clk
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root ne "core_clk"} {
    error "scan: [$inst getName] is clocked from '$root', not core_clk"
  }
  lassign [$inst getLocation] x y
  lappend flops [list $inst $x $y]
}
set total [llength $flops]
if {$total < $top_chains} {
  error "scan: only $total top scan flops"
}

# Order a strip as a U, up the west half and down the east half, sweeping rows of 2 um in turn
proc order_strip {members row_height} {
  set xs [lsort -integer [lmap member $members { lindex $member 1 }]]
  set median [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach member $members {
    lassign $member inst x y
    set row [expr {$y / $row_height}]
    set sweep [expr {$row % 2 ? -$x : $x}]
    if {$x < $median} {
      lappend west [list $inst $row $sweep]
    } else {
      lappend east [list $inst [expr {-$row}] [expr {-$sweep}]]
    }
  }
  set ordered {}
  foreach half [list $west $east] {
    foreach member [lsort -integer -index 1 [lsort -integer -index 2 $half]] {
      lappend ordered [lindex $member 0]
    }
  }
  return $ordered
}

# Stitch the top's flops in strips along the spine, west to east
set flops [lsort -integer -index 1 $flops]
set listing {}
for {set strip 0} {$strip < $top_chains} {incr strip} {
  set index [expr {$first_top_chain + $strip}]
  set first [expr {$strip * $total / $top_chains}]
  set last [expr {($strip + 1) * $total / $top_chains - 1}]
  set chain [order_strip [lrange $flops $first $last] [expr {2 * $dbu}]]
  if {[llength $chain] > $chain_max} {
    error "scan: chain $index has [llength $chain] flops, over $chain_max"
  }

  set net [port_net [scan_port "scan_in\[$index\]"]]
  foreach inst $chain {
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $net
    }
    lappend listing "$index [$inst getName]"
  }
  drive_scan_out $index $net
  puts "scan: chain $index on core_clk, [llength $chain] flops, [[lindex $chain 0] getName] to [[lindex $chain end] getName]"
}

# Buffer every scan port
set ::scan_port_buffers 0
set port_buffer [[ord::get_db] findMaster $::env(SCAN_PORT_BUFFER)]
for {set index 0} {$index < $first_top_chain + $top_chains} {incr index} {
  buffer_port [scan_port "scan_in\[$index\]"]
  buffer_port [scan_port "scan_out\[$index\]"]
}
puts "scan: $::scan_port_buffers port buffers added"

# Write the top chains in shift order
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file [join $listing "\n"]
close $file
puts "scan: $top_chains top chains, $total flops, written to $::env(RESULTS_DIR)/scan_chains.txt"

# Join the port buffers to the supplies
global_connect
