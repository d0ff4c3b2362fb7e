route-25: the planned distribution of c0cfd7a, built by make
============================================================

route-25 is the layout that ``make`` built at commit c0cfd7a from release
1.0's placement (the floorplan, placement and scan chains of release 1.0 and
1.1, reused by their content hashes): the tree step of attempt H9 of cts-04,
the route step, and the ECO step with the late-only balance trim. Global
routing and detailed routing gave route-24's figures, and the ECO step wrote
the same DEF as route-24's second ECO step.

.. image:: route-25.png
   :width: 480

The ECO step:

.. code-block:: text

   clock trim: 1104 branches 3.639 to 4.226 ns, target 4.106 ns, 47 edited
   clock trim: 1104 branches 3.638 to 4.132 ns, target 4.107 ns, 2 edited
   eco hold repair: 0 cells new or resized
   eco round 1: worst setup -0.035 ns, 9 cells to upsize
   eco round 2: worst setup 0.108 ns, 0 cells to upsize
   router markers: 0

(the trim's figures are the flow's, with its 5% late derate). The clock
report on the ECO's extraction gave 3.427 to 3.940 ns at ss (skew 0.513 ns),
and passed at tt and ff (route-24).

Its whole sign-off, signoff-08 (runs of 25 December, ``make signoff
THREADS=6``), ended ``SIGNOFF FAIL odusar (not signed off): 28 passed;
failed: electrical``. Slack passed in both modes at every corner (setup
+0.132 ns, hold +0.011 ns), and so did DRC, LVS, antennas, IR, equivalence,
crossings, the bench, gate-level simulation, coverage and mutants:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
         fail slew/func/ss_100C_1v60: 2 pins over; worst _089567_/Y 1.503 ns (at most 1.486),
              load_slew15842/A 1.503 ns (at most 1.5)
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst _089567_/Y 19.25 fF (at most 18.32)
         (the same two in shift mode)
   figures: power_mw=337.51 period_ns=10 setup_slack_ns=0.13185 hold_slack_ns=0.011023

``_089567_`` is a ``nor4b_1`` whose load, the repair buffer ``load_slew15842``,
the ECO step's setup rounds had upsized from ``buf_2`` to ``buf_16``; each
round upsizes a weak buffer on a failing path to the family's strongest cell
without a look at its driver. The ECO step now ends with a slew and
capacitance repair on both corners (commit 967d5c1, route-26). The hold
figure is a scan hop in the tx FIFO, ``u_line_tx.storage[1381]`` to the scan
input of ``storage[1511]``, at ff: two registers behind different word gates.
The own checks and the hand-off views were not run on this layout; the run
was stopped after sign-off's verdict.
