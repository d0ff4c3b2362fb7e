route-15: planned reset distributions (global route failed)
=============================================================

route-14 missed setup by 2.84 ns on the test-mode reset paths, because
repair at placement had built each large reset tree as chains of buffers from
the test-mode reset muxes at the centre. route-15 took the 23 trees of 200
reset pins or more apart (the first cell ahead of the pins that is not a
buffer is the tree's source; 1,345 buffers in all, up to 199 in one tree) and
gave each a planned distribution of the clock's kind: lead, repeaters and taps
at the clusters of its reset pins, first from the source where it stood and
then with the source moved to the centre of its pins. The clock distribution was the express structure of cts-02 with
the word-gate branch balanced too.

At the tree step the reset paths gained what route-14 lost, on placement
estimates at ss:

.. list-table::
   :header-rows: 1

   * - figure (tree step, ss)
     - route-14
     - sources in place
     - sources moved, small taps
     - sources moved, large taps
   * - reset distribution cells
     - none
     - 1,163
     - 1,139
     - 479
   * - asynchronous slack
     - +0.76 ns
     - +0.77 ns
     - +1.23 ns
     - +1.83 ns
   * - core_clk slack
     - +0.26 ns
     - +0.41 ns
     - +0.81 ns
     - +0.37 ns

The small taps were the clock's clusters (150 pins within 400 um); the large
ones held up to 600 pins within 900 um, each tap's pins then buffered by
repair. All three stopped in global routing, which found more nets crossing the
centre region and the bank 1 column (x 835 to 1,884 um) than it has tracks:

.. code-block:: text

   sources in place:         2,318 nets must cross the edge of the area, 1,613 tracks across it
   sources moved, small taps: 2,336 nets must cross the edge of the area, 1,615 tracks across it
   sources moved, large taps: 2,273 nets must cross the edge of the area, 1,619 tracks across it

route-14 passed that point with the same clock distribution, so the lines of
the reset trees are what the centre region cannot carry. The reset trees are
therefore rebuilt by repair from the centre of their pins instead (route-16).

Not run: detailed routing and everything after it.
