# Pin sides

# Find the die edge that a port lies on
proc side {bterm} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  return inside
}

# Check every signal pin of the partition against its edge, and return the count and the misses
proc partition_pin_sides {prefix} {
  set side_errors 0
  set pin_count 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr pin_count
    if {[string match rx_* $name]} {
      set expected north
    } elseif {[string match rb_in* $name]} {
      set expected west
    } elseif {[string match rb_out* $name]} {
      set expected east
    } else {
      set expected south
    }
    if {![llength [$bterm getBPins]]} {
      puts "$prefix: pin $name is not placed"
      incr side_errors
    } elseif {[side $bterm] ne $expected} {
      puts "$prefix: pin $name on the [side $bterm] edge, expected $expected"
      incr side_errors
    }
  }
  return [list $pin_count $side_errors]
}
