place-06: the outline at 1.25:1
===============================

The arrangement of place-05 with a core of 2,527.70 x 2,023.68 um, a line
column of 360 um and 358 um of band height.

.. code-block:: text

   11% of the die asks for more than detailed routing can fill, up to 152% near (427.8, 1932.0) um
   ... 26 gcell edges short of free tracks
   The design will route, but it is crowded: one in ten such dies stayed open.

The short edges fell from 404 to 26, still in the bands. Setup met by
0.28 ns, hold by 0.15 ns. The utilization after repair was 68.6%, over the
check's ceiling of 68%.

.. list-table::
   :header-rows: 1

   * - figure
     - place-05 (1.3:1)
     - place-06 (1.25:1)
   * - WNS / TNS (ns)
     - +0.477 / 0
     - +0.284 / 0
   * - overflow (tracks), short gcell edges
     - 52,866, 404
     - 50,966, 26
   * - wire length at global route
     - 8.07 m
     - 8.10 m
   * - placed utilization
     - 69.6%
     - 68.6%

Decision: one step narrower (place-07).
