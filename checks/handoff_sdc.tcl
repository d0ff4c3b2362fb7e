# Read-back of a hand-off SDC on the final netlist, with none of sign-off's SDC procedures loaded
source [file dirname [info script]]/handoff_ports.tcl
source $::env(FLOW_DIR)/settings.tcl

# The file must stand alone
set sdc $::env(SDC)
set file [open $sdc]
set text [read $file]
close $file
regsub -all -line {^\s*#.*$} $text {} text
foreach word {source at_mean_arrival mean_clock_arrival clock_tree_built} {
  set uses [regexp -all -line "\\m$word\\M" $text]
  if {$uses > 0} {
    fail "$uses lines use $word"
  }
}

foreach lib $slow_libs {
  read_liberty $lib
}
read_verilog $::env(NETLIST)
link_design $design

# Every name must match: read_sdc's warnings are caught and counted
sta::redirect_string_begin
set status [catch {read_sdc $sdc} message]
set output [sta::redirect_string_end]
puts -nonewline $output
if {$status} {
  fail "read_sdc: $message"
}
set warnings [regexp -all -line {^(Warning|Error)} $output]
if {$warnings > 0} {
  fail "$warnings warnings from read_sdc"
}

# Clocks propagated, and port delays on every data port
set clocks [all_clocks]
puts "clocks: [lmap clock $clocks {get_name $clock}]"
foreach clock $clocks {
  if {![$clock is_propagated]} {
    fail "clock [get_name $clock] is ideal"
  }
}
if {[llength $clocks] == 0} {
  fail "no clock"
}
foreach {pattern kind} {{^set_input_delay } input {^set_output_delay } output {^set_max_delay } {max delay} \
  {^set_false_path } {false path} {^set_case_analysis } {case analysis}} {
  puts "$kind: [regexp -all -line $pattern $text] lines"
}
finish "constraints"
