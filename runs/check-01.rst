check-01: the floorplan check on a wrong setting
================================================

The floorplan check was run on the placement of place-03 from a copy of the
flow whose settings give the rows the wrong orientations (MX, R0, MX, R0). It
exited 1 with 13 failures, twelve of them the macros' orientation:

.. code-block:: text

   FAIL: utilization 69.5% outside 54% to 68%
   FAIL: u_jitter_buffer.g_bank\[0\].g_lane\[0\].u_sram.u_macro is R0, row 0 wants MX
   ...
   FAIL: u_packetizer.u_buffer.g_lane\[3\].u_sram.u_macro is MX, row 3 wants R0
   floorplan check: 13 failures

With the committed settings the same placement fails only on utilization.
The check also caught the broken scan chains of place-d and place-01 and the
fab_rx_data[101] pin of place-02 before its tolerance was set.
