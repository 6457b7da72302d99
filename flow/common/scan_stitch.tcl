# Scan chain stitching by location

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Group the scan flops by clock
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  if {$root eq ""} {
    error "scan_stitch: no clock port found behind [$inst getName]"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $root [list $inst $x $y]
}

# Check the plan, pairs of clock and chain count with the chains numbered in that order
set plan $::env(SCAN_CHAINS)
set planned [dict keys $plan]
foreach root [dict keys $domains] {
  if {$root ni $planned} {
    error "scan_stitch: flops on $root, which has no chain"
  }
}

# Order a chain as a U, up the west half of its strip and down the east half, in rows of 2 um
proc order_chain {members row_height} {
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

# Connect a chain from its scan_in port to its scan_out port
proc stitch_chain {index flops} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "scan_stitch: no port scan_in\[$index\] or scan_out\[$index\]"
  }

  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set qn [$inst findITerm QN]
    set net [$qn getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "[$inst getName]_scan"]
      $qn connect $net
    }
  }

  # Hand scan_out over from its tie-off to the last flop
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  while {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    set driver "NULL"
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || $driver eq "NULL"} {
      break
    }
    set next "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set next [$iterm getNet]
      }
    }
    puts "scan_stitch: removing [$driver getName] ([[$driver getMaster] getName]) behind scan_out\[$index\]"
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $old
    set old $next
  }
}

set chain 0
set listing {}
dict for {root count} $plan {
  if {![dict exists $domains $root]} {
    error "scan_stitch: no scan flops on $root"
  }
  set members [lsort -integer -index 1 [dict get $domains $root]]
  set total [llength $members]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set flops [order_chain [lrange $members $first $last] [expr {2 * $dbu}]]
    if {[llength $flops] > $::env(SCAN_CHAIN_MAX)} {
      error "scan_stitch: chain $chain on $root has [llength $flops] flops, over $::env(SCAN_CHAIN_MAX)"
    }
    stitch_chain $chain $flops
    puts "scan_stitch: chain $chain on $root, [llength $flops] flops, [[lindex $flops 0] getName] to [[lindex $flops end] getName]"
    foreach inst $flops {
      lappend listing "$chain [$inst getName]"
    }
    incr chain
  }
}

# Write the chains in shift order
set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file [join $listing "\n"]
close $file
puts "scan_stitch: $chain chains written to $::env(RESULTS_DIR)/scan_chains.txt"
