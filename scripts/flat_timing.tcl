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

# Read the top's constraints after the tree, so that port budgets count from the propagated clocks
set ::clock_tree_built 1
if {[catch {read_sdc $top_sdc} message]} {
  fail "$top_sdc: $message"
  finish "not run"
}
set_propagated_clock [all_clocks]
if {[array exists ::clock_arrival::chosen]} {
  foreach key [lsort [array names ::clock_arrival::chosen]] {
    puts "flat_timing: $scene port budgets of [string map {, " from "} $key]"
  }
}
puts "flat_timing: $scene top constraints read ([elapsed])"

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

# The same between registers only, apart from the top's ports, whose budgets the flat view counts from
# another reference register than the top's own sign-off run does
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
