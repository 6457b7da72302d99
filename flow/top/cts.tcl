# Top clock tree

# core_clk runs from its east-edge port along the spine to the centre, then splits in an H-tree of equal
# branches to one tap per column. Each tap drives the core_clk pins of the column's two partitions and a
# buffer for the top registers nearest it, whose trees clock_tree_synthesis builds below. The receive
# clocks stay plain wires from their ports to their partitions.
global block dbu buffer_master segment_max
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set buffer_master [[ord::get_db] findMaster $::env(TOP_CLOCK_BUFFER)]
if {$buffer_master eq "NULL"} {
  error "cts: no master $::env(TOP_CLOCK_BUFFER)"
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

# Find the clock port and its net
set port [$block findBTerm core_clk]
set root_net [$port getNet]
set port_box [[lindex [$port getBPins] 0] getBBox]
set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]

# Find the partitions' clock pins and the spine between the rows
set columns {}
set spine_ly 0
set spine_uy 0
for {set column 0} {$column < 4} {incr column} {
  set pins {}
  foreach index [list $column [expr {$column + 4}]] {
    set inst [$block findInst u_partition_$index]
    set clock [$inst findITerm core_clk]
    if {[$clock getNet] ne $root_net} {
      error "cts: u_partition_$index/core_clk is not on core_clk"
    }
    lappend pins $clock
    lassign [$clock getAvgXY] found pin_x pin_y
    if {$index < 4} {
      set spine_uy [$inst getBBox]
      set spine_uy [$spine_uy yMin]
    } else {
      set spine_ly [[$inst getBBox] yMax]
    }
  }
  lappend columns [list $pin_x $pins]
}
set spine_y [expr {($spine_ly + $spine_uy) / 2}]
puts [format "cts: spine from %.2f to %.2f um, tree along y %.2f um" \
  [expr {double($spine_ly) / $dbu}] [expr {double($spine_uy) / $dbu}] [expr {double($spine_y) / $dbu}]]

# Take every sink off the port net
set top_sinks {}
foreach iterm [$root_net getITerms] {
  set inst [$iterm getInst]
  $iterm disconnect
  if {![[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    lappend top_sinks [list $iterm $x]
  }
}

# Run the trunk from the port to the centre of the H-tree
set column_x [lmap column $columns { lindex $column 0 }]
set west_x [expr {([lindex $column_x 0] + [lindex $column_x 1]) / 2}]
set east_x [expr {([lindex $column_x 2] + [lindex $column_x 3]) / 2}]
set centre_x [expr {($west_x + $east_x) / 2}]
set centre_net [tree_run clk_trunk $root_net $port_x $centre_x $spine_y]

# Split at the centre into two halves and each half into two columns, all branches of one length
set taps {}
foreach {half half_x first} [list west $west_x 0 east $east_x 2] {
  set half_net [tree_run clk_$half $centre_net $centre_x $half_x $spine_y]
  for {set column $first} {$column < $first + 2} {incr column} {
    lappend taps $column [tree_run clk_column_$column $half_net $half_x [lindex $column_x $column] $spine_y]
  }
}

# Drive both partitions of each column from its tap, and the column's top registers through one buffer
set register_nets {}
dict for {column tap} $taps {
  foreach pin [lindex $columns $column 1] {
    $pin connect $tap
  }
  lappend register_nets [tree_buffer clk_registers_$column $tap [lindex $column_x $column] $spine_y]
}

# Hang each top sink on the register net of the nearest column
set counts {0 0 0 0}
foreach sink $top_sinks {
  lassign $sink iterm x
  set nearest 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $column_x $column]) < abs($x - [lindex $column_x $nearest])} {
      set nearest $column
    }
  }
  $iterm connect [lindex $register_nets $nearest]
  lset counts $nearest [expr {[lindex $counts $nearest] + 1}]
}
puts "cts: top sinks per column $counts"

# Collect the gated clock nets below the register nets
set gated_nets {}
foreach net $register_nets {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      set gated [[$inst findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend gated_nets $gated
      }
    }
  }
}
puts "cts: [llength $register_nets] register nets and [llength $gated_nets] gated nets left to the tree builder"

# Build trees only below the register nets and the clock gates, so the trunk and H-tree stay as placed.
# The names go in braces as they are, since the tree builder splits them on spaces and the gated nets'
# names hold escaped brackets.
set clock_nets [join [lmap net [concat $register_nets $gated_nets] { $net getName }] " "]
set ::env(CTS_ARGS) "-sink_clustering_enable -repair_clock_nets -clk_nets {$clock_nets}"
