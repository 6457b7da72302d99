# Lock-up latch on a functional pin

# Hand one lock-up latch's output to the D pin of a functional flop
source $::env(SCRIPTS_DIR)/load.tcl
read_db $::env(BAD_SOURCE)
set block [ord::get_db_block]
set latch [$block findInst scan_lockup_0_1]
set flop [$block findInst {u_cfg_decoder.ready$_DFF_P_}]
if {$latch eq "NULL" || $flop eq "NULL"} {
  error "bad_lockup: scan_lockup_0_1 or u_cfg_decoder.ready not found"
}
set d [$flop findITerm D]
$d disconnect
$d connect [[$latch findITerm Q] getNet]
puts "bad_lockup: [$latch getName] drives [$flop getName]/D"
write_db $::env(BAD_ODB)
