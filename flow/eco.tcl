# ECO on the routed design: upsize the weak buffers and inverters on the paths
# that still miss setup on extracted wires at ss, then legalize and route only
# the nets of the changed cells
source [file dirname [info script]]/settings.tcl
set_thread_count $threads

read_db $::env(IN)
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
set fast_libs [list \
  $cell_lib_dir/sky130_fd_sc_hd__ff_n40C_1v95.lib \
  $view_dir/$jitter_macro.lib \
  $view_dir/$assembly_macro.lib]
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
set ::clock_tree_built 1
read_sdc $::env(ODUSAR_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set db [ord::get_db]
set report_dir [file rootname $::env(OUT)]_reports
file mkdir $report_dir

# The strongest cell of each buffer and inverter family, and the slew above which
# a cell on a failing path is taken to drive more wire than it should
set strongest {
  buf sky130_fd_sc_hd__buf_16
  clkbuf sky130_fd_sc_hd__clkbuf_16
  inv sky130_fd_sc_hd__inv_16
  clkinv sky130_fd_sc_hd__clkinv_16
}
set eco_slew 0.3

# Sign-off's extraction read setup 0.105 ns worse than this step's on route-09
# (+0.009 against +0.114 ns), so the rounds aim for that much
set eco_setup_margin 0.1
set eco_endpoints 100

# The wires are extracted by OpenROAD from a DEF, as sign-off extracts them. The
# router's own extraction put some clock branches up to 0.3 ns later than
# sign-off's parasitics did on route-09, so trims and repairs judged by it missed
source [file dirname [info script]]/extraction.tcl
proc extract {} {
  set def $::report_dir/eco_extract.def
  set spef $::report_dir/eco_ss.spef
  write_def $def
  exec env IN=$def OUT=$spef EXTRACT_RULES=$::slow_extraction_rules \
    openroad -no_init -no_splash -threads $::threads -exit [file dirname $::eco_script]/extract_def.tcl \
    >& $::report_dir/eco_extract.log
  read_spef $spef
}
set eco_script [info script]

# Cells to upsize: on each failing path, every buffer or inverter whose output
# slew is over the limit
proc weak_cells {} {
  set cells {}
  foreach path [find_timing_paths -path_delay max -group_path_count $::eco_endpoints -slack_max $::eco_setup_margin -corner slow] {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [get_cells -of_objects $pin]
      set master [get_property $inst ref_name]
      if {![regexp {^sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv)_([0-9]+)$} $master -> family drive]} {
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$drive >= 12 || $slew < $::eco_slew} {
        continue
      }
      dict set cells [get_full_name $inst] [dict get $::strongest $family]
    }
  }
  return $cells
}

# Clock skew trim. Each branch of core_clk starts at a clock gate's output or at
# the ungated root. The routed trees spread further than their estimates at the
# tree step, so a branch whose earliest sink lies more than the skew aim below
# the latest sink of the clock gets one delay cell at its root, as large as its
# own latest sink leaves room for
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {__(clkbuf|clkinv|clkdlybuf4s[0-9]+)_[0-9]+$} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[tree_sinks [$output getNet]]
        }
      }
    } elseif {![regexp {__sdlclkp_[0-9]+$} [[$inst getMaster] getName]]} {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}
proc branch_roots {} {
  set roots {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__sdlclkp_[0-9]+$} $master]} {
      lappend roots [$inst findITerm GCLK]
    } elseif {[string match clock_free_root* [$inst getName]]} {
      lappend roots [$inst findITerm X]
    }
  }
  return $roots
}
proc spread {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}

# The flow's constraints carry no derate, so the aim is the tree's own skew. The
# cells' delays at ss beside a clkbuf_16 input are first guesses that the report
# below measures
set skew_aim 0.5
set late_room 0.02
set trim_cells {
  sky130_fd_sc_hd__clkbuf_2 0.27
  sky130_fd_sc_hd__clkbuf_4 0.23
}
extract
set register_clock_pins {}
foreach pin [all_registers -clock [get_clocks core_clk] -clock_pins] {
  dict set register_clock_pins [get_full_name $pin] 1
}
set roots [branch_roots]
set branches {}
foreach root $roots {
  set pins [lmap pin [tree_sinks [$root getNet]] {
    if {![dict exists $register_clock_pins [get_full_name $pin]]} continue
    set pin
  }]
  if {[llength $pins] > 0} {
    lappend branches [list $root $pins {*}[spread $pins]]
  }
}
foreach branch $branches {
  lassign $branch root pins low high
  puts [format "branch %s: %d sinks, %.3f to %.3f ns" [[$root getInst] getName] [llength $pins] $low $high]
}
set latest [tcl::mathfunc::max {*}[lmap branch $branches {lindex $branch 3}]]
set earliest [tcl::mathfunc::min {*}[lmap branch $branches {lindex $branch 2}]]
puts [format "skew trim: %d branches, sinks %.3f to %.3f ns, skew %.3f ns" \
  [llength $branches] $earliest $latest [expr {$latest - $earliest}]]
set trimmed {}
remove_fillers
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental -allow_congestion
foreach branch $branches {
  lassign $branch root pins low high
  set short [expr {$latest - $skew_aim - $low}]
  set room [expr {$latest - $late_room - $high}]
  if {$short <= 0} {
    continue
  }
  set cell ""
  foreach {master delay} $trim_cells {
    if {$delay <= $room && ($cell eq "" || abs($delay - $short) < abs($cell_delay - $short))} {
      set cell $master
      set cell_delay $delay
    }
  }
  if {$cell eq ""} {
    puts [format "skew trim: %s early by %.3f ns, no room (%.3f ns)" [[$root getInst] getName] $short $room]
    continue
  }
  set net [$root getNet]
  set x 0.0
  set y 0.0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      incr loads
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set load_pins [lmap iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }]
  # The tree step keeps its own cells by dont_touch, which would refuse the new cell
  set kept {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [[$iterm getInst] isDoNotTouch]} {
      lappend kept [$iterm getInst]
      [$iterm getInst] setDoNotTouch 0
    }
  }
  set buffer [insert_buffer -buffer_cell $cell -load_pins $load_pins \
    -location [list [expr {$x / $loads / $dbu}] [expr {$y / $loads / $dbu}]] \
    -buffer_name clock_trim -net_name clock_trim]
  foreach inst $kept {
    $inst setDoNotTouch 1
  }
  set inst [$block findInst [get_name $buffer]]
  $inst setPlacementStatus PLACED
  lappend trimmed $inst
  puts [format "skew trim: %s early by %.3f ns, %s" [[$root getInst] getName] $short $cell]
}
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
foreach inst $trimmed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc $report_dir/trim_drc.rpt -verbose 1
extract
set after {}
foreach branch $branches {
  lappend after {*}[lindex $branch 1]
}
lassign [spread $after] earliest latest
puts [format "skew trim: %d cells, sinks %.3f to %.3f ns, skew %.3f ns" \
  [llength $trimmed] $earliest $latest [expr {$latest - $earliest}]]
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

for {set round 1} {$round <= 3} {incr round} {
  extract
  set worst [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay max -group_path_count 1 -corner slow] {get_property $path slack}]]
  set cells [weak_cells]
  puts [format "eco round %d: worst setup %.3f ns, %d cells to upsize" $round $worst [dict size $cells]]
  if {$worst >= $eco_setup_margin || [dict size $cells] == 0} {
    break
  }

  # Only the changed cells may move
  remove_fillers
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental -allow_congestion
  set touched {}
  dict for {name master} $cells {
    set inst [$block findInst $name]
    $inst swapMaster [$db findMaster $master]
    $inst setPlacementStatus PLACED
    lappend touched $inst
  }
  set_placement_padding -masters $padded_masters -left 1 -right 1
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }

  # Wires of every net on a changed cell are routed again
  set nets {}
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getName] $net
      }
    }
  }
  foreach net [dict values $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $report_dir/eco_drc_$round.rpt -verbose 1
}

# What upsizing the weak buffers leaves under the margin gets a repair on
# extracted wires; only the cells that it resizes or adds move
extract
set worst [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay max -group_path_count 1 -corner slow] {get_property $path slack}]]
if {$worst < $eco_setup_margin} {
  set masters {}
  foreach inst [$block getInsts] {
    dict set masters [$inst getName] [$inst getMaster]
  }
  remove_fillers
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental -allow_congestion
  run_hook eco_sizing
  repair_timing -setup -setup_margin $eco_setup_margin -skip_gate_cloning \
    -skip_buffer_removal -skip_pin_swap
  set touched {}
  foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]] || [dict get $masters [$inst getName]] ne [$inst getMaster]} {
      $inst setPlacementStatus PLACED
      lappend touched $inst
    }
  }
  set_placement_padding -masters $padded_masters -left 1 -right 1
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach inst $touched {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  global_route -end_incremental -allow_congestion
  detailed_route -output_drc $report_dir/sizing_drc.rpt -verbose 1
  puts [format "eco sizing: worst setup %.3f ns, %d cells resized or added" $worst [llength $touched]]
}

# Fill where cells moved, supplies, and a clean route
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement
drt::check_drc -output_file $report_dir/eco_check.rpt
set check_file [open $report_dir/eco_check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $check_file]]
close $check_file
puts "router markers: $markers"
if {$markers > 0} {
  error "$markers router markers remain, see $report_dir/eco_check.rpt"
}
check_antennas -report_file $report_dir/antenna.rpt

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
write_verilog [file rootname $::env(OUT)].v

# Timing after the ECO at ss and ff
extract
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -corner $corner -path_delay max -group_path_count 1 -format end -digits 3
  report_checks -corner $corner -path_delay min -group_path_count 1 -format end -digits 3
}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 3 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/hold.rpt
