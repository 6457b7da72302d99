# Scan chain order and lock-up latches

# Read the settings
set block [ord::get_db_block]
set hold_margin [expr {[info exists ::env(SCAN_HOP_HOLD_MARGIN_PS)] ? $::env(SCAN_HOP_HOLD_MARGIN_PS) : 10}]
set arrival_bin [expr {[info exists ::env(SCAN_ORDER_BIN_PS)] ? $::env(SCAN_ORDER_BIN_PS) : 30}]
set lockup_name [expr {[info exists ::env(SCAN_LOCKUP_CELL)] ? $::env(SCAN_LOCKUP_CELL) : "DLLx1_ASAP7_75t_L"}]
set lockup_master [[ord::get_db] findMaster $lockup_name]
if {$lockup_master eq "NULL"} {
  error "scan_reorder: no master $lockup_name"
}

# Find the next scan input behind a net, through buffers only, as {flop buffers} or {PORT name buffers}
proc scan_successor {net} {
  set pending [list [list $net {}]]
  set found {}
  while {[llength $pending]} {
    set pending [lassign $pending entry]
    lassign $entry current path
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
        lappend found [list PORT [$bterm getName] $path]
      }
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $inst $path]
      } elseif {[string match BUF* $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend pending [list $output [concat $path [list $inst]]]
        }
      }
    }
  }
  if {[llength $found] > 1} {
    error "scan_reorder: net [$net getName] reaches [llength $found] scan inputs"
  }
  return [lindex $found 0]
}

# Read each chain from its scan_in port to its scan_out port
set chains {}
set skipped 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set next [scan_successor [$bterm getNet]]
  if {![llength $next] || [lindex $next 0] eq "PORT"} {
    incr skipped
    continue
  }
  set flops {}
  set old_buffers {}
  while {1} {
    lassign $next inst path
    if {$inst eq "PORT"} {
      if {$path ne "scan_out\[$index\]"} {
        error "scan_reorder: chain $index ends on $path"
      }
      break
    }
    lappend flops $inst
    lappend old_buffers {*}[lindex $next end]
    if {[llength $flops] > 100000} {
      error "scan_reorder: chain $index does not end"
    }
    set qn [[$inst findITerm QN] getNet]
    if {$qn eq "NULL"} {
      error "scan_reorder: [$inst getName] ends chain $index without reaching scan_out\[$index\]"
    }
    set next [scan_successor $qn]
    if {![llength $next]} {
      error "scan_reorder: chain $index stops after [$inst getName]"
    }
  }
  dict set chains $index [dict create flops $flops buffers $old_buffers]
}
puts "scan_reorder: [dict size $chains] chains read, $skipped scan ports lead elsewhere"

# Read the worst hold slack at a pin over both corners, in ps
proc hold_slack {pin} {
  set slack [get_property [get_pins $pin] slack_min]
  return [expr {[string is double -strict $slack] ? $slack : 1e30}]
}

# Measure the hold slack of every hop, as a list in chain order
proc hop_slacks {flops} {
  return [lmap inst [lrange $flops 1 end] { hold_slack "[$inst getName]/SI" }]
}

proc count_below {slacks limit} {
  set count 0
  foreach slack $slacks {
    if {$slack < $limit} {
      incr count
    }
  }
  return $count
}

# Add up the distances between neighbours in a chain, in um
proc chain_span {flops} {
  set total 0
  foreach launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
    lassign [$launch getLocation] x1 y1
    lassign [$capture getLocation] x2 y2
    incr total [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  return [expr {$total / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Time the stitched chains
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set totals [dict create flops 0 before 0 ordered 0 after 0 latches 0 span 0.0 span_before 0.0]
dict for {index chain} $chains {
  set slacks [hop_slacks [dict get $chain flops]]
  dict set chains $index failing_before [count_below $slacks $hold_margin]
  dict set chains $index negative_before [count_below $slacks 0]
  dict set chains $index span_before [chain_span [dict get $chain flops]]
}
puts [format "scan_reorder: stitched chains, %d hops under %s ps of hold slack" \
  [tcl::mathop::+ {*}[lmap {index chain} $chains { dict get $chain failing_before }]] $hold_margin]

# Read each flop's leaf, place and clock arrival
set flop_data [dict create]
dict for {index chain} $chains {
  set clocks {}
  foreach inst [dict get $chain flops] {
    set clock_pin [get_pins "[$inst getName]/CLK"]
    set arrival [get_property $clock_pin arrival_max_rise]
    set leaf [[$inst findITerm CLK] getNet]
    lassign [$inst getLocation] x y
    dict set flop_data $inst [list $leaf $x $y $arrival]
    foreach clock [get_property $clock_pin clocks] {
      dict set clocks [get_name $clock] 1
    }
  }
  if {[dict size $clocks] != 1} {
    error "scan_reorder: chain $index is clocked by [join [dict keys $clocks] {, }]"
  }
  dict set chains $index clock [lindex [dict keys $clocks] 0]
}

# List the clock drivers above a leaf net, nearest first
proc clock_ancestors {net} {
  set drivers {}
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    lappend drivers [$driver getName]
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|CLKBUF|INV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  return $drivers
}

# Count the clock drivers that two leaves share
proc shared_depth {one two} {
  set shared 0
  foreach a [lreverse $one] b [lreverse $two] {
    if {$a ne $b} {
      break
    }
    incr shared
  }
  return $shared
}

# Order the flops between the first and the last
# Leaves go in bins of arrival, latest first, so that a hop between leaves goes to an arrival at most one
# bin later. Within a bin the next leaf is the one that shares the most of the tree with the last, and
# then the nearest, because the derates count only below the branch point. Inside a leaf the nearest flop
# comes next. Bins of 30 ps gave fewer latches and shorter chains than bins of 5 ps at both levels, since
# a strict order by arrival jumps between distant branches.
proc order_chain {flops flop_data bin} {
  set first [lindex $flops 0]
  set last [lindex $flops end]
  set leaves [dict create]
  foreach inst [lrange $flops 1 end-1] {
    dict lappend leaves [lindex [dict get $flop_data $inst] 0] $inst
  }
  if {![dict size $leaves]} {
    return $flops
  }
  set leaf_arrival [dict create]
  dict for {leaf members} $leaves {
    set total 0.0
    foreach inst $members {
      set total [expr {$total + [lindex [dict get $flop_data $inst] 3]}]
    }
    dict set leaf_arrival $leaf [expr {$total / [llength $members]}]
  }
  set latest [tcl::mathfunc::max {*}[dict values $leaf_arrival]]
  set bins [dict create]
  dict for {leaf arrival} $leaf_arrival {
    dict lappend bins [expr {int(floor(($latest - $arrival) / $bin))}] $leaf
  }

  set ancestors [dict create]
  foreach leaf [dict keys $leaves] {
    dict set ancestors $leaf [clock_ancestors $leaf]
  }
  lassign [dict get $flop_data $first] current x y
  set current_ancestors [clock_ancestors $current]
  set ordered [list $first]
  foreach level [lsort -integer [dict keys $bins]] {
    set open [dict get $bins $level]
    while {[llength $open]} {
      # Take the leaf closest in the tree to the last one, then the nearest
      set best_leaf ""
      set best {}
      foreach leaf $open {
        set shared [shared_depth $current_ancestors [dict get $ancestors $leaf]]
        foreach inst [dict get $leaves $leaf] {
          lassign [dict get $flop_data $inst] - fx fy
          set score [list [expr {-$shared}] [expr {abs($fx - $x) + abs($fy - $y)}]]
          if {$best_leaf eq "" || [lindex $score 0] < [lindex $best 0] ||
              ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
            set best_leaf $leaf
            set best $score
          }
        }
      }
      set open [lsearch -all -inline -not -exact $open $best_leaf]
      set current_ancestors [dict get $ancestors $best_leaf]

      # Walk its flops, nearest first
      set members [dict get $leaves $best_leaf]
      while {[llength $members]} {
        set best_inst ""
        foreach inst $members {
          lassign [dict get $flop_data $inst] - fx fy
          set distance [expr {abs($fx - $x) + abs($fy - $y)}]
          if {$best_inst eq "" || $distance < $best} {
            set best_inst $inst
            set best $distance
          }
        }
        set members [lsearch -all -inline -not -exact $members $best_inst]
        lappend ordered $best_inst
        lassign [dict get $flop_data $best_inst] - x y
      }
    }
  }
  lappend ordered $last
  return $ordered
}

# Move each scan input onto the net of its new predecessor
set moved 0
dict for {index chain} $chains {
  set flops [order_chain [dict get $chain flops] $flop_data $arrival_bin]
  if {[lsort [lmap inst $flops { $inst getName }]] ne [lsort [lmap inst [dict get $chain flops] { $inst getName }]]} {
    error "scan_reorder: chain $index lost or gained a flop in ordering"
  }
  for {set position 1} {$position < [llength $flops]} {incr position} {
    set launch_net [[[lindex $flops [expr {$position - 1}]] findITerm QN] getNet]
    set scan_input [[lindex $flops $position] findITerm SI]
    if {[$scan_input getNet] ne $launch_net} {
      $scan_input disconnect
      $scan_input connect $launch_net
      incr moved
    }
  }
  dict set chains $index flops $flops
}

# Remove the buffers that only fed the old hops
set removed 0
dict for {index chain} $chains {
  foreach buffer [lreverse [dict get $chain buffers]] {
    set output [[$buffer findITerm Y] getNet]
    if {$output ne "NULL" && ![llength [$output getBTerms]] && [llength [$output getITerms]] == 1} {
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output
      incr removed
    }
  }
}
puts "scan_reorder: $moved scan inputs moved, $removed buffers of old hops removed"

# Time the ordered chains and put a latch into each hop that stays under the margin. Later rounds catch
# the hops that legalization and the clock repair moved under it.
estimate_parasitics -placement
set latch_count 0
for {set round 0} {$round < 3} {incr round} {
  set added 0
  dict for {index chain} $chains {
    set flops [dict get $chain flops]
    set slacks [hop_slacks $flops]
    if {$round == 0} {
      dict set chains $index failing_ordered [count_below $slacks $hold_margin]
      dict set chains $index negative_ordered [count_below $slacks 0]
      dict set chains $index latches {}
    }
    set latches [dict get $chains $index latches]
    foreach slack $slacks launch [lrange $flops 0 end-1] capture [lrange $flops 1 end] {
      if {$slack >= $hold_margin || [dict exists $latches [$capture getName]]} {
        continue
      }
      # Clock the latch from the launching flop's leaf, transparent while it is low, so that the
      # capturing flop sees the new bit half a period after the launch
      set name "scan_lockup_${index}_[incr latch_count]"
      set latch [odb::dbInst_create $block $lockup_master $name]
      lassign [$launch getLocation] x y
      $latch setOrient [$launch getOrient]
      $latch setLocation [expr {$x + [[$launch getMaster] getWidth]}] $y
      $latch setPlacementStatus PLACED
      set output [odb::dbNet_create $block "${name}_q"]
      set scan_input [$capture findITerm SI]
      [$latch findITerm D] connect [$scan_input getNet]
      [$latch findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$latch findITerm Q] connect $output
      $scan_input disconnect
      $scan_input connect $output
      dict set latches [$capture getName] $name
      incr added
    }
    dict set chains $index latches $latches
  }
  puts "scan_reorder: round $round, $added lock-up latches added"
  if {!$added} {
    break
  }

  # Legalize the latches, then repair and time the clock nets again
  global_connect
  detailed_placement
  estimate_parasitics -placement
  repair_clock_nets
  estimate_parasitics -placement
}

# Report each chain and write the map in shift order, each latch ahead of the flop that it feeds
set listing {}
dict for {index chain} $chains {
  set flops [dict get $chain flops]
  set latches [dict get $chain latches]
  set slacks {}
  foreach inst [lrange $flops 1 end] {
    set slack [hold_slack "[$inst getName]/SI"]
    if {[dict exists $latches [$inst getName]]} {
      set slack [expr {min($slack, [hold_slack "[dict get $latches [$inst getName]]/D"])}]
    }
    lappend slacks $slack
  }
  set leaves [dict create]
  set changes 0
  set previous ""
  foreach inst $flops {
    set leaf [[$inst findITerm CLK] getNet]
    dict set leaves $leaf 1
    if {$previous ne "" && $leaf ne $previous} {
      incr changes
    }
    set previous $leaf
    if {[dict exists $latches [$inst getName]]} {
      lappend listing "$index [dict get $latches [$inst getName]]"
    }
    lappend listing "$index [$inst getName]"
  }
  set failing_after [count_below $slacks $hold_margin]
  set span [chain_span $flops]
  puts [format "scan_reorder: chain %d (%s), %d flops, %d leaves, %d leaf changes, %.0f um (stitched %.0f), hops under %s ps %d stitched, %d ordered, %d with %d latches, worst %.1f ps" \
    $index [dict get $chain clock] [llength $flops] [dict size $leaves] $changes $span \
    [dict get $chain span_before] $hold_margin \
    [dict get $chain failing_before] [dict get $chain failing_ordered] $failing_after [dict size $latches] \
    [tcl::mathfunc::min {*}$slacks]]
  dict incr totals flops [llength $flops]
  dict set totals span [expr {[dict get $totals span] + $span}]
  dict set totals span_before [expr {[dict get $totals span_before] + [dict get $chain span_before]}]
  dict incr totals before [dict get $chain failing_before]
  dict incr totals ordered [dict get $chain failing_ordered]
  dict incr totals after $failing_after
  dict incr totals latches [dict size $latches]
  dict incr totals negative_before [dict get $chain negative_before]
  dict incr totals negative_ordered [dict get $chain negative_ordered]
  dict incr totals negative_after [count_below $slacks 0]
}
puts [format "scan_reorder: %d chains, %d flops, %.0f um (stitched %.0f), hops under %s ps %d stitched, %d ordered, %d after %d latches; negative %d, %d, %d" \
  [dict size $chains] [dict get $totals flops] [dict get $totals span] [dict get $totals span_before] \
  $hold_margin [dict get $totals before] [dict get $totals ordered] \
  [dict get $totals after] [dict get $totals latches] [dict get $totals negative_before] \
  [dict get $totals negative_ordered] [dict get $totals negative_after]]

set file [open $::env(RESULTS_DIR)/scan_chains.txt w]
puts $file [join $listing "\n"]
close $file
puts "scan_reorder: chain map written to $::env(RESULTS_DIR)/scan_chains.txt"
