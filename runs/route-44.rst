route-44: frozen outline, shared ungated taps, held clock cells
===============================================================

.. image:: route-44.png
   :width: 400

The flow files of commit f1fae3b, built by ``make final`` at 8 threads on
26 December from synthesis on. Three changes against route-43:

* the floorplan takes release 1.2's die (2,540.58 x 2,040.00 um) instead of
  sizing it from the cell area, so the frozen pins stand on its edge and the
  place step no longer moves them; standard cells fill 55.1% of the core at
  the start of placement;
* the tree step merges the ungated branch's small clusters into shared taps:
  168 clusters became 76, and the branch has 106 taps against route-42's
  213;
* the tree step holds a planned cell that legalisation moves more than
  100 um: three cells in the first pass, the farthest 10.2 um from its
  planned point.

At the tree step, with placement estimates at tt, the ungated branch's cells
took 13.5 mW against 20.1 mW on route-42's tree step, and core_clk arrived at
3.303 to 4.081 ns at ss (route-42: 3.465 to 4.221 ns).

Results
-------

The route step's global routes ended with no gcell edge short of free tracks
before its repairs, after them and ahead of detailed routing (route-42: 32,
128 and 128). The ECO step:

.. code-block:: text

   clock resite, pass 1: 38 cells moved back to their gates or their ways
   clock resite, pass 2: 8 cells moved back to their gates or their ways
   clock detours: 28 nets routed again, 17835 um of wire before, 15582 um after
   clock collapse: 5 taps over leaves taken out
   clock trim: 1123 branches 3.810 to 4.399 ns, target 4.194 ns, 154 edited
   clock trim: 1123 branches 3.812 to 4.244 ns, target 4.203 ns, 3 edited
   eco hold repair: 0 cells new or resized
   eco round 1: worst setup 0.297 ns, 0 cells to upsize
   router markers: 0

Sign-off's slack group on its own parasitics passed: setup +0.280 ns, hold
+0.035 ns. The floorplan check passed on the placed design. The clock report
failed at ss and tt:

.. code-block:: text

   ss_100C_1v60  func   core_clk 4.044 ns, skew 0.421 ns
   tt_025C_1v80  func   core_clk 2.313 ns, skew 0.281 ns, pin slew 157.1 ps over 150 ps
                        at u_jitter_buffer.g_bank[1].g_lane[1].u_sram.u_macro/clk0
   latest core_clk sink u_status.path_low[4][2][1]$_DFFE_PP0P_/CLK at 4.044 ns:
      1.728 rise  u_clock_control.u_status_gate.u_cell/GCLK        sdlclkp_4
      2.876 rise  clock_arm_3343/Y                                 clkinv_16
      3.405 rise  clock_balance_4946/X                             clkdlybuf4s15_2
      3.754 fall  clock_tap_3190/Y                                 clkinv_8

The trim's target is set by the packetizer gate's taps on the east edge,
which have no balance cells (4.203 ns with derates at clock_tap_2951,
2,487 x 525 um); the status branch above stayed 41 ps after the target,
within the trim's tolerance of 60 ps. The spare check, run on the tree step's
database, failed: island 119 in the north band belongs to u_status by its
neighbours but carries the two apb_clk spare flops, as on route-42. Idle
power and the rest of sign-off were not run.
