Tukums-ODUSAR floorplan
=======================

The twelve SRAMs of ``odusar`` stand in four rows, one row per 32-bit lane,
with lane 0 in the south. Each row holds, west to east, the jitter buffer's
bank 0 macro of that lane, its bank 1 macro and the assembly buffer's macro of
that lane. The logic lies in five bands between and around the rows, each
running from the framer edge (west) to the fabric edge (east), and in the
channels between the macros. The layout scripts are ``flow/floorplan.tcl``,
``flow/pdn.tcl``, ``flow/scan_swap.tcl``, ``flow/place.tcl`` with
``flow/scan_stitch.tcl``, and ``flow/check_floorplan.tcl``; every number below
is one of their settings in ``flow/settings.tcl`` or comes from the run named
with it.

Arrangement
-----------

The arrangement follows the data flow. Only the fabric side is sliced by lane:
``fab_rx_data`` and ``fab_tx_data`` bits ``32r+31`` to ``32r`` have their pins
on the east edge beside row ``r``, so the depacketizer's writes and the
egress's reads of lane ``r`` stay at that row's height. The line side needs
whole words, because a slot's two bytes in a word lie two lanes apart (byte
``k`` in lane 3 or 2, byte ``k+8`` in lane 1 or 0). The demapper and the mapper
therefore sit in the centre band, between rows 1 and 2, with the otn pins on
its west edge, and their lane buses cross the rows through the channels.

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
     - centre band: writes of lanes 1 and 2, line side, clock root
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
fill 55% of that area at the start of placement. For the netlist of place-02
and place-03:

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
   * - core
     - 2,167.52 x 2,358.24 um
   * - die, with a 10 um margin
     - 2,187.76 x 2,380.00 um, 5.21 mm2

The width is set by a row: 1,845.98 um of macros, two inner channels of 100 um
and two edge channels of 60 um, plus a site per macro for snapping. The height
is what the area needs. That gives a height over width of 1.09, short of the
1.3 aimed at. With 60 um channels the same rows gave 1.17 (place-a), and no
arrangement of these macros in their R0 and MX orientations can reach 1.3 at
55%: any row of three macros is at least 2,086 um wide, and 1.3 at 5.1 mm2 of
core needs a width of about 1,980 um. Turning the assembly buffer macros by
90 degrees would bring the row to 2,004 um, but their met4 supply pins would
then run along the met5 straps instead of across them, so the grid could not
reach them. We keep the utilization and the channels, which routing needs, and
report the aspect as missed. The die stays well within its 7 mm2.

The spare height (692 um) is shared 8, 12, 48, 20 and 12% among the bands from
south to north. The centre band needs room for the line side and for the 262
otn pins, one met3 track apart on its west edge. The band between rows 2 and 3
is wider than its southern twin because the transmit side (mapper, line_tx,
justification and status) settles in the upper half and crowded it in
place-01 and place-02.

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
   * - halo around each macro
     - 10 um
     - rows are cut back there, so no cell blocks the macros' pin edges and rings

The channels keep tapped rows (taps every 14 um) and take cells like the
bands, so the drivers of the SRAM address pins on the macros' side edges and
the lane repeaters stand in them. They carried soft placement blockages up to
place-03. Global placement counts those as blocked, so it lost a quarter of
its area and packed the bands at a density of 0.99, which overflowed there
(place-04).

Track budget across a row
-------------------------

A cut through the middle of a row crosses 322 um of channel and nothing else:
the macros block met1 to met4, and signals may not use met5. The vertical
layers give 700 met2 and 350 met4 tracks there, and the met4 straps take 68,
which leaves 982. Global routing reduces met2 by 35% and met4 by 10%, so about
710 tracks are counted on. ``flow/place.tcl`` counts the nets whose pins lie on
both sides of each cut after placement:

.. list-table::
   :header-rows: 1

   * - cut (run place-03)
     - channel
     - tracks after straps
     - nets across
   * - row 0, y 278 um
     - 322 um
     - 982
     - 653
   * - row 1, y 775 um
     - 322 um
     - 982
     - 671
   * - row 2, y 1,520 um
     - 322 um
     - 982
     - 846
   * - row 3, y 2,072 um
     - 322 um
     - 982
     - 633

The inner cuts carry the jitter buffer's read data and addresses of two lanes
(126 to 132 nets), the packetizer's and demapper's words for the far lanes (101
to 176), the scan enable tree (17 to 20), the clock gates' branches and the
scan chains, and several hundred nets of repair buffers on these buses. This
is about twice the 400 nets first estimated. At 60 um the cuts had 735 tracks
for up to 1,099 nets (place-b), and global routing overflowed in the channels.
At 100 um the channels are no longer where routing overflows (place-03): what
remains, 927 gcell edges short of tracks, lies in the centre band and the band
between rows 2 and 3.

Pins
----

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - place
   * - ``otn_rx_*``, ``otn_tx_*``
     - west
     - centre band, one met3 track apart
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
edges, so each supply reaches every macro on both sides every 27.2 um. Signals use met1 to
met4 only.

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
     - flops each (place-03)
   * - 0 to 12
     - ``core_clk``
     - 1,524 or 1,525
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
end. Stitching comes
after setup repair because the repair treats the untimed scan data pins as free
loads and rebuilt logic onto them, which broke 13 of 16 chains in place-d. The
scan enable then gets its buffer tree from slew repair, which
``flow/place.tcl`` runs with the test ports included.

Checks
------

``flow/check_floorplan.tcl`` reads a placed checkpoint (``IN``) with these
settings and exits 1 on any failure. It checks the utilization (at least 54%,
at most 68% once placed, the figure up to which this kit has routed clean), the
die area, that no cell stands in a macro halo, each macro's row, order, orientation, channel widths and top edge, each
pin's edge and the fabric data pins' rows, that signals end at the limits' top
layer and the grid uses met1, met4 and met5 with block pins on met5, and each
chain's domain, length, continuity through buffers and inverter pairs, and last
flop, and that ``scan_en`` drives no more than 40 pins directly. It was seen to
fail on a wrong orientation setting (check-01).

On place-03 the check fails on utilization alone: 69.5% once placed, because
slew and setup repair added 4,638 buffers on the long wires across the rows.
The worst paths at ss after placement, with the constraints' derates and
uncertainty, are long in the RTL: ``u_packetizer.g_path[4].write_half_q`` to
``u_packetizer.write_data_q`` (-1.99 ns, 14 gates) and
``u_apb_regs.read_addr`` to ``u_status.read_first`` (-0.35 ns); in place-02
``u_justification.s4_rate`` to ``u_justification.s5_rate`` (29 gates) missed
by 3.9 ns. All figures at placement rest on the SRAMs' typical view and are
estimates for paths through them.
