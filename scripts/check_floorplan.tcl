# Floorplan and scan targets

# CHECK_ODB names the placed partition. CHECK_UTIL_MIN and CHECK_UTIL_MAX bound the utilization in
# percent (the final layout is held to 52 with a tolerance of one point, a placed one below that).
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {ok message} {
  global failures
  if {$ok} {
    puts "check_floorplan: pass $message"
  } else {
    puts "check_floorplan: FAIL $message"
    incr failures
  }
}

proc um {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Check the outline
set die [$block getDieArea]
set core [$block getCoreArea]
check [expr {[$die dx] == 2 * [$die dy]}] "die [um [$die dx]] x [um [$die dy]] um is twice as wide as high"

# Count the area of cells, taps and macros over the core
set cell_area 0
set macro_area 0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend srams $inst
  } elseif {![$master isFiller]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set util_min $::env(CHECK_UTIL_MIN)
set util_max $::env(CHECK_UTIL_MAX)
check [expr {$utilization >= $util_min && $utilization <= $util_max}] \
  [format "utilization %.2f%% within %s%% to %s%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" \
    $utilization $util_min $util_max $cell_area $macro_area $core_area]

# Check the SRAMs: four, flush south, MY and R0 pairs, gaps of 14 um and more
check [expr {[llength $srams] == 4}] "[llength $srams] SRAMs"
set srams [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $srams]
set expected_orient {MY R0 MY R0}
set edges [list [$core xMin]]
foreach inst $srams orient $expected_orient {
  set box [$inst getBBox]
  check [expr {[$inst getOrient] eq $orient}] "[$inst getName] orientation [$inst getOrient], expected $orient"
  check [expr {[$box yMin] == [$core yMin]}] "[$inst getName] flush with the core's south edge"
  lappend edges [$box xMin] [$box xMax]
}
lappend edges [$core xMax]
set gap_names {"west end gap" "west channel" "middle" "east channel" "east end gap"}
foreach {left right} $edges name $gap_names {
  set width [um [expr {$right - $left}]]
  check [expr {$width >= 14.0}] [format "%s %.2f um, at least 14 um" $name $width]
}

# Check the pin sides
source [file join [file dirname [info script]] pin_sides.tcl]
lassign [partition_pin_sides check_floorplan] pin_count side_errors
check [expr {$side_errors == 0}] "$pin_count signal pins on their edges"

# Check the routing layers of the flow's settings
check [expr {$::env(MAX_ROUTING_LAYER) eq "M6"}] "top routing layer $::env(MAX_ROUTING_LAYER), expected M6"

# Follow each scan chain from scan_in through SI and QN to scan_out
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
    set net [[$driver findITerm $input] getNet]
  }
  return ""
}
set chain_count 13
set receive_chain 12
set chained 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set clocks {}
  set ends_ok 0
  while {$net ne "NULL" && $length < 2000} {
    if {[llength [$net getBTerms]] > 1 || ([llength [$net getBTerms]] == 1 && $length > 0)} {
      set ends_ok [expr {[[lindex [$net getBTerms] end] getName] eq "scan_out\[$index\]"}]
      break
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq "NULL"} {
      break
    }
    incr length
    dict set clocks [clock_port $next] 1
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  incr chained $length
  set clock [expr {$index == $receive_chain ? "rx_clk" : "core_clk"}]
  check [expr {$ends_ok && $length > 0 && $length < 1000 && [dict keys $clocks] eq $clock}] \
    "chain $index: $length flops on [dict keys $clocks], expected $clock, reaches scan_out\[$index\]"
  if {$length > 0 && [string match *meta* [$last getName]]} {
    check 0 "chain $index ends on [$last getName], a synchronizer's first stage"
  }
}
set scan_flops 0
set plain_flops 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[string match SDFH* $name]} {
    incr scan_flops
  } elseif {[string match DFF* $name]} {
    incr plain_flops
  }
}
check [expr {$index == $chain_count}] "$index chains, expected $chain_count"
check [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"
puts "check_floorplan: $plain_flops flops without scan (synchronizers with asynchronous reset)"

# Verdict
if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: pass"
