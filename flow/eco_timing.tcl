# Setup and hold of an ECO's new endpoints on extracted wires, one corner and mode
source [file dirname [info script]]/settings.tcl
read_db $::env(IN)
foreach lib [list $::env(LIBERTY) $view_dir/$jitter_macro.lib $view_dir/$assembly_macro.lib] {
  read_liberty $lib
}
set ::clock_tree_built 1
read_sdc $::env(ODUSAR_SDC)
read_spef $::env(SPEF)

set endpoints_file [open $::env(ECO_ENDPOINTS)]
set endpoints [regexp -all -inline {\S+} [read $endpoints_file]]
close $endpoints_file
set report [open $::env(OUT) w]
puts $report [format "%-56s %9s %9s" endpoint setup hold]
foreach endpoint $endpoints {
  set pin [get_pins [string map {[ \\[ ] \\]} $endpoint]]
  set slacks {}
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -to $pin]
    lappend slacks [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "-"}]
  }
  puts $report [format "%-56s %9s %9s" $endpoint {*}$slacks]
}
close $report
