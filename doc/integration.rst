Tukums-ODUSAR integration notes
===============================

``odusar`` is one hard block with 12 SRAM macros inside. These notes give
what a chip team needs to place it and connect it. The ports and registers
are in the *Tukums-ODUSAR interface*, the design in the *Tukums-ODUSAR
specification*.

Placement and supplies
----------------------

The block's supply pins ``vccd1`` and ``vssd1`` are on met5. Signals use met1
to met4 only, and the block's own grid uses met4 and met5, so the top level
must not route over the block on met4 or met5 except on its own grid, joined
to the block's met5 straps. The otn pins are on the west edge, the fabric pins
on the east edge beside the SRAM row of their lane, APB on the north edge and
the test pins on the south edge; ``core_clk`` enters on the east edge at the
height of the centre band. The *Tukums-ODUSAR floorplan* gives the outline
and the pin positions.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
   * - ``core_clk``
     - 10 ns
     - device PLL
   * - ``otn_rx_clk``
     - 11.95 ns
     - recovered by the OTU2 framer
   * - ``otn_tx_clk``
     - 11.95 ns
     - transmit synthesizer
   * - ``apb_clk``
     - 20 ns
     - system bus

The four clocks are asynchronous to each other, and the block synchronizes
every signal between them itself. Each reset port may be asserted
asynchronously and released asynchronously; the block synchronizes the
release in each domain. Each must be held low for at least its minimum time
(core and APB 400 ns, each line reset 200 ns), counted with all four clocks
running.

Port timing
-----------

Input and output budgets are taken from the mean clock arrival at the
block's registers: 4.2 ns on the otn ports, 4.5 ns on the fabric ports and
10 ns on APB, with a minimum of 0. The block assumes a ``sky130_fd_sc_hd__buf_4``
driving each input and 10 fF on each output.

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

Scan uses 16 chains: 0 to 12 on ``core_clk``, 13 on ``otn_rx_clk``, 14 on
``otn_tx_clk`` and 15 on ``apb_clk``. For shift, drive ``test_mode`` and
``scan_en`` high and shift each chain on its own clock at up to 25 MHz. In
functional mode both must be 0. With ``test_mode`` high the clock gates pass
their clocks and each reset port acts directly on its domain's registers.

Memories
--------

The SRAM macros have a typical view only. Timing figures for paths through
them are estimates, and the block's constraints give the macro instances 10%
of extra derate for that reason.
