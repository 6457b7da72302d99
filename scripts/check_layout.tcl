# Final layout targets

# CHECK_ODB names the final database of either level, CHECK_SDC its functional constraints and CHECK_SPEF
# its parasitics (empty: estimated from placement). The targets come from flow/checks.mk.
set failures 0
set note ""

proc check {ok message} {
  global failures note
  if {$ok} {
    puts "check_layout: pass $message$note"
  } else {
    puts "check_layout: FAIL $message$note"
    incr failures
  }
}

proc setting {name} {
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return ""
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc finish {} {
  global failures
  if {$failures} {
    puts "check_layout: $failures failures"
    exit 1
  }
  puts "check_layout: pass"
  exit 0
}

# Load the database with both corners
set odb_file [setting CHECK_ODB]
if {$odb_file eq "" || ![file exists $odb_file]} {
  check 0 "database '$odb_file' is missing, so no target was measured"
  finish
}
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
set block [ord::get_db_block]
set level [$block getName]
puts "check_layout: $level from $odb_file"
if {$level ni {cfe_partition cfe_top}} {
  check 0 "block $level is neither cfe_partition nor cfe_top"
  finish
}

# Mark a database without signal wires as a trial
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {!$routed} {
  set note " (trial: the database is not routed)"
}

# Count cells and area. Fill, decap, tap, end cap and antenna cells are physical only, so they are no
# cells here, which matches the sign-off command's placed_cells. Taps still count towards utilization.
proc count_cells {block} {
  set dbu [$block getDbUnitsPerMicron]
  set counts [dict create cells 0 slvt 0 cell_area 0.0 tap_area 0.0 macro_area 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set type [$master getType]
    if {[$master isBlock]} {
      dict set counts macro_area [expr {[dict get $counts macro_area] + $area}]
    } elseif {[$master isFiller] || $type eq "CORE_ANTENNACELL"} {
      continue
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
      dict set counts tap_area [expr {[dict get $counts tap_area] + $area}]
    } else {
      dict incr counts cells
      dict set counts cell_area [expr {[dict get $counts cell_area] + $area}]
      if {[string match *_SL [$master getName]]} {
        dict incr counts slvt
      }
    }
  }
  return $counts
}
set own [count_cells $block]

# Check the utilization of standard cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set used [expr {[dict get $own cell_area] + [dict get $own tap_area] + [dict get $own macro_area]}]
set utilization [expr {100.0 * $used / $core_area}]
set areas [format "cells %.1f um2, taps %.1f um2, macros %.1f um2, core %.1f um2" [dict get $own cell_area] \
  [dict get $own tap_area] [dict get $own macro_area] $core_area]
if {$level eq "cfe_top"} {
  check 1 [format "utilization %.2f%%, no target at the top (%s)" $utilization $areas]
} else {
  set target [setting CHECK_UTIL_TARGET]
  set tolerance [setting CHECK_UTIL_TOLERANCE]
  if {$target eq "" || $tolerance eq ""} {
    check 0 [format "utilization %.2f%%, but CHECK_UTIL_TARGET or CHECK_UTIL_TOLERANCE is not set" $utilization]
  } else {
    check [expr {abs($utilization - $target) <= $tolerance}] \
      [format "utilization %.2f%%, target %s +- %s%% (%s)" $utilization $target $tolerance $areas]
  }
}

# Check the SLVT share of this level
set slvt_max [setting CHECK_SLVT_MAX]
set cells [dict get $own cells]
set slvt [dict get $own slvt]
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
if {$slvt_max eq ""} {
  check 0 [format "SLVT %.2f%% of cells, but CHECK_SLVT_MAX is not set" $share]
  set slvt_max 0
} else {
  check [expr {$cells > 0 && $share <= $slvt_max}] \
    [format "SLVT %d of %d cells, %.2f%%, at most %s%%" $slvt $cells $share $slvt_max]
}

# Check the share over the top and its eight partitions, with the partition's counts from its own database
if {$level eq "cfe_top"} {
  set partition_file [setting CHECK_PARTITION_ODB]
  set partitions 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cfe_partition"} {
      incr partitions
    }
  }
  if {$partition_file eq "" || ![file exists $partition_file]} {
    check 0 "SLVT share in all: partition database '$partition_file' is missing"
  } else {
    set partition_db [odb::dbDatabase_create]
    odb::read_db $partition_db $partition_file
    set partition [count_cells [[$partition_db getChip] getBlock]]
    odb::dbDatabase_destroy $partition_db
    set all_cells [expr {$cells + $partitions * [dict get $partition cells]}]
    set all_slvt [expr {$slvt + $partitions * [dict get $partition slvt]}]
    puts [format "check_layout: partition SLVT %d of %d cells from %s" [dict get $partition slvt] \
      [dict get $partition cells] $partition_file]
    check [expr {$partitions == 8 && $all_cells > 0 && 100.0 * $all_slvt / $all_cells <= $slvt_max}] \
      [format "SLVT in all %d of %d cells, %.2f%%, at most %s%% (top and %d partitions)" $all_slvt $all_cells \
        [expr {$all_cells ? 100.0 * $all_slvt / $all_cells : 100.0}] $slvt_max $partitions]
  }
}

# Find the partitions of each row, west to east
if {$level eq "cfe_top"} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cfe_partition"} {
      dict lappend rows [[$inst getBBox] yMin] $inst
    }
  }
  set by_x {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}}
  dict for {y members} $rows {
    dict set rows $y [lsort -command $by_x $members]
  }
}

# Check the channels between neighbours: at most the limit wide, with no cell in them
if {$level eq "cfe_top"} {
  set channel_max [setting CHECK_CHANNEL_MAX]
  set channels 0
  dict for {y members} $rows {
    foreach west [lrange $members 0 end-1] east [lrange $members 1 end] {
      set west_box [$west getBBox]
      set east_box [$east getBBox]
      set low [expr {max([$west_box yMin], [$east_box yMin])}]
      set high [expr {min([$west_box yMax], [$east_box yMax])}]
      set inside {}
      foreach inst [$block getInsts] {
        set box [$inst getBBox]
        if {![[$inst getMaster] isBlock] && [$box xMax] > [$west_box xMax] && [$box xMin] < [$east_box xMin] \
          && [$box yMax] > $low && [$box yMin] < $high} {
          lappend inside [$inst getName]
        }
      }
      set width [um [expr {[$east_box xMin] - [$west_box xMax]}]]
      set name "channel [$west getName] to [$east getName]"
      if {$channel_max eq ""} {
        check 0 [format "%s %.2f um, but CHECK_CHANNEL_MAX is not set" $name $width]
      } else {
        check [expr {$width > 0 && $width <= $channel_max}] [format "%s %.2f um, at most %s um" $name $width $channel_max]
      }
      check [expr {![llength $inside]}] "$name holds [llength $inside] cells[expr {[llength $inside] ? ", first [lindex $inside 0]" : ""}]"
      incr channels
    }
  }
  check [expr {$channels == 6}] "$channels channels between the partitions of two rows, expected 6"
}

# Check the pin sides
source [file join [file dirname [info script]] pin_sides.tcl]
if {$level eq "cfe_partition"} {
  lassign [partition_pin_sides check_layout] pin_count side_errors
  check [expr {$side_errors == 0}] "$pin_count signal pins on their edges"
}

# Check the top's ports: receive ports over their partitions, readback ports in line with their row, the
# rest on the east edge at the spine
if {$level eq "cfe_top"} {
  set upper_y [tcl::mathfunc::max {*}[dict keys $rows]]
  set lower_y [tcl::mathfunc::min {*}[dict keys $rows]]
  set upper [[lindex [dict get $rows $upper_y] 0] getBBox]
  set lower [[lindex [dict get $rows $lower_y] 0] getBBox]
  set side_errors 0
  set pin_count 0
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pin_count
    set name [$bterm getName]
    if {![llength [$bterm getBPins]]} {
      puts "check_layout: port $name is not placed"
      incr side_errors
      continue
    }
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[regexp {^rx([0-7])_} $name -> index]} {
      set over [$block findInst u_partition_$index]
      set expected [expr {$index < 4 ? "north" : "south"}]
      set place "over u_partition_$index"
      set ok [expr {$over ne "NULL" && $x >= [[$over getBBox] xMin] && $x <= [[$over getBBox] xMax]}]
    } elseif {[regexp {^rb([01])_(in|out)} $name -> bus direction]} {
      set expected [expr {$direction eq "in" ? "west" : "east"}]
      set row [expr {$bus ? $lower : $upper}]
      set place "in line with the [expr {$bus ? "lower" : "upper"}] row"
      set ok [expr {$y >= [$row yMin] && $y <= [$row yMax]}]
    } else {
      set expected east
      set place "at the spine"
      set ok [expr {$y >= [$lower yMax] && $y <= [$upper yMin]}]
    }
    if {[side $bterm] ne $expected || !$ok} {
      puts "check_layout: port $name on the [side $bterm] edge at ([um $x], [um $y]) um, expected $expected $place"
      incr side_errors
    }
  }
  check [expr {$side_errors == 0 && $pin_count > 0}] "$pin_count signal ports on their edges, $side_errors misplaced"
}

# Read the constraints against the built tree, with extracted or estimated parasitics
set sdc [setting CHECK_SDC]
set spef [setting CHECK_SPEF]
if {$sdc eq "" || ![file exists $sdc]} {
  check 0 "clock tree: constraints '$sdc' are missing"
  finish
}
if {$spef ne "" && ![file exists $spef]} {
  check 0 "clock tree: parasitics '$spef' are missing"
  finish
}
if {$spef ne ""} {
  puts "check_layout: reading $spef"
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set parasitics "extracted"
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
  check 0 "clock tree: $sdc could not be read ($message)"
  finish
}
set_propagated_clock [all_clocks]
puts "check_layout: timing core_clk with $sdc at [join $::env(CORNERS) { and }]"
sta::find_timing

# Take a rising core_clk's arrival at a pin at each corner, in ps. Early and late are averaged, so that the
# derates of the constraints cancel.
proc arrivals {pin} {
  set times [dict create]
  set vertex [lindex [$pin vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ core_clk \^ \(clock prop\)} [$path tag] -> corner]} {
        dict lappend times $corner [expr {[$path arrival] * 1e12}]
      }
    }
    $paths finish
  }
  return [dict map {corner values} $times {expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}}]
}

# Collect the arrivals at register clock pins, macros apart
set registers [dict create]
set macro_pins [dict create]
foreach pin [sta::all_registers -clock_pins] {
  if {[[[sta::sta_to_db_inst [$pin instance]] getMaster] isBlock]} {
    continue
  }
  dict for {corner time} [arrivals $pin] {
    dict lappend registers $corner $time
  }
}
if {$level eq "cfe_top"} {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "cfe_partition"} {
      dict for {corner time} [arrivals [get_pins [$inst getName]/core_clk]] {
        dict lappend macro_pins $corner $time
      }
    }
  }
}

# Check insertion delay and skew at each corner
set skew_max [setting CHECK_SKEW_MAX_PS]
set latency_max [setting CHECK_LATENCY_MAX_PS]
foreach corner $::env(CORNERS) {
  if {![dict exists $registers $corner]} {
    check 0 "clock tree at $corner: core_clk reaches no register"
    continue
  }
  set times [dict get $registers $corner]
  set low [tcl::mathfunc::min {*}$times]
  set high [tcl::mathfunc::max {*}$times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set skew [expr {$high - $low}]
  set figures [format "core_clk at %s: insertion %.1f to %.1f ps, mean %.1f ps, skew %.1f ps over %d registers (%s)" \
    $corner $low $high $mean $skew [llength $times] $parasitics]
  if {$skew_max eq "" || $latency_max eq ""} {
    check 0 "$figures, but no limit is given (CHECK_SKEW_MAX_PS, CHECK_LATENCY_MAX_PS)"
  } else {
    check [expr {$skew <= $skew_max && $high <= $latency_max}] \
      "$figures, limits: skew $skew_max ps, insertion $latency_max ps"
  }
  if {$level eq "cfe_top"} {
    if {![dict exists $macro_pins $corner] || [llength [dict get $macro_pins $corner]] != 8} {
      check 0 "core_clk at $corner: not all eight partition clock pins have an arrival"
    } else {
      set pins [dict get $macro_pins $corner]
      set first [tcl::mathfunc::min {*}$pins]
      set last [tcl::mathfunc::max {*}$pins]
      check 1 [format "core_clk at %s: partition pins %.1f to %.1f ps, spread %.1f ps (report only, their registers are inside)" \
        $corner $first $last [expr {$last - $first}]]
    }
  }
}

# Verdict
finish
