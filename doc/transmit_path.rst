Tukums-ODUSAR transmit path
===========================

The transmit path takes packets from ``fab_rx``, puts each path's client
stream back in order in its region of the jitter buffer, and maps it into the
path's tributary slot of the ODU2 that ``line_tx`` sends. Four units do the
work. ``depacketizer`` checks every packet and writes its payload, or ODU-AIS
for packets that were lost, into the jitter buffer. ``jitter_buffer`` holds
the eight ``sram_512x32`` macros. ``gmp_mapper`` generates the ODU2 frames,
reads each path's region and places its bytes by the GMP rule, and
``justification`` sets each path's ``Cm`` and ``Cn`` from the fill of its
region. What the ports show is in the *Tukums-ODUSAR interface*, sections
From the fabric (fab_rx) and To the line (otn_tx).

A packet's words are written as they arrive, at a place that the sequence
decision has fixed two cycles after the header. The mapper runs ahead of the
line by the tx word FIFO and reads the buffer ahead of the slot bytes by a
small staging per path, so that a word is ready whenever the FIFO has room.

Clocks and requests
-------------------

Everything that must run with no path provisioned is on ``clk_free``. The
rest sits behind the depacketizer's and the mapper's gates, and each path's
own state behind ``clk_path[p]``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - clock
     - logic
   * - ``clk_free``
     - fab_rx port register, packet framing and the discard decision, the
       framing's copy of ``prov_tx`` a cycle late, ``fab_rx_ready``, the
       malformed and discarded pulses, frame generator,
       the slot's provisioning flags, transmit word register, all clock
       requests
   * - ``clk_depack``
     - header and decision stages, the values a packet's end writes, the
       ODU-AIS fill, the per-path event pulses, jitter-buffer port 0 with its
       address and data registers
   * - ``clk_map``
     - read slot counter and the tags of reads in flight, the nominal
       sigma-delta parameters, the filter pipeline, jitter-buffer port 1 with
       its address, lane and bank-select registers
   * - ``clk_path[p]``
     - the path's buffer state, expected sequence number, write slot and
       centre record, its read pointer, staging, head, sigma-delta and ``Cm``
       registers, and its filter state

The request outputs are registers on ``clk_free``. A gate is turned on by
``prov_tx`` itself, so the requests only keep it on while work is left.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - request
     - high while
   * - ``depack_clock_request``
     - a packet of a provisioned path is in progress, a decision stage or the
       fill is busy, or an event pulse is set
   * - ``depack_path_request[p]``
     - the path's buffer state is not sync
   * - ``map_clock_request``
     - any path of the mapper requests, a read is in flight, or the filter
       starts or runs
   * - ``map_path_request[p]``
     - the slot's JC bytes announce data or its data flows, or the path's
       staging, head, read request or empty flags are not yet clear

A packet of a path that is not provisioned does not need the depacketizer's
gate. The framing on ``clk_free`` follows it and counts it, and the status
unit counts the malformed and discarded pulses on its ungated clock.

Depacketizer
------------

Framing
~~~~~~~

The port register takes a word in every cycle with ``fab_rx_valid`` and
``fab_rx_ready`` high. The framing counts the words of a packet and applies
the checks of the interface as each word arrives. A header with a bad format
or path, or with ``bytes`` other than 16 or ``eop``, is malformed at once.
Later words are malformed when their ``bytes`` is not 16, when ``eop`` comes
before the 17th word, or when the 17th word lacks it. A ``sop`` inside a
packet ends that packet as malformed and starts a new one. When the new
header is bad as well, the word counts two malformed packets, and the second
pulse follows a cycle later. Words after a malformed packet are dropped without a count up to the next
``sop``. The provisioning of the header's path is taken at the header, and a
packet is discarded if its path is not provisioned at the header or at the
last word. At the header a provisioning bit counts from the second cycle in
which it is set. The same bit turns on the depacketizer's gate, whose first
edge comes on the second clock edge after the bit changes (*Tukums-ODUSAR
clocks, resets and crossings*, section Regional gates), so a header taken in
the first cycle would be accepted by the framing and never reach stage A.

Decision pipeline
~~~~~~~~~~~~~~~~~

A header that passes the checks goes down three stages on ``clk_depack``.
The payload follows the header by one word a cycle, and the first payload
word is written in the cycle of the decision. A ``sop`` waits in the port
register while a header is in stage A or B, so that every header reads its
path's state after the decision of the packet before it has acted, that
packet's ODU-AIS fill and resynchronization included. The port is stopped a
cycle ahead from the ``sop`` as it is taken, so ``fab_rx_ready`` is low for
one or two cycles when a ``sop`` follows a header within two words.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - A
     - the header's path selects its state, expected number, write slot, late
       count and the mapper's read pointer
   * - B
     - sequence distance ``d``, the fill at the header (write pointer less
       read pointer, signed), the region checks for writing and for each gap
   * - decision
     - the case of the interface's table, and the region slot that the payload
       goes to (the write slot, or the write slot plus ``d`` for a gap)
   * - C
     - the decision, slot, sequence number and fill, held to the packet's end

Three more cycles fetch the path's centre record, take the new ``Fmin`` and
``Fmax`` and form everything that the packet's end writes. They are ready 6
cycles after the header, well before its last word at 16 cycles.

A packet takes effect at its last word. The path's state, expected number,
write slot, late count and centre record are written in that cycle, so a
header in the next cycle reads them already. A late packet changes only the
late count. A malformed packet's resynchronization acts at the word that
ends it, as described under Resynchronization below. Every write pointer is
a multiple of 16 words (a slot), since every packet and every ODU-AIS fill
adds whole slots.

The decisions are those of the interface, with three changes. A gap in the
prefill state resynchronizes, as the *Tukums-ODUSAR protocol model*, section
Rules for the specification, gives. In the centre state the region's limits
are 64 words wider, for the reason given under Centre state below. The
fourth late packet in a row counts as a resynchronization and a written
packet, not as late.

ODU-AIS fill
~~~~~~~~~~~~

A gap of ``d`` packets means the region has gone ``16 d`` words without a
write. At the usual header fill of 56 words, a gap of three leaves 8 words,
which the mapper reads in 0.8 us. The fill therefore starts at the decision.
``fab_rx_ready`` goes low in the next cycle and the word already taken waits
in the port register. The fill writes one ODU-AIS word a cycle, from the
decision cycle if no payload word is written then, and skips the one cycle
in which the payload word taken before the stop is written. Each lost
packet's 16 words count as written, and its sequence number as expected, in
the cycle of the last of them, so the mapper can read the first ones at most
20 cycles after the header. ``fab_rx_ready`` is low for at most ``1 + 16 d``
cycles, 49 at most, also when a ``sop`` that waits in the port has stopped
it before the decision.

A packet that turns out malformed after its gap was decided leaves the
ODU-AIS it caused in place. Its own sequence number then counts as lost too
when the next packet arrives.

Resynchronization
~~~~~~~~~~~~~~~~~

A packet whose header decides to resynchronize is written at the path's write
slot, and in the run state that slot may still hold unread words, up to 16 of
them at a header fill of 127 words. From the decision the mapper therefore
sees the path in prefill, so it stops reading, drops its staging and sends
ODU-AIS, while ``PATH_STATUS`` keeps the path's own state until the packet
ends. Its last word loads the read point with the start of its slot, which
clears the buffer, and the path enters prefill. No word that the packet wrote
over can reach the line, however its words are spaced.

A packet that turns out malformed has written over the same words, so its
resynchronization stands. At the word that ends the packet, or when its
decision reaches stage C if that word came in the first two cycles, the read
point is loaded with the write point, the path goes to sync and
``TX_RESYNCS`` counts one. A header taken in that cycle finds its path in
sync. The next packet of the path is then accepted as the first, whatever
its sequence number.

Jitter buffer
-------------

Organisation
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - item
     - value
   * - macros
     - 8 x ``sram_512x32``, bank ``b`` = path bit 2, lane ``r`` = bits
       ``32r+31`` to ``32r`` of the word
   * - macro address
     - ``{path[1:0], slot[2:0], word[3:0]}``, 128 words per path
   * - pointers
     - 9 bits, of which bits 6 to 0 address the region, so that a fill from
       -256 to 255 words can be told
   * - port 0
     - ``clk_depack``, write address and enable registers beside each macro,
       one data register per lane for both banks
   * - port 1
     - ``clk_map``, read address and enable registers beside each macro,
       a lane register beside each macro, one bank-select register for the
       whole word

Figures
~~~~~~~

An ODU0 client runs at 155.52 MB/s, so a word of 16 bytes lasts 102.9 ns, a
packet 1.646 us and a region of 128 words 13.2 us. The fill at a header is the
low point of the path's saw tooth, since the packet's own 16 words land after
it. The centre of 56 words is the middle of the 0 to 112 words that a header
can find while its packet still fits. The read timing takes the lowest 3 of
them, so the low side limits the variation.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - figure
     - value
     - from
   * - start level
     - 64 words
     - interface
   * - header fill that still lets the packet in (run state)
     - 112 words
     - 128 - 16
   * - lowest header fill (run state)
     - 3 words
     - the region and the staging cover the 31 cycles to the packet's first
       read
   * - header fill after the centre move
     - 56 +/- V/2
     - ``floor((Fmin + Fmax) / 2) - 56``
   * - tolerated variation ``V``
     - 104 words, 10.7 us
     - 2 x (56 - 3), less half a word of rounding and a word of read phase
   * - required
     - 10 us
     - interface, section From the fabric (fab_rx)

The lowest header fill needs a word of explanation. A packet's words can be
read only from its last word on, 17 cycles after the header, and the path's
next read slot and the read itself take up to 14 cycles more. In those 31
cycles the line takes 26 words, up to 52 bytes of the slot. After slots
that found the region empty and read nothing, the staging and the head may
hold as little as one whole word and one byte, 17 bytes, when the header
arrives. Three region words cover the rest and two do not, so a header fill
of 2 words or less can end in an underflow, as Read slots and staging
describes.

With the 32 packets of the centre state at 1.65 us each, the variation must
show both its extremes within about 53 us. The filter then holds the mean
header fill at 56 words. A delay variation whose mean lies away from the
middle of its range moves the operating point by the difference, within the
filter's natural period of about 78 ms, and narrows the margin on one side.

Centre state
~~~~~~~~~~~~

The centre state sends ODU-AIS, so the mapper reads nothing from the macros
there. Its read pointer moves at the line rate all the same, as far as the
slot's data bytes would take it, and may pass the write pointer. The
fill is counted signed, and only the run state holds it between 0 and 128.
In the centre state a header resynchronizes only when its packet would take
the fill above 192, and the mapper only when the fill falls to -64, that is
64 words beyond the run state's limits on either side. From the start level
of 64 words this lets the delay move by 128 words (13 us) either way before
the record is complete, more than the run state can take after the move.

With the interface's limits, a variation of 10 us that starts at its lowest
delay takes the centre state from 64 words down to empty after 6.3 us of
rise, and the path resynchronizes before it has centred anything. That is
why we widened the limits.

The read point moves by ``floor((Fmin + Fmax) / 2) - 56`` at the last word of
the 32nd packet. The staging is flushed and refilled from the new point, so
the run state starts with a few cycles of ODU-AIS while the first word is
read.

The move is made only if the 32nd packet would pass the run state's fit test
after it, that is, if its header fill less the move is 112 - 16 ``d`` or
less. A gap of three at the highest fill of the state, or an in-order
variation a little over 112 words that ends at its highest fill, fails the
test. The move would then leave more than 128 words between the read point
and the write point, and the mapper would send words already written over.
Such a packet does not move the read point. The path resynchronizes at the
packet's last word instead, loading the read point with the start of the
packet's own slot, so the packet and nothing ahead of it becomes the first
of a new prefill. This counts in ``TX_RESYNCS`` like a resynchronization at
the decision. As an example, a header fill of 105 words after three lost
packets, with ``Fmin`` of 49, gives a move of 21 words and 84 against a limit
of 64, so the path starts a new prefill with 16 words.

The test is formed beside the new extremes and has the same depth as the
move. The stage that takes ``Fmin`` and ``Fmax`` also forms the header fill
plus ``16 d`` less 56, and the last stage compares ``Fmin + Fmax`` with twice
that value, which is the same test without the halving adder in front of
the compare. Its result sets the packet's action at its end, which the path
state, the read point command and the event pulses all use.

Mapper
------

Frame generator
~~~~~~~~~~~~~~~

The frame generator holds the position of the next word (word in the row,
row, MFAS) and advances it by one word in every cycle that the FIFO has room.
``tx_fifo_free`` counts a word from the cycle after ``tx_word_write``, so the
generator decides one cycle ahead. Its room register is set when
``tx_fifo_free`` exceeds the number of words written in this cycle and the
last. The room
register and the transmit word register are the two stages between
``tx_fifo_free`` and the write. Words 0 of the rows are overhead words with
FAS, MFAS and the JC bytes of the frame's slot (``MFAS[2:0]``), and all other
overhead bytes are 0.

While ``tx_line_down`` is high the generator advances 956 words in every
1,219 cycles, the line's word rate, and writes nothing, so paths drain at
the line rate and their multiframes go on. Writing starts again at the next
frame start after ``tx_line_down`` falls. After a reset the generator first
waits at the first word of frame 0 for the line, one frame time at most, so
that a line that comes up with the core gets its frames from MFAS 0 on
rather than from MFAS 1.

tx FIFO refill loop
~~~~~~~~~~~~~~~~~~~

``line_tx`` reads 239 words of a row without a pause, so the FIFO must refill
faster than it drains. The loop from a read to a new word at the reader is
as follows.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - cycles
     - ns, at most
   * - read, Gray read pointer register
     - 1 line
     - 11.95
   * - to the first synchronizer stage on ``core_clk``
     - phase
     - 10.0
   * - two more synchronizer stages, ``tx_fifo_free``, room register,
       transmit word register, write pointer register
     - 6 core
     - 60.0
   * - to the first synchronizer stage on ``otn_tx_clk``
     - phase
     - 11.95
   * - two more synchronizer stages, read of the new word
     - 2 line
     - 23.9
   * - loop
     -
     - 117.8

The 16 entries last 16 x 11.95 = 191.2 ns of reads, so 73 ns (six words)
are to spare. The mapper writes a word every 10 ns, faster than the line
reads one, so the FIFO stays near full between rows.

Read slots and staging
~~~~~~~~~~~~~~~~~~~~~~

Path ``p`` may read the buffer in cycle ``p`` of every eight. It does when it
holds fewer than three staging words, and in the run state when its region
holds a word. A path consumes at most two bytes per transmit word and gets at
most one word of 16 bytes in 8 cycles, which matches its highest rate. A read
reaches the staging 5 cycles after its slot, so at most one read of a path is
in flight and no arbitration is needed.

The staging holds three words and a head of two bytes. The transmit word
takes the slot's bytes from the head, and the head refills from the read
position in the first two words. The long multiplexer from 32 bytes to 2 is
thus kept out of the path from the FIFO's room to the transmit word. When the first
word is used up the words move down one cycle later. While the region holds
words the staging is topped up in every slot, so the other two words and the
head then hold at least 32 bytes, 16 transmit words, and the next read
arrives at most 13 cycles later (8 to the path's slot, 5 to the staging).

Near empty that no longer holds. A slot that finds the region empty reads
nothing, and the staging may be down to two words, the first of them partly
used, when the next packet's words become readable. Their first read comes
in the next slot at the earliest and reaches the staging up to 13 cycles
later, and at two bytes a transmit word the head can run out before it. The
mapper therefore finds a path empty in the run state in two ways:

* in its read slot, when the region holds no word and the staging is down
  to one word
* in any transmit word, when the slot needs a client byte that the head does
  not hold, once the head has held bytes since the last flush

Either way the path sends ODU-AIS from then on, takes no more grants and
pulses ``underflow``, and the depacketizer puts it in the sync state on the
next edge, which flushes what is still staged. The slot check finds most
underflows early. The head check makes sure that a late word never resumes
the client stream after ODU-AIS bytes. Before the first word of a run, and
where the slot starts to carry data, the head is empty after a flush, and
those ODU-AIS bytes come ahead of the client data.

A flush empties the staging and drops the path's reads in flight. It comes
on leaving the centre and run states, and one cycle after a read point load
or move, which changes the pointer in its own cycle. The path sends ODU-AIS
in that cycle, so no stale byte reaches the slot.

A path gets no grant and no empty check in a cycle of flush. Its request and
fill flags were registered before the load or move, and a grant would step
the new pointer by one word while the flush drops the read. A new prefill
would then end at 79 words rather than 64, and the run state would start
one word past the moved point. The path's next slot comes 8 cycles later.

Read path
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - edge
     - register
     - place
   * - 0
     - read grant, combinational from the path's request in its slot
     - mapper, read slot counter
   * - 1
     - address and enable
     - beside each macro's address pins
   * - 2
     - the macro's own input register, data after the falling edge
     - macro
   * - 3
     - lane register
     - beside each macro's data pins
   * - 4
     - bank select
     - one per word, in the central band
   * - 5
     - staging word
     - the path's staging
   * - 6
     - head
     - the path's staging
   * - 7
     - transmit word
     - frame generator

From the address register to the transmit word takes six cycles. In the
centre state the grant moves the read pointer without enabling a macro.

Sigma-delta distributor
~~~~~~~~~~~~~~~~~~~~~~~

Byte ``j`` of the multiframe is data when ``(j Cm) mod 15232 < Cm``. Each
path keeps ``acc = (2 w Cm) mod 15232`` for the payload word after the next
and the two data flags of the next one. A payload word steps ``acc`` by
``D = 2 Cm mod 15232``. Both ``acc + D`` and ``acc + D - 15232`` are formed
at once, with ``D - 15232`` held ready, and the sign of the second chooses. The
flags of the word after the next come from the same ``acc`` in parallel, by
three compares with limits held per multiframe.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - flag
     - rule
   * - first byte
     - ``acc >= 15232 - Cm``
   * - second byte, after data
     - ``acc >= min(2 (15232 - Cm), 15232)``
   * - second byte, after stuff
     - ``acc >= max(15232 - 2 Cm, 0)``

So the loop is one 15-bit add and a select. At each multiframe boundary
``acc`` becomes ``D`` and the flags those of ``acc = 0``, with the new
``Cm``'s limits.

Cm and the slot's start and stop
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each path has three sets of ``Cm`` registers. Hold follows the filter, or
``TX_CM_NOMINAL`` outside the run state, with both CRCs formed as it loads.
Announce takes hold at each multiframe boundary and is what the JC bytes of
the multiframe carry. Force takes announce at the same boundary and sets the
slot's data bytes. The boundary word itself carries the first JC bytes of
slot 1, so it takes them from hold, the value announce is about to load.

The slot's provisioning flags follow the same steps on ``clk_free``. At a
boundary the announce flag takes ``prov_tx`` as it stood 5 cycles earlier,
and the force flag takes the announce flag. A slot announces ``Cm`` = 0 and
sends stuff bytes while its flag is low. The 5 cycles give the path's gate
time to start and its hold registers time to load before they are used.

Until a provisioned path's slot carries data, its sigma-delta runs with the
parameters of ``TX_CM_NOMINAL``. Its centre and run states then move the read
point at the line rate from the apply on, and the packets that arrive before
the slot's first data multiframe do not overflow the region. Such a path may
be in the middle of a buffer word when its slot starts, so its staging is
flushed at that boundary, and the slot's first client byte is the first byte
of a word.

Justification filter
--------------------

The filter gives ``Cm`` and ``Cn`` for multiframe ``N+1``, which the JC bytes
of multiframe ``N`` carry. Path 0's JC bytes start in the first word of
multiframe ``N``, so the filter cannot wait for that word. It runs at the
first word of frame 7 (``MFAS[2:0]`` = 7) of multiframe ``N-1``, and announce
takes the result at the boundary one frame later. Path 7's JC bytes of
multiframe ``N-1`` are sent from announce in that frame, unaffected.

``F`` is the fill recorded at the header of the path's last accepted packet,
the value that the centre state records. With the fill at a random moment,
the loop would hold the saw tooth's mean at 56 words and the header fill at
48, which leaves 8 words less on the empty side.

The arithmetic is that of the *Tukums-ODUSAR specification*, section
Justification filter, with the rate also held at 0 or more, and ``Cm`` also
at most 15,232. A start pulse walks the paths through a pipeline of seven
stages, one path a cycle, each stage one add or one clamp: error and state,
integrator sum, integrator clamp, rate, rate clamp, phase carry, and ``Cm``
with its limit. The last stage writes the path's integrator, phase and
result. Outside the run state a path's integrator and phase are 0 and its
result is not valid, so hold takes ``TX_CM_NOMINAL`` and ``Cn`` = 0.

Known limits
------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - case
     - outcome
   * - a fabric that reorders a path's packets
     - the overtaken packets are lost, as the interface gives
