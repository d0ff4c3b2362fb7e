route-08: routing split_banks at 55% with the planned word-gate branch
======================================================================

route-08 takes the arrangement that place-16 routed (``split_banks`` at 55%
and 1.25:1, die 2,540.58 x 2,040.00 um) and adds the clock changes of this
commit: the tx FIFO's word gates on a branch of their own built as placed taps
and quadrant drivers, trees built to 0.17 ns of slew at ss, and the clock
nets' rule on every planned net. All runs took 8 threads.

Three ways of repairing setup were tried on the same clock tree:

.. list-table::
   :header-rows: 1

   * - variant
     - repair
     - result
   * - route-08
     - setup repair at global route, as in route-07
     - global route overflowed after the repair, 2,712 gcell edges short
   * - x2
     - no setup repair at global route, only slew and hold (0.08 ns)
     - routed with no marker, setup -1.051 ns, hold +0.065 ns at ss and ff
   * - x3
     - setup repair at global route with congestion allowed
     - 352 router markers left after detailed routing

The repair at global route adds buffers along the long read buses in the
centre band, which is where the arrangement has the least room, and the
repaired layout no longer fits. Without it the layout routes, and the setup
misses are few and have one cause. The three worst paths at ss after routing
were SRAM reads that launch on the falling half of the cycle and run through
chains of ``buf_2`` cells with 0.3 to 0.6 ns of output slew:

.. code-block:: text

   worst slack max -1.051
   worst slack min 0.065

So the setup repair moved to a scripted ECO on the routed database
(``flow/eco.tcl``, the layout step ``eco`` between ``route`` and ``final``).
Each round extracts at the slow corner's rules, upsizes every buffer and
inverter with an output slew over 0.3 ns on a failing path to its 16x
version, lets only those cells move, and routes their nets again. On the x2
database it took two rounds:

.. code-block:: text

   eco round 1: worst setup -1.068 ns, 14 cells to upsize
   eco round 2: worst setup 0.115 ns, 0 cells to upsize
   router markers: 0

.. list-table::
   :header-rows: 1

   * - figure (flow's extraction, ss and ff)
     - x2 routed
     - after the ECO
   * - setup
     - -1.051 ns
     - +0.114 ns
   * - hold
     - +0.065 ns
     - +0.072 ns
   * - router markers
     - 0
     - 0

The route step now keeps only slew and hold repair at global route, and the
ECO step is part of every ``make gds``. The layout of x2 with the ECO is
route-09.

The marker count that ends the route and ECO steps now uses OpenROAD's
``drt::check_drc``. It found 0 markers on the ECO database, and 11 (metal
spacing on li1) after one ``nand2_1`` was moved by three sites on a copy of
it, so the count is seen to fail.

Not checked here: the route-08 and x3 layouts were not signed off, and no
picture of them was kept.
