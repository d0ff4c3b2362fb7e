# Standard-cell power of the final layout at tt from the idle and full-load activity
source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $threads

read_db $::env(IN)
read_liberty $cell_lib_dir/sky130_fd_sc_hd__tt_025C_1v80.lib
read_liberty $view_dir/$jitter_macro.lib
read_liberty $view_dir/$assembly_macro.lib
set ::clock_tree_built 1
read_sdc $::env(ODUSAR_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set report [open $::env(REPORT) w]
proc say {text} {
  puts $text
  puts $::report $text
}
say "Power of [[ord::get_db_block] getName] at tt_025C_1v80, SPEF [file tail $::env(SPEF)]"

# design_power gives total, sequential, combinational, clock and macro, each as internal, switching, leakage, total
set cells {}
foreach run {idle workload} {
  read_saif -scope odusar_tb/dut $::env(ACTIVITY_DIR)/$run.pins.saif
  report_activity_annotation
  set power [sta::design_power [sta::cmd_corner]]
  set total [lindex $power 3]
  set macro [lindex $power 19]
  dict set cells $run [expr {$total - $macro}]
  say ""
  say "$run:"
  foreach {group index} {sequential 7 combinational 11 clock 15 macro 19} {
    say [format "  %-14s %8.3f mW" $group [expr {1000.0 * [lindex $power $index]}]]
  }
  say [format "  %-14s %8.3f mW" "standard cells" [expr {1000.0 * [dict get $cells $run]}]]
}

set ratio [expr {[dict get $cells idle] / [dict get $cells workload]}]
say ""
say [format "idle over full load: %.1f%% (limit %.0f%%)" [expr {100.0 * $ratio}] [expr {100.0 * $::env(IDLE_LIMIT)}]]
set pass [expr {$ratio <= $::env(IDLE_LIMIT)}]
say [expr {$pass ? "IDLE POWER PASS" : "IDLE POWER FAIL"}]
close $report
exit [expr {!$pass}]
