place-17: spare islands, and a global route without short edges
=================================================================

Release 1.3 adds spare islands to the placement and aims at a global route
that ends with no gcell edge short of free tracks. route-26 (release 1.2)
started the route step 475 edges short and was finished by detailed routing.
The router counts two figures after each global route (GRT-9012): the gcell
edges short of free tracks, which is the overflow of this project's records,
and the tracks over 115% of what detailed routing fills. Its own stop,
GRT-0116, does not follow the short edges alone (it let one route with 119
short edges pass and stopped another with 51), so the route step now records
the short edges itself and the own check ``route_overflow`` holds them at
zero.

Every attempt below is a placement and a tree step from release 1.2's
floorplan, followed by the route step's first global route, with route-26's
layer adjustments (0.45, 0.35, 0.2 and 0.1 on met1 to met4) and without the
congestion allowance. The latest tap is the tree step's balance target at ss
on slow-rule estimates, as in cts-04. The scripts of each attempt were copies
of the flow in a probe folder, not kept. Runs of 25 December at 4 threads.

Spare islands
-------------

Each island is 15 cells in three rows, about 23 by 8 um: two
``sdfrtp_1``, two each of ``nand2_2``, ``nor2_2`` and ``inv_2``, and one each
of ``mux2_2``, ``a21oi_2``, ``o21ai_2``, ``xor2_1``, ``buf_4`` and
``dlygate4sd3_1``, with a ``conb_1`` for the ties. Sites are kept by hard
placement blockages through global placement, then the blockages go and the
cells are placed FIRM on them, before repair and the scan stitch.

A square lattice of 150 um, moved onto the nearest free rows, gave 136 sites
and still left the thin bands (33 to 87 um tall) out of reach, so the sites
are chosen by a greedy cover: of candidates on a 30 um lattice, the one that
brings the most sampled row points within reach, until all are. The plan's
estimate of about 80 islands assumed a square grid over open area. Over the
bands and channels the cover needs 117 islands at a reach of 145 um to an
island's edge with every fourth row sampled, 128 at 135 um, and 132 at 143 um
with every row sampled. The spare check read 157 um from one north-band cell
to its island's nearest cell centre at 145 um (route-27), so the release takes
135 um. The 132-island placement was tried too: after its tree step the global
route was 7,308 edges short in the channel between bank 1 and the assembly
buffer, and its latest tap 4.15 ns, so it was not kept (route-29, stopped
after the tree step).

Results
-------

.. list-table:: Placement and tree step attempts
   :header-rows: 1
   :widths: 8 46 14 16 16

   * - attempt
     - change
     - tree GR short edges
     - tracks over 115%
     - latest tap (ns)
   * - route-26
     - release 1.2's placement, no islands (its route step)
     - 475
     - 9,097
     - 3.937
   * - A
     - 117 islands on kept sites
     - 346
     - 6,618
     - 4.381
   * - B
     - A, and the placer sees the layer adjustments, its swelling capped
       at a density of 0.8
     - 119
     - 5,389
     - 4.146
   * - C
     - B, routability target 0.85
     - 126
     - 5,257
     - 4.133
   * - D
     - B, partial blockages of 50% at the 30 band mouths through global
       placement
     - 9,094
     - 17,269
     - 4.242
   * - F
     - B, routing capacity cut by 0.7 at the band mouths through global
       placement
     - 1,392
     - 10,870
     - 4.135
   * - G
     - B, swelling exponent 3
     - 303
     - 5,986
     - 3.969
   * - H
     - B, density 0.64
     - 9,843
     - 25,030
     - 4.118
   * - J
     - B, root and gates at the middle of the centre region (x 1,026 um),
       trunk of 5 inverters
     - 0
     - 3,339
     - 4.377
   * - L0
     - B, release 1.2's pins restored, no island within 100 um of the
       root and gates
     - 125
     - 6,658
     - 4.133
   * - L1
     - L0, root and gates at 0.85 of the centre region (x 1,153 um)
     - 20
     - 5,059
     - 4.126
   * - L2
     - L0, at 0.7 (x 1,098 um)
     - 193
     - 11,432
     - 4.097
   * - P0
     - L0 without the placer seeing the adjustments
     - 1,194
     - 13,164
     - 4.056
   * - route-30
     - L1 with 750 um clock stages (cts-05), 128 islands at a reach of
       135 um, line-strip islands on the line clocks, the word gates' array
       clear of the islands (cts-05, Z)
     - 14
     - 4,240
     - 4.101

In B, 119 short edges were at two places: the mouth of the centre band at
bank 1's west edge (1,200, 952 um), and the crossing of the centre band with
the channel between bank 1 and the assembly buffer (1,860, 950 um). The first
was the clock hub: the trunk point stood at the core's middle, so the root,
the 13 regional gates and their enable registers stood in the mouth, with 119
clock cells within 130 by 180 um and every regional branch leaving from
there. Padding the cells at the short edges after the tree step changed
nothing (130 to 111 and 140 short edges), since the demand there is wires
passing through. Blockages (D) and cut capacity (F) at the mouths only moved
the crowding. The placer's view of the adjustments (B against A and P0) and
the hub's place (J and L1 against L0) were the two levers that worked.

The short-edge count moves by tens of edges between attempts that differ in
small ways, and the latest tap by up to 0.4 ns. J had none, but its trunk
needed five inverters (gates at 1.384 ns, against 1.14) and the packetizer
gate's east taps were later still; L1 kept four inverters. Release 1.2's pins
(657 signal pins, ``flow/pin_places.tcl`` written from route-26's DEF) are
restored in every attempt from L0 on, because release 1.3 keeps the pins.

The islands cost little clock by themselves: release 1.2's placement with
the 117 islands added after it and legalised (a probe, N) had its latest tap
at 3.965 ns against 3.937. The rest came with the new placements. The tree
step attempts that followed on L1's placement are cts-05.

Kept: islands on kept sites, the placer seeing the layer adjustments with
``place_max_density`` 0.8, the pins of release 1.2, and the trunk point at
0.85 of the centre region. Not kept: C, D, F, G, H, J, L2.
