place-12 to place-16: three SRAM arrangements at 55%
=====================================================

The outline limit is now 5.2 mm2 of die, which needs the 55% starting
utilization of the specification. Every outline up to route-07 kept one
arrangement (four rows by lane, with the columns jitter bank 0, bank 1 and
assembly buffer east of a line column) and changed only its sizes. These runs
compare three arrangements, each at 55% (984,731 um2 of cells after the scan
swap) and a width over height in the asked range. Each ran through placement,
the clock tree and global routing after the tree, the point at which route-03
to route-07 had stopped, with the scripts of this commit at 4 threads. The
arrangements are settings (``arrangement`` in ``flow/settings.tcl``), so
``ODUSAR_ARRANGEMENT`` and ``ODUSAR_ASPECT`` chose them for the study.

Data flow
---------

Each SRAM has a line-side port and a fabric-side port. The depacketizer
writes the jitter buffer from the east, one lane per fabric word, and the
mapper reads whole words of one bank from the west. The demapper writes the
assembly buffer with whole words from the west, and the packetizer reads it
towards the east pins. A macro blocks met1 to met4, so every wire between the
west and the east passes in a band between the rows, and every wire between
rows passes in a channel.

``grid4``
  The arrangement of route-07: rows by lane, columns west to east of jitter
  bank 0, bank 1 and the assembly buffer, a line column on the west. The bank 1
  reads cross the bank 0 column, the bank 0 writes cross the assembly and bank 1
  columns, and the assembly writes cross both jitter columns.

``split_banks``
  Rows by lane as before, but the two jitter banks stand apart: a 150 um line
  strip at the west edge, the bank 0 column, a centre region with all the width
  that is left, the bank 1 column and the assembly column. The mapper sits in
  the centre region, where both banks' read ports face it, so no read bus
  crosses the other bank, and the assembly reads still reach the east pins
  without crossing the jitter buffer. The cost is that the otn side's words
  cross the bank 0 column to reach the centre.

``rows3``
  Three rows of four macros, the outer rows near the north and south edges (a
  band of 55 um each), so that the logic gets two inner bands of about 290 um
  instead of five bands of 45 to 100 um. Bank 1 faces the upper inner band,
  bank 0 the lower one, with the assembly macros at the east ends. Four macros
  fill a row of 2,529 um, so at 1.35:1 the outer rows keep only 30 um between
  macros.

Cuts
----

``flow/place.tcl`` counts the nets with pins on both sides of a cut through
the middle of each SRAM row (north-south) and each SRAM column (east-west),
after placement:

.. list-table::
   :header-rows: 1

   * - run
     - arrangement, width/height
     - row cuts: nets / vertical tracks
     - column cuts: nets / horizontal tracks
   * - place-12
     - grid4, 1.30
     - 1,050, 1,108, 1,195, 947 / 2,207
     - 849, 807, 710 / 1,372 to 1,708
   * - place-13
     - split_banks, 1.30
     - 927, 1,193, 1,199, 1,168 / 2,206
     - 820, 877, 549 / 1,372 to 1,708
   * - place-14
     - rows3, 1.35
     - 859, 1,021, 956 / 262, 896, 262
     - 1,136, 1,296, 737, 917 / 3,054 to 3,306
   * - place-15
     - grid4, 1.25
     - 1,101, 1,133, 1,190, 1,188 / 2,051
     - 838, 780, 749 / 1,552 to 1,888
   * - place-16
     - split_banks, 1.25
     - 934, 1,246, 1,100, 1,110 / 2,053
     - 687, 818, 645 / 1,552 to 1,888

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - die
     - global route after the clock tree
     - core_clk at the tree (ss, estimate)
   * - place-12
     - 2,590.26 x 1,999.20 um, 5.178 mm2
     - stopped, 762 gcell edges short, worst 179% at (1,118, 1,035) um
     - branches 2.93 to 5.81 ns before balancing
   * - place-13
     - 2,590.26 x 1,999.20 um, 5.178 mm2
     - stopped, 6,478 short, worst 226% at (800, 1,518) um
     - 3.57 to 5.74 ns
   * - place-14
     - 2,639.48 x 1,963.84 um, 5.184 mm2
     - stopped, 62,759 short, 35% of the die over 100%
     - 3.26 to 5.43 ns
   * - place-15
     - 2,540.58 x 2,040.00 um, 5.183 mm2
     - passed with 349 short, then stopped after repair
     - 2.88 to 5.77 ns
   * - place-16
     - 2,540.58 x 2,040.00 um, 5.183 mm2
     - passed with 13 short; routed with no marker; setup -1.32 ns
     - 3.69 to 5.44 ns

place-13 and place-14 ran before the placement was made routability-driven;
place-12, place-15 and place-16 ran with it.

``rows3`` is the worst by far. Its inner bands carry 1,296 nets over 3,054
tracks, which is easy, but the 30 um gaps of the outer rows leave 262
vertical tracks for the macros' own side pins and the line pins on the west
edge, and the hot spots are the gaps and the macro corners (1,435, 1,477 um).
``grid4`` overflows in every band along the macro edges, as in route-03 to
route-07. ``split_banks`` carries the fewest nets across its columns (687 and
645 at 1.25:1 against 838 and 749 for ``grid4``), and at 1.25:1 it was the
only arrangement that routed at 55%. It is the one carried on (route-08 and
later). Its worst setup path in place-16 crossed 1.3 mm from a packetizer
path's word index to the assembly write data.

.. image:: place-16.png

The pictures of place-14 and place-15 are ``place-14.png`` and
``place-15.png``. Not run: rotated macros, whose met4 supply pins would need
a grid of their own, and an arrangement with the otn pins on the north or
south edge.
