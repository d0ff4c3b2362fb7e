# laypnr, after global routing: count the nets whose double rule the router
# dropped (GRT-0273) in this step's log. The count goes to the step's reports;
# a dropped clock net is a listed miss of the route, not a stop
set log_file [file join $::env(ODUSAR_BUILD) route log.txt]
if {[info exists ::env(ROUTE_LOG)]} {
  set log_file $::env(ROUTE_LOG)
}
if {![file exists $log_file]} {
  error "route log $log_file is missing, so dropped rules cannot be counted"
}
set log [open $log_file]
set dropped [lsort -unique [regexp -all -inline -line {GRT-0273\] Disabled NDR.*for net: (\S+)$} [read $log]]]
close $log
set dropped_nets [lsort -unique [lmap {line net} [regexp -all -inline -line {GRT-0273\] Disabled NDR.*for net: (\S+)$} [join $dropped \n]] {set net}]]
set dropped_clocks [lmap name $dropped_nets {
  set net [[ord::get_db_block] findNet $name]
  expr {$net ne "NULL" && [$net getSigType] eq "CLOCK" ? $name : [continue]}
}]
puts "rule dropped by global routing: [llength $dropped_nets] nets, [llength $dropped_clocks] of them clock nets"
file mkdir [file rootname $::env(OUT)]_reports
set dropped_file [open [file join [file rootname $::env(OUT)]_reports dropped_rules.rpt] w]
puts $dropped_file "rule dropped by global routing: [llength $dropped_nets] nets, [llength $dropped_clocks] of them clock nets"
foreach name $dropped_clocks {
  puts $dropped_file $name
}
close $dropped_file
