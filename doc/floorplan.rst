Tukums-ODUSAR floorplan
=======================

The twelve SRAMs of ``odusar`` stand in four rows, one row per 32-bit lane,
with lane 0 in the south. Each row holds, west to east, the jitter buffer's
bank 0 macro of that lane, then a centre region, then the bank 1 macro and
the assembly buffer's macro of that lane. A line strip of 150 um runs the full
height of the core at the west edge, beside the otn pins. The rest of the
logic lies in the centre region between the two jitter banks, in five bands
between and around the rows, and in the channels between the macros. The
layout scripts are ``flow/floorplan.tcl`` with ``flow/pins.tcl``,
``flow/pdn.tcl``, ``flow/scan_swap.tcl``, ``flow/place.tcl`` with
``flow/scan_stitch.tcl``, and ``flow/check_floorplan.tcl``. Every number below
is one of their settings in ``flow/settings.tcl`` or comes from the run named
with it.

.. image:: ../runs/route-11.png

Arrangement
-----------

The arrangement follows the data flow. Each SRAM has a write port and a read
port, with the write pins on the bottom edge and the read pins on the top edge
in R0 (MX mirrors that). The depacketizer writes the jitter buffer from the
fabric side, one lane per fabric word, and the mapper reads whole words of one
bank towards the line side. The demapper writes the assembly buffer with whole
words, and the packetizer reads it towards the fabric pins on the east edge.
A macro blocks met1 to met4, so every wire between the west and the east
passes in a band between the rows, and every wire between rows passes in a
channel.

We call this arrangement ``split_banks``. The mapper settles in the centre
region, where the read ports of both banks face it, so no read bus of one bank
crosses the other bank's column. The assembly buffer's reads reach the east
pins without crossing the jitter buffer. The price is that the line side's
words cross the bank 0 column on their way between the line strip and the
centre. Rows alternate R0 and MX, so that two rows face each inner band with
the same port:

.. list-table::
   :header-rows: 1

   * - row (lane)
     - orientation
     - south edge faces
     - north edge faces
   * - 0
     - R0
     - south band: writes of lane 0, test pins
     - band between rows 0 and 1: reads of lanes 0 and 1
   * - 1
     - MX
     - band between rows 0 and 1: reads
     - centre band: writes of lanes 1 and 2, clock trunk
   * - 2
     - R0
     - centre band: writes
     - band between rows 2 and 3: reads of lanes 2 and 3
   * - 3
     - MX
     - band between rows 2 and 3: reads
     - north band: writes of lane 3, APB

The arrangement is a setting. ``flow/settings.tcl`` describes each one as rows
of items (a macro by bank and lane, a gap in um, or a share of what the row
leaves) with the bands' shares of the height, and ``flow/floorplan.tcl``
places whatever arrangement is named. The macros are found by their master
names and ordered by the ``g_bank`` and ``g_lane`` indices in their instance
names, so the script holds for any instance path that keeps those generate
names.

Three arrangements were compared at the 55% starting utilization, each run
through placement, the clock tree and global routing after the tree
(place-12 to place-16):

.. list-table::
   :header-rows: 1

   * - arrangement
     - description
     - result at global route after the tree
   * - ``grid4``
     - columns of bank 0, bank 1 and the assembly buffer against the east
       edge, a line column on the west (the outline up to route-07)
     - 762 gcell edges short at 1.30:1, 349 at 1.25:1
   * - ``rows3``
     - three rows of four macros, the outer rows against the north and south
       edges, so that the logic gets two inner bands of about 290 um
     - 62,759 edges short at 1.35:1, in the 30 um gaps of the outer rows
   * - ``split_banks``
     - as above
     - 6,478 short at 1.30:1 (before placement was made routability
       driven), 13 at 1.25:1, then routed with no marker

At 1.25:1, ``split_banks`` carries 687 and 645 nets across its outer column
cuts, against 838 and 749 for ``grid4``, because the mapper's reads no longer
cross a macro column. Rotated macros were not tried, since their met4 supply
pins would need a grid of their own, and neither were otn pins on the north or
south edge.

Outline
-------

Utilization is the area of the standard cells over the core area that the
macros and their halos leave. The outline is computed from the netlist's cell
area with every flop already counted as its scan twin, so that standard cells
fill 55% of that area at the start of placement. The core then gets the width
over height of ``target_aspect``, and the centre region takes the width that
the row's fixed items leave. Since RTL freeze the outline is frozen instead:
``frozen_die`` in the flow settings gives the die of the table below, the
floorplan derives the core from it with the 10 um margin, and it stops if
that core is not a whole number of sites and rows or is narrower than the
widest SRAM row. Release 1.4's repairs added cells, so that standard cells
fill 55.1% of the core at the start of placement rather than 55.0%; sized
from the cell area, its die would be 2.30 um wider and the frozen pins would
stand inside its east edge. A study that sets an aspect or utilization of its
own computes the outline as before. For the netlist of route-09:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - cells after the scan swap
     - 984,731 um2
   * - macros (8 x 683.1 x 416.54, 4 x 479.78 x 397.5)
     - 3,039,158 um2
   * - core at 55%, width over height 1.25
     - 2,520.34 x 2,018.24 um
   * - die, with a 10 um margin
     - 2,540.58 x 2,040.00 um, 5.183 mm2
   * - line strip, west of bank 0
     - 150 um
   * - centre region, between the banks' halos
     - 344 um
   * - channel between bank 1 and the assembly buffer
     - 100 um
   * - channel east of the assembly buffer
     - 60 um

The die area stays within the specification's 5.2 mm2. The height that the
rows leave (about 350 um) is shared 14, 20, 32, 20 and 14% among the bands
from south to north. The bands between rows carry the reads or writes of two
lanes each, and the outer bands those of one lane. The centre band also holds
the clock trunk.

Up to route-07 the outline was that of ``grid4`` at 48% and 1.2:1 (5.44 mm2).
At 55% that arrangement overflowed in every band along the macro edges
(route-03 to route-06, place-12, place-15), because every east to west bus,
the mapper's reads included, passed in five bands of 45 to 100 um.

Each macro's top edge lies 0.8 um above a multiple of 6.9 um, the global
routing gcell, because SRAM columns placed so on this kit routed and others
overflowed. A band narrower than 14 um between a macro's halo and the core
edge would get no tapped rows, so a macro is then placed flush with the core
edge; with the present bands that never happens.

Channels and keep-outs
----------------------

The channels and the centre region keep tapped rows (taps every 14 um) and take
cells like the bands, so the drivers of the SRAM address pins on the macros'
side edges and the lane repeaters stand in them. Each macro has a halo of
10 um, where rows are cut back, so no cell blocks the macros' pin edges and
rings. Soft placement blockages in the channels were tried up to place-03.
Global placement counts them as blocked, so it lost a quarter of its area and
packed the bands at a density of 0.99, which overflowed there (place-04).

Track budget across the cuts
----------------------------

``flow/place.tcl`` counts the nets whose pins lie on both sides of a cut
through the middle of each SRAM row (running east to west) and each macro
column (running north to south) after placement. A row cut crosses only the
line strip, the centre region and the channels, and a column cut only the
bands. The macros block met1 to met4, and signals may not use met5:

.. list-table::
   :header-rows: 1

   * - cut (route-09, after placement)
     - open width
     - tracks after straps
     - nets across
   * - row 0, y 271 um
     - 674 um
     - 2,053 vertical
     - 934
   * - row 1, y 754 um
     - 674 um
     - 2,053 vertical
     - 1,246
   * - row 2, y 1,279 um
     - 674 um
     - 2,053 vertical
     - 1,100
   * - row 3, y 1,762 um
     - 674 um
     - 2,053 vertical
     - 1,110
   * - bank 0 column, x 502 um
     - 352 um
     - 1,552 horizontal
     - 687
   * - bank 1 column, x 1,549 um
     - 352 um
     - 1,552 horizontal
     - 818
   * - assembly column, x 2,231 um
     - 428 um
     - 1,888 horizontal
     - 645

Global routing reduces met2 by 35% and met4 by 10%, so about two thirds of
the vertical tracks are counted on. The row cuts carry the jitter buffer's read
data and addresses of two lanes, the packetizer's and demapper's words for the
far lanes, the scan enable tree, the clock branches and the scan chains. The
column cuts are the tighter budget for their width, with met1 at a pitch of
0.34 um and met3 at 0.68 um, and the bank 1 column carries the most.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - place
   * - ``otn_rx_*``, ``otn_tx_*``
     - west
     - along the line strip, at least one met3 track apart
   * - ``fab_rx_data``, ``fab_tx_data``
     - east
     - where the pin placer finds the shortest wires
   * - other ``fab_*``, ``core_rst_n``
     - east
     - within 150 um of the clock trunk's height
   * - ``core_clk``
     - east
     - within 20 um of the clock trunk's height
   * - ``apb_*``
     - north
     - anywhere along the edge
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - south
     - each scan pin at the end of its chain, after stitching

Up to release 1.2 the pins were placed twice, at the floorplan and again
after a first global placement, so that the second time they followed the
cells that they serve, and the placement step moved every ``scan_in[i]`` and
``scan_out[i]`` below the first and last flop of chain ``i``. Release 1.2's
pins are the block's pins for the chip, so from release 1.3 on the placement
step restores all 657 signal pins as route-26 left them, from
``flow/pin_places.tcl``, which ``flow/pin_places.py`` wrote from route-26's
DEF. An edge span that a macro closes, because it stands within 30 um of the
edge, has no pin. ``core_clk`` enters at the height of the trunk point
(1,006.9 um), so the trunk runs straight west from the pin along the centre
band. Pins on the west and east edges are on met3, those on the north and
south edges on met2.

Spare islands
-------------

From release 1.3 the base carries spare cells for metal-only ECOs, in 128
islands of 15 cells each, about 23 by 8 um in three rows:

.. list-table::
   :header-rows: 1

   * - cells of an island
     - use
   * - 2 ``sdfrtp_1``, reset tied inactive, D tied low
     - new state, on the island's clock, already in a scan chain
   * - 2 ``nand2_2``, 2 ``nor2_2``, 2 ``inv_2``
     - small functions
   * - 1 ``mux2_2``, ``a21oi_2``, ``o21ai_2``, ``xor2_1``
     - selects, enables and compares
   * - 1 ``buf_4``
     - driving a rewired net or a long ECO wire
   * - 1 ``dlygate4sd3_1``
     - hold repair of a new path
   * - 1 ``conb_1``
     - the ties (``spare_NNN_low`` and ``spare_NNN_high``)

Instances are named ``spare_NNN_ROLE``, numbered from the south-west. The
placement step keeps each island's site by a hard placement blockage through
global placement, then places the cells FIRM on it, ahead of repair and the
scan stitch (``flow/spare_islands.tcl``). Combinational spares and ties are
dont_touch; the spare flops are not, because the tree step must reach them.
A spare flop's clock pin is on its clock port's own net, so a core_clk spare
is a sink of the ungated branch and runs whatever the regional gates do. An
island whose centre lies in the line strip takes the line clock of its
nearest line flop, and the island nearest the APB registers takes
``apb_clk``: route-30 has 103 core_clk islands, 10 on ``otn_rx_clk``, 14 on
``otn_tx_clk`` and 1 on ``apb_clk``.

The sites are chosen by a greedy cover: of candidates on a 30 um lattice, the
one that brings the most sampled row points within 135 um of its edge, until
every point is reached; none stands within 100 um of the clock root and
gates. The bands are 33 to 87 um tall, so a square grid of 150 um would leave
band points out of reach, and the cover needs 128 islands rather than the
plan's estimate of 80. They add about 19,700 um2, 2.0% of the cells after
the scan swap, so the starting utilization rises from 55.0% to 56.1% while
the outline, and the die of 5.183 mm2, stay as frozen. Each clock has
islands of its own: in the line strip the line clock of the nearest line
flop, elsewhere apb_clk where a quarter of the 24 nearest flops have it, and
core_clk otherwise. A clock that no island takes so (apb_clk, whose registers
spread among the status and mapper logic) gets one more island, at the
register of that clock where the registers' unit has the most cells within
75 um over any other unit, the radius by which the spare check gives each
island its unit. Release 1.4 has 129 islands, the last of them the APB
island. The spare check
(``make spare_check``) measures the reach from every logic cell, aim 150 um
from cell centre to cell centre, the islands and free spares by region and
unit, and the free met2 and met3 tracks around each island.

Power grid
----------

The supplies are ``VDD`` and ``VSS``; the SRAMs' ``vccd1`` and ``vssd1`` join
them. met1 rails (0.48 um) follow the cell rows. met4 straps of 1.6 um run
north to south at a pitch of 27.14 um for each net, so a strap stands every
13.57 um, and stop at the macros' halos. met5 straps of 1.6 um run east to west
at 27.2 um for each net across the whole core, over the macros too, and the
block's supply pins are these met5 straps. Over each macro the met5 straps
drop onto its met4 supply pins, which run the macro's full height at both side
edges, so each supply reaches every macro on both sides every 27.2 um. The
line column gets the same straps as the bands. Signals use met1 to met4 only.

Scan
----

Every flop is replaced by its muxed-D twin after the floorplan (``dfrtp`` by
``sdfrtp``, ``dfxtp`` by ``sdfxtp``, and the synthesized ``edfxtp`` by
``sedfxtp``), with ``scan_en`` on its scan enable. After the first placement,
slew repair and setup repair, the flops are grouped by the clock port that
reaches their clock pin through buffers and clock gates, and stitched by
location. A domain with several chains is cut into strips of equal count from
west to east; each strip is walked up its western half and down its eastern
half in bands, so that both ends of a chain lie near the south edge.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops each (route-30, spares included)
   * - 0 to 12
     - ``core_clk``
     - 1,553 or 1,554
   * - 13
     - ``otn_rx_clk``
     - 1,228
   * - 14
     - ``otn_tx_clk``
     - 336
   * - 15
     - ``apb_clk``
     - 126

On route-45 (release 1.4) chains 0 to 12 hold 1,555 or 1,556 flops and the
others the same counts, by the floorplan check on the placed design.

A chain holds at most 2,000 flops. It never ends on the first stage of a
synchronizer, found by name (``stage[0]`` of a ``sync_bits``, ``first`` of a
``reset_sync``) or as a flop whose data comes from a flop of another domain; if
the walk would end on one, the last other flop of the chain is moved to its
end. Stitching comes after setup repair because the repair treats the untimed
scan data pins as free loads and rebuilt logic onto them, which broke 13 of 16
chains in place-d. The scan enable then gets its buffer tree from slew repair,
which ``flow/place.tcl`` runs with the test ports included.

Checks
------

``flow/check_floorplan.tcl`` reads a placed checkpoint (``IN``) with these
settings and exits 1 on any failure; ``make check`` runs it on the placement.
It checks the utilization (at least one point under the starting target, at
most 68% once placed, the figure up to which this kit has routed clean), the
die area and the core's width over height, that no cell stands in a macro
halo, each macro's row, order, orientation and top edge, the fixed gaps of
the arrangement, each pin's edge, that signals end at the limits' top layer
and the grid uses met1, met4 and met5 with block pins on met5, and each
chain's domain, length, continuity through buffers and inverter pairs, and
last flop, and that ``scan_en`` drives no more than 40 pins directly.

The floorplan snaps each macro's west edge up to the site grid, and the row's
share does not leave room for that, so the gap after the last macro of a row
comes out up to a site short for each macro in the row: 59.34 um of 60 um east
of the assembly buffer. The check allows that much. Reserving the room in the
floorplan moved the layout, which then missed timing (route-12), so the
rounding stays as a known weakness of the script.

The check was seen to fail on a wrong orientation setting (check-01), on a
width over height of 1.35 against the placement's 1.25, and on a copy of the
placement with one assembly buffer macro moved 5 um east (an east gap of
54.34 um, and 124 cells in its halo). On route-11 it passes, at 60.4% once
placed. All timing figures at placement rest on the SRAMs' typical view and
are estimates for paths through them.
