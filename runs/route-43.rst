route-43: release 1.4, with the east pins on the die edge
==========================================================

.. image:: route-43.png
   :width: 400

Commit cad19d6, built by ``make gds`` at 4 threads on 26 December from
route-42's synthesis, floorplan and grid. CI on a fresh clone of 0a3f7fb
(route-42's inputs) had failed the floorplan check on the placed design:

.. code-block:: text

   FAIL: pin fab_tx_valid is on the inside side, not right
   ...
   floorplan check: 276 failures

The placement restores the frozen pins at release 1.2's coordinates, and the
floorplan sizes the die from the cell area, so on the repaired RTL's 2.30 um
wider die the 276 pins of the east edge stood 2.30 um inside it. No sign-off
check reads that. The place step now moves pins within 5 um of the east or
north edge onto it after placement, so the cells keep route-42's places; on
route-42's placed database the floorplan check then passed. The tree step,
route and ECO step ran again from there.

Results
-------

The route step's first global route ended 3 gcell edges short of free
tracks, 6 after its repairs (route-42: 32 and 128). The ECO step:

.. code-block:: text

   clock resite, pass 1: 31 cells moved back to their gates or their ways
   clock resite, pass 2: 8 cells moved back to their gates or their ways
   clock detours: 28 nets routed again, 16551 um of wire before, 16256 um after
   clock trim: 1244 branches 4.162 to 5.926 ns, target 5.803 ns, 1 edited
   eco hold repair: 21 cells new or resized
   eco round 1: worst setup 0.159 ns, 0 cells to upsize
   router markers: 0

Sign-off's slack on its parasitics passed: setup +0.160 ns, hold +0.044 ns.
The floorplan check passed. The clock report failed at ss and tt:

.. code-block:: text

   ss_100C_1v60  func   core_clk 5.562 ns, skew 1.598 ns
   tt_025C_1v80  func   core_clk 3.126 ns, skew 0.889 ns, pin slew 149.0 ps
   latest core_clk sink u_line_tx.storage[755]$_DFF_P_/CLK at 5.562 ns:
      2.763 rise  u_line_tx.g_word[5].u_word_gate.u_cell/GCLK      sdlclkp_4
      3.321 rise  load_slew22077/X                                 buf_8
      4.027 rise  load_slew21900/X                                 buf_2
      4.532 fall  clock_lead_4300/Y                                clkinv_16

Word gate 5's clock net carries two slew buffers between the gate and its
lead, which the tree step's latency report already showed (core_clk from
4.064 to 4.954 ns against 3.465 to 4.221 ns on route-42); which repair put
them there was not found in this run. Idle power, the spare check and the
rest of sign-off were not run on route-43.

Route-43 did not run the whole sign-off: route-42, with the same placement
and the pins inside the edge, did (signoff-14).
