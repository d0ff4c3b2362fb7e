route-19: express lines with leaf inverters, routed
====================================================

route-19 is attempt W of cts-03 taken through routing and the ECO step on
release 1.0's placement: leaf ``clkinv_8`` inverters below ``clkinv_8`` taps,
direct ``clkinv_16`` taps over at most 24 sinks within 250 um, 500 um stages,
three trunk inverters and an inverting root, the word gates' registers behind
taps of their own, and the tree step's clock wires at the slow rules' values.
The reset trees stayed as placement built them. The first attempt of the same
layout with the word gates beside the root stopped in global routing (8,776
gcell edges short, 177% beside the gates). Global routing of route-19 ended
past the router's own limit, about as crowded as release 1.0 (6,479 tracks
over 115% and 31 gcell edges short, against 6,052 and 21), so the route step
now goes on to detailed routing in that case. The router closed every marker.

On sign-off's parasitics (``make clock_report``):

.. list-table::
   :header-rows: 1

   * - corner
     - core_clk insertion
     - skew
     - clock pin slew
   * - ss
     - 4.684 ns (route-14: 5.02, release 1.0: 6.40)
     - 0.827 ns (0.687, 0.863)
     - 230.2 ps
   * - tt
     - 2.701 ns
     - 0.525 ns
     - 145.8 ps
   * - ff
     - 1.825 ns
     - 0.352 ns
     - 108.9 ps

.. code-block:: text

   core_clk stage      sinks   end min   end max   own min   own max    latest
   pin to root         20011     1.097     1.097     1.097     1.097     1.097
   root to gate CLK    20011     1.099     2.865     0.002     1.769     1.767
   gate                20011     1.391     3.335     0.291     0.515     0.459
   gate to tap         20011     3.719     4.677     1.009     2.934     1.347
   tap to sink         20011     3.856     4.684     0.000     0.267     0.013

The tree step had put these sinks at 3.52 to 3.91 ns. Routed, every branch
came 0.3 to 0.8 ns later, and unevenly: the latest are the word gates'
branches (4.33 to 4.64 ns, mean by tap), some behind balance cells that the
tree step had thought they needed. Along the latest one, the stages whose
straight L crossed an SRAM ran 0.2 to 0.5 ns slower than planned, with up to
0.35 ns of slew where the tree step saw 0.2. Taps that became buffers for
their polarity cost 0.28 and 0.53 ns on that branch.

Sign-off's slack and electrical groups:

.. code-block:: text

   fail recovery/func/ss_100C_1v60: -1.9459 ns, u_pack_reset.released$_DFF_PP0_/Q to u_packetizer.queue_q[14][1]$_DFFE_PP0P_/RESET_B
   fail setup/func/ss_100C_1v60: -0.31142 ns, fab_tx_ready to u_packetizer.out_data_q[124]$_DFFE_PP0P_/D
   fail recovery/shift/ss_100C_1v60: -4.7611 ns, core_rst_n to u_packetizer.queue_q[14][5]$_DFFE_PP0P_/RESET_B
   fail slew/func/ss_100C_1v60: 2 pins over; worst remap18994/Y 1.512 ns (at most 1.486)
   fail capacitance/func/ss_100C_1v60: 1 pins over; worst remap18994/Y 19.38 fF (at most 18.32)

The recovery miss is a chain of 57 cells from ``core_rst_n`` east to the
test-mode mux at the centre, back east, west and south to the packetizer's
registers along 6.1 mm. Release 1.0 reached the same registers through 38.
Repair after placement added the others, most of them against crosstalk on
nets ahead of reset pins, which no limit asks for.

Not run: the rest of sign-off and the other own checks.

Correction, from cts-04: the clock wire figures named above were set by
``set_wire_rc -clock``, which the placement estimate leaves aside, so the tree
steps of this record estimated clock wires with the platform's figures.
