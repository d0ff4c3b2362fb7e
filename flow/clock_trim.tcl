# core_clk skew trim on extracted wires, for the ECO step. Each tap's balance
# cells are taken out or replaced so that its branch arrives with the latest
# branch that has none (with trim_late_only, only for the branches after it).
# The tree step balanced on placement estimates, and
# routed branches came out 0.3 to 0.8 ns later than planned, unevenly (route-19)

set trim_cells {
  sky130_fd_sc_hd__clkbuf_2 0.33
  sky130_fd_sc_hd__clkdlybuf4s15_2 0.51
  sky130_fd_sc_hd__clkdlybuf4s18_2 0.58
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.65
  sky130_fd_sc_hd__clkdlybuf4s50_2 1.05
}
set trim_tolerance 0.06

# Late only: only branches that arrive after the latest branch without balance
# cells are edited, so that no branch comes later and none earlier than it was
set trim_late_only 0
set trim_late_tolerance 0.02

proc trim_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

proc trim_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Register and macro clock pins below a tap, through its leaf inverters
proc trim_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[string match clock_leaf_* [$inst getName]]} {
      lappend sinks {*}[trim_sinks [[trim_output $inst] getNet]]
    } elseif {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
      return {}
    } else {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}

proc trim_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

# The cells, from none to two, whose delays sum nearest to the need; in the late-only
# trim, the largest sum that does not pass the need, since a branch left after the
# latest branch without balance cells sets the insertion, while one left early of
# it only adds to a skew that has room
proc trim_choice {need} {
  set options [list [list {} 0.0]]
  dict for {master delay} $::trim_cells {
    lappend options [list [list $master] $delay]
    dict for {second other} $::trim_cells {
      lappend options [list [list $master $second] [expr {$delay + $other}]]
    }
  }
  set best ""
  foreach option $options {
    set error [expr {abs($need - [lindex $option 1])}]
    if {$::trim_late_only} {
      if {[lindex $option 1] > $need + 0.01} {
        continue
      }
      set error [expr {$need - [lindex $option 1]}]
    }
    if {$best eq "" || $error < $best_error} {
      set best $option
      set best_error $error
    }
  }
  return [lindex $best 0]
}

# Measures every branch and edits those off the target by more than the
# tolerance; returns the new and edited cells
proc trim_clock_branches {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set branches {}
  set measured {}
  foreach inst [$block getInsts] {
    if {![string match clock_tap_* [$inst getName]]} {
      continue
    }
    set pins [trim_sinks [[trim_output $inst] getNet]]
    if {[llength $pins] == 0} {
      continue
    }
    set mean 0.0
    foreach pin $pins {
      set mean [expr {$mean + [trim_arrival $pin]}]
    }
    set mean [expr {$mean / [llength $pins]}]

    # Balance cells ahead of the tap and what they add
    set ahead {}
    set added 0.0
    set input [$inst findITerm A]
    while {1} {
      set driver [trim_driver [$input getNet]]
      if {$driver eq "" || ![string match clock_balance_* [$driver getName]]} {
        break
      }
      set delay [expr {[trim_arrival [get_pins [$driver getName]/X]] - [trim_arrival [get_pins [$driver getName]/A]]}]
      dict lappend measured [[$driver getMaster] getName] $delay
      lappend ahead $driver
      set added [expr {$added + $delay}]
      set input [$driver findITerm A]
    }
    lappend branches [list $inst $ahead $mean $added]
  }

  # What each delay cell adds here, from the cells in place
  dict for {master delays} $measured {
    dict set ::trim_cells $master [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }

  set hand [lmap branch $branches {[lindex $branch 0] getName}]
  foreach branch $branches {
    lappend hand {*}[lmap cell [lindex $branch 1] {$cell getName}]
  }
  unset_dont_touch [get_cells $hand]

  set target [tcl::mathfunc::max {*}[lmap branch $branches {expr {[lindex $branch 2] - [lindex $branch 3]}}]]
  set early [tcl::mathfunc::min {*}[lmap branch $branches {lindex $branch 2}]]
  set late [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 2}]]
  set touched {}
  set edited 0
  foreach branch $branches {
    lassign $branch tap ahead mean added
    set need [expr {$target - ($mean - $added)}]
    set tolerance [expr {$::trim_late_only ? $::trim_late_tolerance : $::trim_tolerance}]
    if {abs($target - $mean) <= $tolerance || ($::trim_late_only && $mean <= $target)} {
      continue
    }
    # The cells in place may run slower or faster than their kind on average,
    # from their load and input slew: the need is scaled by that ratio
    set table 0.0
    foreach cell $ahead {
      set table [expr {$table + [dict get $::trim_cells [[$cell getMaster] getName]]}]
    }
    if {$table > 0.0 && $added > 0.0} {
      set need [expr {$need * $table / $added}]
    }
    set choice [trim_choice $need]
    if {$choice eq [lmap cell $ahead {[$cell getMaster] getName}]} {
      continue
    }

    # The old cells out, the new ones in beside the tap, the driver's net routed again
    set input [$tap findITerm A]
    foreach cell $ahead {
      set input_net [[$cell findITerm A] getNet]
      set output_net [[trim_output $cell] getNet]
      foreach iterm [$output_net getITerms] {
        if {![$iterm isOutputSignal]} {
          $iterm disconnect
          $iterm connect $input_net
        }
      }
      odb::dbInst_destroy $cell
      odb::dbNet_destroy $output_net
    }
    set net [$input getNet]
    lassign [$tap getLocation] x y
    foreach master $choice {
      set index [incr ::trim_count]
      set cell [odb::dbInst_create $block [$db findMaster $master] clock_balance_trim_$index]
      $cell setLocation $x $y
      $cell setPlacementStatus PLACED
      set cell_net [odb::dbNet_create $block clock_balance_trim_net_$index]
      $cell_net setSigType CLOCK
      $input disconnect
      $input connect $cell_net
      [trim_output $cell] connect $cell_net
      [$cell findITerm A] connect $net
      lappend touched $cell
      set input [$cell findITerm A]
    }
    set driver [trim_driver $net]
    if {$driver ne ""} {
      lappend touched $driver
    }
    lappend touched $tap
    incr edited
  }
  set_dont_touch [get_cells [concat [lmap branch $branches {[lindex $branch 0] getName}] \
    [lmap cell $touched {expr {[string match clock_balance_* [$cell getName]] ? [$cell getName] : [continue]}}]]]
  set ::trim_edited $edited
  puts [format "clock trim: %d branches %.3f to %.3f ns, target %.3f ns, %d edited" \
    [llength $branches] $early $late $target $edited]
  return [lsort -unique $touched]
}
set trim_count 0
