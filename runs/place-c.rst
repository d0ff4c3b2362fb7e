place-c: 100 um between the SRAMs
=================================

The two inner channels of each row widened from 60 to 100 um; the edge
channels stay at 60 um. Each cut then has 322 um of channel and 982 vertical
tracks after the met4 straps. The core becomes 2,168 x 2,350 um, so height over
width falls to 1.08 at the same 54.9%.

.. code-block:: text

   cut at y 809.5 um: 322 um of channel, 982 vertical tracks after straps, 666 nets cross
   cut at y 1561.5 um: 322 um of channel, 982 vertical tracks after straps, 840 nets cross
   11% of the die asks for more than detailed routing can fill ... 828 gcell edges short of free tracks

Routing came within reach, but timing did not: the worst path,
u_gmp_mapper.slot_owner to u_jitter_buffer.g_bank[1].g_lane[2].macro_read_addr,
took 11.8 ns, of which 6.5 ns were the buffers that slew repair had put on its
4.6 mm of wire (974 um apart). Placement then had no setup repair. Fix: setup
repair after the slew repair (place-d).

.. list-table::
   :header-rows: 1

   * - figure
     - place-b
     - place-c
   * - gcell edges short of tracks
     - 16,488
     - 828
   * - WNS (ns)
     - -2.605
     - -2.407
