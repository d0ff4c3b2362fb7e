place-e: 80 um between the SRAMs
================================

place-d with inner channels of 80 um, to see whether a narrower core (height
over width 1.13) still routes. It does not: 3,854 gcell edges were short of
tracks, and the router's estimate called the die unlikely to close. The worst
cut carried 1,032 nets over 860 tracks.

.. code-block:: text

   cut at y 1603.0 um: 282 um of channel, 860 vertical tracks after straps, 1032 nets cross
   10% of the die asks for more than detailed routing can fill, up to 201% near (1490.4, 1766.4) um

Decision: the inner channels stay at 100 um.

.. list-table::
   :header-rows: 1

   * - figure
     - place-d (100 um)
     - place-e (80 um)
   * - height / width
     - 1.08
     - 1.13
   * - gcell edges short of tracks
     - 2
     - 3,854
   * - WNS (ns)
     - +0.959
     - -0.444
