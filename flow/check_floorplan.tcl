# Floorplan and scan check of a placed design against the flow's settings
source [file dirname [info script]]/settings.tcl

read_db $::env(IN)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
proc fail {message} {
  puts "FAIL: $message"
  incr ::failures
}
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

# Macros and their halos
set die [$block getDieArea]
set core [$block getCoreArea]
set macros {}
set cells {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  } else {
    lappend cells $inst
  }
}
set halo [expr {round($macro_halo * $dbu)}]
set macro_area 0
set halo_area 0
set keep_outs {}
foreach inst $macros {
  set box [$inst getBBox]
  set macro_area [expr {$macro_area + double([$box getDX]) * [$box getDY]}]
  set halo_area [expr {$halo_area + double([$box getDX] + 2 * $halo) * ([$box getDY] + 2 * $halo) - double([$box getDX]) * [$box getDY]}]
  lappend keep_outs [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}] [$inst getName]]
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    fail "[$inst getName] lies outside the core"
  }
}

# Utilization: standard cells over the core that macros and halos leave
set cell_area 0.0
set intruders 0
foreach inst $cells {
  set box [$inst getBBox]
  set cell_area [expr {$cell_area + double([$box getDX]) * [$box getDY]}]
  foreach keep_out $keep_outs {
    lassign $keep_out x1 y1 x2 y2 name
    if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
      incr intruders
      if {$intruders <= 5} {
        fail "[$inst getName] lies in the halo of $name"
      }
    }
  }
}
if {$intruders > 5} {
  fail "$intruders cells lie in macro halos in all"
}
set core_area [expr {double([$core getDX]) * [$core getDY]}]
set utilization [expr {$cell_area / ($core_area - $macro_area - $halo_area)}]
puts [format "utilization: %.1f%% of %.3f mm2 left by macros and halos (target %.0f%%, placed limit %.0f%%)" \
  [expr {100 * $utilization}] [expr {($core_area - $macro_area - $halo_area) / $dbu / $dbu / 1e6}] \
  [expr {100 * $target_utilization}] [expr {100 * $placed_utilization_limit}]]
if {$utilization < $target_utilization - 0.01 || $utilization > $placed_utilization_limit} {
  fail [format "utilization %.1f%% outside %.0f%% to %.0f%%" [expr {100 * $utilization}] \
    [expr {100 * ($target_utilization - 0.01)}] [expr {100 * $placed_utilization_limit}]]
}
set die_area [expr {double([$die getDX]) * [$die getDY] / $dbu / $dbu}]
set aspect [expr {double([$core getDX]) / [$core getDY]}]
puts [format "die: %.1f x %.1f um, %.3f mm2, width/height %.2f" [um [$die getDX]] [um [$die getDY]] \
  [expr {$die_area / 1e6}] $aspect]
if {abs($aspect - $target_aspect) > 0.02} {
  fail [format "core width/height %.2f, settings ask %.2f" $aspect $target_aspect]
}
if {$die_area > $die_area_limit} {
  fail "die area over [expr {$die_area_limit / 1e6}] mm2"
}

# SRAM rows as the arrangement lists them: order west to east, orientation,
# fixed gaps, rows that do not overlap, top edges on the gcell grid
proc index_of {name word} {
  if {[regexp "${word}\[^0-9\]{0,3}(\[0-9\]+)" $name -> index]} {
    return $index
  }
  return -1
}
set key_of {}
foreach inst $macros {
  set master [[$inst getMaster] getName]
  if {$master eq $jitter_macro} {
    dict set key_of J.[index_of [$inst getName] bank].[index_of [$inst getName] lane] $inst
  } else {
    dict set key_of A.[index_of [$inst getName] lane] $inst
  }
}
set previous_top [$core yMin]
set r 0
foreach row_spec $arrangement_rows {
  set west [$core xMin]
  set gap 0.0
  set tops {}
  foreach item [lrange $row_spec 1 end] {
    if {$item eq "*"} {
      continue
    }
    if {[string is double -strict $item]} {
      set gap [expr {$gap + $item}]
      continue
    }
    lassign [split $item /] key orientation
    if {$orientation eq ""} {
      set orientation [lindex $row_spec 0]
    }
    if {![dict exists $key_of $key]} {
      fail "row $r: no SRAM $key"
      continue
    }
    set inst [dict get $key_of $key]
    set box [$inst getBBox]
    if {[$inst getOrient] ne $orientation} {
      fail "[$inst getName] is [$inst getOrient], the arrangement wants $orientation"
    }
    if {[um [expr {[$box xMin] - $west}]] < $gap - 0.01} {
      fail [format "gap west of %s is %.1f um, under %.0f" [$inst getName] [um [expr {[$box xMin] - $west}]] $gap]
    }
    if {[$box yMin] < $previous_top} {
      fail "[$inst getName] overlaps the row below"
    }
    set offset [expr {fmod([um [$box yMax]] - $macro_top_offset + 1e-6, $gcell_pitch)}]
    if {$offset > 0.01 && $offset < $gcell_pitch - 0.01 && [$box yMax] != [$core yMax]} {
      fail [format "top edge of %s at %.2f um is off the gcell grid by %.2f" [$inst getName] [um [$box yMax]] $offset]
    }
    lappend tops [$box yMax]
    set west [$box xMax]
    set gap 0.0
  }
  # The floorplan snaps each macro's west edge up to the site grid, so the gap
  # after the last one may come out up to a site short for each macro in the row
  set snapping [expr {[llength $tops] * $site_width}]
  if {$gap > 0 && [um [expr {[$core xMax] - $west}]] < $gap - $snapping - 0.01} {
    fail [format "east gap of row %d is %.2f um, under %.0f less %.2f of snapping" \
      $r [um [expr {[$core xMax] - $west}]] $gap $snapping]
  }
  set previous_top [tcl::mathfunc::max {*}$tops]
  incr r
}
if {[dict size $key_of] != [llength $macros] || [llength $macros] != 3 * $lanes} {
  fail "[llength $macros] SRAMs, [expr {3 * $lanes}] expected"
}

# Pin sides
proc side_of {bterm} {
  set box [$bterm getBBox]
  set die [$::block getDieArea]
  if {[$box xMin] <= [$die xMin]} { return left }
  if {[$box xMax] >= [$die xMax]} { return right }
  if {[$box yMin] <= [$die yMin]} { return bottom }
  if {[$box yMax] >= [$die yMax]} { return top }
  return inside
}
set sides {
  otn_* left
  fab_* right
  core_clk right
  core_rst_n right
  apb_* top
  scan_* bottom
  test_mode bottom
}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set want ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  set have [side_of $bterm]
  if {$want ne $have} {
    fail "pin $name is on the $have side, not $want"
  }
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if {[lsearch -exact [list $pin_layer_horizontal $pin_layer_vertical] $layer] < 0} {
        fail "pin $name is on $layer"
      }
    }
  }
}

# Routing layers: signals up to met4, supply wires on the rails, met4 and met5
set limits [open [file dirname [file dirname [info script]]]/signoff/$design.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"([^"]+)"} $text -> top_layer
if {[lindex [split $signal_layers -] end] ne $top_layer} {
  fail "signal layers $signal_layers do not end at the limits' $top_layer"
}
foreach net [list $power_net $ground_net] {
  set pins_on_met5 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach shape [$pin getBoxes] {
        if {[[$shape getTechLayer] getName] eq "met5"} {
          incr pins_on_met5
        }
      }
    }
  }
  if {$pins_on_met5 == 0} {
    fail "$net has no block pin on met5"
  }
  foreach wire [[$block findNet $net] getSWires] {
    foreach shape [$wire getWires] {
      if {![$shape isVia] && [$shape getWireShapeType] ne "DRCFILL" && [[$shape getTechLayer] getName] ni {met1 met4 met5}} {
        fail "$net has a strap on [[$shape getTechLayer] getName]"
        break
      }
    }
  }
}

# Scan chains: one domain each, within the length limit, never ending on a first stage
proc clock_port {net} {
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

# Next scan data pin, or the scan output, behind a net and any buffers or inverter pairs
# that repair put on it; the count of inverters on the way comes back too
proc next_in_chain {net out_name} {
  set front [list [list $net 0]]
  for {set depth 0} {$depth < 16 && [llength $front] > 0} {incr depth} {
    set further {}
    foreach entry $front {
      lassign $entry net inversions
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $out_name} {
          return [list out $inversions]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[[$iterm getMTerm] getName] eq "SCD" && [lsearch -exact $::scan_masters $master] >= 0} {
          return [list $iterm $inversions]
        }
        if {[regexp {__(buf|clkbuf|dlygate|inv|clkinv)_} $master -> kind]} {
          set flip [expr {[string match *inv $kind] ? 1 : 0}]
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
              lappend further [list [$output getNet] [expr {$inversions + $flip}]]
            }
          }
        }
      }
    }
    set front $further
  }
  return [list "" 0]
}
set chained {}
dict for {port indices} $scan_chains {
  foreach index $indices {
    set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
    set length 0
    set last ""
    while {$net ne "NULL"} {
      lassign [next_in_chain $net "$scan_out_port\[$index\]"] next inversions
      if {$inversions % 2} {
        fail "chain $index inverts after $length flops"
      }
      if {$next eq "out"} {
        break
      }
      if {$next eq ""} {
        fail "chain $index breaks after $length flops"
        break
      }
      set inst [$next getInst]
      set domain [clock_port [[$inst findITerm CLK] getNet]]
      if {$domain ne $port} {
        fail "chain $index ($port) holds [$inst getName] on $domain"
      }
      if {[dict exists $chained [$inst getName]]} {
        fail "[$inst getName] stands in two chains"
        break
      }
      dict set chained [$inst getName] $index
      set last $inst
      incr length
      set net [[$inst findITerm Q] getNet]
    }
    if {$length > $scan_chain_limit} {
      fail "chain $index holds $length flops, over $scan_chain_limit"
    }
    if {$last ne ""} {
      set source_net [[$last findITerm D] getNet]
      set first [regexp -- $sync_first_pattern [$last getName]]
      if {$source_net ne "NULL"} {
        foreach iterm [$source_net getITerms] {
          if {[$iterm isOutputSignal] && [lsearch -exact $scan_masters [[[$iterm getInst] getMaster] getName]] >= 0} {
            if {[clock_port [[[$iterm getInst] findITerm CLK] getNet]] ne $port} {
              set first 1
            }
          }
        }
      }
      if {$first} {
        fail "chain $index ends on [$last getName], the first stage of a synchronizer"
      }
    }
    puts "chain $index: $port, $length flops"
  }
}
set unchained 0
foreach inst $cells {
  if {[lsearch -exact $scan_masters [[$inst getMaster] getName]] >= 0 && ![dict exists $chained [$inst getName]]} {
    incr unchained
  }
}
if {$unchained > 0} {
  fail "$unchained scan flops are in no chain"
}

# Scan enable through a buffer tree
set enable_loads [llength [[[$block findBTerm $scan_enable_port] getNet] getITerms]]
if {$enable_loads > $scan_enable_fanout_limit} {
  fail "$scan_enable_port drives $enable_loads pins without a buffer tree"
}

if {$failures > 0} {
  puts "floorplan check: $failures failures"
  exit 1
}
puts "floorplan check: passed"
