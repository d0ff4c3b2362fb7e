route-10: a core_clk skew trim on the routed database
=====================================================

route-09 met timing at sign-off but left core_clk skew at 0.86 ns against
0.6 ns at ss. Its sinks land between 5.53 ns (below the tx FIFO's word gates)
and 6.39 ns (below the packetizer's gate), while every branch on its own
spreads by less than 0.45 ns. So we tried to close the skew where the routed
figures are known: a trim stage at the start of the ECO step. Each branch of
core_clk starts at a clock gate's output or at the ungated root. A branch
whose earliest sink lies more than the aim (0.5 ns) below the clock's latest
sink gets one ``clkbuf_2`` or ``clkbuf_4`` in front of its root's loads, as
long as its own latest sink stays 0.02 ns under the clock's latest. The cells
are placed beside the loads, only they move, and their nets are routed
again. The setup rounds of the ECO then run as before.

First trial, extracted by the router
------------------------------------

With the router's own extraction the trim saw 0.61 ns of skew and put in 7
cells, after which it measured 0.57 ns. Sign-off's parasitics on the same
layout read 0.76 ns (``make clock_report``), and setup at sign-off missed by
0.007 ns on ``fab_rx_valid`` to ``u_depacketizer.port_data[19]``. The two
extractions disagree by branch: the router's put the packetizer's latest sink
at 6.12 ns and the word-gate branches up to 0.3 ns later than sign-off's
does, so a trim judged by it cannot meet sign-off's figure.

Second trial, extracted as sign-off extracts
--------------------------------------------

The ECO step now writes a DEF and lets OpenROAD extract it with the kit's
slow rules and cut resistances, as sign-off does. Its arrivals then equal
those of the clock report on sign-off's parasitics, with the functional
mode's late derate of 1.05 on top. The kit's cut resistances (9.3, 4.5,
3.41, 3.41 and 0.38 ohm a cut from mcon to via4, from its typical resistor
model) are also set for the router's own extraction in the route step, the
hand-off SPEF and the clock report, because the technology LEF gives its cuts
none.

.. code-block:: text

   skew trim: 30 branches, sinks 5.809 to 6.712 ns, skew 0.903 ns
   skew trim: 28 cells, sinks 6.008 to 6.714 ns, skew 0.706 ns
   worst slack max -1.080
   worst slack min -0.029
   eco round 1: worst setup -1.080 ns, 26 cells to upsize
   eco round 2: worst setup -0.080 ns, 7 cells to upsize
   eco round 3: worst setup -0.343 ns, 18 cells to upsize
   eco sizing: worst setup -0.492 ns, 0 cells resized or added

.. list-table::
   :header-rows: 1

   * - figure (ss, sign-off's extraction)
     - route-09
     - route-10
   * - core_clk skew, with derate
     - 0.90 ns
     - 0.71 ns
   * - core_clk skew, without derate
     - 0.86 ns
     - 0.67 ns
   * - setup after the ECO
     - +0.009 ns
     - -0.492 ns
   * - hold after the ECO
     - +0.059 ns
     - -0.024 ns

The trim took the skew only to 0.67 ns, because a single cell adds 0.2 to
0.3 ns where several branches needed less, and 11 of the 13 regional branches
and 16 word-gate branches then moved. Moving so many capture clocks broke
paths between branches in both directions: hold from the early branches
into the delayed ones failed, and the setup rounds, which only upsize weak
buffers, made the worst path worse in their third round. A last
``repair_timing`` with sizing only, allowed more area per unit of slack,
found no move it would take.

The trim and the sizing round are taken out again, and route-09's ECO is
kept, now with sign-off's extraction and a setup aim of 0.1 ns. Skew stays
in the pending list. A trim that would work needs finer delay steps than
one clock buffer and hold repair in the same stage, and it would still meet
0.6 ns only where no branch spreads by more than that on its own.

Not checked: the route-10 layout was not signed off as a whole; only
``signoff run --only slack,clocks`` and the clock report ran on the first
trial, and the step's own reports on the second.
