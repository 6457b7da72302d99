# Scan flop swap

# scan_replace does not work on ASAP7, so each DFFHQN is rebuilt as the SDFH of the same drive and Vt.
# SDFH has only QN, like DFFHQN, so the function is kept and the chains invert. Flops with an asynchronous
# clear (the synchronizers) have no scan twin and stay out of the chains.
set block [ord::get_db_block]
set db [ord::get_db]

# Find or make the scan enable net
set scan_en [$block findBTerm scan_en]
if {$scan_en eq "NULL"} {
  error "scan_swap: no scan_en port"
}
set scan_en_net [$scan_en getNet]
if {$scan_en_net eq "NULL"} {
  set scan_en_net [odb::dbNet_create $block scan_en]
  $scan_en connect $scan_en_net
}

# Pick the flops
set flops {}
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match DFFHQx4* $master] || [string match DFFL* $master]} {
    error "scan_swap: [$inst getName] is a $master, which has no scan twin here"
  }
  if {[regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master -> drive vt]} {
    lappend flops [list $inst SDFH${drive}_ASAP7_75t_${vt}]
  } elseif {[string match DFFASRHQN* $master]} {
    incr kept
  }
}
if {![llength $flops]} {
  error "scan_swap: no flop to swap"
}

# Rebuild each flop as a scan flop, keeping its name and nets
foreach entry $flops {
  lassign $entry inst scan_master_name
  set scan_master [$db findMaster $scan_master_name]
  if {$scan_master eq "NULL"} {
    error "scan_swap: no master $scan_master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_en_net
}

puts "scan_swap: [llength $flops] flops swapped to SDFH, $kept flops with asynchronous clear kept"

# Read the constraints again, since exceptions that named the old flops lost them
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc

# Free scan_en for the rest of the flow, so that the shift paths through SI are timed and get hold
# repair. It is static in both modes, so it is not timed itself.
unset_case_analysis [get_ports scan_en]
set_false_path -from [get_ports scan_en]
