place-a: the planned four SRAM rows
===================================

The first candidate floorplan has four rows of three SRAMs, 60 um channels,
orientation R0, MX, R0, MX, soft blockages only at the channel mouths, and the
line pins on the west edge from the middle of row 1 to the middle of row 2.
The netlist was a full synthesis of the RTL of that hour (66,295 cells, 21,345
registers), run through floorplan, scan swap, grid and placement.

The outline came out at 2,087 x 2,440 um of core (5.19 mm2 of die) at 54.9%,
so height over width is 1.17. Global routing then found 16% of the die over
what detailed routing can fill, and 14,674 gcell edges short of tracks. The
crowded gcells lay in the channels and on the west edge beside rows 1 and 2:

.. code-block:: text

   cut at y 899.1 um: 242 um of channel, 735 vertical tracks after straps, 1039 nets cross
   cut at y 1561.5 um: 242 um of channel, 735 vertical tracks after straps, 920 nets cross
   1823 violations (55.3, 717.5) - (84.3, 773.0)    west edge channel, row 1
   2474 violations (772.7, 1048.7) - (827.8, 1104.2) inner channel mouth, row 1

Of the 1,039 nets across row 1, 121 were otn_rx_data pins that stood beside
the row and had to reach the centre band through the 60 um west channel. The
worst RTL path was u_depacketizer.b_distance to
u_jitter_buffer.g_bank[0].g_lane[0].macro_write_addr at -0.69 ns; the paths
from and to the scan ports, then budgeted at 10 ns of the 10 ns period in
functional mode, were worse (-1.49 ns) and have since been bounded by the
constraints instead.

Fix: the line pins go on the centre band's west edge only, and the centre
band gets half of the spare height (place-b).

.. list-table::
   :header-rows: 1

   * - figure
     - place-a
   * - WNS / TNS (ns)
     - -1.491 / -33.6
   * - gcell edges short of tracks
     - 14,674
   * - nets across the row 1 cut, tracks
     - 1,039, 735
