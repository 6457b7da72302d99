# Routed-database ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_SOURCE) 5_route.sdc
source flow/common/slack.tcl
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Time the extracted wires at both corners
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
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
# repair_timing with only its vt_swap move crashed here, so the cells on failing paths are swapped by hand,
# R to L and L to SL, a round at a time.
if {$::env(ECO_REPAIR) eq "vt"} {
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
      if {$worst >= 2.0} {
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
    if {!$swapped || [sta::worst_slack_scene [sta::find_scene slow] max] >= 0} {
      break
    }
  }
  write_db $::env(ECO_TARGET)
  puts "eco: threshold voltages swapped, wires kept"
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
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation]]
  if {[string match FILLER* [lindex $now 0]]} {
    continue
  }
  if {![dict exists $before $name] || [dict get $before $name] ne $now} {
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

# Route the changed nets and clear the markers, then fill again
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/[eco_setting ECO_STEM 5_4_eco]_drc.rpt -verbose 1 \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION)
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}
filler_placement $::env(FILL_CELLS)
check_placement
global_connect
write_db $::env(ECO_TARGET)
puts "eco: written $::env(ECO_TARGET)"
