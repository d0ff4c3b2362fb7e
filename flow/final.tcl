# Final database: the routed design as hand-off DEF and netlists
source [file dirname [info script]]/settings.tcl
set_thread_count $threads

read_db $::env(IN)
foreach lib $slow_libs {
  read_liberty $lib
}

# The routed wiring must still be whole
set block [ord::get_db_block]
set unrouted 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "$unrouted nets have no wire"
}

write_db $::env(OUT)
write_def [file rootname $::env(OUT)].def

# Netlists: one with every cell for LVS and power, one without fill, taps and
# diodes for simulation and equivalence
write_verilog -include_pwr_gnd [file rootname $::env(OUT)]_power.v
write_verilog -remove_cells {sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__diode_2} \
  [file rootname $::env(OUT)].v
