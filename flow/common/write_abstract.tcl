# Block abstract

# Load the stage with the one corner in CORNERS
source $::env(SCRIPTS_DIR)/load.tcl
set stage $::env(ABSTRACT_SOURCE)
set view_corner $::env(CORNERS)
set name $::env(DESIGN_NAME)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$stage.odb

# Drop the ports' driving cells and loads. A driving cell on a clock port would count in every arc of the
# model, and a port load would count twice, once in the arrival behind each arc and again in the arc's own
# load table at the top (13 ps on most outputs of R9b's fast view).
if {[info exists ::env(ABSTRACT_SDC)] && $::env(ABSTRACT_SDC) ne ""} {
  set source [open $::env(ABSTRACT_SDC)]
} else {
  set source [open $::env(RESULTS_DIR)/$stage.sdc]
}
set sdc $::env(OBJECTS_DIR)/${stage}_${view_corner}_abstract.sdc
set target [open $sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match set_driving_cell* $line] && ![string match set_load* $line]} {
    puts $target $line
  }
}
close $source
close $target
source $::env(PLATFORM_DIR)/setRC.tcl

# Read the extracted wires first, so that the port budgets count from the routed tree
set routed [expr {[info exists ::env(ABSTRACT_SPEF)] && $::env(ABSTRACT_SPEF) ne ""}]
if {$routed} {
  read_spef $::env(ABSTRACT_SPEF)
}

# Read the constraints against the built tree once there is one
if {![string match {[0-3]_*} $stage]} {
  set ::clock_tree_built 1
}
read_sdc $sdc
set_clock_latency -source 0 [all_clocks]

# Give the partition's clock ports the slew of the top's tree
# write_timing_model writes scalar checks and output tables indexed by load alone, so the slew at a clock
# port is built into every arc. With the driving cell stripped it would be 0 ps, while T11d's tree delivered
# 37 to 61 ps at the partition pins: the fast view's hold checks on the inputs read 6.3 ps optimistic. The
# values are the highest of the eight copies at each corner, so each view errs safe on the check it signs
# off. Read them again from the top whenever its tree is rebuilt.
set clock_slews [dict create fast {core_clk 45 rx_clk 11} typical {core_clk 50 rx_clk 15} slow {core_clk 61 rx_clk 22}]
if {$routed && $name eq "cfe_partition"} {
  dict for {port slew} [dict get $clock_slews $view_corner] {
    set_input_transition $slew [get_ports $port]
  }
}

# Keep scan_en free, as the flow does, so that the shift arcs through SI stay in the model
if {[info exists ::env(ABSTRACT_SDC)] && $::env(ABSTRACT_SDC) ne ""} {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

# Keep the clocks ideal before the tree is built, or the model would carry the delay of one
# unbuffered net to every register
if {[string match {[0-3]_*} $stage]} {
  set_wire_rc -clock -resistance 0 -capacitance 0
  estimate_parasitics -placement
} elseif {$routed} {
  set_propagated_clock [all_clocks]
} else {
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
}

# Write the views
set view $::env(RESULTS_DIR)/${name}_$view_corner.lib
write_timing_model -scene $view_corner -library_name ${name}_$view_corner $view

# Write the inputs' setup and hold checks with the constraints' derates
# write_timing_model sets the derates aside, and at the top they apply to the arcs' delays but never to a
# check, so every input check lost its on-chip margin: 11.2 ps of the 14.4 ps by which T11d's fast view
# read hold on ts[34] better than flat timing. Each check is measured here as the worst over the input's
# paths to registers: the clock's latency against the data delay from the pin, plus the register's own
# check. Routed views only, since the placed abstract has ideal clocks.
if {$routed} {
  set checks $::env(OBJECTS_DIR)/${stage}_${view_corner}_checks.tsv
  set channel [open $checks w]
  set clock_ports [lmap clock [all_clocks] { get_full_name [get_property $clock sources] }]
  foreach port [all_inputs] {
    set port_name [get_full_name $port]
    if {$port_name in $clock_ports || $port_name eq "scan_en"} {
      continue
    }
    # One search per side and transition, each end taken by the clock of its check: a search for each clock
    # cost about the same as one for all of them, about 1 s per input and side on the top, whose 1,330 inputs
    # had not finished the first corner in 35 minutes
    foreach side {min max} {
      foreach transition {rise fall} {
        set worst [dict create]
        foreach end [find_timing_paths -path_delay $side -${transition}_from $port \
            -group_path_count 20 -endpoint_path_count 1] {
          if {![$end is_check]} {
            continue
          }
          set clock [get_name [$end target_clk]]
          set path [$end path]
          set data [expr {[$path arrival] - [[$path start_path] arrival]}]
          set latency [$end target_clk_delay]
          set margin [expr {$side eq "max" ? $data - $latency + [$end margin] : $latency - $data + [$end margin]}]
          if {![dict exists $worst $clock] || $margin > [dict get $worst $clock]} {
            dict set worst $clock $margin
          }
        }
        foreach clock [all_clocks] {
          set clock_name [get_name $clock]
          if {[dict exists $worst $clock_name]} {
            puts $channel "$port_name\t$clock_name\t$side\t$transition\t[format %.5f [expr {[dict get $worst $clock_name] * 1e12}]]"
          }
        }
      }
    }
  }
  close $channel
  puts [exec python3 flow/common/derated_checks.py $view $checks]
}

# Give the fast view the earliest clock-to-output arcs
# write_timing_model builds each arc from the latest arrival at the output, and the top reads that arc for
# hold too. In R9b's fast view, cfg_ready took its arc from the reset synchronizer, 141 ps after the decoder's
# own register, which hid a hold miss of 43 ps into the top's router. The fast view serves hold at the top,
# so its tables move to the earliest arrival, measured here without derates as the model is. Setup through
# the outputs is read from the slow view, which keeps the latest arcs.
if {$view_corner eq "fast"} {
  unset_timing_derate
  report_worst_slack -max
  report_worst_slack -min
  set arrivals $::env(OBJECTS_DIR)/${stage}_${view_corner}_arrivals.tsv
  set channel [open $arrivals w]
  foreach port [all_outputs] {
    set vertex [lindex [[sta::get_port_pin $port] vertices] 0]
    set found [dict create]
    foreach side {min max} {
      foreach transition {rise fall} {
        set paths [$vertex path_iterator $transition $side]
        while {[$paths has_next]} {
          set path [$paths next]
          if {![regexp {^\S+ \S+ [v^](min|max) (\S+) ([v^]) } [$path tag] -> path_side clock edge] || \
              $path_side ne $side} {
            continue
          }
          set key [list $clock $edge $transition $side]
          set time [$path arrival]
          if {![dict exists $found $key] || \
              ($side eq "min" ? $time < [dict get $found $key] : $time > [dict get $found $key])} {
            dict set found $key $time
          }
        }
        $paths finish
      }
    }
    dict for {key time} $found {
      puts $channel "[get_full_name $port]\t[join $key \t]\t[format %.4f [expr {$time * 1e12}]]"
    }
  }
  close $channel
  puts [exec python3 flow/common/earliest_arcs.py $view $arrivals]
}
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$name.lef
set marker [open $::env(RESULTS_DIR)/views_source w]
puts $marker $stage
close $marker
puts "write_abstract: ${name}_$view_corner.lib and $name.lef from $stage"
