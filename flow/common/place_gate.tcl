# Placement gate

source $::env(SCRIPTS_DIR)/load.tcl
set failures {}
proc fail {message} {
  global failures
  lappend failures $message
  puts "place_gate: FAIL $message"
}

# Clear the verdict, which only a pass writes again
file delete -force $::env(PLACE_GATE_OK)

# Load the database with both corners
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PLACE_GATE_ODB)
set block [ord::get_db_block]
puts "place_gate: $::env(PLACE_GATE_ODB), [llength [$block getInsts]] instances"

# Follow a net back through buffers and inverters to the instance that drives it
proc driver_inst {net} {
  for {set depth 0} {$depth < 16 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
      return $driver
    }
    set net [[$driver findITerm A] getNet]
  }
  return "NULL"
}

# A register whose clock passes a clock gate
proc behind_clock_gate {inst} {
  set clock [$inst findITerm CLK]
  if {$inst eq "NULL" || $clock eq "NULL"} {
    return 0
  }
  set driver [driver_inst [$clock getNet]]
  return [expr {$driver ne "NULL" && [string match ICG* [[$driver getMaster] getName]]}]
}

# With scan_en held at 1, OpenSTA passes no rising edge through a clock gate, so registers behind one
# and the scan inputs they feed read as unconstrained. Sign-off times them, so only they are excused.
proc excused_in_shift {endpoint} {
  set block [ord::get_db_block]
  if {[regexp {^(.*)/([^/]+)$} $endpoint -> inst_name pin_name]} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
    if {$inst eq "NULL"} {
      return 0
    }
    if {[behind_clock_gate $inst]} {
      return 1
    }
    set net [[$inst findITerm $pin_name] getNet]
  } else {
    set net [[$block findBTerm $endpoint] getNet]
  }
  set driver [driver_inst $net]
  return [expr {$driver ne "NULL" && [behind_clock_gate $driver]}]
}

# Read each mode's constraints as sign-off does, with scan_en held by the mode
foreach sdc $::env(PLACE_GATE_SDC) {
  sta::clear_sta
  puts "place_gate: reading $sdc"
  tee -variable sdc_log -quiet [list read_sdc $sdc]
  foreach line [split $sdc_log "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      fail "$sdc: $line"
    }
  }

  # Clocks, input and output delays, loops
  tee -variable setup_log -quiet {
    check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
  }
  foreach line [split [string trim $setup_log] "\n"] {
    if {[string trim $line] ne ""} {
      fail "$sdc: check_setup: $line"
    }
  }

  # Unconstrained endpoints
  tee -variable endpoint_log -quiet { check_setup -verbose -unconstrained_endpoints }
  set excused 0
  foreach line [split $endpoint_log "\n"] {
    if {![regexp {^\s+(\S+)$} $line -> endpoint]} {
      continue
    }
    if {[string match *shift* $sdc] && [excused_in_shift $endpoint]} {
      incr excused
    } else {
      fail "$sdc: unconstrained endpoint $endpoint"
    }
  }
  if {$excused} {
    puts "place_gate: $sdc: $excused endpoints behind clock gates with scan_en held at 1, left to sign-off"
  }
}

# Macros: placed and fixed, inside the core, on the site grid, overlapping neither each other nor a row
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {![llength $macros]} {
  fail "no macro found"
}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "macro $name lies outside the core"
  }
  if {([$box xMin] - [$core xMin]) % $site_width != 0} {
    fail "macro $name is off the site grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $inst && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "macro $name overlaps [$other getName]"
    }
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$box xMin] < [$row_box xMax] && [$row_box xMin] < [$box xMax] &&
        [$box yMin] < [$row_box yMax] && [$row_box yMin] < [$box yMax]} {
      fail "macro $name overlaps row [$row getName]"
      break
    }
  }
}
puts "place_gate: [llength $macros] macros checked"

# Placement of the standard cells, once they are legalized
if {$::env(PLACE_GATE_LEGAL)} {
  if {[catch { check_placement -verbose } message]} {
    fail "check_placement: $message"
  }
}

# Supplies: every supply pin on its net, and each grid joined to its pins
set supply_nets {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    } elseif {[$net getSigType] ne $type} {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
    } else {
      dict set supply_nets [$net getName] 1
    }
  }
}
foreach net_name [dict keys $supply_nets] {
  set net [$block findNet $net_name]
  if {![llength [$net getBTerms]]} {
    fail "supply $net_name has no pin"
  }
  if {[catch { check_power_grid -net $net_name -floorplanning } message]} {
    fail "check_power_grid $net_name: $message"
  }
}
puts "place_gate: supplies [dict keys $supply_nets] checked"

# Verdict
if {[llength $failures]} {
  puts "place_gate: [llength $failures] failures"
  exit 1
}
set file [open $::env(PLACE_GATE_OK) w]
puts $file "pass"
close $file
puts "place_gate: pass"
