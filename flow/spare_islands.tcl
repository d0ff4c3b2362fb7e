# Spare islands: sites kept through global placement, then a fixed mix of spare cells on each

proc spare_row_spans {block} {
  set spans {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend spans [$box yMin] [list [$box xMin] [$box xMax]]
  }
  return $spans
}

# Lower left corner of a free block of island rows nearest a point, or {} if none within reach
proc spare_site_near {spans point width rows reach} {
  lassign $point px py
  set best {}
  set best_cost 1e18
  set ys [lsort -integer [dict keys $spans]]
  foreach y $ys {
    if {abs($y - $py) > $reach} {
      continue
    }
    set covered {}
    set fits 1
    for {set k 0} {$k < $rows} {incr k} {
      set row_y [expr {$y + $k * $::spare_row_pitch}]
      if {![dict exists $spans $row_y]} {
        set fits 0
        break
      }
      lappend covered [dict get $spans $row_y]
    }
    if {!$fits} {
      continue
    }
    foreach span [lindex $covered 0] {
      lassign $span x0 x1
      set x [expr {max($x0, min($px - $width / 2, $x1 - $width))}]
      set x [expr {$x - ($x - $x0) % $::spare_site_pitch}]
      if {$x < $x0 || $x + $width > $x1} {
        continue
      }
      set inside 1
      foreach row_spans [lrange $covered 1 end] {
        set found 0
        foreach other $row_spans {
          if {[lindex $other 0] <= $x && [lindex $other 1] >= $x + $width} {
            set found 1
            break
          }
        }
        if {!$found} {
          set inside 0
          break
        }
      }
      if {!$inside} {
        continue
      }
      set cost [expr {abs($x + $width / 2 - $px) + abs($y - $py)}]
      if {$cost < $best_cost && $cost <= $reach} {
        set best_cost $cost
        set best [list $x $y]
      }
    }
  }
  return $best
}

# Sites for the islands: candidates on a fine lattice, moved onto free rows, then
# chosen one at a time where they bring the most row points within reach
proc keep_spare_sites {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set ::spare_row_pitch [expr {round($::row_height * $dbu)}]
  set ::spare_site_pitch [expr {round($::site_width * $dbu)}]
  set width [expr {round($::spare_island_width * $dbu)}]
  set height [llength $::spare_island_rows]
  set island_height [expr {$height * $::spare_row_pitch}]
  set pitch [expr {round($::spare_island_pitch * $dbu)}]
  set aim [expr {round($::spare_island_reach * $dbu)}]
  set spans [spare_row_spans $block]

  # Row points to reach
  set samples {}
  set step [expr {round($::spare_sample_step * $dbu)}]
  set row_index 0
  foreach y [lsort -integer [dict keys $spans]] {
    if {[incr row_index] % $::spare_sample_rows} {
      continue
    }
    foreach span [dict get $spans $y] {
      for {set x [lindex $span 0]} {$x <= [lindex $span 1]} {incr x $step} {
        lappend samples [list $x $y]
      }
    }
  }

  # Candidates and the row points that each reaches, none beside the clock root
  # and gates, whose sites the tree step needs
  set hub [lmap value [[odb::dbStringProperty_find $block trunk_point] getValue] {expr {round($value * $dbu)}}]
  set clearance [expr {round($::spare_hub_clearance * $dbu)}]
  set candidates {}
  set fine [expr {round($::spare_candidate_step * $dbu)}]
  for {set y [$core yMin]} {$y < [$core yMax]} {incr y $fine} {
    for {set x [$core xMin]} {$x < [$core xMax]} {incr x $fine} {
      set site [spare_site_near $spans [list $x $y] $width $height [expr {$fine / 2}]]
      if {$site ne "" && abs([lindex $site 0] - [lindex $hub 0]) + abs([lindex $site 1] - [lindex $hub 1]) > $clearance} {
        dict set candidates $site {}
      }
    }
  }
  set reached {}
  dict for {site unused} $candidates {
    lassign $site sx sy
    set list {}
    set index 0
    foreach sample $samples {
      lassign $sample x y
      set dx [expr {$x < $sx ? $sx - $x : ($x > $sx + $width ? $x - $sx - $width : 0)}]
      set dy [expr {$y < $sy ? $sy - $y : ($y > $sy + $island_height ? $y - $sy - $island_height : 0)}]
      if {$dx + $dy <= $aim} {
        lappend list $index
      }
      incr index
    }
    dict set reached $site $list
  }

  # Greedy cover
  set covered [lrepeat [llength $samples] 0]
  set left [llength $samples]
  set sites {}
  while {$left > 0} {
    set best ""
    set best_gain 0
    dict for {site list} $reached {
      set gain 0
      foreach index $list {
        if {![lindex $covered $index]} {
          incr gain
        }
      }
      if {$gain > $best_gain} {
        set best_gain $gain
        set best $site
      }
    }
    if {$best eq ""} {
      puts "spare islands: $left row points are out of reach of every site"
      break
    }
    lappend sites $best
    foreach index [dict get $reached $best] {
      if {![lindex $covered $index]} {
        lset covered $index 1
        incr left -1
      }
    }
    dict unset reached $best
  }
  puts [format "spare islands: %d sites from %d candidates, reaching %d row points within %.0f um" \
    [llength $sites] [dict size $candidates] [llength $samples] $::spare_island_reach]

  # South-west to north-east, lattice row by lattice row, so that the numbers read like the floorplan
  set keyed [lmap site $sites {list [expr {([lindex $site 1] - [$core yMin]) / $pitch}] [lindex $site 0] $site}]
  set ::spare_sites [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
  set ::spare_blockages {}
  foreach site $::spare_sites {
    lassign $site x y
    lappend ::spare_blockages [odb::dbBlockage_create $block $x $y [expr {$x + $width}] [expr {$y + $island_height}]]
  }
}

# Clock port behind a flop's clock pin, through buffers, inverters and clock gates
proc spare_clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach pin {CLK A} {
          set input [[$iterm getInst] findITerm $pin]
          if {$input ne "NULL"} {
            set next [$input getNet]
            break
          }
        }
      }
    }
    set net $next
  }
  return ""
}

# Site of an island of its own for clock NAME: at the register of that clock
# where the registers' unit (the unit most of them belong to) has the most cells
# within spare_unit_radius um over any other unit, the nearest block of island
# rows. Empty where the unit leads nowhere
proc domain_island_site {block flops name} {
  set dbu [$block getDbUnitsPerMicron]
  set radius [expr {round($::spare_unit_radius * $dbu)}]
  set points {}
  set units {}
  foreach flop $flops {
    if {[spare_clock_port [[lindex $flop 2] getNet]] ne $name} {
      continue
    }
    lappend points [lrange $flop 0 1]
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} [[[lindex $flop 2] getInst] getName] -> unit]} {
      dict incr units $unit
    }
  }
  if {[dict size $units] == 0} {
    return ""
  }
  set own [lindex [lsort -stride 2 -index 1 -integer -decreasing $units] 0]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set x0 [expr {[tcl::mathfunc::min {*}$xs] - $radius}]
  set x1 [expr {[tcl::mathfunc::max {*}$xs] + $radius}]
  set y0 [expr {[tcl::mathfunc::min {*}$ys] - $radius}]
  set y1 [expr {[tcl::mathfunc::max {*}$ys] + $radius}]
  set cells {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![regexp {^(u_[A-Za-z0-9_]+)\.} [$inst getName] -> unit]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
      lappend cells [list $x $y $unit]
    }
  }
  set best ""
  set best_lead 0
  foreach point [lsort -unique $points] {
    lassign $point px py
    set counts {}
    foreach cell $cells {
      lassign $cell x y unit
      if {abs($x - $px) + abs($y - $py) <= $radius} {
        dict incr counts $unit
      }
    }
    if {![dict exists $counts $own]} {
      continue
    }
    set others 0
    dict for {unit count} $counts {
      if {$unit ne $own} {
        set others [expr {max($others, $count)}]
      }
    }
    set lead [expr {[dict get $counts $own] - $others}]
    if {$lead > $best_lead} {
      set best_lead $lead
      set best $point
    }
  }
  if {$best eq ""} {
    puts "spare islands: no place where $own leads for $name"
    return ""
  }
  set width [expr {round($::spare_island_width * $dbu)}]
  set site [spare_site_near [spare_row_spans $block] $best $width [llength $::spare_island_rows] $radius]
  if {$site ne ""} {
    puts "spare islands: $own leads by $best_lead cells within $::spare_unit_radius um for $name"
  }
  return $site
}

# The islands on the kept sites. Spare flops take their island's clock on the
# port's own net, so that a core_clk spare hangs on the ungated branch of the
# planned distribution
proc build_spare_islands {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach blockage $::spare_blockages {
    odb::dbBlockage_destroy $blockage
  }
  set ::spare_blockages {}

  set flops {}
  foreach inst [$block getInsts] {
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [lsearch -exact $::scan_masters [[$inst getMaster] getName]] < 0} {
      continue
    }
    lappend flops [concat [$inst getLocation] [list $clock]]
  }
  set enable_net [[$block findBTerm $::scan_enable_port] getNet]

  set fixed {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed]} {
      set box [$inst getBBox]
      dict lappend fixed [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }

  # Domain of each island. In the line strip, with its centre west of every
  # macro, the line clock of the nearest line flop; elsewhere the APB clock where
  # a quarter of the flops around it have it, else core_clk. A clock that no island takes so goes to the
  # island with the most of its flops around it, so that every domain has spares
  set strip_east [tcl::mathfunc::min {*}[lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getBBox] xMin] : [continue]}
  }]]
  set width [expr {round($::spare_island_width * $dbu)}]
  set line_flops {}
  foreach flop $flops {
    set name [spare_clock_port [[lindex $flop 2] getNet]]
    if {$name in $::spare_line_clocks} {
      lappend line_flops [list [lindex $flop 0] [lindex $flop 1] $name]
    }
  }
  set ports {}
  set all_votes {}
  foreach site $::spare_sites {
    lassign $site x0 y0
    set near [lrange [lsort -integer -index 0 [lmap flop $flops {
      list [expr {abs([lindex $flop 0] - $x0) + abs([lindex $flop 1] - $y0)}] [lindex $flop 2]
    }]] 0 [expr {$::spare_clock_neighbours - 1}]]
    set votes {}
    foreach entry $near {
      dict incr votes [spare_clock_port [[lindex $entry 1] getNet]]
    }
    set port core_clk
    if {$x0 + $width / 2 < $strip_east} {
      set port [lindex [lsort -integer -index 0 [lmap flop $line_flops {
        list [expr {abs([lindex $flop 0] - $x0) + abs([lindex $flop 1] - $y0)}] [lindex $flop 2]
      }]] 0 1]
    } else {
      set most 0
      dict for {name count} $votes {
        if {$name ne "core_clk" && $name ni $::spare_line_clocks && $count > $most && $count * 4 >= $::spare_clock_neighbours} {
          set port $name
          set most $count
        }
      }
    }
    lappend ports $port
    lappend all_votes $votes
  }
  foreach name [lsort -unique [lmap flop $flops {spare_clock_port [[lindex $flop 2] getNet]}]] {
    if {$name eq "core_clk" || [lsearch -exact $ports $name] >= 0} {
      continue
    }
    set best -1
    set best_count 0
    set index 0
    foreach votes $all_votes port $ports {
      set count [expr {[dict exists $votes $name] ? [dict get $votes $name] : 0}]
      if {$port eq "core_clk" && $count > $best_count} {
        set best $index
        set best_count $count
      }
      incr index
    }
    set site [domain_island_site $block $flops $name]
    if {$site ne ""} {
      lappend ::spare_sites $site
      lappend ports $name
      puts "spare islands: $name on an island of its own at [lmap v $site {format %.1f [expr {double($v) / $dbu}]}]"
      continue
    }
    if {$best < 0} {
      error "no spare island lies near a flop of $name"
    }
    lset ports $best $name
  }

  set count [llength $::spare_sites]
  set digits [expr {$count >= 100 ? 3 : 2}]
  set index 0
  set clocks {}
  foreach site $::spare_sites port $ports {
    lassign $site x0 y0
    set prefix [format "spare_%0${digits}d" $index]
    dict incr clocks $port
    set clock_net [[$block findBTerm $port] getNet]

    set low [odb::dbNet_create $block ${prefix}_low]
    set high [odb::dbNet_create $block ${prefix}_high]
    set row 0
    foreach row_cells $::spare_island_rows {
      set y [expr {$y0 + $row * $::spare_row_pitch}]
      set x $x0
      foreach {role cell} $row_cells {
        set master [$db findMaster sky130_fd_sc_hd__$cell]
        set cell_width [$master getWidth]
        set pad [expr {$cell eq "conb_1" ? $::spare_site_pitch : 0}]

        # Step over the taps in the row
        set moved 1
        while {$moved} {
          set moved 0
          if {[dict exists $fixed $y]} {
            foreach span [dict get $fixed $y] {
              if {[lindex $span 0] < $x + $cell_width + 2 * $pad && [lindex $span 1] > $x} {
                set x [lindex $span 1]
                set moved 1
              }
            }
          }
        }
        set inst [odb::dbInst_create $block $master ${prefix}_$role]
        $inst setOrient [expr {(($y - [[$block getCoreArea] yMin]) / $::spare_row_pitch) % 2 ? "MX" : "R0"}]
        $inst setLocation [expr {$x + $pad}] $y
        $inst setPlacementStatus FIRM
        incr x [expr {$cell_width + 2 * $pad}]

        # Inputs on the low tie; a flop's reset held off and its clock and enable wired
        if {$cell eq "conb_1"} {
          [$inst findITerm LO] connect $low
          [$inst findITerm HI] connect $high
          $inst setDoNotTouch 1
          continue
        }
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
            continue
          }
          switch [$mterm getName] {
            RESET_B { $iterm connect $high }
            CLK { $iterm connect $clock_net }
            SCE { $iterm connect $enable_net }
            SCD { }
            default { $iterm connect $low }
          }
        }
        if {[string match "sdf*" $cell]} {
          continue
        }
        $inst setDoNotTouch 1
      }
      incr row
    }
    $low setDoNotTouch 1
    $high setDoNotTouch 1
    incr index
  }
  puts "spare islands: $index built, flops by clock: $clocks"
}
