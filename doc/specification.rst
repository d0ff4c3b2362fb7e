Tukums-ODUSAR specification
===========================

Tukums-ODUSAR is the ODU0-over-packet segmentation and reassembly engine of a
10G packet-optical access device. In the receive direction it demaps up to
eight ODU0 clients from the tributary slots of one ODU2 (GMP, ODTU2.1) and
cuts each into packets for the fabric. In the transmit direction it takes
packets from the fabric, restores their order and fills losses in a jitter
buffer, and maps each client back into its slot with a ``Cm`` that follows the
buffer fill. It is one flat level, ``odusar``, in sky130hd at 100 MHz
(ss, 1.60 V, 100 C), with 12 SRAM macros.

What the ports and registers show is in the *Tukums-ODUSAR interface*; this
document is the design behind it.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - job
   * - ``line_rx``
     - otn_rx_clk, core_clk
     - port registers, row tracking, the 8-deep rx word FIFO
   * - ``gmp_demapper``
     - core_clk
     - frame and multiframe tracking, JC decode, per-path sigma-delta and byte compaction
   * - ``packetizer``
     - core_clk
     - per-path sequence numbers, assembly buffer writes, packet queue and egress
   * - ``depacketizer``
     - core_clk
     - header, length and sequence checks, ODU-AIS fill, jitter-buffer writes
   * - ``justification``
     - core_clk
     - per-path fill filter giving ``Cm`` and ``Cn`` for the next multiframe
   * - ``gmp_mapper``
     - core_clk
     - frame generator, jitter-buffer read scheduler, sigma-delta distributor, transmit word assembly, JC bytes
   * - ``line_tx``
     - core_clk, otn_tx_clk
     - the 16-deep tx word FIFO, line slot timing, port registers
   * - ``status``
     - core_clk
     - per-path counters and status, snapshot copies for the APB side
   * - ``apb_regs``
     - apb_clk, core_clk
     - APB3 completer, provisioning registers, the apply and snapshot handshakes
   * - ``clock_control``
     - core_clk
     - core reset synchronizer, regional clock gates and their enable registers

The SRAMs, clock gates and synchronizers stand behind the wrappers
``sram_512x32``, ``sram_256x32``, ``clock_gate``, ``sync_bits`` and
``reset_sync``. Every per-path part is a generate loop over ``PATHS``.

Data flow
---------

Receive: otn_rx port registers, rx word FIFO (otn_rx_clk to core_clk),
demapper, packetizer, assembly buffer, egress, fab_tx ports.

Transmit: fab_rx ports, depacketizer, jitter buffer, mapper with the
justification filter, tx word FIFO (core_clk to otn_tx_clk), otn_tx port
registers.

The rx word FIFO entry is 130 bits: the word, a frame-pulse flag and an
overhead flag that marks word 0 of each row. line_rx takes the first word
after each FEC gap as word 0. With no receive path provisioned it writes
only the overhead words, so frame tracking and JC decode go on while
the rest of the receive side is stopped. It switches between the two only at
a frame pulse, so a row always carries 0 or 238 payload words, and the
demapper tells from the count which kind of row it received.

The tx word FIFO entry has the same 130 bits. The frame generator in the
mapper writes every word of the frame, overhead included, as fast as the FIFO
has room; line_tx sends them at line timing and restarts that timing at the
first overhead word with the frame-pulse flag.

Memories
--------

.. list-table::
   :header-rows: 1

   * - store
     - macros
     - organisation
     - port 0
     - port 1
   * - jitter buffer
     - 8 x ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 1,024 words of 128 bits in 2 banks (bank = path bit 2) of 4 lanes (lane ``r`` = bits ``32r+31`` to ``32r``); path ``p`` owns 128 words
     - depacketizer writes
     - mapper reads
   * - assembly buffer
     - 4 x ``sky130_sram_1kbyte_1rw1r_32x256_8``
     - 256 words of 128 bits in 4 lanes; path ``p`` owns 32 words, two packets used in turn
     - packetizer writes
     - egress reads

The macros give read data after the falling edge of the read clock, so a read
address registered on one rising edge gives data that a register beside the
macro takes on the next. Only typical Liberty exists for them, so their paths
are estimates.

Clocks and gating
-----------------

core_clk runs all processing. otn_rx_clk and otn_tx_clk run only the port
registers, the row tracking and the line halves of the word FIFOs; apb_clk
runs only the APB completer and its registers.

The core clock is gated in regions. There is one regional gate per path
(``clk_path[p]``) and one for each of the demapper, packetizer, depacketizer,
mapper and status, 13 in all at ``PATHS`` = 8. All are ``clock_gate``
instances (``sky130_fd_sc_hd__sdlclkp_4``) with the test enable on
``test_mode``, placed together beside the clock root. Logic that must never
stop runs on the ungated branch ``clk_free``: receive frame and multiframe
tracking, JC decode with each slot's last good ``Cn``, the transmit frame
generator, both word-FIFO core halves, the registers that drive
``fab_tx_valid`` and ``fab_rx_ready``, the APB handshake core half, the gate
enable registers and the reset synchronizer.

Each gate's enable is a register on ``clk_free``, set one cycle ahead from a
decode of the provisioning copy and of the units' requests to stay on, so a
region's clock runs from the second edge after its decode rises to the second
edge after it falls. The requests are registers on ``clk_free`` as well, and
follow the events below by one cycle. Turning on comes only from ungated
signals, so a stopped region never has to wake itself.

.. list-table:: Regional clocks
   :header-rows: 1
   :widths: 16 84

   * - gate
     - on while
   * - ``clk_path[p]``
     - the path is provisioned in either direction, or one of its four
       requests is high. The demapper's runs from the receive multiframe
       boundary at which the path starts running to 8 cycles after it stops,
       which is at the first receive boundary after its ``PROV_RX`` bit
       clears, or at a loss of frame (a frame pulse missing for 1,300
       cycles included). The packetizer's is high while the demapper hands
       it the path's running client stream and for 2 cycles after. The
       depacketizer's is high while the path's buffer is out of the sync
       state, which it leaves on the first edge after its ``PROV_TX`` bit
       clears. The mapper's is high while the frame generator announces or
       forces the path's ``Cm``, which ends at its second multiframe boundary
       after the ``PROV_TX`` bit clears (the third, where the bit clears in
       the last 5 cycles before a boundary), and while the path's staging or
       head holds a word, a read is wanted or an underflow is pending
   * - ``clk_demap``
     - any receive path is provisioned, or a demapper path request is high
   * - ``clk_pack``
     - any receive path is provisioned, or the packetizer holds work: a
       running client stream, an open or queued packet, or a word in egress
       or on fab_tx waiting for ``fab_tx_ready``
   * - ``clk_depack``
     - any transmit path is provisioned, or a packet for a provisioned path
       is in the port or the decision pipeline, an ODU-AIS fill runs, or one
       of its event pulses is high
   * - ``clk_map``
     - any transmit path is provisioned, a mapper path request is high, a
       jitter-buffer read is in flight, or the filter starts or runs; the
       start pulse comes at frame 7 of every frame generator multiframe,
       with paths provisioned or not
   * - ``clk_status``
     - any other enable register was set in the cycle before, or a snapshot
       read is in progress

A unit's clock request must still be high in the cycle that ends with the
edge setting its last event pulse, so that the status unit sees the pulse.
The line counters run on ``clk_free``. With no path provisioned and nothing
left to drain, every gate is off but for one edge of ``clk_map`` at each
filter start and one of ``clk_status`` a cycle later. The idle power figure
rests on this, and the testbench checks it through the snapshot timing of
the *Tukums-ODUSAR clocks, resets and crossings*, section Snapshot.

Provisioning
------------

An apply copies ``PROV_RX``, ``PROV_TX`` and ``TX_CM_NOMINAL`` into the core
through a toggle handshake. A path's gate turns on in the cycle after the copy
changes. Each direction then leaves its synchronous clear at its own
multiframe boundary: receive at the boundary that the start rule of the
*Tukums-ODUSAR interface* gives, transmit at the next multiframe of the frame
generator, whose JC bytes then announce the path's first ``Cm``. So the slot
data and the JC bytes sent always agree.

Justification filter
--------------------

The filter keeps each transmit path's buffer near its centre of 56 words. It
runs once a multiframe for each path in the run state, at the first word of
frame 7 (MFAS[2:0] = 7) of the frame generator's multiframe ``N-1``, and
gives ``Cm`` and ``Cn`` for multiframe ``N+1``, which the JC bytes in
multiframe ``N`` carry (path 0's JC bytes come in the first frame of ``N``, so
the filter cannot wait for ``N`` itself). ``F`` is the fill recorded at the
sequence decision of the path's last accepted packet, the low point of the
fill's saw tooth, so that the loop settles at the centre; ``C`` is
``TX_CM_NOMINAL``:

.. code-block:: text

   e    = F - 56                                   signed
   acc  = clamp(acc + e, -32768, 32767)            integrator
   R    = 1024 C + 256 e + acc                     rate in 1/1024 byte
   R    = clamp(R, max(0, 1024 (C - 64)), 1024 (C + 64))
   s    = phase + (R mod 1024)
   Cm   = floor(R / 1024) + floor(s / 1024)        then at most min(C + 64, 15232)
   phase = s mod 1024
   Cn   = phase

On entering the run state ``acc`` and ``phase`` are 0. The proportional gain
of 1/4 byte per word and the integral gain of 1/1,024 byte per word and
multiframe give a second-order loop with a natural period of about 800
multiframes (78 ms) and a damping factor of 1, which tracks a clock offset of
up to 2,000 ppm. Outside the run state ``Cm`` is ``C`` and ``Cn`` is 0.

Resets and crossings
--------------------

Each reset port has a ``reset_sync`` in its own domain (asynchronous
assertion, release after two edges). In test mode the synchronizer passes the
port straight through.

A reset must never clear a register that feeds running logic in another
domain. Each crossing half therefore takes only its own domain's reset
asynchronously. The state of the peer's reset reaches it through a
``sync_bits`` synchronizer, which blocks the half's outputs at once (FIFO
empty or full, no handshake event) and then clears it synchronously. The
pointers and toggles that cross are synchronized through one stage more than
the peer-reset state, so the block always arrives before the first pointer
change of a reset. A half leaves its clear only when the peer's up register has passed its
synchronizer, and the minimum reset lengths make sure that the peer was
cleared by then, so both halves restart together from empty. The
minimum reset lengths of the interface allow the slowest peer to see the
reset through these stages with margin.

.. list-table::
   :header-rows: 1

   * - from, to
     - scheme
   * - otn_rx_clk to core_clk
     - rx word FIFO, 8 deep: Gray pointers through synchronizers, entries held until read
   * - core_clk to otn_tx_clk
     - tx word FIFO, 16 deep, the same structure
   * - apb_clk and core_clk
     - apply: request toggle and acknowledge toggle; snapshot: request toggle, the core copies the register into a holding register, acknowledge toggle
   * - core_clk to the line clocks
     - the receive data enable and the peer reset states, through synchronizers
   * - each reset port
     - ``reset_sync`` in its own domain

Every crossing path has a ``set_max_delay`` of at most 10 ns with a hold false
path.

Scan
----

Full scan with muxed-D flip-flops (``sdfrtp``, ``sdfxtp``), swapped in after
the floorplan and stitched by location after the first global placement.
Chains never mix clock domains: chains 0 to 12 on core_clk, 13 on otn_rx_clk,
14 on otn_tx_clk and 15 on apb_clk, each of 2,000 flip-flops at most. No chain
ends on the first stage of a synchronizer.
