# Floorplan: outline, SRAM rows, taps, channel blockages and pins
source [file dirname [info script]]/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_verilog $::env(IN)
link_design $design

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
  return [expr {round($value * $::dbu)}]
}
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}
proc snap_up {value pitch} {
  return [expr {ceil($value / $pitch - 1e-6) * $pitch}]
}

# Cell area after the scan swap
set db [ord::get_db]
set cell_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[dict exists $scan_twins $name]} {
    set twin [$db findMaster [dict get $scan_twins $name]]
    set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    incr flops
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "cells: %.0f um2 after the scan swap of %d flops" $cell_area $flops]

# SRAMs by master, ordered by bank and lane
proc index_of {name word} {
  if {[regexp "${word}\[^0-9\]{0,3}(\[0-9\]+)" $name -> index]} {
    return $index
  }
  return -1
}
set jitter {}
set assembly {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $jitter_macro} {
    lappend jitter [list [index_of $name lane] [index_of $name bank] $inst]
  } elseif {$master eq $assembly_macro} {
    lappend assembly [list [index_of $name lane] 0 $inst]
  }
}
if {[llength $jitter] != 2 * $lanes || [llength $assembly] != $lanes} {
  error "expected [expr {2 * $lanes}] $jitter_macro and $lanes $assembly_macro, found [llength $jitter] and [llength $assembly]"
}
foreach entry [concat $jitter $assembly] {
  if {[lindex $entry 0] < 0 || [lindex $entry 1] < 0} {
    error "no lane or bank index in [[lindex $entry 2] getName]"
  }
}
set jitter [lsort -integer -index 1 [lsort -integer -index 0 $jitter]]
set assembly [lsort -integer -index 0 $assembly]

# Row r, west to east: jitter bank 0, jitter bank 1, assembly buffer
set rows {}
for {set r 0} {$r < $lanes} {incr r} {
  set row {}
  foreach entry [concat $jitter $assembly] {
    if {[lindex $entry 0] == $r} {
      lappend row [lindex $entry 2]
    }
  }
  set row [lsort -command {apply {{a b} {
    set order {}
    foreach inst [list $a $b] {
      set master [[$inst getMaster] getName]
      lappend order [expr {$master eq $::assembly_macro ? 2 : [index_of [$inst getName] bank]}]
    }
    return [expr {[lindex $order 0] - [lindex $order 1]}]
  }}} $row]
  lappend rows $row
}

# Outline from the area and the aspect; the rows keep to the east, the line column takes the rest
set row_width [expr {2 * $edge_channel_width}]
set macro_area 0.0
set halo_area 0.0
set row_heights {}
foreach row $rows {
  set width [expr {-$channel_width}]
  set height 0.0
  foreach inst $row {
    set master [$inst getMaster]
    set w [um [$master getWidth]]
    set h [um [$master getHeight]]
    set width [expr {$width + $w + $channel_width}]
    set height [expr {max($height, $h)}]
    set macro_area [expr {$macro_area + $w * $h}]
    set halo_area [expr {$halo_area + ($w + 2 * $macro_halo) * ($h + 2 * $macro_halo) - $w * $h}]
  }
  set row_width [expr {max($row_width, $width + 2 * $edge_channel_width)}]
  lappend row_heights $height
}
set row_width [expr {$row_width + [llength [lindex $rows 0]] * $site_width}]
set free_area [expr {$cell_area / $target_utilization}]
set core_area [expr {$macro_area + $halo_area + $free_area}]
set core_width [snap_up [expr {max($row_width, sqrt($core_area * $target_aspect))}] $site_width]
set core_height [snap_up [expr {$core_area / $core_width}] $row_height]
set line_column [snap [expr {$core_width - $row_width}] $site_width]
set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_x0}]
set die_height [expr {$core_height + 2 * $core_y0}]
set utilization [expr {$cell_area / ($core_width * $core_height - $macro_area - $halo_area)}]
puts [format "outline: core %.2f x %.2f um, die %.2f x %.2f um (%.3f mm2), width/height %.2f (aim %.2f), line column %.1f um, utilization %.1f%%" \
  $core_width $core_height $die_width $die_height [expr {$die_width * $die_height / 1e6}] \
  [expr {$core_width / $core_height}] $target_aspect $line_column [expr {100 * $utilization}]]
if {$die_width * $die_height > $die_area_limit} {
  error "die exceeds [expr {$die_area_limit / 1e6}] mm2"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
source $platform_dir/make_tracks.tcl

# Bands share the height that the rows leave
set spare [expr {$core_height}]
foreach height $row_heights {
  set spare [expr {$spare - $height}]
}
if {$spare < 0} {
  error "the SRAM rows do not fit in a core $core_height um high"
}
set bands {}
foreach share $band_share {
  lappend bands [expr {$spare * $share}]
}

# Place the rows; top edges on the gcell grid, flush with the core edge where a band gets too thin
set core_top [expr {$core_y0 + $core_height}]
set core_east [expr {$core_x0 + $core_width}]
set y [expr {$core_y0 + [lindex $bands 0]}]
set macro_boxes {}
for {set r 0} {$r < $lanes} {incr r} {
  set row [lindex $rows $r]
  set height [lindex $row_heights $r]
  set top [expr {[snap [expr {$y + $height - $macro_top_offset}] $gcell_pitch] + $macro_top_offset}]
  set x [expr {$core_x0 + $line_column + $edge_channel_width}]
  foreach inst $row {
    set master [$inst getMaster]
    set w [um [$master getWidth]]
    set h [um [$master getHeight]]
    set bottom [expr {$top - $h}]
    if {$r == 0 && $bottom - $macro_halo - $core_y0 < $min_tapped_row} {
      set bottom $core_y0
    }
    if {$r == $lanes - 1 && $core_top - $bottom - $h - $macro_halo < $min_tapped_row} {
      set bottom [expr {$core_top - $h}]
    }
    set x [expr {[snap_up [expr {$x - $core_x0}] $site_width] + $core_x0}]
    place_macro -macro_name [$inst getName] -location [list $x $bottom] \
      -orientation [lindex $row_orientation $r] -exact
    $inst setPlacementStatus FIRM
    lappend macro_boxes [list $r $x $bottom [expr {$x + $w}] [expr {$bottom + $h}]]
    puts [format "row %d: %s %s at %.2f %.2f" $r [$inst getName] [lindex $row_orientation $r] $x $bottom]
    set x [expr {$x + $w + $channel_width}]
  }
  set y [expr {$top + [lindex $bands [expr {$r + 1}]]}]
}

# Taps, with rows cut around each macro and its halo
tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins by interface side
set row_spans {}
foreach r {0 1 2 3} {
  set boxes [lsearch -all -inline -index 0 $macro_boxes $r]
  lappend row_spans [list [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]] \
    [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 4}]]]
}
set centre_band [list [lindex $row_spans 1 1] [lindex $row_spans 2 0]]
proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [$::block getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
      }
    }
  }
  return $names
}
proc pin_region {names side low high} {
  set_io_pin_constraint -pin_names $names -region [format "%s:%.2f-%.2f" $side $low $high]
}

pin_region [ports {otn_rx_* otn_tx_*}] left $core_y0 $core_top
for {set r 0} {$r < $lanes} {incr r} {
  set names {}
  for {set bit [expr {32 * $r}]} {$bit < 32 * $r + 32} {incr bit} {
    lappend names "fab_rx_data\[$bit\]" "fab_tx_data\[$bit\]"
  }
  pin_region $names right {*}[lindex $row_spans $r]
}
pin_region [ports {fab_rx_valid fab_rx_ready fab_rx_sop fab_rx_eop fab_rx_bytes* \
  fab_tx_valid fab_tx_ready fab_tx_sop fab_tx_eop fab_tx_bytes* core_clk core_rst_n}] right {*}$centre_band
pin_region [ports {apb_*}] top $core_x0 $core_east
pin_region [ports {scan_* test_mode}] bottom $core_x0 $core_east

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_corner_avoidance -min_distance $pin_spacing -min_distance_in_tracks

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
write_verilog [file rootname $::env(OUT)].v
