# Flat timing across the hierarchy

# Read the settings
# Run it in sta from the project's root with one mode and one corner a session, since a generated latency
# mixes corners when several are loaded. FLAT_LIBS must list the corner's Liberty files, which
# scripts/flat_timing.sh takes from the partition's flow settings.
proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} { return $::env($name) }
  return $default
}

set mode [setting FLAT_MODE func]
set corner [setting FLAT_CORNER slow]
set top_netlist [setting FLAT_TOP_NETLIST build/cfe_top/results/6_final.v]
set top_spef [setting FLAT_TOP_SPEF build/cfe_top/results/6_final.spef]
set partition_netlist [setting FLAT_PARTITION_NETLIST build/cfe_partition/results/6_final.v]
set partition_spef [setting FLAT_PARTITION_SPEF build/cfe_partition/results/6_final.spef]
set top_sdc [setting FLAT_TOP_SDC constraints/cfe_top.$mode.sdc]
set partition_sdc [setting FLAT_PARTITION_SDC constraints/cfe_partition.$mode.sdc]
set libs [setting FLAT_LIBS ""]
set out [setting FLAT_OUT build/flat_timing]
set path_count [setting FLAT_PATHS 10]
set scene $mode/$corner
set start [clock seconds]
set failures {}

proc fail {message} {
  global failures scene
  lappend failures $message
  puts "flat_timing: $scene FAIL $message"
}

proc elapsed {} {
  return "[expr {[clock seconds] - $::start}] s"
}

proc finish {summary} {
  global failures scene
  if {[llength $failures]} {
    puts "flat_timing: FAIL $scene $summary ([llength $failures] failures, [elapsed])"
    exit 1
  }
  puts "flat_timing: PASS $scene $summary ([elapsed])"
  exit 0
}

proc ps {value} {
  return [format %.1f [sta::time_sta_ui $value]]
}

# Check the inputs
puts "flat_timing: $scene top $top_netlist, $top_spef"
puts "flat_timing: $scene partition $partition_netlist, $partition_spef"
puts "flat_timing: $scene constraints $top_sdc, exceptions and derates of $partition_sdc"
if {$mode ni {func shift} || $corner ni {slow fast}} {
  fail "FLAT_MODE $mode and FLAT_CORNER $corner, expected func or shift and slow or fast"
}
if {![llength $libs]} {
  fail "FLAT_LIBS names no Liberty file"
}
foreach file [concat $libs [list $top_netlist $top_spef $partition_netlist $partition_spef $top_sdc $partition_sdc]] {
  if {![file readable $file]} {
    fail "missing $file"
  }
}
if {[llength $failures]} { finish "not run" }
file mkdir $out
set prefix $out/$mode.$corner

# Read the corner's cells
catch {suppress_msg 1212}
foreach lib $libs {
  if {[catch {read_liberty $lib} message]} {
    fail "$lib: $message"
    finish "not run"
  }
}

# Link the top with the partition netlist under every instance
foreach command [list [list read_verilog $partition_netlist] [list read_verilog $top_netlist] \
    {link_design -no_black_boxes cfe_top}] {
  if {[catch $command message]} {
    fail "$command: $message"
    finish "not run"
  }
}
set partitions {}
foreach instance [get_cells -quiet u_partition_*] {
  if {![get_property $instance is_hierarchical]} {
    fail "[get_full_name $instance] is a leaf cell ([get_property $instance ref_name]), not the partition netlist"
  }
  lappend partitions [get_full_name $instance]
}
set partitions [lsort $partitions]
if {[llength $partitions] != 8} {
  fail "[llength $partitions] instances u_partition_*, expected 8"
}
if {[llength $failures]} { finish "not run" }
puts "flat_timing: $scene linked $partitions, [sta::network_leaf_instance_count] leaf cells ([elapsed])"

# Annotate the top and each partition copy
set commands [list [list read_spef $top_spef]]
foreach instance $partitions {
  lappend commands [list read_spef -path $instance $partition_spef]
}
foreach command $commands {
  if {[catch $command message]} {
    fail "$command: $message"
    finish "not run"
  }
}

# Count unannotated drivers, leaving out outputs with no load, such as the tree's dummy loads, which have
# no wire to extract
report_parasitic_annotation -report_unannotated > $prefix.annotation.rpt
set channel [open $prefix.annotation.rpt]
set lines [split [read $channel] \n]
close $channel
set unannotated {}
set floating 0
foreach line $lines {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} continue
  set pin [get_pins -quiet $name]
  set net [expr {$pin eq "" ? "" : [get_nets -quiet -of_objects $pin]}]
  if {$pin ne "" && ($net in {"" NULL} || [llength [get_pins -quiet -of_objects $net]] == 1)} {
    incr floating
  } else {
    lappend unannotated $name
  }
}
if {![string match "Found *unannotated drivers*" [lindex $lines 0]]} {
  fail "report_parasitic_annotation gave no count (see $prefix.annotation.rpt)"
}
if {[llength $unannotated]} {
  fail "[llength $unannotated] drivers without parasitics, first [lindex $unannotated 0] (see $prefix.annotation.rpt)"
}
puts "flat_timing: $scene parasitics read, [llength $unannotated] drivers unannotated,\
  $floating outputs without a load left out ([elapsed])"

# Read the top's constraints with the clocks still ideal, so that at_mean_arrival gives each port delay its clock
# alone and no reference pin, which OpenSTA could not replace later
unset -nocomplain ::clock_tree_built
if {[catch {read_sdc $top_sdc} message]} {
  fail "$top_sdc: $message"
  finish "not run"
}
if {[info commands ::clock_arrival::at_vertex] eq ""} {
  fail "$top_sdc does not source /opt/signoff/sdc.tcl, so there is no at_mean_arrival to count port budgets from"
  finish "not run"
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
sta::worst_slack_cmd max
puts "flat_timing: $scene top constraints read, clocks propagated ([elapsed])"

# Release clock gates whose test enable is held at 1, as in shift. OpenSTA passes no clock edge through
# such a gate and would leave its registers unconstrained. Held at 0 instead, the gate still passes the
# clock, and the enable's own checks are those of func.
set held_gates {}
foreach gate [get_cells -hierarchical -quiet -filter "ref_name =~ ICG*" *] {
  foreach pin [get_pins -of_objects $gate] {
    if {[get_property $pin lib_pin_name] eq "SE" && [sta::pin_sim_logic_value $pin] eq "1"} {
      lappend held_gates $pin
    }
  }
}
if {[llength $held_gates]} {
  set_case_analysis 0 $held_gates
}
puts "flat_timing: $scene [llength $held_gates] clock gates with the test enable held at 1 released"

# Find the top's own registers, the ones that at_mean_arrival sees in the top's sign-off run, where each
# partition is a macro, and those of them on port paths. Ports held by case analysis carry no path.
sta::worst_slack_cmd max
set register_of {}
foreach pin [sta::all_registers -clock_pins] {
  if {[lindex [split [get_full_name $pin] /] 0] in $partitions} continue
  dict lappend register_of [$pin instance] $pin
}
set driven_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] ni {0 1}} { lappend driven_inputs $port }
}
set port_ends [concat [get_fanout -flat -endpoints_only -from $driven_inputs] \
  [get_fanin -flat -startpoints_only -to [all_outputs]]]
set port_registers {}
foreach pin $port_ends {
  if {[catch {$pin instance} instance]} continue
  if {[dict exists $register_of $instance]} { dict set port_registers $instance 1 }
}
puts "flat_timing: $scene [llength $driven_inputs] inputs not held by case analysis and [llength [all_outputs]] outputs reach\
  [dict size $port_registers] of the top's [dict size $register_of] registers ([elapsed])"

# Take each clock's mean arrival over the top's registers, midway between early and late at the active edge,
# and the register whose rising arrival is nearest it, as at_mean_arrival does in the top's sign-off run
proc clock_arrivals {instances} {
  set arrivals {}
  foreach instance $instances {
    foreach pin [dict get $::register_of $instance] {
      set vertex [lindex [$pin vertices] 0]
      set edge [::clock_arrival::active_edge $vertex]
      if {$edge eq ""} continue
      dict for {clock corners} [::clock_arrival::at_vertex $vertex $edge] {
        dict for {analysis time} $corners { dict lappend arrivals $clock $pin $time }
      }
    }
  }
  return $arrivals
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

set arrivals [clock_arrivals [dict keys $register_of]]
set port_arrivals [clock_arrivals [dict keys $port_registers]]
set references {}
foreach clock [lsort [dict keys $arrivals]] {
  set times [dict values [dict get $arrivals $clock]]
  set clock_mean [mean $times]
  set ranked {}
  foreach pin [dict keys [dict get $arrivals $clock]] {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock]} continue
    set time [lindex [dict get $rising $clock] 1]
    lappend ranked [list [expr {abs($time - $clock_mean)}] [get_full_name $pin] $pin $time]
  }
  if {![llength $ranked]} {
    fail "$clock reaches every register of the top inverted"
    continue
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin time
  dict set references $clock $pin
  set port_note "none of them on port paths"
  if {[dict exists $port_arrivals $clock]} {
    set port_times [dict values [dict get $port_arrivals $clock]]
    set port_note "[ps [mean $port_times]] ps over the [llength $port_times] on port paths,\
      [ps [tcl::mathfunc::min {*}$port_times]] to [ps [tcl::mathfunc::max {*}$port_times]] ps"
  }
  puts "flat_timing: $scene port budgets of $clock from $label at [ps $time] ps, mean [ps $clock_mean] ps over\
    [llength $times] of the top's registers ($port_note)"
}
foreach clock [lsort [lmap each [all_clocks] { get_name $each }]] {
  if {![dict exists $references $clock]} {
    puts "flat_timing: $scene port budgets of $clock from the clock alone, since it reaches no register of the top,\
      as at_mean_arrival gives in the top's sign-off run"
  }
}

# Write the port delays as read, and set each again from its clock's reference register
set delays_file $prefix.port_delays.sdc
write_sdc -no_timestamp $delays_file
set channel [open $delays_file]
set delay_lines [regexp -all -inline -line {^set_(?:input|output)_delay .*$} [read $channel]]
close $channel
set moved 0
set ports_seen {}
foreach line $delay_lines {
  # Replace the delay as read with the port's first line, and keep any further clock of the port beside it
  if {![regexp {\[get_ports (?:\{([^\}]+)\}|([^\s\]]+))\]\s*$} $line -> braced bare]} {
    fail "port delay on no single port: $line"
    continue
  }
  set port $braced$bare
  set line [string map {" -add_delay" ""} $line]
  if {[dict exists $ports_seen $port]} {
    set line [string map {" -clock " " -add_delay -clock "} $line]
  }
  dict set ports_seen $port 1
  if {![regexp {\-clock \[get_clocks \{([^\}]+)\}\]} $line -> clock] || [string match "*-reference_pin*" $line]} {
    fail "port delay without a clock or already referenced: $line"
    continue
  }
  if {[dict exists $references $clock]} {
    set reference [get_full_name [dict get $references $clock]]
    set line [string map [list " -clock " " -reference_pin \[get_pins \{$reference\}\] -clock "] $line]
  }
  if {[catch {uplevel #0 $line} message]} {
    fail "'$line': $message"
  } elseif {[string match "*-reference_pin*" $line]} {
    incr moved
  }
}
puts "flat_timing: $scene [llength $delay_lines] port delays read, $moved counted from a reference register ([elapsed])"
if {[llength $failures]} { finish "not timed" }

# Sort out the partition's own exceptions and derates. Its port constraints are the top's.
set early_failures [llength $failures]
proc sdc_commands {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set commands {}
  set command ""
  foreach line [split $text \n] {
    append command $line \n
    if {![info complete $command]} continue
    set command [string trim $command]
    if {[regexp {^source\s+(\S+\.sdc)$} $command -> sourced] && [file readable $sourced]} {
      lappend commands {*}[sdc_commands $sourced]
    } elseif {$command ne "" && ![string match "#*" $command]} {
      lappend commands [join [regexp -all -inline {\S+} $command]]
    }
    set command ""
  }
  return $commands
}

# A variable set from ports marks the commands that use it as port constraints too.
set top_commands [sdc_commands $top_sdc]
set local_commands {}
set library_derates {}
set port_variables {}
foreach command [sdc_commands $partition_sdc] {
  set verb [lindex [split $command] 0]
  set port_pattern {get_ports|all_inputs|all_outputs|at_mean_arrival}
  foreach name $port_variables {
    append port_pattern "|\\\$$name\\M"
  }
  if {[regexp $port_pattern $command]} {
    if {$verb eq "set"} {
      lappend port_variables [lindex [split $command] 1]
    }
    continue
  }
  if {$verb eq "set_timing_derate" && ![string match {*\[*} $command]} {
    if {$command ni $top_commands} {
      fail "the partition's '$command' is not among the top's constraints"
    }
  } elseif {$verb eq "set_timing_derate" && [string match "*get_lib_cells*" $command]} {
    lappend library_derates $command
  } elseif {$verb in {set_timing_derate set_false_path set_max_delay set_min_delay set_multicycle_path}} {
    lappend local_commands $command
  } elseif {$verb eq "set" && [regexp {\[get_(pins|cells|nets) } $command]} {
    lappend local_commands $command
  }
}

# Check that the clocks they name exist at the top under the same names
foreach command $local_commands {
  foreach {match clock} [regexp -all -inline {get_clocks \{?([^\]\} ]+)} $command] {
    if {[get_clocks -quiet $clock] eq ""} {
      fail "the partition's clock $clock in '$command' has no clock of that name at the top"
    }
  }
}

# Apply the SRAM's derate once, since it names library cells
foreach command $library_derates {
  puts "flat_timing: $scene $command"
  if {[catch {uplevel #0 $command} message]} {
    fail "'$command': $message"
  }
}

# Apply the partition's exceptions inside every copy, each in a scope of its own
proc apply_partition_commands {partition_instance partition_commands} {
  current_instance $partition_instance
  foreach partition_command $partition_commands {
    if {[catch $partition_command partition_result]} {
      fail "$partition_instance '$partition_command': $partition_result"
    } elseif {[lindex [split $partition_command] 0] eq "set" && ![llength $partition_result]} {
      fail "$partition_instance '$partition_command' matches nothing"
    }
  }
  current_instance
}

foreach instance $partitions {
  apply_partition_commands $instance $local_commands
}
puts "flat_timing: $scene [llength $local_commands] commands of the partition's constraints applied in each copy\
  ([elapsed])"
if {[llength $failures] > $early_failures} { finish "not timed" }

# Time the whole design
proc worst_paths {delay args} {
  set ends [find_timing_paths -path_delay $delay -group_path_count $::path_count -endpoint_path_count 1 \
    -sort_by_slack {*}$args]
  return [lrange $ends 0 [expr {$::path_count - 1}]]
}

# Name a path by its launching register's clock pin, or by its first pin where no register launches it
proc path_line {end} {
  set pins [lreverse [[$end path] pins]]
  set start [lindex $pins 0]
  foreach pin $pins {
    if {[get_property $pin is_register_clock]} { set start $pin }
  }
  set group [expr {[$end target_clk] eq "NULL" ? "unclocked" : [get_name [$end target_clk]]}]
  return "[ps [$end slack]] ps $group [get_full_name $start] -> [get_full_name [$end pin]]"
}

set figures {}
foreach {check delay} {setup max hold min} {
  set slack [sta::worst_slack_cmd $delay]
  if {$slack > 1e20} {
    fail "no $check check found"
    dict set figures $check "none"
    continue
  }
  set tns [sta::total_negative_slack_cmd $delay]
  set violations [sta::endpoint_violation_count $delay]
  if {$slack < 0} {
    fail "$check slack [ps $slack] ps at $violations endpoints"
  }
  dict set figures $check "[ps $slack] ps (TNS [ps $tns] ps, $violations violating)"
  puts "flat_timing: $scene $check worst [ps $slack] ps, TNS [ps $tns] ps, $violations violating endpoints ([elapsed])"
  set rank 0
  foreach end [worst_paths $delay] {
    puts "flat_timing: $scene $check path [incr rank] [path_line $end]"
  }
}
report_checks -path_delay max -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} > $prefix.rpt
report_checks -path_delay min -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack \
  -format full_clock_expanded -fields {slew cap fanout} >> $prefix.rpt

# Time the paths through the partitions' pins, which the partition's Liberty view hides
set clock_ports {}
foreach command [sdc_commands $partition_sdc] {
  if {[regexp {^create_clock .*\[get_ports \{?([^\]\} ]+)} $command -> port]} {
    lappend clock_ports $port
  }
}
set boundary {}
foreach pin [get_pins -quiet [lmap instance $partitions { string cat $instance /* }]] {
  if {[lindex [split [get_full_name $pin] /] end] ni $clock_ports} {
    lappend boundary $pin
  }
}
puts "flat_timing: $scene [llength $boundary] partition pins, clock pins $clock_ports left out"
foreach {check delay} {setup max hold min} {
  set ends [worst_paths $delay -through $boundary]
  if {![llength $ends]} {
    fail "no $check path through the partitions' pins"
    dict set figures crossing_$check "none"
    continue
  }
  set worst [lindex $ends 0]
  if {[$worst slack] < 0} {
    fail "$check slack [ps [$worst slack]] ps on a path through a partition's pins"
  }
  dict set figures crossing_$check "[ps [$worst slack]] ps"
  puts "flat_timing: $scene crossing $check worst [path_line $worst] ([elapsed])"
  report_checks -path_delay $delay -through $boundary -group_path_count $path_count -endpoint_path_count 1 \
    -sort_by_slack -format full_clock_expanded -fields {slew cap fanout} >> $prefix.rpt
}

# The same between registers only, apart from the top's ports
set register_starts [all_registers -clock_pins]
set register_ends [all_registers -data_pins]
foreach {check delay} {setup max hold min} {
  set ends [worst_paths $delay -from $register_starts -through $boundary -to $register_ends]
  if {![llength $ends]} {
    fail "no $check path between registers through the partitions' pins"
    dict set figures register_$check "none"
    continue
  }
  set worst [lindex $ends 0]
  if {[$worst slack] < 0} {
    fail "$check slack [ps [$worst slack]] ps between registers through a partition's pins"
  }
  dict set figures register_$check "[ps [$worst slack]] ps"
  puts "flat_timing: $scene crossing register $check worst [path_line $worst] ([elapsed])"
}

# List the unconstrained endpoints
set unconstrained {}
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  if {[string match "*unconstrained endpoint*" [lindex $error 0]]} {
    lappend unconstrained {*}[lrange $error 1 end]
  }
}
set channel [open $prefix.unconstrained.rpt w]
puts $channel [join $unconstrained \n]
close $channel
if {[llength $unconstrained]} {
  fail "[llength $unconstrained] unconstrained endpoints, first [lindex $unconstrained 0] (see $prefix.unconstrained.rpt)"
}

finish "setup [dict get $figures setup], hold [dict get $figures hold],\
  crossing setup [dict get $figures crossing_setup], crossing hold [dict get $figures crossing_hold],\
  register crossing setup [dict get $figures register_setup], register crossing hold [dict get $figures register_hold],\
  [llength $unconstrained] unconstrained, [llength $unannotated] unannotated"
