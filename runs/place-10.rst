place-10 and place-11: 1.3:1 again, with the lighter repair
===========================================================

place-05 and place-08 had failed at 1.3:1 with 404 and up to 2,572 short
gcell edges, but they carried the 10,300 repair buffers that place-09 removed.
place-10 repeats the 1.3:1 outline (die 2,597.6 x 2,004.6 um) with place-09's
constraints and views. place-11 widens the inner SRAM channels from 100 to
110 um, because place-10's two tightest spots lay at the mouth of the first
channel: in the centre band and at the top of the lane 3 row, beside the
east edge of the bank 0 macros.

.. code-block:: text

   place-10: The design will route. A first detailed routing leaves 6966 violations
             among 79888 nets ... 11 gcell edges lack tracks
             12 gcell edges short of free tracks
   place-11: The design will route, but it is crowded: one in ten such dies stayed
             open. A first detailed routing leaves 25390 violations ... 8 gcell edges lack tracks

.. list-table::
   :header-rows: 1

   * - figure
     - place-09 (1.2:1)
     - place-10 (1.3:1)
     - place-11 (1.3:1, 110 um channels)
   * - core_clk WNS (ns)
     - +1.463
     - +1.173
     - +0.812
   * - hold (ns)
     - +0.391
     - +0.359
     - +0.481
   * - gcell edges short of free tracks
     - 0
     - 12
     - 8
   * - first detailed routing violations, predicted
     - 3,932
     - 6,966
     - 25,390
   * - placed utilization
     - 59.7%
     - 59.8%
     - 60.0%

Wider channels take height from the bands, which are the real bottleneck at
1.3:1, so place-11 is worse. place-10 comes close but still overflows, so the
committed outline stays at place-09's 1.2:1 for the first routing. The
outline is fixed at RTL freeze; the 1.3:1 target stays open until then, with
place-10 as the starting point (its hot spots lie at x of about 1,100 to
1,160 um, beside the east edge of the bank 0 macros, where their port 1
address pins sit).
