# Synthesis of an ECO's changed cones onto the kinds of cells that the spare islands hold

set out $::env(ECO_OUT)
set_thread_count 1

read_liberty $::env(ECO_LIBERTY)

# Every cell barred but the spare kinds; flops stay out, since the mapping
# puts each new register on a spare flop itself
set_dont_use [get_lib_cells *]
unset_dont_use $::env(ECO_SPARE_CELLS)

set_port_buffer -none
set_layout_estimate -no_port_buffers
set_tie_cells -high {sky130_fd_sc_hd__conb_1 HI} -low {sky130_fd_sc_hd__conb_1 LO}

read_rtl -top eco_cone $::env(ECO_CONE)
synthesize -goal area

report_cell_usage > $out/cone_cells.txt
write_netlist $out/cone_mapped.v
