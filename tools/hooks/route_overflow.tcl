# laypnr, after a global route of the route step: read the last GRT-9012 line of the
# step's log and record the gcell edges short of free tracks and the tracks over
# 115%. GRT-0116 only stops a route far past the first short edge, so the
# project's own check judges the record
set log_file [file join $::env(ODUSAR_BUILD) route log.txt]
if {[info exists ::env(ROUTE_LOG)]} {
  set log_file $::env(ROUTE_LOG)
}
if {![file exists $log_file]} {
  error "route log $log_file is missing, so the overflow cannot be read"
}
set log [open $log_file]
set lines [regexp -all -inline -line {^\[WARNING GRT-9012\].*$} [read $log]]
close $log
if {[llength $lines] == 0} {
  error "no GRT-9012 line in $log_file, so the overflow cannot be read"
}
set line [lindex $lines end]
if {![regexp {With (\d+) tracks over 115% and (\d+) gcell edges short of free tracks} $line -> over short]} {
  error "cannot read the overflow from: $line"
}
set report [file join [file rootname $::env(OUT)]_reports overflow.rpt]
file mkdir [file dirname $report]
set file [open $report a]
puts $file "$::route_overflow_stage: $short gcell edges short of free tracks, $over tracks over 115%"
close $file
puts "global route $::route_overflow_stage: $short gcell edges short of free tracks, $over tracks over 115%"
