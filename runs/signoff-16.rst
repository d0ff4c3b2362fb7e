signoff-16: release 1.4 (route-45), sign-off with every own check
=================================================================

``make signoff RECORD=1 THREADS=4`` on a fresh clone of commit 0049997 on
26 and 27 December. Commit 0049997 differs from signoff-15's 37562e0 only in the
scan chain trace of the own checks (``bufinv`` cells count as inverters) and
in documents and records, so the build folder took a copy of signoff-15's
layout stages, whose inputs are the same (the stages are keyed by their inputs'
content, and make remade only the pictures); the final DEF is route-45's.
The record run wrote ``runs/signoff.csv``.
The make call ended without an error; the final DEF's sha256 begins
``ab34a2bc``.

.. code-block:: text

   PASS  design, size, structure, equiv (6 of 6), parasitics, electrical (19 of 19),
         slack (45 of 45), corners (12 of 12), crossings (15 of 15), macros (11 of 11),
         lvs (11 of 11), exceptions, sdc (25 of 25), routing, ir, clocks, constrained,
         placement, antenna, grid, power, bench (18 of 18), drc, coverage, rtl,
         gatesim, mutants, goals
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.43829 hold_slack_ns=0.017046 power_mw=341.08
            clock_skew_ns=0.431 clock_slew_ps=125.0 ir_drop_pct=0.0425
   SIGNOFF PASS odusar: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock is not applicable in a clone that has no locked limits beside it;
``signoff lock`` in the working checkout printed ``LOCK PASS``. The bench's
runs took 41 s in sign-off's simulator, over the 40 s that keeps gate-level
simulation and mutants quick. Mutants: all 30 of the draw over all modules
caught, 18 of 20 in control logic (the demapper's ``first4_q`` without its
reset, which signoff-15 proved equivalent, and the packetizer's
``lane_fields_q``). Coverage: 98.8% of lines, 97.3% of branches.

Own checks on sign-off's parasitics
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - check
     - figure
     - verdict
   * - scan flush, 16 chains
     - 21,907 scan flops on chains as planned, each marker out after its
       chain's length, 0 errors
     - PASS
   * - four-state check after reset
     - every output known, on the RTL and the final netlist
     - PASS
   * - clock report, 6 runs
     - core_clk 3.907 ns and 0.430 ns at ss, 2.256 ns and 0.279 ns at tt,
       1.534 ns and 0.200 ns at ff; 147.9 ps of pin slew at tt
     - PASS
   * - idle power
     - 13.5% (36.1 of 268.2 mW), the clock 19.1 mW idle
     - PASS
   * - route overflow
     - no short gcell edge before the repairs (4,090 tracks over 115%),
       after them or ahead of detailed routing (4,888)
     - PASS
   * - spare check
     - reach 148.4 um, 129 islands, the APB island on apb_clk
     - PASS
   * - hand-off views
     - abstract, netlists, six timing models and the constraints written and read back
     - PASS

Against route-42 (signoff-14), on the same RTL: setup +0.438 ns against
+0.118 ns, hold +0.017 ns (func and shift at ff) against +0.015 ns, power
341.1 mW against 349.3 mW, IR drop 0.043% on both, idle power 13.5% against
15.7%.
