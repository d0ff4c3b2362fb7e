signoff-08: route-25, electrical failed
=======================================

``make signoff THREADS=6`` ran in the working build at commit c0cfd7a, whose
layout steps had built route-25 from the committed scripts. Sign-off started
at 10:04 and gave its verdict after about 45 minutes; the own checks and the
hand-off views were then stopped, because the layout had to change.

.. code-block:: text

   PASS  lock, design, size, structure, placement, equiv, crossings, grid, antenna,
         parasitics, corners (12 of 12), slack (45 of 45), bench (18 of 18), coverage,
         power, clocks (28 of 28), exceptions, constrained, sdc, ir, routing, macros,
         rtl, gatesim (24 of 24), lvs (11 of 11), mutants, drc
   FAIL  electrical   15 of 19 items passed
         fail slew/func/ss_100C_1v60: 2 pins over; worst _089567_/Y 1.503 ns (at most 1.486),
              load_slew15842/A 1.503 ns (at most 1.5)
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst _089567_/Y 19.25 fF (at most 18.32)
         (the same in shift mode)
   figures: power_mw=337.51 period_ns=10 setup_slack_ns=0.13185 hold_slack_ns=0.011023
   SIGNOFF FAIL odusar (not signed off): 28 passed; failed: electrical;
         not applicable: frozen, rebuilt, levels, faults, record

The cause and the fix are in the record of route-25. The hold figure is
``u_line_tx.storage[1381]`` to the scan input of ``storage[1511]`` in func
mode at ff.
