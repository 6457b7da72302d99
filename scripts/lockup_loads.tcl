# Lock-up latch loads

# CHECK_ODB names the database. Every lock-up latch must reach only scan inputs of scan flops, other
# lock-up latches or scan_out ports, through buffers and inverters, so that with scan_en low no latch
# reaches the function.
source $::env(SCRIPTS_DIR)/load.tcl
if {![file exists $::env(CHECK_ODB)]} {
  puts "lockup_loads: FAIL no database $::env(CHECK_ODB)"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set latches 0
set sinks 0
set failures 0

# Collect the sinks of a net through buffers and inverters
proc net_sinks {net depth} {
  set found {}
  if {$depth > 16} {
    return [list "depth"]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found "port [$bterm getName]"
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[net_sinks [$out getNet] [expr {$depth + 1}]]
        }
      }
    } else {
      lappend found "pin [$inst getName]/[[$iterm getMTerm] getName] $master"
    }
  }
  return $found
}

# Check every latch's loads
foreach inst [$block getInsts] {
  if {![string match DLL* [[$inst getMaster] getName]]} {
    continue
  }
  incr latches
  set net [[$inst findITerm Q] getNet]
  if {$net eq "NULL"} {
    puts "lockup_loads: FAIL [$inst getName] drives nothing"
    incr failures
    continue
  }
  foreach sink [net_sinks $net 0] {
    incr sinks
    if {[regexp {^port scan_out\[} $sink] || [regexp {^pin \S+/SI SDF} $sink] || [regexp {^pin \S+/D DLL} $sink]} {
      continue
    }
    puts "lockup_loads: FAIL [$inst getName] reaches $sink"
    incr failures
  }
}

# Verdict
if {$latches == 0} {
  puts "lockup_loads: FAIL no lock-up latch in $::env(CHECK_ODB)"
  exit 1
}
puts "lockup_loads: $latches lock-up latches, $sinks sinks"
if {$failures} {
  puts "lockup_loads: $failures failures"
  exit 1
}
puts "lockup_loads: pass"
