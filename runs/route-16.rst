route-16: reset trees rebuilt from their centre (global route failed)
=======================================================================

route-16 kept the express clock distribution of route-15 and gave up the
planned reset distributions. The 23 large reset trees were still taken apart
and each source moved to the centre of its reset pins, and repair built the
trees again from there. At the tree step, on placement estimates at ss, the
asynchronous group kept +0.25 ns and core_clk +0.49 ns.

Global routing passed its first round (the double rule dropped on 327 nets,
all clock nets of the local trees) with setup at -2.60 ns before repair. The
repair on global routes then inserted 709 buffers and 4,758 hold buffers, and
the incremental route after it stopped with the die too crowded:

.. code-block:: text

   10% of the die over what detailed routing can fill, up to 153% near (1214.4, 524.4) um,
   570 gcell edges short of free tracks
   2,248 nets must cross the edge of the area from x 834.9 to 1,883.7 um, 1,620 tracks across it

route-14, with the reset trees as repair had left them at placement, passed
the same point with 15 gcell edges short. Besides the reset trees, route-16
differs from route-14 in three points of the clock structure, and one of
them sends more lines through the centre region: repeaters followed the L
whose legs cross fewer macros, so many lines ran down the centre region
before turning along a band. route-17 goes back to the L that runs along the
band first, and groups the taps of a gate into regions of about twelve in
place of eight, so that fewer lines leave the centre.

Not run: detailed routing and everything after it.
