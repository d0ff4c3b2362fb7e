signoff-04: the whole sign-off on route-09
==========================================

route-09 is the ``split_banks`` arrangement at 55% and 1.25:1 (die
2,540.58 x 2,040.00 um, 5.183 mm2), routed without setup repair at global
route and closed by the ECO step (route-08). ``signoff run
signoff/odusar.toml -j 8 --record`` took 28 minutes and wrote
``runs/signoff.csv``.

.. code-block:: text

   PASS  lock, design, size, structure, bench (18 of 18), placement, grid,
         crossings (15 of 15), equiv, antenna, macros, coverage, parasitics,
         electrical (19 of 19), corners (12 of 12), slack (45 of 45), power,
         constrained, exceptions, sdc (25 of 25), routing, ir, gatesim (24 of 24),
         rtl, lvs (11 of 11), mutants, drc, goals
   FAIL  clocks       28 of 29 items passed
         fail pending/slew/*/tt_025C_1v80: nothing fails under the pending row
         odusar:clocks:slew/*/tt_025C_1v80: remove the row
   figures: die_area_um2=5.1828e+06 setup_slack_ns=0.009062 hold_slack_ns=0.058742
            clock_latency_ns=5.9031 clock_skew_ns=0.8612 power_mw=298.83
            ir_drop_pct=0.0425 router_violations=0 drc_violations=0
   SIGNOFF FAIL odusar (not signed off): 28 passed; failed: clocks

The only failure is a pending row that no longer fails: the clock pin slew at
typical, 150.29 ps in signoff-03, is now 126.8 ps at its worst pin, because
the trees are built to 0.17 ns at ss in place of 0.18 ns. The row is removed.
The outline goal passes with 5.183 mm2 against 5.2 mm2, so its pending row is
removed too.

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-03 (route-07)
     - signoff-04 (route-09)
   * - die area
     - 5.442 mm2
     - 5.183 mm2
   * - starting utilization, width over height
     - 48%, 1.20
     - 55%, 1.25
   * - setup slack
     - +0.031 ns
     - +0.009 ns
   * - hold slack
     - +0.055 ns
     - +0.059 ns
   * - core_clk insertion at ss (clock report)
     - 6.79 ns
     - 6.39 ns
   * - core_clk skew at ss
     - 1.14 ns
     - 0.86 ns
   * - worst clock pin slew at tt
     - 150.29 ps
     - 126.8 ps
   * - mutants, all modules and control
     - 25 of 30, 16 of 20
     - 29 of 30, 17 of 20
   * - total power (func, tt)
     - 301.66 mW
     - 298.83 mW

The setup slack is 0.105 ns below the ECO step's own figure on the same
layout (+0.114 ns), so the ECO now aims for 0.1 ns.

The clock report on this layout and signoff's parasitics (``make
clock_report PARASITICS=build/signoff/odusar/parasitics``) fails at ss on
core_clk alone:

.. code-block:: text

   corner        mode   core_clk max   skew  gates  pin slew (ps)  verdict
   ss_100C_1v60  func          6.394  0.862  0.006          199.5     FAIL
   tt_025C_1v80  func          3.571  0.490  0.005    126.8 / 150     PASS
   ff_n40C_1v95  func          2.345  0.307  0.004           94.1     PASS

The 13 regional gates see the trunk within 6 ps of each other at 1.22 ns.
Below them the tree builder's trees take 4.3 to 5.2 ns. The latest sink is
in the packetizer, 11 ``clkbuf_16`` levels below its gate, and the earliest
ones are below the tx FIFO's word gates (5.53 ns).

Not run on this layout: the own scan flush, four-state and idle power
checks, and the hand-off views.
