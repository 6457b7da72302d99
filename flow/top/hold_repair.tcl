# Hold repair by path class

# Repair hold with the scan hops at a margin of their own
# The top's scan hops run flop to flop on one leaf, and after ordering and lock-up latches each has at least
# SCAN_HOP_HOLD_MARGIN_PS of hold slack at the estimate. The 22 ps margin that paths across the partition
# boundary need gave those hops 7,200 of run T9's 10,554 hold buffers, so the hops are repaired to
# TOP_SCAN_HOLD_MARGIN first and then left out of the repair at the full margin.
proc repair_hold_by_class {args} {
  set helper [expr {[llength [info commands ::repair_timing_helper_stock]] ? "::repair_timing_helper_stock" : "::repair_timing_helper"}]
  set scan_pins [get_pins -quiet -hierarchical */SI]
  set latch_pins [get_pins -quiet scan_lockup_*/D]
  if {![llength $scan_pins]} {
    error "repair_hold_by_class: no scan inputs found"
  }
  puts "repair_hold_by_class: [llength $scan_pins] scan inputs and [llength $latch_pins] latch inputs at $::env(TOP_SCAN_HOLD_MARGIN) ps"

  # Repair every endpoint to the scan margin
  set margin $::env(HOLD_SLACK_MARGIN)
  set ::env(HOLD_SLACK_MARGIN) $::env(TOP_SCAN_HOLD_MARGIN)
  $helper -hold {*}$args
  set ::env(HOLD_SLACK_MARGIN) $margin

  # Repair the functional endpoints to the full margin
  set_false_path -hold -to [concat $scan_pins $latch_pins]
  $helper -hold {*}$args
  unset_path_exceptions -hold -to [concat $scan_pins $latch_pins]
}
