# Before the clock tree

# Estimate clock wires on M5, where the tree is routed
set_wire_rc -clock -layer M5

# Take the SRAM clock pins off the tree
# The tree builder would give the SRAMs a macro tree of their own, clocked well before the registers, so
# they are hung on the register tree's leaves once it is built.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set clock [$inst findITerm clk]
  set net [$clock getNet]
  if {$net eq "NULL"} {
    error "cts: [$inst getName] has no clock net"
  }
  lappend ::sram_clocks [list [$inst getName] [$net getName]]
  $clock disconnect
  puts "cts: [$inst getName]/clk taken off [$net getName]"
}
