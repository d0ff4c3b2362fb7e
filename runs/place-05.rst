place-05: the outline at 1.3:1
==============================

The rows move to the east edge of a core of 2,577.38 x 1,982.88 um, and a line
column of 409.9 um takes the west edge beside the otn pins, which now spread
along all of it. The flow is that of place-04. At 1.3:1 the five bands share
317 um of height, halos included, against 692 um in place-04, and every bus
along a row runs in them.

.. code-block:: text

   outline: core 2577.38 x 1982.88 um, die 2597.62 x 2004.64 um (5.207 mm2), width/height 1.30
   met1   303968   210260   69.17%   14 / 0 / 31157
   10% of the die asks for more than detailed routing can fill ... 404 gcell edges short of free tracks
   The design will not route.

Timing met, and the wire was 1% shorter than in place-04, but the horizontal
layers overflowed in all five bands, not in one that a different share of
the height could relieve. Two more runs on this outline, with the bands
shared 16, 20, 28, 20 and 16% and with setup repair on rough places first,
left 691 and 1,176 edges short. The utilization after repair went over the
ceiling as well.

.. list-table::
   :header-rows: 1

   * - figure
     - place-04 (1.09:1)
     - place-05 (1.3:1)
   * - WNS / TNS (ns)
     - +0.392 / 0
     - +0.477 / 0
   * - hold (ns)
     - +0.213
     - +0.143
   * - overflow (tracks), short gcell edges
     - 36,107, 0
     - 52,866, 404
   * - wire length at global route
     - 8.14 m
     - 8.07 m
   * - placed utilization
     - 68.2%
     - 69.6%

Decision: 1.3:1 does not route with these rows, so the outline was narrowed
(place-06, place-07).
