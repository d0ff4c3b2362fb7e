# odusar functional mode

# Clocks
create_clock -name core_clk -period 10.0 [get_ports core_clk]
set_clock_uncertainty -setup 0.3 [get_clocks core_clk]
set_clock_uncertainty -hold 0.05 [get_clocks core_clk]

create_clock -name otn_rx_clk -period 11.95 [get_ports otn_rx_clk]
set_clock_uncertainty -setup 0.35 [get_clocks otn_rx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks otn_rx_clk]

create_clock -name otn_tx_clk -period 11.95 [get_ports otn_tx_clk]
set_clock_uncertainty -setup 0.35 [get_clocks otn_tx_clk]
set_clock_uncertainty -hold 0.05 [get_clocks otn_tx_clk]

create_clock -name apb_clk -period 20.0 [get_ports apb_clk]
set_clock_uncertainty -setup 0.5 [get_clocks apb_clk]
set_clock_uncertainty -hold 0.05 [get_clocks apb_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAMs have a typical view only, so their own delays get twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */sky130_sram_*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */sky130_sram_*]

# Test controls are held off in functional mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Boundary
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl

# OTU2 framer, receive
set outside [at_mean_arrival otn_rx_clk]
set ports [get_ports {otn_rx_data[*] otn_rx_valid otn_rx_fp}]
set_input_delay {*}$outside -min 0.0 $ports
set_input_delay {*}$outside -max 4.2 $ports

# OTU2 framer, transmit
set outside [at_mean_arrival otn_tx_clk]
set ports [get_ports {otn_tx_data[*] otn_tx_valid otn_tx_fp}]
set_output_delay {*}$outside -min 0.0 $ports
set_output_delay {*}$outside -max 4.2 $ports

# Packet fabric
set outside [at_mean_arrival core_clk]
set ports [get_ports {fab_rx_data[*] fab_rx_valid fab_rx_sop fab_rx_eop fab_rx_bytes[*] fab_tx_ready}]
set_input_delay {*}$outside -min 0.0 $ports
set_input_delay {*}$outside -max 4.5 $ports
set ports [get_ports {fab_rx_ready fab_tx_data[*] fab_tx_valid fab_tx_sop fab_tx_eop fab_tx_bytes[*]}]
set_output_delay {*}$outside -min 0.0 $ports
set_output_delay {*}$outside -max 4.5 $ports

# APB3
set outside [at_mean_arrival apb_clk]
set ports [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set_input_delay {*}$outside -min 0.0 $ports
set_input_delay {*}$outside -max 10.0 $ports
set ports [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_output_delay {*}$outside -min 0.0 $ports
set_output_delay {*}$outside -max 10.0 $ports

# Scan ports carry no data in functional mode, so they get a bound in place of
# a budget. Before the chains are stitched the ports have no paths to bound.
if {[llength [get_fanout -from [get_ports {scan_in[*]}] -endpoints_only]] > 0} {
  set_max_delay 10.0 -ignore_clock_latency -from [get_ports {scan_in[*]}]
  set_max_delay 10.0 -ignore_clock_latency -to [get_ports {scan_out[*]}]
}

# Resets
set resets [get_ports {core_rst_n otn_rx_rst_n otn_tx_rst_n apb_presetn}]

# The reset ports are asynchronous and reach only their reset synchronizers, so
# they get a bound on their delay in place of a budget
set_max_delay 10.0 -ignore_clock_latency -from $resets

# No hold check on the asynchronous reset ports: the synchronizers resolve a release near the edge
set_false_path -hold -from $resets

# Crossings
set first_stages [get_pins {*_sync.stage[0]*/D}]

# Synchronizer first stages take a foreign clock's register or an asynchronous
# level, so they get a bound of one core_clk period in place of a budget. The
# word FIFO pointers have tighter bounds below.
set_max_delay 10.0 -ignore_clock_latency -to $first_stages

# The first stages resolve whatever arrives, so the crossing has no hold check
set_false_path -hold -to $first_stages

# Word FIFO pointers. The rx FIFO's eight entries leave 7.8 ns of its loop for
# the wire delay of both pointer crossings together (the *Tukums-ODUSAR
# clocks, resets and crossings*, section FIFO depths), so each gets 3.5 ns.
set_max_delay 3.5 -ignore_clock_latency -from [get_cells {u_line_rx.write_gray*}] -to [get_pins {u_line_rx.u_write_gray_sync.stage[0]*/D}]
set_max_delay 3.5 -ignore_clock_latency -from [get_cells {u_line_rx.read_gray*}] -to [get_pins {u_line_rx.u_read_gray_sync.stage[0]*/D}]

# Each pointer's bits must all arrive within one period of their source clock,
# less the launch and capture skew (0.6 ns each at most), so that the reader
# never takes two changed bits at once. The rx bounds above are well under
# that, and the tx pointers get 8.0 ns, under both the 10 ns core period and
# the 11.95 ns line period with that skew.
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_line_tx.write_gray*}] -to [get_pins {u_line_tx.u_write_gray_sync.stage[0]*/D}]
set_max_delay 8.0 -ignore_clock_latency -from [get_cells {u_line_tx.read_gray*}] -to [get_pins {u_line_tx.u_read_gray_sync.stage[0]*/D}]

# rx word FIFO: the core reads an entry only after its write pointer has passed
# the synchronizer, so the storage holds still while it is read
set_max_delay 10.0 -ignore_clock_latency -from [get_cells {u_line_rx.storage*}] -to [get_clocks core_clk]

# rx word FIFO: the entry read holds still, so there is no hold race
set_false_path -hold -from [get_cells {u_line_rx.storage*}] -to [get_clocks core_clk]

# tx word FIFO: the line side reads an entry only after its write pointer has
# passed the synchronizer, so the storage holds still while it is read
set_max_delay 10.0 -ignore_clock_latency -from [get_cells {u_line_tx.storage*}] -to [get_clocks otn_tx_clk]

# tx word FIFO: the entry read holds still, so there is no hold race
set_false_path -hold -from [get_cells {u_line_tx.storage*}] -to [get_clocks otn_tx_clk]

# Provisioning apply: the send copy holds still from before its request toggle
# passes the synchronizer until the acknowledge returns
set_max_delay 10.0 -ignore_clock_latency -from [get_cells {u_apb_regs.send_*}] -to [get_clocks core_clk]

# Provisioning apply: the send copy holds still while the core takes it, so there is no hold race
set_false_path -hold -from [get_cells {u_apb_regs.send_*}] -to [get_clocks core_clk]

# Core register read: the address is held from before its request toggle until the access ends
set_max_delay 10.0 -ignore_clock_latency -from [get_cells {u_apb_regs.read_addr_hold*}] -to [get_clocks core_clk]

# Core register read: the held address does not move while the core takes it, so there is no hold race
set_false_path -hold -from [get_cells {u_apb_regs.read_addr_hold*}] -to [get_clocks core_clk]

# Core register read: the holding register is loaded before the acknowledge
# toggle and holds still until the next request
set_max_delay 10.0 -ignore_clock_latency -from [get_cells {u_apb_regs.hold_*}] -to [get_clocks apb_clk]

# Core register read: the holding register holds still while the APB side takes it, so there is no hold race
set_false_path -hold -from [get_cells {u_apb_regs.hold_*}] -to [get_clocks apb_clk]

# Slew. The SRAM inputs are held to 0.5 ns by the macros' run-time views, which
# the flow and sign-off both read: the views drop the address and mask pins'
# 0.04 ns limit, which no cell meets, and give every input 0.5 ns. The timer
# takes no slew limit on instance pins or library cells, and 0.5 ns on the
# whole design would put 75,849 pins over it at ss (route-07)
set_max_transition 1.5 [current_design]
