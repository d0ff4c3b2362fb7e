# ECO route in a scratch design: the held nets are special, the changed nets are routed
source [file dirname [info script]]/settings.tcl
set_thread_count $threads

read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs {
  read_lef $lef
}
read_def $::env(IN)
set block [ord::get_db_block]
set cells [llength [$block getInsts]]

# Global route
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer share} $layer_adjustment {
  set_global_routing_layer_adjustment $layer $share
}
set report_dir [file dirname $::env(OUT)]
global_route -congestion_report_file $report_dir/scratch_congestion.rpt -allow_congestion -verbose

# Detailed route. A route that ends with markers is taken up again from its
# wires, since the held nets leave some pins of the changed nets little room
proc router_markers {report} {
  drt::check_drc -output_file $report
  set report_file [open $report]
  set markers [regexp -all -line {^\s*violation type} [read $report_file]]
  close $report_file
  return $markers
}
set route_passes 3
for {set pass 1} {$pass <= $route_passes} {incr pass} {
  detailed_route -output_drc $report_dir/scratch_drc_$pass.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
  set markers [router_markers $report_dir/scratch_check.rpt]
  puts "scratch route pass $pass: $markers router markers"
  if {$markers == 0} {
    break
  }
}

# Antennas on the changed nets, mended by bridges in metal alone, because a
# diode would be a new cell in a frozen placement
set antennas [check_antennas -report_file $report_dir/scratch_antenna.rpt]
puts "scratch antenna violations: $antennas"
if {$antennas > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $report_dir/scratch_drc_antenna.rpt -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1
  set markers [router_markers $report_dir/scratch_check.rpt]
  set antennas [check_antennas -report_file $report_dir/scratch_antenna.rpt]
  puts "scratch antenna violations after bridges: $antennas, router markers: $markers"
}

if {[llength [$block getInsts]] != $cells} {
  error "the router added [expr {[llength [$block getInsts]] - $cells}] cells"
}
write_def $::env(OUT)
