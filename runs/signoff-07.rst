signoff-07: release 1.1, route-21
=================================

``make signoff`` ran in the working build at commit ac76f89, whose layout
steps had built route-21 from the committed scripts (the clock tree step ran
twice and gave the same database, so the steps after it were kept). Sign-off
itself took 43 minutes at four threads (05:10 to 05:53), and the whole run,
with the own checks and the hand-off views, 74 minutes (to 06:24).

.. code-block:: text

   PASS  lock, design, size, structure, equiv, grid, crossings (15 of 15), antenna,
         parasitics, electrical (19 of 19), corners (12 of 12), slack (45 of 45),
         placement, constrained, clocks (28 of 28), exceptions, sdc (25 of 25), bench,
         coverage, routing, lvs (11 of 11), macros, power, ir, drc, gatesim (24 of 24),
         rtl, mutants, goals
   figures: setup_slack_ns=0.10229 hold_slack_ns=0.086965 clock_skew_ns=0.529 clock_slew_ps=145.92
            power_mw=332.44 ir_drop_pct=0.0448
   SIGNOFF PASS odusar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against release 1.0 (signoff-05), setup has 0.102 ns in hand instead of
0.010 ns, and hold 0.087 ns instead of 0.059 ns. Total power at tt on the
workload rose from 298.8 to 332.4 mW, and the clock tree's part of it is
118.9 mW. Mutants: 29 of 30 caught, 18 of 20 in control, as before.

Own checks on sign-off's parasitics:

.. code-block:: text

   SCAN FLUSH PASS; XCHECK PASS (RTL and netlist)
                     idle (mW)  full load (mW)
   clock                19.765         119.143
   standard cells       35.057         259.163
   idle over full load at tt_025C_1v80: 13.5% (limit 15%)
   corner        mode   core_clk max   skew   gates  pin slew (ps)  odd pins  verdict
   ss_100C_1v60  func          4.312  0.529   0.006          236.0         0     FAIL
   tt_025C_1v80  func          2.496  0.363   0.005    146.5 / 150         0     PASS
   ff_n40C_1v95  func          1.713  0.265   0.004          108.1         0     PASS
   CLOCK REPORT FAIL: 2 of 6 runs over a limit or not run (core_clk insertion at ss, both modes)
   abstract, netlist (2), timing model (6 views), constraints (2): PASS
   timing models against flat timing: largest difference 30 ps (ss), 14 ps (tt), 8 ps (ff), tolerance 50 ps

``make signoff`` therefore ended with an error from the clock report's listed
miss, after ``SIGNOFF PASS``. The shift mode's figures equal func's.

A clean clone at ac76f89 (06:22 to 07:29, ``make signoff`` from synthesis on)
built the same layout: its ECO DEF is byte for byte the working build's, and
its sign-off ended ``SIGNOFF PASS odusar: 28 passed`` with the same figures
(the lock check is not applicable there, since the clone has no locked copy
beside it). Its own checks and hand-off read-back gave the results above,
again failing only on the clock report's listed miss at ss. ``.ci/run`` on a
fresh clone of 7fdad04 with an empty ``HOME`` passed in 28.3 minutes, its
slack run giving setup +0.10229 ns and hold +0.086965 ns.
