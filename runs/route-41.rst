route-41: the repaired RTL, and slew buffers' detours in the ECO step
=====================================================================

Commit 76fca21 (the RTL of release 1.4 and route-40's route step), cloned
afresh and built by ``make gds`` at 4 threads on 26 December. Synthesis gave
69,003 cells (21,649 flip-flops); the route step's first global route ended 8 gcell edges short
of free tracks, 21 after the repairs, and detailed routing finished with no
violation.

Sign-off of slack, clocks and parasitics alone, and the clock report and idle
power on its parasitics:

.. code-block:: text

   FAIL  slack   setup/func/ss_100C_1v60: -1.3804 ns, u_gmp_mapper.slot_owner[2]$_DFF_PP0_/Q to
                 u_jitter_buffer.g_bank[1].g_lane[3].macro_read_en$_DFF_PP0_/D; 80 of 45509 endpoints miss
   FAIL  clocks  slew/func/tt_025C_1v80: 185.81 ps (at most 150), spare_071_flop_0/CLK; 85 of 21907 pins over
   clock report: ss_100C_1v60.func: core_clk insertion 4.246 ns over 4 ns   (skew 0.594 ns)
   idle over full load at tt_025C_1v80: 15.4% (limit 15%)                   (idle 42.2 of 274.5 mW)

Causes
------

* **Setup.** The ECO step's last electrical repair added or resized 67 cells
  after its setup rounds had passed (+0.236 ns). The ECO route holds every
  other net and routes the changed ones whole, and one slew buffer's net in
  the crowded centre band came out at 2,314 um for 622 um of half-perimeter.
  The ECO step now routes such nets again from direct global routes, as it
  does the detoured clock nets. On route-41's route step (probe c) that took
  28 nets from 63,389 to 17,504 um with no router marker, and sign-off's slack
  passed: setup +0.234 ns, hold +0.077 ns.
* **Clock pin slew.** The 80 ``next_cn_q`` registers that now run on the
  ungated clock stand in the demapper, and the tree step joined spare flops
  up to 250 um away to their taps: one ``clkbuf_16`` tap's net spread to
  569 um, and its farthest spare flops' clock pins reached 185.7 ps at tt.
  The join distance is now 150 um, about half the tap extent.
* **Insertion.** The latest sinks were behind word gate 7. Legalisation in the
  tree step had put an arm of its branch 715 um east of the gate, between nets
  of 1,257 and 1,056 um. The ECO step's resite moves only word gates' leads
  and first repeaters, so it did not take this arm. It now also moves any
  planned repeater whose way from driver to loads is more than twice the
  direct distance plus 200 um, to the middle of that way, in a second pass
  after the first has moved the drivers. On route-41's route step the check
  found 10 such repeaters, three of them in word gates' branches 700 um off.
* **Idle power.** The ungated branch had 196 taps against 154 on route-39,
  and the clock took 25.2 mW idle against 23.2 mW. The 88 registers that the
  repairs put on the ungated clock (``next_cn_q`` and ``prov_tx_last``) stand
  apart from the other ungated registers and take taps of their own.

Route-41 was not signed off as a whole. The three flow changes are built in
route-42.
