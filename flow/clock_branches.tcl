# Clock branches: repeaters on long trunk wires, and for each branch root a
# planned structure down to taps beside its sink groups. The tree builder then
# makes only the local trees below the taps.

proc location_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc sta_pin {iterm} {
  return [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Repeaters in front of one input pin: the first beside the driver, so that
# each far branch has a wire of its own, then one every reach toward the pin
proc repeat_to {iterm from reach} {
  set to [location_of $iterm]
  set length [distance $from $to]
  if {$length <= $reach / 2} {
    return 0
  }
  set count [expr {int(ceil($length / $reach))}]
  for {set k [expr {$count - 1}]} {$k >= 0} {incr k -1} {
    set share [expr {double($k) / $count}]
    set x [expr {[lindex $from 0] + $share * ([lindex $to 0] - [lindex $from 0])}]
    set y [expr {[lindex $from 1] + $share * ([lindex $to 1] - [lindex $from 1])}]
    set buffer [insert_buffer -buffer_cell $::clock_buffer -load_pins [list [sta_pin $iterm]] \
      -location [list $x $y] -buffer_name clock_repeater -net_name clock_repeater]
    set iterm [[$::block findInst [get_name $buffer]] findITerm A]
  }
  return $count
}

# One branch: sinks grouped by tile, small groups joined to the nearest large
# one, a tap at each group's centre, the taps grouped by quadrant around the
# driver with a driver at each quadrant's centre, and a buffer at the root
proc build_branch {root_iterm add_root} {
  set net [$root_iterm getNet]
  set origin [location_of $root_iterm]
  set groups {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set point [location_of $iterm]
    set key [list [expr {int([lindex $point 0] / $::clock_tap_pitch)}] [expr {int([lindex $point 1] / $::clock_tap_pitch)}]]
    dict lappend groups $key [list {*}$point $iterm]
  }

  # Join groups too small for a tap of their own
  set large [dict filter $groups script {key members} {expr {[llength $members] >= $::clock_tap_min_loads}}]
  if {[dict size $large] == 0} {
    set large [dict create all [concat {*}[dict values $groups]]]
  }
  dict for {key members} $groups {
    if {[dict exists $large $key]} {
      continue
    }
    set here [centroid $members]
    set best ""
    set best_distance 1e12
    dict for {other other_members} $large {
      set d [distance $here [centroid $other_members]]
      if {$d < $best_distance} {
        set best $other
        set best_distance $d
      }
    }
    dict set large $best [concat [dict get $large $best] $members]
  }

  # Taps
  set taps {}
  dict for {key members} $large {
    set place [centroid $members]
    set pins [lmap member $members {sta_pin [lindex $member 2]}]
    set tap [insert_buffer -buffer_cell $::clock_buffer -load_pins $pins -location $place \
      -buffer_name clock_tap -net_name clock_tap]
    lappend taps [list {*}$place [$::block findInst [get_name $tap]]]
  }

  # Quadrant drivers for taps beyond the root's reach
  set quadrants {}
  foreach tap $taps {
    if {[distance $origin $tap] <= $::clock_repeater_reach / 2} {
      continue
    }
    set key [list [expr {[lindex $tap 0] >= [lindex $origin 0]}] [expr {[lindex $tap 1] >= [lindex $origin 1]}]]
    dict lappend quadrants $key $tap
  }
  set drivers 0
  set repeaters 0
  dict for {key members} $quadrants {
    if {[llength $members] > 1} {
      set place [centroid $members]
    } else {
      set place [centroid [list $origin [lindex $members 0]]]
    }
    set pins [lmap member $members {get_pins "[[lindex $member 2] getName]/A"}]
    set driver [insert_buffer -buffer_cell $::clock_buffer -load_pins $pins -location $place \
      -buffer_name clock_quadrant -net_name clock_quadrant]
    set driver_inst [$::block findInst [get_name $driver]]
    incr repeaters [repeat_to [$driver_inst findITerm A] $origin $::clock_repeater_reach]
    incr drivers
  }

  # Root buffer beside a gate, so that the gate drives one short wire
  if {$add_root} {
    insert_buffer -buffer_cell $::clock_buffer -net [$net getName] -location $origin \
      -buffer_name clock_branch -net_name clock_branch
  }
  puts [format "branch %s: %d taps, %d quadrant drivers, %d repeaters" \
    [[$root_iterm getInst] getName] [llength $taps] $drivers $repeaters]
  return [lmap tap $taps {[[[lindex $tap 2] findITerm X] getNet] getName}]
}
