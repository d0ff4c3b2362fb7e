cts-04: branch points, word gates and estimates that hold once routed
=====================================================================

route-21 (release 1.1) missed core_clk insertion by 0.31 ns at ss. Its latest
sinks showed three causes, none of them in the stage budget:

* A region's taps were fanned out from the region's centre, so taps between
  the gate and the centre were reached out and back. The packetizer gate's
  latest tap, 1.82 mm from the gate, was reached over 2.6 mm, and a tap of
  ``g_path[3]`` 0.73 mm from its gate over about 3 mm.
* The tx FIFO's word gates stood beside their enable logic at the north-west
  corner, about 0.5 mm north of their registers, and their clock went down to
  the registers and back. Each word-gate branch also passed a ``clkbuf_16``
  tap (the local root's polarity) and a ``clkbuf_8`` or ``clkbuf_16`` tap
  below the gate.
* A balanced branch was the latest sink: its delay cell ran slower once
  routed than the tree step had measured it.

And one cause of error: the tree step had set the slow rules' clock wire
figures with ``set_wire_rc -clock -resistance -capacitance``, and its
estimates left them aside. On a tree step of this study, one 494 um arm net
read 0.0962 pF of wire with the platform's figures, with that command, and
with the same figures for signal nets alike; it read 0.2228 pF once the layer
figures of met3 were set by ``set_layer_rc``. So the tree steps of route-19
to route-21 estimated clock wires with the platform's figures, and the
records of cts-03 and route-19 that say otherwise are wrong on that point.
``flow/cts_planned.tcl`` now sets met3 and met4 by ``set_layer_rc`` to
0.232 Ω/um and 0.274 fF/um.

Every attempt below starts from release 1.0's placement and is a tree step
only. The figure is the mean arrival at the sinks of the latest tap at ss, no
derate, on placement estimates with the slow rules' figures set by layer
(``set_layer_rc``), measured again on every tree step of the list so that
all are comparable (a probe script, not kept). Runs of 25 December, each at
8 threads unless noted.

.. list-table:: Tree step, ss, slow-rule estimates
   :header-rows: 1
   :widths: 8 52 12 28

   * - attempt
     - change, each on the one before unless noted
     - latest tap (ns)
     - latest branch
   * - route-21
     - the released tree step
     - 4.110
     - word gate 13 (packetizer gate 4.099)
   * - H1
     - each region's branch point at the point, of its centre, its taps and a
       6 by 6 grid over their extent, whose latest tap is reached soonest
       from the gate, by the edge paths' lengths (a quarter of the mean wire
       to the taps added)
     - 4.124
     - word gate 13
   * - H2
     - the word gates moved one by one to such a point for their registers;
       the ungated branch's lead on the root's net, without its ``clkbuf_16``
     - 4.370
     - word gate 15: legalisation scattered the gates and leads over 150 um
   * - H3
     - the word gates legalised before the build; one more repeater in place
       of a buffer at the taps that drive the word gates
     - 4.130
     - word gate 15
   * - H4
     - a ``clkbuf_16`` in place of a ``clkbuf_8`` where a ``clkinv_8`` tap
       must be a buffer
     - 4.009
     - word gate 15 (status gate 3.807)
   * - H5
     - one trunk inverter and the root in place of three and the root
     - 3.859
     - word gate 15; routed, the root's input slew was 0.62 ns and the
       gates' clock pins 165 ps at tt (route-22), so it was taken back in H8
   * - H6
     - a tap over leaves counts 300 um more in the branch point's cost
     - 3.803
     - word gate 5
   * - H7
     - one more repeater in place of a buffer at every tap without leaves
       below a gate (the ungated branch keeps its buffers, since it runs at
       idle)
     - 3.719
     - word gate 13 (status gate 3.662); routed as route-22
   * - H8
     - three trunk inverters again; the word gates in an array of two
       columns at the mean of their points, then fixed; the balance never
       more than 0.02 ns past its target; the slow rules' figures set by
       layer in the flow
     - 3.871
     - word gate 0 (status gate 3.809); routed as route-23
   * - S6
     - 600 um stages in place of 500 um; word-gate branches in regions of
       six taps
     - 3.781
     - packetizer gate (word gates 3.594)
   * - A6
     - no wire weight in the branch point's cost
     - 3.740
     - packetizer gate (word gates 3.737)
   * - H9
     - A6 with the quarter weight kept for the word-gate branches; the
       committed tree step (c0cfd7a)
     - 3.740
     - packetizer gate (word gates 3.647); routed as route-24 and route-25

Tried on the way and not kept (each against the attempt named):

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - change
     - latest tap (ns)
     - against
   * - word-gate branches in regions of six taps, 500 um stages (on H8)
     - 3.811
     - H8, 3.871
   * - word-gate regions of four (on H8)
     - 3.835
     - H8
   * - word-gate branches as shortest-path trees (on H8)
     - 3.961
     - H8
   * - 700 um stages (on S6)
     - 3.804
     - S6, 3.781
   * - regions of eight taps (on S6's word-gate setting, 500 um)
     - 3.996
     - W6 above, 3.811
   * - regions of sixteen taps (same)
     - 3.899
     - 3.811
   * - a tap over leaves counting 500 um (on S6)
     - 3.799
     - S6
   * - a 10 by 10 grid for the branch points (on S6)
     - 3.806
     - S6
   * - a tenth of the mean wire in the cost (on S6)
     - 3.785
     - S6
   * - branch points with more than three edges split by keeping the two
       latest edges and grouping the rest (on S6)
     - 4.92
     - S6: the ungated branch's 139 taps ended six levels deep
   * - the same split as a merge of the three edges with most time to spare,
       each merge counting 450 um (on S6)
     - 3.791
     - S6

Routed, the latest branch without a balance cell came within 0.1 ns of the
tree step's figure on route-23 (3.871 ns planned, 3.965 ns routed) and within
0.17 ns on route-24 (3.740, 3.913). Before the estimate was set by layer, the
gap was 0.5 ns (route-21's tree step read 3.73 ns for a tap that routed at
4.23 ns).

The branch points still cost a repeater for every level of three edges at
the same point, and the far taps of a region are not always on the shallow
side; the split by direction was kept, because the two splits that rank
edges by their time did no better. The word-gate branches stay about 0.4 ns
longer than a regional branch of the same reach, since they pass a tap and
a gate at the end of a long line. These are the next candidates, with
register groups at placement (cts-03), which global routing did not take.
