# Flat timing case with one slow cell

source constraints/cfe_top.func.sdc

# Slow the cell that drives one partition's trigger output by 5 ns. The path into the top's trigger
# combiner then misses setup by more than 3 ns, far beyond any real path at 1.111 ns.
foreach pin [get_pins -of_objects [get_nets u_partition_3/trig_out]] {
  if {[get_property $pin direction] eq "output" && ![get_property $pin is_hierarchical]} {
    foreach edge [get_timing_edges -to $pin] {
      set_assigned_delay -cell -from [$edge from_pin] -to $pin 5000
    }
    puts "flat_timing: case slow_path, [get_full_name $pin] slowed by 5000 ps"
  }
}
