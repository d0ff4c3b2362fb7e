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

Not run: sign-off and the own checks other than the clock report.
