place-b: line pins on the centre band, logic out of the channels
=================================================================

After place-a, the 262 otn pins moved onto the west edge of the centre band
(one track apart, since at two tracks the band had 257 places), the centre band
took half of the spare height, and soft blockages covered the whole length of
every channel, so that global placement leaves the channels to the buses that
cross the rows. A partial blockage (30% density) was tried first: it put 2,496
taps under a blockage and check_placement failed, so the blockages are soft.

The crossings moved but did not shrink, and the congestion stayed in the inner
channels, now those of row 2:

.. code-block:: text

   cut at y 837.0 um: 242 um of channel, 735 vertical tracks after straps, 653 nets cross
   cut at y 1637.5 um: 242 um of channel, 735 vertical tracks after straps, 1099 nets cross
   17% of the die asks for more than detailed routing can fill, up to 250% near (814.2, 1421.4) um

met2 and met4, the vertical layers, carried most of the overflow (33,814 and
13,229 of 82,508). Logic kept out of the channels lengthened the paths that
cross them (worst -2.6 ns, u_gmp_mapper.row_index to
u_gmp_mapper.g_path[6].position). Fix: more tracks across the rows, by wider
inner channels (place-c).

.. list-table::
   :header-rows: 1

   * - figure
     - place-a
     - place-b
   * - gcell edges short of tracks
     - 14,674
     - 16,488
   * - nets across the worst cut, tracks
     - 1,039, 735
     - 1,099, 735
