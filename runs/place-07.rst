place-07: the outline at 1.2:1
==============================

The arrangement of place-05 with a core of 2,476.64 x 2,064.48 um, a line
column of 309.1 um and 398 um of band height, shared 14, 20, 32, 20 and 14%
from south to north. This is the committed floorplan, and ``make place``
gives the same figures at 4 and at 8 threads.

.. image:: place-07.png
   :width: 480

The picture colours the registers of each unit (the combinational cells and
buffers carry no unit in their names) over the SRAMs and names the port
groups at their edges. The mapper, line_tx and the justification filter fill
the line column; the demapper and line_rx spread from its lower half into the
bands and the channels; the packetizer holds the east edge beside the
fabric pins.

.. code-block:: text

   met1   305732   193532   63.30%   9 / 0 / 15762
   6% of the die asks for more than detailed routing can fill, up to 131% near (1807.8, 455.4) um
   ... 0 gcell edges short of free tracks
   The design will route. A first detailed routing leaves 3219 violations among 95053 nets
   utilization: 67.6% of 1.823 mm2 left by macros and halos (target 55%, placed limit 68%)
   floorplan check: passed

The worst core_clk path runs from ``u_depacketizer.port_whole`` to
``u_depacketizer.g_path[5].last_fill[1]`` through 28 cells and meets with
0.88 ns to spare. otn_rx_clk and otn_tx_clk meet by more than 5 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - place-04 (1.09:1)
     - place-06 (1.25:1)
     - place-07 (1.2:1)
   * - WNS / TNS (ns)
     - +0.392 / 0
     - +0.284 / 0
     - +0.880 / 0
   * - hold (ns)
     - +0.213
     - +0.146
     - +0.383
   * - overflow (tracks), short gcell edges
     - 36,107, 0
     - 50,966, 26
     - 28,861, 0
   * - wire length at global route
     - 8.14 m
     - 8.10 m
     - 7.64 m
   * - placed utilization
     - 68.2%
     - 68.6%
     - 67.6%

The outline misses the 1.3:1 of the requirement. Not checked here: the clock
tree, detailed routing and the SRAM paths at a slow view of the macros.
