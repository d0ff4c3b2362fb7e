route-39: spare joins and the reworked ECO step (release 1.3.1)
=================================================================

.. image:: route-39.png
   :width: 400

.. image:: route-39-congestion.png
   :width: 400

Commit 6960b50, built by ``make gds`` at 8 threads on 26 December from
place-17 (route-30's placement, the same floorplan, islands and pins). It
takes two changes over route-30:

* the tree step's spare joins (cts-06 M, as route-37): a core_clk spare flop
  within 250 um of an ungated register takes that register's tap or leaf,
  the rest form taps of at most 12 within 450 um;
* the ECO step's three clock stages of route-38: leads back to their gates,
  detoured planned nets routed again, and late taps over leaves without their
  buffer.

Steps
-----

Tree step: the ungated branch had 154 taps, with 178 of the 206 core_clk
spare flops joined to registers' taps (route-30: 326 taps). Route step: the
first global route ended 11 gcell edges short of free tracks, 27 after the
repairs (route-30: 19 and 36), with six clock nets' double rule dropped
(``route_overflow``). The ECO step's log:

.. code-block:: text

   clock resite: 33 cells moved back to their gates
   clock detours: 86 nets routed again, 65333 um of wire before, 54734 um after
   clock collapse: clock_tap_2728 at 4.126 ns (branches without leaves to 4.064 ns), 4 leaves on clock_arm_net_2899
   ... taps 2742, 2747, 2752 and 2757 alike (4.153 to 4.200 ns)
   clock trim: 1131 branches 3.701 to 4.363 ns, target 4.064 ns, 450 edited
   clock trim: 1131 branches 3.676 to 4.162 ns, target 4.162 ns, 0 edited
   eco hold repair: 3 cells new or resized
   eco round 1: worst setup 0.111 ns, 0 cells to upsize
   router markers: 0

The detour stage took the packetizer arm that route-37 had routed 2,367 um
for 746 um back onto the direct way. The second trim found a new latest
branch without balance cells, ``gmp_demapper`` path 4's ``clock_tap_1186`` in
the bank 1 channel, and so edited nothing; that branch sets the insertion
below.

Results
-------

The whole sign-off passed: ``SIGNOFF PASS odusar: 29 passed`` with its
record written (signoff-13); a first run before the record passed the same
29 groups and failed only the record's comparison with route-30's figures.

.. list-table:: route-39 against route-30 (release 1.3), sign-off's parasitics
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - route-39
     - route-30
   * - setup, hold
     - +0.108 ns, +0.011 ns
     - +0.317 ns, +0.015 ns
   * - core_clk insertion, skew at ss (4.0 ns, 0.6 ns)
     - **3.976 ns, 0.476 ns**, pass
     - 4.214 ns, 0.667 ns
   * - at tt; clock pin slew (150 ps)
     - 2.277 ns, 0.299 ns; 138.4 ps
     - 2.392 ns, 0.363 ns; 125.7 ps
   * - at ff
     - 1.551 ns, 0.219 ns
     - 1.629 ns, 0.254 ns
   * - idle power against full load at tt (15%)
     - **14.8%**, pass (the clock 23.2 mW at idle)
     - 17.7% (32.8 mW)
   * - global route, gcell edges short before and after the repairs
     - 11 and 27, fails
     - 19 and 36

Of the own checks on signoff-13's parasitics, scan flush (16 chains), the
four-state check, the clock report (every corner and mode), idle power and
the spare check pass, and every hand-off view reads back; ``route_overflow``
fails and stays in ``signoff/pending``.

Margins
-------

The release passes by thin margins, each listed as a weakness: 24 ps of
core_clk insertion at ss, set by a branch through the crowded crossing of the
centre band and the bank 1 channel; 0.2 points of idle power; and 0.011 ns of
hold at ff.
