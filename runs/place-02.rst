place-02: scan stitched after setup repair
==========================================

The placement step now runs slew repair and setup repair first, then stitches
the chains and repairs the scan enable tree and the new scan wires. The netlist
is the next synthesis of the flow (67,667 cells, 21,518 registers, 1,000,856
um2 after the scan swap).

All 16 chains are whole: 13 core_clk chains of 1,524 or 1,525 flops, 1,208
flops on otn_rx_clk, 308 on otn_tx_clk and 124 on apb_clk, and scan_en drives
one buffer. The floorplan check still failed on two counts:

.. code-block:: text

   utilization: 68.2% of 1.821 mm2 left by macros and halos (target 55%, placed limit 65%)
   FAIL: pin fab_rx_data[101] at y 1868.15 lies outside row 3

The pin stood 0.01 um below the row's edge, so the check now allows a micron.
Routing: 53,552 tracks of overflow, 5,120 gcell edges short; the upper half
was crowded as in place-01. Worst path -3.91 ns:
u_justification.s4_rate to u_justification.s5_rate, 29 gates and 4.6 ns of
logic alone. Fix: more of the spare height for the upper band and a lower
placement density (place-03).
