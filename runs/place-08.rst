place-08: 1.3:1 with the middle of each band kept free
======================================================

A second attempt at 1.3:1. The congestion of place-05 was mostly met1 in the
bands, where the cells' own pins compete with the buses along the rows. Here
the middle half of the height of each of the five bands carries a soft
placement blockage, from the line column to the east edge, so that global
placement leaves those strips to the wires; the cells beside the macros' pin
edges stay. Global placement then starts at 66% instead of 56%. Because the
short edges moved a great deal between draws, the run was repeated with the
placer's seeds 2 and 3, and place-07 was checked the same way:

.. list-table::
   :header-rows: 1

   * - run, seed
     - WNS (ns)
     - overflow (tracks), short gcell edges
     - placed utilization
     - router's estimate
   * - place-08, 1
     - +0.255
     - 40,670, 25
     - 68.3%
     - will route
   * - place-08, 2
     - -0.000
     - 46,842, 2,572
     - 67.7%
     - will not route
   * - place-08, 3
     - +0.894
     - 36,743, 12
     - 68.1%
     - will route
   * - place-07 (1.2:1), 1 to 3
     - +0.447 to +0.880
     - 28,861 or less, 0
     - 67.6% (seed 1)
     - will route

.. code-block:: text

   seed 2: up to 203% near (496.8, 1421.4) um ... 2572 gcell edges short of free tracks
           The design will not route.

With the strips, half the band area goes to the line column and the
channels, and one draw in three still overflowed badly, at the west edge of
the bank 0 macro of row 2, where its port 0 pins face the line column. The
worst spots of the other draws lay in the band under row 3, at the address
corner of the bank 0 macro.
The utilization after repair stayed at or over the ceiling. 1.3:1 is left as a
miss; the floorplan stays at 1.2:1 without strips.
