place-03: the wider upper band
==============================

The spare height is now shared 8, 12, 48, 20 and 12% from south to north, and
global placement aims at a density of 0.58 instead of 0.62. Same netlist as
place-02.

.. image:: place-03.png
   :width: 400

The picture shows the placement density after place-03, over the SRAMs (red
blocks) and the soft blockages of the channels (blue columns).

.. code-block:: text

   cut at y 775.0 um: 322 um of channel, 982 vertical tracks after straps, 671 nets cross
   cut at y 1520.2 um: 322 um of channel, 982 vertical tracks after straps, 846 nets cross
   14% of the die asks for more than detailed routing can fill, up to 197% near (1504.2, 69.0) um
   Total  1335199  897041  67.18%  20 / 8 / 57197

Only two path groups still miss at ss:

.. code-block:: text

   -1991 ps u_packetizer.g_path[4].write_half_q -> u_packetizer.write_data_q   14 gates, 1,726 um apart
    -352 ps u_apb_regs.read_addr -> u_status.read_first                        11 gates

otn_rx_clk, otn_tx_clk and apb_clk meet with 4.15, 4.48 and 4.50 ns to spare,
and hold at ss is +0.405 ns. The floorplan check fails only on utilization
(69.5% placed, against a limit of 68%), because the repairs added 4,638
buffers for the long wires across the rows.

Not done: the remaining 927 short gcell edges (centre band 34%, band between
rows 2 and 3 31%, band between rows 0 and 1 16%) and the two failing paths.
The packetizer path is long in the RTL (14 gates from path 4's write_half_q to
the shared write data register, 1.7 mm away), and so is the
justification stage of place-02 (29 gates), which met in place-03.

.. list-table::
   :header-rows: 1

   * - figure
     - place-02
     - place-03
   * - WNS / TNS (ns)
     - -3.905 / -63.2
     - -1.991 / -2.4
   * - hold (ns)
     - +0.142
     - +0.405
   * - overflow (tracks), short gcell edges
     - 53,552, 5,120
     - 57,197, 927
   * - placed utilization
     - 68.2%
     - 69.5%
