Tukums-ODUSAR protocol model
============================

The depacketizer decides for every packet from the fabric whether it is
written, written behind ODU-AIS for lost packets, dropped or taken as the
start of a new stream, and the mapper reads what it wrote at the line rate.
This is the part of the block where ordering and replay go wrong quietly, so
we check the rules in two small Murphi models before the depacketizer is
signed off. The rules are those of the *Tukums-ODUSAR interface*, section From
the fabric (fab_rx). This document gives them as the models confirmed or
corrected them, what the models cover, and what they found.

``make model`` runs both models and the variants with a rule taken out (rumur
generates each verifier, ``cc -O2 -mcx16`` compiles it, two threads, five
minutes at most a run). It is not part of CI.

Rules for the specification
---------------------------

The depacketizer follows these rules. Rules 1, 2 and 7 change or add to the
interface; the others settle what it leaves open.

1. **A gap in the prefill state resynchronizes.** In prefill a packet with
   1 <= ``d`` <= 3 is taken as the first packet of a new prefill, as for
   ``d`` >= 4. If the gap were filled, a gap of three at the end of prefill
   would leave 112 words instead of 64, the centre state would start with 16
   words of headroom, and a small change of the fabric delay would overflow it
   before anything had been centred. With the rule, prefill always ends at
   exactly 64 words.
2. **A far end stays silent for at least one multiframe before it starts
   again.** The far end's start rule (a whole multiframe received after
   provisioning or loss of frame) gives at least 97.5 us with no packet of the
   path. That is longer than the delay variation (10 us), so no packet of the
   old stream arrives after the first one of the new stream, and longer than
   the buffer (13.2 us), so a path in the centre or run state always
   underflows to sync in the gap. Only a path in prefill, which reads nothing,
   still holds the old stream when the new one arrives. The rules below rely
   on this, and the integration notes must state it for a far end of another
   make.
3. **The fourth late packet in a row resynchronizes.** A far end that starts
   again while the path is in prefill, and whose start packet is lost, sends
   1, 2, 3 and so on, which the path sees as late. Without the rule the path
   drops them until the numbers reach the old expected one, up to 32,767
   packets (54 ms), and then joins the two streams. With it, the fourth late
   packet starts a new prefill.
4. The late count is the number of packets dropped as late or duplicate since
   the last packet written. Every written packet and every resynchronization
   clears it. A packet with the start bit resynchronizes whatever its ``d``
   and is not counted as late.
5. The packet whose words take the buffer to 64 words ends prefill and is not
   one of the 32 packets of the centre state. The centre state counts packets
   written, with or without ODU-AIS ahead of them, and not dropped ones.
6. The fill that a sequence decision uses, for the fit test and for ``Fmin``
   and ``Fmax``, is every word of the packets decided before it (whether still
   in the write pipeline or already in the buffer) less the words the mapper
   has read. Words in flight must count, or a gap packet that follows the
   packet before it with no idle cycle is judged to fit when it does not, and
   overwrites unread words.
7. **The move at the end of the centre state is cut at both ends.** The move
   is made in the sequence decision of the 32nd packet, after its fill has
   joined ``Fmin`` and ``Fmax``. A move back goes no further than leaves room
   for that packet and its ODU-AIS (fill after the move plus 16 (d + 1) at
   most 128). A move forward goes no further than the last word that the
   buffer holds. Uncut, a 32nd packet with a gap of three after a wide
   variation overwrites unread words, and a forward move after a low last
   fill points the mapper at a word that is still being written.
8. The centre state reads more than a region (32 x 16 = 512 words against
   128), so nothing written in prefill ever reaches the client. This is what
   makes rules 1 to 3 safe where prefill holds the end of one stream and the
   start of the next, and it must hold if the centre length ever changes.
9. The mapper reads only words that the buffer holds, that is, whose write
   ended in an earlier cycle. It finds the buffer empty when it needs a word
   and none is held. The underflow takes effect in the next cycle: the path
   goes to sync, the rest of a packet being written is discarded, and a
   header decided in that cycle is taken in sync as the first packet.
10. A resynchronization clears the buffer by setting the read point to the
    write point, which already counts every word decided. Words still in the
    write pipeline then land behind the read point and are never read.
11. ``fab_rx_ready`` is low only while ODU-AIS words are written and the
    word after the header already waits in the port register, so for a gap of
    ``d`` packets it is low for at most 16 ``d`` cycles (48 at most, within the
    interface's 64).
12. A packet that overtakes another in the fabric makes the overtaken one
    lost: the gap is filled with ODU-AIS and the late packet dropped, or, four
    or more ahead, the path resynchronizes. The tolerated delay variation is
    for a fabric that keeps each path's packets in order.
13. With an in-order fabric, a delay variation of up to 112 words of fill
    (11.5 us) passes without loss when its extremes occur in the centre
    state. The interface's 10 us keeps a margin of 15 words over that.

Models
------

Both models are of one path, cut down to the smallest size at which packets
still collide.

.. list-table::
   :header-rows: 1

   * - quantity
     - block
     - message model
     - pipeline model
   * - sequence number
     - 16 bits
     - 4 bits, ``d`` from -8 to 7, with a hidden fifth bit that catches an
       alias after a wrap
     - class of ``d`` only (-1, 0, 1, 2, 3, 4 and the start bit)
   * - buffer unit
     - word
     - 8 words (half a packet)
     - word
   * - packet
     - 16 words
     - 2 units
     - 4 words
   * - region, start level, centre
     - 128, 64, 56 words
     - 16, 8, 7 units
     - 32, 16, 14 words
   * - packets of the centre state
     - 32
     - 8, still a whole region read (rule 8)
     - 4, still more than a region written
   * - largest gap filled, late limit
     - 3, 4
     - 3, 4
     - 3, 4
   * - time
     - core cycles
     - ticks of half a packet time, one unit read a tick
     - core cycles, at most one read a cycle
   * - fabric
     - any
     - delay 0 to 3 ticks, 2 packets in flight, 3 faults a run (losses,
       duplicates, overtaking, outages); or in order, no faults, delay 0 to
       13 ticks
     - any spacing of words, back to back allowed
   * - far-end restart gap
     - one multiframe
     - 18 ticks, longer than the buffer and the delay
     - not modelled

Message model
~~~~~~~~~~~~~

``model/depacketizer_messages.m`` holds the far end, the fabric, the
depacketizer's path state and the mapper. The far end sends a packet every
two ticks, and may stop and, after the restart gap, start again from 0 with
the start bit at any distance from its old numbers. The fabric may deliver
any packet it holds, deliver it twice, lose it, or lose everything sent
during an outage (one fault, so that a wrap of the sequence numbers stays
within the budget), and must deliver or lose each packet within the delay
bound. The depacketizer takes each packet in one step by the decision table.
The mapper reads a unit a tick in the centre and run states. A packet or a
write in a state that the table does not name is an error.

Packet numbers are held as the number of packets the far end has sent since,
so that the model does not count the same situation once for every absolute
number.

Pipeline model
~~~~~~~~~~~~~~

``model/depacketizer_pipeline.m`` follows one path cycle by cycle. The fabric
offers a word or not in each cycle and holds it until ``fab_rx_ready`` takes
it. The port register holds each accepted word, and the sequence decision is
made while it holds a header. ODU-AIS words and payload words go through two
write stages to the macro, which has a word at the end of the second, so a
word written in one cycle can be read in the next. ``fab_rx_ready`` is a
register, low while ODU-AIS words are issued. The mapper may read a word in
any cycle of the centre and run states. The fill is kept as words the macro
holds counted from the read point, plus the words in the write stages.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - property
     - message model
     - pipeline model
   * - ownership
     - no unit is written while it holds an unread unit; no unit is read that
       was never written or was cleared; the move at the end of the centre
       state lands on units of the current stream
     - no word is written while it holds an unread word; the mapper reads no
       word that the macro does not hold; the move keeps the read point within
       the written words and the current stream
   * - data
     - in the run state each unit read is the right half of the packet with
       the right number (five bits, so a wrap alias is caught) or ODU-AIS for
       exactly that lost number; all data of one run come from one far-end
       start; no client data leave twice, across resynchronizations too
     - every packet written has exactly 16 (d + 1) words in the model's
       proportion; a header never arrives inside a packet, nor a payload word
       outside one
   * - order
     - units leave in sequence order
     - words are written in the order decided, one a cycle
   * - progress
     - once the fabric has made its last fault, the path is in the run state
       within 15 packets (3 late, 4 of prefill, 8 of the centre state); no
       state is without a next step; with an in-order fabric, no underflow,
       overflow, ODU-AIS or resynchronization in the run state while the delay
       stays within what the centre state saw
     - ``fab_rx_ready`` is low for at most 3 packets of words in a row (12
       in the model, 48 in the block); no word is taken while the port
       register is full; no state is without a next step

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 30 18 32 20

   * - case
     - found with
     - outcome
     - test
   * - far end starts again during prefill and its start packet is lost
     - late rule taken out (``messages_without_late_rule``)
     - path dropped 8 packets in a row, then joined the two streams (the
       model's form of 32,767 packets); passes with the rule
     - ``tests/cases/depacketizer_restart_in_prefill.txt``
   * - gap of three at the end of prefill, then a change of the fabric delay
     - the interface's rules (``messages_with_gap_fill_in_prefill``)
     - prefill ended at 112 words and the centre state overflowed; rule 1
     - ``tests/cases/depacketizer_gap_in_prefill.txt``
   * - old and new stream joined in prefill after a lost start packet
     - centre state shorter than a region (``messages_short_centre``)
     - a unit of the old stream reached the client; rule 8 keeps the block
       clear of it
     - ``tests/cases/depacketizer_splice_in_prefill.txt``
   * - gap packet right behind the packet before, buffer near full
     - decision on written words only (``pipeline_decision_on_written``)
     - ODU-AIS written over an unread word; rule 6
     - ``tests/cases/depacketizer_gap_behind_packet.txt``
   * - buffer nearly empty as a packet arrives
     - mapper counting words in the write stages (``pipeline_mapper_on_issued``)
     - read of a word in the cycle it was written; rule 9
     - ``tests/cases/depacketizer_read_behind_write.txt``
   * - 32nd centre packet with a gap of three after a wide variation
     - the interface's move (``pipeline_move_unclamped``)
     - a move back left too little room, and the packet overwrote unread
       words; a forward move after a low last fill passed the written words;
       rule 7
     - ``tests/cases/depacketizer_centre_end_gap.txt``

The first finding is the reviewed fault of a far-end restart during prefill;
the model finds it without the late rule and passes with it. While we built
the message model, a first version that took the expected number as one
above the old one, rather than one above the packet written, gave a false
alias after a restart; that was a fault of the model, not of the rules.

The delay variation was run at 12 to 16 ticks of an in-order fabric: 12 to 15
ticks (9.9 to 12.3 us) passed, and 16 ticks (13.2 us, the whole region) failed
with an underflow inside the variation that the centre state had seen. The
model counts the fill in half packets, so its limit lies within a unit of the
112 words of rule 13.

What the models leave out
-------------------------

* Other paths. They share fab_rx and the write port, so one path's ODU-AIS
  fill holds the others' packets back for up to 48 cycles; the 64-cycle limit
  of the interface is per fill and is not checked across paths.
* Malformed packets, packets for paths not provisioned, provisioning changes
  and resets.
* Clock offset between the far end and the mapper, and the justification
  filter's changes of the read rate: the message model reads at exactly the
  far end's rate, while the pipeline model may read in any cycle, faster than
  the line.
* The full 16-bit arithmetic, which the 4-bit numbers and the hidden fifth
  bit stand for.
* In the message model: more than 3 fabric faults in one run, more than 2
  packets in flight or 3 ticks of delay in the runs with faults, faults in
  the delay-variation run, and a far end that stops in the centre or run
  state (its gap always ends in an underflow to sync, which outages reach
  too). One run with 4 ticks of delay and 3 packets in flight passed in
  38.6 million states and 295 s, before the move was cut; it is too close to
  the time limit for ``make model``.
* In the pipeline model: sequence numbers (only the class of ``d``), the
  far-end restart, and the counters.

Run times
---------

``make model`` on two threads took 4 min 39 s and 5 min 0 s in two runs. The
passing runs explore the same states every time. A counterexample run stops
at its first error, so its state count and time vary from run to run with
the two threads; the figures are from the first run.

.. list-table::
   :header-rows: 1

   * - run
     - outcome
     - states
     - time
   * - ``messages``
     - pass
     - 13,494,210
     - 90 s
   * - ``messages_delay_variation`` (13 ticks, in order)
     - pass
     - 1,705,658
     - 15 s
   * - ``pipeline``
     - pass
     - 7,274,558
     - 83 s
   * - ``messages_without_late_rule``
     - counterexample
     - 83,629
     - 1 s
   * - ``messages_with_gap_fill_in_prefill``
     - counterexample
     - 108,742
     - under 1 s
   * - ``messages_short_centre``
     - counterexample
     - 640,344
     - 3 s
   * - ``pipeline_decision_on_written``
     - counterexample
     - 1,587,319
     - 13 s
   * - ``pipeline_mapper_on_issued``
     - counterexample
     - 11,305
     - under 1 s
   * - ``pipeline_move_unclamped``
     - counterexample
     - 4,687,816
     - 53 s

Test case format
----------------

Each file in ``tests/cases/depacketizer_*.txt`` is an event list for one
transmit path that the testbench reads with ``$readmemh``. The format is
given at the top of every file: one 32-bit word a line with the event
(deliver, lose, hold, release, repeat, idle, expect), a back-to-back flag, the
start bit, the far-end stream and the sequence number. The model's cut-down
sizes are scaled back to the block's, and the files use the block's 16-bit
numbers.
