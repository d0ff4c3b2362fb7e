# Clock distribution settings, read by the clock tree step

# Clock distribution: clkinv_16 stages of at most this length of met3 or met4
# with one clkinv_16 at the end, the share of
# a stage that each further clkinv_16 input takes and the least share of a
# stage worth passing on below a branch point, taps of at most this many sinks within
# this half-perimeter with leaf inverters over groups of at most clock_leaf_sinks,
# and the double rule on nets of this length and more. Stages of 600 um took the
# tree step's latest word-gate branch from 3.81 to 3.59 ns against 500 um (cts-04).
# At the slow corner a clkinv_16 stage is mostly the cell's own delay (0.25 ns),
# while 750 um of wire adds some 0.05 ns, so 750 um stages took the latest tap
# from 4.13 to 4.02 ns on the same placement, and 900 um gained nothing more
set clock_buffer sky130_fd_sc_hd__clkbuf_16
set clock_inverter sky130_fd_sc_hd__clkinv_16
set clock_structure express
set clock_stage_met3 750.0
set clock_pin_stage 0.35
set clock_least_share 0.15
set clock_tap_inverter sky130_fd_sc_hd__clkinv_8
set clock_leaf_inverter sky130_fd_sc_hd__clkinv_8
set tap_buffers {
  sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkbuf_16
  sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkbuf_16
}
set clock_direct_sinks 24
set clock_direct_extent 250.0
set clock_tap_pin_stage 0.19
# The trunk's stages. With 1450 um the pin's inverter drove the whole way to the
# root, and the tree step's estimate put the gates' clock at 0.975 ns against
# 1.164 ns with three inverters of 480 um (cts-06). But the router dropped that
# net's double rule in the crowded centre band, and on sign-off's parasitics the
# pin to the root took 1.250 ns against 1.214 ns with three stages (route-32)
set clock_trunk_stage 480.0
set clock_region_taps 12
# A region's branch point is sought on a grid of this many steps over its taps' extent,
# and its cost counts the mean wire to its taps at this weight. The word gates'
# branches, small and dense, take regions of clock_local_region_taps and a weight
# of their own
set clock_hub_grid 6
set clock_hub_wire_weight 0.0
set clock_local_region_taps 6
set clock_local_hub_wire_weight 0.25
# The word gates' array is kept clear of other cells this far around, in um, while
# their leads and first repeaters are placed
set clock_local_clearance 50.0
# and moved up or down by at most this many rows to stand this far, in um, from
# the spare islands
set clock_local_search_rows 60
set clock_local_island_margin 15.0
# A tap over leaf inverters counts as this much more wire, its leaf stage
set clock_hub_leaf_length 300.0
set clock_tap_sinks 100
set clock_tap_min_sinks 24
set clock_tap_extent 300.0
# The spare flops' clock: a spare flop within clock_spare_join um of a register of
# its branch takes that register's tap or leaf, and the others form taps of their
# own of at most clock_spare_tap_sinks within clock_spare_tap_extent um. The join
# distance keeps a tap's net with its joined spares within about the tap extent: at
# 250 um an ungated tap's net spread to 569 um of wire and its farthest spare flops'
# clock pins reached 185.7 ps at tt against 150 ps (route-41). Clustered
# island by island, each took a tap and its repeaters, and the ungated branch's
# cells took 28.4 mW at the tree step against 18.1 mW so (cts-06). Alone it took
# idle power from 17.7% to 14.7% but left a packetizer arm detoured round the
# crowded crossing (route-37); the ECO step now routes such nets again.
#
# The rest of the reworked tree step of cts-06 (CLOCK_REWORK=1,
# ODUSAR_CLOCK_REWORK) is off by default: no build of it passed sign-off
# (route-32, route-34, route-35). With it:
# - each word gate's lead is held on the free sites beside its gate;
# - planned cells that legalisation moves more than clock_hold_distance um are held
#   on free sites within clock_hold_rows rows of their planned points, and
#   legalisation runs again from where it started. Holding every planned cell
#   added 2% of placed wire and took global routing from 19 to 47 gcell edges
#   short; holding only those moved far kept 19 (cts-06);
# - the word gates' clearing is 5 um, since the leads are held.
set clock_rework [expr {[info exists ::env(ODUSAR_CLOCK_REWORK)] && $::env(ODUSAR_CLOCK_REWORK) eq "1"}]
set clock_spare_join 150.0
set clock_spare_clusters 1
set clock_spare_tap_sinks 12
set clock_spare_tap_extent 450.0
set clock_local_leads_held $clock_rework
set clock_hold_rows 40
# Without the rework, only a planned cell that legalisation moves more than
# 100 um is held: at the tree step of route-43 word gate 5's lead went 722 um
# east of its gate, its net later took two slew buffers, and its sinks were the
# latest at sign-off (5.562 ns at ss); a repeater went 715 um so in route-41
set clock_hold_distance [expr {$clock_rework ? 25.0 : 100.0}]
if {$clock_rework} {
  set clock_local_clearance 5.0
}
set clock_leaf_sinks 20
set clock_leaf_extent 120.0
set clock_tap_leaves 6
set clock_ruled_length 1e6
set clock_tree_cells {sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8}

# Clock wires are estimated with the slow extraction rules at minimum width over the
# layer below (kohm/um, pF/um), on the layers that carry the clock nets' estimates,
# because the platform's figures are 1.3 to 1.9 times low
set clock_wire_resistance 2.32e-4
set clock_wire_capacitance 2.74e-4
set clock_estimate_layers {met3 met4}

# Reset trees of at least this many pins are kept from repair after placement
set reset_tree_least 200
