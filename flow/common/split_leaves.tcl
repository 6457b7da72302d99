# Split long clock leaves
# A leaf of the register tree whose sinks span more than a given half-perimeter is cut in two along its
# longer side until every part fits. Each part but the first gets a copy of the leaf's buffer at its
# centre, driven by the same net, and the leaf's own buffer moves to the centre of the first part, so
# every part stays at the leaf's level of the tree. Run it after the tree is built and before timing
# repair; detailed placement legalizes the moved and added buffers.

# Centre of a sink's instance, in database units
proc leaf_sink_point {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Width and height of a list of sinks {iterm x y}
proc leaf_sink_span {sinks} {
  set xs [lsort -integer [lmap sink $sinks { lindex $sink 1 }]]
  set ys [lsort -integer [lmap sink $sinks { lindex $sink 2 }]]
  return [list [expr {[lindex $xs end] - [lindex $xs 0]}] [expr {[lindex $ys end] - [lindex $ys 0]}]]
}

# Cut a list of sinks in halves along the longer side until each part spans at most span_max
proc leaf_split_sinks {sinks span_max} {
  lassign [leaf_sink_span $sinks] width height
  if {[llength $sinks] < 2 || $width + $height <= $span_max} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [leaf_split_sinks [lrange $sorted 0 [expr {$half - 1}]] $span_max] \
    [leaf_split_sinks [lrange $sorted $half end] $span_max]]
}

# A load that drives nothing, such as the tree builder's clkload inverters
# These balance a leaf's load and stay on the leaf's first part. Counting them as foreign loads left every leaf
# that carries one unsplit in run R9b, clknet_leaf_468 among them.
proc leaf_dummy_load {inst} {
  if {![regexp {^(INV|BUF|CLKBUF)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] > 1} {
      return 0
    }
  }
  return 1
}

# A buffer on a leaf that carries the clock on to a net of its own, such as the repeaters that the tree
# builder's repair_clock_nets chains from a leaf
proc leaf_repeater {inst} {
  return [expr {[regexp {^(BUF|CLKBUF)} [[$inst getMaster] getName]] && ![leaf_dummy_load $inst]}]
}

# The sinks {iterm x y} of a leaf: a net driven by a buffer whose loads are all register or clock-gate clock
# pins, or any loads when any is 1 (an SRAM or an inverter on a leaf). Returns an empty list for any other
# net.
proc leaf_sinks {net {any 0} {repeaters 0}} {
  set driver "NULL"
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[leaf_dummy_load [$iterm getInst]] || ($repeaters && [leaf_repeater [$iterm getInst]])} {
      continue
    }
    if {![string match *DF* [$master getName]] && ![string match ICG* [$master getName]] && !$any} {
      return {}
    }
    lappend sinks [list $iterm {*}[leaf_sink_point $iterm]]
  }
  if {$driver eq "NULL" || [llength [$net getBTerms]] || \
      ![regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
    return {}
  }
  return $sinks
}

# Split one leaf into parts of at most span_max database units. Returns the nets of the added buffers.
proc split_leaf {net span_max {any 0} {repeaters 0}} {
  set block [ord::get_db_block]
  set sinks [leaf_sinks $net $any $repeaters]
  if {[llength $sinks] < 2} {
    return {}
  }
  set parts [leaf_split_sinks $sinks $span_max]
  if {[llength $parts] < 2} {
    return {}
  }
  set buffer "NULL"
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set buffer [$iterm getInst]
    }
  }
  set input [[$buffer findITerm A] getNet]
  set outputs {}
  set part_index 0

  # Leave a leaf's repeaters on its own buffer, in place, and give every part a copy
  if {$repeaters} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [leaf_repeater [$iterm getInst]]} {
        set part_index 1
      }
    }
  }
  foreach part $parts {
    set xs [lmap sink $part { lindex $sink 1 }]
    set ys [lmap sink $part { lindex $sink 2 }]
    set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
    set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
    if {$part_index == 0} {
      $buffer setLocation $x $y
    } else {
      set name "[$buffer getName]_part$part_index"
      set copy [odb::dbInst_create $block [$buffer getMaster] $name]
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      [$copy findITerm A] connect $input
      set output [odb::dbNet_create $block "[$net getName]_part$part_index"]
      $output setSigType CLOCK
      [$copy findITerm Y] connect $output
      foreach sink $part {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $output
      }
      lappend outputs $output
    }
    incr part_index
  }
  return $outputs
}

# Split every leaf whose sinks span more than span_um. Returns the counts of leaves split and of buffers
# added.
proc split_leaves {span_um {repeaters 0}} {
  set block [ord::get_db_block]
  set span_max [expr {round($span_um * [$block getDbUnitsPerMicron])}]
  set leaves_split 0
  set leaf_copies 0
  foreach net [$block getNets] {
    set added [split_leaf $net $span_max 0 $repeaters]
    if {[llength $added]} {
      incr leaves_split
      incr leaf_copies [llength $added]
    }
  }
  puts "split_leaves: $leaves_split leaves longer than $span_um um split, $leaf_copies leaf buffers added"
  return [list $leaves_split $leaf_copies]
}
