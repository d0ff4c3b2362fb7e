# Clock insertion, skew, edge, stages, regional gate arrivals and clock slew of the final layout, one corner and mode
source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $threads

set corner $::env(CORNER)
set mode $::env(MODE)
read_db $::env(IN)
read_liberty $::env(LIBERTY)
read_liberty $view_dir/$jitter_macro.lib
read_liberty $view_dir/$assembly_macro.lib
set ::clock_tree_built 1
read_sdc $::env(ODUSAR_SDC)

# Figures are the tree's own delays, so the OCV derates of the constraints are taken off
unset_timing_derate
set_propagated_clock [all_clocks]

# Parasitics: the corner's SPEF, else the router's own extraction
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set source "SPEF [file tail $::env(SPEF)]"
} else {
  source [file dirname [info script]]/../flow/extraction.tcl
  extract_routed $::env(EXTRACT_RULES)
  set spef [file rootname $::env(REPORT)].spef
  write_spef $spef
  read_spef $spef
  set source "the router's extraction with [file tail $::env(EXTRACT_RULES)]"
}

set block [ord::get_db_block]
set report [open $::env(REPORT) w]
set figures [open $::env(FIGURES) w]
set failures {}
set sink_of {}
set clock_of {}
proc say {text} {
  puts $text
  puts $::report $text
}
proc figure {name value} {
  puts $::figures "$name\t$value"
}
proc fail {text} {
  lappend ::failures $text
  figure failure $text
}
say "Clock tree of [$block getName], mode $mode at $corner: propagated clocks, no derate, $source"
figure source $source

# Sinks of a clock: the clock pins of its registers and SRAMs
proc sinks {clock} {
  return [all_registers -clock [get_clocks $clock] -clock_pins]
}
proc arrivals {pins} {
  return [lmap pin $pins {get_property $pin arrival_max_rise}]
}
proc bare {name} {
  return [string map {\\ {}} $name]
}

# Insertion and skew per domain
say ""
say [format "%-11s %6s %8s %8s %8s %8s %9s %8s" clock sinks min max mean skew "max limit" "skew limit"]
foreach {clock insertion_limit} $::env(INSERTION_LIMITS) {
  set pins [sinks $clock]
  foreach pin $pins {
    set name [bare [get_full_name $pin]]
    dict set ::sink_of $name $pin
    dict set ::clock_of $name $clock
  }
  if {[llength $pins] == 0} {
    fail "$clock reaches no register"
    continue
  }
  set values [arrivals $pins]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathfunc::double [::tcl::mathop::+ {*}$values]] / [llength $values]}]
  set skew [expr {$high - $low}]
  set shown [expr {$insertion_limit eq "-" ? "-" : [format %.2f $insertion_limit]}]
  say [format "%-11s %6d %8.3f %8.3f %8.3f %8.3f %9s %8.2f" $clock [llength $pins] $low $high $mean $skew \
    $shown $::env(SKEW_LIMIT)]
  figure insertion.$clock [format %.3f $high]
  figure skew.$clock [format %.3f $skew]
  if {$insertion_limit ne "-" && $high > $insertion_limit} {
    fail [format "%s insertion %.3f ns over %g ns" $clock $high $insertion_limit]
  }
  if {$skew > $::env(SKEW_LIMIT)} {
    fail [format "%s skew %.3f ns over %g ns" $clock $skew $::env(SKEW_LIMIT)]
  }
}

# Sense of a cell from one input, by the Liberty function of its outputs: pass,
# invert, gate (a clock gate's CLK), enable (its other pins) or none
proc clock_sense {inst iterm} {
  set master [[$inst getMaster] getName]
  set input [[$iterm getMTerm] getName]
  if {[dict exists $::senses $master/$input]} {
    return [dict get $::senses $master/$input]
  }
  set port [get_property [get_pins [$inst getName]/$input] liberty_port]
  set cell [get_property $port lib_cell]
  if {[get_property $cell is_clock_gate]} {
    set sense [expr {[get_property $port is_clock] ? "gate" : "enable"}]
  } else {
    set sense none
  }
  set kept {}
  set functions {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal]} {
      continue
    }
    set name [[$output getMTerm] getName]
    set output_port [get_property [get_pins [$inst getName]/$name] liberty_port]
    set function [string map {( {} ) {} " " {}} [get_property $output_port function]]
    lappend functions "$name = $function"
    if {$sense eq "gate"} {
      lappend kept $name
    } elseif {$function eq $input} {
      set sense pass
      lappend kept $name
    } elseif {$function eq "!$input"} {
      set sense invert
      lappend kept $name
    }
  }
  set result [list $sense $kept]
  if {$sense eq "none"} {
    set result [list none [join $functions ", "]]
  }
  dict set ::senses $master/$input $result
  return $result
}
proc clock_carried {inst clock} {
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      set pin [get_pins [$inst getName]/[[$output getMTerm] getName]]
      if {$clock in [lmap carried [get_property $pin clocks] {get_name $carried}]} {
        return 1
      }
    }
  }
  return 0
}
proc listed {names} {
  set shown [lrange $names 0 4]
  if {[llength $names] > 5} {
    lappend shown "..."
  }
  return [join $shown ", "]
}

# Clock edge at sinks and gates. Every gate's CLK pin and every sink must be an even
# count of inversions from the port, because the gate's latch is open while CLK is low.
set senses {}
set net_sense {}
set net_from {}
set net_marks {}
set sink_sense {}
say ""
say [format "%-11s %10s %10s %8s %10s %10s %10s" clock "even sinks" "odd sinks" missed "even gates" "odd gates" \
  "other pins"]
foreach {clock insertion_limit} $::env(INSERTION_LIMITS) {
  set port [$block findBTerm $clock]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "$clock edge walk has no port net to start from"
    continue
  }
  set start [$port getNet]
  dict set net_sense $start 0
  dict set net_from $start {}
  dict set net_marks $start {}
  set todo [list $start]
  set sinks_even 0
  set gates_even 0
  set inverted_sinks {}
  set inverted_gates {}
  set other 0
  while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    set sense [dict get $net_sense $net]
    set marks [dict get $net_marks $net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *__diode_* $master]} {
        continue
      }
      set pin_name [bare [$inst getName]/[[$iterm getMTerm] getName]]
      if {[dict exists $::clock_of $pin_name] && [dict get $::clock_of $pin_name] eq $clock} {
        dict set sink_sense $pin_name [list $sense $net]
        if {$sense} {
          lappend inverted_sinks $pin_name
        } else {
          incr sinks_even
        }
        continue
      }
      lassign [clock_sense $inst $iterm] kind outputs
      set cell_name [bare [$inst getName]]
      switch $kind {
        none {
          if {[clock_carried $inst $clock]} {
            fail "$clock passes $cell_name ($master), which is no buffer, inverter or clock gate: $outputs"
          } else {
            incr other
          }
          continue
        }
        enable {
          fail "$clock reaches the enable pin $pin_name of a clock gate"
          continue
        }
        gate {
          if {$sense} {
            lappend inverted_gates $pin_name
          } else {
            incr gates_even
          }
        }
      }
      set output_sense [expr {$kind eq "invert" ? !$sense : $sense}]

      # Stage marks for the table below: the root, the gate or the root that stands in
      # for one, and the last tap under it
      set cell_marks $marks
      set output_pin [$inst getName]/[lindex $outputs 0]
      set gate_like [expr {$kind eq "gate" || [string match clock_free_root* $cell_name] ||
        [string match clock_local_root* $cell_name]}]
      if {![dict exists $cell_marks gate]} {
        if {$gate_like} {
          dict set cell_marks gate [list [$inst getName]/[[$iterm getMTerm] getName] $sense $output_pin $output_sense]
        } elseif {[string match clock_root* $cell_name] && ![dict exists $cell_marks root]} {
          dict set cell_marks root [list $output_pin $output_sense]
        }
      } elseif {[string match clock_tap* $cell_name]} {
        dict set cell_marks tap [list $output_pin $output_sense]
      }

      foreach output $outputs {
        set next [[$inst findITerm $output] getNet]
        if {$next eq "NULL"} {
          continue
        }
        if {[dict exists $net_sense $next]} {
          if {[dict get $net_sense $next] != $output_sense} {
            fail "$clock reaches net [bare [$next getName]] both true and inverted"
          }
          continue
        }
        dict set net_sense $next $output_sense
        dict set net_from $next $iterm
        dict set net_marks $next $cell_marks
        lappend todo $next
      }
    }
  }

  set missed {}
  set total 0
  dict for {pin_name pin_clock} $::clock_of {
    if {$pin_clock eq $clock} {
      incr total
      if {![dict exists $sink_sense $pin_name]} {
        lappend missed $pin_name
      }
    }
  }
  set reached [expr {$sinks_even + [llength $inverted_sinks]}]
  set gates [expr {$gates_even + [llength $inverted_gates]}]
  say [format "%-11s %10d %10d %8d %10d %10d %10d" $clock $sinks_even [llength $inverted_sinks] [llength $missed] \
    $gates_even [llength $inverted_gates] $other]
  figure inverted.$clock [expr {[llength $inverted_sinks] + [llength $inverted_gates]}]
  figure missed.$clock [llength $missed]
  if {[llength $inverted_sinks] + [llength $inverted_gates] > 0} {
    fail [format "%s arrives inverted at %d of %d sinks and %d of %d gate CLK pins: %s" $clock \
      [llength $inverted_sinks] $reached [llength $inverted_gates] $gates \
      [listed [concat [lsort -dictionary $inverted_gates] [lsort -dictionary $inverted_sinks]]]]
  }
  if {[llength $missed] > 0} {
    fail [format "%s edge walk from its port misses %d of %d sinks: %s" $clock [llength $missed] $total \
      [listed [lsort -dictionary $missed]]]
  }
}

# Cells that carry a clock on to the next net: buffers, inverters and clock gates
proc passes_clock {master} {
  return [regexp {__(clk)?(buf|inv|dlybuf\w*)_\d+$|__sdlclkp_\d+$} $master]
}

# Input pins below a net, through the buffers and inverters of its branch (or, with
# gates set, through the clock gates too), as {sinks} {inputs of the cells passed}.
# The database escapes the brackets in names and the timer does not, so sinks are named bare.
proc branch_pins {net {gates 0}} {
  set found {}
  set passed {}
  set todo [list $net]
  while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match *__diode_* $master]} {
        continue
      }
      set gate [string match *__sdlclkp_* $master]
      if {[passes_clock $master] && (!$gate || $gates)} {
        lappend passed $iterm
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [$output getNet]
          }
        }
      } else {
        lappend found [bare [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return [list $found $passed]
}

# Trunk: the regional gates of core_clk, and the local gates below their own branch
set gate_arrivals {}
set gated {}
set local_rows {}
set local_sinks {}
say ""
say [format "%-48s %9s %6s %9s %9s %6s" "regional gate" "CLK (ns)" sinks "sink min" "sink max" other]
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
  set registers {}
  set other 0
  foreach name [lindex [branch_pins [[$inst findITerm GCLK] getNet]] 0] {
    if {[dict exists $::sink_of $name]} {
      lappend registers [dict get $::sink_of $name]
      dict set gated $name 1
    } else {
      incr other
    }
  }
  set below [arrivals $registers]
  if {[llength $below] == 0} {
    set below {0 0}
  }
  set row [format "%-48s %9.3f %6d %9.3f %9.3f %6d" [bare [$inst getName]] $arrival [llength $registers] \
    [tcl::mathfunc::min {*}$below] [tcl::mathfunc::max {*}$below] $other]

  # Only the gates of clock_control are regional. The others, such as the tx
  # FIFO's word gates, hang on a branch of their own and join no trunk spread.
  if {[string match u_clock_control.* [$inst getName]]} {
    lappend gate_arrivals $arrival
    say $row
  } else {
    lappend local_rows $row
    lappend local_sinks {*}$below
  }
}
set free {}
dict for {name pin} $::sink_of {
  if {![dict exists $gated $name] && [dict get $::clock_of $name] eq "core_clk"} {
    lappend free $pin
  }
}
set below [arrivals $free]
if {[llength $below] > 0} {
  say [format "%-48s %9s %6d %9.3f %9.3f" "ungated (clk_free)" - [llength $free] [tcl::mathfunc::min {*}$below] \
    [tcl::mathfunc::max {*}$below]]
}
if {[llength $gate_arrivals] == 0} {
  fail "no regional gate found"
} else {
  set first [tcl::mathfunc::min {*}$gate_arrivals]
  set last [tcl::mathfunc::max {*}$gate_arrivals]
  set spread [expr {$last - $first}]
  say [format "spread of %d regional gate arrivals: %.3f ns, %.3f to %.3f ns (limit %g ns)" \
    [llength $gate_arrivals] $spread $first $last $::env(TRUNK_LIMIT)]
  figure gates [llength $gate_arrivals]
  figure spread [format %.3f $spread]
  if {$spread > $::env(TRUNK_LIMIT)} {
    fail [format "regional gate arrivals spread %.3f ns over %g ns" $spread $::env(TRUNK_LIMIT)]
  }
}

# Local gates: each word gate's branch, below the branch that feeds them all
if {[llength $local_rows] > 0} {
  say ""
  say [format "%-48s %9s %6s %9s %9s %6s" "local gate" "CLK (ns)" sinks "sink min" "sink max" other]
  foreach row [lsort -dictionary $local_rows] {
    say $row
  }
  set low [tcl::mathfunc::min {*}$local_sinks]
  set high [tcl::mathfunc::max {*}$local_sinks]
  say [format "%d local gates: sinks %.3f to %.3f ns, %.3f ns" [llength $local_rows] $low $high [expr {$high - $low}]]
  figure local_gates [llength $local_rows]
  figure local_spread [format %.3f [expr {$high - $low}]]
}

# Stages of core_clk. Each sink's chain is split at the root's output, the gate's CLK
# pin, the gate's output and the last tap's output. Arrivals are for the port's rising
# edge, which is a fall wherever the count of inversions is odd. A part whose end is
# not on the chain shows "-", and the next part then counts from the end before it.
proc edge_arrival {pin_name sense} {
  set key $pin_name/$sense
  if {![dict exists $::edge_arrivals $key]} {
    if {[dict exists $::sink_of $pin_name]} {
      set pin [dict get $::sink_of $pin_name]
    } else {
      set pin [get_pins $pin_name]
    }
    dict set ::edge_arrivals $key [get_property $pin [expr {$sense ? "arrival_max_fall" : "arrival_max_rise"}]]
  }
  return [dict get $::edge_arrivals $key]
}
set edge_arrivals {}
set parts {root "pin to root" gate_clk "root to gate CLK" gate "gate" tap "gate to tap" sink "tap to sink"}
set port_arrival [get_property [get_ports core_clk] arrival_max_rise]
set staged 0
set latest {{} {} {- - - - -}}
set latest_arrival -1e9
dict for {pin_name entry} $sink_sense {
  if {[dict get $::clock_of $pin_name] ne "core_clk"} {
    continue
  }
  lassign $entry sense net
  set marks [dict get $net_marks $net]
  set ends {}
  if {[dict exists $marks root]} {
    dict set ends root [dict get $marks root]
  }
  if {[dict exists $marks gate]} {
    lassign [dict get $marks gate] gate_input input_sense gate_output output_sense
    dict set ends gate_clk [list $gate_input $input_sense]
    dict set ends gate [list $gate_output $output_sense]
  }
  if {[dict exists $marks tap]} {
    dict set ends tap [dict get $marks tap]
  }
  dict set ends sink [list $pin_name $sense]
  set previous $port_arrival
  set delays {}
  foreach {part label} $parts {
    if {![dict exists $ends $part]} {
      lappend delays -
      continue
    }
    set arrival [edge_arrival {*}[dict get $ends $part]]
    set own [expr {$arrival - $previous}]
    set previous $arrival
    lappend delays $own
    if {![info exists part_count($part)]} {
      set part_count($part) 0
      set end_range($part) [list $arrival $arrival]
      set own_range($part) [list $own $own]
    }
    incr part_count($part)
    lassign $end_range($part) low high
    set end_range($part) [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
    lassign $own_range($part) low high
    set own_range($part) [list [expr {min($low, $own)}] [expr {max($high, $own)}]]
  }
  incr staged
  if {$previous > $latest_arrival} {
    set latest_arrival $previous
    set latest [list $pin_name $net $delays]
  }
}

say ""
say [format "%-18s %6s %9s %9s %9s %9s %9s" "core_clk stage" sinks "end min" "end max" "own min" "own max" latest]
set index 0
foreach {part label} $parts {
  set latest_delay [lindex $latest 2 $index]
  set shown -
  if {$latest_delay ne "-"} {
    set shown [format %.3f $latest_delay]
  }
  figure stage.[string map {" " _} $label] $shown
  if {[info exists part_count($part)]} {
    say [format "%-18s %6d %9.3f %9.3f %9.3f %9.3f %9s" $label $part_count($part) {*}$end_range($part) \
      {*}$own_range($part) $shown]
  } else {
    say [format "%-18s %6d %9s %9s %9s %9s %9s" $label 0 - - - - $shown]
  }
  incr index
}
set taps 0
foreach inst [$block getInsts] {
  if {[string match clock_tap* [$inst getName]]} {
    incr taps
  }
}
figure taps $taps
say [format "%d of %d core_clk sinks staged, %d taps (clock_tap*) in the layout" $staged \
  [llength [sinks core_clk]] $taps]

# Chain of the latest sink, walked back net by net from the sink to the port
if {[lindex $latest 0] ne ""} {
  lassign $latest pin_name net
  set chain {}
  while {[dict get $net_from $net] ne ""} {
    set input [dict get $net_from $net]
    set inst [$input getInst]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] eq $net} {
        set chain [linsert $chain 0 [list [$inst getName]/[[$output getMTerm] getName] [dict get $net_sense $net] \
          [[$inst getMaster] getName]]]
      }
    }
    set net [$input getNet]
  }
  say [format "latest core_clk sink %s at %.3f ns, from the port:" $pin_name $latest_arrival]
  say [format "  %9.3f rise  core_clk (port)" $port_arrival]
  foreach link $chain {
    lassign $link output sense master
    say [format "  %9.3f %-4s  %-48s %s" [edge_arrival $output $sense] [expr {$sense ? "fall" : "rise"}] \
      [bare $output] [string map {sky130_fd_sc_hd__ {}} $master]]
  }
  set sense [lindex [dict get $sink_sense $pin_name] 0]
  say [format "  %9.3f %-4s  %s" $latest_arrival [expr {$sense ? "fall" : "rise"}] $pin_name]
}

# Slew at every pin of each clock's tree: the clock pins of its registers, SRAMs
# and gates, and the inputs of its buffers and inverters
set slews {}
set tree_slews {}
say ""
say [format "%-11s %10s %10s  %s" clock "clock pins" "worst (ps)" "worst pin"]
foreach {clock insertion_limit} $::env(INSERTION_LIMITS) {
  set root [$block findBTerm $clock]
  if {$root eq "NULL" || [$root getNet] eq "NULL"} {
    fail "$clock has no port net to trace"
    continue
  }
  set passed [lindex [branch_pins [$root getNet] 1] 1]

  # Every sink of the clock counts, whether or not the trace reached it
  set clock_pins [sinks $clock]
  foreach iterm $passed {
    set inst [$iterm getInst]
    set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    if {[string match *__sdlclkp_* [[$inst getMaster] getName]]} {
      lappend clock_pins $pin
    } else {
      lappend tree_slews [list [get_property $pin slew_max] [bare [get_full_name $pin]] $clock]
    }
  }
  set worst {0 -}
  foreach pin $clock_pins {
    set slew [get_property $pin slew_max]
    set name [bare [get_full_name $pin]]
    lappend slews [list $slew $name $clock]
    if {$slew > [lindex $worst 0]} {
      set worst [list $slew $name]
    }
  }
  say [format "%-11s %10d %10.1f  %s" $clock [llength $clock_pins] [expr {1000.0 * [lindex $worst 0]}] \
    [lindex $worst 1]]
}
proc say_worst {entries count} {
  foreach entry [lrange [lsort -real -decreasing -index 0 $entries] 0 [expr {$count - 1}]] {
    lassign $entry slew name clock
    say [format "  %7.1f ps  %-10s %s" [expr {1000.0 * $slew}] $clock $name]
  }
}
set slews [lsort -real -decreasing -index 0 $slews]
set slew_limit $::env(SLEW_LIMIT)
say ""
if {$slew_limit eq "-"} {
  say "worst clock pins (no limit at this corner):"
} else {
  say [format "worst clock pins (limit %.0f ps):" [expr {1000.0 * $slew_limit}]]
}
say_worst $slews 5

# Buffer inputs are reported only: sign-off's limit is on the clock pins
say "worst inputs of the tree's buffers and inverters (no limit):"
say_worst $tree_slews 3
set worst_slew [lindex $slews 0 0]
figure slew [format %.1f [expr {1000.0 * $worst_slew}]]
figure slew_pin [lindex $slews 0 1]
figure tree_slew [format %.1f [expr {1000.0 * [tcl::mathfunc::max 0 {*}[lmap entry $tree_slews {lindex $entry 0}]]}]]
if {$slew_limit ne "-"} {
  figure slew_limit [format %.0f [expr {1000.0 * $slew_limit}]]
  set over 0
  foreach entry $slews {
    if {[lindex $entry 0] > $slew_limit} {
      incr over
    }
  }
  if {$worst_slew > $slew_limit} {
    fail [format "clock pin slew %.1f ps over %.0f ps at %s, %d of %d pins" [expr {1000.0 * $worst_slew}] \
      [expr {1000.0 * $slew_limit}] [lindex $slews 0 1] $over [llength $slews]]
  }
}

say ""
foreach failure $failures {
  say "clock report: $failure"
}
set verdict [expr {[llength $failures] == 0 ? "PASS" : "FAIL"}]
say [expr {$verdict eq "PASS" ? "CLOCK REPORT $corner $mode PASS" :
  "CLOCK REPORT $corner $mode FAIL: [llength $failures] over limit"}]
figure verdict $verdict
close $figures
close $report
exit [expr {$verdict ne "PASS"}]
