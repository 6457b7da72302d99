# Before the top's global routing

source flow/common/global_route.tcl
source flow/top/hold_repair.tcl

# Repair hold by class in the stage's own timing repair
if {![llength [info commands ::repair_timing_helper_stock]]} {
  rename ::repair_timing_helper ::repair_timing_helper_stock
}
proc ::repair_timing_helper {args} {
  if {[llength $args]} {
    ::repair_timing_helper_stock {*}$args
    return
  }
  ::repair_timing_helper_stock -setup
  repair_hold_by_class
}
