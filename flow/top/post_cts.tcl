# Top clock tree, after the tree builder

global block dbu buffer_master segment_max
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(TOP_CLOCK_BUFFER)]
if {$buffer_master eq "NULL"} {
  error "post_cts: no master $::env(TOP_CLOCK_BUFFER)"
}
set segment_max [expr {round($::env(TOP_CLOCK_SEGMENT) * $dbu)}]

# Place one tree buffer, driven by a net, and return the net that it drives
proc tree_buffer {name input_net x y} {
  global block buffer_master
  set inst [odb::dbInst_create $block $buffer_master $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  [$inst findITerm Y] connect $output
  return $output
}

# Run a chain of buffers from a net to a point, no segment longer than the limit, and return the last net
proc tree_run {prefix net from_x to_x y} {
  global segment_max
  set count [expr {max(1, int(ceil(abs($to_x - $from_x) / double($segment_max))))}]
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {round($from_x + ($to_x - $from_x) * $step / double($count))}]
    set net [tree_buffer ${prefix}_$step $net $x $y]
  }
  return $net
}

# Find the clock port, the register tree's root pins and the spine
set port [$block findBTerm core_clk]
set root_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
set register_roots {}
foreach iterm [$root_net getITerms] {
  lappend register_roots "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
set columns {}
set spine_ly 0
set spine_uy 0
for {set column 0} {$column < 4} {incr column} {
  set upper [$block findInst u_partition_$column]
  set lower [$block findInst u_partition_[expr {$column + 4}]]
  lassign [[$upper findITerm core_clk] getAvgXY] found pin_x
  set spine_uy [[$upper getBBox] yMin]
  set spine_ly [[$lower getBBox] yMax]
  lappend columns [list $pin_x [list [$upper findITerm core_clk] [$lower findITerm core_clk]]]
}
set spine_y [expr {($spine_ly + $spine_uy) / 2}]
puts "post_cts: register tree roots $register_roots"

# Run the trunk from the port to the centre of the H-tree
set column_x [lmap column $columns { lindex $column 0 }]
set west_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set east_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]
set centre_x [expr {($west_x + $east_x) / 2}]
set centre_net [tree_run clk_trunk $root_net $port_x $centre_x $spine_y]

# Split at the centre into two halves and each half into two columns, all branches of one length
foreach {half half_x first} [list west $west_x 0 east $east_x 2] {
  set half_net [tree_run clk_$half $centre_net $centre_x $half_x $spine_y]
  for {set column $first} {$column < $first + 2} {incr column} {
    set tap [tree_run clk_column_$column $half_net $half_x [lindex $column_x $column] $spine_y]
    foreach pin [lindex $columns $column 1] {
      $pin connect $tap
    }
  }
}
puts "post_cts: H-tree from the port to the partitions' clock pins"

# Split the register tree's long leaves
# The tree builder left leaves of up to 17 registers spread over 245 um of the spine and channels, whose
# clock pins read up to 200 ps of slew at the typical corner in run T3.
# Leaves that also drive a repeater of the tree builder's repair_clock_nets are split too, with the repeater
# left on the leaf's own buffer. T11d's worst clock pins (88.2 ps at the typical corner) sat on such a leaf,
# clknet_leaf_115, which split_leaves had left whole.
source flow/common/split_leaves.tcl

# Hang the repeaters that the tree builder's repair_clock_nets chains from a leaf beside the leaf, when
# TOP_LIFT_REPEATERS is 1
# In T21's tree the 18 registers behind two repeaters chained from clkbuf_leaf_62_core_clk_regs clocked 121 ps
# after the mean at the slow corner, two buffers deeper than the other leaves. A repeater that drives registers
# below a leaf buffer of the tree builder (clkbuf_leaf_*), or below a repeater already moved, is given the
# leaf buffer's input net, so that it becomes a leaf of the same level, and split_leaves and peel_far_loads
# treat it as one. Off (0) by default.
proc lift_leaf_repeaters {} {
  global block
  set lifted {}
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} {
        continue
      }
      set driver "NULL"
      set repeaters {}
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal]} {
          set driver $inst
        } elseif {![string match clkbuf_* [$inst getName]] && [leaf_repeater $inst]} {
          foreach load [[[$inst findITerm Y] getNet] getITerms] {
            if {![$load isOutputSignal] && [string match *DF* [[[$load getInst] getMaster] getName]]} {
              lappend repeaters $inst
              break
            }
          }
        }
      }
      # Only below a leaf of the tree builder, or below a repeater already hung beside one
      if {$driver eq "NULL" || ![llength $repeaters] || \
          !([string match clkbuf_leaf_* [$driver getName]] || [dict exists $lifted [$driver getName]])} {
        continue
      }
      set input [[$driver findITerm A] getNet]
      foreach repeater $repeaters {
        set pin [$repeater findITerm A]
        $pin disconnect
        $pin connect $input
        dict set lifted [$repeater getName] 1
        incr moved
      }
    }
    if {!$moved} {
      break
    }
  }
  puts "lift_leaf_repeaters: [dict size $lifted] repeaters hung beside the leaves that drove them"
}
if {$::env(TOP_LIFT_REPEATERS)} {
  lift_leaf_repeaters
}
split_leaves $::env(TOP_LEAF_SPAN) 1

# Move each leaf buffer to the centre of its registers
# The tree builder placed some leaf buffers well away from their sinks. In T12, with every long leaf split,
# the worst clock pins (68.5 ps at the typical corner after the tree, estimated) were the 14 registers of
# clknet_2_3__leaf_u_cfg_router.centre_word_clk, 50 um east of their buffer. Leaves that drive a repeater
# stay where they are, since the repeater's input would grow by the same distance.
proc centre_leaf_buffers {offset_um} {
  global block dbu
  set offset [expr {round($offset_um * $dbu)}]
  set moved 0
  foreach net [$block getNets] {
    set sinks [leaf_sinks $net]
    if {[llength $sinks] < 2} {
      continue
    }
    set buffer [[$net getFirstOutput] getInst]
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 1 }]] / double([llength $sinks]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $sinks { lindex $sink 2 }]] / double([llength $sinks]))}]
    set box [$buffer getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance > $offset} {
      $buffer setLocation [expr {$x - [$box getDX] / 2}] [expr {$y - [$box getDY] / 2}]
      incr moved
    }
  }
  puts "centre_leaf_buffers: $moved leaf buffers farther than $offset_um um from their registers' centre moved"
}
centre_leaf_buffers $::env(TOP_LEAF_OFFSET)

# Give the far leaf buffers of a net their own copy of its driver
# The leaves' parts hang on the net above them, and in T10a and T11 the net above the output stage's leaves
# grew from 16 to 25 and 32 loads over 130 um. Its east leaves, 95 um from the driver, came out 120 to 170 ps
# late, which broke hold from trace_ready. Leaf buffers farther than TOP_FAR_LOAD_RADIUS from their driver
# move to a copy of the driver at their centre, driven from the same net, so they stay at their level.
# Other loads, such as a leaf buffer that drives a repeater, stay on the net. In T15 one such load
# (clkbuf_leaf_62_core_clk_regs) made the step pass over clknet_4_15__leaf_core_clk_regs whole, and 13 leaf
# buffers of the output stage stayed 80 to 110 um from their driver: a long-wire repeater then went in beside
# the driver (wire13489), and the output registers clocked 41 ps after the mean at the slow corner.
proc leaf_buffer {inst} {
  set output [$inst findITerm Y]
  if {$output eq "NULL" || [$output getNet] eq "NULL" || ![llength [leaf_sinks [$output getNet] 1]]} {
    return 0
  }
  foreach sink [[$output getNet] getITerms] {
    if {[string match *DF* [[[$sink getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc peel_far_loads {radius_um} {
  global block dbu
  set radius [expr {round($radius_um * $dbu)}]
  set nets_peeled 0
  set loads_moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [llength [$net getBTerms]]} {
      continue
    }
    set driver "NULL"
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        continue
      }
      set output [[$iterm getInst] findITerm Y]
      if {$output ne "NULL" && ([$output getNet] eq "NULL" || [llength [[$output getNet] getITerms]] < 2)} {
        continue
      }
      if {![leaf_buffer [$iterm getInst]]} {
        continue
      }
      lappend loads [list $iterm {*}[leaf_sink_point $iterm]]
    }
    if {$driver eq "NULL" || ![llength $loads] || ![regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]]} {
      continue
    }
    set driver_box [$driver getBBox]
    set driver_x [expr {([$driver_box xMin] + [$driver_box xMax]) / 2}]
    set driver_y [expr {([$driver_box yMin] + [$driver_box yMax]) / 2}]
    set far {}
    foreach load $loads {
      lassign $load iterm x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $radius} {
        lappend far $load
      }
    }
    if {[llength $far] < 2} {
      continue
    }
    set x [expr {round([tcl::mathop::+ {*}[lmap load $far { lindex $load 1 }]] / double([llength $far]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap load $far { lindex $load 2 }]] / double([llength $far]))}]
    set copy [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_far"]
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    [$copy findITerm A] connect [[$driver findITerm A] getNet]
    set output [odb::dbNet_create $block "[$net getName]_far"]
    $output setSigType CLOCK
    [$copy findITerm Y] connect $output
    foreach load $far {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $output
    }
    incr nets_peeled
    incr loads_moved [llength $far]
  }
  puts "peel_far_loads: $nets_peeled nets, $loads_moved leaf buffers farther than $radius_um um moved to copies of their driver"
}
peel_far_loads $::env(TOP_FAR_LOAD_RADIUS)

# Time the built tree, with the constraints the flow carried from placement
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Collect the register clock pins below a net, through the tree's buffers and inverters
proc register_clocks {net} {
  set pins {}
  set pending [list $net]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|CLKBUF|INV|HB)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } elseif {[string match *DF* $master]} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $pins
}

# Find the mean latest arrival of core_clk at a list of pins, in ps
proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Balance the clock gates against the free registers
# The tree builder clocks the gates from a shallow tree of their own and the free registers from a
# deeper one, so gated registers came up to 190 ps earlier than free ones at the fast corner, which broke
# hold on paths from gated registers to free ones. An early gate gets delay buffers ahead of its clock
# pin, and a late gate's clock pin moves up the tree one buffer at a time.
set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set gated {}
set gates [lmap gate $gates { expr {[[$gate findITerm GCLK] getNet] eq "NULL" ? [continue] : $gate} }]
foreach gate $gates {
  foreach pin [register_clocks [[$gate findITerm GCLK] getNet]] {
    dict set gated $pin 1
  }
}
set free_pins {}
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock ne "NULL" && [string match *DF* [[$inst getMaster] getName]]} {
    set pin "[$inst getName]/CLK"
    if {![dict exists $gated $pin]} {
      lappend free_pins $pin
    }
  }
}
set gated_pins [dict keys $gated]
puts "post_cts: [llength $gates] clock gates over [llength $gated_pins] registers, [llength $free_pins] free registers"
for {set round 0} {$round < $::env(TOP_CLOCK_BALANCE_ROUNDS)} {incr round} {
  # Measure every gate first, since each edit below retimes the design
  set free [mean_arrival $free_pins]
  set early {}
  set late {}
  set worst 0.0
  foreach gate $gates {
    set pins [register_clocks [[$gate findITerm GCLK] getNet]]
    if {![llength $pins]} {
      continue
    }
    set lag [expr {[mean_arrival $pins] - $free}]
    set worst [expr {max($worst, abs($lag))}]
    if {$lag <= -$::env(TOP_CLOCK_BALANCE_PS)} {
      lappend early [list $gate $lag]
    } elseif {$lag >= $::env(TOP_CLOCK_BALANCE_PS)} {
      lappend late $gate
    }
  }
  puts [format "post_cts: gates round %d, free registers %.1f ps, farthest gate %.1f ps off, %d early, %d late" \
    $round $free $worst [llength $early] [llength $late]]
  if {![llength $early] && ![llength $late]} {
    break
  }

  # Move each late gate's clock pin up to the net ahead of its buffer
  foreach gate $late {
    set clock [$gate findITerm CLK]
    set driver "NULL"
    foreach iterm [[$clock getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]]} {
      continue
    }
    set parent [[$driver findITerm A] getNet]
    if {[$parent getName] eq [[[$block findBTerm core_clk] getNet] getName]} {
      continue
    }
    $clock disconnect
    $clock connect $parent
  }
  estimate_parasitics -placement

  # Put delay buffers ahead of each early gate
  foreach entry $early {
    lassign $entry gate lag
    set count [expr {max(1, min(8, round(-$lag / $::env(TOP_CLOCK_DELAY_PS))))}]
    for {set buffer 0} {$buffer < $count} {incr buffer} {
      set clock [$gate findITerm CLK]
      insert_buffer -buffer_cell $::env(TOP_CLOCK_DELAY_BUFFER) -net [[$clock getNet] getName] \
        -load_pins [list "[$gate getName]/CLK"] -buffer_name clk_gate_delay_${round}_$buffer
    }
  }
  estimate_parasitics -placement
}

# Bring late port registers up to the mean clock arrival
# The specification holds the registers on port paths within 5% of the period of the mean arrival at every
# corner. In T18 (T15's placement, with peel_far_loads keeping other loads on a net) the output registers still
# clocked 31 to 39 ps after the mean at the slow corner after the tree, all below copies that peel_far_loads
# had made of level-4 buffers (clkbuf_4_14__f_core_clk_regs_far and clkbuf_4_15__f_core_clk_regs_far, 15 loads
# each, 90 um east of the buffers they copy); T15's had grown from 46 ps after the tree to 53 ps at global
# route and 67 ps on its routed wires. Moving such a buffer up the tree did not converge in a trial on T18's
# tree: the nets above lie as far away, and each move made the others later. So the buffers of a late group
# are made faster in place, one step a round: the buffer above the leaves and its leaf buffers go to the
# super-low threshold voltage, then the buffer above goes to BUFx16f and BUFx24, and back when the next round
# reads it later than before (as below a clock gate in a trial, whose output then drove more). It runs after
# repair_design, which changed the gated trees' arrival by up to 30 ps in that trial.
proc port_register_insts {} {
  set found {}
  foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 1] {
    set pin [get_property $end endpoint]
    if {[$pin instance] ne "NULL"} {
      dict set found [get_full_name [$pin instance]] 1
    }
  }
  foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
      -endpoint_path_count 100 -unique_paths_to_endpoint] {
    set pin [get_property $end startpoint]
    if {[$pin instance] ne "NULL"} {
      dict set found [get_full_name [$pin instance]] 1
    }
  }
  return $found
}

# The instance that drives a pin's net, or NULL
proc net_driver {iterm} {
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    return "NULL"
  }
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return "NULL"
}

# Give a buffer another master, by name; 0 when the master is missing or already in place
proc swap_buffer {inst name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL" || [[$inst getMaster] getName] eq $name} {
    return 0
  }
  $inst swapMaster $master
  return 1
}

proc balance_port_registers {late_ps rounds} {
  global block
  set ports [port_register_insts]
  set steps {}
  set undo {}
  for {set round 0} {$round < $rounds} {incr round} {
    lassign [::clock_arrival::measure core_clk] name pins means
    set mean [sta::time_sta_ui [dict get $means slow]]
    set offsets {}
    dict for {pin corners} $pins {
      if {![dict exists $ports [get_full_name [$pin instance]]]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set leaf [net_driver [$inst findITerm CLK]]
      if {$leaf eq "NULL" || ![regexp {^(BUF|CLKBUF)} [[$leaf getMaster] getName]]} {
        continue
      }
      set above [net_driver [$leaf findITerm A]]
      if {$above eq "NULL" || ![regexp {^(BUF|CLKBUF)} [[$above getMaster] getName]]} {
        continue
      }
      dict lappend offsets [$above getName] [expr {[sta::time_sta_ui [dict get $corners slow]] - $mean}]
    }
    set worst 0.0
    set changed 0
    dict for {name values} $offsets {
      set lag [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      set worst [expr {max($worst, $lag)}]
      if {$lag < $late_ps} {
        continue
      }
      set above [$block findInst $name]
      set step [expr {[dict exists $steps $name] ? [dict get $steps $name] : 0}]
      if {[dict exists $undo $name]} {
        lassign [dict get $undo $name] before master
        dict unset undo $name
        if {$lag >= $before} {
          swap_buffer $above $master
          dict set steps $name 3
          puts [format "post_cts: port registers below %s %.1f ps late against %.1f ps before, back to %s" $name \
            $lag $before $master]
          incr changed
          continue
        }
      }
      set swapped 0
      while {!$swapped && $step < 3} {
        if {$step == 0} {
          set group [list $above]
          foreach iterm [[[$above findITerm Y] getNet] getITerms] {
            if {![$iterm isOutputSignal] && [regexp {^(BUF|CLKBUF)} [[[$iterm getInst] getMaster] getName]]} {
              lappend group [$iterm getInst]
            }
          }
          foreach inst $group {
            incr swapped [swap_buffer $inst [regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL}]]
          }
          set what "$swapped buffers to the super-low threshold voltage"
        } else {
          set master [lindex {BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL} [expr {$step - 1}]]
          set before [[$above getMaster] getName]
          set swapped [swap_buffer $above $master]
          if {$swapped} {
            dict set undo $name [list $lag $before]
          }
          set what "the buffer to $master"
        }
        incr step
      }
      dict set steps $name $step
      if {$swapped} {
        puts [format "post_cts: port registers below %s %.1f ps late, %s" $name $lag $what]
        incr changed
      }
    }
    puts [format "post_cts: port round %d, mean %.1f ps, latest buffer above port registers %.1f ps late, %d made faster" \
      $round $mean $worst $changed]
    if {!$changed} {
      break
    }
    estimate_parasitics -placement
  }
}
# Read a partition clock pin's insertion delay from its slow view, in ps
proc partition_insertion {} {
  set file [open $::env(PARTITION_SLOW_LIB)]
  set state outside
  set value ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
      set state [expr {$pin eq "core_clk" ? "pin" : "outside"}]
    } elseif {$state eq "pin" && [string match *max_clock_tree_path* $line]} {
      set state arc
    } elseif {$state eq "arc" && [regexp {values\("([0-9.eE+-]+)} $line -> value]} {
      break
    }
  }
  close $file
  if {$value eq ""} {
    error "post_cts: no max_clock_tree_path on core_clk in $::env(PARTITION_SLOW_LIB)"
  }
  return $value
}

# Measure how much later the partitions' registers are clocked than the top's, in ps
proc partition_lead {insertion} {
  set arrivals {}
  for {set index 0} {$index < 8} {incr index} {
    lappend arrivals [get_property [get_pins u_partition_$index/core_clk] arrival_max_rise]
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / 8.0}]
  set top [mean_clock_arrival core_clk slow]
  puts [format "post_cts: partition pins %.1f to %.1f ps, their registers about %.1f ps, top registers %.1f ps" \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] [expr {$mean + $insertion}] $top]
  return [expr {$mean + $insertion - $top}]
}

# Balance the top registers against the partitions' own insertion delay. Delay buffers go ahead of the
# register tree's root when the partitions are late, and on the taps' partition pins when the top is late.
set insertion [partition_insertion]
puts "post_cts: partition insertion delay $insertion ps from $::env(PARTITION_SLOW_LIB)"
set delay_master $::env(TOP_CLOCK_DELAY_BUFFER)
set step 0.0
set lead [partition_lead $insertion]
set added 0
for {set round 0} {$round < $::env(TOP_CLOCK_BALANCE_ROUNDS) && abs($lead) > $::env(TOP_CLOCK_BALANCE_PS)} {incr round} {
  # Size the round from the delay that one buffer added in the last one
  set count [expr {$step > 0 ? max(1, min(40, round(abs($lead) / $step))) : 1}]
  for {set buffer 0} {$buffer < $count} {incr buffer} {
    if {$lead > 0} {
      insert_buffer -buffer_cell $delay_master -net [$root_net getName] -load_pins $register_roots \
        -buffer_name clk_register_delay_$added
      set root_pin [lindex $register_roots 0]
      set load [$block findITerm [string map {\\ {}} $root_pin]]
      foreach iterm [[$load getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set register_roots [list "[[$iterm getInst] getName]/A"]
        }
      }
    } else {
      for {set column 0} {$column < 4} {incr column} {
        set tap [[[$block findInst u_partition_$column] findITerm core_clk] getNet]
        insert_buffer -buffer_cell $delay_master -net [$tap getName] \
          -load_pins [list u_partition_$column/core_clk u_partition_[expr {$column + 4}]/core_clk] \
          -buffer_name clk_partition_delay_${column}_$added
      }
    }
    incr added
  }
  estimate_parasitics -placement
  set before $lead
  set lead [partition_lead $insertion]
  set step [expr {abs($before - $lead) / $count}]
  puts [format "post_cts: round %d, %d buffers, %.1f ps each" $round $count $step]
}
puts [format "post_cts: partitions lead the top registers by %.1f ps after %d rounds" $lead $round]

# Read the committed constraints again, so that port budgets count from the balanced tree
read_sdc $::env(TOP_FUNC_SDC)

# Free scan_en again, so that the shift paths through SI get hold repair
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Order the scan chains by clock leaf and add lock-up latches
source flow/common/scan_reorder.tcl

# Repair slew and long wires, then setup and hold at both corners. Wires longer than 150 um get
# repeaters, since the scan chains run up to 810 um along the spine from their east-edge ports.
# The fanout limit (TOP_MAX_FANOUT, 0 for none) holds in the flow's sessions alone, and 4_cts.sdc carries it into
# global routing. T15's output-stage enable net, 146 loads on one BUFx16f over 22 um by 16 um, read 136 ps of
# slew on the global routes and 358 ps on its routed wires, where it took 229 ps of wire delay on the worst
# setup path.
if {$::env(TOP_MAX_FANOUT) > 0} {
  set_max_fanout $::env(TOP_MAX_FANOUT) [current_design]
}
repair_design -max_wire_length 150 -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
estimate_parasitics -placement
balance_port_registers $::env(TOP_PORT_LATE_PS) $::env(TOP_CLOCK_BALANCE_ROUNDS)
if {$::env(TOP_TRIM_TREE)} {
  source flow/top/trim_tree.tcl
  trim_tree $::env(TOP_TRIM_PS) $::env(TOP_TRIM_REACH) $::env(TOP_TRIM_ROUNDS)
  balance_port_registers $::env(TOP_PORT_LATE_PS) $::env(TOP_CLOCK_BALANCE_ROUNDS)
}
write_db $::env(RESULTS_DIR)/4_0_balanced.odb

# Hold on the top's 7,748 scan hops alone takes more buffers than the default 20% of its instances.
# Runs T4 and T4b stopped hold repair after the tree with RSZ-0064 at -90 ps (fast) and -23 ns of negative
# hold slack, where T3 had left -1.5 ns. Setup violations allowed (run T5) gave the same figures to the
# picosecond. Their logs show one pass over the failing endpoints (10,607 iterations), with the worst,
# chain_out_data[216] SI at -91.7 ps, unchanged from the start; T3's worst improved, and its repair ran
# 14,740 iterations. So setup is repaired first, then hold up to four times while its negative slack
# falls by more than a tenth, then setup again.
# Free the kit's hold cells (HB1xp67 to HB4xp67), which the flow's *xp* pattern bars, for hold repair alone
if {$::env(TOP_HOLD_CELLS)} {
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}]
}
source flow/top/hold_repair.tcl
source flow/common/slack.tcl
if {$::env(TOP_HOLD_REPAIR)} {
  repair_timing_helper -setup
  set hold_tns [sta::total_negative_slack_cmd min]
  for {set pass 0} {$pass < 4 && $hold_tns < 0} {incr pass} {
    repair_hold_by_class -allow_setup_violations -max_buffer_percent 100
    set before $hold_tns
    set hold_tns [sta::total_negative_slack_cmd min]
    puts [format "post_cts: hold pass %d, negative hold slack %.1f ps to %.1f ps" $pass \
      [sta::time_sta_ui $before] [sta::time_sta_ui $hold_tns]]
    if {$hold_tns < 0.9 * $before} {
      break
    }
  }
  report_corner_slack post_cts_hold

  # Repair setup again without removing buffers
  # T11a's hold repair ended at +22 ps, and the stage's report read -58.6 ps at the fast corner after a
  # setup repair that removed five buffers (RSZ-0059), on the output stage whose trace_ready fanout
  # carries hold cells.
  set ::env(SKIP_BUFFER_REMOVAL) 1
  repair_timing_helper -setup
  unset ::env(SKIP_BUFFER_REMOVAL)
  report_corner_slack post_cts_setup
} else {
  repair_timing -setup -setup_margin 0 -verbose
}

# Legalize the tree buffers and the repairs
detailed_placement
check_placement -verbose
global_connect

# Report the tree and the slack
estimate_parasitics -placement
report_clock_skew
report_clock_latency
report_corner_slack post_cts
foreach corner $::env(CORNERS) {
  report_checks -path_delay min -corner $corner -group_path_count 10 -endpoint_path_count 1 -format end
}
