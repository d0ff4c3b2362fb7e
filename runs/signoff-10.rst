signoff-10: release 1.3, route-30
=================================

``signoff run signoff/odusar.toml -j 6 --record`` ran in the working build,
whose layout steps had built route-30 from commit 9465748, from 16:51 to
17:25 on 25 December (34 minutes at six jobs, beside an ECO rehearsal's
sign-off and a clean clone's layout steps). It wrote the run's figures to
``runs/signoff.csv``. A first attempt as ``make signoff RECORD=1 RELEASE=1``
stopped at once with ``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own``, so the release bars were applied
in a run of their own on the clean clone (below).

.. code-block:: text

   PASS  lock, design, size, structure, placement, crossings (15 of 15), equiv, bench (18 of 18),
         parasitics, electrical (19 of 19), corners (12 of 12), slack (45 of 45), antenna,
         coverage, grid, power, constrained, clocks (28 of 28), exceptions, sdc (25 of 25),
         ir, routing, macros, rtl, lvs (11 of 11), gatesim (24 of 24), mutants, drc, goals
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.31669 hold_slack_ns=0.014544 clock_skew_ns=0.667
            clock_slew_ps=125.9 port_skew_ns=0.285 power_mw=350.82 ir_drop_pct=0.0425
   SIGNOFF PASS odusar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against release 1.2 (signoff-09), setup has 0.317 ns in hand instead of
0.132 ns, and hold 0.015 ns instead of 0.011 ns (at ff in the functional
mode). Power at tt on the workload rose from 337.5 to 350.8 mW, 136.3 mW of
it in the clock. Mutants: 29 of 30 caught, 18 of 20 in control, as before.
Sign-off's clock check passes with 0.667 ns of skew, since the 0.6 ns limit
is the specification's and the own clock report applies it.

Own checks on sign-off's parasitics, run one by one in the same build:

.. code-block:: text

   scan flops 21883, on chains 21883; SCAN FLUSH PASS (16 chains)
   XCHECK PASS (RTL and netlist)
   corner        mode   core_clk max   skew   gates  pin slew (ps)  verdict
   ss_100C_1v60  func          4.214  0.667   0.005          192.0     FAIL
   tt_025C_1v80  func          2.392  0.363   0.004    125.7 / 150     PASS
   ff_n40C_1v95  func          1.629  0.254   0.003           94.3     PASS
   (the shift mode reads the same)
   idle over full load at tt_025C_1v80: 17.7% (limit 15%)     IDLE POWER FAIL
   global route before repair: 19 gcell edges short of free tracks, 4519 tracks over 115%
   global route after repair: 36 gcell edges short of free tracks, 6097 tracks over 115%
   global route before detailed routing: 36 gcell edges short of free tracks
   rules dropped: 7 nets, 3 of them planned clock nets       ROUTE OVERFLOW FAIL
   worst logic cell 149.1 um from island 097                 SPARE ISLANDS PASS

The misses are listed in ``signoff/pending`` with their causes
(``core_clk_insertion``, ``core_clk_skew``, ``idle_power``,
``route_overflow``), and route-30's record gives the latest sink's chain.

Clean clone with the release bars
---------------------------------

A clone of the branch at commit b96a012, with ``build/`` linked to an empty
folder, ran ``make gds THREADS=6`` from synthesis (16:44 to 17:03) and built
route-30's ECO and final DEFs byte for byte (sha256 ``f1f9895d...``). It was
then brought to commit 2402f89, which adds the record above, the pending rows
and documents and changes no step's inputs, and ran ``make signoff RELEASE=1
THREADS=6`` (17:26 to 18:18):

.. code-block:: text

   signoff run signoff/odusar.toml -j 6 --release
   PASS  record       17 of 17 items passed
   SIGNOFF PASS odusar: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   setup_slack_ns=0.31669 hold_slack_ns=0.014544 power_mw=350.82

The lock check does not apply outside the project folder. The release bars
passed with the four pending rows in place, since each is an own check's key.
The own checks read as in the working build: scan flush, xcheck and the spare
check pass, and the clock report (ss, both modes), idle power (17.7%) and
``route_overflow`` (19, 36 and 36 short edges) fail. Every hand-off view was
written and read back (``timing model: PASS`` for each model, ``constraints:
PASS`` for both modes). ``make signoff`` exited 1 on those three own checks.
