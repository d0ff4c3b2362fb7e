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

# SRAMs by name: J.BANK.LANE and A.LANE, from the generate indices of their paths
proc index_of {name word} {
  if {[regexp "${word}\[^0-9\]{0,3}(\[0-9\]+)" $name -> index]} {
    return $index
  }
  return -1
}
set macro_of {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq $jitter_macro} {
    dict set macro_of J.[index_of $name bank].[index_of $name lane] $inst
  } elseif {$master eq $assembly_macro} {
    dict set macro_of A.[index_of $name lane] $inst
  }
}

# Rows of the arrangement: macros, fixed gaps and shares
set rows {}
set placed {}
set macro_area 0.0
set halo_area 0.0
set widest 0.0
foreach row_spec $arrangement_rows {
  set items {}
  set fixed 0.0
  set shares 0
  set height 0.0
  foreach item [lrange $row_spec 1 end] {
    if {$item eq "*"} {
      incr shares
      lappend items [list share]
    } elseif {[string is double -strict $item]} {
      set fixed [expr {$fixed + $item}]
      lappend items [list gap $item]
    } else {
      lassign [split $item /] key orientation
      if {$orientation eq ""} {
        set orientation [lindex $row_spec 0]
      }
      if {![dict exists $macro_of $key]} {
        error "arrangement $arrangement names $key, which the netlist does not hold"
      }
      if {[dict exists $placed $key]} {
        error "arrangement $arrangement places $key twice"
      }
      dict set placed $key 1
      set inst [dict get $macro_of $key]
      set w [um [[$inst getMaster] getWidth]]
      set h [um [[$inst getMaster] getHeight]]
      set fixed [expr {$fixed + $w + $site_width}]
      set height [expr {max($height, $h)}]
      set macro_area [expr {$macro_area + $w * $h}]
      set halo_area [expr {$halo_area + ($w + 2 * $macro_halo) * ($h + 2 * $macro_halo) - $w * $h}]
      lappend items [list macro $inst $orientation $w $h]
    }
  }
  lappend rows [list $items $fixed $shares $height]
  set widest [expr {max($widest, $fixed)}]
}
if {[dict size $placed] != [dict size $macro_of]} {
  error "arrangement $arrangement places [dict size $placed] of [dict size $macro_of] SRAMs"
}

# Outline from the area and the aspect
set free_area [expr {$cell_area / $target_utilization}]
set core_area [expr {$macro_area + $halo_area + $free_area}]
set core_width [snap_up [expr {max($widest, sqrt($core_area * $target_aspect))}] $site_width]
set core_height [snap_up [expr {$core_area / $core_width}] $row_height]
set core_x0 [expr {ceil($core_margin / $site_width) * $site_width}]
set core_y0 [expr {ceil($core_margin / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $core_x0}]
set die_height [expr {$core_height + 2 * $core_y0}]
if {[llength $frozen_die] == 2} {
  lassign $frozen_die die_width die_height
  set core_width [expr {$die_width - 2 * $core_x0}]
  set core_height [expr {$die_height - 2 * $core_y0}]
  set core_sites [expr {$core_width / $site_width}]
  set core_rows [expr {$core_height / $row_height}]
  if {abs($core_sites - round($core_sites)) > 1e-6 || abs($core_rows - round($core_rows)) > 1e-6} {
    error "the frozen die $die_width x $die_height um leaves a core of [format %.2f $core_sites] sites by [format %.2f $core_rows] rows"
  }
  if {$core_width < $widest} {
    error "the frozen die is narrower than the widest SRAM row ($widest um)"
  }
  puts "outline: frozen die"
}
set utilization [expr {$cell_area / ($core_width * $core_height - $macro_area - $halo_area)}]
puts [format "outline: arrangement %s, core %.2f x %.2f um, die %.2f x %.2f um (%.3f mm2), width/height %.2f (aim %.2f), utilization %.1f%%" \
  $arrangement $core_width $core_height $die_width $die_height [expr {$die_width * $die_height / 1e6}] \
  [expr {$core_width / $core_height}] $target_aspect [expr {100 * $utilization}]]
if {$die_width * $die_height > $die_area_limit} {
  error "die exceeds [expr {$die_area_limit / 1e6}] mm2"
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
source $platform_dir/make_tracks.tcl

# Bands share the height that the rows leave
set spare $core_height
foreach row $rows {
  set spare [expr {$spare - [lindex $row 3]}]
}
if {$spare < 0} {
  error "the SRAM rows do not fit in a core $core_height um high"
}
if {[llength $arrangement_bands] != [llength $rows] + 1} {
  error "arrangement $arrangement gives [llength $arrangement_bands] bands for [llength $rows] rows"
}
set bands [lmap share $arrangement_bands {expr {$spare * $share}}]

# Place the rows; top edges on the gcell grid, flush with the core edge where a band gets too thin
set core_top [expr {$core_y0 + $core_height}]
set core_east [expr {$core_x0 + $core_width}]
set y [expr {$core_y0 + [lindex $bands 0]}]
set macro_boxes {}
set gap_centres {}
set gap_spans {}
set r 0
foreach row $rows {
  lassign $row items fixed shares height
  set share [expr {$shares > 0 ? ($core_width - $fixed) / $shares : 0.0}]
  if {$share < 0} {
    error [format "row %d needs %.1f um, the core is %.1f um wide" $r $fixed $core_width]
  }
  set top [expr {[snap [expr {$y + $height - $macro_top_offset}] $gcell_pitch] + $macro_top_offset}]
  set x $core_x0
  set k 0
  foreach item $items {
    switch [lindex $item 0] {
      share -
      gap {
        set width [expr {[lindex $item 0] eq "share" ? $share : [lindex $item 1]}]
        dict set gap_centres $r $k [list [expr {$x + $width / 2}] [expr {$top - $height / 2}]]
        dict set gap_spans $r $k [list $x [expr {$x + $width}]]
        set x [expr {$x + $width}]
      }
      macro {
        lassign $item kind inst orientation w h
        set bottom [expr {$top - $h}]
        if {$r == 0 && $bottom - $macro_halo - $core_y0 < $min_tapped_row} {
          set bottom $core_y0
        }
        if {$r == [llength $rows] - 1 && $core_top - $bottom - $h - $macro_halo < $min_tapped_row} {
          set bottom [expr {$core_top - $h}]
        }
        set x [expr {[snap_up [expr {$x - $core_x0}] $site_width] + $core_x0}]
        place_macro -macro_name [$inst getName] -location [list $x $bottom] -orientation $orientation -exact
        $inst setPlacementStatus FIRM
        lappend macro_boxes [list $r $x $bottom [expr {$x + $w}] [expr {$bottom + $h}]]
        puts [format "row %d: %s %s at %.2f %.2f" $r [$inst getName] $orientation $x $bottom]
        set x [expr {$x + $w + $site_width}]
      }
    }
    incr k
  }
  set y [expr {$top + [lindex $bands [expr {$r + 1}]]}]
  incr r
}

# Trunk point, kept on the block for the clock tree step
switch [lindex $arrangement_trunk 0] {
  band {
    set band [lindex $arrangement_trunk 1]
    set low [expr {$band == 0 ? $core_y0 : [tcl::mathfunc::max {*}[lmap box [lsearch -all -inline -index 0 $macro_boxes [expr {$band - 1}]] {lindex $box 4}]]}]
    set high [expr {$band == [llength $rows] ? $core_top : [tcl::mathfunc::min {*}[lmap box [lsearch -all -inline -index 0 $macro_boxes $band] {lindex $box 2}]]}]
    set trunk_x [expr {$core_x0 + $core_width / 2}]
    if {[llength $arrangement_trunk] > 2} {
      lassign [dict get $gap_spans 0 [lindex $arrangement_trunk 2]] west east
      set trunk_x [expr {$west + [lindex $arrangement_trunk 3] * ($east - $west)}]
    }
    set trunk_point [list $trunk_x [expr {($low + $high) / 2}]]
  }
  gap {
    set trunk_point [dict get $gap_centres [lindex $arrangement_trunk 1] [lindex $arrangement_trunk 2]]
  }
}
odb::dbStringProperty_create $block trunk_point $trunk_point
puts [format "trunk point: %.1f %.1f um" {*}$trunk_point]

# Taps, with rows cut around each macro and its halo
tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file dirname [info script]]/pins.tcl

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
write_verilog [file rootname $::env(OUT)].v
