Tukums-ODUSAR receive path
==========================

The receive path takes the ODU2 words that ``line_rx`` passes through the rx
word FIFO and turns each running tributary slot into packets on ``fab_tx``.
Two units do the work. ``gmp_demapper`` tracks frames and multiframes,
decodes the justification control (JC) bytes, decides which slot bytes carry
client data and packs those bytes into 128-bit client words, one pipeline per
path. ``packetizer`` counts the client words of each path into 16-word
packets, writes them into the assembly buffer (``assembly_buffer``, four
``sram_256x32`` macros) and sends them, header word first, in the order in
which they were completed. What the ports show is in the *Tukums-ODUSAR
interface*, sections ODU2 line format and To the fabric (fab_tx).

Nothing in the receive path stalls. The core reads the FIFO faster than the
line fills it, so the demapper pops a word in every cycle in which one is
valid, and every later stage keeps up by construction.

Demapper
--------

The demapper is a five-stage pipeline. The first two stages are shared by all
paths and run on the ungated clock, apart from the slot bytes of each payload
word. The last three are per path.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - stage
     - clock
     - work
   * - 1
     - ``clk_free``, ``clk_unit``
     - FIFO pop, with the word's flags and its MFAS and JC bytes on
       ``clk_free`` and the two bytes of every slot on the demapper's gate
   * - 2
     - ``clk_free``, ``clk_path[p]``
     - row and frame checks, multiframe boundary, start and stop of each
       path, and the path's two slot bytes
   * - 3
     - ``clk_path[p]``
     - sigma-delta step, data decision for the first byte
   * - 4
     - ``clk_path[p]``
     - data decision for the second byte, ``Cm`` and ``Cn`` of the word's
       multiframe
   * - 5
     - ``clk_path[p]``
     - compaction, client word register

A payload word popped in cycle 0 gives its client word, if it completes one,
in cycle 5.

Frames and multiframes
~~~~~~~~~~~~~~~~~~~~~~

``line_rx`` flags word 0 of every row, the first word after the FEC gap, as
overhead, and with no receive path provisioned it writes only those words. The
tracker counts payload words between overhead words and the row within the
frame. It goes in frame at an overhead word with the frame pulse. From then on
every overhead word must follow 0 or 238 payload words and carry the frame
pulse exactly when it starts row 1, and a 239th payload word is never allowed.
The first word that breaks this takes the receive side out of frame, as do
1,300 core cycles without a frame pulse and ``line_down`` (the line side in
reset). Each of these counts one ``frame_error``. The word that breaks the
rule does not lock again, even when it carries the frame pulse, so the receive
side is in frame again at the next pulse after it. Note that a missing frame
pulse is caught at once by the row rule. The timeout only fires when words
stop arriving.

The row count keeps its two end states (0 and 238 words) in registers of
their own, so the frame checks start from flags and not from a compare.

While no payload is written, only overhead words reach the demapper, and a
row of the wrong length would go unseen. ``line_rx`` therefore counts the
words of every row and writes the 239th payload word of a long row anyway, and word 0 after a short
row as a payload word. Either way the next overhead word fails the row rule,
so the fault is counted by the end of the following row.

Row 1 of a frame carries MFAS. A frame with MFAS[2:0] = 0 starts a
multiframe. A multiframe counts as whole when we were in frame through all of
it, its eight frames came with consecutive MFAS and every one of its 32 rows
held 238 payload words.

JC decode
~~~~~~~~~

The frame with MFAS[2:0] = ``s`` carries the JC bytes of slot ``s+1`` in
bytes 14 and 15 of rows 1 to 3, so one shared decoder serves all paths. It
takes the six bytes as the rows pass and decodes them in three stages after
row 3: the CRC-8 and CRC-5, then the range check (``Cm`` at most 15,232) and
the sums that the accumulator needs, then the write into the path's next
registers. A ``Cm`` with a bad CRC-8 or above 15,232 is not written, and
neither is a ``Cn`` with a bad CRC-5, so the path keeps the value in force.
Either fault gives one ``jc_error`` pulse for the frame, and only for a path
that is provisioned or running.

The next ``Cn`` of each slot is a register on ``clk_free``. The slot's JC
bytes also come while the path's clock is stopped, for instance while the
path is provisioned in neither direction, and a run whose first ``Cn`` fails
its CRC-5 must start with the slot's last good one. The next ``Cm`` and its
sums stay on ``clk_path[p]``, because a run starts only from a good ``Cm`` of
the watched multiframe, which is decoded while the path is provisioned and
its clock runs.

The three sums are worked out once a multiframe in the decoder, so the
accumulator loop holds nothing but its own adders:

.. list-table::
   :header-rows: 1

   * - register
     - value
     - range
   * - step
     - 2 ``Cm`` mod 15,232
     - 0 to 15,232 (15,232 stands for 0 at ``Cm`` = 15,232 and wraps alike)
   * - step less
     - step - 15,232, 15-bit two's complement
     - -15,232 to 0
   * - remainder
     - 15,232 - ``Cm``
     - 0 to 15,232

At the multiframe boundary every running path copies its next values into
the set in force, together with ``Cn``. ``cm_in_force[p]`` is that copy, and
reads 0 while the path is not running.

Start and stop
~~~~~~~~~~~~~~

Each path has three flags on ``clk_free``. At a boundary a provisioned path
starts watching the new multiframe. When the slot's JC frame in that
multiframe gives a good ``Cm``, the path notes it. At the next boundary the
path starts if it was watching, the multiframe was whole and the ``Cm`` was
good. A path that is already running keeps running while it is provisioned.
Deprovisioning clears the watch at once and stops a running path at the next
boundary, and a loss of frame stops every path at once. So a path provisioned
in mid-multiframe starts at the second boundary after the apply, or one
multiframe later when the slot's ``Cm`` in the watched multiframe was bad or
the line switched to payload rows only after that multiframe began.

The running flag travels down the path pipeline with the words, one register
a stage. A word accepted before the stop is finished by all stages, and each
stage clears itself when the flag reaches it. ``client_running[p]`` is the
flag at the end of the pipeline, and the packetizer's path part clears on it.

``data_enable`` tells ``line_rx`` to write payload words. It is high while any
path is provisioned or running, and ``line_rx`` changes over only at a frame
pulse.

Sigma-delta step
~~~~~~~~~~~~~~~~

Byte ``j`` of a slot's multiframe (1 to 15,232, in a word byte ``k`` before
byte ``k+8``) carries data when ``(j Cm) mod 15232 < Cm``. With
``a(j) = (j Cm) mod 15232`` that is the same as ``a(j-1) + Cm >= 15232``,
the wrap of the step into byte ``j``. Every payload word holds two bytes of
the slot, so the accumulator takes two steps a word:

.. code-block:: text

   plain   = acc + step                      14 bits
   wrapped = acc + step_less                 15 bits, signed
   acc     = wrapped < 0 ? plain : wrapped   a(j+1) after the word

The two adders work in parallel from registers and the sign of the second
picks the result, which is the only logic in the loop. The boundary word
clears ``acc``. The data decisions are compares outside the loop: the word's
first byte is data when ``acc >= remainder`` before the step, its second when
``acc < Cm`` after it. The second compare therefore happens one stage later,
and the bytes wait for it.

As an example take ``Cm`` = 15,168, the nominal ODU0. Then step = 15,104,
step less = -128 and remainder = 64. In the first word ``acc`` is 0, which is
below the remainder, so byte 1 is stuff. After the step ``acc`` is 15,104,
below ``Cm``, so byte 2 is data. From then on a stuff byte comes every 238
bytes or so, 64 in the multiframe.

Compaction
~~~~~~~~~~

Each path shifts its data bytes into a 120-bit register at the bottom end,
zero, one or two a word. A fill count modulo 16 tells when a word is
complete. The completing shift is taken from the same logic into the
128-bit client word register, so the first byte of the word ends in bits
127:120. When the count stands at 15 and two bytes come, the first completes
the word and the second already belongs to the next one. The word also
carries ``Cm`` and ``Cn`` of the multiframe in which its first byte arrived,
and the packetizer copies them into the header of a packet's first word.

A path adds at most two bytes a payload word and the demapper pops at most one
word a cycle, so a path completes a client word at most every 8 cycles and
holds it that long.

Packetizer
----------

Packet counting
~~~~~~~~~~~~~~~

The path part on ``clk_path[p]`` counts client words 0 to 15. At word 0 it
decides the packet's fate (see Overrun below) and, for a packet that is kept,
stores the header fields in the register of its half: the start bit (first
packet since the path started), the 16-bit sequence number, and the word's
``Cm`` and ``Cn``. After word 15 the sequence number advances whether the packet
was kept or dropped, and a kept packet sets its half's unsent flag, enters
the completion queue and moves the path to its other half. A stop clears the
count, the sequence number and the start bit, but not the halves or the
stored headers, so completed packets are still sent.

Path ``p`` owns words ``32p`` to ``32p+31`` of the assembly buffer: address
``{p, half, word}``.

Write port
~~~~~~~~~~

Port 0 of the buffer takes one 128-bit word a cycle. A slot counter gives the
port to each path in turn. A path's word is written in its own slot
cycle, or the cycle it arrives if that is its slot, so it waits at most
``PATHS`` - 1 cycles. That fits inside the 8 cycles for which the demapper
holds the word, so there is no back-pressure into the demapper and no client
word buffer in the packetizer. The slot counter alone selects the
data multiplexer, so the word pulses, which come late in the cycle, only
decide the write enable.

Completion queue
~~~~~~~~~~~~~~~~

Paths that are provisioned together complete on the same cycle, so the queue
takes a whole set at once: each of its 16 entries is a mask with a bit per
path, pushed in any cycle in which some path completes a kept packet.
Egress serves the bits of the head entry lowest path first and pops the entry
with its last bit, which gives completion order and lowest path first within
a cycle. Each path has at most two unsent packets, so 16 entries cannot
overflow. A one-entry register holds the next packet to send. It is loaded
straight from the completing mask when the queue is empty, so the first
header can be issued two cycles after the completion.

Egress
~~~~~~

Egress sends a packet as 17 items: the header, built from the stored fields,
then 16 reads through port 1. It issues one item a cycle while it has
credit.

.. list-table::
   :header-rows: 1
   :widths: 12 18 70

   * - stage
     - clock
     - work
   * - issue
     - ``clk_unit``
     - read address register beside the macros, item flags
   * - macro
     - ``clk_unit``
     - the macro takes the address, and the header fields are selected
   * - lane
     - ``clk_unit``
     - lane register beside each macro takes the read data after the falling
       edge, and the header fields are registered
   * - FIFO
     - ``clk_unit``
     - 7 entries of data, ``sop``, ``eop`` and path
   * - output
     - ``clk_free``
     - ``fab_tx`` registers

An item holds a credit from its issue until it leaves the FIFO for the
output registers. Four items are in flight at the full rate, and the credit
of seven lets egress read three words further ahead while ``fab_tx_ready`` is
low. The output registers load when the FIFO holds a word and the register is
empty or ``fab_tx_ready`` is high. ``fab_tx_ready`` only gates that load, so
it meets its 4.5 ns port budget with a buffer tree and one multiplexer
behind it. ``fab_tx_valid`` and the data stay unchanged until the word is
taken. A packet's header reaches ``fab_tx`` six cycles after the packet
completes, and ``pkt_sent[p]`` pulses in the cycle after its last word is
taken.

The packet's half is released, and its unsent flag cleared, in the cycle in
which egress issues the read of its last word. A write into that half is
decided in the same cycle at the earliest, reaches the macro two edges later,
and so never meets the read.

Overrun
-------

A packet is dropped when its first client word is complete while the half it
needs still holds a packet that egress has not read out. Its sequence number
is spent, no word of it is written, and ``pkt_dropped[p]`` pulses when its
sixteenth word would have completed it. The next packet needs the same half
and is checked again.

The tolerance for ``fab_tx_ready`` low follows from the worst case, all
``PATHS`` = 8 paths at ``Cm`` = 15,232, aligned, with the 136 line words
after a completion inside one row:

#. At the in-row rate a slot gives one client word every 8 line words
   (95.6 ns) and a packet every 128 (1,530 ns).
#. The packet after next of a path needs the half of the packet just
   completed with its first word, 17 client words or 136 line words later.
   That is 1,625 ns, or 162.5 core cycles and at least 161 after the jitter
   of the rx FIFO's synchronizers.
#. Egress needs 8 x 17 = 136 cycles for the set. Path 7's half is released
   when its last read issues, 136 cycles after the completion.
#. That leaves 25 cycles at the least. While ``fab_tx_ready`` is low, egress
   reads on until its credit is spent, which gives about 2 cycles more.

So the fabric may hold ``fab_tx_ready`` low for 0.25 us once in every packet
time of a path (about 1.64 us) without a drop. In the unit simulation with a
hold at the start of every burst, 26 cycles gave no drop and 27 gave the first
drops, all on path 7. A longer hold drops packets of the last paths of a set
first. The far end sees the gap in the sequence numbers and fills it with
ODU-AIS, and no sent packet is ever corrupted.

Clocks and requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - clock
     - logic
   * - ``clk_free``
     - input flags and overhead bytes, frame tracking, JC decode, the next
       ``Cn`` of each slot, start and stop, ``data_enable``, the ``fab_tx``
       registers, ``pkt_sent``, all clock requests
   * - demapper ``clk_unit``
     - the slot bytes of the input word
   * - ``clk_path[p]``
     - next ``Cm`` with its sums, in-force ``Cm`` and ``Cn``, accumulator,
       decisions, compaction, client word, packet counting and stored headers
   * - packetizer ``clk_unit``
     - unsent flags, pending writes, write port, queue, egress issue, lane
       registers, egress FIFO, assembly buffer

Every request is a register on ``clk_free``. A gate turns on from
provisioning alone, and a path starts only a multiframe after it is
provisioned, so no stopped logic is ever needed to start a region.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - request
     - high while
   * - demapper ``path_request[p]``
     - the path runs, and 8 cycles after it stops, so that its pipeline and
       the packetizer's path part see the clear
   * - demapper ``clock_request``
     - any demapper path request is high
   * - packetizer ``path_request[p]``
     - ``client_running[p]`` is high, and one cycle after
   * - packetizer ``clock_request``
     - a path runs, a write waits, a packet is queued or being sent, an item
       is in the egress pipeline or FIFO, or a word is in the ``fab_tx``
       registers

Between the units
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - signal
     - meaning
   * - ``client_valid[p]``
     - one-cycle pulse: a new client word of path ``p``
   * - ``client_data[p][127:0]``
     - the word, first byte in bits 127:120, held until the next pulse
   * - ``client_cm[p]``, ``client_cn[p]``
     - ``Cm`` and ``Cn`` of the multiframe of the word's first byte
   * - ``client_running[p]``
     - the path runs, and low clears the packetizer's path part

Status outputs
--------------

.. list-table::
   :header-rows: 1
   :widths: 26 14 60

   * - output
     - kind
     - meaning
   * - ``in_frame``
     - level
     - receive side in frame
   * - ``frame_error``
     - pulse
     - one loss of frame: a broken row, 1,300 cycles without a frame pulse,
       or ``line_down``
   * - ``jc_error[p]``
     - pulse
     - a frame whose JC bytes for the slot failed a CRC or gave ``Cm`` above
       15,232, for a provisioned or running path
   * - ``running[p]``
     - level
     - path ``p`` runs
   * - ``cm_in_force[p]``
     - level
     - receive ``Cm`` in force, 0 while the path is not running
   * - ``pkt_sent[p]``
     - pulse
     - a packet of path ``p`` has left on ``fab_tx``
   * - ``pkt_dropped[p]``
     - pulse
     - a packet of path ``p`` was dropped for a busy half

Special cases
-------------

A row of the wrong length is found where it ends. A row that lacks a payload
word is found at the next row's word 0, and a row with one too many at its
239th payload word. The bytes after the missing or extra word have already
gone into client words by then, so a packet that completes inside such a row
leaves with shifted bytes. The packet being filled is discarded with the loss
of frame.

The start bit marks sequence number 0 only. When that packet is dropped, no
packet of the run carries the bit.

Checks so far
-------------

The units were simulated together in a unit testbench with a GMP line source,
gate models of the clock control and a packet checker, in Verilator and in
the four-state simulator. All runs passed: ``Cm`` of 0, 1, 7,616, 15,000, 15,168 and
15,232 and ``Cm`` changing every multiframe, JC faults of every kind, starts
delayed by a bad ``Cm``, stop and restart, loss of frame by a short row, a
long row, a missing pulse, the timeout and a line reset, eight aligned paths
with and beyond the back-pressure tolerance and with random back-pressure,
``PATHS`` = 4, and gates that open one or two cycles after their request. The
checker compares every payload byte, header field and the completion order.

Synthesized alone at the slow corner with a 10 ns clock (estimate of the
layout, ``PATHS`` = 8):

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flip-flops
     - latest path at 10 ns
     - spare time built for speed
   * - ``gmp_demapper``
     - 12,409
     - 4,409
     - accumulator loop, met
     - 2.5 ns
   * - ``packetizer`` with the buffer
     - 8,076 (4 macros)
     - 2,534
     - completion queue read pointer, met
     - 3.7 ns

Synthesis spends the spare time on area, so the slack at 10 ns is close to
zero by design. Built for 8 ns, both units still meet by the estimate, the
demapper with the accumulator loop as its latest path. The path from
``fab_tx_ready`` has 0.7 ns to spare with ideal clocks. The macro paths rest
on the typical Liberty only and are estimates.
