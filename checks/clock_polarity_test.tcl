# Clock report test: the final layout with one inverter of core_clk taken out
source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $threads

read_db $::env(IN)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# First inverter by name on the trunk, the leads and the arms
set names {}
foreach inst [$block getInsts] {
  if {[regexp {^clock_(trunk|lead|arm)} [$inst getName]] &&
      [string match sky130_fd_sc_hd__clkinv_* [[$inst getMaster] getName]]} {
    lappend names [$inst getName]
  }
}
if {[llength $names] == 0} {
  puts "CLOCK POLARITY TEST FAIL: no clkinv_* cell named clock_trunk*, clock_lead* or clock_arm* in $::env(IN)"
  exit 1
}
set inverter [$block findInst [lindex [lsort $names] 0]]
set master [[$inverter getMaster] getName]
set input {}
set output {}
foreach iterm [$inverter getITerms] {
  if {[$iterm isInputSignal]} {
    set input [$iterm getNet]
  } elseif {[$iterm isOutputSignal]} {
    set output [$iterm getNet]
  }
}
if {$input in {{} NULL} || $output in {{} NULL}} {
  puts "CLOCK POLARITY TEST FAIL: [$inverter getName] ($master) is not connected on both sides"
  exit 1
}

# Its loads go onto its input net, and the cell and its output net are deleted.
# The input net is routed again, because the extraction refuses an open net.
global_route -start_incremental -allow_congestion
set moved 0
$inverter setDoNotTouch 0
foreach iterm [$output getITerms] {
  if {[$iterm getInst] ne $inverter} {
    [$iterm getInst] setDoNotTouch 0
    $iterm disconnect
    $iterm connect $input
    incr moved
  }
}
puts "clock polarity test: [$inverter getName] ($master) taken out, $moved loads of [$output getName] moved to [$input getName]"
odb::dbInst_destroy $inverter
if {[llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
  odb::dbNet_destroy $output
}
if {[$input getWire] ne "NULL"} {
  odb::dbWire_destroy [$input getWire]
}
global_route -end_incremental -allow_congestion
detailed_route -output_drc [file rootname $::env(OUT)]_drc.rpt -verbose 1

write_db $::env(OUT)
