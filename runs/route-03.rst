route-03: the final RTL at 52% utilization, repaired on routed wires
=====================================================================

The first layout of the final RTL: reset stages for every unit and for each
mapper and demapper path, a one-hot registered status read select, and a
clock gate for each tx FIFO word. The flow now repairs with both test
controls free (``constraints/flow.sdc``), buffers every port, builds the
trees with clkbuf_16 only at a 0.25 ns slew aim, balances the branches by
measured delays, and repairs the routed design on extracted wires (the
route_routed hook).

At the old 55% utilization global routing after the clock tree stopped with
26 gcell edges short at the mouth of the channel between the lane 3 banks:

.. code-block:: text

   [WARNING GRT-1285] 2257 nets must cross the edge of the area from (1041.9, 0.0)
   to (1828.5, 1987.2) um, but at these settings the router counts 1623 tracks across it
   [ERROR GRT-0116] Global routing finished with congestion.

Three changes were tried side by side, each through global routing after the
clock tree, and the 1.3:1 outline once more:

.. list-table::
   :header-rows: 1

   * - variant
     - global route after the clock tree
   * - 55%, 1.2:1 (the flow before)
     - 26 edges short, stopped
   * - 55%, 1.3:1
     - 6,612 edges short, 2,100 nets over 1,500 tracks, stopped
   * - 55%, soft blockages over the eight channels, bands 12/22/32/22/12%
     - 2,234 nets over 1,788 tracks, stopped
   * - 55%, placement density 0.54 instead of 0.58
     - 1,261 edges short after repair
   * - 52%, 1.2:1
     - routed: 21 edges near the limit, detailed routing ended with no marker

So the outline starts at 52% (core 2,494.12 x 2,080.80 um, die 2,514.36 x
2,102.56 um). The layout:

.. image:: route-03.png

.. code-block:: text

   balance round 4: branches 5.048 to 5.221 ns against 5.175, 0 changes
   regional gates: clock arrivals 1.038 to 1.038 ns
   global route, after repair: worst slack max -1.029, min 0.081
   router markers: 0
   after the route_routed hook: worst slack max 0.124, min 0.032 (slow, fast)
   Design area 4225175 um^2 81% utilization.

Sign-off's timing, electrical, clocks, structure, crossings, routing, antenna
and DRC checks on it (``--only``, build/signoff-slack):

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  crossings    15 of 15 items passed
   PASS  antenna      1 of 1 items passed
   PASS  routing      6 of 6 items passed
   PASS  drc          3 of 3 items passed (the npc.2 fault of signoff-01 is gone)
   FAIL  slack        43 of 47 items passed
         hold/func/ff_n40C_1v95: -0.025533 ns, u_gmp_mapper.g_path[0].moved_point to
         u_line_tx.storage[7][98]/SCD; 53 of 45054 endpoints miss
         hold/shift/ff_n40C_1v95: the same
   FAIL  electrical   15 of 19 items passed
         slew/func/ss_100C_1v60: 75 pins over; worst u_gmp_mapper.g_path[6].params_next[42]/D 1.734 ns
         capacitance/func/ss_100C_1v60: 2 pins over; worst load_slew31840/X 379 fF (at most 353.4)
   FAIL  clocks       26 of 28 items passed
         slew/func/tt_025C_1v80: 180.17 ps (at most 150); 128 of 21627 pins over

Setup, recovery and removal now pass in both modes at every corner; the
shift recovery miss of route-02 (-2.2 ns) and the status read select
(-0.48 ns) are gone, and so are the port buffer and crossing failures.

The project's own checks on it:

.. code-block:: text

   SCAN FLUSH PASS (16 chains, 21,627 scan flops)
   XCHECK PASS
   idle over full load: 12.5% (limit 15%); idle 26.9 mW, workload 215.6 mW standard cells
   core_clk insertion 6.234 ns over 4.00 ns
   core_clk skew 1.065 ns over 0.60 ns
   spread of 13 regional gate arrivals: 0.002 ns (limit 0.25 ns)

The idle power passes since the tx FIFO words are gated (17.5% before).
Insertion and skew miss. The branch means were balanced to 5.05 to 5.22 ns
on placement estimates, but once routed the sinks of one branch spread by up
to 0.58 ns (g_path[2], 5.36 to 5.94 ns), and the tx FIFO's word gate branch
came 0.3 to 0.5 ns late. The router's clock tree repair on the routed wires
tried two rounds and kept neither (core_clk skew 1,007 ps before, 1,010 ps
after).

Next: a sharper slew aim for the trees, and margins for the routed repair
that cover sign-off's own extraction (hold 0.06 ns, capacitance 7%, slew 15%
worse than the router's).
