# Register groups below the core_clk gates, held together through the timing-driven placement

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set gate_master sky130_fd_sc_hd__sdlclkp_4
set group_master sky130_fd_sc_hd__clkbuf_1

# Groups of at most the clock tap's sink count, cut within twice its extent at the
# first placement. A group of fewer than the least tap joins the nearest larger
# group of its net within the tap's extent. Weights of 8 and more gave fewer taps
# but up to a quarter more routing overflow
set group_sinks 150
set group_extent [expr {round(800.0 * $dbu)}]
set group_reach [expr {round(400.0 * $dbu)}]
set group_least 24
set group_weight 4

proc iterm_centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc group_centre {group} {
  set x 0
  set y 0
  foreach member $group {
    incr x [lindex $member 0]
    incr y [lindex $member 1]
  }
  return [list [expr {$x / [llength $group]}] [expr {$y / [llength $group]}]]
}

# Halves at the median of the wider side, as the clock taps are cut
proc register_groups {members} {
  set xs [lmap member $members {lindex $member 0}]
  set ys [lmap member $members {lindex $member 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set count [llength $members]
  if {$count == 1 || ($count <= $::group_sinks && $width + $height <= $::group_extent)} {
    return [list $members]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $members]
  set half [expr {$count / 2}]
  return [concat [register_groups [lrange $sorted 0 [expr {$half - 1}]]] [register_groups [lrange $sorted $half end]]]
}

# Branches: each gate's output and the clock port's own registers
set branches {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $gate_master} {
    lappend branches [[$inst findITerm GCLK] getNet]
  }
}
lappend branches [[$block findBTerm core_clk] getNet]

# Groups by unit and by place
set group_cells {}
foreach net $branches {
  set units {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal] || [[$inst getMaster] isBlock] || [[$inst getMaster] getName] eq $gate_master} {
      continue
    }
    dict lappend units [lindex [split [$inst getName] .] 0] [list {*}[iterm_centre $iterm] $iterm]
  }
  set large {}
  set small {}
  foreach unit [dict keys $units] {
    foreach group [register_groups [dict get $units $unit]] {
      if {[llength $group] >= $group_least} {
        lappend large $group
      } else {
        lappend small $group
      }
    }
  }
  set centres [lmap group $large {group_centre $group}]
  foreach group $small {
    lassign [group_centre $group] x y
    set best -1
    set nearest $group_reach
    foreach centre $centres index [lsearch -all $centres *] {
      set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
      if {$distance <= $nearest} {
        set best $index
        set nearest $distance
      }
    }
    if {$best >= 0} {
      lset large $best [concat [lindex $large $best] $group]
    } elseif {[llength $group] > 1} {
      lappend large $group
    }
  }

  # A buffer on the branch and a weighted net of its own to each group's clock pins
  foreach group $large {
    set index [expr {[llength $group_cells] + 1}]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $group_master] register_group_$index]
    set group_net [odb::dbNet_create $block register_group_net_$index]
    $group_net setSigType CLOCK
    $group_net setWeight $group_weight
    foreach member $group {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $group_net
    }
    [$buffer findITerm X] connect $group_net
    [$buffer findITerm A] connect $net
    $buffer setLocation {*}[group_centre $group]
    $buffer setPlacementStatus PLACED
    lappend group_cells $buffer
  }
}
puts "register groups: [llength $group_cells] on [llength $branches] clock nets"

# The timing-driven placement removes and resizes buffers, so the group buffers are
# kept from it. They go again right after it, every clock pin back on its branch,
# so that the later steps see the netlist unchanged
set_dont_touch [get_cells [lmap inst $group_cells {$inst getName}]]

proc release_register_groups {} {
  unset_dont_touch [get_cells [lmap inst $::group_cells {$inst getName}]]
  foreach buffer $::group_cells {
    set branch [[$buffer findITerm A] getNet]
    set group_net [[$buffer findITerm X] getNet]
    foreach iterm [$group_net getITerms] {
      if {[$iterm getInst] ne $buffer} {
        $iterm disconnect
        $iterm connect $branch
      }
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $group_net
  }
  puts "register groups released: [llength $::group_cells] buffers"
  set ::group_cells {}
}
