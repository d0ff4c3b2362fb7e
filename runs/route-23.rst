route-23: three trunk inverters, word gates in an array, estimates by layer
===========================================================================

route-23 routes attempt H8 of cts-04: route-22's distribution with three
trunk inverters again, the word gates in an array of two columns at the mean
of their registers' points, the balance kept within 0.02 ns past its target,
and the slow rules' clock wire figures set by layer for the tree step's
estimates. Like route-22 it was built from release 1.0's placement, at 8
threads, from a working state of the scripts that no commit holds.

.. image:: route-23-clock.png
   :width: 480

Global routing began with 8,239 tracks over 115% and 482 gcell edges short,
and detailed routing closed every marker after 35 passes. Setup after the
route step was +0.035 ns and after the ECO step +0.124 ns. On the ECO's own
extraction:

.. code-block:: text

   ss  core_clk 3.551 to 4.078 ns, skew 0.527   FAIL: insertion over 4 ns
   tt  core_clk 2.004 to 2.297 ns, skew 0.293   PASS
   ff  core_clk 1.357 to 1.563 ns, skew 0.207   PASS

The latest branch without a balance cell (word gate 0) arrived at 3.965 ns,
0.094 ns after the tree step's 3.871 ns, so the estimates by layer held. The
latest sink, at 4.078 ns, sat behind a ``clkdlybuf4s25_2`` that took 0.714 ns
once routed. Two further ECO steps on the same routed database, at 6 threads,
tried a trim of the late branches' balance cells:

.. list-table::
   :header-rows: 1

   * - ECO step
     - branches edited
     - hold repair
     - ss insertion
     - ss skew
   * - the trim of ``flow/clock_trim.tcl`` on late branches only, each
       branch's cells replaced by those nearest its need, hold repair at a
       margin of 0.05 ns
     - 3, then 1
     - 989 buffers, with no endpoint missing hold
     - 4.060 ns
     - 0.507 ns
   * - the same with each need scaled by how much slower the cells in place
       ran than their kind on average, and hold repair that mends misses only
     - 11, then 0
     - none needed
     - 4.029 ns
     - 0.478 ns

The nearest replacement often kept the same cell, because the delay cells
differ by 0.07 to 0.4 ns. The committed trim (route-24) takes the largest
replacement that does not pass the need. Not signed off.
