# Placement: timing-driven global placement, scan stitching, repair, legal placement, reports
source [file dirname [info script]]/settings.tcl
set_thread_count $threads

read_db $::env(IN)
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $::env(ODUSAR_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Sites kept for the spare islands through global placement
source [file dirname [info script]]/spare_islands.tcl
keep_spare_sites

# Pins as release 1.2 left them, scan ports included, since the block's outline and
# pins are frozen for the chip. Release 1.2 had placed them beside the logic that
# they serve, after a first placement. The database takes a fixed pin as FIRM,
# which DEF writes as FIXED
source [file dirname [info script]]/pin_places.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set restored 0
foreach {name layer x0 y0 x1 y1 status} $pin_places {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pin $name of the frozen pins is not a port"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$tech findLayer $layer] $x0 $y0 $x1 $y1
  $bpin setPlacementStatus [expr {$status eq "FIXED" ? "FIRM" : $status}]
  incr restored
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
    error "port [$bterm getName] has no frozen pin"
  }
}
set frozen_pins 1
puts "pins restored: $restored"

# Register groups for the planned clock taps, held through the timing-driven placement
set register_groups [expr {[info exists ::env(ODUSAR_REGISTER_GROUPS)] && $::env(ODUSAR_REGISTER_GROUPS)}]
if {$register_groups} {
  source [file dirname [info script]]/register_clusters.tcl
}
# The routability-driven placement sees the global route's layer adjustments, so
# that it spreads the cells where the derated tracks run short, and its swelling
# is capped so that it can't pack the rest of the core. Without them the global
# route after the tree step was 346 gcell edges short, with them 119
foreach {layer share} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
global_placement -timing_driven -routability_driven -density $place_density -routability_max_density $place_max_density
if {$register_groups} {
  release_register_groups
}

# Spare islands, ahead of repair and the scan stitch, so that their flops join the chains
build_spare_islands
estimate_parasitics -placement

# Slew, load and fanout repair, then setup repair at ss ahead of the clock tree. Setup
# repair works on legal places, because legalizing after it moved cells by up to 660 um
# and reopened paths that it had closed
repair_design
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp
detailed_placement

# Scan chains by the first placement; after the setup repair, which would otherwise
# move the untimed scan data pins onto rebuilt logic
source [file dirname [info script]]/scan_stitch.tcl
global_connect

# A buffer behind every input and ahead of every output but the clocks, so that
# the ports see one small known load and drive
buffer_ports -inputs -outputs

# Scan enable tree and the new scan wires
repair_design -case_ports
set scan_enable_loads [llength [[[[ord::get_db_block] findBTerm $scan_enable_port] getNet] getITerms]]
puts "scan enable: $scan_enable_loads loads on the port net"

# Legal placement
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
improve_placement
check_placement
global_connect

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
write_verilog [file rootname $::env(OUT)].v

# Timing at ss, with the constraints' derates and uncertainty
set report_dir [file rootname $::env(OUT)]_reports
file mkdir $report_dir
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
foreach clock [all_clocks] {
  set name [get_name $clock]
  report_checks -path_delay max -path_group $name -group_path_count 10 \
    -fields {fanout capacitance slew} -digits 3 > $report_dir/setup_$name.rpt
  report_checks -path_delay max -path_group $name -format end -group_path_count 1
}
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/hold.rpt
report_failing_paths -format tsv -max_count 200 -file $report_dir/failing_paths.tsv

# Congestion at placement
global_route -allow_congestion -verbose -congestion_report_file $report_dir/congestion.rpt
check_routability -allow_congestion -report_file $report_dir/crowded.rpt

# North-south budget of a cut through the middle of each SRAM row
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [[ord::get_db] getTech]
set net_boxes {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set ys {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend ys [$box yMin]
  }
  if {[llength $ys] > 1} {
    lappend net_boxes [list [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$ys]]
  }
}
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {([$box yMin] + [$box yMax]) / 2}] $box]
  }
}
set rows_seen {}
set row -1
set row_centre -1e12
foreach entry [lsort -integer -index 0 $macro_boxes] {
  if {[lindex $entry 0] - $row_centre > 100 * $dbu} {
    incr row
    set row_centre [lindex $entry 0]
  }
  dict lappend rows_seen $row [lindex $entry 1]
}
set budget [open $report_dir/cut_budget.rpt w]
foreach {key boxes} $rows_seen {
  set y [expr {([tcl::mathfunc::max {*}[lmap b $boxes {$b yMin}]] + [tcl::mathfunc::min {*}[lmap b $boxes {$b yMax}]]) / 2}]
  set xs [lsort -integer -index 0 [lmap b $boxes {list [$b xMin] [$b xMax]}]]
  set gaps [list [$core xMin]]
  foreach pair $xs {
    lappend gaps {*}$pair
  }
  lappend gaps [$core xMax]
  set channel 0
  set tracks 0
  foreach {west east} $gaps {
    set channel [expr {$channel + $east - $west}]
    foreach layer_name {met2 met4} {
      set pitch [[$tech findLayer $layer_name] getPitchX]
      set tracks [expr {$tracks + ($east - $west) / $pitch}]
    }
    foreach wire [concat [[$block findNet $power_net] getSWires] [[$block findNet $ground_net] getSWires]] {
      foreach swire_box [$wire getWires] {
        if {[$swire_box isVia] || [[$swire_box getTechLayer] getName] ne "met4"} {
          continue
        }
        if {[$swire_box yMin] <= $y && [$swire_box yMax] >= $y && [$swire_box xMin] >= $west && [$swire_box xMax] <= $east} {
          set tracks [expr {$tracks - int(ceil(double([$swire_box getDX]) / [[$tech findLayer met4] getPitchX])) - 1}]
        }
      }
    }
  }
  set crossing 0
  foreach span $net_boxes {
    if {[lindex $span 0] < $y && [lindex $span 1] > $y} {
      incr crossing
    }
  }
  puts $budget [format "cut at y %.1f um: %.0f um of channel, %d vertical tracks after straps, %d nets cross" \
    [expr {double($y) / $dbu}] [expr {double($channel) / $dbu}] $tracks $crossing]
}
close $budget

# East-west budget of a cut through the middle of each SRAM column
set net_spans {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set xs {}
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  foreach bterm [$net getBTerms] {
    lappend xs [[$bterm getBBox] xMin]
  }
  if {[llength $xs] > 1} {
    lappend net_spans [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs]]
  }
}
set columns {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set key ""
    foreach existing [dict keys $columns] {
      if {abs($existing - $centre) < 100 * $dbu} {
        set key $existing
      }
    }
    if {$key eq ""} {
      set key $centre
    }
    dict lappend columns $key $box
  }
}
set budget [open $report_dir/cut_budget.rpt a]
foreach x [lsort -integer [dict keys $columns]] {
  set blocked 0
  foreach box [dict get $columns $x] {
    set blocked [expr {$blocked + [$box getDY]}]
  }
  set free [expr {[$core getDY] - $blocked}]
  set tracks 0
  foreach layer_name {met1 met3} {
    set tracks [expr {$tracks + $free / [[$tech findLayer $layer_name] getPitchY]}]
  }
  set crossing 0
  foreach span $net_spans {
    if {[lindex $span 0] < $x && [lindex $span 1] > $x} {
      incr crossing
    }
  }
  puts $budget [format "cut at x %.1f um: %.0f um of band, %d horizontal tracks, %d nets cross" \
    [expr {double($x) / $dbu}] [expr {double($free) / $dbu}] $tracks $crossing]
}
close $budget
set budget [open $report_dir/cut_budget.rpt]
puts [read $budget]
close $budget
