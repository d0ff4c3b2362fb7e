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

# The rounds aim above zero, because paths through the SRAMs rest on their
# typical view only
set eco_setup_margin 0.1
set eco_endpoints 100
# Hold repair after the clock trim mends misses only: with any margin at or above
# zero the repair also pads every endpoint that meets hold narrowly, and at 0.05 ns
# it added 989 buffers to a layout where no endpoint missed (the first layout
# after route-21)
set eco_hold_margin -0.0005
set clock_pin_slew_aim 0.215

# The wires are extracted by OpenROAD from a DEF, as sign-off extracts them. The
# router's own extraction read setup 0.105 ns better than sign-off on route-09,
# and clock branches up to 0.3 ns apart from it (route-10)
source [file dirname [info script]]/extraction.tcl
set fast_extraction_rules $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre
proc extract {{with_fast 0}} {
  set def $::report_dir/eco_extract.def
  set spef $::report_dir/eco_ss.spef
  write_def $def
  exec env IN=$def OUT=$spef EXTRACT_RULES=$::slow_extraction_rules \
    openroad -no_init -no_splash -threads $::threads -exit [file dirname $::eco_script]/extract_def.tcl \
    >& $::report_dir/eco_extract.log
  if {!$with_fast} {
    read_spef $spef
    return
  }
  set fast_spef $::report_dir/eco_ff.spef
  exec env IN=$def OUT=$fast_spef EXTRACT_RULES=$::fast_extraction_rules \
    openroad -no_init -no_splash -threads $::threads -exit [file dirname $::eco_script]/extract_def.tcl \
    >& $::report_dir/eco_extract_ff.log
  read_spef -corner slow $spef
  read_spef -corner fast $fast_spef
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

# The cells' masters, and the cells that are new or of another master since
proc master_snapshot {} {
  set masters {}
  foreach inst [$::block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

proc changed_cells {masters} {
  set touched {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
      lappend touched $inst
    }
  }
  return $touched
}

# Only the changed cells may move
proc eco_open {} {
  remove_fillers
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  global_route -start_incremental -allow_congestion
}

# Legal places for the changed cells, and new wires for every net on them
# LEGALISE: the cells that may move, all the touched cells by default
proc eco_close {touched name {legalise all}} {
  if {$legalise eq "all"} {
    set legalise $touched
  }
  foreach inst $legalise {
    $inst setPlacementStatus PLACED
  }
  set_placement_padding -masters $::padded_masters -left 1 -right 1
  detailed_placement
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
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
  detailed_route -output_drc $::report_dir/eco_drc_$name.rpt -verbose 1
}

# With the planned core_clk distribution: the trim of the balance cells on extracted
# wires, twice, then hold repair on the trimmed clock before any setup repair. By
# default only the branches that arrive after the latest branch without balance
# cells are trimmed, because the balance cells' delays grow once routed and such a
# branch was the latest sink (route-21 and the first layouts after it). The whole
# trim (CLOCK_TRIM=1), early branches too, took skew at ss from 0.83 to 0.91 ns on
# route-20, so it stays an option
# Reroute given nets in a session opened by eco_open, with no cell moved. A hook
# of the router in use, where the folder holds one, may end the session's global
# route in its own way
proc eco_reroute {nets name {hook ""}} {
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  if {$hook ne "" && [info exists ::env(ODUSAR_HOOKS)] && [file exists [file join $::env(ODUSAR_HOOKS) $hook.tcl]]} {
    run_hook $hook
  } else {
    global_route -end_incremental -allow_congestion
  }
  detailed_route -output_drc $::report_dir/eco_drc_$name.rpt -verbose 1
}

if {[llength [get_cells -quiet clock_tap_*]] > 0} {
  source [file dirname $eco_script]/clock_trim.tcl
}

# A clock gate's lead and its first repeaters are planned beside the gate, but the
# tree step's legalisation had put eight of the sixteen word gates' leads and their
# first repeaters 169 to 241 um south of the gates, so that each of those branches
# went south and back north again: the latest sink of route-30, 4.21 ns at ss, was
# behind such a lead, and a word gate with its lead beside it reached its latest
# sink 0.2 ns earlier. After the route, the ground beside the gates has free sites,
# so such a lead and the repeaters beside it are moved back to their gate, keeping
# their arrangement, and legalised there with every other cell held. First
# repeaters of a lead that stood beside its gate had been put as far south (word
# gate 3, 210 um), and go back beside the lead
set clock_resite_distance 100.0
set clock_resite_group 50.0
set clock_stray_margin 200.0
proc clock_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc clock_loads {inst pattern} {
  set loads {}
  set output [clock_output $inst]
  if {$output eq "" || [$output getNet] eq "NULL"} {
    return {}
  }
  foreach iterm [[$output getNet] getITerms] {
    if {![$iterm isOutputSignal] && [string match $pattern [[$iterm getInst] getName]]} {
      lappend loads [$iterm getInst]
    }
  }
  return $loads
}
proc distance {a b} {
  lassign [$a getLocation] ax ay
  lassign [$b getLocation] bx by
  return [expr {(abs($ax - $bx) + abs($ay - $by)) / 1000.0}]
}
proc resite_gate_leads {} {
  set moves {}
  foreach gate [$::block getInsts] {
    if {![string match *__sdlclkp_* [[$gate getMaster] getName]]} {
      continue
    }
    foreach lead [clock_loads $gate clock_lead_*] {
      if {[distance $gate $lead] <= $::clock_resite_distance} {
        continue
      }
      set group [list $lead]
      foreach arm [clock_loads $lead clock_arm_*] {
        if {[distance $lead $arm] <= $::clock_resite_group} {
          lappend group $arm
        }
      }
      lassign [$gate getLocation] gx gy
      lassign [$lead getLocation] lx ly
      foreach cell $group {
        lassign [$cell getLocation] x y
        lappend moves [list $cell $gate $x $y [expr {$gx + $x - $lx}] [expr {$gy + $y - $ly}]]
      }
    }
  }
  # First repeaters left far from a lead that stood beside its gate
  foreach gate [$::block getInsts] {
    if {![string match *__sdlclkp_* [[$gate getMaster] getName]]} {
      continue
    }
    foreach lead [clock_loads $gate clock_lead_*] {
      if {[distance $gate $lead] > $::clock_resite_distance} {
        continue
      }
      lassign [$lead getLocation] lx ly
      foreach arm [clock_loads $lead clock_arm_*] {
        if {[distance $gate $arm] > $::clock_resite_distance} {
          lassign [$arm getLocation] x y
          lappend moves [list $arm $gate $x $y $lx $ly]
        }
      }
    }
  }
  # Repeaters that legalisation left far off the way from their driver to their
  # loads go to the middle of that way. On route-41 an arm of word gate 7's branch
  # stood 715 um east of the gate, between two nets of 1,257 and 1,056 um, and its
  # sinks were the latest of core_clk
  set moving [lmap move $moves {lindex $move 0}]
  foreach cell [$::block getInsts] {
    if {![regexp {^clock_(lead|arm)_} [$cell getName]] || [lsearch -exact $moving $cell] >= 0} {
      continue
    }
    set driver ""
    set loads {}
    foreach iterm [$cell getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      foreach other [$net getITerms] {
        if {[$other getInst] eq $cell} {
          continue
        }
        if {[$iterm isOutputSignal]} {
          lappend loads [$other getInst]
        } elseif {[$other isOutputSignal]} {
          set driver [$other getInst]
        }
      }
    }
    if {$driver eq "" || [llength $loads] == 0} {
      continue
    }
    set sx 0
    set sy 0
    foreach load $loads {
      lassign [$load getLocation] x y
      incr sx $x
      incr sy $y
    }
    set cx [expr {$sx / [llength $loads]}]
    set cy [expr {$sy / [llength $loads]}]
    lassign [$driver getLocation] dx dy
    lassign [$cell getLocation] x y
    set direct [expr {(abs($dx - $cx) + abs($dy - $cy)) / 1000.0}]
    set through [expr {(abs($dx - $x) + abs($dy - $y) + abs($x - $cx) + abs($y - $cy)) / 1000.0}]
    if {$through > 2.0 * $direct + $::clock_stray_margin} {
      lappend moves [list $cell $driver $x $y [expr {($dx + $cx) / 2}] [expr {($dy + $cy) / 2}]]
    }
  }
  return $moves
}
# A second pass takes the repeaters whose drivers the first one moved
if {[llength [get_cells -quiet clock_tap_*]] > 0 && $clock_resite_distance > 0} {
  foreach pass {1 2} {
    set moves [resite_gate_leads]
    if {[llength $moves] == 0} {
      break
    }
    eco_open
    set moved {}
    foreach move $moves {
      lassign $move cell gate x y nx ny
      unset_dont_touch [get_cells [$cell getName]]
      $cell setPlacementStatus PLACED
      $cell setLocation $nx $ny
      lappend moved $cell
    }
    eco_close $moved resite_$pass
    foreach move $moves {
      lassign $move cell gate x y
      lassign [$cell getLocation] nx ny
      puts [format "clock resite: %s from %.1f %.1f to %.1f %.1f, %.1f um from %s" [$cell getName] \
        [expr {$x / 1000.0}] [expr {$y / 1000.0}] [expr {$nx / 1000.0}] [expr {$ny / 1000.0}] \
        [distance $cell $gate] [$gate getName]]
      set_dont_touch [get_cells [$cell getName]]
    }
    puts "clock resite, pass $pass: [llength $moves] cells moved back to their gates or their ways"
  }
}

# Planned clock nets that the router led far round their pins' half-perimeter are
# routed again. The router's hook takes their global routes as if the gcells had
# room, so that the detailed route starts from the direct way. On route-30 with its word gates'
# leads moved back, 70 such nets held 40.6 mm of wire, and routing them so took
# the packetizer gate's south-east taps 0.06 ns earlier, the trunk's middle net
# from 657 to 515 um, with no router marker left
set clock_detour_ratio 1.15
set clock_detour_least 150.0
proc clock_half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
}
proc detoured_clock_nets {} {
  set nets {}
  foreach net [$::block getNets] {
    if {![regexp {^clock_(trunk|root|lead|arm)_net_} [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set half [clock_half_perimeter $net]
    set length [expr {[[$net getWire] getLength] / 1000.0}]
    if {$half >= $::clock_detour_least && $length > $::clock_detour_ratio * $half + 20.0} {
      lappend nets $net
    }
  }
  return $nets
}
proc clock_wire_length {nets} {
  set total 0.0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      set total [expr {$total + [[$net getWire] getLength] / 1000.0}]
    }
  }
  return $total
}
if {[llength [get_cells -quiet clock_tap_*]] > 0 && $clock_detour_ratio > 0} {
  set nets [detoured_clock_nets]
  if {[llength $nets] > 0} {
    set before [clock_wire_length $nets]
    eco_open
    eco_reroute $nets detours eco_detours
    puts [format "clock detours: %d nets routed again, %.0f um of wire before, %.0f um after" \
      [llength $nets] $before [clock_wire_length $nets]]
  }
}

# A tap over leaf inverters is a clkbuf_16 stage (0.33 ns at ss) ahead of its
# leaves. Where such a tap's branch arrives after every branch that has no leaves
# (route-30 with its word gates' leads moved back: the packetizer gate's five
# south-east taps at 4.03 to 4.10 ns, the next branch at 3.95 ns), its leaves are
# driven straight from the tap's input net and the tap goes. The leaves invert as
# before and the tap did not, so every sink keeps its edge
set clock_collapse_margin 0.01
proc tap_branch {tap} {
  set pins [trim_sinks [[trim_output $tap] getNet]]
  if {[llength $pins] == 0} {
    return {}
  }
  set mean 0.0
  foreach pin $pins {
    set mean [expr {$mean + [trim_arrival $pin]}]
  }
  set mean [expr {$mean / [llength $pins]}]
  set added 0.0
  set input [$tap findITerm A]
  while {1} {
    set driver [trim_driver [$input getNet]]
    if {$driver eq "" || ![string match clock_balance_* [$driver getName]]} {
      break
    }
    set added [expr {$added + [trim_arrival [get_pins [$driver getName]/X]] - [trim_arrival [get_pins [$driver getName]/A]]}]
    set input [$driver findITerm A]
  }
  set loads {}
  set leafy [string match *__clkbuf_* [[$tap getMaster] getName]]
  foreach iterm [[[trim_output $tap] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {![string match clock_leaf_* [[$iterm getInst] getName]]} {
      set leafy 0
    }
    lappend loads [$iterm getInst]
  }
  return [list [expr {$mean - $added}] $leafy $loads]
}
if {[llength [get_cells -quiet clock_tap_*]] > 0 && $clock_collapse_margin >= 0} {
  extract
  set bound 0.0
  set leafy_taps {}
  foreach inst [$block getInsts] {
    if {![string match clock_tap_* [$inst getName]]} {
      continue
    }
    set branch [tap_branch $inst]
    if {$branch eq ""} {
      continue
    }
    lassign $branch intrinsic leafy loads
    if {$leafy} {
      lappend leafy_taps [list $inst $intrinsic $loads]
    } else {
      set bound [expr {max($bound, $intrinsic)}]
    }
  }
  set collapsed {}
  foreach entry $leafy_taps {
    lassign $entry tap intrinsic loads
    if {$intrinsic > $bound + $clock_collapse_margin} {
      lappend collapsed $entry
    }
  }
  if {[llength $collapsed] > 0} {
    eco_open
    set nets {}
    foreach entry $collapsed {
      lassign $entry tap intrinsic loads
      set input_net [[$tap findITerm A] getNet]
      set output_net [[trim_output $tap] getNet]
      unset_dont_touch [get_cells [concat [list [$tap getName]] [lmap leaf $loads {$leaf getName}]]]
      foreach leaf $loads {
        set iterm [$leaf findITerm A]
        $iterm disconnect
        $iterm connect $input_net
      }
      puts [format "clock collapse: %s at %.3f ns (branches without leaves to %.3f ns), %d leaves on %s" \
        [$tap getName] $intrinsic $bound [llength $loads] [$input_net getName]]
      odb::dbInst_destroy $tap
      odb::dbNet_destroy $output_net
      set_dont_touch [get_cells [lmap leaf $loads {$leaf getName}]]
      lappend nets $input_net
    }
    eco_reroute $nets collapse
  }
  puts "clock collapse: [llength $collapsed] taps over leaves taken out"
}

if {[llength [get_cells -quiet clock_tap_*]] > 0} {
  set trim_late_only [expr {!([info exists ::env(ODUSAR_CLOCK_TRIM)] && $::env(ODUSAR_CLOCK_TRIM))}]
  set trimmed 0
  for {set trim 1} {$trim <= 2} {incr trim} {
    extract
    eco_open
    # With CLOCK_REWORK=1 only the new balance cells move. They are made at their
    # tap's place, and with the tap free as well legalisation may move the tap
    # instead, as the tree step's second legalisation moved a word-gate tap 220 um
    # from its sinks (route-34)
    set touched [trim_clock_branches]
    if {[info exists ::env(ODUSAR_CLOCK_REWORK)] && $::env(ODUSAR_CLOCK_REWORK) eq "1"} {
      eco_close $touched trim_$trim [lmap inst $touched {
        expr {[string match clock_balance_trim_* [$inst getName]] ? $inst : [continue]}
      }]
    } else {
      eco_close $touched trim_$trim
    }
    incr trimmed $trim_edited
    if {$trim_edited == 0} {
      break
    }
  }
}
if {[llength [get_cells -quiet clock_tap_*]] > 0 && $trimmed > 0} {
  extract 1
  set masters [master_snapshot]
  eco_open
  repair_timing -hold -hold_margin $eco_hold_margin
  set touched [changed_cells $masters]
  puts "eco hold repair: [llength $touched] cells new or resized"
  eco_close $touched hold
}

# Register and macro clock pins of core_clk whose slew at ss is over the aim get a
# larger leaf or tap, because sign-off holds them to 150 ps at tt, about 0.67
# times the slew at ss (route-21: 237.6 ps at ss, 150.5 ps at tt)
if {[llength [get_cells -quiet clock_tap_*]] > 0} {
  extract
  set larger {
    sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_16
    sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_16
    sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_16
    sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16
  }
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {!([string match clock_leaf_* $name] || [string match clock_tap_* $name]) || ![dict exists $larger $master]} {
      continue
    }
    set worst 0.0
    foreach iterm [[[lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getNet] getITerms] {
      if {[$iterm isOutputSignal] || [string match clock_* [[$iterm getInst] getName]]} {
        continue
      }
      set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst > $clock_pin_slew_aim} {
      lappend touched $inst
    }
  }
  puts "clock pins over [format %.3f $clock_pin_slew_aim] ns at ss: [llength $touched] leaves and taps to upsize"
  if {[llength $touched] > 0} {
    eco_open
    foreach inst $touched {
      unset_dont_touch [get_cells [$inst getName]]
      $inst swapMaster [$db findMaster [dict get $larger [[$inst getMaster] getName]]]
      set_dont_touch [get_cells [$inst getName]]
    }
    eco_close $touched clock_pins
  }
}

for {set round 1} {$round <= 3} {incr round} {
  extract
  set worst [tcl::mathfunc::min {*}[lmap path [find_timing_paths -path_delay max -group_path_count 1 -corner slow] {get_property $path slack}]]
  set cells [weak_cells]
  puts [format "eco round %d: worst setup %.3f ns, %d cells to upsize" $round $worst [dict size $cells]]
  if {$worst >= $eco_setup_margin || [dict size $cells] == 0} {
    break
  }
  eco_open
  set touched {}
  dict for {name master} $cells {
    set inst [$block findInst $name]
    $inst swapMaster [$db findMaster $master]
    lappend touched $inst
  }
  eco_close $touched $round
}

# Slew and capacitance at both corners once more, because the upsizing can load a
# weak driver past its limits (route-25: a buf_16 behind a nor4b_1 put 19.25 fF on
# its output against 18.32 fF, and 1.503 ns of slew against 1.486 ns)
extract 1
set masters [master_snapshot]
eco_open
repair_design
set touched [changed_cells $masters]
puts "eco electrical repair: [llength $touched] cells new or resized"
eco_close $touched electrical

# Nets of the repaired cells that the router led far round their pins are routed
# again from direct global routes, as the detoured clock nets are, because the ECO
# route holds every other net. On route-41 a slew buffer's net in the crowded
# centre band came out at 2,314 um for 622 um of half-perimeter, and its path missed
# setup at ss by 1.38 ns after every setup round had passed
set signal_detour_ratio 1.5
set signal_detour_least 100.0
set detoured {}
foreach inst $touched {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getWire] eq "NULL"} {
      continue
    }
    set half [clock_half_perimeter $net]
    set length [expr {[[$net getWire] getLength] / 1000.0}]
    if {$half >= $signal_detour_least && $length > $signal_detour_ratio * $half + 50.0} {
      dict set detoured [$net getName] $net
    }
  }
}
if {[dict size $detoured] > 0} {
  set nets [dict values $detoured]
  set before [clock_wire_length $nets]
  eco_open
  eco_reroute $nets signal_detours eco_detours
  puts [format "signal detours: %d nets routed again, %.0f um of wire before, %.0f um after" \
    [llength $nets] $before [clock_wire_length $nets]]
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
