signoff-14: release 1.4 (route-42)
==================================

``make signoff RECORD=1 THREADS=4`` on a fresh clone of commit 0a3f7fb on
26 December, on route-42. The make call ended with an error from the three
listed own checks below. Its build folder took route-42's stages, whose inputs are the
same (the stages are keyed by their inputs' content, and make reran only the
GDS merge); the final DEF's sha256 begins ``ee8f38c5``. The record run wrote
``runs/signoff.csv``.

.. code-block:: text

   PASS  design, size, structure, equiv, placement, antenna, crossings (15 of 15),
         bench (18 of 18), power, coverage, electrical (19 of 19), parasitics, corners (12 of 12),
         slack (45 of 45), grid, routing, lvs (11 of 11), macros (11 of 11), ir, clocks (28 of 28),
         constrained, exceptions, sdc (25 of 25), rtl, gatesim (24 of 24), drc, mutants, goals
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.11835 hold_slack_ns=0.015401 clock_skew_ns=0.523
            clock_slew_ps=145.9 power_mw=349.31 ir_drop_pct=0.0425
   SIGNOFF PASS odusar: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock is not applicable in a clone that has no locked limits beside it;
``signoff lock`` in the working checkout at the same commit printed
``LOCK PASS``. The bench's runs took 43 s in sign-off's simulator, over the
40 s that keeps gate-level simulation and mutants quick. Mutants: all 30 of
the draw over all modules caught, 18 of 20 in control logic.

The word FIFO pointer bounds (3.5 ns for each rx pointer crossing, 8.0 ns for
each tx one) are among the 45 slack items and pass. Before the layout they
were read on route-39's routed database with sign-off's slack check, which
also passed with them.

Own checks on sign-off's parasitics
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - check
     - figure
     - verdict
   * - scan flush, 16 chains
     - every marker out after its chain's length, 0 errors
     - PASS
   * - four-state check after reset
     - every output known
     - PASS
   * - clock report, 6 runs
     - core_clk 3.978 ns and 0.524 ns at ss, 146.1 ps of pin slew at tt
     - PASS
   * - idle power
     - 15.7% (43.5 of 276.9 mW), the clock 26.5 mW idle
     - FAIL, listed
   * - route overflow
     - 32 short gcell edges before the repairs, 128 after
     - FAIL, listed
   * - spare check
     - reach 149.1 um, 129 islands; island 107 in the centre region on
       apb_clk
     - FAIL, listed
   * - hand-off views
     - abstract, netlists, six timing models and the constraints written and read back
     - PASS

Against release 1.3.1 (signoff-13): setup +0.118 ns against +0.108 ns, hold
+0.015 ns against +0.011 ns, power 349.3 mW against 341.5 mW, IR drop 0.043%
on both.
