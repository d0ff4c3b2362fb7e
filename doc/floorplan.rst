Tukums-ODUSAR floorplan
=======================

The twelve SRAMs of ``odusar`` stand in four rows, one row per 32-bit lane,
with lane 0 in the south. Each row holds, west to east, the jitter buffer's
bank 0 macro of that lane, its bank 1 macro and the assembly buffer's macro of
that lane. The rows keep to the east edge. West of them a line column of
309 um runs the full height of the core, beside the otn pins. The rest of the
logic lies in five bands between and around the rows, each running from the
line column to the fabric edge (east), and in the channels between the
macros. The layout scripts are ``flow/floorplan.tcl``, ``flow/pdn.tcl``,
``flow/scan_swap.tcl``, ``flow/place.tcl`` with ``flow/scan_stitch.tcl``, and
``flow/check_floorplan.tcl``; every number below is one of their settings in
``flow/settings.tcl`` or comes from the run named with it.

Arrangement
-----------

The arrangement follows the data flow. Only the fabric side is sliced by lane:
``fab_rx_data`` and ``fab_tx_data`` bits ``32r+31`` to ``32r`` have their pins
on the east edge beside row ``r``, so the depacketizer's writes and the
egress's reads of lane ``r`` stay at that row's height. The line side needs
whole words, because a slot's two bytes in a word lie two lanes apart (byte
``k`` in lane 3 or 2, byte ``k+8`` in lane 1 or 0). The line column gives it
room beside all four lanes at once, and its lane buses run north and south in
the column, which no macro blocks. In place-07 the mapper, line_tx and the
justification filter settle in the column, and the demapper and line_rx
spread from its lower half into the bands and channels. The picture of that
run (``runs/place-07.png``) colours each unit's registers.

The macros keep their port 0 (write) pins on the bottom edge and port 1 (read)
pins on the top edge in R0; MX mirrors that. Alternating the rows makes two
rows face each band with the same port:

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
     - centre band: writes of lanes 1 and 2, clock root
   * - 2
     - R0
     - centre band: writes
     - band between rows 2 and 3: reads of lanes 2 and 3
   * - 3
     - MX
     - band between rows 2 and 3: reads
     - north band: writes of lane 3, APB

The macros are found by their master names and ordered by the ``g_bank`` and
``g_lane`` indices in their instance names, so the script holds for any
instance path that keeps those generate names.

Outline
-------

Utilization is the area of the standard cells over the core area that the
macros and their halos leave. The outline is computed from the netlist's cell
area with every flop already counted as its scan twin, so that standard cells
fill 48% of that area at the start of placement (55% is asked for; see
below). The core then gets the width
over height of ``target_aspect``, the rows go to its east edge, and the line
column takes the width that is left. For the netlist of place-02 to place-08:

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - cells after the scan swap (21,518 flops)
     - 1,000,856 um2
   * - macros (8 x 683.1 x 416.54, 4 x 479.78 x 397.5)
     - 3,039,158 um2
   * - halos of 10 um
     - 250,925 um2
   * - area left for cells, at 55%
     - 1,819,738 um2
   * - core, 5.11 mm2 at a width over height of 1.2
     - 2,476.64 x 2,064.48 um
   * - die, with a 10 um margin
     - 2,496.88 x 2,086.24 um, 5.21 mm2
   * - row, with its channels and a site per macro
     - 2,167.36 um
   * - line column
     - 309.1 um

The outline asked for is about 1.3:1, and we give 1.2:1. The rows tie both
sides: the core is 1,846 um of macros plus the channels wide, and 1,666 um of
macros plus the bands high. At 5.11 mm2 and 1.3:1 that leaves 317 um of
height for all five bands, halos included, and every bus along a row must pass
there, because the macros block met1 to met4. Global routing then left 404 to
1,176 gcell edges short of tracks in three runs, spread over all five bands
(place-05). At 1.25:1 the bands get 358 um and 26 edges were short (place-06).
Keeping the middle half of each band free of cells brought 1.3:1 down to 12
and 25 short edges in two placer draws, but the third left 2,572 (place-08).
At 1.2:1 the bands get 398 um, no edge is short in three draws, and the wire
is the shortest of all the outlines tried (place-07). A taller outline is no
way out: 1.3:1 with the height the larger side needs a core about 1,980 um
wide, less than a row of three macros with its channels. Turning the assembly
buffer macros by 90 degrees would bring the row to 2,004 um, but their met4
supply pins would then run along the met5 straps instead of across them, so
the grid could not reach them. The earlier outline, with the rows setting the
width, was 1.09:1 (place-04). The die stays well within its 7 mm2.

The starting utilization is 52%, not the 55% asked for, for the same reason.
At 55% the layout of the final RTL (reset stages, one-hot status select and
the tx FIFO's word gates) stopped in global routing after the clock tree,
with 26 gcell edges short at the mouth of the channel between the lane 3
banks. The router counted 2,257 nets that must cross the bank 1 column
against 1,623 tracks in the bands (route-03). Soft blockages that keep
placement out of the channels, with 22% of the spare height for each inner
band, still left 2,234 nets over 1,788 tracks, and a lower placement density
left 1,261 edges short. At 52% the core was 2,494.12 x 2,080.80 um, the
bands got 17 um more height, and that netlist routed with no marker
(route-03 to route-06).

The margin was thin. Writing the tx FIFO storage as a packed array, which
changes no logic but renames 2,080 registers, moved placement enough that
global routing after the clock tree overflowed again at 52% (937 gcell edges
short), and at 50% (164). So the outline now starts at 48%: the core is
2,531.84 x 2,110.72 um, the die 2,552.08 x 2,132.48 um (5.44 mm2), and the
design routes with no marker (route-07).

The spare height (398 um) is shared 14, 20, 32, 20 and 14% among the bands
from south to north. The bands between rows carry the reads or writes of two
lanes each, and the outer bands those of one lane. The centre band also holds
the clock root beside the east pins.

Each macro's top edge lies 0.8 um above a multiple of 6.9 um, the global
routing gcell, because SRAM columns placed so on this kit routed and others
overflowed. A band narrower than 14 um between a macro's halo and the core
edge would get no tapped rows, so a macro is then placed flush with the core
edge; with the present bands that never happens.

Channels and keep-outs
----------------------

.. list-table::
   :header-rows: 1

   * - item
     - size
     - reason
   * - channel between macros
     - 100 um
     - 60 um overflowed at the inner cuts (place-a, place-b), 80 um still did (place-e)
   * - channel at the west and east edges
     - 60 um
     - the line and fabric buses enter the bands beside the rows
   * - line column, west of the rows
     - 309.1 um
     - what the outline leaves; the line side and its lane buses
   * - halo around each macro
     - 10 um
     - rows are cut back there, so no cell blocks the macros' pin edges and rings

The channels keep tapped rows (taps every 14 um) and take cells like the
bands, so the drivers of the SRAM address pins on the macros' side edges and
the lane repeaters stand in them. They carried soft placement blockages up to
place-03. Global placement counts those as blocked, so it lost a quarter of
its area and packed the bands at a density of 0.99, which overflowed there
(place-04). Without them it starts at 56%.

Track budget across a row
-------------------------

A cut through the middle of a row crosses 631 um that no macro blocks: the
line column, the two edge channels and the two inner channels. The macros
block met1 to met4, and signals may not use met5. The vertical layers give
1,372 met2 and 686 met4 tracks there, and the met4 straps take 137, which
leaves 1,921. Global routing reduces met2 by 35% and met4 by 10%, so about
1,370 tracks are counted on. ``flow/place.tcl`` counts the nets whose pins lie
on both sides of each cut after placement:

.. list-table::
   :header-rows: 1

   * - cut (run place-07)
     - width
     - tracks after straps
     - nets across
   * - row 0, y 278 um
     - 631 um
     - 1,921
     - 978
   * - row 1, y 768 um
     - 631 um
     - 1,921
     - 1,133
   * - row 2, y 1,306 um
     - 631 um
     - 1,921
     - 1,062
   * - row 3, y 1,796 um
     - 631 um
     - 1,921
     - 1,170

The inner cuts carry the jitter buffer's read data and addresses of two lanes,
the packetizer's and demapper's words for the far lanes, the scan enable tree,
the clock gates' branches and the scan chains, and the repair buffers on these
buses. With the outline of place-03 the same cuts had 322 um and 982 tracks
for up to 846 nets, and the channels there were no longer where routing
overflowed once they were 100 um wide.

The horizontal layers are the tighter budget in this outline. A north to south
cut through a macro column crosses only the bands: 398 um, of which 80 um are
halos, with met1 at a pitch of 0.34 um and met3 at 0.68 um. Global routing in
place-07 leaves 6% of the die above what detailed routing fills with ease,
most of it in the centre band and the band between rows 2 and 3, with no gcell
edge short of tracks.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - place
   * - ``otn_rx_*``, ``otn_tx_*``
     - west
     - along the line column, at least one met3 track apart
   * - ``fab_rx_data``, ``fab_tx_data`` bits ``32r+31`` to ``32r``
     - east
     - beside row ``r``
   * - other ``fab_*``, ``core_clk``, ``core_rst_n``
     - east
     - centre band, beside the clock root
   * - ``apb_*``
     - north
     - anywhere along the edge
   * - ``scan_in``, ``scan_out``, ``scan_en``, ``test_mode``
     - south
     - each scan pin at the end of its chain, after stitching

Pins on the west and east edges are on met3, those on the north and south
edges on met2. The placement step moves every ``scan_in[i]`` and
``scan_out[i]`` below the first and last flop of chain ``i``, at least two
tracks from any other pin.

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
     - flops each (place-07)
   * - 0 to 12
     - ``core_clk``
     - 1,525 or 1,526
   * - 13
     - ``otn_rx_clk``
     - 1,208
   * - 14
     - ``otn_tx_clk``
     - 308
   * - 15
     - ``apb_clk``
     - 124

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
It checks the utilization (at least one point under the starting target, at most 68% once placed, the figure
up to which this kit has routed clean), the die area and the core's width over
height, that no cell stands in a macro halo, each macro's row, order,
orientation, channel widths and top edge, each pin's edge and the fabric data
pins' rows, that signals end at the limits' top layer and the grid uses met1,
met4 and met5 with block pins on met5, and each chain's domain, length,
continuity through buffers and inverter pairs, and last flop, and that
``scan_en`` drives no more than 40 pins directly. It was seen to fail on a
wrong orientation setting (check-01).

On place-07 the check passes, at 67.6% once placed. Slew and setup repair
still add 24% to the cell area, most of it buffers and larger drivers for the
0.5 ns slew limit that the constraints put on every ``core_clk`` data path.
The worst path at ss after placement, with the constraints' derates and
uncertainty, runs from ``u_depacketizer.port_whole`` to
``u_depacketizer.g_path[5].last_fill`` through 28 cells and meets with
0.88 ns to spare. The paths that missed in place-02 and place-03
(``u_justification.s4_rate`` to ``u_justification.s5_rate``, 29 gates, and
``u_packetizer.g_path[4].write_half_q`` to ``u_packetizer.write_data_q``,
14 gates) now meet. All figures at placement rest on the SRAMs' typical view
and are estimates for paths through them.
