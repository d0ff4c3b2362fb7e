route-30: release 1.3, the ECO-ready base
=========================================

.. image:: route-30.png

Built by ``make`` at commit 9465748 from release 1.2's synthesis netlist,
which is unchanged: 128 spare islands (place-17), release 1.2's pins, the
root and gates at 0.85 of the centre region, 750 um clock stages and the word
gates' array clear of the islands (cts-05), and the route step without the
congestion allowance. A clean clone of the branch built the same final DEF
byte for byte from synthesis (sha256 ``f1f9895d...``). Sign-off is signoff-10.

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - route-26 (release 1.2)
     - route-30
   * - spare islands, spare flops (core_clk, otn_rx, otn_tx, apb)
     - none
     - 128, 256 (206, 20, 28, 2)
   * - worst reach of a logic cell to an island (aim 150 um)
     - no islands
     - 149.1 um
   * - tree step, latest tap (ss, estimate)
     - 3.937 ns
     - 4.032 ns
   * - global route, short gcell edges before repair / after / ahead of
       detailed routing
     - 475 / 598 / 598
     - 19 / 36 / 36
   * - tracks over 115% before / after repair
     - 9,097 / 10,283
     - 4,519 / 6,097
   * - planned clock nets whose double rule was dropped
     - 2
     - 3 (trunk nets 4 to 6)
   * - router markers, unrouted nets
     - 0, 0
     - 0, 0
   * - setup, hold (sign-off, worst over modes and corners)
     - +0.132, +0.011 ns
     - +0.317, +0.015 ns
   * - core_clk insertion at ss / tt / ff (sign-off's parasitics)
     - 3.931 / 2.260 / 1.546 ns
     - 4.214 / 2.392 / 1.629 ns
   * - core_clk skew at ss / tt / ff
     - 0.494 / 0.320 / 0.235 ns
     - 0.667 / 0.363 / 0.254 ns
   * - regional gates' spread, clock pin slew at tt
     - 0.019 ns, 125.8 ps
     - 0.005 ns, 125.7 ps
   * - power (sign-off)
     - 337.5 mW
     - 350.8 mW

.. image:: route-30-congestion.png

The congestion map shows the route step's last global route: every gcell
edge over its derated tracks, from yellow (one track) to red (eight and
more), over the SRAMs in white. The bands between the SRAM rows and the
channel between bank 1 and the assembly buffer are over their derated tracks
along their whole length, as in route-26; the short gcell edges, which
detailed routing must find its way through, lie where the centre band
crosses that channel, at 1,863, 1,007 um. The mouth of the centre band at bank
1's west edge, where route-26 was worst, is no longer among them. The route
step's repair inserted 2,254 hold buffers at its 0.08 ns margin and took the
short edges from 19 to 36.

Misses, listed in ``signoff/pending``:

* core_clk insertion 4.214 ns and skew 0.667 ns at ss (``make
  clock_report``, on signoff-10's parasitics); tt and ff pass. The latest
  sink is ``u_line_tx.storage[1320]`` behind word gate 10: 1.214 ns from the
  pin to the root, 0.991 ns from the root to the word gate, 0.660 ns in the
  gate and 1.348 ns from the gate to its tap, 0.397 ns of which is a balance
  cell that the ECO step's trim kept. The earliest sinks, at 3.548 ns, are on
  the ungated branch. The ECO step's trim saw a target of 4.365 ns on its own
  extraction, against 4.106 ns on route-26;
* idle power 17.7% of full load at tt against 15% (``make idle_power``):
  idle 49.3 mW of 277.6 mW, the clock 32.8 mW idle against 20.0 mW on
  route-26, since the ungated branch now reaches 206 spare flops over the
  whole die and runs at idle;
* global route 19 and 36 gcell edges short (``make route_overflow``).

The spare check passes (``make spare_check``): every island complete and
tied, every core_clk spare flop on the ungated branch through buffers and
inverters only, line-strip spares on the line clocks, and every spare flop in
a chain. Around the islands (their outline grown by 10 um) the median free
share of track length is 51% on met2 and 21% on met3; 35 islands have no
met2 track free across the whole window and 46 none on met3, so an ECO wire
near those must pass partly blocked tracks.
