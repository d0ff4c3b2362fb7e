route-07: the packed tx FIFO storage at 48% utilization
=======================================================

signoff-02 found that the RTL check and the mutant prover could not read the
tx FIFO storage (an unpacked array written from 16 gated clocks). Writing it
as a packed array fixes that with the same logic, but it renames the 2,080
storage registers, and the new netlist placed differently. Global routing
after the clock tree then overflowed in every variant tried, each at the
flow's fixed 8 threads so that CI rebuilds the same layout:

.. list-table::
   :header-rows: 1

   * - variant
     - global route after the clock tree
   * - 52%, as route-06
     - 937 gcell edges short, stopped
   * - 52%, routing adjustments 0.35, 0.3, 0.1, 0.1 on met1 to met4
     - 740 short, stopped
   * - 52%, no non-default rule on the trees
     - 934 short, stopped
   * - 50%
     - 164 short, stopped
   * - 50%, no non-default rule on the trees
     - 178 short, stopped
   * - 50%, the smaller routing adjustments
     - stopped
   * - 48%
     - routed: 10 edges near the limit, no marker after detailed routing

The hot spot moved between runs, from the centre band west of the regional
gates (1,049, 952 um) to the band between rows 2 and 3 (1,063, 1,559 um):
the bands between the SRAM rows carry every east-west wire and the 14 clock
branches that leave the centre, and the margin there is small. The outline
now starts at 48% (core 2,531.84 x 2,110.72 um, die 2,552.08 x 2,132.48 um,
5.44 mm2).

.. image:: route-07.png

.. code-block:: text

   balance round 4: branches 5.146 to 5.315 ns against 5.269, 0 changes
   regional gates: clock arrivals 1.065 to 1.066 ns
   global route, after repair: worst slack max -2.665, min 0.080
   [INFO CTS-0903] Routed: skew of core_clk 1447.5 ps, slew 273.6 ps, setup slack -1381.1 ps
   router markers: 0
   Design area 4244012 um^2 79% utilization.
   after the route_routed hook: worst slack max 0.463, min 0.052 (slow, fast)

Routed, the clock trees again spread much more than on placement estimates
(core_clk skew 1.45 ns by the router's own measure, against 1.0 ns in
route-06), and the routed repair took setup from -1.38 ns to +0.46 ns.

Sign-off on it is signoff-03: setup +0.031 ns and hold +0.055 ns at the
worst corners of both modes, and every electrical, DRC and LVS check clean.
The clock report (ss, sign-off's SPEF, no derate):

.. code-block:: text

   core_clk     20011    5.651    6.789    5.967    1.137       4.0     0.60
   otn_rx_clk    1208    2.407    2.455    2.426    0.048       3.5     0.60
   otn_tx_clk     308    1.432    1.455    1.444    0.023       3.5     0.60
   apb_clk        124    0.845    0.858    0.850    0.012         -     0.60
   spread of 13 regional gate arrivals: 0.002 ns (limit 0.25 ns)

The regional branches land within 0.53 ns of each other (5.65 to 6.18 ns).
The tx FIFO's word-gate branch lands 0.4 to 0.6 ns after them (6.25 to 6.79
ns) and carries three balance cells (clkbuf_2, clkbuf_4, clkdlybuf4s50)
that were sized on placement estimates; taking out part of that delay on the
routed database is the next step for skew, though the word trees' own spread
of 0.54 ns keeps the result near the 0.6 ns limit.
