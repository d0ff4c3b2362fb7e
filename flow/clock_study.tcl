# A clock structure judged at global route: overflow, clock nets on the double
# rule, and the planned clock nets across each cut of the floorplan
source [file dirname [info script]]/settings.tcl
set_thread_count $threads

read_db $::env(IN)
foreach lib $slow_libs {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(ODUSAR_SDC)
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
set report_dir $::env(REPORT_DIR)
file mkdir $report_dir
run_hook route_global
global_route -allow_congestion -congestion_report_file $report_dir/congestion.rpt
run_hook route_global_check
set report [open $report_dir/congestion.rpt]
set overflow [regexp -all -line {^violation type} [read $report]]
close $report

# Planned clock nets: those driven by the distribution's own cells
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set planned {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|root|free_root|local_root|lead|arm|tap|balance)_} [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend planned [$iterm getNet]
      }
    }
  }
}
set ruled 0
set wire 0.0
set spans {}
foreach net $planned {
  set points {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set tracks [expr {[$net getNonDefaultRule] eq "NULL" ? 1 : 3}]
  if {$tracks == 3} {
    incr ruled
  }
  set wire [expr {$wire + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  lappend spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys] $tracks]
}

# Cuts through the middle of each macro row and column
set rows {}
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    dict set rows [expr {round(([$box yMin] + [$box yMax]) / 2.0 / $dbu)}] 1
    dict set columns [expr {round(([$box xMin] + [$box xMax]) / 2.0 / $dbu)}] 1
  }
}
set output [open $report_dir/clock_study.rpt w]
proc say {text} {
  puts $text
  puts $::output $text
}
say "structure $::env(STRUCTURE): [llength $planned] planned clock nets, $ruled on the double rule, [format %.0f $wire] um of net spans"
say "global route: $overflow gcell edges over capacity"
foreach y [lsort -integer [dict keys $rows]] {
  set nets 0
  set tracks 0
  foreach span $spans {
    if {[lindex $span 2] < $y && [lindex $span 3] > $y} {
      incr nets
      incr tracks [lindex $span 4]
    }
  }
  say [format "row cut at y %d um: %d planned clock nets, %d tracks" $y $nets $tracks]
}
foreach x [lsort -integer [dict keys $columns]] {
  set nets 0
  set tracks 0
  foreach span $spans {
    if {[lindex $span 0] < $x && [lindex $span 1] > $x} {
      incr nets
      incr tracks [lindex $span 4]
    }
  }
  say [format "column cut at x %d um: %d planned clock nets, %d tracks" $x $nets $tracks]
}
close $output
