# Mode constraints as a chip reads them: the clocks propagated and every port
# delay and exception written out by name
source [file dirname [info script]]/handoff.tcl

# The port delays stand at the mean clock arrival, so the reference register
# is chosen with all three corners' parasitics loaded
set corners $::env(CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach lib [list $cell_lib_dir/sky130_fd_sc_hd__$corner.lib {*}$sram_libs] {
    read_liberty -corner $corner $lib
  }
}
foreach corner $corners {
  read_spef -corner $corner $::env(SPEF_DIR)/${design}_$corner.spef
}

set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
write_sdc -digits 4 $::env(OUT)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
