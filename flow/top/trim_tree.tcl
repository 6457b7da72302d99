# Trim the ends of the top's register clock tree, after the timing repair's design rules and the port
# balance, when TOP_TRIM_TREE is 1
#
# The plan holds the top's registers within 150 ps of each other and within 900 ps of the port at the slow
# corner. T21's routed top read 725.2 to 937.9 ps (scripts/check_layout.tcl), with the body of its 8,409
# registers between 760 and 880 ps. Two kinds of group lay outside it, and a probe on T22's tree read the
# same groups after the tree and at global route:
# - Gated groups, from the gate balance above, which stopped after its six rounds with gates 62 ps off
#   (T22): late gates moved up one whole buffer and came out early (the configuration router's skid gates,
#   111 registers, 91 ps before the mean after T22's tree), and delay buffers of an assumed 20 ps added 24
#   to 43 ps each. repair_design then put repeaters into the gated trees (wire13432 below
#   u_centre_word_gate, 133 ps after the mean).
# - Free groups behind chains of long-wire repeaters (net13429, five registers 200 um west of the leaf that
#   fed them, 165 ps after the mean behind three repeaters in T22).
# Both are moved back towards the mean of all register clock pins here, in rounds, each round measured:
# - a late gate first loses a delay buffer ahead of its clock pin, else its clock pin moves up to the net
#   ahead of its driver, when that driver lies within TOP_TRIM_REACH of the gate;
# - an early gate gets delay buffers, as many times TOP_CLOCK_DELAY_PS as its lead holds, rounded down;
# - a late group inside a gate whose mean is not late gets the super-low threshold voltage on the buffers
#   from the gate down to it, and then a BUFx24 as its driver;
# - the buffer that drives a late free group is given the input net of the nearest leaf buffer within
#   TOP_TRIM_REACH whose registers clock near the mean, so that it becomes a leaf of that level, and the
#   repeaters left without a load are removed.
# A group is late or early when its mean lies more than TOP_TRIM_PS from the mean of all register clock
# pins at the slow corner, on the placement's estimated wires.

# The register clock pins of the top, as {inst pin} pairs: flops and latches, not clock gates or blocks
proc trim_register_pins {} {
  global block
  set pins {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
      lappend pins $clock
    }
  }
  return $pins
}

# Latest arrival of a database pin, in the kit's unit (ps), as mean_arrival reads it
proc trim_arrival {iterm} {
  return [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
}

# Each clock gate's tree, as a dict from gate name to {nets pins}: the nets below its output, through buffers
# and inverters, and the register clock pins on them, latches included (lock-up latches hang on gated leaves)
proc trim_gate_groups {} {
  global block
  set groups {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst findITerm GCLK]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set nets {}
    set pins {}
    set pending [list [$output getNet]]
    while {[llength $pending]} {
      set pending [lassign $pending net]
      lappend nets [$net getName]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if {[regexp {^(BUF|CLKBUF|INV|HB)} $master]} {
          set next [[$load findITerm Y] getNet]
          if {$next ne "NULL"} {
            lappend pending $next
          }
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
          lappend pins "[$load getName]/CLK"
        }
      }
    }
    if {[llength $pins]} {
      dict set groups [$inst getName] [list $nets $pins]
    }
  }
  return $groups
}

# Remove buffers that drive nothing, walking up from a net
proc trim_remove_unloaded {net} {
  global block
  set removed 0
  while {$net ne "NULL"} {
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads || [llength [$net getBTerms]] || $driver eq "NULL" || \
        ![regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]]} {
      break
    }
    set above [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    set net $above
  }
  return $removed
}

# Centre of an instance, in database units
proc trim_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc trim_tree {trim_ps reach_um rounds} {
  global block dbu
  set reach [expr {round($reach_um * $dbu)}]
  set delay_ps $::env(TOP_CLOCK_DELAY_PS)
  set ::trim_fast {}
  set added 0
  for {set round 0} {$round < $rounds} {incr round} {
    # Measure every register once a round
    set arrival {}
    foreach iterm [trim_register_pins] {
      dict set arrival "[[$iterm getInst] getName]/CLK" [list $iterm [trim_arrival $iterm]]
    }
    set values [lmap {name entry} $arrival { lindex $entry 1 }]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]

    # Gated groups
    set gated {}
    set gated_nets {}
    set gate_lag {}
    set gate_trees [trim_gate_groups]
    dict for {gate tree} $gate_trees {
      lassign $tree nets pins
      foreach net $nets {
        dict set gated_nets $net $gate
      }
      set total 0.0
      set count 0
      foreach pin $pins {
        dict set gated $pin 1
        if {[dict exists $arrival $pin]} {
          set total [expr {$total + [lindex [dict get $arrival $pin] 1]}]
          incr count
        }
      }
      if {$count} {
        dict set gate_lag $gate [expr {$total / $count - $mean}]
      }
    }

    # Free groups, by the net on their clock pins
    set free_groups {}
    dict for {pin entry} $arrival {
      if {[dict exists $gated $pin]} {
        continue
      }
      lassign $entry iterm value
      set net [[$iterm getNet] getName]
      if {![dict exists $gated_nets $net]} {
        dict lappend free_groups $net $value
      }
    }
    set free_lag {}
    dict for {net group} $free_groups {
      dict set free_lag $net [expr {[tcl::mathop::+ {*}$group] / [llength $group] - $mean}]
    }
    puts [format "trim_tree: round %d, %d registers, mean %.1f ps, %.1f to %.1f ps" $round [dict size $arrival] \
      $mean $low $high]

    set changed 0
    # Gates
    dict for {name lag} $gate_lag {
      set gate [$block findInst $name]
      set clock [$gate findITerm CLK]
      set driver [net_driver $clock]
      if {$lag > $trim_ps} {
        if {$driver ne "NULL" && [regexp {^clk_(gate|trim)_delay_} [$driver getName]]} {
          # Take out one delay buffer ahead of the gate
          set old [$clock getNet]
          $clock disconnect
          $clock connect [[$driver findITerm A] getNet]
          trim_remove_unloaded $old
          puts [format "trim_tree: gate %s %.1f ps late, one delay buffer taken out" $name $lag]
          incr changed
        } elseif {$driver ne "NULL" && [regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]]} {
          set parent [[$driver findITerm A] getNet]
          set above [net_driver [$driver findITerm A]]
          if {$above eq "NULL" || [llength [$parent getBTerms]]} {
            continue
          }
          lassign [trim_centre $above] ax ay
          lassign [trim_centre $gate] gx gy
          if {abs($ax - $gx) + abs($ay - $gy) > $reach} {
            puts [format "trim_tree: gate %s %.1f ps late, the net above is out of reach" $name $lag]
            continue
          }
          $clock disconnect
          $clock connect $parent
          puts [format "trim_tree: gate %s %.1f ps late, clock pin moved up to %s" $name $lag [$parent getName]]
          incr changed
        }
      } elseif {$lag < -$trim_ps} {
        set count [expr {max(1, int(floor(-$lag / $delay_ps)))}]
        for {set buffer 0} {$buffer < $count} {incr buffer} {
          insert_buffer -buffer_cell $::env(TOP_CLOCK_DELAY_BUFFER) -net [[[$gate findITerm CLK] getNet] getName] \
            -load_pins [list "$name/CLK"] -buffer_name clk_trim_delay_${round}_$added
          incr added
        }
        puts [format "trim_tree: gate %s %.1f ps early, %d delay buffers" $name $lag $count]
        incr changed
      }
    }

    # Late groups inside a gate's tree that the gate's mean leaves behind, such as registers placed far from
    # the rest of their gate's (u_cfg_router.centre_word_q[33] to [39], 110 ps after the mean in a trial on
    # T22's tree): the buffers from the gate to the group go to the super-low threshold voltage, then the
    # group's driver to BUFx24
    set gated_groups {}
    dict for {pin entry} $arrival {
      lassign $entry iterm value
      set net [[$iterm getNet] getName]
      if {[dict exists $gated_nets $net]} {
        dict lappend gated_groups $net $value
      }
    }
    dict for {net group} $gated_groups {
      set lag [expr {[tcl::mathop::+ {*}$group] / [llength $group] - $mean}]
      set gate [dict get $gated_nets $net]
      if {$lag <= $trim_ps || ([dict exists $gate_lag $gate] && [dict get $gate_lag $gate] > $trim_ps)} {
        continue
      }
      set chain {}
      set driver [[$block findNet $net] getFirstOutput]
      while {$driver ne "NULL" && [regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
        lappend chain [$driver getInst]
        set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
      }
      set swapped 0
      foreach inst $chain {
        incr swapped [swap_buffer $inst [regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL}]]
      }
      if {$swapped} {
        set what "$swapped buffers above it to the super-low threshold voltage"
      } elseif {[llength $chain] && [swap_buffer [lindex $chain 0] BUFx24_ASAP7_75t_SL]} {
        set what "its driver to BUFx24"
      } else {
        continue
      }
      puts [format "trim_tree: gated group %s %.1f ps late, %s" $net $lag $what]
      incr changed
    }

    # Late free groups: their driver joins the nearest leaf of the body of the tree
    # The body: leaf buffers of free groups near the mean whose input net has room for one more load
    set body {}
    dict for {net lag} $free_lag {
      if {abs($lag) <= $trim_ps / 2.0} {
        set leaf [[$block findNet $net] getFirstOutput]
        if {$leaf ne "NULL" && [regexp {^(BUF|CLKBUF)} [[[$leaf getInst] getMaster] getName]] && \
            [llength [[[[$leaf getInst] findITerm A] getNet] getITerms]] <= $::env(TOP_TRIM_FANOUT)} {
          lappend body [$leaf getInst]
        }
      }
    }
    dict for {net lag} $free_lag {
      if {$lag <= $trim_ps} {
        continue
      }
      set output [[$block findNet $net] getFirstOutput]
      if {$output eq "NULL"} {
        continue
      }
      set driver [$output getInst]
      if {![regexp {^(BUF|CLKBUF)} [[$driver getMaster] getName]]} {
        continue
      }
      set input [$driver findITerm A]
      lassign [trim_centre $driver] dx dy
      set best "NULL"
      set best_distance $reach
      foreach leaf $body {
        set leaf_input [[$leaf findITerm A] getNet]
        if {$leaf_input eq "NULL" || $leaf_input eq [$input getNet]} {
          continue
        }
        lassign [trim_centre $leaf] lx ly
        set distance [expr {abs($lx - $dx) + abs($ly - $dy)}]
        if {$distance <= $best_distance} {
          set best $leaf
          set best_distance $distance
        }
      }
      if {$best eq "NULL"} {
        puts [format "trim_tree: free group %s %.1f ps late, no leaf of the body within reach" $net $lag]
        continue
      }
      set old [$input getNet]
      $input disconnect
      $input connect [[$best findITerm A] getNet]
      set removed [trim_remove_unloaded $old]
      puts [format "trim_tree: free group %s %.1f ps late, %s joins the net of %s %.1f um away, %d repeaters removed" \
        $net $lag [$driver getName] [$best getName] [expr {$best_distance / double($dbu)}] $removed]
      incr changed
    }
    # Fine steps, when TOP_TRIM_FINE_PS is above 0, on gates and free leaves between it and TOP_TRIM_PS from the
    # mean. In T23's tree the drain arbiter's column nodes clocked up to 50 ps before the mean and most entry
    # gates 10 to 20 ps before it, and 4,431 functional endpoints missed hold at the fast corner before hold
    # repair, their median (-22.5 ps) on paths from the column nodes' chain_out_data to the entries. An early
    # leaf or gate gets delay buffers ahead of its input, one per TOP_TRIM_DELAY_PS of its lead, rounded; a late
    # one goes to the super-low threshold voltage, a gate with its whole tree, once.
    # Delay buffers first, on parasitics brought up to date with the edits above, then the swaps, since
    # insert_buffer stops on parasitics left stale by a swap (EST-0104 in a trial)
    set fine $::env(TOP_TRIM_FINE_PS)
    if {$fine > 0} {
      if {$changed} {
        estimate_parasitics -placement
      }
      set fine_delay $::env(TOP_TRIM_DELAY_PS)
      set swaps {}
      dict for {name lag} $gate_lag {
        if {abs($lag) <= $fine || abs($lag) > $trim_ps} {
          continue
        }
        if {$lag < 0} {
          set count [expr {round(-$lag / double($fine_delay))}]
          for {set buffer 0} {$buffer < $count} {incr buffer} {
            insert_buffer -buffer_cell $::env(TOP_CLOCK_DELAY_BUFFER) -net [[[[$block findInst $name] findITerm CLK] getNet] getName] \
              -load_pins [list "$name/CLK"] -buffer_name clk_trim_delay_${round}_$added
            incr added
          }
          if {$count} {
            puts [format "trim_tree: fine, gate %s %.1f ps early, %d delay buffers" $name $lag $count]
            incr changed
          }
        } elseif {![dict exists $::trim_fast $name]} {
          dict set ::trim_fast $name 1
          lappend swaps [list gate $name $lag]
        }
      }
      dict for {net lag} $free_lag {
        if {abs($lag) <= $fine || abs($lag) > $trim_ps} {
          continue
        }
        set output [[$block findNet $net] getFirstOutput]
        if {$output eq "NULL" || ![regexp {^(BUF|CLKBUF)} [[[$output getInst] getMaster] getName]]} {
          continue
        }
        set leaf [$output getInst]
        if {$lag < 0} {
          set count [expr {round(-$lag / double($fine_delay))}]
          for {set buffer 0} {$buffer < $count} {incr buffer} {
            insert_buffer -buffer_cell $::env(TOP_CLOCK_DELAY_BUFFER) -net [[[$leaf findITerm A] getNet] getName] \
              -load_pins [list "[$leaf getName]/A"] -buffer_name clk_trim_delay_${round}_$added
            incr added
          }
          if {$count} {
            puts [format "trim_tree: fine, leaf %s %.1f ps early, %d delay buffers" [$leaf getName] $lag $count]
            incr changed
          }
        } elseif {![dict exists $::trim_fast [$leaf getName]]} {
          dict set ::trim_fast [$leaf getName] 1
          lappend swaps [list leaf [$leaf getName] $lag]
        }
      }
      foreach swap $swaps {
        lassign $swap kind name lag
        if {$kind eq "gate"} {
          set swapped 0
          foreach net [lindex [dict get $gate_trees $name] 0] {
            set output [[$block findNet $net] getFirstOutput]
            if {$output ne "NULL" && [regexp {^(BUF|CLKBUF)} [[[$output getInst] getMaster] getName]]} {
              set inst [$output getInst]
              incr swapped [swap_buffer $inst [regsub {_ASAP7_75t_(L|R)$} [[$inst getMaster] getName] {_ASAP7_75t_SL}]]
            }
          }
          puts [format "trim_tree: fine, gate %s %.1f ps late, %d buffers of its tree to the super-low threshold voltage" \
            $name $lag $swapped]
          incr changed
        } else {
          set leaf [$block findInst $name]
          if {[swap_buffer $leaf [regsub {_ASAP7_75t_(L|R)$} [[$leaf getMaster] getName] {_ASAP7_75t_SL}]]} {
            puts [format "trim_tree: fine, leaf %s %.1f ps late, to the super-low threshold voltage" $name $lag]
            incr changed
          }
        }
      }
    }
    if {!$changed} {
      break
    }
    estimate_parasitics -placement
  }
  puts "trim_tree: $added delay buffers added in $round rounds"
  set ends [lsort -real -index 1 [lmap {name entry} $arrival { list $name [lindex $entry 1] [[[lindex $entry 0] getNet] getName] }]]
  foreach end [concat [lrange $ends 0 4] [lrange $ends end-4 end]] {
    puts [format "trim_tree: end %.1f ps %s on %s" [lindex $end 1] [lindex $end 0] [lindex $end 2]]
  }
}
