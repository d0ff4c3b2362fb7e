# Synthesis of odusar at the slow corner

set top $::env(ODUSAR_TOP)
set out $::env(ODUSAR_OUT)
set_thread_count $::env(ODUSAR_THREADS)

# Cells first, since the first library sets the units, then the SRAMs' run-time views
foreach lib $::env(ODUSAR_LIBS) {
  read_liberty $lib
}

# Technology LEF for the wires, so that no wire-load model is taken
read_lef $::env(ODUSAR_LEFS)

# Cells that the platform bars
set platform [open $::env(PLATFORM_DIR)/config.mk]
set config [read $platform]
close $platform
regexp {DONT_USE_CELLS \+?= ((?:[^\n]*\\\n)*[^\n]*)} $config -> barred
set_dont_use [string map {\\ { }} $barred]

# Registers as the RTL writes them, for the sign-off check against it
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top $top $::env(ODUSAR_RTL)

# Port budgets count from the mean clock arrival at the registers, not from the
# clock port, so no tree depth is credited to inputs or charged to outputs
set_layout_estimate -figures {latency 0}

read_sdc -read_dir $::env(ODUSAR_SDC_DIR) $::env(ODUSAR_SDC)

# The clock gate wrappers' cells stay, also those whose enable is constant
set gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
puts "clock gates kept: [llength $gates]"
set_dont_touch $gates

synthesize -stages $out/stages

report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_cell_usage > $out/cells.txt
write_netlist $out/$top.v

# Worst paths per clock
set paths $out/paths.txt
file delete $paths
foreach clock [all_clocks] {
  report_checks -to [all_registers -clock $clock -data_pins] -path_count 5 -format end >> $paths
  report_checks -to [all_registers -clock $clock -data_pins] -path_count 1 >> $paths
}
