# Trial static drop of the top grid

# Load the placed top
read_db $::env(IR_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set out $::env(IR_OUT)
file mkdir $out

# Build the grid again with other M7 straps, and stop
if {[info exists ::env(IR_REGRID)]} {
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
  }
  source flow/top/pdn.tcl
  pdngen
  write_db $::env(IR_REGRID)
  puts "ir_trial: M7 straps $::env(TOP_M7_WIDTH) um every $::env(TOP_M7_PITCH) um, written to $::env(IR_REGRID)"
  exit
}

# Set the kit's sheet and cut resistances, as sign-off reads them
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2} {
  [$tech findLayer $layer] setResistance $ohms
}
set supply 0.7
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0

# Spread the top's own power over its cells by area, and give each partition its estimate
set top_watts [expr {$::env(IR_TOP_MW) / 1000.0}]
set partition_watts [expr {$::env(IR_PARTITION_MW) / 1000.0}]
set cell_area 0.0
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set_pdnsim_inst_power -inst [$inst getName] -power $partition_watts
  } elseif {[$master getType] eq "CORE"} {
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    lappend cells [list $inst $area]
    set cell_area [expr {$cell_area + $area}]
  }
}
foreach entry $cells {
  lassign $entry inst area
  set_pdnsim_inst_power -inst [$inst getName] -power [expr {$top_watts * $area / $cell_area}]
}
puts "ir_trial: [llength $cells] top cells at $::env(IR_TOP_MW) mW, each partition at $::env(IR_PARTITION_MW) mW"

# Feed over the whole M7 pins instead, for the floor that the straps alone leave
if {$::env(IR_POINTS) eq "pins"} {
  foreach name {VDD VSS} {
    analyze_power_grid -net $name -voltage_file $out/$name.voltage.csv -enable_em -em_outfile $out/$name.current.csv
  }
  exit
}

# Read the bump feed points
set points [dict create]
set file [open $::env(IR_POINTS)]
foreach line [split [read $file] "\n"] {
  if {[llength $line] == 4} {
    dict lappend points [lindex $line 0] [lrange $line 1 3]
  }
}
close $file

# Feed each net only at its bump points. The solver feeds a net over all its pins, so the M7 pins
# become plain wires and each point becomes a pin box across its strap, one point step tall.
set half_step [expr {round(2.0 * $dbu)}]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set wire [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $bpin
    }
  }
  set bpin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
  set count 0
  foreach point [dict get $points $name] {
    lassign $point layer x y
    set x [expr {round($x * $dbu)}]
    set y [expr {round($y * $dbu)}]
    set strap ""
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq $layer &&
            [$box xMin] <= $x && $x <= [$box xMax] && [$box yMin] <= $y && $y <= [$box yMax]} {
          set strap $box
        }
      }
    }
    if {$strap eq ""} {
      error "ir_trial: $name point $point lies on no $layer wire"
    }
    odb::dbBox_create $bpin [$tech findLayer $layer] [$strap xMin] [expr {max([$strap yMin], $y - $half_step)}] \
      [$strap xMax] [expr {min([$strap yMax], $y + $half_step)}]
    incr count
  }
  $bpin setPlacementStatus FIRM
  puts "ir_trial: $name fed at $count points"
}

# Solve each net
foreach name {VDD VSS} {
  analyze_power_grid -net $name -voltage_file $out/$name.voltage.csv -enable_em -em_outfile $out/$name.current.csv
}
