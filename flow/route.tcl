# Routing: global route, repair, antennas, detailed route, fill, checks
source [file dirname [info script]]/settings.tcl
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
set ::clock_tree_built 1
read_sdc $::env(ODUSAR_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# Global route. The own check route_overflow reads the gcell edges short of free
# tracks before and after the repairs from the log. Congestion is allowed, because
# the router's estimate of the cut beside jitter-buffer bank 0 stopped a placement
# that detailed routing then closed with no violation (route-40)
foreach {layer share} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
set report_dir [file rootname $::env(OUT)]_reports
file mkdir $report_dir
global_route -congestion_report_file $report_dir/congestion.rpt -verbose -allow_congestion
run_hook route_global_check
estimate_parasitics -global_routing
puts "global route, before repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3

# Slew and hold repair on global routes. Setup waits for the routed wires: at
# 55% the setup repair here added enough buffers to overflow the incremental
# route (route-08, 2,712 gcell edges short), and the estimate on global routes
# read 2 ns worse than the extracted wires do
global_route -start_incremental
repair_design
repair_timing -hold -hold_margin 0.08
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
puts "global route, after repair"
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3

# Antennas with a 30% margin below the rule, because the check after
# extraction counts slightly more metal than the global routes
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
set_placement_padding -masters $padded_masters -left 1 -right 1
detailed_placement
check_placement

# Detailed route
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# Clock trees and timing on the routed wires, where the router has commands for
# it. Repair aims at 1.1 ns of slew, because sign-off's extraction read up to
# 1.73 ns where the router's own read under 1.5 (route-03), and 1.70 where it
# read under 1.3 (route-04)
set_max_transition 1.1 [current_design]
run_hook route_routed
set_max_transition 1.5 [current_design]

# Fill and supplies
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

# Nothing unrouted, no marker left
set block [ord::get_db_block]
set unrouted {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [$net getName]
  }
}
puts "unrouted nets: [llength $unrouted]"
if {[llength $unrouted] > 0} {
  error "unrouted nets: [lrange $unrouted 0 9]"
}
drt::check_drc -output_file $report_dir/route_check.rpt
set check_file [open $report_dir/route_check.rpt]
set markers [regexp -all -line {^\s*violation type} [read $check_file]]
close $check_file
puts "router markers: $markers"
if {$markers > 0} {
  error "$markers router markers remain, see $report_dir/route_check.rpt"
}
check_antennas -report_file $report_dir/antenna.rpt

# Database and DEF before extraction, which drops the router's patches
write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def
write_verilog [file rootname $::env(OUT)].v

# Timing on extracted wires at ss and ff
source [file dirname [info script]]/extraction.tcl
extract_routed $slow_extraction_rules $report_dir/route_ss.spef
report_design_area
foreach corner {slow fast} {
  puts "corner $corner"
  report_checks -corner $corner -path_delay max -group_path_count 1 -format end -digits 3
  report_checks -corner $corner -path_delay min -group_path_count 1 -format end -digits 3
  report_clock_latency -corner $corner -digits 3 > $report_dir/latency_$corner.rpt
  report_clock_skew -corner $corner -digits 3 > $report_dir/skew_$corner.rpt
  report_clock_skew -hold -corner $corner -digits 3 >> $report_dir/skew_$corner.rpt
}
report_worst_slack -max -digits 3
report_tns -max -digits 3
report_worst_slack -min -digits 3
report_tns -min -digits 3
report_checks -path_delay max -group_path_count 10 -fields {fanout capacitance slew} -digits 3 > $report_dir/setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $report_dir/hold.rpt
