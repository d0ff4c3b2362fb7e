# Scan stitching by location, one clock domain a chain, sourced by the placement step
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      foreach pin {CLK A} {
        set input [$inst findITerm $pin]
        if {$input ne "NULL" && [$input getNet] ne "NULL"} {
          set next [$input getNet]
          break
        }
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
  return ""
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Scan flops by domain, with the first stages of synchronizers marked
set flops {}
set domain_of {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] < 0} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  set port [expr {$clock eq "NULL" ? "" : [clock_port $clock]}]
  if {![dict exists $scan_chains $port]} {
    error "scan flop [$inst getName] is clocked from '$port', which has no chain"
  }
  dict set domain_of [$inst getName] $port
  lappend flops $inst
}
set first_stages {}
foreach inst $flops {
  set name [$inst getName]
  set data [[$inst findITerm D] getNet]
  set first [regexp -- $sync_first_pattern $name]
  if {$data ne "NULL"} {
    set driver [driver_of $data]
    if {$driver ne ""} {
      set source [[$driver getInst] getName]
      if {[dict exists $domain_of $source] && [dict get $domain_of $source] ne [dict get $domain_of $name]} {
        set first 1
      }
    }
  }
  if {$first} {
    dict set first_stages $name 1
  }
}

# Serpentine order: up the west half of a group, down the east half
proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc serpentine {insts upward} {
  set points {}
  foreach inst $insts {
    lappend points [concat [centre $inst] [list $inst]]
  }
  if {[llength $points] < 2} {
    return $insts
  }
  set xs [lmap p $points {lindex $p 0}]
  set ys [lmap p $points {lindex $p 1}]
  set width [expr {max(1, [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])}]
  set height [expr {max(1, [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys])}]
  set low [tcl::mathfunc::min {*}$ys]
  set west [tcl::mathfunc::min {*}$xs]
  set bands [expr {max(1, round(sqrt([llength $points] * double($height) / $width)))}]
  set band_height [expr {double($height) / $bands + 1}]
  set keyed {}
  foreach p $points {
    set band [expr {int(([lindex $p 1] - $low) / $band_height)}]
    set along [expr {[lindex $p 0] - $west}]
    if {$band % 2} {
      set along [expr {$width - $along}]
    }
    lappend keyed [list [expr {wide($band) * (wide($width) + 1) + $along}] [lindex $p 2]]
  }
  set order [lmap p [lsort -integer -index 0 $keyed] {lindex $p 1}]
  return [expr {$upward ? $order : [lreverse $order]}]
}
proc by_x {insts} {
  set keyed [lmap inst $insts {list [lindex [centre $inst] 0] $inst}]
  return [lmap p [lsort -integer -index 0 $keyed] {lindex $p 1}]
}
proc loop_order {insts} {
  set sorted [by_x $insts]
  set half [expr {[llength $sorted] / 2}]
  return [concat [serpentine [lrange $sorted 0 [expr {$half - 1}]] 1] \
    [serpentine [lrange $sorted $half end] 0]]
}

# Chains: a domain with several chains is cut into strips west to east
set chains {}
dict for {port indices} $scan_chains {
  set members [lsearch -all -inline -exact -index 1 [lmap f $flops {list $f [dict get $domain_of [$f getName]]}] $port]
  set members [lmap m $members {lindex $m 0}]
  set members [by_x $members]
  set count [llength $indices]
  set total [llength $members]
  for {set k 0} {$k < $count} {incr k} {
    set strip [lrange $members [expr {$k * $total / $count}] [expr {($k + 1) * $total / $count - 1}]]
    if {[llength $strip] > $scan_chain_limit} {
      error "chain [lindex $indices $k] on $port would hold [llength $strip] flops, over $scan_chain_limit"
    }
    set order [loop_order $strip]

    # A chain must not end on the first stage of a synchronizer
    set last [expr {[llength $order] - 1}]
    for {set j $last} {$j >= 0} {incr j -1} {
      if {![dict exists $first_stages [[lindex $order $j] getName]]} {
        break
      }
    }
    if {$j < 0} {
      error "chain [lindex $indices $k] holds only synchronizer first stages"
    }
    if {$j != $last} {
      set order [concat [lreplace $order $j $j] [list [lindex $order $j]]]
    }
    dict set chains [lindex $indices $k] $order
  }
}

# Free place on the south edge, two tracks clear of every other pin there
set pin_pitch [[[[ord::get_db] getTech] findLayer $pin_layer_vertical] getPitchX]
set south_pins {}
foreach bterm [$block getBTerms] {
  set box [$bterm getBBox]
  if {[$box yMin] <= [[$block getDieArea] yMin] && ![string match "$scan_in_port*" [$bterm getName]] && ![string match "$scan_out_port*" [$bterm getName]]} {
    lappend south_pins [expr {([$box xMin] + [$box xMax]) / 2}]
  }
}
proc free_south_x {x} {
  set step 0
  while 1 {
    foreach candidate [list [expr {$x + $step * $::pin_pitch}] [expr {$x - $step * $::pin_pitch}]] {
      set clear 1
      foreach other $::south_pins {
        if {abs($candidate - $other) < 2 * $::pin_pitch} {
          set clear 0
          break
        }
      }
      if {$clear} {
        lappend ::south_pins $candidate
        return $candidate
      }
    }
    incr step
  }
}

# Wire the chains, from scan_in through SCD and Q to scan_out
set dead_nets {}
dict for {index order} $chains {
  set in_port [$block findBTerm "$scan_in_port\[$index\]"]
  set out_port [$block findBTerm "$scan_out_port\[$index\]"]
  set previous [$in_port getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "$scan_in_port\[$index\]"]
    $in_port connect $previous
  }
  set position 0
  foreach inst $order {
    set scan_data [$inst findITerm SCD]
    if {[$scan_data getNet] ne "NULL"} {
      $scan_data disconnect
    }
    $scan_data connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_$position"]
      $output connect $previous
    }
    incr position
  }
  # The tie net that held the port low may carry the port's name and other loads
  set old [$out_port getNet]
  if {$old ne "NULL"} {
    $out_port disconnect
    if {[$old getName] eq [$out_port getName]} {
      $old rename "${scan_out_port}_${index}_tie"
    }
    lappend dead_nets $old
  }
  $out_port connect $previous
  puts [format "scan chain %2d: %s, %d flops" $index [dict get $domain_of [[lindex $order 0] getName]] [llength $order]]

  # Scan pins move to the chain's ends on the south edge, unless the pins are frozen
  if {[info exists frozen_pins] && $frozen_pins} {
    continue
  }
  foreach {port inst} [list $in_port [lindex $order 0] $out_port [lindex $order end]] {
    set x [expr {double([free_south_x [lindex [centre $inst] 0]]) / $dbu}]
    place_pin -pin_name [$port getName] -layer $pin_layer_vertical -location [list $x 0] \
      -force_to_die_boundary
  }
}

# Tie cells that only held the scan outputs low
foreach net [lsort -unique $dead_nets] {
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach inst $drivers {
      set busy 0
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
          set busy 1
        }
      }
      if {!$busy} {
        odb::dbInst_destroy $inst
      }
    }
    odb::dbNet_destroy $net
  }
}
