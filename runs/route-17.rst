route-17: fewer lines from the centre (global route failed)
=============================================================

route-17 is route-16 with two changes to the express distribution that cut
the lines leaving the centre region: repeaters follow the L that runs along
the band first (as route-14 did), and each gate's taps are grouped into
regions of about twelve in place of eight. The reset trees were rebuilt by
repair from the centre of their pins, as in route-16.

The tree step came out with 1,480 repeaters and lead inverters, 1,228
balance cells, and setup at +1.10 ns on placement estimates at ss, the best of
all the attempts. Global routing passed its first round with setup at
-1.06 ns before repair (release 1.0: -2.03 ns, route-16: -2.60 ns), and
dropped the double rule on 323 nets, all of them the tree builder's clock
nets. The repair on global routes then inserted 685 buffers and 4,296 hold
buffers, and the incremental route after it stopped as route-16 did:

.. code-block:: text

   10% of the die over what detailed routing can fill, up to 153% near (1214.4, 524.4) um,
   419 gcell edges short of free tracks
   2,263 nets must cross the edge of the area from x 834.9 to 1,883.7 um, 1,618 tracks across it

The crowded corner is the same as release 1.0's, the south-west corner of the
bank 1 column at the second band, but the area from the centre region to the assembly column's west edge
now has about 650 nets more to carry than it has tracks. The planned
distribution with rebuilt reset trees needs room there that this floorplan
does not have at 55% utilization, and no further attempt was made in this
release.

Not run: detailed routing and everything after it.
