cts-03: leaf inverters, slow-corner wire values and register groups
====================================================================

route-14 reached 5.02 ns of core_clk insertion at ss. Its latest sink shows
where the time went: 0.6 ns of balance cells that the tree step had put
ahead of a tap it thought early, a 1.2 mm arm net that one ``clkinv_16``
drove in 0.64 ns, and 0.71 ns in the tree builder's two ``clkbuf_16``
levels below a ``clkinv_4`` tap. The tree step had estimated clock wires with
the platform's figures, which are 1.3 times (met3) and 1.85 times (met4) below
the slow extraction rules, so its balance was set on wires that routed slower.

This study changed the distribution step by step, each time at the tree step
only, from release 1.0's placement. The figures are the clock report's own
(``checks/clock_report.tcl`` on placement estimates with the flow's clock wire
values, ss, no derate), so they are not sign-off's.

.. list-table:: Tree step, ss, placement estimates (runs of 25 December)
   :header-rows: 1

   * - attempt
     - change
     - taps
     - balance cells
     - core_clk sinks (ns)
     - skew (ns)
   * - L1
     - leaf ``clkinv_8`` inverters (at most 20 sinks within 120 um) below a ``clkinv_8`` tap in place of the tree builder, clock wires at 0.232 Ω/um and 0.274 fF/um, 500 um stages, three trunk inverters
     - 701
     - 1,830
     - 3.663 to 3.977
     - 0.314
   * - L2
     - one delay cell of the ``_2`` kind per step
     - 701
     - 1,167
     - 3.544 to 3.967
     - 0.422
   * - L4
     - the word gates' registers behind leaf taps too
     - 877
     - 1,134
     - 3.534 to 3.957
     - 0.423
   * - L5
     - word gates beside the regional gates
     - 876
     - 1,428
     - 3.373 to 3.849
     - 0.476
   * - L6
     - at most six leaves a tap, small clusters driven directly
     - 996
     - 1,415
     - 3.366 to 3.690
     - 0.324
   * - V2
     - word gates back in their unit, reset trees as placed
     - 997
     - 1,341
     - 3.543 to 3.910
     - 0.367
   * - V3
     - V2 as a spine
     - 997
     - 2,238
     - 4.187 to 4.511
     - 0.324
   * - V4
     - V2 with taps of 150 sinks within 400 um, eight leaves
     - 682
     - 1,126
     - 3.638 to 3.978
     - 0.340
   * - W
     - V2 with direct taps only within 250 um
     - 1,106
     - 1,531
     - 3.522 to 3.908
     - 0.386
   * - CW
     - W on register groups (``REGISTER_GROUPS=1``)
     - 788
     - 977
     - 3.326 to 3.637
     - 0.311
   * - CS
     - CW as a spine
     - 788
     - 1,380
     - 4.022 to 4.398
     - 0.376

Two changes were taken back. In L2 an early tap was made smaller
(``clkinv_8`` to ``clkinv_4``) before a delay cell was added; the taps'
output slew then reached 0.8 ns and the registers behind them 262 ps at ss,
which would break the 150 ps limit at tt. In L3 a branch whose sink clusters
were all small became a single cluster, and its tap took 1.27 ns; small
clusters now stay as they are.

Global routing decided between them, with the route step's settings at 5 and
7 threads (``gcell edges short`` is the router's count after its last
iteration; the route step stops on more than a few):

.. list-table::
   :header-rows: 1

   * - attempt
     - result
     - where
   * - L6 (route step)
     - failed, 8,776 gcell edges short, 10% of the die over what detailed routing fills
     - up to 177% beside the gates at (1,214, 925) um, where 29 gates and their leads stood
   * - V1 (V2 with reset trees rebuilt from their centre)
     - failed, 1,980
     - the bank 1 column
   * - V2
     - failed, 512
     - the bank 1 column at the first band
   * - V4
     - failed, 380
     - beside the gates
   * - V3
     - passed
     - 140% near (152, 1,477) um
   * - W
     - passed at 5 threads, failed at 8 in the route step
     - 145% beside the gates, 23 gcell edges short at the end
   * - CW
     - failed, 3,656
     - 158% beside the gates at (1,228, 1,049) um
   * - CS
     - failed
     - 143% near (814, 1,973) um

Register groups take the taps from 1,106 to 788 and the latest sink from
3.91 to 3.64 ns, but they put more registers near the gates, and global routing
overflowed there. The spine routes, but reaches its far taps 0.6 ns later
than express lines. W, at the router's limit, is the layout that was routed
(route-19).

The register groups (``flow/register_clusters.tcl``) give each group of a
gate's registers, by unit and by the first placement, a temporary buffer and
a net of weight 4 through the timing-driven placement, and take them out
again after it. At placement they cost 0.10 ns of setup (0.58 to 0.48 ns) and
about 7% more global-route overflow (41,883 to 44,689 tracks), and they gave
these taps (150 sinks within 400 um):

.. list-table::
   :header-rows: 1

   * - branch
     - sinks
     - taps, release 1.0's placement
     - taps, with groups
   * - ``g_path[0]`` to ``g_path[7]``
     - 1,399 to 1,407 each
     - 25 to 41, 276 in all
     - 21 to 30, 207 in all
   * - demapper
     - 128
     - 3
     - 6
   * - depacketizer
     - 651
     - 39
     - 31
   * - mapper
     - 1,041
     - 45
     - 25
   * - packetizer
     - 1,520
     - 33
     - 24
   * - status
     - 2,041
     - 24
     - 23
   * - ungated
     - 1,302
     - 95
     - 69

Weights of 5 to 16 gave no fewer taps and up to a quarter more overflow. The
registers that stay apart are mostly the depacketizer's and mapper's in the
jitter buffer around its SRAMs, and the small units on the ungated branch.

Not run on these attempts: routing, sign-off and the clock report on
extracted wires, except for W (route-19).

Correction, from cts-04: the clock wire figures named above were set by
``set_wire_rc -clock``, which the placement estimate leaves aside, so the tree
steps of this record estimated clock wires with the platform's figures.
