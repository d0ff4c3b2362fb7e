place-04: no channel blockages, setup repair on legal places
=============================================================

The band overflow of place-03 came from the soft blockages over the channels.
Global placement counts a soft blockage as blocked, so the 16 blockages took
about 475,000 um2, a quarter of the area that macros and halos leave, away
from it. It started at 76% instead of 56%, raised its density to 0.93 for the
timing repairs and to 0.99 for routability, and packed the bands that full:

.. code-block:: text

   place-03  [INFO GPL-0019] Utilization:  76.297 %
             [INFO GPL-0079] New target density: 0.9900
   place-04  [INFO GPL-0019] Utilization:  55.972 %
             [INFO GPL-0079] New target density: 0.7398

Met1 alone carried 30,441 of the 57,197 tracks of overflow in place-03, the
mark of cells packed too close for their pins. Without the blockages the
channels take cells, and the cut budget still holds: the busiest cut carries
939 nets over 982 tracks, and the channels show no short gcell edge.

The -1.99 ns of place-03 was not in the netlist either. Setup repair had
reached -0.05 ns, and the legal placement that followed moved cells by up to
660 um, leaving a nand2_1 to drive 0.19 pF with a 3.06 ns slew. Setup repair
now runs after a first legal placement, and a second one places only what it
added (largest move 0.0 um, then 4.1 um after the scan enable tree).

.. list-table::
   :header-rows: 1

   * - figure
     - place-03
     - place-04
   * - WNS / TNS (ns)
     - -1.991 / -2.4
     - +0.392 / 0
   * - hold (ns)
     - +0.405
     - +0.213
   * - overflow (tracks), short gcell edges
     - 57,197, 927
     - 36,107, 0
   * - wire length at global route
     - 8.58 m
     - 8.14 m
   * - placed utilization
     - 69.5%
     - 68.2%

The router's estimate changed from "will not route" to "will route". The
floorplan check still fails on utilization, 0.2% over its ceiling. The
outline was left at 1.09:1 for this run.
