# Standard-cell power of the final layout at tt from the idle and full-load activity
source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $threads

set corner tt_025C_1v80
read_db $::env(IN)
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$corner.lib
read_liberty $view_dir/$jitter_macro.lib
read_liberty $view_dir/$assembly_macro.lib
set ::clock_tree_built 1
read_sdc $::env(ODUSAR_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set block [ord::get_db_block]
set report [open $::env(REPORT) w]
proc say {text} {
  puts $text
  puts $::report $text
}
say "Power of [$block getName] at $corner (sky130_fd_sc_hd__$corner.lib, SRAMs at their typical view)"
say "parasitics: SPEF $::env(SPEF)"
say "activity: $::env(ACTIVITY_DIR)/idle.pins.saif and workload.pins.saif, constraints [file tail $::env(ODUSAR_SDC)]"

# design_power gives total, sequential, combinational, clock and macro, each as internal, switching, leakage, total
set groups {sequential 7 combinational 11 clock 15 macro 19}
set power {}
foreach run {idle workload} {
  read_saif -scope odusar_tb/dut $::env(ACTIVITY_DIR)/$run.pins.saif
  report_activity_annotation
  dict set power $run [sta::design_power [sta::cmd_corner]]
}
proc milliwatts {run index} {
  return [expr {1000.0 * [lindex [dict get $::power $run] $index]}]
}
proc cells {run} {
  return [expr {[milliwatts $run 3] - [milliwatts $run 19]}]
}

say ""
say [format "%-16s %10s %15s" "" "idle (mW)" "full load (mW)"]
foreach {group index} $groups {
  say [format "%-16s %10.3f %15.3f" $group [milliwatts idle $index] [milliwatts workload $index]]
}
say [format "%-16s %10.3f %15.3f" "standard cells" [cells idle] [cells workload]]

# The power report splits by cell group only, so the rails are read from the database
set rails [lmap net [$block getNets] {
  expr {[$net getSigType] in {POWER GROUND} ? [$net getName] : [continue]}
}]
if {[llength $rails] == 2} {
  say "rails: [join $rails { and }] supply every cell, so these are the figures of rail [lindex $rails 0]"
} else {
  say "rails: [join $rails {, }], not split by rail"
}

set ratio [expr {[cells idle] / [cells workload]}]
say ""
say [format "idle over full load at %s: %.1f%% (limit %.0f%%)" $corner [expr {100.0 * $ratio}] \
  [expr {100.0 * $::env(IDLE_LIMIT)}]]
set pass [expr {$ratio <= $::env(IDLE_LIMIT)}]
say [expr {$pass ? "IDLE POWER PASS" : "IDLE POWER FAIL"}]
close $report
exit [expr {!$pass}]
