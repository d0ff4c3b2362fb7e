route-04: sharper clock edges and margins for sign-off's extraction
===================================================================

route-03 with three changes aimed at its sign-off misses: the tree builder
aims at 0.2 ns of clock slew at ss instead of 0.25 ns, the routed-tree repair
gets the same aim, and the repair on routed wires keeps margins that cover
sign-off's own extraction (a hold margin of 0.07 ns, capacitance 10% under
the limits, and slew repaired to 1.3 ns instead of 1.5 ns).

.. image:: route-04.png

.. code-block:: text

   balance round 5: branches 5.147 to 5.321 ns against 5.275, 0 changes
   regional gates: clock arrivals 1.035 to 1.036 ns
   [INFO CTS-0903] Routed: skew of core_clk 924.4 ps, slew 243.1 ps
   [WARNING CTS-0929] The skew of core_clk is 924.4 ps (924.4 before), over -max_skew.
   router markers: 0
   after the route_routed hook: worst slack max 0.226, min 0.071 (slow, fast)

Sign-off (``--only slack,electrical,clocks``):

.. list-table::
   :header-rows: 1

   * - item
     - route-03
     - route-04
   * - hold/func and hold/shift at ff
     - -0.026 ns, 53 endpoints
     - met
   * - slew at ss, standard cells
     - 75 pins, worst 1.734 ns
     - 26 pins, worst 1.704 ns (remap16928/A); the rest params_next D pins at 1.50 to 1.55 ns
   * - capacitance at ss
     - 2 pins, worst 379 fF over 353.4
     - met
   * - clock pin slew at typical
     - 128 pins, worst 180 ps over 150
     - 9 pins, worst 155 ps
   * - setup, recovery, removal, both modes
     - met
     - met

The project's clock report on it (ss, sign-off's SPEF, no derate):

.. code-block:: text

   core_clk     20011    5.331    6.136    5.609    0.805       4.0     0.60
   otn_rx_clk    1208    2.597    2.666    2.636    0.069       3.5     0.60
   otn_tx_clk     308    1.151    1.185    1.164    0.034       3.5     0.60
   apb_clk        124    0.850    0.859    0.856    0.009         -     0.60
   spread of 13 regional gate arrivals: 0.001 ns (limit 0.25 ns)

core_clk skew fell from 1.065 to 0.805 ns and insertion from 6.23 to 6.14
ns; both still miss. The slew misses are nets where sign-off's extraction
reads more than 30% above the router's (1.70 ns where the router read under
1.3 ns). The next run repairs to 1.1 ns and aims the clock trees at 0.18 ns.
