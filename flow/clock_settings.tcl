# Clock distribution settings, read by the clock tree step

# Clock distribution: clkinv_16 stages of at most these lengths on met3 (east
# to west) and met4 (north to south) with one clkinv_16 at the end, the share of
# a stage that each further clkinv_16 input takes and the least share of a
# stage worth passing on below a branch point, taps of at most this many sinks within
# this half-perimeter, the double rule on nets of this length and more, and the
# cells of the local trees below the taps
set clock_buffer sky130_fd_sc_hd__clkbuf_16
set clock_inverter sky130_fd_sc_hd__clkinv_16
set clock_structure express
set clock_stage_met3 400.0
set clock_stage_met4 400.0
set clock_pin_stage 0.35
set clock_least_share 0.15
set clock_tap_inverter sky130_fd_sc_hd__clkinv_4
set tap_buffers {
  sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkbuf_16
}
set clock_direct_sinks 24
set clock_direct_extent 250.0
set clock_tap_pin_stage 0.09
set clock_trunk_stage 260.0
set clock_region_taps 12
set clock_tap_sinks 150
set clock_tap_min_sinks 24
set clock_tap_extent 400.0
set clock_ruled_length 1e6
set clock_tree_cells {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8}

# Reset trees of at least this many reset pins are rebuilt from their centre
set reset_tree_least 200
