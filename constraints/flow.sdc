# odusar layout constraints: the functional mode with the test controls free

source [file join [file dirname [info script]] func.sdc]

# Repair sees the scan shift and test-mode reset paths together with the
# functional ones, because both test controls are left free here. Sign-off
# times each mode on its own with the controls held by case analysis.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# Scan ports: the tester's strobes at the chains' mean clock arrival, for hold
foreach {clock first last} {core_clk 0 12 otn_rx_clk 13 13 otn_tx_clk 14 14 apb_clk 15 15} {
  set outside [at_mean_arrival $clock]
  for {set chain $first} {$chain <= $last} {incr chain} {
    set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
  }
}
