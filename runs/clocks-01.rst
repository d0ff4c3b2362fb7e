clocks-01: the clock trunk of route-07 at three corners and in both modes
=========================================================================

The clock report used to read one corner (ss) in one mode (func). It now
runs once for each corner and mode, each run with that corner's Liberty
only (the SRAMs have their typical view at every corner) and that corner's
SPEF, and a summary judges all six. We ran it on route-07 with the
parasitics of signoff-03:

.. code-block:: text

   make clock_report PARASITICS=build/signoff/odusar/parasitics THREADS=4

Three runs go at a time on 4 threads each, and the six took 19 s in all.
The ss rows agree with the old single-corner report to the picosecond
(core_clk 6.789 ns and 1.137 ns, gates within 0.002 ns), so the rewrite
reads the tree the same way.

Results
-------

Arrivals are the tree's own delays, without the OCV derate. Pin slew is the
worst at any clock pin of a register, SRAM or clock gate (21,680 pins).

.. list-table::
   :header-rows: 1

   * - corner
     - mode
     - core_clk max / skew (ns)
     - otn_rx_clk
     - otn_tx_clk
     - apb_clk
     - regional gates
     - pin slew (ps)
     - verdict
   * - ss_100C_1v60
     - func
     - 6.789 / 1.137
     - 2.455 / 0.048
     - 1.455 / 0.023
     - 0.858 / 0.012
     - 1.567 to 1.569
     - 239.3
     - fail
   * - ss_100C_1v60
     - shift
     - 6.789 / 1.137
     - 2.455 / 0.048
     - 1.455 / 0.023
     - 0.858 / 0.012
     - 1.567 to 1.569
     - 239.3
     - fail
   * - tt_025C_1v80
     - func
     - 3.785 / 0.644
     - 1.389 / 0.024
     - 0.813 / 0.016
     - 0.485 / 0.007
     - 0.898 to 0.899
     - 150.1 (limit 150)
     - fail
   * - tt_025C_1v80
     - shift
     - 3.785 / 0.644
     - 1.389 / 0.024
     - 0.813 / 0.016
     - 0.485 / 0.007
     - 0.898 to 0.899
     - 150.1 (limit 150)
     - fail
   * - ff_n40C_1v95
     - func
     - 2.472 / 0.429
     - 0.921 / 0.022
     - 0.544 / 0.014
     - 0.329 / 0.005
     - 0.583 to 0.584
     - 107.3
     - pass
   * - ff_n40C_1v95
     - shift
     - 2.472 / 0.429
     - 0.921 / 0.022
     - 0.544 / 0.014
     - 0.329 / 0.005
     - 0.583 to 0.584
     - 107.3
     - pass

.. code-block:: text

   clock report: ss_100C_1v60.func: core_clk insertion 6.789 ns over 4 ns
   clock report: ss_100C_1v60.func: core_clk skew 1.137 ns over 0.6 ns
   clock report: tt_025C_1v80.func: core_clk skew 0.644 ns over 0.6 ns
   clock report: tt_025C_1v80.func: clock pin slew 150.1 ps over 150 ps at
     u_jitter_buffer.g_bank[0].g_lane[3].macro_read_addr[1]$_DFFE_PP0P_/CLK, 1 of 21680 pins
   CLOCK REPORT FAIL: 4 of 6 runs over a limit or not run

The two modes give the same figures. There is no clock mux, and
``test_mode`` only holds the gates open, which changes no arc on the clock
path. The trunk meets its target with a wide margin at every corner: the 13
regional gates lie within 2 ps of each other. The line and APB clocks meet
theirs everywhere. core_clk misses insertion at ss and skew at ss and tt,
and passes both only at ff.

The tx FIFO's word-gate branch remains the late one. Its 16 gates see the
clock at 4.63 ns at ss (2.63 ns at tt, 1.72 ns at ff), and their 2,080
registers land between 6.249 and 6.789 ns at ss (0.539 ns apart), 3.490 to
3.785 ns at tt and 2.277 to 2.472 ns at ff. The new slew table shows where
the time goes. The branch's feed, the clkbuf_16 ``clock_local_root17594`` at
(1254, 1057) um, drives 0.67 pF of wire to the first balance cell
``clock_balance17623`` near the west edge at (94, 1504) um and to two load
inverters (``antload89``, ``antload178``). The slew at that input is
1.30 ns at ss, 0.86 ns at tt and 0.63 ns at ff. The constraints' 1.5 ns
limit allows it, so sign-off's electrical check passes. At ss the clock
leaves the trunk root at 1.57 ns and reaches that input at 2.70 ns (0.70 ns
in the driver and 0.43 ns on the wire). The three balance cells then add
1.60 ns, 0.85 ns of it in the clkdlybuf4s50. The branch lands 0.4 to 0.6 ns
after the regional branches, so a shorter feed or less balance delay would
take out the excess. This is the place to start on core_clk skew.

The worst clock pin is the same at every corner, a jitter buffer read
address flop in bank 0, lane 3, at 239.3, 150.1 and 107.3 ps. Sign-off
reads 150.29 ps on the same pin at tt and counts 21,627 pins. We count
21,680. The 29 clock gate pins account for part of the difference, and the
other 24 are most likely the SRAM clock pins, though that was not checked.

Checks on bad inputs
--------------------

.. list-table::
   :header-rows: 1

   * - bad input
     - what it printed
   * - ``PARASITICS`` pointing to a folder with the ss and tt SPEF only
     - ``clock_run.ff_n40C_1v95.func: build/bad-parasitics/ff_n40C_1v95.spef
       is missing``, both ff rows ``NOT RUN``, ``CLOCK REPORT FAIL: 6 of 6
       runs over a limit or not run``
   * - ``TRUNK_LIMIT=0.0005``
     - ``ff_n40C_1v95.func: regional gate arrivals spread 0.001 ns over
       0.0005 ns`` on both ff runs, which pass otherwise

Without a SPEF (``PARASITICS=`` empty), a run uses the router's own
extraction with the kit's max, nom or min rules. We ran it once, at tt in
func. It reads core_clk at 3.555 ns and 0.583 ns of skew, which passes,
against 3.785 ns and 0.644 ns from the sign-off SPEF. The extraction leaves
out the via resistances that sign-off's extraction sets, so it reads low
and is a fallback only.

Not checked
-----------

The SRAMs are timed on their typical view at all three corners. The
extraction fallback was run at tt in func only. The slew at the inputs of
the tree's own buffers is listed but not judged. The report reads one
layout. It does not say how far the word-gate branch's feed can be
shortened.
