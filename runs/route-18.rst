route-18: route-17 with release 1.0's reset trees (global route failed)
=========================================================================

route-18 asks whether the reset trees alone made route-15 to route-17
overflow. It is route-17 with the reset trees left as repair built them at
placement (``reset_tree_least`` set above any tree's size for this run, not
committed), so its reset trees are those of route-14. At the tree step it had
1,480 repeaters and lead inverters, 1,242 balance cells and +0.30 ns of setup
on placement estimates at ss.

Its first global route already failed, where route-14 passed:

.. code-block:: text

   11% of the die over what detailed routing can fill, up to 148% near (1214.4, 524.4) um,
   343 gcell edges short of free tracks
   2,270 nets must cross the edge of the area from x 834.9 to 1,883.7 um, 1,618 tracks across it

So the reset trees are not the only cause. route-18 differs from route-14 in
the taps that turn into buffers for their polarity, the word-gate branch
being balanced, and regions of twelve taps, and none of these should add
much wire across the centre region. The planned distribution sits at the
edge of what this area can carry, and small changes move global routing to
either side of it.

Not run: detailed routing and everything after it.
