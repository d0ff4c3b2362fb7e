route-27: first layout with spare islands
=========================================

The first full layout of release 1.3's base, at commit 63188f1: 117 spare
islands on kept sites, the placer seeing the global route's layer
adjustments (place-17, B), and otherwise release 1.2's flow. Its pins were
placed again by the placement step, not restored, so they differ from
release 1.2's (631 of 659 moved), and its trunk point was still the core's
middle. It served as a scratch base for developing the ECO stage and the
spare check; it is not a release.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - route-26 (release 1.2)
     - route-27
   * - tree step, latest tap (ss, estimate)
     - 3.937 ns
     - 4.146 ns
   * - global route, short gcell edges before / after repair
     - 475 / 636
     - 130 / 431
   * - hold buffers of the route step's repair
     - 1,551
     - 1,566
   * - ECO step, clock trim target (router's extraction, ss)
     - 4.106 ns
     - 4.418 ns
   * - ECO step, worst setup / hold (router's extraction)
     - 0.132 / 0.011 ns
     - 0.160 / 0.023 ns
   * - router markers, unrouted nets
     - 0, 0
     - 0, 0

The route step's repair added more short edges than it found: its hold
repair pads every endpoint under the 0.08 ns margin, with 1,566 buffers for
73 endpoints that missed, most of them in the crowded bands. The ECO step's
trim target predicts an insertion about 0.3 ns over release 1.2's, over the
4.0 ns limit, so no sign-off was run on it. The spare check on it (own
check, not sign-off) found one logic cell 157 um from its nearest island
and 13 line-strip islands on core_clk; both were mended in the flow
(place-17).
