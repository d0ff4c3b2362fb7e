# Spare islands of a layout against their aims and the islands' convention
source [file dirname [info script]]/../flow/settings.tcl

read_db $::env(IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reach_limit $::env(REACH_LIMIT)
set unit_radius $::env(UNIT_RADIUS)
set track_margin $::env(TRACK_MARGIN)

set report [open $::env(REPORT) w]
set failures {}
proc say {text} {
  puts $text
  puts $::report $text
}
proc fail {text} {
  lappend ::failures $text
}
proc bare {name} {
  return [string map {\\ {}} $name]
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc finish {} {
  say ""
  foreach failure $::failures {
    say "spare islands: $failure"
  }
  if {[llength $::failures] == 0} {
    say "SPARE ISLANDS PASS"
  } else {
    say "SPARE ISLANDS FAIL: [llength $::failures] [expr {[llength $::failures] == 1 ? "fault" : "faults"}]"
  }
  close $::report
  exit [expr {[llength $::failures] > 0}]
}
say "Spare islands of [$block getName] in $::env(IN)"

# Island mix, by role
set island_mix {
  flop_0 sdfrtp_1 flop_1 sdfrtp_1
  nand2_0 nand2_2 nand2_1 nand2_2 nor2_0 nor2_2 nor2_1 nor2_2 inv_0 inv_2 inv_1 inv_2
  mux2 mux2_2 a21oi a21oi_2 o21ai o21ai_2 xor2 xor2_1 buf buf_4 delay dlygate4sd3_1
  tie conb_1
}
set kinds {flop nand2 nor2 inv mux2 a21oi o21ai xor2 buf delay}
proc kind_of {role} {
  return [regsub {_\d+$} $role {}]
}

# Cell classes, by master
set physical_pattern {__(fill|decap|tap|diode|lpflow_decapkapwr)}
set buffer_pattern {__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$}
set inverter_pattern {__(inv|clkinv|clkinvlp|bufinv)_\d+$}
set gate_pattern {__(sdlclkp|dlclkp)_\d+$}
set latch_pattern {__dlx[a-z]*_\d+$}

# Islands and logic cells
set islands {}
set logic {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macros [$inst getBBox]
    continue
  }
  set name [$inst getName]
  if {[regexp {^spare_(\d+)_(\w+)$} $name -> index role]} {
    dict set islands $index $role $inst
    continue
  }
  if {![regexp $physical_pattern [$master getName]]} {
    lappend logic $inst
  }
}
say [format "%d logic cells, %d SRAMs, %d spare islands" [llength $logic] [llength $macros] [dict size $islands]]
if {[dict size $islands] == 0} {
  fail "the layout holds no spare island (no instance named spare_<index>_<role>)"
  finish
}
if {[llength $macros] == 0} {
  fail "the layout holds no SRAM, so its regions cannot be found"
  finish
}

# Island numbers run from 0 without a gap, two digits, or three from 100 islands on
set last [tcl::mathfunc::max {*}[lmap index [dict keys $islands] {scan $index %d}]]
set digits [expr {$last + 1 >= 100 ? 3 : 2}]
dict for {index roles} $islands {
  if {[string length $index] != $digits} {
    fail "island $index is numbered with [string length $index] digits, not $digits"
  }
}
set numbers {}
for {set k 0} {$k <= $last} {incr k} {
  set index [format %0${digits}d $k]
  if {![dict exists $islands $index]} {
    fail "island $index is missing"
    continue
  }
  lappend numbers $index
}

# Regions from the SRAMs: macro columns west to east, macro rows south to north
proc spans {boxes low high} {
  set merged {}
  foreach box [lsort -integer -index 0 [lmap box $boxes {list [$box $low] [$box $high]}]] {
    lassign $box from to
    if {[llength $merged] > 0 && $from <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $to)}]
    } else {
      lappend merged [list $from $to]
    }
  }
  return $merged
}
set columns [spans $macros xMin xMax]
set rows [spans $macros yMin yMax]
set macro_boxes [lmap box $macros {list [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
set row_count [llength $rows]
proc band_name {band} {
  if {$band == 0} {
    return "south band"
  }
  if {$band == $::row_count} {
    return "north band"
  }
  if {2 * $band == $::row_count} {
    return "centre band"
  }
  return "band [expr {$band - 1}]-$band"
}
proc region_of {x y} {
  if {$x < [lindex $::columns 0 0]} {
    return "line strip"
  }
  set row -1
  set band 0
  foreach span $::rows {
    lassign $span low high
    if {$y >= $high} {
      incr band
    } elseif {$y >= $low} {
      set row $band
    }
  }
  if {$row < 0} {
    return [band_name $band]
  }
  set column -1
  set gap 0
  foreach span $::columns {
    lassign $span low high
    if {$x >= $high} {
      incr gap
    } elseif {$x >= $low} {
      set column $gap
    }
  }
  if {$column < 0} {
    if {$gap == [llength $::columns]} {
      return "east edge"
    }
    return [expr {$gap == 1 ? "centre region" : "channel [expr {$gap - 1}]-$gap"}]
  }

  # Beside a shorter macro in its column: the band that its free edge faces
  foreach box $::macro_boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return "SRAM"
    }
  }
  lassign [lindex $::rows $row] low high
  return [band_name [expr {$y - $low < $high - $y ? $row : $row + 1}]]
}
set region_order {"line strip" "south band"}
for {set band 1} {$band < $row_count} {incr band} {
  lappend region_order [band_name $band]
}
lappend region_order "north band" "centre region"
for {set gap 2} {$gap < [llength $columns]} {incr gap} {
  lappend region_order "channel [expr {$gap - 1}]-$gap"
}
lappend region_order "east edge"

# Units: a cell belongs to the top-level unit in its name. Cells that synthesis or
# repair named anew take the unit most common on their nets, one ring of cells at a
# time outwards from the named ones. Nets of more than 16 pins (clocks, resets,
# enables) are left out, because they would pull every cell to one unit.
set unit_of {}
set unnamed {}
foreach inst $logic {
  if {[regexp {^(u_[A-Za-z0-9_]+)\.} [$inst getName] -> unit]} {
    dict set unit_of $inst $unit
  } else {
    lappend unnamed $inst
  }
}
set named [expr {[llength $logic] - [llength $unnamed]}]
set net_size {}
for {set ring 1} {$ring <= 12 && [llength $unnamed] > 0} {incr ring} {
  set found {}
  set left {}
  foreach inst $unnamed {
    set votes {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
        continue
      }
      if {![dict exists $net_size $net]} {
        dict set net_size $net [$net getITermCount]
      }
      if {[dict get $net_size $net] > 16} {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        if {[dict exists $unit_of $neighbour]} {
          dict incr votes [dict get $unit_of $neighbour]
        }
      }
    }
    if {[dict size $votes] == 0} {
      lappend left $inst
    } else {
      lappend found $inst [lindex [lsort -stride 2 -index 1 -integer -decreasing [lsort -stride 2 $votes]] 0]
    }
  }
  if {[llength $found] == 0} {
    break
  }
  dict for {inst unit} $found {
    dict set unit_of $inst $unit
  }
  set unnamed $left
}
foreach inst $unnamed {
  dict set unit_of $inst "(none)"
}
say [format "units: %d logic cells by their names, %d by their nets, %d with none" $named \
  [expr {[llength $logic] - $named - [llength $unnamed]}] [llength $unnamed]]

# Island outlines and cell centres
set centres {}
set outlines {}
foreach index $numbers {
  set points {}
  set x1 1e12
  set y1 1e12
  set x2 -1e12
  set y2 -1e12
  dict for {role inst} [dict get $islands $index] {
    set box [$inst getBBox]
    lappend points [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
  dict set centres $index $points
  dict set outlines $index [list $x1 $y1 $x2 $y2]
}

# Reach from every logic cell, centre to centre, and the cells of each unit near each island
proc nearest {x y points} {
  set best 1e12
  foreach {px py} $points {
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$distance < $best} {
      set best $distance
    }
  }
  return $best
}
set radius [expr {round($unit_radius * $dbu)}]
set worst {-1 "" ""}
set near_units {}
set region_worst {}
foreach inst $logic {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best 1e12
  set best_island ""
  dict for {index outline} $outlines {
    lassign $outline x1 y1 x2 y2
    set bound [expr {($x < $x1 ? $x1 - $x : ($x > $x2 ? $x - $x2 : 0)) + ($y < $y1 ? $y1 - $y : ($y > $y2 ? $y - $y2 : 0))}]
    if {$bound >= $best && $bound > $radius} {
      continue
    }
    set distance [nearest $x $y [dict get $centres $index]]
    if {$distance <= $radius && [dict get $unit_of $inst] ne "(none)"} {
      dict incr near_units [list $index [dict get $unit_of $inst]]
    }
    if {$distance < $best} {
      set best $distance
      set best_island $index
    }
  }
  if {$best > [lindex $worst 0]} {
    set worst [list $best $inst $best_island]
  }
  set region [region_of $x $y]
  if {![dict exists $region_worst $region] || $best > [dict get $region_worst $region]} {
    dict set region_worst $region $best
  }
}

# Place, region and unit of each island
set island_region {}
set island_unit {}
foreach index $numbers {
  lassign [dict get $outlines $index] x1 y1 x2 y2
  dict set island_region $index [region_of [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
  dict set island_unit $index "(none)"
}
foreach {key count} [lsort -stride 2 -index 1 -integer [lsort -stride 2 -decreasing $near_units]] {
  dict set island_unit {*}$key
}

# Netlist walks. A net's source behind buffers and inverters: {port NAME inversions},
# {pin ITERM inversions} at the first other cell, or {none {} inversions}.
proc source_of {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL"} {
      return [list none {} $inversions]
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list port [$bterm getName] $inversions]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq ""} {
      return [list none {} $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $::inverter_pattern $master]} {
      incr inversions
    } elseif {![regexp $::buffer_pattern $master]} {
      return [list pin $driver $inversions]
    }
    set net [[$inst findITerm A] getNet]
  }
  return [list none {} $inversions]
}

# Scan path around a flop: back from SCD and on from Q, through buffers, inverters and lockup latches
proc chain_source {net} {
  for {set hop 0} {$hop < 8} {incr hop} {
    lassign [source_of $net] kind found
    if {$kind eq "port"} {
      return [expr {[string match "$::scan_in_port\\\[*" $found] ? "$found" : ""}]
    }
    if {$kind ne "pin"} {
      return ""
    }
    set inst [$found getInst]
    set master [[$inst getMaster] getName]
    if {[regexp $::latch_pattern $master]} {
      set net [[$inst findITerm D] getNet]
      continue
    }
    if {$master in $::scan_masters && [[$found getMTerm] getName] eq "Q"} {
      return [$inst getName]
    }
    return ""
  }
  return ""
}
proc chain_next {net} {
  set todo [list $net]
  set seen {}
  for {set step 0} {$step < 256 && [llength $todo] > 0} {incr step} {
    set todo [lassign $todo net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
        return [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SCD" && $master in $::scan_masters} {
        return [$inst getName]
      }
      if {($pin eq "A" && ([regexp $::buffer_pattern $master] || [regexp $::inverter_pattern $master])) ||
          ($pin eq "D" && [regexp $::latch_pattern $master])} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend todo [$output getNet]
          }
        }
      }
    }
  }
  return ""
}

# Loads of an output pin's net, other than the pin itself
proc load_count {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return 0
  }
  set loads 0
  foreach other [$net getITerms] {
    if {![$other isOutputSignal]} {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      incr loads
    }
  }
  return $loads
}
proc net_name {iterm} {
  set net [$iterm getNet]
  return [expr {$net eq "NULL" ? "no net" : [bare [$net getName]]}]
}

# Completeness, ties, clocks and chains of every island
set free {}
set used {}
set island_clocks {}
foreach index $numbers {
  set cells [dict get $islands $index]
  set prefix spare_$index
  set low [$block findNet ${prefix}_low]
  set high [$block findNet ${prefix}_high]
  if {$low eq "NULL" || $high eq "NULL"} {
    fail "island $index has no ${prefix}_low or ${prefix}_high net"
  }
  dict for {role inst} $cells {
    if {![dict exists $island_mix $role]} {
      fail "[$inst getName] is no role of the island mix"
    }
  }

  # Clocks by place. Line logic that spills out of the line strip takes its own
  # clock as well, so an island that belongs to a line unit may take either.
  set region [dict get $island_region $index]
  set unit [dict get $island_unit $index]
  if {$unit eq "u_apb_regs"} {
    set expected_clocks {apb_clk}
  } elseif {$region eq "line strip"} {
    set expected_clocks {otn_rx_clk otn_tx_clk}
  } elseif {$unit in {u_line_rx u_line_tx}} {
    set expected_clocks {core_clk otn_rx_clk otn_tx_clk}
  } else {
    set expected_clocks {core_clk}
  }
  set clocks {}
  dict for {role cell} $island_mix {
    set name ${prefix}_$role
    if {![dict exists $cells $role]} {
      fail "island $index lacks $name ($cell)"
      continue
    }
    set inst [dict get $cells $role]
    set master [[$inst getMaster] getName]
    if {$master ne "sky130_fd_sc_hd__$cell"} {
      fail "$name is $master, not sky130_fd_sc_hd__$cell"
      continue
    }
    if {![$inst isFixed]} {
      fail "$name is [$inst getPlacementStatus], not FIRM"
    }
    set kind [kind_of $role]

    if {$kind eq "tie"} {
      if {![$inst isDoNotTouch]} {
        fail "$name is not dont_touch"
      }
      if {[[$inst findITerm LO] getNet] ne $low || [[$inst findITerm HI] getNet] ne $high} {
        fail "$name drives [net_name [$inst findITerm LO]] and [net_name [$inst findITerm HI]], not ${prefix}_low and ${prefix}_high"
      }
      continue
    }

    # Combinational spare: free while its output drives nothing, and then every input is tied low
    if {$kind ne "flop"} {
      if {![$inst isDoNotTouch]} {
        fail "$name is not dont_touch"
      }
      set output [$inst getFirstOutput]
      set in_use [expr {$output ne "NULL" && [load_count $output] > 0}]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] in {POWER GROUND} || [$mterm getIoType] ne "INPUT"} {
          continue
        }
        if {[$iterm getNet] eq "NULL" || (!$in_use && [$iterm getNet] ne $low)} {
          fail "$name input [$mterm getName] is on [net_name $iterm], not ${prefix}_low"
        }
      }
      dict incr [expr {$in_use ? "used" : "free"}] $index.$kind
      continue
    }

    # Spare flop: free while D stays tied low
    set data [$inst findITerm D]
    if {[$data getNet] eq "NULL"} {
      fail "$name has D on no net"
    }
    set in_use [expr {[$data getNet] ne $low}]
    dict incr [expr {$in_use ? "used" : "free"}] $index.flop
    set reset [$inst findITerm RESET_B]
    if {[$reset getNet] eq "NULL" || (!$in_use && [$reset getNet] ne $high)} {
      fail "$name RESET_B is on [net_name $reset], not ${prefix}_high"
    }
    lassign [source_of [[$inst findITerm SCE] getNet]] reached found inversions
    if {$reached ne "port" || $found ne $scan_enable_port || $inversions % 2} {
      fail "$name SCE is not driven from $scan_enable_port through buffers"
    }

    # Clock from its port through buffers and inverters only, never a clock gate
    lassign [source_of [[$inst findITerm CLK] getNet]] reached found inversions
    if {$reached eq "pin"} {
      set driver [$found getInst]
      set what [expr {[regexp $gate_pattern [[$driver getMaster] getName]] ? "is gated by" : "passes"}]
      fail "$name clock $what [bare [$driver getName]] ([[$driver getMaster] getName])"
      lappend clocks gated
    } elseif {$reached eq "none"} {
      fail "$name clock comes from no port"
      lappend clocks none
    } else {
      lappend clocks $found
      if {$found ni $expected_clocks} {
        fail "$name in the $region ($unit) is on $found, not [join $expected_clocks { or }]"
      }
      if {$inversions % 2} {
        fail "$name sees $found through $inversions inverters"
      }
    }

    # Chain member: SCD driven from the chain, Q on to the next SCD or a scan output
    if {[chain_source [[$inst findITerm SCD] getNet]] eq ""} {
      fail "$name SCD ([net_name [$inst findITerm SCD]]) is not driven from a scan flop or $scan_in_port"
    }
    if {[chain_next [[$inst findITerm Q] getNet]] eq ""} {
      fail "$name Q ([net_name [$inst findITerm Q]]) reaches no scan flop's SCD or $scan_out_port"
    }
  }
  dict set island_clocks $index [join [lsort -unique $clocks] ,]
}

# Free tracks around each island after routing: a track is free where no wire, special
# wire, via, pin or obstruction of its layer comes within the layer's spacing of it
set tech [ord::get_db_tech]
set margin [expr {round($track_margin * $dbu)}]
set track_layers {met2 met3}
set windows {}
foreach index $numbers {
  lassign [dict get $outlines $index] x1 y1 x2 y2
  dict set windows $index [list [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] [expr {$y2 + $margin}]]
}
set tile [expr {round(100 * $dbu)}]
set windows_in_tile {}
dict for {index window} $windows {
  lassign $window x1 y1 x2 y2
  for {set i [expr {$x1 / $tile}]} {$i <= $x2 / $tile} {incr i} {
    for {set j [expr {$y1 / $tile}]} {$j <= $y2 / $tile} {incr j} {
      dict lappend windows_in_tile $i,$j $index
    }
  }
}
proc windows_at {x1 y1 x2 y2} {
  set found {}
  for {set i [expr {$x1 / $::tile}]} {$i <= $x2 / $::tile} {incr i} {
    for {set j [expr {$y1 / $::tile}]} {$j <= $y2 / $::tile} {incr j} {
      if {[dict exists $::windows_in_tile $i,$j]} {
        lappend found {*}[dict get $::windows_in_tile $i,$j]
      }
    }
  }
  return [lsort -unique $found]
}
set blocked {}
proc block_shape {layer x1 y1 x2 y2} {
  if {$layer ni $::track_layers} {
    return
  }
  foreach index [windows_at $x1 $y1 $x2 $y2] {
    lassign [dict get $::windows $index] wx1 wy1 wx2 wy2
    if {$x1 < $wx2 && $x2 > $wx1 && $y1 < $wy2 && $y2 > $wy1} {
      dict lappend ::blocked $index.$layer [list $x1 $y1 $x2 $y2]
    }
  }
}
proc block_via {via x y} {
  foreach box [$via getBoxes] {
    block_shape [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
      [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
  }
}

# Routed wires and vias of the nets that pass near an island
set shape [odb::dbShape]
set shapes [odb::dbWireShapeItr]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set box [$wire getBBox]
    if {[llength [windows_at [$box xMin] [$box yMin] [$box xMax] [$box yMax]]] > 0} {
      $shapes begin $wire
      while {[$shapes next $shape]} {
        if {[$shape isVia]} {
          lassign [$shape getViaXY] x y
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          block_via $via $x $y
        } else {
          block_shape [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
        }
      }
    }
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        lassign [$box getViaXY] x y
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        block_via $via $x $y
      } else {
        block_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# Obstructions, and the pins and obstructions of cells and SRAMs that reach these layers
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] ne "NULL"} {
    block_shape [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}
set master_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $master_boxes $master]} {
    set boxes {}
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $track_layers} {
        lappend boxes $box
      }
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] in $track_layers} {
            lappend boxes $box
          }
        }
      }
    }
    dict set master_boxes $master $boxes
  }
  set boxes [dict get $master_boxes $master]
  if {[llength $boxes] == 0} {
    continue
  }
  set outline [$inst getBBox]
  if {[llength [windows_at [$outline xMin] [$outline yMin] [$outline xMax] [$outline yMax]]] == 0} {
    continue
  }
  set transform [$inst getTransform]
  foreach box $boxes {
    set rect [odb::Rect]
    $rect init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    $transform apply $rect
    block_shape [[$box getTechLayer] getName] [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }
}

# Tracks of each layer across each window. The router keeps met2 on the layout's track
# grid but not met3, so free tracks are counted where they fit at the layer's pitch
# between the blocked lanes, and the free share of length is sampled on the grid.
set island_tracks {}
foreach layer_name $track_layers {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {$grid eq "NULL"} {
    fail "the layout has no track grid on $layer_name"
    continue
  }
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set positions [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set pitch [$layer getPitch]
  set clearance [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
  dict for {index window} $windows {
    lassign $window wx1 wy1 wx2 wy2
    set low [expr {$vertical ? $wx1 : $wy1}]
    set high [expr {$vertical ? $wx2 : $wy2}]
    set along_low [expr {$vertical ? $wy1 : $wx1}]
    set along_high [expr {$vertical ? $wy2 : $wx2}]
    set spans {}
    if {[dict exists $blocked $index.$layer_name]} {
      foreach box [dict get $blocked $index.$layer_name] {
        lassign $box x1 y1 x2 y2
        lappend spans [list [expr {($vertical ? $x1 : $y1) - $clearance}] [expr {($vertical ? $x2 : $y2) + $clearance}] \
          [expr {max($along_low, ($vertical ? $y1 : $x1) - $clearance)}] \
          [expr {min($along_high, ($vertical ? $y2 : $x2) + $clearance)}]]
      }
    }

    # Lanes free over the whole window, each taking as many tracks as fit at the pitch
    set total [expr {($high - $low) / $pitch + 1}]
    set open 0
    set reach $low
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span from to
      if {$from >= $reach && $from >= $low} {
        incr open [expr {(min($from, $high) - $reach) / $pitch + 1}]
      }
      set reach [expr {max($reach, $to)}]
      if {$reach > $high} {
        break
      }
    }
    if {$reach <= $high} {
      incr open [expr {($high - $reach) / $pitch + 1}]
    }

    # Free share of the length of the grid's tracks
    set length 0
    set open_length 0
    foreach position $positions {
      if {$position < $low || $position > $high} {
        continue
      }
      set covered {}
      foreach span $spans {
        lassign $span from to along_from along_to
        if {$position > $from && $position < $to} {
          lappend covered [list $along_from $along_to]
        }
      }
      incr length [expr {$along_high - $along_low}]
      set reach $along_low
      foreach interval [lsort -integer -index 0 $covered] {
        lassign $interval from to
        if {$from > $reach} {
          incr open_length [expr {$from - $reach}]
        }
        set reach [expr {max($reach, $to)}]
      }
      if {$reach < $along_high} {
        incr open_length [expr {$along_high - $reach}]
      }
    }
    set share [expr {$length > 0 ? 100.0 * $open_length / $length : 0.0}]
    dict set island_tracks $index $layer_name [list $open $total $share]
  }
}

# Reach
say ""
lassign $worst distance inst island
set box [$inst getBBox]
set x [expr {([$box xMin] + [$box xMax]) / 2}]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
lassign [dict get $outlines $island] x1 y1
say [format "Reach (aim %g um, logic cell centre to the nearest spare cell centre)" $reach_limit]
say [format "worst logic cell %s (%s, %s) at (%.1f, %.1f) um in the %s, %.1f um from island %s at (%.1f, %.1f) um" \
  [bare [$inst getName]] [string map {sky130_fd_sc_hd__ {}} [[$inst getMaster] getName]] [dict get $unit_of $inst] \
  [um $x] [um $y] [region_of $x $y] [um $distance] $island [um $x1] [um $y1]]
if {[um $distance] > $reach_limit} {
  fail [format "%s stands %.1f um from the nearest island, over %g um" [bare [$inst getName]] [um $distance] $reach_limit]
}

# Islands
proc free_count {index kind} {
  return [expr {[dict exists $::free $index.$kind] ? [dict get $::free $index.$kind] : 0}]
}
proc used_count {index kind} {
  return [expr {[dict exists $::used $index.$kind] ? [dict get $::used $index.$kind] : 0}]
}
say ""
say [format "Islands (free tracks counted across the island's outline grown by %g um on each side)" $track_margin]
say [format "%-6s %9s %9s  %-14s %-16s %-22s %5s %5s %13s %13s" island x y region unit "flop clock" free used \
  "met2 free" "met3 free"]
foreach index $numbers {
  lassign [dict get $outlines $index] x1 y1
  set free_total 0
  set used_total 0
  foreach kind $kinds {
    incr free_total [free_count $index $kind]
    incr used_total [used_count $index $kind]
  }
  set tracks {}
  foreach layer_name $track_layers {
    if {[dict exists $island_tracks $index $layer_name]} {
      lassign [dict get $island_tracks $index $layer_name] open total share
      lappend tracks [format "%d/%d %3.0f%%" $open $total $share]
    } else {
      lappend tracks -
    }
  }
  say [format "%-6s %9.1f %9.1f  %-14s %-16s %-22s %5d %5d %13s %13s" $index [um $x1] [um $y1] \
    [dict get $island_region $index] [dict get $island_unit $index] [dict get $island_clocks $index] $free_total \
    $used_total {*}$tracks]
}
foreach layer_name $track_layers {
  set least ""
  foreach index $numbers {
    if {[dict exists $island_tracks $index $layer_name]} {
      lassign [dict get $island_tracks $index $layer_name] open total share
      if {$least eq "" || $open < [lindex $least 1] || ($open == [lindex $least 1] && $share < [lindex $least 3])} {
        set least [list $index $open $total $share]
      }
    }
  }
  if {$least ne ""} {
    say [format "least free %s: island %s, %d of %d tracks, %.0f%% of their length" $layer_name {*}$least]
  }
}

# Free spares by region and by unit
proc tally {title key_of order} {
  say ""
  say [format "%-16s %7s %s %5s" $title islands [join [lmap kind $::kinds {format %6s $kind}] ""] used]
  set groups {}
  foreach index $::numbers {
    dict lappend groups [dict get $key_of $index] $index
  }
  foreach key [concat [lmap key $order {expr {[dict exists $groups $key] ? $key : [continue]}}] \
    [lsort [lmap key [dict keys $groups] {expr {$key in $order ? [continue] : $key}}]]] {
    set members [dict get $groups $key]
    set counts {}
    set used_total 0
    foreach kind $::kinds {
      set count 0
      foreach index $members {
        incr count [free_count $index $kind]
        incr used_total [used_count $index $kind]
      }
      lappend counts [format %6d $count]
    }
    say [format "%-16s %7d %s %5d" $key [llength $members] [join $counts ""] $used_total]
  }
}
tally region $island_region $region_order
say "worst reach by region: [join [lmap region $region_order {
  expr {[dict exists $region_worst $region] ? [format "%s %.1f um" $region [um [dict get $region_worst $region]]] : [continue]}
}] {, }]"
tally unit $island_unit {}

finish
