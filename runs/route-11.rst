route-11: release 1.0, route-09's layout with the ECO extracted as sign-off
===========================================================================

route-11 is the layout of release 1.0 (commit 194cf4c), the one that
signoff-05 signed off. It keeps route-09's floorplan, placement, clock tree
and route: the ``split_banks`` arrangement at 55% and 1.25:1 (die
2,540.58 x 2,040.00 um, 5.183 mm2), trees at 0.17 ns of slew, the planned
word-gate branch, and no setup repair before the wires are routed. Only the
ECO step changed. Each round now writes a DEF and lets OpenROAD extract it with
the kit's slow rules and cut resistances, as sign-off does, and the rounds aim
at 0.1 ns of setup, because the router's own extraction read 0.105 ns better
than sign-off on route-09. route-10's skew trim and sizing round are out
again.

The figures below come from the release build of signoff-05, which gave the
same figures as route-11 in the working build, step by step. The route and
ECO steps took 8 threads.

.. image:: route-11.png

Global route
------------

The run table's overflow of 101 gcell edges is that of the global route after
slew and hold repair. At that point the router warned that about 9% of the
die asked for more than detailed routing could fill, up to 147% of it in the
worst gcell. The routed repair's incremental routes later left up to 2,053
edges short, and detailed routing ended with no marker every time.

.. list-table::
   :header-rows: 1

   * - global route
     - gcell edges short of free tracks
     - die over what detailed routing can fill
     - worst gcell
   * - first, before repair
     - 21
     - 9%
     - 138%, near (1200.6, 469.2) um
   * - after slew and hold repair (run table)
     - 101
     - 9%
     - 147%, near (1863.0, 496.8) um
   * - incremental routes of the routed repair
     - 136, 2,017 and 2,053
     - 10%, 9% and 9%
     - up to 150%

To relieve that congestion the global router dropped the non-default rule of
228 nets. It warned 925 times over the step: 194 nets in the first global
route, 6 in the repair's incremental route and 210 in the full route that
followed it, then 75, 220 and 220 in the routed repair's passes. Every one of
the 228 carries a clock, 224 of them ``core_clk``, and the other four are the
pin net of ``otn_tx_clk`` and the root nets of the ``otn_rx_clk``,
``otn_tx_clk`` and ``apb_clk`` trees. The trunk is among them.

.. list-table::
   :header-rows: 1

   * - nets (route database)
     - with a rule
     - rule dropped
   * - the tree builder's own rule, below the gates and roots
     - 259
     - 221
   * - the trunk rule (double width and spacing)
     - 8
     - 7
   * - all
     - 267
     - 228

Only the ``core_clk`` pin net, about 30 um long, kept the trunk rule. The
other seven are the trunk from the input buffer to the root, the root's net to
the regional gates, the output nets of the free and local roots, and the
word-gate branch's two repeater nets and quadrant net. The database keeps
the rule on all of them, and detailed routing wrote only 3,194 um of the rule
nets' wire at default width, most of it at pins. The global route, however,
planned the 228 as default wires, so the overflow above leaves out their
extra tracks.

Routed repair and ECO
---------------------

In the route step the routed clock repair tried one round on 79 clock cells
and took it back, leaving ``core_clk`` skew at 756.5 ps by the router's
extraction. Its setup repair kept two rounds, at -1.060 and -1.065 ns, and
stopped short of its aim. The step's own report on the kit's rules, and the
ECO after it:

.. code-block:: text

   worst slack max -1.076
   tns max -2.346
   worst slack min 0.071
   eco round 1: worst setup -1.077 ns, 21 cells to upsize
   eco round 2: worst setup 0.038 ns, 0 cells to upsize
   router markers: 0
   worst slack max 0.038
   worst slack min 0.012

The route step's worst path is ``u_jitter_buffer.lane_read_data[181]``, an
SRAM read. The ECO upsized 21 weak buffers and inverters in its first round.
Its second round found no buffer or inverter over 0.3 ns of output slew on a
path under the aim, so it stopped at +0.038 ns, under the 0.1 ns it aims at.
Sign-off read +0.010 ns on the same endpoint, 0.028 ns below the ECO's figure
where route-09 was 0.105 ns below.

.. code-block:: text

   setup/func/ss_100C_1v60: 0.009975 ns, fab_rx_valid to u_depacketizer.port_data[19]$_DFFE_PP0P_/D
   hold/func/ff_n40C_1v95:  0.059001 ns, u_packetizer.g_path[0].header_q[1][11]$_DFFE_PP0P_/Q
                            to u_gmp_demapper.g_path[5].tag_cm4_q[13]$_DFF_PP0_/SCD
   SIGNOFF PASS odusar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - route-09
     - route-11
   * - ECO extraction
     - the router's own
     - OpenROAD, kit's slow rules and cut resistances
   * - ECO rounds, cells upsized
     - 2, 14 cells
     - 2, 21 cells
   * - setup after the ECO, its own figure
     - +0.114 ns
     - +0.038 ns
   * - setup at sign-off (func, ss)
     - +0.009 ns
     - +0.010 ns
   * - hold at sign-off (ff)
     - +0.059 ns
     - +0.059 ns
   * - router markers, DRC, LVS, antennas
     - none
     - none
   * - core_clk insertion and skew at ss
     - 6.394 ns, 0.862 ns
     - 6.395 ns, 0.863 ns

Clock report
------------

``make clock_report`` on sign-off's parasitics, at all three corners and in
both modes (arrivals in ns, no derate):

.. code-block:: text

   corner        mode   core_clk max   skew  otn_rx_clk max   skew  otn_tx_clk max   skew  apb_clk max   skew  gates  pin slew (ps)  tree slew (ps)  verdict
   ss_100C_1v60  func          6.395  0.863           1.265  0.029           1.356  0.046        0.787  0.009  0.006          199.5           565.9     FAIL
   ss_100C_1v60  shift         6.395  0.863           1.265  0.029           1.356  0.046        0.787  0.009  0.006          199.5           565.9     FAIL
   tt_025C_1v80  func          3.571  0.490           0.719  0.018           0.760  0.032        0.448  0.006  0.005    126.8 / 150           356.7     PASS
   tt_025C_1v80  shift         3.571  0.490           0.719  0.018           0.760  0.032        0.448  0.006  0.005    126.8 / 150           356.7     PASS
   ff_n40C_1v95  func          2.345  0.307           0.487  0.011           0.512  0.024        0.307  0.005  0.004           94.1           249.7     PASS
   ff_n40C_1v95  shift         2.345  0.307           0.487  0.011           0.512  0.024        0.307  0.005  0.004           94.1           249.7     PASS
   CLOCK REPORT FAIL: 2 of 6 runs over a limit or not run

Only ``core_clk`` at ss misses, with insertion 6.395 ns against 4.0 ns and
skew 0.863 ns against 0.6 ns, both in the pending list. The 13 regional gates
see the trunk at 1.217 to 1.223 ns. Sinks land between 5.533 ns (below the tx
FIFO's word gates) and 6.395 ns (below the packetizer's gate). The worst input
slew in the tree at ss, 565.9 ps, is at the root buffer, at the far end of the
1.27 mm trunk that the input buffer drives unrepeated. The report sets no
limit on it.

Not checked
-----------

The route and ECO steps time ss and ff only, and the ECO repairs no hold. Its
hold figure (+0.012 ns) rests on wires extracted by the slow corner's rules,
where sign-off reads +0.059 ns with the fast corner's. The floorplan check
failed on route-11 (east gap 59.34 um against 60 um) until commit 194cf4c let
it allow a site of snapping per macro. No step counts the nets whose rule the
global route dropped, so the figures above were taken from the route log by
hand. SRAM paths rest on the macros' typical view only, so their timing is an
estimate. CI and ``make ci``'s equivalence of the final netlist were not run
on the release, though sign-off's own equivalence check passed.
