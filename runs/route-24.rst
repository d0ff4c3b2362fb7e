route-24: the committed tree step, two trims in the ECO step
============================================================

route-24 routes attempt H9 of cts-04, which is the tree step of commit
c0cfd7a: route-23 with 600 um stages, no wire weight in the regional
branches' branch points, and the word-gate branches in regions of six taps.
It was built from release 1.0's placement with the route step at 8 threads;
global routing gave the same figures as route-25's (9,097 tracks over 115%
and 475 gcell edges short at first, the tightest area at (1,214, 524) um, up
to 147% of what detailed routing can fill), and detailed routing closed
every marker after 52 passes. Setup after the route step was +0.028 ns,
hold +0.064 ns.

.. image:: route-24-clock.png
   :width: 480

Two ECO steps ran on that routed database:

.. list-table::
   :header-rows: 1

   * - ECO step
     - trim
     - setup after
     - ss insertion
     - ss skew
   * - 8 threads, need scaled, replacement nearest to it
     - 11 branches, then 0
     - +0.111 ns
     - 4.008 ns
     - 0.579 ns
   * - 6 threads, the trim of c0cfd7a: the largest replacement that does not
       pass the need, within 0.02 ns of the target, ``clkdlybuf4s18_2`` among
       the cells
     - 47 branches, then 2
     - +0.108 ns
     - 3.940 ns
     - 0.513 ns

For the second, on the ECO's own extraction, both trims' target (the latest
branch without a balance cell, a packetizer gate tap) lay at 3.91 ns, and
the clock report passed at every corner:

.. code-block:: text

   ss  core_clk 3.427 to 3.940 ns, skew 0.513   PASS
   tt  core_clk 1.921 to 2.237 ns, skew 0.316   PASS, worst clock pin 130.4 ps
   ff  core_clk 1.294 to 1.528 ns, skew 0.234   PASS
   regional gates within 0.019 ns at ss

The second ECO step wrote, byte for byte, the DEF that ``make`` wrote at
commit c0cfd7a with the flow's 8 threads; that layout is route-25, and its
record has the sign-off. The first ECO step's layout was not signed off.
