# Pin placement by query, shared by both floorplans

# Bus bits in index order, scalars in the order given
proc pin_list {patterns} {
  set names {}
  foreach pattern $patterns {
    set group {}
    foreach port [get_ports -quiet $pattern] {
      set name [get_full_name $port]
      set index [expr {[regexp {\[(\d+)\]$} $name -> bit] ? $bit : -1}]
      lappend group [list $index $name]
    }
    foreach entry [lsort -integer -index 0 $group] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

# Spread pins evenly over a span of one edge (N, S, E or W). A pin is as wide
# as its layer's minimum width and eight times as long.
proc spread_pins {names side from to} {
  global die_width die_height pin_h pin_v
  set count [llength $names]
  if {!$count} {
    return
  }
  set layer [expr {$side in {N S} ? $pin_v : $pin_h}]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set width [expr {[$tech_layer getWidth] / double([[[ord::get_db] getTech] getDbUnitsPerMicron])}]
  set length [expr {8 * $width}]
  set step [expr {($to - $from) / double($count)}]
  set position [expr {$from + $step / 2}]
  foreach name $names {
    set size [expr {$side in {N S} ? [list $width $length] : [list $length $width]}]
    switch $side {
      N { set location [list $position $die_height] }
      S { set location [list $position 0] }
      E { set location [list $die_width $position] }
      W { set location [list 0 $position] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

proc check_pins_placed {} {
  set unplaced 0
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
      puts "pin [$bterm getName] has no place"
      incr unplaced
    }
  }
  if {$unplaced} {
    mrt_fail "$unplaced pins without a place"
  }
}
