Tukums-ODUSAR integration notes
===============================

``odusar`` is one hard block in sky130hd with its 12 SRAM macros inside. A
chip places it whole, feeds its grid on met5 and connects its four clock
domains. The layout figures below are those of release 1.2, layout route-26
(SRAM arrangement ``split_banks``, 55% starting utilization, core width over
height 1.25). route-26 keeps release 1.0's floorplan, pins, grid, placement
and scan chains (route-11), as release 1.1 (route-21) did, so the figures of
those parts hold for all three releases; only the clock distribution,
routing and the ECO differ. The
ports and registers are specified in the *Tukums-ODUSAR interface*, and the
design behind them in the *Tukums-ODUSAR specification*.

Release 1.4 (route-45) carries the RTL repairs and was laid out anew in
release 1.2's outline with its pins. Sign-off's figures and the own checks,
all of which pass (signoff-15), are given in the README. Its netlist holds
129 spare islands
(``spare_NNN_*``, 1,935 cells): their combinational cells are tied and their
258 flops are scan chain members (chain lengths in the *Tukums-ODUSAR
floorplan*, section Scan). Release 1.3.1 (route-39) stays the base of the
metal-only ECO rehearsals. Clock and power figures below are release 1.2's
unless a later release is named.

Outline
-------

The die is 2,540.58 x 2,040.00 um, 5.183 mm2, with its origin at the lower
left corner, in releases 1.2 to 1.4. The core inside it is 2,520.34 x
2,018.24 um and starts at (10.12, 10.88) um. The outline, the macro places
and the pins are those of release 1.2; in release 1.4 standard cells filled
55.1% of the core that the macros and their halos leave when placement
started. All coordinates in these notes are
in um from the die's origin.

Pins
----

There are 657 signal pins and two supply pins. Pins on the west and east
edges are on met3 (0.8 x 0.3 um), those on the north and south edges on met2
(0.14 x 0.485 um).

.. list-table::
   :header-rows: 1
   :widths: 14 40 8 8 8 22

   * - group
     - ports
     - edge
     - layer
     - pins
     - place (route-11)
   * - ``otn_rx_*``
     - ``otn_rx_data[127:0]``, ``otn_rx_valid``, ``otn_rx_fp`` (in)
     - west
     - met3
     - 130
     - y 20.7 to 550.5
   * - ``otn_tx_*``
     - ``otn_tx_data[127:0]``, ``otn_tx_valid``, ``otn_tx_fp`` (out)
     - west
     - met3
     - 130
     - y 1,196.5 to 2,019.3
   * - ``fab_rx_*``
     - ``fab_rx_data[127:0]``, ``fab_rx_valid``, ``fab_rx_sop``,
       ``fab_rx_eop``, ``fab_rx_bytes[4:0]`` (in), ``fab_rx_ready`` (out)
     - east
     - met3
     - 137
     - data y 20.7 to 1,991.4, control y 994.5 to 1,076.1
   * - ``fab_tx_*``
     - ``fab_tx_data[127:0]``, ``fab_tx_valid``, ``fab_tx_sop``,
       ``fab_tx_eop``, ``fab_tx_bytes[4:0]`` (out), ``fab_tx_ready`` (in)
     - east
     - met3
     - 137
     - data y 47.3 to 1,722.1, control y 857.1 to 1,156.3
   * - ``apb_*``
     - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata[31:0]`` (in), ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr`` (out)
     - north
     - met2
     - 81
     - x 20.5 to 2,520.1
   * - scan and test
     - ``scan_in[15:0]`` (in), ``scan_out[15:0]`` (out), ``scan_en``,
       ``test_mode`` (in)
     - south
     - met2
     - 34
     - x 15.0 to 2,502.2
   * - clocks
     - ``core_clk``
     - east
     - met3
     - 1
     - y 1,026.46
   * -
     - ``otn_rx_clk``, ``otn_tx_clk``
     - west
     - met3
     - 2
     - y 281.86, 1,703.74
   * -
     - ``apb_clk``
     - north
     - met2
     - 1
     - x 1,389.43
   * - resets
     - ``core_rst_n``
     - east
     - met3
     - 1
     - y 1,009.46
   * -
     - ``otn_rx_rst_n``, ``otn_tx_rst_n``
     - west
     - met3
     - 2
     - y 564.74, 2,017.22
   * -
     - ``apb_presetn``
     - north
     - met2
     - 1
     - x 1,277.65
   * - supplies
     - ``VDD``, ``VSS``
     - over the core
     - met5
     - 2
     - 74 straps each, see Power grid

The layout fixes the edge of every group and two windows on the east edge.
``core_clk`` lies within 20 um of the height of the clock trunk point, which
the floorplan puts in the middle of the centre band at (1,270.3, 1,006.9). The
trunk thus runs straight west along the centre band from the pin to the root
and the regional gates, and never crosses an SRAM row, where the macros block
met1 to met4. The fabric control pins (valid, ready, sop, eop, bytes) and
``core_rst_n`` lie within 150 um of the same height. Within these rules the
pin placer chooses each position, so other runs can move pins along their
edge, and the abstract LEF of the run delivered is the reference. Note that
in route-11 the fabric data pins are spread along the whole east edge and are
not grouped by lane. Each ``scan_in[i]`` and ``scan_out[i]`` is moved below
the first and last flop of chain ``i`` when the chains are stitched. The
rules are described in the *Tukums-ODUSAR floorplan*, section Pins.

Signals inside the block use met1 to met4 only, and clock nets met3 and met4.

Power grid
----------

The block has one supply pair, ``VDD`` and ``VSS``. The SRAMs' own
``vccd1`` and ``vssd1`` pins are joined to them inside the block, so the chip
sees no other supply.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 24 36

   * - layer
     - direction
     - width
     - pitch for each net
     - extent
   * - met1
     - east to west
     - 0.48 um
     - every cell row (2.72 um)
     - rails along the rows
   * - met4
     - north to south
     - 1.6 um
     - 27.14 um
     - the core, joined to the rails and to met5
   * - met5
     - east to west
     - 1.6 um
     - 27.2 um
     - the whole core width, over the macros too

The two nets alternate, so a met5 strap stands every 13.6 um. Over each macro
the met5 straps drop onto its met4 supply pins. The met5 straps are the
block's supply pins. In route-11 there are 74 of each net, each from x 10.12
to 2,530.46, with ``VSS`` at y 23.68 + 27.2 k and ``VDD`` at y 37.28 + 27.2 k
(k = 0 to 73).

The chip's grid must join these straps on met5. The abstract LEF blocks li1
to met4 over the whole die and leaves met5 open, so that the chip's met5 can
reach the straps.

Sign-off's static IR analysis is given no feed points of its own, so it feeds
each net over the block's pins on their top layer, that is along every met5
strap at once. It takes the power of the functional mode at tt_025C_1v80,
adds 3.0 mW for each 512x32 macro and 2.0 mW for each 256x32 macro, and holds
each rail's drop to 2%. The block's figure is therefore the drop of its own
grid below the straps, 0.044% (0.79 mV) in release 1.2 (0.045% in release 1.1, 0.04% in
release 1.0), and says nothing about the package (run signoff-09).
The chip's drop up to the straps adds to it, and must fit in the chip's own
share of the supply budget.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 16 10 14 46

   * - clock
     - functional
     - shift
     - setup, hold uncertainty
     - source
   * - ``core_clk``
     - 10 ns (100 MHz)
     - 40 ns
     - 0.3, 0.05 ns
     - device PLL
   * - ``otn_rx_clk``
     - 11.95 ns (83.67 MHz)
     - 40 ns
     - 0.35, 0.05 ns
     - recovered by the OTU2 framer
   * - ``otn_tx_clk``
     - 11.95 ns (83.67 MHz)
     - 40 ns
     - 0.35, 0.05 ns
     - transmit synthesizer
   * - ``apb_clk``
     - 20 ns (50 MHz)
     - 40 ns
     - 0.5, 0.05 ns
     - the APB clock, source not stated

Each clock is created on its own port under the port's name in both modes. In
the functional mode the four clocks are asynchronous to each other, and the
block synchronizes every signal between them itself. In scan shift all four
run at 25 MHz, and each chain shifts on its own clock.

Nearly all logic runs on ``core_clk``, most of it behind one of 13 regional
clock gates that stand beside the clock root in the centre band. Each gate is
a ``sky130_fd_sc_hd__sdlclkp_4`` with its test enable on ``test_mode``. The
gates are enabled from the provisioning and from the units' own requests, so
the chip drives nothing for them but ``test_mode``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - gate
     - clocks
   * - ``clk_path[p]``, p = 0 to 7
     - the logic of path ``p``
   * - ``clk_demap``
     - the demapper
   * - ``clk_pack``
     - the packetizer
   * - ``clk_depack``
     - the depacketizer
   * - ``clk_map``
     - the mapper
   * - ``clk_status``
     - the counters and status
   * - none (``clk_free``)
     - receive frame tracking and JC decode, the transmit frame generator,
       both word FIFOs' core halves, the registers behind ``fab_tx_valid`` and
       ``fab_rx_ready``, the APB handshakes' core half, the gate enables and
       the reset synchronizer

The tx word FIFO also has 16 local gates, one for each word
(``u_line_tx.g_word[w].u_word_gate``), on a branch of their own off the
root; since release 1.2 they stand in an array beside their registers at the
west edge, about (150, 1,660) um, not beside their enable logic. The enables and their timing are described in the *Tukums-ODUSAR
clocks, resets and crossings*, section Regional gates.

Resets
------

Every reset port is active low and may be asserted and released at any time
with respect to its clock. Each has a two-flop ``reset_sync`` in its own
domain, which asserts at once and releases on the second edge of its clock
after the port rises. The core's units take the release one edge later
through their reset stages, all on the same edge.

.. list-table::
   :header-rows: 1
   :widths: 14 11 9 36 30

   * - port
     - domain
     - minimum low
     - clears
     - keeps
   * - ``core_rst_n``
     - ``core_clk``
     - 400 ns
     - all core logic and counters, the core's provisioning copy, both word
       FIFOs and the APB handshakes (their line and APB halves clear when
       they see the core down)
     - the APB registers, which are sent to the core again by themselves
       about 220 ns after the port rises, the FIFO storage and the SRAM
       contents
   * - ``apb_presetn``
     - ``apb_clk``
     - 400 ns
     - the APB registers and the APB half of the handshakes, and the core's
       provisioning copy returns to its defaults (no path provisioned)
     - the counters and the rest of the core
   * - ``otn_rx_rst_n``
     - ``otn_rx_clk``
     - 200 ns
     - ``line_rx`` and the rx word FIFO, so the receive side goes out of
       frame (counted in ``RX_FRAME_ERRORS``) and starts again by the start
       rule
     - the core, its provisioning and the counters
   * - ``otn_tx_rst_n``
     - ``otn_tx_clk``
     - 200 ns
     - ``line_tx`` and the tx word FIFO, whose words are lost, and
       ``otn_tx_valid`` stays low until the next word 0 of row 1
     - the core, its provisioning and the counters

The minimum lengths count with all four clocks running, and every clock must
run while its peers are in reset. The synchronizers alone need 60 ns for the
core reset, 16.1 ns for each line reset and no extra time for the APB reset,
so the lengths above leave a factor of six at least. While a domain is in
reset none of its ports accepts a transfer. ``fab_rx_ready`` and
``fab_tx_valid`` are low during a core reset, and ``apb_pready`` is low
during an APB reset and for two ``apb_clk`` cycles after it. The sequences
are given in the *Tukums-ODUSAR clocks, resets and crossings*, section
Resets, and the port behaviour in the *Tukums-ODUSAR interface*, section
Resets.

Port timing
-----------

Every budget below counts from the mean arrival of the port's clock at the
block's registers, with a minimum of 0. The constraints take as reference the
clock pin of the register whose arrival is nearest that mean, so that an
input delay of 4.2 ns leaves the framer 4.2 ns after the clock edge reaches
the block's registers and gives the block the rest of the period. The block
assumes a ``sky130_fd_sc_hd__buf_4`` (output ``X``) driving every input,
clock ports included, and 10 fF on every output.

.. list-table::
   :header-rows: 1
   :widths: 38 10 14 19 19

   * - ports
     - direction
     - clock
     - functional
     - shift
   * - ``otn_rx_data``, ``otn_rx_valid``, ``otn_rx_fp``
     - in
     - ``otn_rx_clk``
     - 4.2 ns
     - 10 ns
   * - ``otn_tx_data``, ``otn_tx_valid``, ``otn_tx_fp``
     - out
     - ``otn_tx_clk``
     - 4.2 ns
     - 10 ns
   * - ``fab_rx_data``, ``fab_rx_valid``, ``fab_rx_sop``, ``fab_rx_eop``,
       ``fab_rx_bytes``, ``fab_tx_ready``
     - in
     - ``core_clk``
     - 4.5 ns
     - 10 ns
   * - ``fab_tx_data``, ``fab_tx_valid``, ``fab_tx_sop``, ``fab_tx_eop``,
       ``fab_tx_bytes``, ``fab_rx_ready``
     - out
     - ``core_clk``
     - 4.5 ns
     - 10 ns
   * - ``apb_paddr``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``,
       ``apb_pwdata``
     - in
     - ``apb_clk``
     - 10 ns
     - 10 ns
   * - ``apb_prdata``, ``apb_pready``, ``apb_pslverr``
     - out
     - ``apb_clk``
     - 10 ns
     - 10 ns
   * - ``scan_in[i]``, ``scan_out[i]``
     - in, out
     - chain ``i``'s clock
     - at most 10 ns delay, no budget
     - 10 ns
   * - ``core_rst_n``, ``otn_rx_rst_n``, ``otn_tx_rst_n``, ``apb_presetn``
     - in
     - none
     - at most 10 ns delay, no hold check
     - at most 10 ns delay, no hold check
   * - ``scan_en``, ``test_mode``
     - in
     - static
     - held at 0
     - held at 1

The scan and reset ports carry a bound on their delay (``set_max_delay
-ignore_clock_latency``) in place of a budget, because they carry no data in
that mode or are asynchronous. Note that ``fab_tx_bytes[3:0]`` is always 0,
since every packet word carries 16 bytes.

Far end and fabric
------------------

The packet format and the sequence rules are the block's own. A far end of
another design must follow them, and in particular:

- it keeps each path's packets in order through the fabric; a packet that
  overtakes another makes the overtaken one count as lost,
- after a stop it stays silent for at least one multiframe (97.5 us) before
  it sends the path's packets again, starting at sequence 0 with the start
  bit, which the block's own receive side does by its start rule,
- the fabric's delay for one path varies by at most 10 us peak to peak,
- the fabric holds ``fab_tx_ready`` low for at most 0.25 us in every 1.63 us
  when all eight paths are provisioned.

Test
----

The block has full scan with muxed-D flops in 16 chains, each on one clock.
Two controls select the mode:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * -
     - functional
     - shift
     - capture
   * - ``test_mode``
     - 0
     - 1
     - 1
   * - ``scan_en``
     - 0
     - 1
     - 0
   * - clock gates
     - by their enables
     - forced on
     - forced on
   * - reset ports
     - through the synchronizers
     - straight to every register of the domain
     - straight to every register of the domain
   * - clocks
     - as in Clocks
     - 40 ns on all four
     - not stated
   * - constraints
     - functional mode
     - shift mode
     - none

To load the chains, drive ``test_mode`` and ``scan_en`` high and shift every
chain on its own clock at up to 25 MHz, with ``scan_in[i]`` and
``scan_out[i]`` timed against chain ``i``'s clock. The longest chain needs
1,538 shifts, 61.5 us at 25 MHz. For capture, ``scan_en`` goes low while
``test_mode`` stays high. No constraints cover the capture cycle and no clock
rate is stated for it. In both test modes the reset ports act on the
registers directly, so they must be held high unless a pattern uses them. The
scan shift simulation holds them high and runs the four clocks at 40 ns, each
on its own phase.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - chains
     - clock
     - flops each (route-11)
   * - 0 to 12
     - ``core_clk``
     - 1,537 (chains 0, 1, 3, 5, 7, 9 and 11) or 1,538 (chains 2, 4, 6, 8,
       10 and 12)
   * - 13
     - ``otn_rx_clk``
     - 1,208
   * - 14
     - ``otn_tx_clk``
     - 308
   * - 15
     - ``apb_clk``
     - 124

The chains hold 21,627 flops in all, at most 2,000 in a chain, and none ends
on the first stage of a synchronizer. The scan shift
simulation through every chain passed on route-11 (run signoff-05), on
route-21 (run signoff-07) and on route-26 (run signoff-09). Stitching is described in the *Tukums-ODUSAR
floorplan*, section Scan.

Hand-off views
--------------

``make handoff`` writes the views from the final database into
``build/odusar/handoff/``, and ``make handoff_check`` reads each one back. No
view is committed. The views of release 1.2 were written from route-26 and
each was read back (run signoff-09), as release 1.1's were from route-21 (run
signoff-07) and release 1.0's from route-11 (run signoff-05); handoff-01 shows each read-back failing on a broken copy.

.. list-table::
   :header-rows: 1
   :widths: 18 38 44

   * - view
     - file
     - contents and corner
   * - GDS
     - ``odusar.gds``
     - the routed layout merged with the cells' and SRAMs' layouts
   * - abstract
     - ``odusar.lef``
     - signal pins on met2 and met3, ``VDD`` and ``VSS`` as met5 straps,
       li1 to met4 blocked over the die, met5 open
   * - netlists
     - ``odusar.v``, ``odusar_power.v``
     - without physical cells (fill, taps and diodes), and with every cell
       and the supply connections
   * - parasitics
     - ``spef/odusar_ss_100C_1v60.spef``
     - ss, by ``rules.openrcx.sky130A.max.calibre``
   * -
     - ``spef/odusar_tt_025C_1v80.spef``
     - tt, by ``rules.openrcx.sky130A.nom.calibre``
   * -
     - ``spef/odusar_ff_n40C_1v95.spef``
     - ff, by ``rules.openrcx.sky130A.min.calibre``
   * - constraints
     - ``sdc/odusar_func.sdc``, ``sdc/odusar_shift.sdc``
     - each mode with propagated clocks, the port delays with their
       reference registers and every exception by name, for all three
       corners
   * - timing models
     - ``lib/odusar_MODE_CORNER.lib``, MODE ``func`` or ``shift``, CORNER
       ``ss_100C_1v60``, ``tt_025C_1v80`` or ``ff_n40C_1v95``
     - one model for each mode and corner, six in all

The extraction rules are the kit's, in ``libs.tech/openlane`` of sky130A. The
reference registers of the port delays in the hand-off SDCs were chosen with
all three corners loaded, so they can differ from those that a session of one
corner would choose.

Each timing model is written in a session of its own, from one corner's
parasitics and a copy of the mode's constraints without the driving cell,
because the driving cell would otherwise be counted into every arc. The
models keep the clock insertion delay in their clock tree arcs and carry no
OCV derate on their clock-to-output arcs. A reader of the models must
therefore propagate the clocks and apply the mode's derates (0.95 early and
1.05 late on cells and nets). Read so, the models of route-26 agreed with flat
timing within 30 ps at every corner and in both modes, on every data
port that the read-back compares (run signoff-09), route-21's within 30 ps
(run signoff-07) and route-11's within 31 ps (run signoff-05).

Memories
--------

The SRAM macros (``sky130_sram_2kbyte_1rw1r_32x512_8`` and
``sky130_sram_1kbyte_1rw1r_32x256_8``) have one Liberty view, at typical
(1.8 V, 25 C). The flow and sign-off read a run-time copy of it, which drops
the 0.04 ns slew limit on the address and mask pins that no cell meets and
gives every macro input a limit of 0.5 ns. The constraints give the macro
instances twice the derate of the other cells (0.90 early and 1.10 late) in
both modes.

Every figure that passes through a macro is therefore an estimate at ss and
ff, and so is every hold or setup check at a macro's pins:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - path
     - from
     - to
   * - jitter buffer read
     - ``dout1`` of each 512x32 macro (after the falling edge)
     - its lane register beside the macro
   * - assembly buffer read
     - ``dout1`` of each 256x32 macro (after the falling edge)
     - its lane register beside the macro
   * - SRAM address and enables
     - the registers that drive each macro's address and enables
     - ``addr0``, ``addr1``, ``csb0``, ``web0``, ``csb1``
   * - SRAM write data
     - the write data registers in front of each store
     - ``din0``
   * - slew at SRAM inputs
     - any driver
     - every macro input, against the 0.5 ns of the run-time view

The write masks are tied to all ones in the wrappers, so ``wmask0`` carries
no timed path. The IR analysis takes the macros' power as fixed figures, not
from the view. The timing models of every corner time the macros at typical
too (run handoff-01).
