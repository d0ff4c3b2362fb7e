cts-01: the core_clk trunk, the tree builder's own against a built trunk
=======================================================================

Both runs start from the placement of place-07 and put the 13 regional gates
in a block of four rows in the middle of the centre band (1,248 x 1,028 um),
with the enable registers and the core reset synchronizer in the rows above
them. The core_clk pin is on the east edge at y = 967 um, 1,250 um away.

In the first run the tree builder got the whole of core_clk, gates and
ungated registers alike, and balanced everything against everything. It
delayed the gates to even out the branches below them, so the gates' clock
pins spread over 1.1 ns, against the 0.25 ns that the trunk allows, and it
built 18 levels and 1,953 buffers to do it:

.. code-block:: text

   Latency 4843.6 - 4995.1 ps, skew 151.5 ps, largest slew at a register 198.6 ps, wire 467984 um
   u_clock_control.u_demap_gate.u_cell   clk 3.221
   u_clock_control.g_path[7].u_path_gate clk 2.198   (gates 2.13 to 3.22 ns)

In the second run (the committed ``flow/cts.tcl``) the trunk is built by
hand: a clkbuf_16 at the pin, a clkbuf_16 root beside the gates that drives
the 13 gate clock pins and a second clkbuf_16, the root of the ungated branch
(``clk_free``). The tree builder then gets only the nets below the gates and
below that root, and the line and APB clock ports. It balances none of these
against each other, so we do it afterwards with delay cells placed just
below each early gate (clkdlybuf4s50, s25, s18 and clkbuf_4 or _2, chosen
from their delay measured in this tree), taking a cell back or down a size
where a branch overshoots. The gates themselves then see one arrival.

.. code-block:: text

   balance round 0: branches 3.034 to 5.797 ns against 5.797, 13 changes
   balance round 3: branches 5.685 to 5.970 ns against 5.797, 0 changes
   regional gates: clock arrivals 1.053 to 1.053 ns

All latencies here are at ss with the constraints' 5% late derate, on
placement estimates; the branch figures are the mean arrival over each
branch's register and SRAM clock pins.

.. list-table::
   :header-rows: 1

   * - figure
     - tree builder alone
     - built trunk (committed)
   * - gate clock arrivals (ns)
     - 2.13 to 3.22
     - 1.053, spread 0.001
   * - core_clk leaves, late (ns)
     - 4.84 to 5.25
     - branch means 5.69 to 5.97
   * - core_clk latency, early to late, with OCV (ns)
     - 4.61 to 5.25
     - 5.07 to 5.94
   * - otn_rx_clk, otn_tx_clk, apb_clk latency (ns)
     - 2.07-2.31, 1.48-1.66, 0.87-0.97
     - 2.30-2.56, 1.65-1.84, 0.89-0.99
   * - delay cells for balance
     - none
     - 16
   * - setup / hold after repair (ns, ss / ff)
     - not repaired
     - +0.185 / +0.100

The trunk meets its 0.25 ns, and the branches lie within 0.3 ns of each
other, inside the 0.6 ns skew limit. The insertion delay misses the 4.0 ns
limit by about 2 ns. Each of the 13 gated trees spans the whole die from the
centre (its registers lie from x = 10 to 2,480 um), and the tree builder
needed 8 to 10 levels of clkbuf below each gate at about 0.3 to 0.4 ns a
level at ss. Its trees for equal loads differed by up to 0.9 ns between
gates, and the balance waits for the slowest. Looser slew aims (-load_ratio
1.2) took about 0.5 ns off but left clock pins at 306 ps at ss, too slow for
the 150 ps that sign-off allows at the typical corner, so they were not
kept. The trunk itself (pin to gate output) takes about 1.5 ns.

Repair after the tree added 2,425 hold buffers at a hold margin of 0.1 ns,
most of them on scan data pins (SCD) between registers of different
branches. Insertion delay and the skew between domains' registers on port
paths were not measured by a script of our own.
