route-05 and route-06: the closing layout
=========================================

route-05 took route-04 with the clock trees aimed at 0.18 ns of slew at ss,
and the routed repair aimed at 1.1 ns of data slew. route-06 kept its clock
trees and placement and changed only the routed repair: it now extracts by
the kit's slow-corner rules (``rules.openrcx.sky130A.max.calibre``) in place
of the platform's, with a setup margin of 0.03 ns.

.. image:: route-06.png

.. code-block:: text

   balance round 4: branches 5.412 to 5.549 ns against 5.517, 0 changes
   regional gates: clock arrivals 1.035 to 1.036 ns
   [INFO CTS-0904] Round 2 kept: skew of core_clk 995.5 ps, slew 201.7 ps
   router markers: 0
   after the route_routed hook: worst slack max 0.333, min 0.032 (slow, fast)

Sign-off (``--only slack,electrical,clocks``):

.. list-table::
   :header-rows: 1

   * - item
     - route-04
     - route-05
     - route-06
   * - setup, both modes, worst corner
     - met
     - -0.016 ns, 1 endpoint (u_gmp_demapper.g_path[4].shift_q[4])
     - +0.333 ns
   * - hold, both modes, worst corner
     - met
     - +0.028 ns
     - +0.030 ns
   * - slew and capacitance
     - 26 slew pins over
     - met (19 of 19 items)
     - met (19 of 19 items)
   * - clock pin slew at typical
     - 9 pins over 150 ps
     - met (28 of 28 items)
     - met (28 of 28 items)

In route-05 the router's extraction read the one missing path 0.24 ns
better than sign-off's did; with the kit's rules in the routed repair, the
flow and sign-off now agree on setup within 1 ps (0.333 ns both).

The clock report (ss, sign-off's SPEF, no derate):

.. code-block:: text

   core_clk     20011    5.602    6.370    5.832    0.768       4.0     0.60
   otn_rx_clk    1208    2.601    2.667    2.638    0.067       3.5     0.60
   otn_tx_clk     308    1.427    1.468    1.449    0.041       3.5     0.60
   apb_clk        124    0.836    0.841    0.838    0.005         -     0.60
   spread of 13 regional gate arrivals: 0.001 ns (limit 0.25 ns)
   clock report: core_clk insertion 6.370 ns over 4.00 ns
   clock report: core_clk skew 0.768 ns over 0.60 ns

The sharper trees cost 0.23 ns of insertion (branch means 5.41 to 5.55 ns
against 5.15 to 5.32 ns in route-04) and brought skew from 0.805 to 0.768
ns. Both stay open. The router's routed-tree repair kept one of two rounds
and moved core_clk skew from 990 to 996 ps by its own measure.

route-06 is the layout of this landing; the whole sign-off on it is
signoff-02.
