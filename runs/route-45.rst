route-45: release 1.4's layout
==============================

.. image:: route-45.png
   :width: 400

.. image:: route-45-congestion.png
   :width: 400

Commit 37562e0, built by ``make final LAYOUT_THREADS=6`` on 26 December from
synthesis on. Against route-44 it adds one spare island: apb_clk, which no
island takes by its neighbours, gets an island of its own where u_apb_regs
leads the other units by 38 cells within 75 um (1,402.5 x 2,021.0 um, the
129th island). The tree step merged the ungated branch's 165 clusters into
77 (104 taps), and no planned cell moved more than 100 um. The clean clone of
signoff-15 built the same commit at the Makefile's 8 threads, and its final
DEF and netlist are byte for byte this run's.

Results
-------

The route step's global routes ended with no gcell edge short of free tracks
before its repairs (4,090 tracks over 115%), after them and ahead of detailed
routing (4,888), and no net lost its double rule. Detailed routing closed with
0 violations. The ECO step:

.. code-block:: text

   clock resite, pass 1: 26 cells moved back to their gates or their ways
   clock resite, pass 2: 7 cells moved back to their gates or their ways
   clock detours: 31 nets routed again, 22345 um of wire before, 17419 um after
   clock collapse: 11 taps over leaves taken out
   clock trim: 1107 branches 3.754 to 4.292 ns, target 4.050 ns, 379 edited
   clock trim: 1107 branches 3.674 to 4.103 ns, target 4.059 ns, 5 edited
   eco hold repair: 0 cells new or resized
   eco round 1: worst setup -0.000 ns, 7 cells to upsize
   eco round 2: worst setup 0.437 ns, 0 cells to upsize
   router markers: 0

On sign-off's parasitics from its slack group alone (``signoff run --only
slack``), with ``make clock_report idle_power route_overflow spare_check``:

.. code-block:: text

   slack: setup +0.438 ns, hold +0.017 ns
   ss_100C_1v60  func   core_clk 3.907 ns, skew 0.430 ns             PASS
   tt_025C_1v80  func   core_clk 2.256 ns, skew 0.279 ns, pin slew 147.9 / 150 ps   PASS
   ff_n40C_1v95  func   core_clk 1.534 ns, skew 0.200 ns             PASS
   CLOCK REPORT PASS: 6 runs, every limit met
                     idle (mW)  full load (mW)
   clock                19.099         126.179
   standard cells       36.094         268.243
   idle over full load at tt_025C_1v80: 13.5% (limit 15%)      IDLE POWER PASS
   ROUTE OVERFLOW PASS
   88147 logic cells, 12 SRAMs, 129 spare islands
   worst logic cell load_slew15766 (buf_1, u_status) ... 148.4 um from island 097
   SPARE ISLANDS PASS

Against route-42 (the same RTL), idle power fell from 15.7% to 13.5%: the
clock took 19.1 mW at idle against 26.5 mW, since the ungated branch has 104
taps rather than 213. The clock pin slew at tt, 147.9 ps, leaves 2.1 ps to the
limit. The whole sign-off is signoff-15.
