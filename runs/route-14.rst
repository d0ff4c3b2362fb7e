route-14: the express core_clk distribution, routed
=====================================================

route-14 is the express structure of cts-02 taken through routing and the ECO
step on release 1.0's placement. It was built from the working tree just
before commit 7a88776. That commit differs in two points: a tap that would see
the inverted clock is turned into a buffer there (route-14 added an inverter
ahead of it), and repeaters follow the L whose legs cross fewer macros. The
regions held about eight taps and the double rule stayed on the trunk alone.

The clock came out as planned. By the router's own extraction at ss
(``make clock_report`` with no sign-off SPEF, so the figures are not sign-off's):

.. list-table::
   :header-rows: 1

   * - corner
     - core_clk insertion
     - skew
     - clock pin slew
   * - ss
     - 5.03 ns (release 1.0: 6.40)
     - 0.618 ns (0.863)
     - 229.9 ps
   * - tt
     - 2.83 ns (3.57)
     - 0.372 ns (0.49)
     - 152.5 ps, over the 150 ps limit
   * - ff
     - 1.90 ns (2.35)
     - 0.249 ns
     - 109.7 ps

Every sink and gate clock pin sees an even count of inversions at all three
corners. The latest sink at ss, part by part against the budget:

.. code-block:: text

   core_clk stage      sinks   end min   end max   own min   own max    latest
   pin to root         20011     1.245     1.245     1.245     1.245     1.245
   root to gate CLK    20011     1.251     2.787     0.006     1.542     0.012
   gate                20011     1.553     3.192     0.302     0.484     0.484
   gate to tap         17931     3.610     5.024     1.891     3.340     3.282
   tap to sink         20011     4.409     5.027     0.000     1.689     0.003

Gate to tap over-runs its 1.0 ns by 2.3 ns, balance cells ahead of the early
taps included, and pin to root its 0.6 ns by 0.65 ns.

Timing did not close. Global routing dropped the double rule on 287 nets, all
clock nets of the local trees (the planned nets carry no rule), and left 9% of
the die over what detailed routing can fill, as release 1.0 did. The router
closed every marker. After the route step's repair, setup was -3.35 ns and the
ECO's three rounds brought it to -2.84 ns:

.. code-block:: text

   eco round 1: worst setup -3.283 ns, 118 cells to upsize
   eco round 2: worst setup -2.841 ns, 47 cells to upsize
   eco round 3: worst setup -2.841 ns, 0 cells to upsize

.. list-table::
   :header-rows: 1

   * - path group, after the ECO
     - route-11
     - route-14
   * - asynchronous (test-mode reset to the registers)
     - met
     - -2.84 ns
   * - core_clk
     - +0.038 ns
     - -0.48 ns
   * - hold
     - +0.012 ns
     - +0.066 ns

The asynchronous miss is ``core_rst_n`` through the test-mode reset mux to
the packetizer's queue registers: 48 cells in series, against 38 in
route-11, because repair at placement built each reset tree as chains of
buffers from the centre, and this layout's chain runs from the east pin to
the centre strip, back east to x 1,926 um, back west and then east again
along the bottom band. route-15 replaces the large reset trees by planned
distributions of the same kind as the clock's.

Sign-off's slack and electrical groups (``signoff run --only
slack,electrical``) confirm the misses with their own extraction:

.. code-block:: text

   FAIL  electrical   11 of 19 items passed
         fail slew/func/ss_100C_1v60: 2 pins over; worst rebuffer9015/A 1.745 ns (at most 1.5)
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst ...g_lane[3].u_sram.u_macro/dout1[11] 41.68 fF (at most 27.56)
   FAIL  slack        42 of 45 items passed
         fail recovery/func/ss_100C_1v60: -1.8556 ns, u_status_reset.released to u_status.path_high[5][1][5]/RESET_B
         fail setup/func/ss_100C_1v60: -0.48246 ns, u_gmp_mapper.g_path[3].want to ...g_lane[3].macro_read_addr[4]/D

On sign-off's parasitics the clock report gives these figures, a little
different from the router's extraction above:

.. list-table::
   :header-rows: 1

   * - corner
     - core_clk insertion
     - skew
     - clock pin slew
   * - ss
     - 5.02 ns
     - 0.687 ns
     - 225.5 ps
   * - tt
     - 2.88 ns
     - 0.435 ns
     - 150.6 ps, over the 150 ps limit
   * - ff
     - 1.95 ns
     - 0.301 ns
     - 109.0 ps

.. code-block:: text

   core_clk stage      sinks   end min   end max   own min   own max    latest
   pin to root         20011     1.197     1.197     1.197     1.197     1.197
   root to gate CLK    20011     1.202     2.841     0.006     1.644     0.014
   gate                20011     1.502     3.249     0.300     0.480     0.469
   gate to tap         17931     3.620     5.016     1.953     3.433     2.630
   tap to sink         20011     4.334     5.020     0.000     1.750     0.711

Not run: the rest of sign-off and the own checks other than the clock report.
