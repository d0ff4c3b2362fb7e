Tukums-ODUSAR interface
=======================

Tukums-ODUSAR carries up to ``PATHS`` ODU0 clients (8 planned, 4 to 8 legal)
between one ODU2 line and a packet fabric. This document gives what can be seen
at the ports and registers, fully enough to verify the block from it. The
internal design is in the *Tukums-ODUSAR specification*.

Path ``p`` (0 to ``PATHS``-1) always occupies tributary slot ``p+1`` of the
ODU2. Slots above ``PATHS`` are sent empty and ignored on receive.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - port
     - dir
     - clock
     - meaning
   * - ``otn_rx_clk``
     - in
     -
     - receive line clock, 83.67 MHz (11.95 ns), from the framer
   * - ``otn_rx_rst_n``
     - in
     - async
     - receive line reset, active low
   * - ``otn_rx_data[127:0]``
     - in
     - otn_rx_clk
     - ODU2 word; bits 127:120 hold the first byte on the line
   * - ``otn_rx_valid``
     - in
     - otn_rx_clk
     - word present; low in the OTU2 FEC gaps
   * - ``otn_rx_fp``
     - in
     - otn_rx_clk
     - frame pulse, with the first word of row 1 (qualified by valid)
   * - ``otn_tx_clk``
     - in
     -
     - transmit line clock, 83.67 MHz
   * - ``otn_tx_rst_n``
     - in
     - async
     - transmit line reset, active low
   * - ``otn_tx_data[127:0]``, ``otn_tx_valid``, ``otn_tx_fp``
     - out
     - otn_tx_clk
     - transmit ODU2 words, same format as receive
   * - ``fab_tx_data[127:0]``
     - out
     - core_clk
     - packet word to the fabric
   * - ``fab_tx_valid``, ``fab_tx_ready``
     - out, in
     - core_clk
     - a word moves on a cycle with both high
   * - ``fab_tx_sop``, ``fab_tx_eop``
     - out
     - core_clk
     - first and last word of a packet
   * - ``fab_tx_bytes[4:0]``
     - out
     - core_clk
     - valid bytes in the word, always 16
   * - ``fab_rx_data[127:0]``, ``fab_rx_valid``, ``fab_rx_ready``, ``fab_rx_sop``, ``fab_rx_eop``, ``fab_rx_bytes[4:0]``
     - in, in, out, in, in, in
     - core_clk
     - packet words from the fabric, same protocol
   * - ``core_clk``
     - in
     -
     - core clock, 100 MHz
   * - ``core_rst_n``
     - in
     - async
     - core reset, active low
   * - ``apb_clk``
     - in
     -
     - APB clock, 50 MHz
   * - ``apb_presetn``
     - in
     - async
     - APB reset, active low
   * - ``apb_paddr[11:0]``, ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pwdata[31:0]``
     - in
     - apb_clk
     - APB3 requester signals
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - apb_clk
     - APB3 completer signals
   * - ``scan_en``
     - in
     - static
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - static
     - forces every clock gate on and takes each reset straight from its port; 0 in functional mode
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - per chain
     - scan chains 0 to 12 on core_clk, 13 on otn_rx_clk, 14 on otn_tx_clk, 15 on apb_clk

The four clocks are asynchronous to each other. Every output is driven from a
register of its clock, except ``apb_pready``, ``apb_prdata`` and
``apb_pslverr``, which are registered in the APB domain as well.

ODU2 line format
----------------

The framer delivers the ODU2 frame of 4 rows by 3,824 bytes as 128-bit words,
239 words a row and 956 a frame. Words carry no gaps inside the ODU2 part; the
OTU2 FEC columns appear as 16 cycles with ``otn_rx_valid`` low at the end of
each row, so a row takes 255 clock cycles and a frame 1,020. Byte ``b`` of a
word (0 to 15) sits at bits ``127-8b`` down to ``120-8b``.

Word 0 of each row holds columns 1 to 16, the overhead. The other 238 words of
the row are payload: byte ``k`` and byte ``k+8`` of each of them (``k`` = 0 to
7) belong to tributary slot ``k+1``, so every payload word carries exactly two
bytes of each slot, 1,904 bytes a frame and 15,232 bytes a multiframe.

.. list-table:: Overhead bytes used by the block (word 0 of a row)
   :header-rows: 1

   * - row
     - byte 0 to 5
     - byte 6
     - byte 14
     - byte 15
   * - 1
     - FAS, ``F6 F6 F6 28 28 28``
     - MFAS
     - JC4
     - JC1
   * - 2
     -
     -
     - JC5
     - JC2
   * - 3
     -
     -
     - JC6
     - JC3
   * - 4
     -
     -
     - 0
     - 0

The GMP multiframe is 8 frames, numbered by MFAS bits 2:0. The frame with
MFAS[2:0] = ``s`` carries the justification control (JC) bytes of slot
``s+1``, so each slot gets one set a multiframe. Other overhead bytes are
ignored on receive and sent as 0 on transmit, except FAS and MFAS, which the
transmit frame generator writes (MFAS counts frames modulo 256).

Justification control
~~~~~~~~~~~~~~~~~~~~~

The JC bytes sent in multiframe ``N`` give ``Cm`` and ``Cn`` for the slot's
multiframe ``N+1``.

.. list-table::
   :header-rows: 1

   * - byte
     - content
   * - JC1
     - ``Cm[13:6]``
   * - JC2
     - ``{Cm[5:0], 2'b00}``
   * - JC3
     - CRC-8 of JC1 and JC2
   * - JC4
     - ``Cn[9:2]``
   * - JC5
     - ``{Cn[1:0], 6'b000000}``
   * - JC6
     - ``{CRC-5 of Cn, 3'b000}``

The CRC-8 uses the generator x^8 + x^3 + x^2 + 1 and the CRC-5 the generator
x^5 + x + 1, both over the bits in transmission order (JC1 bit 7 first, ``Cn``
bit 9 first) from an all-zero start, with no final inversion. ``Cm`` is the
number of client bytes in the slot's multiframe (0 to 15,232). ``Cn`` is the
sender's residual phase, the part of a client byte in units of 1/1,024 byte
that its rate had carried beyond the whole bytes sent so far. The receive side
passes it on in the packet header; the transmit side sends the phase of its
justification filter.

On receive, a ``Cm`` whose CRC-8 fails, or that is above 15,232, is not taken:
the slot keeps its previous ``Cm`` and the path's ``RX_JC_ERRORS`` counter
counts one. A ``Cn`` whose CRC-5 fails is not taken either and is counted the
same way, at most one count a frame.

Data and stuff bytes
~~~~~~~~~~~~~~~~~~~~

Within a multiframe the payload bytes of a slot are numbered ``j`` = 1 to
15,232 in line order (rows 1 to 4 of frame 0, then frame 1, and so on; in a
word, byte ``k`` before byte ``k+8``). Byte ``j`` carries client data when
``(j * Cm) mod 15232 < Cm``; all other bytes are stuff. Client bytes fill the
data positions in order. Stuff bytes are sent as ``00`` and ignored on
receive. A slot with ``Cm`` = 0 carries no data.

ODU-AIS is sent as client bytes ``FF``.

Packet format
-------------

A packet is 17 words: one header word then 16 payload words of 256 client
bytes in order, bits 127:120 first. ``sop`` is high on the header word,
``eop`` on the last payload word, and ``bytes`` is 16 on every word.

.. list-table:: Header word
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 127:120
     - format
     - ``01``
   * - 119:113
     - reserved
     - 0 on transmit, ignored on receive
   * - 112
     - start
     - first packet since the receive path started
   * - 111:104
     - path
     - ``p``
   * - 103:88
     - sequence
     - per-path packet number, modulo 2^16, 0 for the first packet after a start
   * - 87:74
     - cm
     - ``Cm`` in force for the multiframe in which the packet's first payload byte was received
   * - 73:64
     - cn
     - the last ``Cn`` with a good CRC-5 that the slot's JC bytes carried
       before that multiframe
   * - 63:0
     - reserved
     - 0 on transmit, ignored on receive

To the fabric (fab_tx)
~~~~~~~~~~~~~~~~~~~~~~

Each running receive path sends its client stream as packets. Packets of one
path leave in sequence order. Packets of different paths leave in the order in
which they were completed; packets completed in the same cycle leave lowest
path first. A packet's words leave in order, and ``fab_tx_valid`` may be low
between them. Once ``fab_tx_valid`` is high it stays high, with the word
unchanged, until ``fab_tx_ready`` is high.

Each path has two packet buffers, used in turn, so a packet needs the buffer
of the packet before the previous one. When its first 16 client bytes are
complete while egress has not yet read all of that earlier packet, the new
packet is dropped: its sequence number is spent (the far end fills it with
ODU-AIS) and ``RX_DROPPED`` counts it. With all ``PATHS`` = 8 paths completing on the same
word early in a row, the fabric may hold ``fab_tx_ready`` low for up to
0.25 us in every 1.63 us without a drop.

A receive path starts at the first multiframe boundary for which the whole
previous multiframe was received whole after the path was provisioned, and
the JC bytes of its slot in that multiframe gave a ``Cm`` with a good CRC-8.
Whole means eight frames with consecutive MFAS, every row holding 238 payload
words, in frame throughout. Client
byte 0 of the first packet (start bit set, sequence 0) is the first data byte
of that multiframe. Only sequence 0 carries the start bit; if that packet is
dropped for a full buffer, no packet of the run carries it. A receive path
that is deprovisioned stops at the next
multiframe boundary: the packet it was filling is discarded, and completed
packets are still sent. On loss of frame every running path stops in the same
way and starts again by the same rule.

The receive side takes the first word after a cycle with ``otn_rx_valid`` low
as word 0 of a row. It is in frame while word 0 of every row comes after 0 or
238 payload words and ``otn_rx_fp`` is high on every fourth one. It is out of
frame from the first word that breaks this, or after 1,300 core cycles with no
frame pulse, and ``RX_FRAME_ERRORS`` counts one (a receive line reset counts
too). While a receive path is provisioned, a short row is thus found at the
next row's word 0 and a long row at its 239th payload word. With none
provisioned, either is found by the end of the following row. It is in frame
again at the next frame pulse after the word that broke the rule. Packets
completed inside a row of the wrong length, before the loss of frame is seen,
are sent with their bytes shifted.

From the fabric (fab_rx)
~~~~~~~~~~~~~~~~~~~~~~~~

A packet is malformed when its first word lacks ``sop``, its format is not
``01``, its path is ``PATHS`` or above, it has other than 17 words, or a word
has ``bytes`` other than 16. A malformed packet is discarded and counted in
``TX_MALFORMED``; words up to the next ``sop`` are discarded with it. A
well-formed packet for a path that is not provisioned for transmit is
discarded and counted in ``TX_DISCARDED``.

Each transmit path keeps a jitter buffer of 128 words. The path is in one of
four states, read in ``PATH_STATUS``:

.. list-table::
   :header-rows: 1

   * - state
     - code
     - slot content
     - leaves when
   * - sync
     - 0
     - ODU-AIS
     - a packet is accepted as the path's first
   * - prefill
     - 1
     - ODU-AIS
     - the buffer holds 64 words
   * - centre
     - 2
     - ODU-AIS, while the buffer is read at the line rate
     - 32 more packets have been accepted
   * - run
     - 3
     - client data from the buffer
     - a resynchronization

In the sync state the first well-formed packet for the path is accepted
whatever its sequence number. In the other states let ``d`` be the packet's
sequence number minus the expected one, as a signed 16-bit number:

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - start bit set
     - resynchronize, taking this packet as the first
   * - ``d`` = 0
     - written; if it does not fit, resynchronize, taking it as the first
   * - ``d`` < 0
     - late or duplicate: dropped, counted in ``TX_LATE``; the fourth such packet in a row resynchronizes, taking it as the first (counted in ``TX_RESYNCS`` and ``TX_PACKETS``, not in ``TX_LATE``)
   * - 1 <= ``d`` <= 3, prefill state
     - resynchronize, taking this packet as the first
   * - 1 <= ``d`` <= 3, centre or run state
     - ``d`` packets lost: 16 words of ODU-AIS are written for each, then the packet, counted in ``TX_LOST``; if they do not all fit, resynchronize, taking the packet as the first
   * - ``d`` >= 4
     - resynchronize, taking this packet as the first

The expected sequence number is one above the last packet written. The late
count is the number of packets dropped as late since the last packet written;
every written packet and every resynchronization clears it, and a packet with
the start bit is never counted as late. A resynchronization clears the buffer,
counts one in ``TX_RESYNCS`` and enters the prefill state with the packet
written as the first. Reading stops at the header's decision, so the slot
carries ODU-AIS while the packet is written. ``TX_RESYNCS`` also counts each fall to the sync state
at an underflow, in the run state or at a fill of -64 in the centre state. A
first packet taken in the sync state and a deprovisioning count nothing. The
buffer also resynchronizes, to the sync state, when the mapper needs a word and
finds it empty in the run state. The bytes already read from the buffer but
not yet sent, less than two buffer words, are then dropped and ODU-AIS follows
at once. A packet being written when the path underflows is written to its end
and becomes the first packet of a new prefill, counted in ``TX_PACKETS`` and
not again in ``TX_RESYNCS``. In the sync and prefill states nothing is read.
The fill that a sequence decision uses counts
every word of the packets decided before it, lost packets' ODU-AIS included,
whether or not their writes have finished. Provisioning is checked at the
header and again at the packet's last word.

The sequence decision is made at the header, before the end of the packet
is known. A packet with a gap of ``d`` that turns out to be malformed after
its header therefore still has its ``d`` packets of ODU-AIS written and
counted in ``TX_LOST``, and the expected sequence number moves past them to
the malformed packet's own number. Only the packet's own words are
discarded. For example, when packet 10 is lost and packet 11 arrives with a
bad byte count in its eighth word, 16 words of ODU-AIS are written for 10,
and a good copy of 11 that follows is written as the next packet with
``d`` = 0.

A resynchronization decided at the header stands in the same way when the
packet turns out to be malformed. At the word that shows the packet
malformed, the buffer is cleared, ``TX_RESYNCS`` counts one and the path goes
to the sync state, since there is no packet to take as the first. For
example, when the header of packet 40 finds the buffer too full and a
``sop`` ends the packet after its fourth word, ``TX_RESYNCS`` counts one at
that ``sop``, no word of the buffer from before packet 40 is sent any more,
and a good copy of 40 that follows is accepted as the path's first packet.

In the centre state the read point moves at the line rate without reading
the buffer, and may pass the write point: the fill (words decided less words
read) is counted signed. A packet there is written unless it would take the
fill above 192 words, and the path resynchronizes to sync when the fill falls
to -64. The fill at each accepted packet's sequence decision is recorded as
``Fmin`` and ``Fmax`` over the state. At the last word of the 32nd packet the
read point moves forward by ``floor((Fmin + Fmax) / 2) - 56`` words (back,
where that is negative), so that the observed variation is centred in the
buffer, and client data starts at the new read point. If the header fill of
the 32nd packet less this move is above 112 - 16 ``d``, the read point does not
move; the path resynchronizes at the packet's last word instead, taking the
packet as the first (counted in ``TX_RESYNCS``). The packet that ends prefill
is not one of the 32. The tolerance below is for a fabric that keeps
each path's packets in order, and for a far end that stays silent for at
least one multiframe before it starts again. As a result, a fabric
delay that varies by up to 10 us peak to peak, whose extremes occur within the
32 packets of the centre state, passes without loss. A wider variation, or one
that first appears later, ends in a resynchronization.

While fab_rx accepts ODU-AIS fill, ``fab_rx_ready`` is low for at most
1 + 16 ``d`` cycles, so at most 49, within the bound of 64. A ``sop`` that
comes within two words after a header waits until that header's decision has
acted, so ``fab_rx_ready`` is also low for up to two cycles after a header
that such a ``sop`` cuts short, and where that packet has a gap the
1 + 16 ``d`` cycles include them. Otherwise ``fab_rx_ready`` is low only
while the core is in reset and for a few cycles after.

To the line (otn_tx)
~~~~~~~~~~~~~~~~~~~~

The transmit side always sends ODU2 frames at the rate of ``otn_tx_clk``: 239
words with ``otn_tx_valid`` high, then 16 cycles low, ``otn_tx_fp`` with
word 0 of row 1. A transmit path that is provisioned leaves its slot empty
(``Cm`` = 0 in the JC bytes) until the first multiframe boundary after the
apply; the JC bytes of that multiframe announce ``Cm`` for the next, and data
(ODU-AIS or client bytes, by the state above) starts with the next multiframe.
Deprovisioning works the other way round: the JC bytes of the next multiframe
announce ``Cm`` = 0 and the slot is empty from the multiframe after.

While a path's buffer is not in the run state its ``Cm`` is ``TX_CM_NOMINAL``
and its ``Cn`` is 0. In the run state the justification filter sets ``Cm`` and
``Cn`` for each multiframe from the buffer fill, always within
``TX_CM_NOMINAL`` +/- 64 and never above 15,232. The filter is given in the *Tukums-ODUSAR
specification*, section Justification filter.

``otn_tx`` never lacks a word in a valid cycle; ``TX_UNDERRUNS`` counts the
cycles in which it did, and must read 0. After an underrun, line_tx sends an
all-zero word in the slot and the following words go one slot late until the
next row start, where it starts again at the next word 0 of row 1.

APB registers
-------------

APB3, 32-bit, word addresses. An access to an address with ``apb_paddr[1:0]``
not 0, to an address that is not in the map, or a write to a read-only
register, ends with ``apb_pslverr`` high and has no effect. Registers of the
APB side end with no wait state. Registers of the core side are read through a
snapshot: ``apb_pready`` stays low until the core has copied the register,
at most 16 apb_clk cycles; such a read while the core is not ready (in reset,
or sending the provisioning again after a reset) ends at once with
``apb_pslverr`` high. A status word (``LINE_STATUS``, ``PATH_STATUS``) is
copied in one core cycle, so its fields always belong together. Between
transfers ``apb_prdata`` keeps its value, and it changes only in the cycle in
which ``apb_pready`` rises.

.. list-table:: APB side
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x000
     - ``ID``
     - R
     - 0x4F445530
     - block identifier
   * - 0x004
     - ``CONFIG``
     - R
     - ``PATHS``
     - bits 3:0 ``PATHS``
   * - 0x010
     - ``PROV_RX``
     - RW
     - 0
     - bit ``p``: path ``p`` receives (bits ``PATHS`` and up read 0)
   * - 0x014
     - ``PROV_TX``
     - RW
     - 0
     - bit ``p``: path ``p`` transmits (bits ``PATHS`` and up read 0)
   * - 0x018
     - ``TX_CM_NOMINAL``
     - RW
     - 15,168
     - bits 13:0, nominal transmit ``Cm`` (outside the run state a value above 15,232 acts as 15,232)
   * - 0x01C
     - ``APPLY``
     - RW
     - 0
     - write 1 to bit 0 to send ``PROV_RX``, ``PROV_TX`` and ``TX_CM_NOMINAL`` to the core; read: bit 0 busy (also while the registers are sent again after a core reset), bit 1 core ready

A write to ``APPLY`` while busy or while the core is not ready ends with
``apb_pslverr`` and has no effect; after a core reset the values are sent
anyway once the core is ready. After an APB reset nothing is sent, since the
core's copy is already at its defaults, and a core-register read decoded in
the first four apb_clk cycles after ``apb_presetn`` rises ends with
``apb_pslverr``. Writes to ``PROV_RX``, ``PROV_TX`` and ``TX_CM_NOMINAL`` take effect at
the next apply. The core uses all three values of one apply together.

.. list-table:: Core side, read only
   :header-rows: 1

   * - address
     - name
     - content
   * - 0x040
     - ``LINE_STATUS``
     - bit 0 receive in frame
   * - 0x044
     - ``RX_FRAME_ERRORS``
     - counter
   * - 0x048
     - ``TX_MALFORMED``
     - counter
   * - 0x04C
     - ``TX_UNDERRUNS``
     - counter
   * - 0x050
     - ``TX_DISCARDED``
     - counter
   * - 0x100 + 0x20 ``p``
     - ``PATH_STATUS``
     - bits 13:0 receive ``Cm`` in force (0 while the receive path is not running), 29:16 transmit ``Cm`` in force, 31:30 transmit state, bit 15 receive running, bit 14 transmit in the run state
   * - 0x104 + 0x20 ``p``
     - ``RX_PACKETS``
     - packets sent to the fabric
   * - 0x108 + 0x20 ``p``
     - ``RX_DROPPED``
     - packets dropped for a full packet buffer
   * - 0x10C + 0x20 ``p``
     - ``RX_JC_ERRORS``
     - frames whose JC bytes for the slot failed a CRC or gave a ``Cm`` above 15,232, counted while the path is provisioned for receive or running
   * - 0x110 + 0x20 ``p``
     - ``TX_PACKETS``
     - packets written to the buffer
   * - 0x114 + 0x20 ``p``
     - ``TX_LOST``
     - lost packets filled with ODU-AIS
   * - 0x118 + 0x20 ``p``
     - ``TX_LATE``
     - late or duplicate packets dropped
   * - 0x11C + 0x20 ``p``
     - ``TX_RESYNCS``
     - resynchronizations

Per-path registers of paths ``PATHS`` and above are not in the map. Counters
are 32 bits, wrap, and are cleared only by the core reset. A read returns the
count in the core cycle in which the core takes the request; an event in that
same cycle is counted in the next read.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - counter read while the counter counts
     - the value before that cycle's event (above)
   * - apply while an apply is in flight
     - ``PSLVERR``, no effect; the first apply completes
   * - core reset while a core-register read waits
     - ``PSLVERR``, or the register's value if the core copied it before the reset
   * - two paths complete packets in one cycle
     - lower path first, both sent
   * - packet arrives for a path being deprovisioned
     - written if the apply has not reached the core, else discarded and counted in ``TX_DISCARDED``
   * - packet arrives for a path being provisioned
     - written if the core's copy of ``PROV_TX`` holds the path's bit in the cycle in which fab_rx takes the header; a header taken earlier is discarded and counted in ``TX_DISCARDED``, except that one held in the port (``fab_rx_ready`` low) past that cycle may be written
   * - packet arrives during the ODU-AIS fill of another packet
     - waits (``fab_rx_ready`` low)
   * - late packet with the start bit
     - the start bit wins: resynchronize
   * - deprovision and provision of one path in two applies within a multiframe
     - each takes effect at its own boundary; a receive path that was never
       stopped is not restarted, and the transmit slot carries ODU-AIS until the
       path runs again. With a boundary between the applies, the transmit slot
       is also empty for the multiframe after the second apply's boundary. The
       path's client bytes of that multiframe are dropped, and data resumes
       after a few bytes of ODU-AIS.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - minimum low time
     - what it clears
   * - ``core_rst_n``
     - 400 ns
     - all core logic and counters, the core halves of every crossing, and with them both word FIFOs and the APB handshakes; the APB registers keep their values and are sent again by themselves when the core is ready
   * - ``apb_presetn``
     - 400 ns
     - the APB registers and the APB half of the handshakes; the core's copy returns to defaults (no path provisioned)
   * - ``otn_rx_rst_n``
     - 200 ns
     - line_rx and the rx word FIFO; the receive side goes out of frame and starts again by the start rule
   * - ``otn_tx_rst_n``
     - 200 ns
     - line_tx and the tx word FIFO; the words in it are lost, and ``otn_tx_valid`` stays low until the next word 0 of row 1

While a domain is in reset no port of it accepts a transfer: ``fab_rx_ready``
and ``fab_tx_valid`` are low while the core is in reset; ``apb_pready`` is low
while the APB logic is in reset, including two apb_clk cycles after
``apb_presetn`` rises, so an access in that time waits; ``otn_rx`` words are
ignored during the receive reset and on the first three otn_rx_clk edges after
``otn_rx_rst_n`` rises, and the first word taken after a receive reset is the
next one with ``otn_rx_fp``. Every
output is at its reset value while its domain is in reset.

A reset shorter than its minimum may leave a crossing half cleared, and is
outside this specification.

Test mode
---------

With ``test_mode`` high every clock gate passes its clock and each reset
synchronizer passes its reset port straight through. With ``scan_en`` high the
scan chains shift one bit a cycle of their clock.
