# Top clock tree, before the tree builder

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Take the partitions' clock pins off core_clk
# The tree builder balances the top registers and clock gates from the east-edge port. The partitions
# get a hand-placed trunk and H-tree afterwards, because the builder would put them on a macro tree of
# their own with a latency unrelated to their insertion delay.
set block [ord::get_db_block]
set root_net [[$block findBTerm core_clk] getNet]
set ::partition_clocks {}
for {set index 0} {$index < 8} {incr index} {
  set inst [$block findInst u_partition_$index]
  if {$inst eq "NULL"} {
    error "cts: no instance u_partition_$index"
  }
  set clock [$inst findITerm core_clk]
  if {[$clock getNet] ne $root_net} {
    error "cts: u_partition_$index/core_clk is not on core_clk"
  }
  $clock disconnect
  lappend ::partition_clocks u_partition_$index
}
puts "cts: [llength $::partition_clocks] partition clock pins taken off [$root_net getName]"
