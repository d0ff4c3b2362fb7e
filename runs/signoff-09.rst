signoff-09: release 1.2, route-26
=================================

``make signoff THREADS=6`` ran in the working build at commit 967d5c1, whose
layout steps had built route-26 from the committed scripts (synthesis ran
again because the thread count is part of its inputs, and gave the same
netlist, so the layout steps before the ECO were kept). Sign-off itself took
about 43 minutes at six jobs (10:55 to 11:38 on 25 December), and the whole
run, with the own checks and the hand-off views, 70 (to 12:05) minutes. The
core_clk insertion row was still in ``signoff/pending`` when the run began,
and left it once the clock report had passed.

.. code-block:: text

   PASS  lock, design, size, structure, placement, equiv, crossings (15 of 15), grid,
         antenna, parasitics, electrical (19 of 19), corners (12 of 12), slack (45 of 45),
         bench (18 of 18), coverage, power, clocks (28 of 28), exceptions, constrained,
         sdc (25 of 25), ir, routing, macros, rtl, gatesim (24 of 24), lvs (11 of 11),
         mutants, drc, goals
   figures: setup_slack_ns=0.13185 hold_slack_ns=0.011023 clock_skew_ns=0.494
            clock_slew_ps=125.8 port_skew_ns=0.180 power_mw=337.51 ir_drop_pct=0.0438
   SIGNOFF PASS odusar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against release 1.1 (signoff-07), setup has 0.132 ns in hand instead of
0.102 ns, and hold 0.011 ns instead of 0.087 ns (a scan hop in the tx FIFO
between registers behind two word gates, at ff). Total power at tt on the
workload rose from 332.4 to 337.5 mW. Mutants: 29 of 30 caught, 18 of 20 in
control, as before. The worst SRAM input slew is 0.394 ns at ss and 0.225 ns
at tt, at ``csb1`` of ``u_jitter_buffer.g_bank[0].g_lane[0]``, against the
views' 0.5 ns.

Own checks on sign-off's parasitics:

.. code-block:: text

   SCAN FLUSH PASS; XCHECK PASS (RTL and netlist)
                     idle (mW)  full load (mW)
   clock                19.954         124.356
   standard cells       35.326         264.258
   idle over full load at tt_025C_1v80: 13.4% (limit 15%)
   corner        mode   core_clk max   skew   gates  pin slew (ps)  odd pins  verdict
   ss_100C_1v60  func          3.931  0.494   0.019          201.0         0     PASS
   tt_025C_1v80  func          2.260  0.320   0.015    126.3 / 150         0     PASS
   ff_n40C_1v95  func          1.546  0.235   0.013           96.8         0     PASS
   CLOCK REPORT PASS: 6 runs, every limit met
   abstract, netlist (2), timing model (6 views), constraints (2): PASS
   timing models against flat timing: largest difference 30 ps (ss), 14 ps (tt), 8 ps (ff), tolerance 50 ps

The shift mode's clock figures equal func's. ``make signoff`` exited 0, every part having passed.

A clean clone at f4186ee (the scripts of 967d5c1 and the emptied pending
list; 11:39 to 13:05, ``make signoff THREADS=6`` from synthesis on) built the
same layout: its ECO and final DEFs are byte for byte the working build's.
Its sign-off ended ``SIGNOFF PASS odusar: 28 passed`` with the same figures
(the lock check is not applicable there, since the clone has no locked copy
beside it), its clock report passed all six runs with the figures above, the
other own checks and every hand-off read-back passed, and ``make signoff``
exited 0.

``.ci/run`` on a fresh clone of 967d5c1 with an empty ``HOME`` passed in
51.8 minutes, over the 30-minute aim and within the 180-minute limit, while
this sign-off and a clean-clone build ran beside it; its slack run gave setup
+0.13185 ns and hold +0.011023 ns, as here. The ECO step now routes the
changed nets five times (two trims, the hold repair, a setup round and the
electrical repair), where route-21's routed them twice.
