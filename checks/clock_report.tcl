# Clock insertion, skew and regional gate arrivals of the final layout at ss
source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $threads

read_db $::env(IN)
foreach lib $slow_libs {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(ODUSAR_SDC)

# Figures are the tree's own delays, so the OCV derates of the constraints are taken off
unset_timing_derate
set_propagated_clock [all_clocks]

# Parasitics: the given SPEF, else OpenROAD's own extraction
if {$::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
  set source "SPEF [file tail $::env(SPEF)]"
} else {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
  set spef [file rootname $::env(REPORT)].spef
  write_spef $spef
  read_spef $spef
  set source "OpenROAD extraction with [file tail $::env(EXTRACT_RULES)]"
}

set block [ord::get_db_block]
set report [open $::env(REPORT) w]
set failures {}
set sink_of {}
set clock_of {}
proc say {text} {
  puts $text
  puts $::report $text
}
say "Clock tree of [$block getName] at ss_100C_1v60, propagated clocks, no derate, $source"

# Sinks of a clock: the clock pins of its registers and SRAMs
proc sinks {clock} {
  return [all_registers -clock [get_clocks $clock] -clock_pins]
}
proc arrivals {pins} {
  return [lmap pin $pins {get_property $pin arrival_max_rise}]
}

# Insertion and skew per domain
say ""
say [format "%-11s %6s %8s %8s %8s %8s %9s %8s" clock sinks min max mean skew "max limit" "skew limit"]
foreach {clock insertion_limit} $::env(INSERTION_LIMITS) {
  set pins [sinks $clock]
  foreach pin $pins {
    set name [string map {\\ {}} [get_full_name $pin]]
    dict set ::sink_of $name $pin
    dict set ::clock_of $name $clock
  }
  if {[llength $pins] == 0} {
    lappend failures "$clock reaches no register"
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
  if {$insertion_limit ne "-" && $high > $insertion_limit} {
    lappend failures [format "%s insertion %.3f ns over %.2f ns" $clock $high $insertion_limit]
  }
  if {$skew > $::env(SKEW_LIMIT)} {
    lappend failures [format "%s skew %.3f ns over %.2f ns" $clock $skew $::env(SKEW_LIMIT)]
  }
}

# Sinks below a regional gate, through the buffers and inverters of its branch.
# The database escapes the brackets in names and the timer does not, so names are compared bare.
proc branch_sinks {net} {
  set found {}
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
      if {[regexp {__(clk)?(buf|inv|dlybuf\w*)_\d+$} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend todo [$output getNet]
          }
        }
      } else {
        lappend found [string map {\\ {}} [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $found
}

# Trunk: the regional gates of core_clk, and the local gates below their own branch
say ""
say [format "%-48s %9s %6s %9s %9s %6s" "regional gate" "CLK (ns)" sinks "sink min" "sink max" other]
set gate_arrivals {}
set gated {}
foreach inst [$block getInsts] {
  if {![string match sky130_fd_sc_hd__sdlclkp_* [[$inst getMaster] getName]]} {
    continue
  }
  set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]

  # Only the gates of clock_control are regional; the others, such as the tx
  # FIFO's word gates, hang on a branch of their own and join no trunk spread
  set regional [string match u_clock_control.* [$inst getName]]
  if {$regional} {
    lappend gate_arrivals $arrival
  }
  set registers {}
  set other 0
  foreach name [branch_sinks [[$inst findITerm GCLK] getNet]] {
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
  set label [string map {\\ {}} [$inst getName]]
  if {!$regional} {
    set label "$label (local)"
  }
  say [format "%-48s %9.3f %6d %9.3f %9.3f %6d" $label $arrival [llength $registers] \
    [tcl::mathfunc::min {*}$below] [tcl::mathfunc::max {*}$below] $other]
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
  lappend failures "no regional gate found"
} else {
  set spread [expr {[tcl::mathfunc::max {*}$gate_arrivals] - [tcl::mathfunc::min {*}$gate_arrivals]}]
  say [format "spread of %d regional gate arrivals: %.3f ns (limit %.2f ns)" [llength $gate_arrivals] $spread \
    $::env(TRUNK_LIMIT)]
  if {$spread > $::env(TRUNK_LIMIT)} {
    lappend failures [format "regional gate arrivals spread %.3f ns over %.2f ns" $spread $::env(TRUNK_LIMIT)]
  }
}

say ""
foreach failure $failures {
  say "clock report: $failure"
}
say [expr {[llength $failures] == 0 ? "CLOCK REPORT PASS" : "CLOCK REPORT FAIL: [llength $failures] over limit"}]
close $report
exit [expr {[llength $failures] > 0}]
