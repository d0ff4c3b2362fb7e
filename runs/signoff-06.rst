signoff-06: release 1.0's layout at the planned-distribution commits
=====================================================================

The planned core_clk distribution did not close timing (route-14 to
route-18), so the default flow still builds release 1.0's trees. To show that
the flow at these commits still gives a signed-off layout, ``make signoff``
ran in the working build, copied from release 1.0's, at commit 7722f10 with
the edits later committed in c440495 (the Makefile's stage hash, which now
takes ``CLOCK_PLAN`` into the tree step's hash only, and the planned
distribution's scripts, which the default flow does not read). The route
step ran again, because it now counts the nets whose double rule global
routing drops. It gave the same database as route-11, so the ECO and final
steps were kept. Sign-off itself took 40 minutes and the whole run, with the
own checks and the hand-off views, 70 minutes (00:17 to 01:27).

.. code-block:: text

   PASS  lock, design, size, structure, crossings (15 of 15), antenna, grid,
         placement, coverage, parasitics, electrical (19 of 19), corners (12 of 12),
         slack (45 of 45), power, lvs (11 of 11), equiv, ir, macros,
         clocks (28 of 28), exceptions, constrained, sdc (25 of 25), routing,
         drc, rtl, gatesim (24 of 24), mutants, goals
   figures: setup_slack_ns=0.009975 hold_slack_ns=0.059001 clock_skew_ns=0.862 clock_slew_ps=126.8
   SIGNOFF PASS odusar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every figure equals signoff-05's. The route step's new count: global routing
dropped the double rule on 194 nets, 188 of them clock nets.

Own checks on sign-off's parasitics:

.. code-block:: text

   scan flops 21627, on chains 21627; XCHECK PASS (RTL and netlist)
   idle over full load at tt_025C_1v80: 12.6% (limit 15%)
   corner        mode   core_clk max   skew   gates  pin slew (ps)  odd pins  verdict
   ss_100C_1v60  func          6.395  0.863   0.006          199.5         0     FAIL
   tt_025C_1v80  func          3.571  0.490   0.005    126.8 / 150         0     PASS
   ff_n40C_1v95  func          2.345  0.307   0.004           94.1         0     PASS
   CLOCK REPORT FAIL: 2 of 6 runs over a limit or not run (core_clk at ss, both modes)
   abstract, netlist, timing model (6 views), constraints (2): PASS

``make signoff`` therefore ended with an error from the clock report's listed
miss, after ``SIGNOFF PASS``. The edge check finds all 20,011 core_clk sinks
and the 29 gate clock pins behind an even count of inversions, as it must on
a tree of buffers.

Not run here: a clean clone. The clone for CI at commit a3a49a8 ran
``.ci/run`` with an empty ``HOME`` and passed in 34.6 minutes.
