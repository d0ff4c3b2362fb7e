# Pins by interface side, run at the floorplan and again after the first global placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set property [odb::dbStringProperty_find $block trunk_point]
if {$property eq "NULL"} {
  error "the floorplan left no trunk point on the block"
}
set trunk_point [$property getValue]
lassign $trunk_point trunk_x trunk_y

proc ports {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach bterm [[ord::get_db_block] getBTerms] {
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

# Edge spans that a macro closes, because it stands within reach of the edge
set reach [expr {3 * $macro_halo}]
set excluded {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set x1 [expr {double([$box xMin]) / $dbu}]
  set y1 [expr {double([$box yMin]) / $dbu}]
  set x2 [expr {double([$box xMax]) / $dbu}]
  set y2 [expr {double([$box yMax]) / $dbu}]
  set y_span [format "%.2f-%.2f" [expr {$y1 - $macro_halo}] [expr {$y2 + $macro_halo}]]
  set x_span [format "%.2f-%.2f" [expr {$x1 - $macro_halo}] [expr {$x2 + $macro_halo}]]
  if {$x1 - double([$core xMin]) / $dbu < $reach} {
    lappend excluded -exclude left:$y_span
  }
  if {double([$core xMax]) / $dbu - $x2 < $reach} {
    lappend excluded -exclude right:$y_span
  }
  if {$y1 - double([$core yMin]) / $dbu < $reach} {
    lappend excluded -exclude bottom:$x_span
  }
  if {double([$core yMax]) / $dbu - $y2 < $reach} {
    lappend excluded -exclude top:$x_span
  }
}

set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_x1 [expr {double([$core xMax]) / $dbu}]
set core_y1 [expr {double([$core yMax]) / $dbu}]
pin_region [ports {otn_rx_* otn_tx_*}] left $core_y0 $core_y1
pin_region [ports {fab_rx_data* fab_tx_data*}] right $core_y0 $core_y1
pin_region [ports {fab_rx_valid fab_rx_ready fab_rx_sop fab_rx_eop fab_rx_bytes* \
  fab_tx_valid fab_tx_ready fab_tx_sop fab_tx_eop fab_tx_bytes* core_rst_n}] right \
  [expr {max($core_y0, $trunk_y - 150)}] [expr {min($core_y1, $trunk_y + 150)}]
pin_region [ports core_clk] right [expr {$trunk_y - 20}] [expr {$trunk_y + 20}]
pin_region [ports {apb_*}] top $core_x0 $core_x1
pin_region [ports {scan_* test_mode}] bottom $core_x0 $core_x1

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance $pin_corner_avoidance -min_distance $pin_spacing -min_distance_in_tracks {*}$excluded
