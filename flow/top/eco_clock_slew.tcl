# Clock-pin slew edits of the top's ECO, on the extracted wires
# Sourced by flow/common/eco.tcl (ECO_REPAIR=edit) once the routed database and its parasitics are loaded.
# T28 failed sign-off on clock-pin slew at the typical corner (65.7 ps against 60 ps) at two pins 92 um from
# the rest of their net: u_drain_arbiter.skid_q[258] and its lock-up latch, placed far to the west and
# clocked straight from the net that feeds the leaf buffers of u_drain_arbiter.skid_clk. The flow's own
# checks time only the slow and fast corners, where the same pins read 77.5 and 60.5 ps.
# Each net with register or latch clock pins over ECO_CLOCK_SLEW_PS at either corner gets one buffer of
# its own driver's cell at the centre of those pins, driven by the net, and the pins move to the buffer's
# output. The other pins stay on the net. Sets ::eco_edit_nets to the nets whose wires must be routed
# again and ::eco_edit_count to the number of buffers added.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::eco_edit_nets {}
set ::eco_edit_count 0

proc eco_slew_iterm {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "eco_clock_slew: no pin [get_full_name $pin] in the database"
  }
  return $iterm
}

# Slow clock pins of registers and latches, grouped by net. Clock gates (ICG cells) are left out, as sign-off
# counts register and latch clock pins only; on T28 seventeen of them read 58 to 116 ps at the slow corner.
set slow_pins [dict create]
set nets [dict create]
foreach pin [get_pins -hierarchical */CLK] {
  set slew [get_property $pin slew_max]
  if {$slew eq "" || $slew <= $::env(ECO_CLOCK_SLEW_PS)} {
    continue
  }
  set iterm [eco_slew_iterm $pin]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    continue
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    error "eco_clock_slew: [get_full_name $pin] has no net"
  }
  dict set nets [$net getName] $net
  dict lappend slow_pins [$net getName] $iterm
  puts [format "eco_clock_slew: %s %.1f ps on %s" [get_full_name $pin] $slew [$net getName]]
}

dict for {name net} $nets {
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "NULL" || ![regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]]} {
    error "eco_clock_slew: $name has slow clock pins but no buffer drives it"
  }
  set pins [dict get $slow_pins $name]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      incr loads
    }
  }
  if {[llength $pins] == $loads} {
    error "eco_clock_slew: every load of $name is slow, which a buffer ahead of them would not mend"
  }
  set xs {}
  set ys {}
  foreach iterm $pins {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set buffer [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_slew"]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block "${name}_slew"]
  $output setSigType CLOCK
  [$buffer findITerm Y] connect $output
  foreach iterm $pins {
    $iterm disconnect
    $iterm connect $output
  }
  puts [format "eco_clock_slew: %s, %d of %d loads moved to %s (%s) at %.1f %.1f um" $name [llength $pins] \
    $loads [$buffer getName] [[$driver getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  lappend ::eco_edit_nets $net $output
  incr ::eco_edit_count
}
puts "eco_clock_slew: $::eco_edit_count buffers added"
