# Routed-database ECO

source $::env(SCRIPTS_DIR)/load.tcl
# With ECO_SDC, the committed constraints are read on the extracted wires, so that the port budgets count from
# the register that sign-off chooses. 5_route.sdc keeps the one chosen after the tree, which differed by 23 ps
# of hold on the output stage at global route in the top of the second clean checkout.
if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} {
  source $::env(SCRIPTS_DIR)/read_liberty.tcl
  read_db $::env(RESULTS_DIR)/$::env(ECO_SOURCE)
  source $::env(PLATFORM_DIR)/setRC.tcl
} else {
  load_design $::env(ECO_SOURCE) 5_route.sdc
}
source flow/common/slack.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Time the extracted wires at both corners
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}

# Read the committed constraints after the wires, then the wires again for the SDC's port loads
if {[info exists ::env(ECO_SDC)] && $::env(ECO_SDC) ne ""} {
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  foreach {key pin} [array get ::clock_arrival::chosen] {
    puts "eco: reference $key"
  }
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
  }

  # Free scan_en, as after the tree, so that the shift paths through SI keep their hold checks
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}
set_propagated_clock [all_clocks]
report_corner_slack eco_before
set violations 0
foreach corner $::env(CORNERS) {
  set scene [sta::find_scene $corner]
  foreach side {max min} {
    if {[sta::worst_slack_scene $scene $side] < 0} {
      incr violations
    }
  }
}

# Count the router's markers
set markers 0
# ECO_MARKERS names the last router report, ECO_STEM this round's own
proc eco_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}
# The database escapes the brackets of bused names (rule\[15\]\[19\]), which timing's full names leave bare
proc eco_find_inst {block name} {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  }
  return $inst
}
set report $::env(REPORTS_DIR)/[eco_setting ECO_MARKERS 5_route_drc.rpt]
if {[file exists $report]} {
  set markers [llength [regexp -all -inline {violation type:} [exec cat $report]]]
}
set slews [sta::max_slew_violation_count]
set caps [sta::max_capacitance_violation_count]
puts "eco: $violations slack checks negative, $slews slew and $caps capacitance misses, $markers router markers"

# Report only, when the round is switched off
if {$::env(ECO_REPAIR) eq "0"} {
  write_db $::env(ECO_TARGET)
  puts "eco: report only, database passed on unchanged"
  exit
}

# Record the cells before the edit
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# Swap threshold voltages only, which keeps every outline, pin and wire
# repair_timing with only its vt_swap move crashed here, so the cells on failing paths are swapped by hand:
# on setup paths R to L and L to SL, then on hold paths back the other way, a round at a time.
# ECO_SETUP_TARGET_PS and ECO_HOLD_TARGET_PS give the slack that the swaps aim at, in ps
if {$::env(ECO_REPAIR) eq "vt"} {
  set setup_target [eco_setting ECO_SETUP_TARGET_PS 0]
  set hold_target [eco_setting ECO_HOLD_TARGET_PS 0]
  set faster {_R _L _L _SL}
  set db [ord::get_db]
  for {set round 0} {$round < 4} {incr round} {
    set swapped 0
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t)(_R|_L)$} $master -> base flavour]} {
        continue
      }
      set worst 1e9
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
          set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
          if {[llength $pin]} {
            set worst [expr {min($worst, [get_property $pin slack_max])}]
          }
        }
      }
      if {$worst >= $setup_target + 2.0} {
        continue
      }
      set target [$db findMaster $base[dict get $faster $flavour]]
      if {$target ne "NULL"} {
        $inst swapMaster $target
        incr swapped
      }
    }
    report_corner_slack "eco_vt_round_$round"
    puts "eco: round $round swapped $swapped cells"
    if {!$swapped || [sta::worst_slack_scene [sta::find_scene slow] max] >= [sta::time_ui_sta $setup_target]} {
      break
    }
  }

  # Then slow the cells that drive failing hold paths, SL to L and L to R, where the worst setup slack
  # through the cell leaves ECO_HOLD_SETUP_ROOM_PS (one step costs up to about a fifth of a cell's delay)
  set slower {_SL _L _L _R}
  set room [eco_setting ECO_HOLD_SETUP_ROOM_PS 60]
  for {set round 0} {$round < 4} {incr round} {
    set chosen {}
    foreach inst [$block getInsts] {
      set master [[$inst getMaster] getName]
      if {![regexp {^(.*_ASAP7_75t)(_SL|_L)$} $master -> base flavour]} {
        continue
      }
      set hold 1e9
      set setup 1e9
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} {
          continue
        }
        set pin [get_pins -quiet [$inst getName]/[[$iterm getMTerm] getName]]
        if {[llength $pin]} {
          set hold [expr {min($hold, [get_property $pin slack_min])}]
          set setup [expr {min($setup, [get_property $pin slack_max])}]
        }
      }
      if {$hold >= $hold_target || $setup < $room} {
        continue
      }
      set target [$db findMaster $base[dict get $slower $flavour]]
      if {$target ne "NULL"} {
        lappend chosen [list $inst $target]
      }
    }
    foreach entry $chosen {
      lassign $entry inst target
      $inst swapMaster $target
    }
    report_corner_slack "eco_hold_round_$round"
    puts "eco: hold round $round, [llength $chosen] cells slowed"
    if {![llength $chosen]} {
      break
    }
  }

  # Swap the drivers of pins over their slew limit to the faster threshold voltage, which also keeps every
  # outline. R12 had one such pin, a BUFx2 at the end of 118 um of wire from a BUFx3 in LVT.
  for {set round 0} {$round < 3} {incr round} {
    if {![sta::max_slew_violation_count]} {
      break
    }
    sta::redirect_string_begin
    report_check_types -max_slew -violators
    set text [sta::redirect_string_end]
    set drivers {}
    foreach {match pin} [regexp -all -line -inline {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
      set net [get_nets -quiet -of_objects [get_pins -quiet $pin]]
      if {![llength $net]} {
        continue
      }
      foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
        lappend drivers [get_full_name [get_cells -of_objects $driver]]
      }
    }
    set swapped 0
    foreach name [lsort -unique $drivers] {
      set inst [eco_find_inst $block $name]
      if {$inst eq "NULL" || ![regexp {^(.*_ASAP7_75t)(_R|_L)$} [[$inst getMaster] getName] -> base flavour]} {
        continue
      }
      set target [$db findMaster $base[dict get $faster $flavour]]
      if {$target ne "NULL"} {
        $inst swapMaster $target
        incr swapped
      }
    }
    puts "eco: slew round $round, [sta::max_slew_violation_count] pins over, $swapped drivers swapped"
    if {!$swapped} {
      break
    }
  }
  puts "eco: [sta::max_slew_violation_count] pins over their slew limit after the swaps"
  report_corner_slack eco_slew

  # Downsize regular-threshold buffers on hold paths still under the target (ECO_HOLD_DOWNSIZE=1), a drive
  # step a round, where the setup slack through the cell leaves ECO_HOLD_SETUP_ROOM_PS. The smaller cell
  # keeps its origin inside the old outline, and its nets are routed again below. T26 missed hold by 0.5 ps
  # at sign-off on scan_in[111], whose path held only regular-threshold cells.
  set resized_nets [dict create]
  if {[eco_setting ECO_HOLD_DOWNSIZE 0]} {
    set smaller {BUFx4_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx2_ASAP7_75t_R}
    for {set round 0} {$round < 2} {incr round} {
      set chosen {}
      foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![dict exists $smaller $master]} {
          continue
        }
        set pin [get_pins -quiet [$inst getName]/Y]
        if {![llength $pin]} {
          continue
        }
        if {[get_property $pin slack_min] >= $hold_target || [get_property $pin slack_max] < $room} {
          continue
        }
        lappend chosen [list $inst [$db findMaster [dict get $smaller $master]]]
      }
      foreach entry $chosen {
        lassign $entry inst target
        $inst swapMaster $target
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial]} {
            dict set resized_nets [$net getName] 1
          }
        }
      }
      report_corner_slack "eco_downsize_round_$round"
      puts "eco: downsize round $round, [llength $chosen] buffers one step smaller"
      if {![llength $chosen]} {
        break
      }
    }
  }

  # Route again the nets at the router's markers, from their guides, and those of the resized buffers. The
  # router can hold a marker through dozens of iterations (T25: one M3 spacing marker from the 21st to past
  # the 60th), and fresh wires for its nets give it a new start.
  if {$markers || [dict size $resized_nets]} {
    set names [dict keys $resized_nets]
    set marker_names {}
    if {$markers} {
      foreach {match sources} [regexp -all -inline {srcs:([^\n]*)} [exec cat $report]] {
        foreach {match name} [regexp -all -inline {net:(\S+)} $sources] {
          lappend marker_names $name
        }
      }
      set marker_nets [lmap name $marker_names {
        set net [$block findNet $name]
        expr {$net ne "NULL" && ![$net isSpecial] ? $name : [continue]}
      }]
      if {![llength $marker_nets]} {
        error "eco: no signal net named at the router's markers in $report"
      }
      lappend names {*}$marker_nets
    }
    set dropped 0
    foreach name [lsort -unique $names] {
      set net [$block findNet $name]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr dropped
      }
    }
    puts "eco: $markers router markers and [dict size $resized_nets] nets of resized buffers, wires of $dropped nets dropped"
    if {[dict size $resized_nets]} {
      filler_placement $::env(FILL_CELLS)
      global_connect
    }
    set marker_report $::env(REPORTS_DIR)/[eco_setting ECO_STEM 5_4_eco]_drc.rpt
    detailed_route -output_drc $marker_report -verbose 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
    if {![design_is_routed]} {
      error "eco: nets left unrouted"
    }
    set left 0
    if {[file exists $marker_report]} {
      set left [llength [regexp -all -inline {violation type:} [exec cat $marker_report]]]
    }
    puts "eco: $left router markers after routing those nets again"
    report_corner_slack eco_rerouted
  }
  write_db $::env(ECO_TARGET)
  puts "eco: threshold voltages swapped, written $::env(ECO_TARGET)"
  exit
}

source flow/common/port_buffers.tcl
remove_fillers
global_route -start_incremental
set edit_nets {}
if {$::env(ECO_REPAIR) eq "edit"} {
  # Make the level's own edits (ECO_EDIT_TCL) and no repair. A later round times them on new extracted
  # wires and repairs what they broke.
  source $::env(ECO_EDIT_TCL)
  set edit_nets $::eco_edit_nets
  set changes $::eco_edit_count
} elseif {$::env(ECO_REPAIR) eq "hold"} {
  # Put a delay buffer (ECO_HOLD_BUFFER) ahead of each endpoint pin whose hold slack is under
  # ECO_HOLD_TARGET_PS, where the setup slack at that pin leaves ECO_HOLD_SETUP_ROOM_PS, and do nothing
  # else. R12f's threshold-voltage round left one scan hop at -3.3 ps of hold at FF, a regular-threshold
  # hold buffer with no slower cell left to swap to. The buffer stands at the load pin's cell, so the wire
  # from the old driver keeps its length; the new short net has no extracted wire in this session.
  # Paths from an input port get ECO_HOLD_PORT_TARGET_PS: their budgets count from a reference register that
  # each session chooses when it reads the SDC, and T27's flat timing read a scan input 3.5 ps worse than
  # the ECO had (-0.2 ps on scan_in[109] to u_drain_arbiter.g_entry[11].entry_q[9] SI).
  set hold_target [eco_setting ECO_HOLD_TARGET_PS 0]
  set port_target [eco_setting ECO_HOLD_PORT_TARGET_PS $hold_target]
  set room [eco_setting ECO_HOLD_SETUP_ROOM_PS 60]
  set buffer_cell [eco_setting ECO_HOLD_BUFFER BUFx2_ASAP7_75t_R]
  set limit [eco_setting ECO_HOLD_MAX_BUFFERS 200]
  set changes 0
  set skipped 0
  for {set round 0} {$round < 3 && $changes < $limit} {incr round} {
    set pins [dict create]
    # Paths from the ports are searched on their own, so that endpoints between the two targets elsewhere
    # can't crowd them out of the search's count. A search frees the path ends of the one before it, so
    # each search's ends are read before the next one runs (a trial on R12g crashed on the stale ends).
    set searches [list [list -slack_max $hold_target]]
    if {$port_target > $hold_target} {
      lappend searches [list -from [all_inputs] -slack_max $port_target]
    }
    set found {}
    foreach search $searches {
      foreach end [find_timing_paths -path_delay min {*}$search -group_path_count $limit -endpoint_path_count 1] {
        set target [expr {[[[[$end path] start_path] pin] is_top_level_port] ? $port_target : $hold_target}]
        lappend found [list [$end pin] [sta::time_sta_ui [$end slack]] $target]
      }
    }
    # Setup slack is read only once the ends are set aside, since its search frees them too
    foreach entry $found {
      lassign $entry pin slack target
      set name [get_full_name $pin]
      if {[dict exists $pins $name] || $slack >= $target || [get_property $pin slack_max] < $room} {
        incr skipped
        continue
      }
      dict set pins $name $pin
    }
    if {![dict size $pins]} {
      break
    }
    dict for {name pin} $pins {
      if {$changes >= $limit} {
        break
      }
      set cell [get_cells -quiet -of_objects $pin]
      set iterm NULL
      if {[llength $cell]} {
        set inst [eco_find_inst $block [get_full_name $cell]]
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        }
      }
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        puts "eco: hold endpoint $name is no cell pin on a net, passed over"
        incr skipped
        continue
      }
      set origin [[$iterm getInst] getLocation]
      set micron [$block getDbUnitsPerMicron]
      insert_buffer -buffer_cell $buffer_cell -net [[$iterm getNet] getName] -load_pins $pin \
        -location [list [expr {double([lindex $origin 0]) / $micron}] [expr {double([lindex $origin 1]) / $micron}]] \
        -buffer_name eco_hold_$changes -net_name eco_hold_net_$changes
      incr changes
    }
    report_corner_slack "eco_hold_insert_round_$round"
    puts "eco: hold round $round, [dict size $pins] endpoints under $hold_target ps ($port_target ps from ports), $changes buffers in all"
  }
  puts "eco: $changes hold buffers ($buffer_cell), $skipped endpoints passed over for setup room or repeats"
} else {
  # Buffer the output ports that the scan chains drive directly
  set changes [buffer_output_ports BUFx2_ASAP7_75t_L]

  # Mend slew and capacitance on the extracted wires, then the slack that is left
  if {$slews || $caps} {
    repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose
    incr changes
  }
  if {$violations} {
    repair_timing_helper
    incr changes
  }
}

# Nothing to mend, so the routed database passes on as it is
if {!$changes && !$markers} {
  global_route -end_incremental
  filler_placement $::env(FILL_CELLS)
  write_db $::env(ECO_TARGET)
  puts "eco: no change"
  exit
}

# Legalize the new, resized and moved cells only
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED" && \
      [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# Drop the wires of every net on a new, resized or moved cell
set touched [dict create]
set changed_names {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[string match FILLER* [lindex $now 0]]} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
    lappend changed_names $name
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
foreach net $edit_nets {
  if {![$net isSpecial]} {
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco: [dict size $touched] nets to route again"

# Drop the wires of every net on an instance beside a pin, so that the router finds access to the pin again
proc drop_neighbour_wires {names} {
  set block [ord::get_db_block]
  set margin [expr {2 * [$block getDbUnitsPerMicron]}]
  set boxes {}
  foreach name $names {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
      set box [$inst getBBox]
      lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  set dropped 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] < $x0 || [$box xMin] > $x1 || [$box yMax] < $y0 || [$box yMin] > $y1} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
          incr dropped
        }
      }
      break
    }
  }
  return $dropped
}

# Route the changed nets and clear the markers, then fill again. The router can stop with DRT-1231 on a pin
# beside an edit that has lost its access point, on a net that was not touched, and a second detailed_route
# in the same session then undid most of the block's routing (13,503 violations where the first had 245).
# So the round writes such pins' instances to ECO_DROP_FILE and stops; the next session drops the wires
# around them too, before routing.
set drop_file [eco_setting ECO_DROP_FILE ""]
set earlier {}
if {$drop_file ne "" && [file readable $drop_file]} {
  set earlier [split [string trim [exec cat $drop_file]] "\n"]
}
puts "eco: [drop_neighbour_wires [concat $changed_names $earlier]] wires dropped beside the\
  [llength $changed_names] changed cells and [llength $earlier] instances of an earlier DRT-1231"
global_route -end_incremental
set route_log [file join $::env(LOG_DIR) [eco_setting RUN_LOG_NAME_STEM eco].log]
if {[catch {detailed_route -output_drc $::env(REPORTS_DIR)/[eco_setting ECO_STEM 5_4_eco]_drc.rpt \
    -verbose 1 -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)} message]} {
  set pins {}
  if {[file readable $route_log]} {
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [exec cat $route_log]]
  }
  set names [lsort -unique [lmap {match pin} $pins { string range $pin 0 [expr {[string last / $pin] - 1}] }]]
  if {$drop_file ne "" && [llength $names]} {
    set channel [open $drop_file a]
    puts $channel [join $names "\n"]
    close $channel
    puts "eco: DRT-1231 on [llength $names] instances, written to $drop_file for the next session"
  }
  error "eco: detailed_route failed: $message"
}
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
set marker_report $::env(REPORTS_DIR)/[eco_setting ECO_STEM 5_4_eco]_drc.rpt
set left 0
if {[file exists $marker_report]} {
  set left [llength [regexp -all -inline {violation type:} [exec cat $marker_report]]]
}
puts "eco: $left router markers after the round's routing"
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_TARGET)
puts "eco: written $::env(ECO_TARGET)"
