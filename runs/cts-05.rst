cts-05: the tree step on the placements with spare islands
==========================================================

On the placements of place-17 the tree step's latest tap came out 0.1 to
0.4 ns later than release 1.2's 3.937 ns, which signed off at 3.931 ns
against the 4.0 ns limit. The 116 core_clk islands add 232 sinks to the
ungated branch; that alone cost 0.028 ns on release 1.2's placement (probe N
of place-17). Each attempt below is a tree step only, on the placement named,
with the figures of cts-04 (the balance target at ss, slow-rule estimates)
and the mean arrival of the latest tap's sinks. A probe printed the latest
taps and traced their paths hop by hop; neither script was kept. Runs of
25 December at 4 threads.

Stages and trunk
----------------

At ss a ``clkinv_16`` stage is mostly the cell's own delay, about 0.25 ns,
and 600 um of met3 adds some 0.05 ns, so longer stages save cells.

.. list-table:: On L1's placement (place-17)
   :header-rows: 1
   :widths: 10 60 15 15

   * - attempt
     - change
     - gates (ns)
     - latest tap (ns)
   * - L1
     - 600 um stages
     - 1.185
     - 4.126
   * - S750
     - 750 um stages
     - 1.189
     - 4.016
   * - S900
     - 900 um stages
     - 1.162
     - 4.024
   * - T28
     - S750, an input's share of a stage 0.28 in place of 0.35
     - 1.176
     - 4.020
   * - M01, M05
     - L1, a weight of 0.01 or 0.05 on the mean wire of a region's branch
       point
     - 1.19
     - 4.156
   * - Q8, Q4
     - S750, the trunk's first inverter a ``clkinv_8`` or ``clkinv_4``
     - 1.205, 1.448
     - 4.147, 4.390
   * - U1
     - S750, one inverter and one ``clkbuf_16`` on the trunk in place of
       three inverters
     - 1.282
     - 4.115

The first trunk stage takes 0.44 ns from the pin (the port's ``buf_4``
driver into a ``clkinv_16``), and a lighter first inverter only made it
slower. 750 um stages are kept.

Word gates in a crowded line strip
----------------------------------

On route-28's placement (117 islands, 750 um stages) the latest taps were
the tx FIFO's word-gate branches at 4.036 ns. Ten of the sixteen leads stood
200 to 270 um from their gates: the line strip around the word gates' array
went from 65% to 93% full in the tree step, because each of the 16 branches
starts with a lead and four repeaters at the array, and legalisation found
room for the later ones only far away. With 128 islands one
lead went 700 um east, across bank 0, and the latest tap reached 4.93 ns.

.. list-table:: Word gates
   :header-rows: 1
   :widths: 10 60 15 15

   * - attempt
     - change
     - latest word-gate tap (ns)
     - latest tap (ns)
   * - V
     - route-28's placement and tree step
     - 4.036
     - 4.036
   * - W
     - V, cells moved out of a clearing 25 um around the array before the
       distribution is built (8 leads still far)
     - 3.95
     - 4.005
   * - W
     - the clearing 50 um (leads within 100 um)
     - under 3.93
     - 4.039
   * - Y2
     - 128 islands, no clearing
     - 4.930
     - 4.930
   * - Y
     - 128 islands, clearing 50 um, with an island inside it
     - 4.763
     - 4.763
   * - Z
     - Y, the array moved up or down within its rows to stand 15 um clear
       of the islands
     - 3.898
     - 4.101
   * - Z2
     - Z, regions of 12 taps for the word gates in place of 6
     - 4.081
     - 4.086

Z is kept: the array stands clear of the islands (here at 108, 1,357 um
against its registers' hub at 149, 1,370 um), and the cells in 50 um around
it move out before the distribution is built.

What is left
------------

On Z the latest tap is a single one of the packetizer gate's, 4.101 ns,
against 3.93 ns for the next. It stands in the east channel at 2,507, 239 um,
behind the assembly buffer's lane 0 macro, and its edge from the branch point
at 1,970, 310 um goes north round the macro through the band between rows 0
and 1, about 990 um of wire for a 610 um distance. Release 1.2's latest tap
was in the same place, 0.19 ns earlier: its gates arrived 0.06 ns earlier,
with the root 110 um further east, and its tap was an inverter, not a
``clkbuf_16``. No attempt here brought the latest tap to release 1.2's
figure, so the insertion margin of release 1.3 rests on the routed result
(route-30, whose tree step is Z's).
