# Timing model of the routed block at one corner and in one mode
source [file dirname [info script]]/handoff.tcl

read_liberty $cell_lib_dir/sky130_fd_sc_hd__$::env(CORNER).lib
foreach lib $sram_libs {
  read_liberty $lib
}
read_spef $::env(SPEF)

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name $::env(LIBRARY) -cell_name $design $::env(OUT)
