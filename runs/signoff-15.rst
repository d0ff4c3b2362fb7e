signoff-15: release 1.4 (route-45), first whole sign-off
========================================================

``make signoff RECORD=1 THREADS=4`` on a fresh clone of commit 37562e0 on
26 December, in an empty build folder. The clone built the layout from
synthesis on at the Makefile's 8 layout threads; its final DEF and netlist
are byte for byte route-45's, which was built at 6 threads. The make call
ended with an error from ``scan_flush`` (below), after sign-off had printed
its verdict and the hand-off views had been read back. Its record run wrote
``runs/signoff.csv`` in the clone; the committed file is signoff-16's.

.. code-block:: text

   PASS  design, size, structure, antenna, crossings (15 of 15), equiv (6 of 6),
         placement, grid, lvs (11 of 11), power, bench (18 of 18), macros (11 of 11),
         electrical (19 of 19), parasitics, slack (45 of 45), corners (12 of 12), ir,
         drc, coverage, clocks (28 of 28), constrained (19 of 19), exceptions,
         sdc (25 of 25), routing, rtl, gatesim (24 of 24), mutants, goals
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.43829 hold_slack_ns=0.017046 power_mw=341.08
            clock_skew_ns=0.431 clock_slew_ps=125.0 ir_drop_pct=0.0425
   SIGNOFF PASS odusar: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock is not applicable in a clone that has no locked limits beside it.
The bench's runs took 44 s in sign-off's simulator, over the 40 s that keeps
gate-level simulation and mutants quick. Mutants: all 30 of the draw over
all modules caught; in control logic 19 of 20 caught and one proved
equivalent. The demapper's ``first4_q`` without its reset, a survivor of
signoff-14, was proved equivalent this time and a further mutant drawn in
its place (a stuck bit of the depacketizer's ``fill_count``, caught by
test=backpressure); the packetizer's ``lane_fields_q`` survives as before.
In signoff-16, on the same RTL and bench, the proof did not decide
``first4_q`` and it counted as a survivor again (18 of 20).

Own checks on sign-off's parasitics
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - check
     - figure
     - verdict
   * - scan flush, 16 chains
     - the chain trace stopped chain 8 after 1,241 of 1,555 flops, at a hop
       through a ``clkinv_4`` and a ``bufinv_8``, a cell that the trace did
       not count as an inverter
     - FAIL; mended in 0049997, then 21,907 flops on chains and the flush
       passes on this netlist
   * - four-state check after reset
     - every output known, on the RTL and the final netlist
     - PASS
   * - clock report, 6 runs
     - core_clk 3.907 ns and 0.430 ns at ss, 147.9 ps of pin slew at tt
     - PASS
   * - idle power
     - 13.5% (36.1 of 268.2 mW), the clock 19.1 mW idle
     - PASS
   * - route overflow
     - no short gcell edge before the repairs, after them or ahead of
       detailed routing
     - PASS
   * - spare check
     - reach 148.4 um, 129 islands, the APB island on apb_clk
     - PASS
   * - hand-off views
     - abstract, netlists, six timing models and the constraints written and read back
     - PASS

Against route-42 (signoff-14), on the same RTL: setup +0.438 ns against
+0.118 ns, hold +0.017 ns against +0.015 ns, power 341.1 mW against
349.3 mW, IR drop 0.043% on both. The whole ``make signoff`` was run again
on commit 0049997 (signoff-16).
