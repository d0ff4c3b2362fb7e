# Timing models against the block's flat timing at one corner and in one mode.
# The flat run writes each data port's figures; the model run reads the model
# into a wrapper with the same ports and compares.
source [file dirname [info script]]/handoff_ports.tcl
source $::env(FLOW_DIR)/settings.tcl

# Figures of a port, as {side clock figure}: for an input, the setup slack to
# its registers plus the arrival at the port, or the hold slack less it, which
# leaves the port's own delay out; for an output, the arrival at the port.
# Ports whose worst path ends at a set_max_delay are left out, since the model
# leaves such exceptions out.
proc port_figures {port direction} {
  set figures {}
  foreach side {max min} {
    if {$direction eq "input"} {
      set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    } else {
      set ends [find_timing_paths -to $port -path_delay $side -group_path_count 1 -endpoint_path_count 1]
    }
    set worst ""
    foreach end $ends {
      if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
        set worst $end
      }
    }
    if {$worst eq "" || !([$worst is_check] || [$worst is_output_delay])} {
      continue
    }
    set points [get_property $worst points]
    if {$direction eq "input"} {
      set clock [get_property $worst startpoint_clock]
      set arrival [get_property [lindex $points 0] arrival]
      set figure [expr {$side eq "max" ? [get_property $worst slack] + $arrival : [get_property $worst slack] - $arrival}]
    } else {
      set clock [get_property $worst endpoint_clock]
      set figure [get_property [lindex $points end] arrival]
    }
    if {$clock eq "NULL" || $clock eq ""} {
      continue
    }
    lappend figures [list $side [get_name $clock] $figure]
  }
  return $figures
}

set netlist $::env(NETLIST)
set block_ports [netlist_ports $netlist]
set clock_ports [list core_clk otn_rx_clk otn_tx_clk apb_clk]
set figures_file $::env(FIGURES)
read_liberty $cell_lib_dir/sky130_fd_sc_hd__$::env(CORNER).lib
foreach lib [list $view_dir/$jitter_macro.lib $view_dir/$assembly_macro.lib] {
  read_liberty $lib
}

# The flat netlist is the one with every cell, since the parasitics count the diodes' pins
if {$::env(VIEW) eq "flat"} {
  read_verilog $::env(FLAT_NETLIST)
  link_design $design
  read_spef $::env(SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(MODE_SDC)
  report_worst_slack -max -digits 3
  report_worst_slack -min -digits 3

  set file [open $figures_file w]
  set count 0
  foreach port $block_ports {
    lassign $port direction name
    if {$name in $clock_ports || $direction eq "inout"} {
      continue
    }
    foreach figure [port_figures [get_ports $name] $direction] {
      puts $file [list $name $direction {*}$figure]
      incr count
    }
  }
  close $file
  puts "flat: $count figures of [llength $block_ports] ports written to $figures_file"
  exit 0
}

# Model: a wrapper with the netlist's port declarations around one instance of the block
set model $::env(MODEL)
read_liberty $model
set wrapper $::env(WRAPPER)
set source [open $netlist]
set header {}
set names {}
while {[gets $source line] >= 0} {
  if {[regexp {^\s*wire\s} $line]} {
    break
  }
  if {[regexp {^\s*module\s+\S+\s*(.*)$} $line -> rest]} {
    set line "module ${design}_model_top $rest"
  }
  if {[regexp {^\s*(input|output|inout)\s+(?:\[\d+:\d+\]\s+)?([^\s;]+)\s*;} $line -> direction name]} {
    lappend names $name
  }
  lappend header $line
}
close $source
set file [open $wrapper w]
puts $file [join $header \n]
puts $file " $design block ([join [lmap name $names {string cat ".$name" "($name)"}] {, }]);"
puts $file endmodule
close $file
read_verilog $wrapper
link_design ${design}_model_top

# The mode's clocks, uncertainty, derates, loads and case analysis, and the
# port delays at 0 on the clock of each flat path
set file [open $::env(MODE_SDC)]
foreach line [split [read $file] \n] {
  if {[regexp {^\s*(create_clock|set_clock_uncertainty|set_timing_derate|set_load|set_case_analysis)\s} $line]} {
    eval $line
  }
}
close $file

# The model's clock tree arcs carry the insertion delay, which a propagated clock takes in
set_propagated_clock [all_clocks]

set file [open $figures_file]
set flat [split [string trim [read $file]] \n]
close $file
foreach entry $flat {
  lassign $entry name direction side clock
  if {$direction eq "input"} {
    set_input_delay 0 -$side -add_delay -clock [get_clocks $clock] [get_ports $name]
  } else {
    set_output_delay 0 -$side -add_delay -clock [get_clocks $clock] [get_ports $name]
  }
}

set tolerance $::env(TOLERANCE)
set compared 0
set worst 0.0
set worst_port ""
foreach entry $flat {
  lassign $entry name direction side clock figure
  set model_figure ""
  foreach found [port_figures [get_ports $name] $direction] {
    if {[lindex $found 0] eq $side && [lindex $found 1] eq $clock} {
      set model_figure [lindex $found 2]
    }
  }
  if {$model_figure eq ""} {
    fail "$name $side: the model has no path on $clock"
    continue
  }
  set difference [expr {$model_figure - $figure}]
  incr compared
  if {abs($difference) > abs($worst)} {
    set worst $difference
    set worst_port "$name $side"
  }
  if {abs($difference) > $tolerance} {
    fail [format "%s %s on %s: model %.3f, flat %.3f ns" $name $side $clock $model_figure $figure]
  }
}
puts [format "model %s: %d figures compared, largest difference %.3f ns at %s, tolerance %.3f ns" \
  [file tail $model] $compared $worst $worst_port $tolerance]
if {$compared == 0} {
  fail "nothing compared"
}
finish "timing model"
