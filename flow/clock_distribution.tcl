# core_clk distribution above the local trees: an inverter trunk from the pin, an
# inverting root beside the regional gates, and below each gate (and below the roots
# of the ungated and word-gate branches) a lead inverter, inverter repeaters and taps
# at the centres of the gate's sink clusters, with leaf inverters below the larger
# taps.

set db [ord::get_db]
set clock_cell_count 0
set part_prefix clock
set leaf_taps {}

proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}

proc manhattan {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc mean_point {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

proc median3 {a b c} {
  return [lindex [lsort -real [list $a $b $c]] 1]
}

# Macro keep-outs and the core, in um
set core_box [$block getCoreArea]
set core_limits [list [expr {[$core_box xMin] / double($dbu)}] [expr {[$core_box yMin] / double($dbu)}] \
  [expr {[$core_box xMax] / double($dbu)}] [expr {[$core_box yMax] / double($dbu)}]]
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] / double($dbu) - $macro_halo}] [expr {[$box yMin] / double($dbu) - $macro_halo}] \
      [expr {[$box xMax] / double($dbu) + $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]
  }
}

# Free strips between the macro columns and bands between the macro rows, from
# the macros' extents: the spine runs up the widest strip, the ribs along the bands
proc free_gaps {intervals low high} {
  set gaps {}
  set edge $low
  foreach interval [lsort -real -index 0 $intervals] {
    lassign $interval start end
    if {$start > $edge} {
      lappend gaps [list $edge $start]
    }
    set edge [expr {max($edge, $end)}]
  }
  if {$high > $edge} {
    lappend gaps [list $edge $high]
  }
  return $gaps
}
set strips [free_gaps [lmap box $keepouts {list [lindex $box 0] [lindex $box 2]}] \
  [lindex $core_limits 0] [lindex $core_limits 2]]
set bands [free_gaps [lmap box $keepouts {list [lindex $box 1] [lindex $box 3]}] \
  [lindex $core_limits 1] [lindex $core_limits 3]]
set widest [lindex [lsort -real -decreasing -index 2 [lmap strip $strips {
  list {*}$strip [expr {[lindex $strip 1] - [lindex $strip 0]}]
}]] 0]
set clock_spine_x [expr {([lindex $widest 0] + [lindex $widest 1]) / 2.0}]
set clock_spine_width [lindex $widest 2]
set clock_bands [lmap band $bands {expr {([lindex $band 0] + [lindex $band 1]) / 2.0}}]
puts [format "clock spine at x %.1f um in a strip %.1f um wide, bands at y %s um, strips at x %s um" $clock_spine_x \
  $clock_spine_width [join [lmap band $clock_bands {format %.1f $band}] {, }] \
  [join [lmap strip $strips {format %.1f-%.1f {*}$strip}] {, }]]

# A point moved out of any macro's halo to the nearest free edge, and into the core
proc clear_point {point} {
  lassign $point x y
  lassign $::core_limits core_x0 core_y0 core_x1 core_y1
  set x [expr {min(max($x, $core_x0 + 5.0), $core_x1 - 15.0)}]
  set y [expr {min(max($y, $core_y0 + 5.0), $core_y1 - 5.0)}]
  foreach box $::keepouts {
    lassign $box x0 y0 x1 y1
    if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
      set moves [list [list [expr {$x - $x0}] [expr {$x0 - 2.0}] $y] [list [expr {$x1 - $x}] [expr {$x1 + 2.0}] $y] \
        [list [expr {$y - $y0}] $x [expr {$y0 - 2.0}]] [list [expr {$y1 - $y}] $x [expr {$y1 + 2.0}]]]
      lassign [lindex [lsort -real -index 0 $moves] 0] shift x y
    }
  }
  return [list $x $y]
}

proc output_of {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "[$inst getName] has no output"
}

proc input_of {inst} {
  foreach name {A CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "[$inst getName] has no clock input"
}

proc iterm_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    set box [$iterm getBBox]
  } else {
    set box [$inst getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# A new clock cell at a free point, driving LOADS from INPUT_NET
proc clock_cell {master prefix point input_net loads} {
  set index [incr ::clock_cell_count]
  lassign [clear_point $point] x y
  set inst [odb::dbInst_create $::block [$::db findMaster $master] ${prefix}_$index]
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${prefix}_net_$index]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [output_of $inst] connect $net
  if {$input_net ne ""} {
    [input_of $inst] connect $input_net
  }
  lappend ::planned_cells $inst
  return $inst
}

# A cell of another kind in the place of one, on the same nets and name
proc replace_cell {inst master} {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set output_net [[output_of $inst] getNet]
  set input_net [[input_of $inst] getNet]
  set ::planned_cells [lsearch -all -inline -not -exact $::planned_cells $inst]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [output_of $inst] connect $output_net
  if {$input_net ne "NULL"} {
    [input_of $inst] connect $input_net
  }
  lappend ::planned_cells $inst
  return $inst
}

# The word gates' taps are balanced below the gates
proc drives_gate {inst} {
  foreach iterm [[[output_of $inst] getNet] getITerms] {
    if {![$iterm isOutputSignal] && [string match *__sdlclkp_* [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# A cell taken out of the clock path again, its loads back on its input net
proc remove_ahead {inst} {
  set input_net [[input_of $inst] getNet]
  set output_net [[output_of $inst] getNet]
  foreach iterm [$output_net getITerms] {
    if {![$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  set ::planned_cells [lsearch -all -inline -not -exact $::planned_cells $inst]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output_net
}

# Sinks below a net in clusters: each unit's sinks split at the median of the
# wider side down to clock_tap_sinks within clock_tap_extent um. A cluster of
# fewer than clock_tap_min_sinks joins the nearest larger cluster of the net
# within half that extent
proc split_sinks {members {most ""} {extent ""}} {
  if {$most eq ""} {
    set most $::clock_tap_sinks
    set extent $::clock_tap_extent
  }
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $members]
  if {$count == 1 || ($count <= $most && $width + $height <= $extent)} {
    return [list $members]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -real -index $axis $members]
  set half [expr {$count / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $most $extent] \
    [split_sinks [lrange $sorted $half end] $most $extent]]
}

proc sink_clusters {net} {
  set units {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set unit [lindex [split [[$iterm getInst] getName] .] 0]
    if {$::clock_spare_clusters && [is_spare_sink $iterm]} {
      set unit spare
    }
    dict lappend units $unit [list {*}[iterm_point $iterm] $iterm]
  }
  set clusters {}
  set spare_clusters {}
  foreach unit [lsort [dict keys $units]] {
    if {$unit eq "spare"} {
      set spare_clusters [split_sinks [dict get $units $unit] $::clock_spare_tap_sinks $::clock_spare_tap_extent]
    } else {
      lappend clusters {*}[split_sinks [dict get $units $unit]]
    }
  }
  set large [lmap cluster $clusters {expr {[llength $cluster] >= $::clock_tap_min_sinks ? $cluster : [continue]}}]
  if {[llength $large] == 0} {
    return [concat $clusters $spare_clusters]
  }
  set centres [lmap cluster $large {mean_point $cluster}]
  set small {}
  foreach cluster $clusters {
    if {[llength $cluster] >= $::clock_tap_min_sinks} {
      continue
    }
    set here [mean_point $cluster]
    lassign [lindex [lsort -real -index 1 [lmap centre $centres index [lsearch -all $centres *] {
      list $index [manhattan $here $centre]
    }]] 0] best distance
    if {$distance <= $::clock_tap_extent / 2} {
      lset large $best [concat [lindex $large $best] $cluster]
    } else {
      lappend small $cluster
    }
  }
  set clusters [concat $large $small $spare_clusters]
  if {!$::branch_gated} {
    set clusters [merge_clusters $clusters]
  }
  return $clusters
}

# The ungated branch runs at idle, and its clusters, split unit by unit at the
# median, left many taps of one to three sinks side by side: 51 of its 213 taps
# on route-42 had one sink, three of them within 60 um, and the idle clock took
# 26.5 mW. Pairs of clusters whose union still fits one tap (clock_tap_sinks
# within clock_tap_extent um, or for spare flops alone clock_spare_tap_sinks
# within clock_spare_tap_extent um) merge, the pair of smallest union first
proc merge_clusters {clusters} {
  set boxes {}
  foreach cluster $clusters {
    set xs [lmap member $cluster {lindex $member 0}]
    set ys [lmap member $cluster {lindex $member 1}]
    set spare_only 1
    foreach member $cluster {
      if {![is_spare_sink [lindex $member 2]]} {
        set spare_only 0
        break
      }
    }
    lappend boxes [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
      [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys] [llength $cluster] $spare_only]
  }
  set before [llength $clusters]
  while 1 {
    set best ""
    set count [llength $boxes]
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $boxes $i] ax0 ay0 ax1 ay1 an as
      for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
        lassign [lindex $boxes $j] bx0 by0 bx1 by1 bn bs
        set size [expr {(max($ax1, $bx1) - min($ax0, $bx0)) + (max($ay1, $by1) - min($ay0, $by0))}]
        set sinks [expr {$an + $bn}]
        if {$as && $bs} {
          set fits [expr {$sinks <= $::clock_spare_tap_sinks && $size <= $::clock_spare_tap_extent}]
        } else {
          set fits [expr {$sinks <= $::clock_tap_sinks && $size <= $::clock_tap_extent}]
        }
        if {$fits && ($best eq "" || $size < [lindex $best 0])} {
          set best [list $size $i $j]
        }
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best size i j
    lassign [lindex $boxes $i] ax0 ay0 ax1 ay1 an as
    lassign [lindex $boxes $j] bx0 by0 bx1 by1 bn bs
    lset boxes $i [list [expr {min($ax0, $bx0)}] [expr {min($ay0, $by0)}] [expr {max($ax1, $bx1)}] \
      [expr {max($ay1, $by1)}] [expr {$an + $bn}] [expr {$as && $bs}]]
    lset clusters $i [concat [lindex $clusters $i] [lindex $clusters $j]]
    set boxes [lreplace $boxes $j $j]
    set clusters [lreplace $clusters $j $j]
  }
  puts "ungated clusters: $before merged into [llength $clusters]"
  return $clusters
}

# Spare islands' flops: their own clusters over a wider extent, since they load
# a tap with little more than its wire
proc is_spare_sink {iterm} {
  return [string match spare_* [[$iterm getInst] getName]]
}

# Plan nodes: kind (tap or node), point, children
proc plan_node {kind point children {inst ""}} {
  set id [incr ::plan_count]
  set ::plan($id) [dict create kind $kind point $point children $children inst $inst]
  return $id
}

proc subtree_point {id} {
  return [dict get $::plan($id) point]
}

# Tree per gate: a shortest-path tree from the source. Taps are joined nearest
# first, each to the point of the tree that keeps its path from the source
# shortest and, among those, adds the least wire, so that every tap is reached
# on a monotone path and paths share their way out of the centre
proc plan_tree {origin taps} {
  set root [plan_node node $origin {}]
  set joints [list [list $root 0.0]]
  set order [lsort -real -index 1 [lmap tap $taps {list $tap [manhattan $origin [subtree_point $tap]]}]]
  foreach entry $order {
    set tap [lindex $entry 0]
    set here [subtree_point $tap]
    set best ""
    set best_cost {}
    foreach joint $joints {
      lassign $joint node path
      set added [manhattan [subtree_point $node] $here]
      set cost [list [expr {round(($path + $added) / 25.0)}] $added]
      if {$best eq "" || [lindex $cost 0] < [lindex $best_cost 0] ||
          ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
        set best $joint
        set best_cost $cost
      }
    }
    lassign $best node path

    # The tap hangs on a branch point of its own at its place
    set joint [plan_node node $here [list $tap]]
    dict lappend ::plan($node) children $joint
    lappend joints [list $joint [expr {$path + [manhattan [subtree_point $node] $here]}]]
  }
  return $root
}

# Express lines: the taps grouped by k-means into regions of about
# clock_region_taps, one repeated line from the source to each region's centre,
# and the region's taps fanned out from there
proc plan_express {origin taps} {
  set count [expr {max(1, int(ceil([llength $taps] / double($::clock_region_taps))))}]
  set points [lmap tap $taps {subtree_point $tap}]

  # Seeds: the tap farthest from the source, then each next farthest from all seeds
  set centres [list [lindex [lsort -real -decreasing -index 1 [lmap point $points {list $point [manhattan $origin $point]}]] 0 0]]
  while {[llength $centres] < $count} {
    set far [lindex [lsort -real -decreasing -index 1 [lmap point $points {
      list $point [tcl::mathfunc::min {*}[lmap centre $centres {manhattan $centre $point}]]
    }]] 0 0]
    lappend centres $far
  }
  for {set round 0} {$round < 20} {incr round} {
    set members [lrepeat $count {}]
    foreach tap $taps point $points {
      set nearest [lindex [lsort -real -index 1 [lmap centre $centres index [lsearch -all $centres *] {
        list $index [manhattan $centre $point]
      }]] 0 0]
      lset members $nearest [concat [lindex $members $nearest] [list $tap]]
    }
    set members [lmap group $members {
      if {[llength $group] == 0} {
        continue
      }
      set group
    }]
    set moved [lmap group $members {mean_point [lmap tap $group {subtree_point $tap}]}]
    if {$moved eq $centres} {
      break
    }
    set centres $moved
    set count [llength $centres]
  }
  return [lmap group $members centre $centres {plan_node node [region_hub $origin $group $centre] $group}]
}

# A region's branch point: of the centre, the taps' points and a grid over the
# taps' extent, the point whose latest tap is reached soonest from the source,
# with a little weight on the wire to the taps. At the centre, a region's taps
# nearer the source were reached out and back (route-21: a tap 0.73 mm from its
# gate over about 3 mm, and the packetizer gate's latest tap 1.82 mm from it
# over 2.6 mm)
proc edge_cost {from to} {
  edge_path $from $to
  return $::edge_costs([list $from $to])
}

proc region_hub {origin taps centre} {
  set extras [lmap tap $taps {
    expr {[dict exists $::leaf_taps [[dict get $::plan($tap) inst] getName]] ? $::clock_hub_leaf_length : 0.0}
  }]
  return [hub_point $origin [lmap tap $taps {subtree_point $tap}] $centre $extras]
}

# EXTRAS: what each point's own cells cost after it, as a length of wire
proc hub_point {origin points centre {extras {}}} {
  if {[llength $extras] == 0} {
    set extras [lrepeat [llength $points] 0.0]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set candidates [concat [list $centre] $points]
  set steps $::clock_hub_grid
  for {set i 0} {$i <= $steps} {incr i} {
    for {set j 0} {$j <= $steps} {incr j} {
      lappend candidates [list [expr {$x0 + ($x1 - $x0) * $i / double($steps)}] [expr {$y0 + ($y1 - $y0) * $j / double($steps)}]]
    }
  }
  set best ""
  set best_cost 0.0
  foreach candidate $candidates {
    set hub [clear_point $candidate]
    set lead [edge_cost $origin $hub]
    set latest 0.0
    set wire 0.0
    foreach point $points extra $extras {
      set cost [edge_cost $hub $point]
      set latest [expr {max($latest, $lead + $cost + $extra)}]
      set wire [expr {$wire + $cost}]
    }
    set cost [expr {$latest + $::clock_hub_wire_weight * $wire / [llength $points]}]
    if {$best eq "" || $cost < $best_cost} {
      set best $hub
      set best_cost $cost
    }
  }
  return $best
}

# Spines and ribs: a spine up and down the centre region with a branch point at
# each band, ribs along the bands east and west with a point at each tap
proc plan_spine {origin taps} {
  set spine_x $::clock_spine_x
  set half_width [expr {$::clock_spine_width / 2.0}]
  set by_band {}
  foreach tap $taps {
    lassign [subtree_point $tap] x y
    set band [lindex [lsort -real -index 1 [lmap band_y $::clock_bands {list $band_y [expr {abs($band_y - $y)}]}]] 0 0]
    if {abs($x - $spine_x) <= $half_width} {
      set side centre
    } elseif {$x < $spine_x} {
      set side west
    } else {
      set side east
    }
    dict lappend by_band $band [list $side $tap]
  }
  set origin_y [lindex $origin 1]
  set south {}
  set north {}
  foreach band [lsort -real [dict keys $by_band]] {
    if {$band < $origin_y - 1.0} {
      lappend south $band
    } else {
      lappend north $band
    }
  }
  set chains {}
  foreach bands [list [lreverse $south] $north] {
    set next ""
    foreach band [lreverse $bands] {
      set children {}
      foreach side {west east} {
        set rib_taps [lmap entry [dict get $by_band $band] {
          expr {[lindex $entry 0] eq $side ? [lindex $entry 1] : [continue]}
        }]
        if {[llength $rib_taps] > 0} {
          lappend children [plan_rib $band $side $rib_taps]
        }
      }
      foreach entry [dict get $by_band $band] {
        if {[lindex $entry 0] eq "centre"} {
          lappend children [lindex $entry 1]
        }
      }
      if {$next ne ""} {
        lappend children $next
      }
      set next [plan_node node [list $spine_x $band] $children]
    }
    if {$next ne ""} {
      lappend chains $next
    }
  }
  return $chains
}

proc plan_rib {band side taps} {
  set sign [expr {$side eq "west" ? -1 : 1}]
  set step $::clock_stage_met3
  set points {}
  foreach tap $taps {
    set reach [expr {$sign * ([lindex [subtree_point $tap] 0] - $::clock_spine_x)}]
    set index [expr {max(1, round($reach / $step))}]
    dict lappend points $index $tap
  }
  set last [tcl::mathfunc::max {*}[dict keys $points]]
  set next ""
  for {set index $last} {$index >= 1} {incr index -1} {
    set children [expr {[dict exists $points $index] ? [dict get $points $index] : {}}]
    if {$next ne ""} {
      lappend children $next
    }
    set x [expr {$::clock_spine_x + $sign * $index * $step}]
    if {$index == $last && [dict exists $points $index]} {
      set x [lindex [mean_point [lmap tap [dict get $points $index] {subtree_point $tap}]] 0]
    }
    set next [plan_node node [list $x $band] $children]
  }
  return $next
}

# Branch points with more than three edges get branch points of their own at
# the same place, each with a share of the edges by direction, so that no
# driver takes more than three inputs
proc limit_fanout {id} {
  if {[dict get $::plan($id) kind] eq "tap"} {
    return
  }
  set children [dict get $::plan($id) children]
  if {[llength $children] > 3} {
    set point [dict get $::plan($id) point]
    set sorted [lsort -real -index 1 [lmap child $children {
      lassign [subtree_point $child] x y
      list $child [expr {atan2($y - [lindex $point 1], $x - [lindex $point 0])}]
    }]]
    set groups {}
    set size [expr {int(ceil([llength $sorted] / 3.0))}]
    for {set k 0} {$k < [llength $sorted]} {incr k $size} {
      set members [lmap entry [lrange $sorted $k [expr {$k + $size - 1}]] {lindex $entry 0}]
      lappend groups [expr {[llength $members] == 1 ? [lindex $members 0] : [plan_node node $point $members]}]
    }
    dict set ::plan($id) children $groups
    set children $groups
  }
  foreach child $children {
    limit_fanout $child
  }
}

# Repeaters on an edge, then the child. Branch points carry no cell: each
# driver's stage (wire and the inputs that it drives) is shared among the
# edges below a branch point, and a repeater starts a new stage where an edge
# uses up its share. The count of inverters from the branch source to each tap
# output is kept even
# Edge paths: the L or the Z through a strip or band that crosses the least macro
# area, then the shortest. A straight L across an SRAM made the router detour,
# and the stage behind it ran 0.2 to 0.5 ns slower than planned (route-19)
proc blocked_length {a b} {
  lassign $a x0 y0
  lassign $b x1 y1
  set inside 0.0
  foreach box $::keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$y0 == $y1 && $y0 > $by0 && $y0 < $by1} {
      set inside [expr {$inside + max(0.0, min(max($x0, $x1), $bx1) - max(min($x0, $x1), $bx0))}]
    } elseif {$x0 == $x1 && $x0 > $bx0 && $x0 < $bx1} {
      set inside [expr {$inside + max(0.0, min(max($y0, $y1), $by1) - max(min($y0, $y1), $by0))}]
    }
  }
  return $inside
}

proc path_length {path} {
  set length 0.0
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set length [expr {$length + [manhattan $a $b]}]
  }
  return $length
}

proc edge_path {from to} {
  set key [list $from $to]
  if {[info exists ::edge_paths($key)]} {
    return $::edge_paths($key)
  }
  lassign $from x0 y0
  lassign $to x1 y1
  set candidates [list [list $from [list $x1 $y0] $to] [list $from [list $x0 $y1] $to]]
  foreach strip $::strips {
    set x [expr {([lindex $strip 0] + [lindex $strip 1]) / 2.0}]
    lappend candidates [list $from [list $x $y0] [list $x $y1] $to]
  }
  foreach band $::bands {
    set y [expr {([lindex $band 0] + [lindex $band 1]) / 2.0}]
    lappend candidates [list $from [list $x0 $y] [list $x1 $y] $to]
  }
  set best ""
  set best_cost 0.0
  foreach path $candidates {
    set blocked 0.0
    foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
      set blocked [expr {$blocked + [blocked_length $a $b]}]
    }
    set cost [expr {10.0 * $blocked + [path_length $path]}]
    if {$best eq "" || $cost < $best_cost} {
      set best $path
      set best_cost $cost
    }
  }
  set ::edge_paths($key) $best
  set ::edge_costs($key) $best_cost
  return $best
}

proc stage_count {from to} {
  return [expr {[path_length [edge_path $from $to]] / $::clock_stage_met3}]
}

proc along {from to share} {
  set path [edge_path $from $to]
  set left [expr {$share * [path_length $path]}]
  foreach a [lrange $path 0 end-1] b [lrange $path 1 end] {
    set step [manhattan $a $b]
    if {$left <= $step && $step > 0.0} {
      set fraction [expr {$left / $step}]
      return [list [expr {[lindex $a 0] + $fraction * ([lindex $b 0] - [lindex $a 0])}] \
        [expr {[lindex $a 1] + $fraction * ([lindex $b 1] - [lindex $a 1])}]]
    }
    set left [expr {$left - $step}]
  }
  return $to
}

# Share of a stage that the inputs at the ends of these edges take: a tap's
# small inverter, or a repeater
proc pin_stages {children} {
  set total 0.0
  foreach child $children {
    set small [expr {[dict get $::plan($child) kind] eq "tap" &&
      [[dict get $::plan($child) inst] getMaster] eq [$::db findMaster $::clock_tap_inverter]}]
    set total [expr {$total + ($small ? $::clock_tap_pin_stage : $::clock_pin_stage)}]
  }
  return $total
}

proc realize {id from net parity budget} {
  set kind [dict get $::plan($id) kind]
  set point [dict get $::plan($id) point]
  set stages [stage_count $from $point]

  # Shares of the edge at which repeaters stand
  set shares {}
  if {$budget < $::clock_least_share && ($kind eq "node" || $stages > $budget)} {
    set budget 0.0
    set stages [expr {max($stages, 1e-3)}]
  }
  if {$stages > $budget} {
    set reach $budget
    while {$reach < $stages} {
      lappend shares [expr {$reach / $stages}]
      set reach [expr {$reach + 1.0}]
    }
    set left [expr {1.0 - ($stages - [lindex $shares end] * $stages)}]
  } else {
    set left [expr {$budget - $stages}]
  }
  # A tap that would see the inverted clock becomes a buffer of the same strength. A tap
  # over leaf inverters must put out the inverted clock. A tap over gates, and a tap
  # without leaves below a gate, gets one more repeater on its edge instead: a
  # clkbuf_16 takes 0.15 to 0.2 ns more than an inverter, and those branches were
  # the latest (route-21, and the tree step after it). The ungated branch keeps its
  # buffers, since its cells run at idle too
  set leaves [expr {$kind eq "tap" && [dict exists $::leaf_taps [[dict get $::plan($id) inst] getName]]}]
  if {$kind eq "tap" && ($parity + [llength $shares] + 1 + $leaves) % 2 == 1 &&
      ([drives_gate [dict get $::plan($id) inst]] || (!$leaves && $::branch_gated))} {
    set count [expr {[llength $shares] + 1}]
    set first [expr {$stages > 0.0 ? min($budget / $stages, 1.0 / $count) : 0.0}]
    set shares {}
    for {set k 0} {$k < $count} {incr k} {
      lappend shares [expr {$first + $k * (1.0 - $first) / $count}]
    }
  }
  if {$kind eq "tap" && ($parity + [llength $shares] + 1 + $leaves) % 2 == 1} {
    dict set ::plan($id) inst [replace_cell [dict get $::plan($id) inst] [dict get $::tap_buffers \
      [[[dict get $::plan($id) inst] getMaster] getName]]]
  }

  # Repeaters from the far end back, so that each drives the one placed before it
  set loads {}
  if {$kind eq "tap"} {
    set loads [list [input_of [dict get $::plan($id) inst]]]
  }
  set first_net ""
  if {$kind eq "node"} {
    if {[llength $shares] == 0} {
      set first_net $net
    } else {
      set last [clock_cell $::clock_inverter ${::part_prefix}_arm [along $from $point [lindex $shares end]] "" {}]
      set first_net [[output_of $last] getNet]
      set loads [list [input_of $last]]
      set shares [lrange $shares 0 end-1]
    }
  }
  foreach share [lreverse $shares] {
    set repeater [clock_cell $::clock_inverter ${::part_prefix}_arm [along $from $point $share] "" $loads]
    set loads [list [input_of $repeater]]
  }
  foreach iterm $loads {
    $iterm connect $net
  }
  set repeaters [expr {[llength $shares] + ($kind eq "node" && $first_net ne $net)}]
  set parity [expr {$parity + $repeaters}]
  lappend ::planned_edges [list $from $point $repeaters]
  if {$kind eq "tap"} {
    return
  }

  set children [dict get $::plan($id) children]
  set share [expr {max(0.0, $left + $::clock_pin_stage - [pin_stages $children]) / [llength $children]}]
  foreach child $children {
    realize $child $point $first_net $parity $share
  }
}

# Taps over one cluster: a clkinv_16 alone over a small, close one, else a small
# tap over leaf inverters. A small cluster that is spread, or one that would need
# more leaves than a tap can drive, is halved
proc cluster_taps {cluster} {
  set loads [lmap member $cluster {lindex $member 2}]
  if {$::clock_spare_clusters && [is_spare_sink [lindex $loads 0]]} {
    set point [mean_point $cluster]
    set inst [clock_cell $::clock_inverter ${::part_prefix}_tap $point "" $loads]
    return [list [list $inst $point [llength $loads]]]
  }
  set xs [lmap member $cluster {lindex $member 0}]
  set ys [lmap member $cluster {lindex $member 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set groups {}
  if {[llength $loads] > $::clock_direct_sinks} {
    set groups [split_sinks $cluster $::clock_leaf_sinks $::clock_leaf_extent]
  }
  if {([llength $loads] <= $::clock_direct_sinks && $width + $height > $::clock_direct_extent) ||
      [llength $groups] > $::clock_tap_leaves} {
    set sorted [lsort -real -index [expr {$width >= $height ? 0 : 1}] $cluster]
    set half [expr {[llength $sorted] / 2}]
    return [concat [cluster_taps [lrange $sorted 0 [expr {$half - 1}]]] [cluster_taps [lrange $sorted $half end]]]
  }
  if {[llength $loads] <= $::clock_direct_sinks} {
    set point [mean_point $cluster]
    set inst [clock_cell $::clock_inverter ${::part_prefix}_tap $point "" $loads]
    return [list [list $inst $point [llength $loads]]]
  }
  set leaf_inputs {}
  set leaf_points {}
  foreach group $groups {
    set leaf [clock_cell $::clock_leaf_inverter ${::part_prefix}_leaf [mean_point $group] "" [lmap member $group {lindex $member 2}]]
    lappend leaf_inputs [input_of $leaf]
    lappend leaf_points [mean_point $group]
  }
  set point [mean_point $leaf_points]
  set inst [clock_cell $::clock_tap_inverter ${::part_prefix}_tap $point "" $leaf_inputs]
  dict set ::leaf_taps [$inst getName] 1
  return [list [list $inst $point [llength $loads]]]
}

# One branch: taps at the centres of its clusters, the plan above them, and a
# lead inverter beside the source. The tree builder's local trees below small
# taps took two clkbuf_16 levels, 0.7 ns (route-14), so leaf inverters replace them
proc build_distribution {source_iterm structure} {
  set net [$source_iterm getNet]
  set ::branch_gated [string match *__sdlclkp_* [[[$source_iterm getInst] getMaster] getName]]
  set origin [iterm_point $source_iterm]
  set taps {}
  set sizes {}

  # Spare flops within clock_spare_join of a register of the branch leave the net
  # for now, and join that register's tap or leaf once the branch is built
  set joins [spare_joins $net]
  foreach join $joins {
    [lindex $join 0] disconnect
  }
  foreach cluster [sink_clusters $net] {
    foreach tap [cluster_taps $cluster] {
      lassign $tap inst point size
      lappend taps [plan_node tap $point {} $inst]
      lappend sizes $size
    }
  }

  set lead [clock_cell $::clock_inverter ${::part_prefix}_lead $origin $net {}]
  set lead_net [[output_of $lead] getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal] && [$iterm getInst] ne $lead} {
      error "[[$iterm getInst] getName] is left on the source net of [[$source_iterm getInst] getName]"
    }
  }
  if {$structure eq "tree"} {
    set tops [dict get $::plan([plan_tree $origin $taps]) children]
  } elseif {$structure eq "express"} {
    set tops [plan_express $origin $taps]
  } else {
    set tops [plan_spine $origin $taps]
  }
  set top [plan_node node $origin $tops]
  limit_fanout $top
  set tops [dict get $::plan($top) children]
  set share [expr {max(0.0, 1.0 + $::clock_pin_stage - [pin_stages $tops]) / [llength $tops]}]
  foreach top $tops {
    realize $top $origin $lead_net 1 $share
  }
  foreach join $joins {
    lassign $join spare register
    $spare connect [$register getNet]
  }
  puts [format "branch %s: %d taps of %d to %d sinks, %d spare flops beside its registers" \
    [[$source_iterm getInst] getName] [llength $taps] \
    [tcl::mathfunc::min {*}$sizes] [tcl::mathfunc::max {*}$sizes] [llength $joins]]
}

# Pairs of a spare flop's clock pin and the nearest register clock pin of the same
# net, where that lies within clock_spare_join um. Each island clustered on its own
# took a tap and its repeaters: the ungated branch grew from 138 taps to 326, and the
# clock's idle power from 20.0 to 32.8 mW (route-30)
proc spare_joins {net} {
  if {$::clock_spare_join <= 0.0} {
    return {}
  }
  set spares {}
  set registers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    if {[is_spare_sink $iterm]} {
      lappend spares [list {*}[iterm_point $iterm] $iterm]
    } else {
      lappend registers [list {*}[iterm_point $iterm] $iterm]
    }
  }
  set joins {}
  foreach spare $spares {
    set best ""
    foreach register $registers {
      set distance [manhattan $spare $register]
      if {$distance <= $::clock_spare_join && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance [lindex $register 2]]
      }
    }
    if {$best ne ""} {
      lappend joins [list [lindex $spare 2] [lindex $best 1]]
    }
  }
  return $joins
}

# Reset trees: the source of each large tree is the first cell ahead of its
# reset pins that is not a buffer
proc reset_sources {least} {
  set counts {}
  foreach inst [$::block getInsts] {
    foreach name {RESET_B SET_B} {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        continue
      }
      set driver [driver_through_buffers [$iterm getNet]]
      if {$driver ne ""} {
        dict incr counts $driver
      }
    }
  }
  return [dict keys [dict filter $counts script {driver count} {expr {$count >= $least}}]]
}

proc is_buffer {inst} {
  return [regexp {__(buf|clkbuf|bufbuf)_[0-9]+$} [[$inst getMaster] getName]]
}

proc driver_through_buffers {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![is_buffer [$driver getInst]]} {
      return $driver
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Planned cells on the free sites nearest their planned points, held there FIRM,
# so that legalisation moves the other cells instead. Legalised with the rest, a
# repeater in the crowded line strip went 714 um, beyond an SRAM, and its tap
# became the latest of the tree step by 0.2 ns (cts-06). Only cells left at their
# planned points are taken, and the sites of FIRM and FIXED cells count as taken
proc hold_planned_cells {cells search_rows} {
  set block $::block
  set row_pitch [expr {round($::row_height * $::dbu)}]
  set site_pitch [expr {round($::site_width * $::dbu)}]
  set segments {}
  set orients {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend segments [$box yMin] [list [$box xMin] [$box xMax]]
    dict set orients [$box yMin] [$row getOrient]
  }
  set occupied {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
      continue
    }
    set box [$inst getBBox]
    foreach y [dict keys $segments] {
      if {$y < [$box yMax] && $y + $row_pitch > [$box yMin]} {
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
      }
    }
  }
  set moved 0
  set farthest 0.0
  foreach inst $cells {
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set width [[$inst getMaster] getWidth]
    lassign [$inst getLocation] want_x want_y
    set best ""
    set rows [lsort -integer -index 1 [lmap y [dict keys $segments] {
      expr {abs($y - $want_y) <= $search_rows * $row_pitch ? [list $y [expr {abs($y - $want_y)}]] : [continue]}
    }]]
    foreach entry $rows {
      lassign $entry y dy
      if {$best ne "" && $dy >= [lindex $best 0]} {
        break
      }
      set taken [expr {[dict exists $occupied $y] ? [lsort -integer -index 0 [dict get $occupied $y]] : {}}]
      foreach segment [dict get $segments $y] {
        lassign $segment seg_x0 seg_x1
        set start $seg_x0
        foreach interval [concat $taken [list [list $seg_x1 $seg_x1]]] {
          lassign $interval x0 x1
          if {$x1 <= $start} {
            continue
          }
          set end [expr {min($x0, $seg_x1)}]
          if {$end - $start >= $width} {
            set x [expr {min(max($want_x, $start), $end - $width)}]
            set x [expr {$seg_x0 + ($x - $seg_x0) / $site_pitch * $site_pitch}]
            if {$x < $start} {
              incr x $site_pitch
            }
            if {$x + $width <= $end} {
              set cost [expr {$dy + abs($x - $want_x)}]
              if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $x $y]
              }
            }
          }
          set start [expr {max($start, $x1)}]
          if {$start >= $seg_x1} {
            break
          }
        }
      }
    }
    if {$best eq ""} {
      continue
    }
    lassign $best cost x y
    $inst setOrient [dict get $orients $y]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend occupied $y [list $x [expr {$x + $width}]]
    incr moved
    set farthest [expr {max($farthest, double($cost) / $::dbu)}]
  }
  puts [format "planned cells held: %d, the farthest %.1f um from its planned point" $moved $farthest]
}

# Planned cells that legalisation moved more than clock_hold_distance um from their
# planned points. Every cell then goes back to where it stood before that
# legalisation, those cells are held FIRM on the free sites nearest their planned
# points, and legalisation runs again, so that the other cells spread round them
# at once. Moved back one by one after legalisation, they pushed ordinary cells
# out of the full line strip, one flop 440 um, and its tap's clock pins broke the
# slew limit at tt (route-32)
proc placement_snapshot {} {
  set snapshot {}
  foreach inst [$::block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend snapshot [list $inst {*}[$inst getLocation] [$inst getOrient]]
    }
  }
  return $snapshot
}

proc hold_moved_cells {cells points snapshot} {
  if {$::clock_hold_distance <= 0.0} {
    return
  }
  # Each pass holds the cells that the last legalisation moved far, since a cell
  # left free beside the held ones could lose its place in the next: a tap moved
  # 25 um in the first pass went 220 um in the second (route-34)
  for {set pass 1} {$pass <= 4} {incr pass} {
    set moved {}
    foreach inst $cells point $points {
      if {[$inst getPlacementStatus] ne "PLACED"} {
        continue
      }
      lassign [$inst getLocation] x y
      lassign $point want_x want_y
      if {abs($x - $want_x) + abs($y - $want_y) > $::clock_hold_distance * $::dbu} {
        lappend moved $inst
      }
    }
    puts "planned cells moved far by legalisation: [llength $moved] (pass $pass)"
    if {[llength $moved] == 0} {
      return
    }
    foreach entry $snapshot {
      lassign $entry inst x y orient
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setOrient $orient
        $inst setLocation $x $y
      }
    }
    hold_planned_cells $moved $::clock_hold_rows
    set_placement_padding -masters $::padded_masters -left 1 -right 1
    detailed_placement
  }
  puts "planned cells: legalisation still moved some far after four passes"
}
