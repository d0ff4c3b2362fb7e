route-02: the full flow as CI runs it
=====================================

The whole flow from a clean checkout (``make ci``, 25 minutes on this
machine), on place-09's floorplan and constraints with route-01's clock tree
and routing scripts. Detailed routing ended with no marker, and the placed,
routed and final netlists were proved equal to the RTL. Sign-off's slack
check on the final layout:

.. code-block:: text

   FAIL  slack        38 of 45 items passed, 275 s
   setup/func/ss_100C_1v60: -0.478 ns, u_apb_regs.read_addr[4] to u_status.read_data[17]; 6 of 47004 endpoints miss
   hold/func/tt_025C_1v80: -0.024 ns, fab_rx_data[44] to u_depacketizer.port_data[44]
   hold/func/ff_n40C_1v95: -0.056 ns, the same path
   recovery/shift/ss_100C_1v60: -2.21 ns, core_rst_n to the core registers (7996 endpoints)
   hold/shift/*: -0.51 ns at ss, scan_in ports to scan data pins (12 to 15 endpoints)

Two fixes were tried: a registered read decode in the status unit and a
hold margin of 0.1 ns at global route. The first moved the placement enough
that global routing after the clock tree stopped with 136 gcell edges short
at the channel between the lane 3 bank 1 and assembly buffer macros; with
the congestion allowed the detailed router left 1,049 markers. Both were
taken back for this landing, so route-02 is the current layout, and its
misses stand in signoff/pending. The routing margin at that channel is the
next work: the design routes, but only just.
