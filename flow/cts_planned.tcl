# Clock tree with a planned core_clk distribution: inverter trunk, regional gates,
# lead inverters, repeaters and taps, local trees, timing repair at ss and ff
source [file dirname [info script]]/settings.tcl
source [file dirname [info script]]/clock_settings.tcl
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
read_sdc $::env(ODUSAR_SDC)
source $platform_dir/setRC.tcl
# The clock layers' figures at the slow rules. The estimate of a clock net follows
# the clock layers' set_layer_rc and leaves a set_wire_rc with values aside: so set
# in route-21's tree step, the figures stayed the platform's
foreach layer $clock_estimate_layers {
  set_layer_rc -layer $layer -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
}
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Trunk point, chosen by the floorplan
set core [$block getCoreArea]
set property [odb::dbStringProperty_find $block trunk_point]
if {$property eq "NULL"} {
  error "the floorplan left no trunk point on the block"
}
set trunk_point [$property getValue]
set trunk_x [expr {round([lindex $trunk_point 0] * $dbu)}]
set trunk_y [expr {round([lindex $trunk_point 1] * $dbu)}]
puts [format "trunk at %.1f %.1f um" {*}$trunk_point]

# Regional gates
set gate_master sky130_fd_sc_hd__sdlclkp_4
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $gate_master && [string match u_clock_control.* [$inst getName]]} {
    lappend gates $inst
  }
}
set gates [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates]
puts "regional gates: [llength $gates]"

# Local gates, the tx FIFO's words: a branch of their own off the root
set local_gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $gate_master && ![string match u_clock_control.* [$inst getName]]} {
    lappend local_gates $inst
  }
}
puts "local gates: [llength $local_gates]"

# Gates in a block two columns wide around the trunk point, narrow enough for a
# channel between macros
set columns 2
set gate_rows [expr {int(ceil([llength $gates] / double($columns)))}]
set gate_width [[[lindex $gates 0] getMaster] getWidth]
set row_pitch [expr {round($row_height * $dbu)}]
set site_pitch [expr {round($site_width * $dbu)}]
set x0 [expr {$trunk_x - $columns * ($gate_width + 2 * $site_pitch) / 2}]
set x0 [expr {$x0 - ($x0 - [$core xMin]) % $site_pitch}]
set y0 [expr {$trunk_y - $gate_rows / 2 * $row_pitch}]
set y0 [expr {$y0 - ($y0 - [$core yMin]) % $row_pitch}]
set index 0
foreach gate $gates {
  set column [expr {$index % $columns}]
  set row [expr {$index / $columns}]
  set x [expr {$x0 + $column * ($gate_width + 2 * $site_pitch)}]
  set y [expr {$y0 + $row * $row_pitch}]
  set orientation [expr {(($y - [$core yMin]) / $row_pitch) % 2 ? "MX" : "R0"}]
  $gate setOrient $orientation
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  incr index
}
# Enable registers and the reset synchronizer beside the gates
set neighbours {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^u_clock_control\.(.*_enable|u_core_reset_sync\.)} $name] && ![[$inst getMaster] isBlock]} {
    lappend neighbours $inst
  }
}
set y [expr {$y0 + $gate_rows * $row_pitch}]
set x $x0
foreach inst $neighbours {
  $inst setLocation $x $y
  set x [expr {$x + [[$inst getMaster] getWidth] + $site_pitch}]
  if {$x > $x0 + $columns * ($gate_width + 2 * $site_pitch)} {
    set x $x0
    set y [expr {$y + $row_pitch}]
  }
}
puts "registers moved beside the gates: [llength $neighbours]"

# Trunk: clkinv_16 repeaters from the pin to an inverting root beside the
# gates, so that the gates' clock pins see an even count. The root also drives
# the roots of the ungated branch and of the word gates' branch, which stand in
# the place of a gate
source [file dirname [info script]]/clock_distribution.tcl
set planned_cells {}
set planned_edges {}
set clock_port [$block findBTerm core_clk]
set clock_net [$clock_port getNet]
set pin_point [list [expr {([[$clock_port getBBox] xMin] + [[$clock_port getBBox] xMax]) / 2.0 / $dbu}] \
  [expr {([[$clock_port getBBox] yMin] + [[$clock_port getBBox] yMax]) / 2.0 / $dbu}]]
set um_x [expr {double($trunk_x) / $dbu}]
set um_y [expr {double($trunk_y) / $dbu}]

# The word gates stand where their registers are reached soonest from the root,
# in an array of two columns at the mean of their points, each with room for its
# lead beside it. Placed beside their enable logic at the north-west corner, they
# sent their clock 0.5 mm north of their registers and back (route-21); moved one
# by one to the same point, legalisation scattered them and their leads over 150 um
set hubs {}
foreach gate $local_gates {
  set points [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isOutputSignal] ? [continue] : [iterm_point $iterm]}
  }]
  if {[llength $points] > 0} {
    lappend hubs [hub_point [list [expr {$um_x - 20}] $um_y] $points [mean_point $points]]
  }
}
set moved_gates 0
if {[llength $hubs] > 0} {
  lassign [clear_point [mean_point $hubs]] hub_x hub_y
  set lead_width [[$db findMaster $clock_inverter] getWidth]
  set pitch_x [expr {$gate_width + $lead_width + 4 * $site_pitch}]
  set word_rows [expr {int(ceil([llength $local_gates] / double($columns)))}]
  set x0 [expr {[to_dbu $hub_x] - $columns * $pitch_x / 2}]
  set x0 [expr {$x0 - ($x0 - [$core xMin]) % $site_pitch}]
  set y0 [expr {[to_dbu $hub_y] - $word_rows / 2 * $row_pitch}]
  set y0 [expr {$y0 - ($y0 - [$core yMin]) % $row_pitch}]

  # The array within the rows and clear of the spare islands, which are fixed:
  # with an island beside it, the clearing below had no room for the gates'
  # leads, and legalisation put one 700 um away
  set array_width [expr {$columns * $pitch_x}]
  set array_height [expr {$word_rows * $row_pitch}]
  set island_margin [to_dbu $clock_local_island_margin]
  set spare_boxes [lmap inst [$block getInsts] {expr {[string match spare_* [$inst getName]] ? [$inst getBBox] : [continue]}}]
  set row_segments {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax]]
  }
  set placed_array ""
  for {set step 0} {$step <= 2 * $clock_local_search_rows && $placed_array eq ""} {incr step} {
    set y [expr {$y0 + ($step % 2 ? 1 : -1) * (($step + 1) / 2) * $row_pitch}]
    if {![dict exists $row_segments $y]} {
      continue
    }
    foreach segment [dict get $row_segments $y] {
      lassign $segment west east
      if {$east - $west < $array_width || $x0 + $array_width / 2 < $west || $x0 + $array_width / 2 > $east} {
        continue
      }
      set x [expr {min(max($x0, $west), $east - $array_width)}]
      set x [expr {$x - ($x - [$core xMin]) % $site_pitch}]
      set clear 1
      foreach box $spare_boxes {
        if {[$box xMax] > $x - $island_margin && [$box xMin] < $x + $array_width + $island_margin &&
            [$box yMax] > $y - $island_margin && [$box yMin] < $y + $array_height + $island_margin} {
          set clear 0
          break
        }
      }
      if {$clear} {
        set placed_array [list $x $y]
      }
    }
  }
  if {$placed_array eq ""} {
    error "no place for the word gates' array near [format {%.1f %.1f} $hub_x $hub_y] um clear of the spare islands"
  }
  lassign $placed_array x0 y0
  foreach gate $local_gates {
    set x [expr {$x0 + ($moved_gates % $columns) * $pitch_x}]
    set y [expr {$y0 + ($moved_gates / $columns) * $row_pitch}]
    $gate setOrient [expr {(($y - [$core yMin]) / $row_pitch) % 2 ? "MX" : "R0"}]
    $gate setLocation $x $y
    $gate setPlacementStatus PLACED
    incr moved_gates
  }
  puts [format "word gates: %d in an array at %.1f %.1f um, their hub at %.1f %.1f um" $moved_gates \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] $hub_x $hub_y]
}
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
foreach gate $local_gates {
  $gate setPlacementStatus FIRM
}

# Room around the word gates for their leads and first repeaters: the other cells
# move out of a clearing before the distribution is built. In the crowded line
# strip, legalisation had put ten of the sixteen leads 200 to 270 um from their
# gates
if {$moved_gates > 0} {
  set margin [to_dbu $clock_local_clearance]
  set clear_x0 [expr {max([$core xMin], $x0 - $margin)}]
  set clear_y0 [expr {max([$core yMin], $y0 - $margin)}]
  set clear_x1 [expr {min([$core xMax], $x0 + $columns * $pitch_x + $margin)}]
  set clear_y1 [expr {min([$core yMax], $y0 + $word_rows * $row_pitch + $margin)}]
  set local_clearing [odb::dbBlockage_create $block $clear_x0 $clear_y0 $clear_x1 $clear_y1]

  # Cells in the box go to its nearest edge, and legalisation places them outside
  set evicted 0
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED" || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $clear_x0 || [$box xMin] >= $clear_x1 || [$box yMax] <= $clear_y0 || [$box yMin] >= $clear_y1} {
      continue
    }
    set moves [list [list [expr {[$box xMax] - $clear_x0}] [expr {$clear_x0 - [$box getDX]}] [$box yMin]] \
      [list [expr {$clear_x1 - [$box xMin]}] $clear_x1 [$box yMin]] \
      [list [expr {[$box yMax] - $clear_y0}] [$box xMin] [expr {$clear_y0 - [$box getDY]}]] \
      [list [expr {$clear_y1 - [$box yMin]}] [$box xMin] $clear_y1]]
    lassign [lindex [lsort -integer -index 0 $moves] 0] distance x y
    $inst setLocation $x $y
    incr evicted
  }
  detailed_placement
  odb::dbBlockage_destroy $local_clearing
  puts "word gates: $evicted cells moved out of their clearing"
}
set free_loads {}
set local_loads {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] getName] ne $gate_master} {
    lappend free_loads $iterm
  } elseif {[lsearch -exact $local_gates $inst] >= 0} {
    lappend local_loads $iterm
  }
}
set free_root [clock_cell $clock_buffer clock_free_root [list [expr {$um_x - 20}] [expr {$um_y - 2 * $row_height}]] \
  $clock_net $free_loads]
set local_root [clock_cell $clock_buffer clock_local_root [list [expr {$um_x - 20}] [expr {$um_y + 2 * $row_height}]] \
  $clock_net $local_loads]
set root_loads [lmap iterm [$clock_net getITerms] {expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
set root [clock_cell $clock_inverter clock_root [list [expr {$um_x - 20}] $um_y] "" $root_loads]
set trunk_start [list [expr {[lindex $pin_point 0] - 30}] $um_y]
set trunk_end [list [expr {$um_x - 20}] $um_y]
set trunk_stages [expr {int(ceil([manhattan $trunk_start $trunk_end] / $clock_trunk_stage - 0.05))}]
if {$trunk_stages % 2 == 0} {
  incr trunk_stages
}
set trunk_shares {}
for {set k 0} {$k < $trunk_stages} {incr k} {
  lappend trunk_shares [expr {double($k) / $trunk_stages}]
}
set loads [list [input_of $root]]
foreach share [lreverse $trunk_shares] {
  set inverter [clock_cell $clock_inverter clock_trunk [along $trunk_start $trunk_end $share] "" $loads]
  set loads [list [input_of $inverter]]
}
foreach iterm $loads {
  $iterm connect $clock_net
}
set trunk_inverters [expr {[llength $trunk_shares] + 1}]
puts "trunk: $trunk_inverters inverters to the gates, root included"

# Distribution below each regional gate and each branch root
set structure [expr {[info exists ::env(ODUSAR_CLOCK_STRUCTURE)] ? $::env(ODUSAR_CLOCK_STRUCTURE) : $clock_structure}]
puts "distribution: $structure"
set branch_sources [concat [lmap gate $gates {$gate findITerm GCLK}] [list [output_of $free_root] [output_of $local_root]] \
  [lmap gate $local_gates {$gate findITerm GCLK}]]
foreach source $branch_sources {
  set saved [list $clock_region_taps $clock_hub_wire_weight]
  if {[lsearch -exact $local_gates [$source getInst]] >= 0} {
    set clock_region_taps $clock_local_region_taps
    set clock_hub_wire_weight $clock_local_hub_wire_weight
  }
  build_distribution $source $structure
  lassign $saved clock_region_taps clock_hub_wire_weight
}

# Reset trees of 200 pins and more, and the core reset port's net behind its port
# buffer, stay as placement built them. Later repair strung up to 19 more buffers
# into them against crosstalk, which no limit asks for, and recovery was missed by
# 4.8 ns once routed (route-19). Trees rebuilt by the tree builder or planned as
# the clock overflowed global routing (cts-03)
set reset_sources [reset_sources $reset_tree_least]
set port_buffer [[lindex [lmap iterm [[[$block findBTerm core_rst_n] getNet] getITerms] {$iterm getInst}] 0] getName]
lappend reset_sources [output_of [$block findInst $port_buffer]]
set reset_tree_nets {}
foreach source $reset_sources {
  set todo [list [$source getNet]]
  while {[llength $todo] > 0} {
    set todo [lassign $todo net]
    lappend reset_tree_nets [$net getName]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
        lappend todo [[output_of [$iterm getInst]] getNet]
      }
    }
  }
}
set reset_tree_nets [lsort -unique $reset_tree_nets]
puts "reset trees: [llength $reset_sources], [llength $reset_tree_nets] nets"

# The word gates' branch takes the root's net directly; its root buffer only
# served to find the branch's sinks
remove_ahead $local_root

# The ungated branch's lead takes the root's net directly too: its root buffer
# added 0.31 ns to a branch that the balance then had to wait for (route-21)
remove_ahead $free_root

# Each word gate's lead on the nearest free sites beside its gate, held there. Left
# to legalisation in the crowded line strip, eight of the sixteen leads stood 166 to
# 239 um from their gates, on nets of 192 to 292 um, and the gate's stage took
# 0.66 ns at ss (route-30). The gates were legalised round the well taps, so the
# sites are sought, not assumed
if {$moved_gates > 0 && $clock_local_leads_held} {
  set search [to_dbu 40.0]
  set window_x0 [expr {$x0 - $search}]
  set window_y0 [expr {$y0 - $search}]
  set window_x1 [expr {$x0 + $columns * $pitch_x + $search}]
  set window_y1 [expr {$y0 + $word_rows * $row_pitch + $search}]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED} && ![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {[$box xMax] > $window_x0 && [$box xMin] < $window_x1 && [$box yMax] > $window_y0 && [$box yMin] < $window_y1} {
      lappend held [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set lead_width [[$db findMaster $clock_inverter] getWidth]
  foreach gate $local_gates {
    set lead ""
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
      if {![$iterm isOutputSignal]} {
        set lead [$iterm getInst]
      }
    }
    set gate_box [$gate getBBox]
    set best ""
    foreach row [$block getRows] {
      set row_box [$row getBBox]
      set row_y [$row_box yMin]
      if {abs($row_y - [$gate_box yMin]) > $search} {
        continue
      }
      for {set x [expr {[$row_box xMin] + (max($window_x0, [$row_box xMin]) - [$row_box xMin]) / $site_pitch * $site_pitch}]} \
          {$x + $lead_width <= min($window_x1, [$row_box xMax])} {incr x $site_pitch} {
        set cost [expr {abs($row_y - [$gate_box yMin]) + min(abs($x - [$gate_box xMax]), abs($x + $lead_width - [$gate_box xMin]))}]
        if {$best ne "" && $cost >= [lindex $best 0]} {
          continue
        }
        set free 1
        foreach box $held {
          lassign $box bx0 by0 bx1 by1
          if {$bx1 > $x - $site_pitch && $bx0 < $x + $lead_width + $site_pitch && $by1 > $row_y && $by0 < $row_y + $row_pitch} {
            set free 0
            break
          }
        }
        if {$free} {
          set best [list $cost $x $row_y [$row getOrient]]
        }
      }
    }
    if {$best eq ""} {
      error "no free sites for [$lead getName] beside [$gate getName]"
    }
    lassign $best cost x y orient
    $lead setOrient $orient
    $lead setLocation $x $y
    $lead setPlacementStatus FIRM
    lappend held [list $x $y [expr {$x + $lead_width}] [expr {$y + $row_pitch}]]
    puts [format "word gates: %s %.1f um from %s" [$lead getName] [expr {double($cost) / $dbu}] [$gate getName]]
  }
}

puts "planned cells: [llength $planned_cells]"
set planned_points [lmap inst $planned_cells {$inst getLocation}]
set_dont_touch [get_cells [lmap inst $planned_cells {$inst getName}]]
set snapshot [placement_snapshot]
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
hold_moved_cells $planned_cells $planned_points $snapshot
foreach gate $gates {
  $gate setPlacementStatus FIRM
}
estimate_parasitics -placement

# Trees for the line and APB clocks
set tree_nets {otn_rx_clk otn_tx_clk apb_clk}
clock_tree_synthesis -clk_nets $tree_nets -root_buf $clock_buffer \
  -buf_list $clock_tree_cells -max_slew 0.17 \
  -max_skew 0.2 -no_gate_clones -no_tree_balance
set_propagated_clock [all_clocks]
set line_points [lmap inst $planned_cells {$inst getLocation}]
set snapshot [placement_snapshot]
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
hold_moved_cells $planned_cells $line_points $snapshot
estimate_parasitics -placement

# Register and macro clock pins below a net, through the tree's buffers and local gates
proc branch_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {__(clkbuf|clkinv|clkdlybuf4s[0-9]+|sdlclkp)_[0-9]+$} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend sinks {*}[branch_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
    }
  }
  return $sinks
}

proc mean_latency {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

# Balance the taps: delay cells just ahead of each early tap, so that the arms
# above it stay as planned.
# Each round measures every branch again; an early branch gets the cell that
# brings it nearest the target, and a late one loses or downsizes the cell
# that does, until every branch lies within the tolerance of the target or
# has turned back three times
# The planned cells are kept from the tree builder, and opened again for the balance
unset_dont_touch [get_cells [lmap inst $planned_cells {$inst getName}]]
set branch_roots {}
foreach inst $planned_cells {
  if {[string match clock_tap_* [$inst getName]] && ![drives_gate $inst]} {
    lappend branch_roots [output_of $inst]
  }
}
set branch_pins {}
foreach iterm $branch_roots {
  lappend branch_pins [branch_sinks [$iterm getNet]]
}
# Delay cells, largest first, with a first guess of what each adds at ss
# behind a gate. Each round measures the cells in place and keeps the mean,
# because a weak cell on a branch's root net adds far more than its table
set delay_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2 1.05
  sky130_fd_sc_hd__clkdlybuf4s25_2 0.65
  sky130_fd_sc_hd__clkdlybuf4s15_2 0.51
  sky130_fd_sc_hd__clkbuf_2 0.33
}
proc cell_delay {inst} {
  set name [$inst getName]
  set input [get_property [get_pins $name/A] arrival_max_rise]
  set output [get_property [get_pins $name/X] arrival_max_rise]
  return [expr {$output - $input}]
}
proc by_delay {cells} {
  set pairs {}
  dict for {name delay} $cells {
    lappend pairs [list $name $delay]
  }
  return [lsort -real -decreasing -index 1 $pairs]
}
set balance_tolerance 0.08
set balance_over 0.02
set db [ord::get_db]
set target [tcl::mathfunc::max {*}[lmap pins $branch_pins {mean_latency $pins}]]
set branch_cells [lrepeat [llength $branch_roots] {}]
set turns [lrepeat [llength $branch_roots] 0]
for {set round 0} {$round < 24} {incr round} {
  set latencies [lmap pins $branch_pins {mean_latency $pins}]

  # What the placed cells add, averaged by kind
  set measured {}
  foreach cells $branch_cells {
    foreach cell $cells {
      dict lappend measured [[$cell getMaster] getName] [cell_delay $cell]
    }
  }
  dict for {name delays} $measured {
    dict set delay_cells $name [expr {[tcl::mathop::+ {*}$delays] / [llength $delays]}]
  }

  set changed 0
  for {set branch 0} {$branch < [llength $branch_roots]} {incr branch} {
    set branch_root [lindex $branch_roots $branch]
    set short [expr {$target - [lindex $latencies $branch]}]
    set cells [lindex $branch_cells $branch]
    if {[lindex $turns $branch] > 3} {
      continue
    }

    # Late: the cell whose removal or downsizing comes nearest the target
    if {$short < -$balance_tolerance && [llength $cells] > 0} {
      set best_error 1e9
      set best_cell ""
      set best_master ""
      foreach cell $cells {
        set delay [dict get $delay_cells [[$cell getMaster] getName]]
        foreach option [concat [list [list "" 0.0]] [by_delay $delay_cells]] {
          lassign $option master option_delay
          if {$option_delay >= $delay} {
            continue
          }
          set error [expr {abs($short + $delay - $option_delay)}]
          if {$error < $best_error} {
            set best_error $error
            set best_cell $cell
            set best_master $master
          }
        }
      }
      if {$best_cell eq ""} {
        continue
      }
      if {$best_master ne ""} {
        $best_cell swapMaster [$db findMaster $best_master]
        $best_cell setPlacementStatus PLACED
      } else {
        remove_ahead $best_cell
        lset branch_cells $branch [lsearch -all -inline -not -exact $cells $best_cell]
      }
      lset turns $branch [expr {[lindex $turns $branch] + 1}]
      incr changed
      continue
    }

    # Early: the cell that comes nearest the target without passing it by
    # more than balance_over, because a branch balanced past the target had
    # been the latest once routed (route-21, and the first layout after it)
    if {$short < $balance_tolerance} {
      continue
    }
    set cell ""
    foreach pair [by_delay $delay_cells] {
      lassign $pair master delay
      if {$delay <= $short + $balance_over} {
        set cell $master
        break
      }
    }
    if {$cell eq ""} {
      continue
    }

    # The cell goes beside the tap, ahead of its input
    set tap [$branch_root getInst]
    set input [input_of $tap]
    set inst [clock_cell $cell clock_balance [iterm_point $input] [$input getNet] [list $input]]
    lset branch_cells $branch [concat $cells [list $inst]]
    incr changed
  }
  # Every planned cell is watched, not only the new ones, because a planned cell
  # left free beside a new or held one can be the one that legalisation moves
  set round_points [lmap inst $planned_cells {$inst getLocation}]
  set snapshot [placement_snapshot]
  puts [format "balance round %d: branches %.3f to %.3f ns against %.3f, %d changes" \
    $round [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies] $target $changed]
  if {$changed == 0} {
    break
  }
  set_placement_padding -masters $padded_masters -left 1 -right 1
  detailed_placement
  hold_moved_cells $planned_cells $round_points $snapshot
  estimate_parasitics -placement
}
set delay_count 0
foreach cells $branch_cells {
  incr delay_count [llength $cells]
}
puts "balance: $delay_count delay cells"

# Double width and spacing on the trunk and on the arms' long segments only,
# because the rule takes three tracks
create_ndr -name clock_trunk -width *2 -spacing *2
set ruled_nets {}
foreach inst $planned_cells {
  set net [[output_of $inst] getNet]
  set from [iterm_point [output_of $inst]]
  set longest 0.0
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      set longest [expr {max($longest, [manhattan $from [iterm_point $iterm]])}]
    }
  }
  if {$longest >= $clock_ruled_length || [string match clock_trunk_* [$inst getName]]} {
    lappend ruled_nets [$net getName]
  }
}
lappend ruled_nets core_clk
foreach net [lsort -unique $ruled_nets] {
  assign_ndr -ndr clock_trunk -net $net
}
puts "nets with the double rule: [llength [lsort -unique $ruled_nets]]"
set hand_cells [lmap gate $gates {$gate getName}]
foreach inst [$block getInsts] {
  if {[string match clock_* [$inst getName]]} {
    lappend hand_cells [$inst getName]
  }
}
set_dont_touch [get_cells [lsort -unique $hand_cells]]
set_dont_touch [get_nets $reset_tree_nets]

# Timing repair on the built tree at ss and ff, the port budgets now counted
# from the mean clock arrival
set ::clock_tree_built 1
read_sdc $::env(ODUSAR_SDC)
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_last_gasp
repair_timing -hold -hold_margin 0.1
set repair_points [lmap inst $planned_cells {$inst getLocation}]
set snapshot [placement_snapshot]
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
hold_moved_cells $planned_cells $repair_points $snapshot
check_placement -verbose
global_connect

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
write_verilog [file rootname $::env(OUT)].v

# Reports: gate arrivals, latency and skew per clock, slack at ss and ff
set report_dir [file rootname $::env(OUT)]_reports
file mkdir $report_dir
estimate_parasitics -placement
set arrivals [lmap gate $gates {get_property [get_pins [$gate getName]/CLK] arrival_max_rise}]
set trunk_report [open $report_dir/trunk.rpt w]
foreach gate $gates arrival $arrivals {
  puts $trunk_report [format "%-50s %.3f ns" [$gate getName] $arrival]
}
puts $trunk_report [format "spread %.3f ns" [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]]
close $trunk_report
puts [format "regional gates: clock arrivals %.3f to %.3f ns" \
  [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
report_design_area
foreach corner {slow fast} {
  report_clock_latency -corner $corner -digits 3 > $report_dir/latency_$corner.rpt
  report_clock_skew -corner $corner -digits 3 > $report_dir/skew_$corner.rpt
  report_clock_skew -hold -corner $corner -digits 3 >> $report_dir/skew_$corner.rpt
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

