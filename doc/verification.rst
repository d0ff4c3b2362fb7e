Tukums-ODUSAR verification
==========================

The block is verified by one self-checking top-level testbench, ``odusar_tb``,
written from the *Tukums-ODUSAR interface* and the *Tukums-ODUSAR
specification* alone. It drives every port of one ``odusar`` instance (``dut``,
``PATHS`` left at 8) and takes every expected value from its own models of
the line, the fabric and the far end, with the rules of the block in a
reference model package. It never looks inside the block. The same bench runs
in Verilator (``--binary --timing``) and in the four-state simulator. It
writes no file, and reads only the protocol model's cases in ``tests/cases``.

Bench structure
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - part
     - job
   * - ``odusar_tb``
     - clocks, resets, the block, the test sequences, the APB tasks that
       provision paths, the counter and status checks, the replay of the
       model cases, the figures
   * - ``odu2_source``
     - the ODU2 receive line: 4 rows of 239 words and 16 idle cycles, FAS,
       MFAS, and eight ODU0 client streams mapped by GMP with their JC bytes;
       line faults on request
   * - ``odu2_monitor``
     - the otn_tx checker: frame timing and overhead, JC bytes, slot bytes
       against the far end's words, and the justification filter
   * - ``fabric_model``
     - takes fab_tx packets and checks them, loops them back with a delay or
       makes far-end packets of its own, applies losses, duplicates, delays
       and malformed packets, and delivers them on fab_rx, a packet marked
       back to back right behind the one before
   * - ``apb_master``
     - APB3 requester with wait-state counting
   * - ``odusar_tb_pkg``
     - shared state: the client byte pattern, the source's multiframe
       records, the receive and transmit expectations, failure reporting
   * - ``odusar_model_pkg``
     - the reference model: CRC-8 and CRC-5, JC encode and decode, the GMP
       data-byte rule, packet header build and parse, the jitter buffer's
       sequence decision and the state that follows, the justification
       filter step, the centring move

The clocks run at their stated periods on phases of their own: core_clk at
the period the run is given (10 ns), otn_rx_clk at 11.95 ns, otn_tx_clk
25 ppm slow at 11.9503 ns so that the transmit loop has an offset to track,
and apb_clk at 19.99 ns so that its phase against the core drifts through a
whole core cycle every 20 us. Every input is driven 1 ns after the edge of its
clock, and every output is sampled at the edge.

Client data
~~~~~~~~~~~

Client byte ``n`` of stream ``s`` is a hash of ``s`` and ``n``, reduced to
``00`` to ``FE``. A client byte is therefore never ``FF``, so ODU-AIS can be
told from data byte by byte, and 16 bytes of a stream place it without
doubt. The source sends stream ``p`` in slot ``p+1``; the fabric model's own
far-end packets use stream ``16+p``.

The source gives each slot a rate in 1/1,024 byte per multiframe and derives
``Cm`` and ``Cn`` from it as the interface describes (the workload uses
``1024 x 15,168 + 150 (p-3)``, so ``Cm`` moves between two values and ``Cn``
changes every multiframe). It keeps, for every multiframe and slot, the start
time, the client index of the first data byte, ``Cm`` and ``Cn`` as the
receiver must hold them, and whether the multiframe was received whole and
gave a good ``Cm``. Where a test spoils a JC byte, the source holds ``Cm`` and
``Cn`` unchanged for the multiframe that the spoilt bytes announce, so that a
receiver that keeps its previous values also carries the right data. A ``Cn``
whose CRC-5 alone is spoilt goes out with its new value, and the record keeps
the slot's last good ``Cn``, which the receiver must put in its headers.

Checkers
--------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - checker
     - checks
     - compared with
   * - fab_tx protocol
     - word and valid held while ready is low; sop only on word 1 and eop only
       on word 17; ``bytes`` 16; valid low in core reset
     - the interface, section To the fabric
   * - fab_tx packets
     - header format, reserved bits, path; start bit and sequence 0 at a
       start; sequence order with no gap unless a drop is allowed; all 256
       payload bytes; ``cm`` and ``cn``; order across paths by completion
       word, lowest path first on a tie; no byte received after the path had
       to stop
     - the source's stream and multiframe records
   * - receive start
     - a start packet begins with the first data byte of a multiframe, and
       that multiframe is the first whose predecessor was received whole, in
       frame, after the path was provisioned, with a good ``Cm``
     - the source's records, the times of the apply and of every line
       disturbance
   * - otn_tx frames
     - 239 valid words and 16 idle cycles a row, fp on word 0 of row 1 only,
       FAS, MFAS counting by one, overhead bytes 0 but JC; after a transmit
       line reset, valid low until word 0 of row 1
     - the interface, section ODU2 line format
   * - otn_tx JC
     - CRC-8, CRC-5 and the zero bits; slots above ``PATHS`` empty; ``Cm`` 0
       exactly while the path is not provisioned at the frame generator's
       boundary; ``Cm`` within ``TX_CM_NOMINAL`` +/- 64
     - the model's JC decode; the times of each apply and reset
   * - otn_tx slot bytes
     - data and stuff positions follow the announced ``Cm``; stuff bytes 0;
       after ODU-AIS, the data continues the far end's stream from a word
       boundary with no loss, repeat or corruption, ODU-AIS fill where the
       far end lost packets
     - the far end's words, built from every packet taken on fab_rx through
       the model's sequence decision
   * - justification filter
     - each ``Cm`` and ``Cn`` of a path in the run state is a step of the
       filter from the previous one, for a fill within 32 words of the
       bench's record of the fill at the last accepted decision
     - the model's filter step, with the fill rebuilt from ``Cm`` and ``Cn``
   * - centre move
     - client data after the centre state starts at the moved read point,
       within 3 words; the state and ``TX_RESYNCS`` at every expectation of a
       model case
     - the bench's read point and the interface's move, section From the
       fabric; the case files
   * - fab_rx_ready
     - low only in core reset, the cycles after it, and at most 64 cycles
       while ODU-AIS fill may be written
     - the interface, section From the fabric
   * - apb_prdata
     - changes only in the cycle in which ``apb_pready`` rises, in every
       cycle outside an APB reset
     - the reading below of the interface, section APB registers
   * - counters and status
     - every counter of every path, ``LINE_STATUS``, ``PATH_STATUS``; every
       ``PATH_STATUS`` 0 after a core reset that leaves the path unprovisioned
     - the bench's own counts and the model's decisions
   * - status word
     - ``PATH_STATUS`` bit 14 set exactly when bits 31:30 read 3, at every
       read; a read across a change of state shows the state before or after
     - the interface, section APB registers (a status word is copied in one
       core cycle), and the bench's jitter-buffer model
   * - regional gates off
     - every core-register read waits at least 8 APB cycles where the
       specification has every gate off, read in line frames 1 to 5, away
       from the filter start
     - the specification, section Clocks and gating, and the *Tukums-ODUSAR
       clocks, resets and crossings*, section Snapshot
   * - reset outputs
     - fab_tx_valid, fab_rx_ready, otn_tx_valid, otn_tx_fp and apb_pready low
       in reset; no unknown control output after reset
     - the interface, section Resets

The sequence decision needs the fill. The bench follows the read point
itself: it stands still in sync and prefill, and in the centre and run states
it moves with the path's slot words seen on otn_tx. The words in the mapper's
staging and the tx FIFO when the centre state starts were fetched without
moving it, so the line count needs no lead, and the estimate stays within
about two words of the block's (the filter's fill, read back from ``Cm`` and
``Cn``, agrees with it to a word in delay_variation). With it the bench
applies the rules that the reference model's decision leaves to the caller:
a gap in prefill resynchronizes, a packet that takes the fill above 128
words (192 in the centre state) resynchronizes, a fill at or below 0 (-64 in
the centre state) before a header means that the path ran empty, and the
32nd centre packet moves the read point or, above 112 - 16 ``d`` after the
move, starts a new prefill. Reading stops at a resynchronization's
decision, so the data checker lets the slot turn to ODU-AIS from the header
of a packet that resynchronizes, or may, in the centre or run state. Where
the estimate lies within 4 words of one of
these limits, the bench allows either outcome: one more resynchronization,
the ODU-AIS fill or not in ``TX_LOST``, data from any later word, and no move
check until the next sure restart. delay_variation holds paths 0 and 1 to the
estimate, since the interface promises that their variation passes. While the
monitor cannot count a path's slot words (no lock, or ``Cm`` 0 in the slot),
the bench takes every packet of that path as fitting.

A model case is a list of fab_rx events for one path. The bench reads each
file with ``$readmemh``, turns every packet into a far-end packet of a stream
of its own, hands all of them to the fabric model with the times they are
due, and after each expectation reads ``PATH_STATUS`` and ``TX_RESYNCS`` once
the packets before it are in and 700 ns have passed for an ODU-AIS fill. The
data checker and the move check apply throughout. After the last packet the
path runs dry and falls back to sync, which the bench allows for before the
next case.

The filter check works backwards. With ``acc`` and ``phase`` known from the
previous step, ``R = 1024 Cm + Cn - phase`` and ``R - 1024 C - acc = 257 e``,
so the fill ``F = 56 + e`` is an integer only for a real step. The check then
steps the model with that fill and demands the same ``Cm`` and ``Cn``, and it
holds the fill against the bench's own record of the fill at the path's last
accepted sequence decision (far-end words before that packet less the word on
the line), as the specification's section Justification filter defines it.
The bench takes that record at the first word of frame 7 of the multiframe
before, where the frame generator must run the filter, because slot 1's JC1
is in the first word of the multiframe that carries the result. The record
can differ from the block's by the words read ahead into staging and the tx
FIFO, which the 32-word margin covers; a fill counted in bytes, one from the
wrong region, or the live fill in place of the decision's would still fail.
The comparison is skipped at a sample whose last decision came before the
data checker was tracking the line. A clamped step breaks
the inversion; the check then waits for the path to leave the run state.

Runs
----

Each run is one entry of the bench's plusargs, ends with ``BENCH PASS`` when
no check failed, and has a watchdog. Simulated times are at the 8 paths of
the design.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - run
     - interface sections
     - what it does and checks
   * - workload
     - ODU2 line format, Packet format, To the fabric, From the fabric, To the
       line
     - all 8 paths both ways at the ODU0 rate, fab_tx looped back to fab_rx
       with a delay of 1.5 to 2.2 us and 0.4 us of random variation; every
       byte end to end, every JC, the filter, ``TX_UNDERRUNS`` 0 and every
       counter; prints ``FIGURE throughput_mbps`` and ``FIGURE cycles``
   * - idle
     - To the line, APB registers
     - no path provisioned, full ODU2 frames arriving; the run whose activity
       gives idle power; 24 core-register reads early in the run with every
       gate off; every slot sent empty with ``Cm`` 0, no packet, counters 0
   * - registers
     - APB registers, To the line
     - reset values; read and write; every word address, mapped or not;
       writes to read-only and unmapped addresses and misaligned accesses
       with ``PSLVERR`` and no effect; ``APPLY`` busy and ready; an apply while
       busy; values written after an apply wait for the next; snapshot reads
       within 16 cycles; ``TX_CM_NOMINAL`` changed from 15,100 to 15,168 while
       paths 0 and 1 carry ODU-AIS, after which the next multiframe must still
       place its bytes by the 15,100 that its JC bytes announced; then 10 us
       of a 14 ns core clock, too slow for the line, after which
       ``TX_UNDERRUNS`` must have counted and stay still
   * - provisioning
     - To the fabric, To the line, Where requests meet
     - paths added and removed one at a time and together; a transmit path
       started and stopped with no receive frames; a receive start one
       multiframe late after a bad ``Cm``; path 3 added just before the
       multiframe that it watches, whose JC bytes carry a new ``Cn`` with a
       bad CRC-5, while its slot's ``Cn`` changes every multiframe, so that its
       run must carry the last good ``Cn``, received while the path was not
       provisioned; a path removed while its packet
       crawls in on fab_rx and while fab_tx is slowed across its stop; at the
       end every path removed, and every gate off two line multiframes later.
       At the start, with no transmit path provisioned, a packet of path 7 and
       at once one of path 1 or 2 while an apply provisions it, the header
       swept over 8 core cycles round the apply: each packet must be written
       (its own ``TX_PACKETS``, prefill) or discarded, and counted nowhere else
   * - resets
     - Resets
     - each reset alone in mid-traffic at its minimum length; an APB access
       in the first cycle after each; a fabric word offered through a core
       reset; the frame pulse in the first otn_rx_clk cycle after a receive
       reset ignored; APB resets after an odd and after an even number of
       applies; traffic back after each; then two running paths removed and
       provided again 1 us later with path 0's header in core cycle 3, then
       4, after the apply, which must be written or discarded with no old
       buffer data on either slot; and 16 core resets of 400 ns, each with a
       packet for path 1 taken 88 to 132 ns after the release, which must be
       written or discarded
   * - reset_cycles
     - Resets
     - receive resets over the phases of an rx FIFO transfer, transmit resets
       over the tx FIFO, core resets over a snapshot read in flight, APB resets
       over an apply in flight, and all four together; no stale, repeated or
       phantom word, packet, apply or read result
   * - fabric_errors
     - From the fabric
     - far-end packets from the fabric model, all 8 paths sending in the same
       cycles so that a header waits behind another path's ODU-AIS fill; on
       every path a late packet in the centre state, a loss, a duplicate and a
       swap; then gaps of 3 (timed just before the filter samples), 4 and 20
       sequence numbers, a packet late by two, four late in a row, a wrap
       through 65535 with a loss across it, a start bit in prefill, a loss with
       the buffer above its start level, six kinds of malformed packet, a
       packet cut after two words with a gap and sent whole right behind, so
       that the whole one's header waits in the port through the cut one's
       ODU-AIS fill, and packets for a path not provisioned; then, on paths 3
       and 1, a gap of three sent when the buffer is down to about 6 words,
       which must not run the line empty; the ODU-AIS fill on the line, the
       move of every path and every counter. Then packet 6 of a path after a
       loss of one, cut by a ``sop`` in the first or second cycle after its
       header, from another path's packet or from its own good copy: its
       ODU-AIS in its own slot, its own ``TX_LOST`` moved, the other path
       untouched and ``fab_rx_ready`` low for at most 17 cycles; and on paths
       4, 5 and 3, early packets until a header finds no room in a packet
       that turns out malformed (a bad byte count, an 18th word, or a cut by
       its copy after 13 words): the path in sync, ``TX_RESYNCS`` one higher,
       prefill after the copy, and only client data in order or ODU-AIS on
       the line
   * - line_errors
     - ODU2 line format, Justification control, To the fabric
     - every path with a constant ``Cn`` of 300 + 16 ``p``, so that bit 8 of
       the header field is set; JC CRC errors on ``Cm`` and ``Cn``, a ``Cm``
       above 15,232; loss of frame by a missing frame pulse, a pulse out of
       place, short and long rows 2 and 3, and no pulse for over 1,300 core
       cycles; ``Cm`` held, data intact, counters, and the restart by the
       start rule; fab_tx stalls across the first loss, so that completed
       packets still wait in egress while their paths stop; then a short and a
       long row 1, each with every path running. For each row of the wrong
       length, ``LINE_STATUS`` reads in frame 450 ns before the word that
       breaks the row rule, out of frame with ``RX_FRAME_ERRORS`` one higher
       150 ns after it, and in frame again after the next frame pulse with no
       second count, and no packet carries a byte from that word on
   * - backpressure
     - To the fabric
     - 8 paths completing packets on the same word; fab_tx_ready low 0.25 us
       from the first word of each burst (no drop), then low for 3 us (drops
       counted, the sequence gap and the ODU-AIS fill seen at the far end, no
       corrupted payload); then every path written out without an apply and
       a core reset, after which every ``PATH_STATUS`` reads 0 and every gate
       stays off
   * - status_reads
     - APB registers, From the fabric
     - far-end packets on all 8 transmit paths, which enter the run state at
       packet 35, start again at 40 and enter the run state again at 75; the
       packet that makes each change waits before its last word, which goes
       in 2 to 9 core cycles after a ``PATH_STATUS`` read of its path puts
       out its address, so that the 24 reads fall before, across and after
       the change; each read must show one side of it whole; then on every
       path in turn, early packets until a header finds about 120 words and
       resynchronizes, its last word held 60 cycles on even paths and 40 on
       odd ones, with the slot carrying the client's bytes in order and then
       only ODU-AIS, ``TX_RESYNCS`` counting one and the path in prefill,
       while every path still running keeps its client bytes in order with
       no break and no ODU-AIS; then, with no
       path provisioned, a core reset in each of 74 steps of 3 ns from just
       before the setup edge of a ``TX_MALFORMED`` read to past its end, the
       counter at 1 each time, and every read must end with ``PSLVERR`` or
       give 1
   * - delay_variation
     - From the fabric, To the line
     - first path 1 alone, provisioned with ``TX_CM_NOMINAL`` at 7,584 just
       before a boundary, and the nominal set back to 15,168 just after it,
       with far-end packets at 15,168 from then on: before its slot carries
       data the read point must move at the new nominal, so ``TX_RESYNCS``
       stays 0 and the path is in the centre state at packet 28; the slot's
       one multiframe at 7,584 must follow that ``Cm``; then far-end packets
       delayed by 4.5 to 14.5 us with both extremes inside
       the centre state and again in the run state, with no loss or
       resynchronization; then two paths 4 us beyond either extreme, which
       must resynchronize; the move of every path; then path 0 drained to
       about 4 words and its next two packets sent 10 ns later at each step
       until the buffer runs empty: at every step the stream goes on
       unbroken with ``TX_RESYNCS`` unchanged, or it breaks with
       ``TX_RESYNCS`` one higher and the path out of the run state
   * - model_cases
     - From the fabric
     - the nine protocol model cases one after another: restart_in_prefill
       on path 0, splice_in_prefill on 1, gap_in_prefill on 2,
       variation_from_lowest on 3, wide_variation on 4, move_overrun on 5,
       centre_end_gap on 6, gap_behind_packet on 7 and read_behind_write on
       0 again; the state and ``TX_RESYNCS`` at each expectation, the data,
       the moves and every counter

Checks seen to fail
-------------------

A run with ``+trace_filter`` prints every JC announcement that changes and
every filter step with the fill on both sides, which is where a failing
transmit path is best looked at first.

A run with ``+fault=NAME`` turns one expectation of the named checker wrong,
once, and the run must then fail. Each was run on the RTL and failed at the
first place it could.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - fault
     - checker
     - first failure seen (run)
   * - ``rx_payload``
     - fab_tx payload
     - path 0 sequence 0 word 5 against the source (workload)
   * - ``rx_header_cm``
     - fab_tx header ``cm``
     - path 0 sequence 0, ``Cm`` 15,167 against 15,168 (workload)
   * - ``rx_order``
     - order across paths
     - path 1 after path 0 of a later word (workload)
   * - ``rx_start``
     - receive start rule
     - path 0 started at multiframe 2 (workload)
   * - ``rx_stop``
     - no bytes after a stop
     - path 0 after its deprovisioning (provisioning)
   * - ``fab_tx_protocol``
     - fab_tx packet framing
     - the first packet (workload)
   * - ``fab_rx_ready``
     - fab_rx_ready low time
     - ready low with no ODU-AIS fill (workload)
   * - ``tx_frame``
     - otn_tx frame timing
     - row 1 cycle 100 (workload)
   * - ``tx_fas``
     - otn_tx FAS
     - the first frame (workload)
   * - ``tx_jc_crc``
     - otn_tx JC CRC
     - slot 1 of the first multiframe (workload)
   * - ``tx_prov``
     - ``Cm`` 0 against provisioning
     - path 0 announced 0 while provisioned (workload)
   * - ``tx_stuff``
     - otn_tx stuff bytes
     - slot 4, byte 199 (workload)
   * - ``tx_data``
     - otn_tx slot bytes
     - path 0 against the far end's word (workload)
   * - ``tx_filter``
     - justification filter
     - path 0, ``Cm`` 15,169 no filter step (workload)
   * - ``reset_outputs``
     - outputs in reset
     - otn_tx during its reset (workload)
   * - ``apb_read``
     - register and counter reads
     - ``TX_UNDERRUNS`` (workload)
   * - ``status_word``
     - ``PATH_STATUS`` fields of one cycle
     - path 0 at its first change into the run state (status_reads)
   * - ``gates_off``
     - every gate off
     - the first batch of reads, 18.3 us into the run (idle)
   * - ``throughput``
     - the 9,950 Mb/s floor
     - 1% below (workload)

Not checked
-----------

The bench does not check the scan chains or test mode, which the project's
scan shift simulation covers. It does not check timing inside a reset shorter
than its minimum, which the interface leaves open. A random start state comes
from the netlist runs, which start from random and all-one register contents,
and not from the RTL runs. The depacketizer's outcome for a packet within
4 words of a room limit is not checked, since the bench's fill estimate is
no closer than that. ``PATH_STATUS`` is read at quiet points, at the
expectations of the model cases, and across changes into and out of the run
state in status_reads; a change of the transmit ``Cm`` alone, with no field
in the low half changing with it, would look the same torn or whole, so it is
not read across.

The bench sees the regional gates only through the snapshot timing, which
shows whether any gate runs, not which one. It checks that every gate is off
where the specification has all of them off (from reset with no path
provisioned, two line multiframes after every path is removed, and after a
core reset that leaves no path provisioned), and not the cycle at which any
one gate turns on or off. Sign-off's design check rejects a bench that reaches
inside the design, so the gate enables cannot be watched directly; the idle
power check on the final netlist remains the measure of the power saved.

Where the interface leaves a choice, the bench takes these readings. A late
or duplicate packet that resynchronizes, the fourth in a row, counts in
``TX_RESYNCS`` and not in ``TX_LATE``. ``RX_FRAME_ERRORS`` counts the moves
from in frame to out of frame, so a receive side that has never been in frame
counts nothing; every run starts its line within 13 us of reset, so this is
not exercised. A row of the wrong length before row 3 takes the receive side
out of frame before that frame's JC bytes are complete, so they are not
counted in ``RX_JC_ERRORS``. The interface does not say what ``apb_prdata``
shows between transfers, and the bench holds it to change only in the cycle
in which ``apb_pready`` rises, so that it keeps the last response's data in
between.

Results
-------

All twelve runs pass on the RTL in Verilator (sign-off's bench check, 18 of
18 items, in mutants-02). The workload delivers 9,955 Mb/s in its slower
direction (9,955.2 receive, about 9,955 transmit) over 50,315 core cycles.
The runs take 33.5 s of Verilator time together in the bench check of
mutants-02, against 30.0 s for the same check before registers and
delay_variation took their ``TX_CM_NOMINAL`` changes:

.. list-table::
   :header-rows: 1

   * - run
     - s
   * - workload
     - 2.6
   * - idle
     - 0.8
   * - registers
     - 2.4
   * - provisioning
     - 3.1
   * - resets
     - 4.5
   * - reset_cycles
     - 3.2
   * - fabric_errors
     - 1.6
   * - line_errors
     - 2.1
   * - backpressure
     - 1.2
   * - status_reads
     - 1.1
   * - delay_variation
     - 1.7
   * - model_cases
     - 9.1

Every read that must find all gates off waited 8 cycles, in idle, after every
path was removed in provisioning and after the core reset in backpressure.
In status_reads, 15 of the 24 reads across a change of state saw the state
before it and 9 the state after, each whole; the reads let go 5 core cycles
after the address are the ones that fall on the change.

Every move that the bench predicted was met within a word: 9 in
model_cases, 11 in fabric_errors and 4 in delay_variation. In model_cases
the state and ``TX_RESYNCS`` met all 30 expectations that the cases read.
gap_behind_packet and read_behind_write read one each and check data
otherwise, and the bench found 11 and 25 of their decisions within 4 words
of a room limit, where it allows either outcome.

Sign-off's mutant check (``--only bench,mutants``) caught 25 of the 30
mutants drawn over all modules on the bench of signoff-03, where 26 are
needed, and 16 of the 20 in control logic, where 14 are needed. On the bench
of release 1.0 it caught 29 of 30 and 18 of 20 (signoff-05). The checks
added for it over its draws, and what each caught:

.. list-table::
   :header-rows: 1

   * - check
     - mutant caught
   * - move after the centre state (model_cases, fabric_errors)
     - ``k_fill_max`` bit 4 stuck at 1, which moves the read point 8 words
       too far when ``Fmax`` has bit 4 clear; ``read_load`` never given
   * - state and ``TX_RESYNCS`` of the model cases
     - ``read_load`` never given (wide_variation stays in centre)
   * - gap of three at a fill of 6 words (fabric_errors)
     - the write slot that does not step during the ODU-AIS fill
   * - 14 ns core clock (registers)
     - the underrun toggle stuck at 0
   * - ``apb_prdata`` held between responses
     - ``apb_prdata`` bit 2 cleared outside a transfer
   * - cut packet with the whole one behind it (fabric_errors)
     - ``port_sop`` lost while a header waits in the port
   * - constant ``Cn`` across a stop with fab_tx stalled (line_errors)
     - the packetizer's header bit 49 (``Cn`` bit 8 of its second buffer)
       cleared while the client is stopped
   * - every gate off with no path provisioned (idle)
     - path 2's receive clock request stuck at 1; path 5's demapper tail
       count with bit 2 stuck at 1, which holds its path request on
   * - ``PATH_STATUS`` across a change of state (status_reads)
     - the status word's whole-word select stuck at 0, which takes bits
       31:16 one status edge after bits 15:0 (transmit state 3 read with
       the run bit clear)
   * - ``PATH_STATUS`` after a core reset that leaves the path out
     - path 3's receive ``Cm`` in force without its reset (backpressure),
       which kept 15,168 with the path's clock off
   * - the state before the packet that ends it (status_reads)
     - path 3's state taken from a late packet, which ends prefill at the
       late copy of packet 1 (control draw)
   * - ``TX_CM_NOMINAL`` changed while a slot carries data (registers,
       delay_variation)
     - path 1's ``active_force`` stuck at 0 where the mapper returns its
       sigma-delta parameters to nominal, so that a slot carrying data is
       spread by ``TX_CM_NOMINAL`` and not by the ``Cm`` it announced
       (control draw)

The clock-request mutants change no port or register value, only when the
status gate starts for a read. The bench sees them because a read with every
gate off waits 8 APB cycles and one with any gate on waits 7 (the
*Tukums-ODUSAR clocks, resets and crossings*, section Snapshot). Sign-off's
design check rejects a bench that reaches inside the design, so the gates
could not be watched directly.

On the bench of release 1.4 (signoff-14 and signoff-16, and CI on 0a3f7fb)
the check catches all 30 mutants drawn over all modules and 18 of the 20 in
control logic, both above their bars. In signoff-15, on the same RTL and
bench, sign-off's own equivalence proof decided the first control survivor
below equivalent and drew another mutant in its place, which the bench
caught (19 of 20); in signoff-14 and signoff-16 it did not decide that
mutant. Four more of the draw over all modules were
proved equivalent and three set aside as idle RAM pins or scan mode. One of
that draw, the resynchronizing path's compare in the depacketizer's read
stop with one bit stuck, survived the first bench of release 1.4, whose
held resynchronizations ran on paths 1, 3 and 5, with a hold of only 20
cycles on path 1. The status_reads run now resynchronizes every path with a
hold of 40 or 60 cycles and keeps the strict data check on the other running
paths meanwhile, and it failed with the mutant applied by hand to each of the
eight paths' compares.

On the bench before release 1.4 (mutants-02, 680 s) one mutant over all
modules survived, and no bench could reach it:

* ``depacketizer``, path 5: the condition of the late branch stuck at 0 in
  the logic of ``fill_min``, so that a late packet's commit also stores its
  header fill into ``Fmin`` as an accepted packet's would. A late packet
  writes nothing, so the write point stands still until the next accepted
  packet, and in the centre state the read point only moves forward at the
  line rate until then (a load or move comes only with an accepted packet).
  The next accepted packet's fill is therefore never above the late one's,
  and since the move is made at an accepted packet (the 32nd), the minimum
  it uses is the same with the mutant or without it. The fills stay within
  -64 to 192 words, inside the signed 9-bit range of the compare. In prefill
  the record is restarted when the centre state begins, the run state does
  not use it, and an underflow or resynchronization leads to a new prefill.
  ``Fmin``, the move and every port and register are unchanged. fabric_errors
  exercises the branch with a late packet in the centre state on every path.

In the control draw one more was proved equivalent. Path 1's
``active_force`` stuck at 0 in the mapper now fails delay_variation. The
mutant loads the nominal parameters in every cycle but the boundary, which
is the same as the design while the slot is empty and differs only while it
carries data with a ``Cm`` other than ``TX_CM_NOMINAL``. The earlier runs did
not fail on it. delay_variation now starts with
one multiframe of path 1 at 7,584 while the nominal is already 15,168, and
its stuff bytes then carry ODU-AIS; registers makes the same change from
15,100 and fails as well with the mutant applied by hand to a copy of
the RTL. The same step in delay_variation also checks the
reverse case, in which the parameters kept their old nominal while the slot
is still empty (the *Tukums-ODUSAR transmit path*, section Cm and the slot's
start and stop). Applied by hand, that fault resynchronized path 1 in the
centre state, because the read point moved at half the far end's rate.

Two survive in control logic on the bench of release 1.4, and neither can
change a port or register. The first, in the demapper, replaced an earlier
one in ``line_rx`` whose code the row repair rewrote:

* ``gmp_demapper``, path 5: ``first4_q`` without its reset. The register is a
  stage of the data decisions with no enable, loaded from ``first3_q`` on every
  edge of the path's clock, and it is read only through ``take_one``,
  ``take_two`` and ``byte_lead``, where ``step4_q`` gates every use.
  ``step4_q`` is cleared by the same reset and is loaded from ``step3_q``,
  which the reset also clears, so it stays low for at least two edges after
  the reset, and by then ``first4_q`` holds ``first3_q``'s value from after
  the reset. The value that a missing reset leaves is never used, and every
  port and register is unchanged.

* ``packetizer``: ``lane_fields_q`` loaded in every cycle instead of only
  when the header item leaves the issue stage. The register is read only by
  the header word, which enters the egress FIFO while the header item is in
  the lane stage. Without the mutant it holds the fields selected while the
  header was in the issue registers, and with it those selected one cycle
  later, while the issue registers hold the next item. That item always
  belongs to the same packet. A start sets ``sending_q``, so in the next
  cycle the issue path is ``current_path_q``, the header's own path, whether
  a payload read issues or credit holds it back. The half changes only when
  the packet's last word issues. The fields are the path's header record for
  that half, which is written only at the first word of a packet into a half
  with no unsent packet, and the half is marked unsent from the packet's
  completion until its last word issues. The record is therefore the same in
  both cycles, and a core reset clears the pipeline and the records
  together. Every header word on fab_tx is unchanged.
* ``line_rx`` (bench before release 1.4): ``line_run`` stuck at 1 in the rx FIFO write enable. A word
  that passes the other terms is then written into the storage while
  ``line_run`` is low. On every edge without ``line_run`` the write pointer
  and its Gray copy are cleared, and that branch comes before the write, so
  the pointer never moves. The words go into entry 0, or on the first such
  edge into the entry at the old pointer. Nothing else uses the enable
  (``row_aligned`` and ``frame_data_enable`` have terms of their own). The
  core half reads an entry only after the synchronized write pointer has
  passed it, and the pointer passes entry ``k`` only on a write with
  ``line_run`` high, which writes entry ``k`` again first. While ``line_run``
  is low the core half is cleared as well. In a core reset this holds at once,
  and in a receive reset ``port_valid`` is held low until the core half has
  seen ``line_up`` fall, which the minimum reset lengths make sure of. No
  stale entry is read, and the frame pulse in the first cycles after a
  receive reset is written but never taken, as the interface gives. The
  storage is not cleared in the design for the same reason (the
  *Tukums-ODUSAR clocks, resets and crossings*, section Reset of a crossing
  half).

An earlier draw also held a counter mutant no bench reaches: bit 13
of a high half inverted in its increment, which needs 65,536 events, over
1.1 million core cycles for the fastest counter (``TX_LATE``).

An earlier form of the filter check compared the block's fill with the live
fill and failed in fabric_errors: after three lost packets path 0 was stepped
with 65 words while its buffer held 19. The block was right, since the packet
after the loss had not yet been decided when the filter sampled, and the
specification takes the fill at the last accepted decision; the bench now
keeps that record.

A later run of fabric_errors, taken on past 384 us, failed the filter check
on path 7. Its ``Cm`` and ``Cn`` stood for a fill of 34 words where the
bench's record gave 73. The block was right again. It sampled at 280.8 us,
just after packet 751 was decided at a fill of 34, and slot 7's JC bytes come
in frame 7 of the next multiframe. The bench took its own sample at the
first word of that same frame 7, before those JC bytes, so it compared
slot 7 with the sample one multiframe too new. The bench now holds each
sample until the next multiframe starts, and fabric_errors runs to 415 us
with the check in.

The bench also follows the rule that a malformed packet whose header was
taken with a gap still has the gap's ODU-AIS written and counted, and that
the expected number moves past the gap. In fabric_errors only the cut packet
on path 6 has a gap (of one), so no run yet shows a case where this rule and
plain discarding differ (a gap of three, then the next number).

One finding is open. In provisioning, paths 3 and 4 enter the centre state while their slots are
still empty after the apply, and the block takes packets that a read point
standing still would put above 192 words, so its read point seems to move
there as well. The interface does not say which, and the bench makes no
estimate while a path's slot is empty.

Own checks
----------

Seven checks that sign-off does not make run from make on the final layout.
They read ``build/odusar/final`` and the SPEF that sign-off's slack check
extracts, and variables (``FINAL_DIR``, ``FINAL_DB``, ``PARASITICS``,
``TYPICAL_SPEF``) can point them elsewhere. Each exits non-zero on a miss
and on any input it cannot read, and ``make own_checks`` runs all of them
but ``clock_polarity_test``.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
     - fails when
   * - ``scan_flush``
     - traces every chain in the final netlist from ``scan_in`` through SCD
       and Q, across buffers, inverters and lockup latches, and compares it
       with the stitching's plan; then shifts all 16 chains at 25 MHz on
       every clock with ``test_mode`` and ``scan_en`` high
     - a chain forks, breaks, mixes clocks, differs from its planned length
       or holds over 2,000 flops; a scan flop is on no chain; the marker
       does not leave a chain after exactly its length, or a bit of the
       0011 stream behind it is wrong
   * - ``xcheck``
     - four-state runs of the RTL and of the final netlist: all resets,
       8 us of every clock with idle inputs and six APB reads
     - a control output (``fab_tx_valid``, ``fab_tx_sop``, ``fab_tx_eop``,
       ``fab_tx_bytes``, ``fab_rx_ready``, ``otn_tx_valid``, ``otn_tx_fp``,
       ``apb_pready``, ``apb_pslverr``) is unknown at an edge of its clock
       after its domain's reset ends
   * - ``clock_report``
     - propagated clocks on the final database at ss, tt and ff in both
       modes, one run each with that corner's Liberty and SPEF (or the
       router's own extraction with the kit's max, nom or min rules when
       ``PARASITICS`` is empty); writes the trunk report with each regional
       gate's clock arrival and branch, the tx FIFO's word gates, and the
       slew at every clock pin, then a summary of the six runs
     - insertion over 4.0 ns (core) or 3.5 ns (line clocks), skew over
       0.6 ns in a domain, regional gate arrivals spread over 0.25 ns, a
       clock pin over 150 ps at tt, a sink or gate clock pin reached from
       its port through an odd count of inversions or not reached at all, or
       a run without its SPEF or verdict
   * - ``clock_polarity_test``
     - takes the first repeater of the core_clk distribution out of the final
       database, routes the joined net again and runs ``clock_report`` at ss
     - the report passes, or the layout has no repeater to take out
   * - ``idle_power``
     - gate-level runs of the bench's idle and workload tests on the final
       netlist, then standard-cell power at tt from their activity
     - idle over 15% of full load
   * - ``route_overflow``
     - reads the route step's whole log after the step and writes
       ``route/overflow.rpt``: the gcell edges short of free tracks and the
       tracks over 115% of the global route before its repairs, after them
       and ahead of detailed routing, and the nets whose double rule the
       router dropped
     - any of the three global routes has a gcell edge short of free
       tracks, or a figure is missing or cannot be read. On route-26 it
       fails with 475 and 598 short edges, and on a record without the
       second route it fails for want of it
   * - ``spare_check``
     - reads the final database and writes ``spares/report.txt``: the
       distance from every logic cell to the nearest spare cell, centre to
       centre; the islands and their free spares of each kind by region and
       by unit; the met2 and met3 tracks left free across each island's
       outline grown by 10 um; each island's cells, ties, flop clocks and
       scan hops
     - a logic cell more than 150 um from every island; a gap in the
       islands' numbers, a cell missing from the mix or of another master; a
       free spare's input off its island's low net; a spare flop clocked
       through a clock gate, or from the wrong port for its place (a line
       clock in the line strip, ``apb_clk`` at ``u_apb_regs``, either a line
       clock or ``core_clk`` at ``u_line_rx`` and ``u_line_tx``, ``core_clk``
       elsewhere); a spare flop whose SCD or Q is off its chain. On a copy
       of a preliminary routed 1.3 base (63188f1, 117 islands) with island
       057 taken out, it failed on ``island 057 is missing`` and on a logic
       cell 268.8 um from the nearest island (157.1 um before)

Logic cells for the spare check are all standard cells but taps, fill,
decap, diodes and the spares. Its regions come from the SRAMs' places. The
line strip is the core west of the bank 0 column, the bands are the heights
between and around the macro rows (south band, band 0-1, centre band, band
2-3, north band), and within a row's height the centre region lies between
the two jitter buffer banks, the channel between bank 1 and the assembly
buffer, and the east edge east of it. A cell belongs to the top-level unit
in its name. Synthesis names most combinational cells anew, so each of them
takes the unit most common among the cells on its nets, ring by ring
outwards from the named cells, with nets of more than 16 pins left out. An
island belongs to the unit with the most logic cells within 75 um of it. A
combinational spare is free while its output drives nothing, and a spare
flop while its D is still on the low net, so spares that an ECO uses are
counted and not failed. The router keeps met2 on the layout's track grid but
not met3, so a free track is counted wherever a wire at the layer's pitch
can pass the whole window without coming within the layer's spacing of a
wire, via, special wire, pin or obstruction, and the free share of the
grid's track length is given beside it. The track figures are reported and
not judged.

The edge check counts inversions by each cell's Liberty function, walking
from each clock port through buffers, inverters and clock gates, and the
report adds a table of core_clk by part (pin to root, root to gate, gate,
gate to tap, tap to sink) with the latest sink's chain. On route-14 the
polarity test takes ``clock_arm_100`` out and the report fails with 10 sinks
behind an odd count. On release 1.0's layout it fails, as it must, for want
of an inverter in the distribution.

Insertion is the latest clock arrival at a register or SRAM clock pin, and
skew is the latest minus the earliest in the domain. Both are read without
the constraints' OCV derate, because they describe the tree and not a timing
path. Slew is read at the clock pins of registers, SRAMs and clock gates, and
sign-off's 150 ps limit applies at tt only, so ss and ff are reported
without a limit. The inputs of the tree's own buffers are listed but not
judged. The power window is the last multiframe of each run (8 frames of
1020 words at 11.95 ns), found from the end of the RTL run of the same test,
and the netlist run must end at the same time. The simulator writes its
activity per net, and OpenSTA matches activity to cell pins, so each net's
record is moved to its driving pin first. The gated clock nets then carry
their simulated activity, not the clock's default. SRAM power is left out
of both figures, as the target is for standard cells. The two simulations
take about five minutes, so they are kept and run again only when the final
netlist, the RTL, the bench or the activity scripts change. The block has a
single supply (VDD and VSS), so the figures are also those of that rail.

The results on the route-02 layout, and the inputs on which each check was
seen to fail, are in the run record *checks-01: the own checks on route-02*.
On route-11, the layout of release 1.0, with the parasitics of signoff-05:
``scan_flush`` and ``xcheck`` pass (16 chains, 21,627 scan flops), idle power
is 12.6% of full load, and ``clock_report`` fails on core_clk at ss alone
(insertion 6.40 ns and skew 0.86 ns), with the 13 regional gates within
0.006 ns at every corner and the worst clock pin at 126.8 ps at tt. The
run records *clocks-01* and *power-01* give the figures per corner. On
route-21, the layout of release 1.1, with the parasitics of signoff-07, the
same checks pass but for ``clock_report`` at ss, where core_clk insertion is
4.31 ns against 4.0 ns. Skew is 0.53 ns at ss, idle power 13.5% of full load,
the worst clock pin 146.5 ps at tt, and no sink or gate clock pin is behind an
odd count (run record *signoff-07*). On route-26, the layout of release 1.2,
with the parasitics of signoff-09, all four pass: core_clk insertion is
3.93 ns at ss with 0.49 ns of skew, idle power 13.4% of full load,
the worst clock pin 125.8 ps at tt, and no sink or gate clock pin is behind
an odd count (run record *signoff-09*). On route-30, the layout of release
1.3, with the parasitics of signoff-10, ``scan_flush`` (16 chains, 21,883
scan flops with the 256 spares), ``xcheck`` and ``spare_check`` pass;
``clock_report`` fails at ss, where core_clk insertion is 4.214 ns and skew
0.667 ns, ``idle_power`` fails at 17.7% of full load, and ``route_overflow``
fails with 19 and 36 short edges (run record *route-30*). On the builds
of the reworked tree step (``CLOCK_REWORK=1``), ``idle_power`` passes at
14.6% (route-32, signoff-11's parasitics) and 14.7% (route-35, the
parasitics of a run of sign-off's slack group alone). ``clock_report``
fails on both, at ss and on clock pin slew at tt (194.3 and 174.9 ps), and
on route-32 ``scan_flush``, ``xcheck`` and ``spare_check`` pass (run records
*route-32* and *route-35*). On route-39, the layout of release 1.3.1,
with the parasitics of signoff-13, every own check passes but
``route_overflow`` (11 and 27 short edges): core_clk insertion is 3.976 ns
at ss with 0.476 ns of skew, idle power 14.8% of full load, the worst clock
pin 138.4 ps at tt, and no sink or gate clock pin is behind an odd count
(run record *route-39*). On route-42, an earlier layout of release 1.4's
RTL, with the parasitics of signoff-14, ``idle_power`` (15.7%),
``route_overflow`` (32 and 128 short edges) and ``spare_check`` (the apb_clk
spare flops on an island of ``gmp_mapper``) fail and the others pass. On
route-45, the layout of release 1.4, with the parasitics of signoff-16,
every own check passes: core_clk insertion is 3.907 ns at ss with 0.430 ns
of skew, idle power 13.5% of full load, the worst clock pin 147.9 ps at tt,
no global route has a short gcell edge, and the spare check finds 129
islands within 148.4 um of every logic cell (run records *signoff-15* and
*signoff-16*). Since
route-06 the chain trace also takes ``bufbuf`` cells as buffers, because the
routed repair put one on a scan hop there, and since route-45 ``bufinv``
cells as inverters: on route-45 a hop from
``u_jitter_buffer.lane_write_data[38]`` runs through a ``clkinv_4`` and a
``bufinv_8``, and the trace without them stopped chain 8 after 1,241 of its
1,555 flops (signoff-15). With them every chain traces to its plan and the
flush passes; on a copy of route-45's netlist with that ``bufinv_8``'s output
cut off the hop, the trace still fails on the same words.
