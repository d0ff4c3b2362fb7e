place-01: the synthesis netlist of the flow
===========================================

The flow of place-d (100 um channels, setup repair, chains stitched before it)
on the netlist that synthesis wrote into the build (68,227 cells, 21,491
registers). The outline is 2,168 x 2,361 um of core, 5.21 mm2 of die, 54.9%.

Timing fell to -4.04 ns and global routing to 91,215 tracks of overflow, 9,162
gcell edges short. The crowded gcells now lay in the upper half: 28.5% in the
band between rows 2 and 3, 24.8% in the centre band, 20.5% in the inner
channels of row 2, and 1,288 nets crossed the row 2 cut against 982 tracks. The
transmit side (gmp_mapper, line_tx, justification, status) had settled there.
The worst paths are long in the RTL as well as on the die:

.. code-block:: text

   -4037 ps u_gmp_mapper.mfas -> u_gmp_mapper.tx_word_data             13 gates, 663 um apart, 2.8 mm of wire
   -2605 ps u_gmp_mapper.nominal_clamped -> u_gmp_mapper.g_path[5].hold  9 gates
   -1917 ps u_gmp_mapper.row_index -> u_gmp_mapper.g_path[6].announce    7 gates, 17 buffers

The floorplan check also found 13 of 16 scan chains broken, as in place-d.
Fix: chains stitched after setup repair (place-02).
