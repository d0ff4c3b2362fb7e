signoff-13: release 1.3.1, route-39
===================================

``make signoff RECORD=1`` (``signoff run signoff/odusar.toml -j 4 --record``,
then the own checks and the hand-off views) ran in the working build, whose
layout steps had built route-39 from commit 6960b50, from 02:58 to 03:39 on
26 December for sign-off itself (41 minutes at four jobs, beside a clean
clone's layout steps). It wrote the run's figures to ``runs/signoff.csv``. A
first ``make signoff`` on the same build, before the record (01:58 to 02:58),
passed the same 29 groups and failed only ``record``, which compared the new
layout with route-30's figures (setup 0.108 against 0.317 ns, power 341.5
against 350.8 mW, 37,806 excepted endpoints against 37,810).

.. code-block:: text

   PASS  lock, design, size, structure, equiv, placement, antenna, grid, crossings (15 of 15),
         bench (18 of 18), parasitics, electrical (19 of 19), corners (12 of 12), slack (45 of 45),
         lvs (11 of 11), power, drc, coverage, macros, clocks (28 of 28), constrained, exceptions,
         sdc (25 of 25), ir, routing, rtl, gatesim (24 of 24), mutants, goals
   N/A   record       15 figures were written to runs/signoff.csv, not compared
   figures: setup_slack_ns=0.10802 hold_slack_ns=0.011173 clock_skew_ns=0.475
            clock_slew_ps=138.0 port_skew_ns=0.189 power_mw=341.53 ir_drop_pct=0.0425
   SIGNOFF PASS odusar: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Against release 1.3 (signoff-10), setup has 0.108 ns in hand instead of
0.317 ns, and hold 0.011 ns instead of 0.015 ns (at ff, both modes). Power at
tt on the workload fell from 350.8 to 341.5 mW, 126.8 mW of it in the clock
(136.3 mW). Mutants: 29 of 30 caught, 18 of 20 in control, as before.

Own checks on sign-off's parasitics, in the same ``make signoff``:

.. code-block:: text

   SCAN FLUSH PASS (16 chains, 21,883 flops)
   XCHECK PASS (RTL and netlist)
   corner        mode   core_clk max   skew   gates  pin slew (ps)  verdict
   ss_100C_1v60  func          3.976  0.476   0.011          224.8     PASS
   tt_025C_1v80  func          2.277  0.299   0.009    138.4 / 150     PASS
   ff_n40C_1v95  func          1.551  0.219   0.007           99.6     PASS
   (the shift mode reads the same)
   idle over full load at tt_025C_1v80: 14.8% (limit 15%)     IDLE POWER PASS
   global route before repair: 11 gcell edges short of free tracks, 4076 tracks over 115%
   global route after repair: 27 gcell edges short of free tracks, 5745 tracks over 115%
   global route before detailed routing: 27 gcell edges short of free tracks
   rules dropped: 6 nets, 3 of them planned clock nets       ROUTE OVERFLOW FAIL
   worst logic cell 149.1 um from island 097                 SPARE ISLANDS PASS

Every hand-off view was written and read back (the abstract and both
netlists, ``timing model: PASS`` for each of the six models, ``constraints:
PASS`` for both modes). ``make signoff`` exited 1 on ``route_overflow``
alone.

The one miss is listed in ``signoff/pending`` (``route_overflow``) with its
cause.

Clean clone with the release bars
---------------------------------

A fresh clone of commit 95dcbd1, with an empty HOME, ran ``.ci/run``
(03:09 to 03:51, 41.9 minutes, beside the record run above); its build
gave route-39's cts, route, ECO and final DEFs and final netlist byte for byte
(final DEF sha256 ``216a980a...``). The clone was then brought to commit
bc1fd17, which adds the record above and the pending rows and changes no
step's inputs, and ran ``make signoff RELEASE=1`` (04:01 to 04:35 for sign-off
itself):

.. code-block:: text

   signoff run signoff/odusar.toml -j 4 --release
   PASS  record       17 of 17 items passed
   SIGNOFF PASS odusar: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   setup_slack_ns=0.10802 hold_slack_ns=0.011173 power_mw=341.53

The lock check does not apply outside the project folder. The own checks on
the clone read as in the working build: scan flush, xcheck, the clock report
(every corner and mode), idle power (14.8%) and the spare check pass, and
``route_overflow`` (11, 27 and 27 short edges) fails. Every hand-off view was
written and read back. ``make signoff`` exited 1 on ``route_overflow``
alone.
