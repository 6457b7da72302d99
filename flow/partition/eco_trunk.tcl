# Clock sinks on trunk nets
# Sourced by flow/common/eco.tcl as the partition's clock edit round. The tree builder can hang a register
# straight on a net that also drives leaf buffers. R12 had one register and the lock-up latch that it
# launches on such a net, 27 um across, at 117.5 ps of clock slew at the typical corner against 60 ps.
# Each register or latch on a net with leaf buffers moves to the nearest of those buffers' leaves, which
# also gives it the tree's full depth like the rest of the net's sinks.

set block [ord::get_db_block]
set ::eco_edit_nets {}
set ::eco_edit_count 0

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}

# Find clock nets that drive both leaf buffers and sinks
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set buffers {}
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[$inst isBlock]} {
      continue
    }
    if {[regexp {^BUF} $master]} {
      set leaf [output_net $inst]
      if {$leaf ne "NULL" && [$leaf getSigType] eq "CLOCK"} {
        lappend buffers $inst
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks $iterm
    }
  }
  # A leaf that a repeater extends has many sinks and one buffer, and stays as it is
  if {![llength $sinks] || [llength $sinks] >= [llength $buffers]} {
    continue
  }

  # Move each sink to the nearest leaf buffer's net
  foreach iterm $sinks {
    lassign [[$iterm getInst] getLocation] x y
    set best "NULL"
    set best_distance 0
    foreach buffer $buffers {
      lassign [$buffer getLocation] bx by
      set distance [expr {abs($bx - $x) + abs($by - $y)}]
      if {$best eq "NULL" || $distance < $best_distance} {
        set best $buffer
        set best_distance $distance
      }
    }
    set leaf [output_net $best]
    $iterm disconnect
    $iterm connect $leaf
    lappend ::eco_edit_nets $net $leaf
    incr ::eco_edit_count
    puts [format "eco_trunk: %s moved from %s to %s, %.1f um away" [[$iterm getInst] getName] \
      [$net getName] [$leaf getName] [expr {double($best_distance) / [$block getDbUnitsPerMicron]}]]
  }
}
set ::eco_edit_nets [lsort -unique $::eco_edit_nets]
puts "eco_trunk: $::eco_edit_count sinks moved, [llength $::eco_edit_nets] nets to route again"
