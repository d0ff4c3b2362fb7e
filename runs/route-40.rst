route-40: the first layout of the repaired RTL
==============================================

Commit 5684142 (the RTL repairs of release 1.4, with a demapper change that
was later backed out), cloned afresh and built by ``make gds`` at 4 threads on
26 December. A build of the same flow on an earlier state of the repairs,
with the mapper, demapper, receive-line and APB repairs but not the
depacketizer's (probe a), was built beside it.

Synthesis gave 68,732 cells (21,657 flip-flops) against 67,832 (21,627) for
release 1.3.1. The floorplan follows the cell area, so the die came out at
2,542.88 x 2,040.00 um (5.187 mm2), 2.3 um wider than release 1.3.1's.

Route step
----------

The route step's first global route stopped with an error:

.. code-block:: text

   [WARNING GRT-9012] 11% of the die asks for more than detailed routing can fill, up to 144% near (565.8, 979.8) um.
     With 10280 tracks over 115% and 42 gcell edges short of free tracks ...
   [WARNING GRT-1285] 2342 nets must cross the edge of the area from (834.9, 0.0) to (1883.7, 2040.0) um,
     but at these settings the router counts 1611 tracks across it, so the route can't finish.
   [ERROR GRT-0116] Global routing finished with congestion.

The area is the column of jitter-buffer bank 0. The placement differed from
release 1.3.1's in the depacketizer: 108 of its 128 port registers and 108 of
its 128 stage A data registers stood east of x = 1,600 um, beside the fab_rx
pins, where release 1.3.1 and probe a kept them in the centre region. Counted
on the tree step's DEF, 1,183 nets crossed x = 1,884 um and 1,239 crossed
x = 835 um, against 1,055 and 1,129 in probe a. Probe a's route step had
ended with no short gcell edge before its repairs and 196 after them.

The same databases, routed again with the congestion allowed in that first
global route, ended 130 gcell edges short before the repairs and 123 after,
and detailed routing finished with no violation. ``flow/route.tcl`` now allows
the congestion there, and ``route_overflow`` still reads the short edges.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - build
     - short edges, before and after repair
     - detailed route
     - ECO step's last timing at ss
   * - release 1.3.1 (route-39)
     - 11, 27
     - 0 violations
     - +0.111 ns
   * - probe a (no depacketizer repairs)
     - 0, 196
     - 0 violations
     - +0.319 ns
   * - route-40, congestion allowed
     - 130, 123
     - 0 violations
     - -0.082 ns, latest branch 4.093 ns after the trim

Route-40 was not signed off. The demapper change in it was backed out, so
its netlist is not that of any later commit.
