# Layout settings for odusar, by stage

# Platform
set design odusar
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set cell_lib_dir $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
set view_dir $::env(ODUSAR_VIEWS)
set threads [expr {[info exists ::env(ODUSAR_THREADS)] ? $::env(ODUSAR_THREADS) : 8}]

set tech_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
set cell_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
set jitter_macro sky130_sram_2kbyte_1rw1r_32x512_8
set assembly_macro sky130_sram_1kbyte_1rw1r_32x256_8
set macro_lefs [list $view_dir/$jitter_macro.lef $view_dir/$assembly_macro.lef]

# Floorplan: outline
set site unithd
set row_height 2.72
set site_width 0.46
set core_margin 10.0
set target_utilization 0.55
set target_aspect 1.25
set die_area_limit 5.2e6
# The outline as frozen at RTL freeze (release 1.2), die in um. The floorplan no
# longer sizes the die from the cell area while this is set: release 1.4's
# repairs added cells, the computed die came out 2.30 um wider, and the frozen
# pins then stood inside its east edge (route-42). Utilization rises a little
# instead. A study that asks for an aspect or utilization of its own computes
# the outline as before
set frozen_die {2540.58 2040.00}

# Floorplan: SRAM arrangement. Rows from south to north, each an orientation and
# its items west to east: J.BANK.LANE (jitter buffer), A.LANE (assembly buffer), a
# gap in um, or * for an equal share of the width that the row leaves. A macro
# may carry its own orientation (J.0.0/MX). Bands
# share the height that the rows leave, south to north. The clock trunk stands
# in gap item ITEM (counted from 0) of row ROW, or in band BAND, in the middle of
# the core or at a share SHARE of the width of gap item ITEM. split_banks has its
# root and gates in the centre region's east part, not at the core's middle,
# which is the mouth of the centre band at bank 1's west edge: there the gates'
# branches and enables overflowed global routing
set lanes 4
set macro_halo 10.0
set arrangement [expr {[info exists ::env(ODUSAR_ARRANGEMENT)] ? $::env(ODUSAR_ARRANGEMENT) : "split_banks"}]
set arrangements {
  grid4 {
    rows {
      {R0 * 60 J.0.0 100 J.1.0 100 A.0 60}
      {MX * 60 J.0.1 100 J.1.1 100 A.1 60}
      {R0 * 60 J.0.2 100 J.1.2 100 A.2 60}
      {MX * 60 J.0.3 100 J.1.3 100 A.3 60}
    }
    bands {0.14 0.20 0.32 0.20 0.14}
    trunk {band 2}
  }
  split_banks {
    rows {
      {R0 150 J.0.0 * J.1.0 100 A.0 60}
      {MX 150 J.0.1 * J.1.1 100 A.1 60}
      {R0 150 J.0.2 * J.1.2 100 A.2 60}
      {MX 150 J.0.3 * J.1.3 100 A.3 60}
    }
    bands {0.14 0.20 0.32 0.20 0.14}
    trunk {band 2 2 0.85}
  }
  rows3 {
    rows {
      {R0 0 J.0.1 * J.0.2 * J.0.3 * A.0 0}
      {R0 * J.0.0/MX * J.1.3 * A.1 * A.2 *}
      {MX 0 J.1.0 * J.1.1 * J.1.2 * A.3 0}
    }
    bands {0.08 0.42 0.42 0.08}
    trunk {gap 1 4}
  }
}
foreach {key value} [dict get $arrangements $arrangement] {
  set arrangement_$key $value
}
if {[info exists ::env(ODUSAR_ASPECT)]} {
  set target_aspect $::env(ODUSAR_ASPECT)
  set frozen_die {}
}
if {[info exists ::env(ODUSAR_UTILIZATION)]} {
  set target_utilization $::env(ODUSAR_UTILIZATION)
  set frozen_die {}
}

# Global routing gcells are 6.9 um; SRAM top edges 0.8 um above a gcell line route best
set gcell_pitch 6.9
set macro_top_offset 0.8

# Rows narrower than this beside a macro get no tap
set min_tapped_row 14.0

# Floorplan: taps and pins
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set pin_layer_horizontal met3
set pin_layer_vertical met2
set pin_corner_avoidance 20.0

# The 262 line pins share the centre band's west edge, one track apart
set pin_spacing 1

# Scan twins of the plain flops; each pair differs by 6.26 um2
set scan_twins {}
foreach {plain twin drives} {
  dfrtp sdfrtp {1 2 4}
  dfxtp sdfxtp {1 2 4}
  dfstp sdfstp {1 2 4}
  dfrbp sdfrbp {1 2}
  dfxbp sdfxbp {1 2}
  edfxtp sedfxtp {1}
} {
  foreach drive $drives {
    dict set scan_twins sky130_fd_sc_hd__${plain}_$drive sky130_fd_sc_hd__${twin}_$drive
  }
}

# Repair may resize a scan flop before the chains are stitched, so every drive counts
set scan_masters {}
foreach {twin drives} {sdfrtp {1 2 4} sdfxtp {1 2 4} sdfstp {1 2 4} sdfrbp {1 2} sdfxbp {1 2} sedfxtp {1 2 4}} {
  foreach drive $drives {
    lappend scan_masters sky130_fd_sc_hd__${twin}_$drive
  }
}
set scan_enable_port scan_en

# Power grid
set power_net VDD
set ground_net VSS
set rail_width 0.48
set strap_width 1.6
set met4_pitch 27.14
set met4_offset 13.57
set met5_pitch 27.2
set met5_offset 13.6
set macro_grid_halo 2.0

# Clock tree: a branch built by hand gets taps at the centre of its sinks in each
# tile of this pitch, groups under this many sinks join the nearest tap, and
# clkbuf_16 drives at most this far on the branch wires
set clock_buffer sky130_fd_sc_hd__clkbuf_16
set clock_tap_pitch 420.0
set clock_tap_min_loads 16
set clock_repeater_reach 700.0

# Placement
set signal_layers met1-met4
set clock_layers met3-met4
set slow_libs [list \
  $cell_lib_dir/sky130_fd_sc_hd__ss_100C_1v60.lib \
  $view_dir/$jitter_macro.lib \
  $view_dir/$assembly_macro.lib]
set dont_use_cells {
  sky130_fd_sc_hd__probe_p_8 sky130_fd_sc_hd__probec_p_8
  sky130_fd_sc_hd__lpflow_*
}
set place_density 0.58
set place_max_density 0.8

# Cells kept one site from their neighbours, because they break npc.2 beside
# some: conb_1 (beside o21ai_0 and and3_1) and and2_0 (beside o21ai_0, the one
# DRC fault of route-02)
set padded_masters {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__and2_0}
set placed_utilization_limit 0.68

# Spare islands: sites chosen from candidates on a lattice until every sampled row
# point lies within the reach of one. The reach is counted to an island's edge
# at every fourth row, and the spare check counts its 150 um aim from cell centre
# to cell centre, so the reach is 15 um short of the aim: at 145 um one cell stood
# 157 um away. Each island is a block of rows
# of the cells below (role and cell), with room for the taps in them. Islands are
# numbered west to east in rows of spare_island_pitch, south to north
set spare_island_reach 135.0
set spare_island_pitch 150.0
set spare_candidate_step 30.0
set spare_sample_step 10.0
set spare_sample_rows 4
set spare_island_width 23.0
set spare_island_rows {
  {flop_0 sdfrtp_1 nand2_0 nand2_2 nand2_1 nand2_2 inv_0 inv_2 inv_1 inv_2}
  {flop_1 sdfrtp_1 nor2_0 nor2_2 tie conb_1 nor2_1 nor2_2}
  {mux2 mux2_2 a21oi a21oi_2 o21ai o21ai_2 xor2 xor2_1 buf buf_4 delay dlygate4sd3_1}
}
set spare_clock_neighbours 24
set spare_line_clocks {otn_rx_clk otn_tx_clk}
set spare_hub_clearance 100.0
# A clock that no island takes by its neighbours (apb_clk, whose registers spread
# among the status logic) gets an island of its own where its registers' unit
# has the most cells within this radius, in um, over any other unit: the radius
# by which the spare check gives each island its unit. On route-42 the APB clock
# went to the island with most APB flops near it, which belonged to gmp_mapper
set spare_unit_radius 75.0

# Scan chains by clock port, at most this many flops each
set scan_chains {
  core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12}
  otn_rx_clk {13}
  otn_tx_clk {14}
  apb_clk {15}
}
set scan_chain_limit 2000
set scan_in_port scan_in
set scan_out_port scan_out
set scan_enable_fanout_limit 40

# Synchronizer first stages, by name, beside the structural test in the stitch
set sync_first_pattern {(\.stage\\?\[0\\?\]|\.first$)}

# Global route at placement
set layer_adjustment {met1 0.45 met2 0.35 met3 0.2 met4 0.1}

# Layout picture: width in pixels, room around the die in um for the port names, and
# the highlight group (colour) of each unit's registers
set picture_width 480
set picture_margin 400
set picture_units {
  gmp_demapper 0
  gmp_mapper 1
  packetizer 2
  depacketizer 3
  status 4
  line_rx 5
  line_tx 6
  justification 7
}
set picture_ports {
  otn_rx_* "otn rx"
  otn_tx_* "otn tx"
  fab_* "fab"
  apb_* "apb"
  scan_* "scan"
}

# Hooks: commands that only the router in use has, kept with its own files.
# A step runs the hook of a name if the hook folder holds one.
proc run_hook {name} {
  if {![info exists ::env(ODUSAR_HOOKS)]} {
    return
  }
  set hook [file join $::env(ODUSAR_HOOKS) $name.tcl]
  if {[file exists $hook]} {
    puts "hook $name"
    uplevel #0 [list source $hook]
  }
}
