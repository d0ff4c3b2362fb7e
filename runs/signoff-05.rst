signoff-05: release 1.0
=======================

Release 1.0 is commit 194cf4c. A clean clone of that commit, with ``build/``
a link to an empty folder, ran ``make signoff`` once, from synthesis through
the layout (route-11), the whole sign-off, the own checks and the hand-off
views, in 87 minutes (17:40 to 19:07). The layout steps gave the same figures
as route-11 in the working build, step by step.

.. code-block:: text

   PASS  lock, design, size, structure, placement, crossings (15 of 15), equiv,
         antenna, grid, parasitics, electrical (19 of 19), corners (12 of 12),
         slack (45 of 45), bench (18 of 18), power, lvs (11 of 11), coverage,
         routing, macros, ir, clocks (28 of 28), exceptions, constrained,
         sdc (25 of 25), drc, rtl, gatesim (24 of 24), mutants, goals
   figures: bench_throughput_mbps=9955 synth_cells=67820 die_area_um2=5.1828e+06
            power_mw=298.84 setup_slack_ns=0.009975 hold_slack_ns=0.059001
   SIGNOFF PASS odusar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv``. The mutant check caught 29 of 30 over all
modules and 18 of 20 in the control draw; coverage was 98.9% of lines and
97.3% of branches. The IR figure (0.04%, 0.77 mV) is the grid's own drop with
every met5 strap as a feed, since no bump or pad plan is given.

Own checks
----------

.. code-block:: text

   SCAN FLUSH PASS          16 chains, a marker out after exactly each chain's length
   XCHECK PASS              RTL and final netlist
   CLOCK REPORT FAIL: 2 of 6 runs over a limit or not run
   corner        mode   core_clk max   skew  otn_rx max  otn_tx max  gates  pin slew (ps)
   ss_100C_1v60  func          6.395  0.863       1.265       1.356  0.006          199.5   FAIL
   tt_025C_1v80  func          3.571  0.490       0.719       0.760  0.005    126.8 / 150   PASS
   ff_n40C_1v95  func          2.345  0.307       0.487       0.512  0.004           94.1   PASS
   idle over full load at tt_025C_1v80: 12.6% (limit 15%)
   IDLE POWER PASS

The clock report fails at ss on core_clk alone, insertion 6.395 ns against
4.0 ns and skew 0.863 ns against 0.6 ns, both listed in ``signoff/pending``.
The shift mode gives the same figures as the functional one. ``make
signoff`` went on to the hand-off views after that failure, but make stopped
the own checks at the clock report, so ``make idle_power`` was run afterwards
in the same checkout, on the same netlist and sign-off parasitics, with no
file changed. ``make signoff`` now runs the own checks with ``-k``. Idle is
28.6 mW of 226.7 mW of standard-cell power at tt.

Hand-off views
--------------

``make handoff_check`` read every view back and passed:

.. code-block:: text

   macro odusar, class BLOCK, 2540.58 x 2040.00 um
   signal pins 657, netlist ports 657
   supply pin VDD: 74 shapes on met5
   supply pin VSS: 74 shapes on met5
   abstract: PASS
   netlist: PASS (both netlists)
   model odusar_func_ss_100C_1v60.lib: 1186 figures compared, largest difference -0.031 ns at fab_rx_valid min, tolerance 0.050 ns
   model odusar_func_tt_025C_1v80.lib: 1186 figures compared, largest difference -0.014 ns
   model odusar_func_ff_n40C_1v95.lib: 1186 figures compared, largest difference -0.008 ns
   model odusar_shift_*: 1250 figures compared each, the same differences
   constraints: PASS (func and shift)

The read-back checks were seen to fail on broken copies of each view in
handoff-01, and were not broken again here.

Floorplan check
---------------

``make check`` in the release checkout passed (60.4% once placed). With the
aim of 1.35:1 in place of 1.25 it failed on the core's width over height, and
on a copy of the placement with one assembly buffer macro moved 5 um east it
failed on the east gap (54.34 um) and on 124 cells in the macro's halo.

Not run here: ``make ci``'s equivalence of the final netlist (sign-off's own
equivalence check ran and passed), and CI itself.
