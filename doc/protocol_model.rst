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

The depacketizer must follow these rules. Rule 7 changes the interface and
the RTL as built. The interface already holds rules 1 and 2, and the others
settle what it leaves open.

1. **A gap in the prefill state resynchronizes.** In prefill a packet with
   1 <= ``d`` <= 3 is taken as the first packet of a new prefill, as for
   ``d`` >= 4. With the rule, prefill always ends at exactly 64 words, and
   the centre state has its whole 128 words of room above the start level.
   If the gap were filled, prefill could end at 112 words, and a fall of the
   fabric delay by six packet times (8.9 us, within the tolerance) would take
   the centre state above its ceiling of 192 words.
2. **A far end stays silent for at least one multiframe before it starts
   again.** The far end's start rule (a whole multiframe received after
   provisioning or loss of frame) gives at least 97.5 us with no packet of the
   path. That is longer than the delay variation (10 us), so no packet of the
   old stream arrives after the first one of the new stream, and longer than
   the centre state's whole range from 192 words down to -64 (26.3 us), so a
   path in the centre or run state always underflows to sync in the gap.
   Only a path in prefill, which reads nothing, still holds the old stream
   when the new one arrives. The rules below rely on this, and the
   integration notes must state it for a far end of another make.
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
7. **The last packet of the centre state must fit the run state after the
   move.** The read point moves at the last word of the 32nd packet, once the
   packet and its ODU-AIS are counted, and the move is not cut. If the
   packet's header fill less the move is above 112 - 16 ``d``, which is the
   fit test the packet would meet in the run state, the read point does not
   move. The path resynchronizes at the packet's last word instead, taking
   the packet as the first (counted in ``TX_RESYNCS``). Without the rule, a
   32nd packet with a gap of three at the highest fill of the state, or an
   in-order variation a little over 112 words that ends at its highest fill,
   leaves more than 128 words between the read point and the write point,
   and the mapper sends words that were already written over. A forward move
   past the write point needs no rule, because the mapper then finds no word
   and the path underflows to sync. The test uses the header fill, so it is
   cautious by the words read between the header and the packet's last word
   (about 2, or 7 after a gap of three). Within the tolerance and with no
   loss it never acts.
8. The centre state moves the read point past more than a region (32 x 16 =
   512 words against 128), so nothing written in prefill ever reaches the
   client. This is what makes rules 1 to 3 safe where prefill holds the end
   of one stream and the start of the next, and it must hold if the centre
   length ever changes.
9. In the run state the mapper reads only words that the buffer holds, that
   is, whose write ended in an earlier cycle. It finds the buffer empty when
   it needs a word and none is held. The underflow takes effect in the next
   cycle, when the path goes to sync and the mapper stops reading. A header
   decided from that cycle on is taken in sync as the first packet. A packet
   decided earlier is written, or dropped as late, as decided. One that is
   being written goes on to its end, with the ODU-AIS of its gap, and at its
   last word becomes the first packet of a new prefill with the read point at
   its first word. It counts in ``TX_PACKETS``, and its lost packets stay
   counted in ``TX_LOST``. By rule 8 nothing of that prefill reaches the
   client. In the centre state the mapper reads nothing. Its read point
   moves at the line rate, and the path underflows to sync in the same way
   when the mapper needs a word and finds the fill at -64 or lower.
10. A resynchronization clears the buffer by setting the read point to the
    write point, which already counts every word decided. Words still in the
    write pipeline then land behind the read point and are never read.
11. ``fab_rx_ready`` is low only while ODU-AIS words are written and the
    word after the header already waits in the port register, so for a gap of
    ``d`` packets it is low for at most 16 ``d`` cycles in the model. The
    block adds one cycle for the payload word still in stage A, which gives
    the interface's 1 + 16 ``d`` (49 at most, within its 64). The block also
    holds a ``sop`` that comes within two words after a header until that
    header's decision has acted, so ``fab_rx_ready`` is low for up to two
    cycles then, within the 1 + 16 ``d`` where that header has a gap. The
    models leave this stop out, since the packet it cuts short is malformed.
12. A packet that overtakes another in the fabric makes the overtaken one
    lost: the gap is filled with ODU-AIS and the late packet dropped, or, four
    or more ahead, the path resynchronizes. The tolerated delay variation is
    for a fabric that keeps each path's packets in order.
13. With an in-order fabric, a delay variation of up to 104 words of fill
    (10.7 us) passes without loss when its extremes occur in the centre
    state, wherever the centre state starts within it. The first header of
    the centre state finds about 48 words, 112 above the floor of -64, and
    the move puts the header fill of the middle delay at 56. The run state
    takes header fills from 3 to 112 words, so the 53 words below 56, less
    half a word of rounding and a word of read phase, limit the variation.
    The interface's 10 us (97 words) keeps a margin of 7 words.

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
   * - limits of the centre state
     - 192, -64 words
     - 24, -8 units
     - 48, -16 words
   * - packets of the centre state
     - 32
     - 8, still a whole region moved past (rule 8); 12 in the runs beyond
       the tolerance
     - 4, still a whole region written
   * - largest gap filled, late limit
     - 3, 4
     - 3, 4
     - 3, left out
   * - time
     - core cycles
     - ticks of half a packet time, the read point one unit a tick
     - core cycles, at most one read a cycle
   * - fabric
     - any
     - delay 0 to 3 ticks, 2 packets in flight, 3 faults a run (losses,
       duplicates, overtaking, outages); or in order, no faults, delay 0 to
       14 ticks (16 beyond the tolerance)
     - any spacing of words, back to back allowed
   * - far-end restart gap
     - one multiframe
     - the delay bound and 34 ticks, longer than the centre state's range
       and the delay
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
The mapper moves the read point a unit a tick in the centre state without
reading, and reads a unit a tick in the run state. The last centre packet
makes the move after its units are written. A packet or a write in a state
that the table does not name is an error.

Packet numbers are held as the number of packets the far end has sent since,
so that the model does not count the same situation once for every absolute
number.

The runs beyond the tolerance take 12 centre packets. An in-order fabric can
bring packets forward by at most one packet time each, so with 8 the delay
can fall by only 14 ticks within the centre state, and a wider variation
never ends at its highest fill there. The in-order checks of the centre and
run states apply up to 14 ticks (``TOLERANCE``), and a wider run checks
ownership and data only.

Pipeline model
~~~~~~~~~~~~~~

``model/depacketizer_pipeline.m`` follows one path cycle by cycle. The fabric
offers a word or not in each cycle and holds it until ``fab_rx_ready`` takes
it. The port register holds each accepted word, and the sequence decision is
made while it holds a header. It sees only the class of ``d``, and the late
count is left out, since the fourth late packet resynchronizes exactly as a
start packet does. ODU-AIS words and payload words go through two write
stages to the macro, which has a word at the end of the second, so a word
written in one cycle can be read in the next. ``fab_rx_ready`` is a
register, low while ODU-AIS words are issued. The mapper may read a word in
any cycle of the run state, and may move the read point in any cycle of the
centre state. The last centre packet makes its move, or the new prefill of
rule 7, in the cycle in which its last payload word is issued. The fill is
kept, signed, as words the macro holds counted from the read point, plus the
words in the write stages.

Every range in the models lies within -128 to 127. With a wider one the
verifier that rumur generates widens its scalar type but not its raw type,
and a ruleset parameter with a negative lower bound then stops after its
first value, so the run explores a handful of states and reports no error.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - property
     - message model
     - pipeline model
   * - ownership
     - outside the centre state, which reads nothing, no unit is written
       while it holds an unread unit; in the run state no unit is read that
       was written over, never written or cleared, which covers a move onto
       another stream
     - in the run state no word is written while it holds an unread word, and
       the mapper reads no word that the macro does not hold or that was
       written over; after the move the words decided from the read point fit
       in the region, which keeps the read point within the current stream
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
       within 3 late packets, 4 of prefill and those of the centre state; no
       state is without a next step; with an in-order fabric whose delay
       varies by 14 ticks at most, no underflow or resynchronization in the
       centre state while the far end sends, and no underflow, overflow,
       ODU-AIS or resynchronization in the run state while the delay stays
       within what the centre state saw
     - ``fab_rx_ready`` is low for at most 3 packets of words in a row (12
       in the model, 48 and the cycle of stage A in the block); no word is
       taken while the port register is full; no state is without a next
       step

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
     - the interface's rules of the time, with the earlier centre state
       (``messages_with_gap_fill_in_prefill``, no longer run)
     - prefill ended at 112 words and the centre state, then kept between 0
       and 128, overflowed; rule 1
     - ``tests/cases/depacketizer_gap_in_prefill.txt``
   * - old and new stream joined in prefill after a lost start packet
     - centre state shorter than a region (``messages_short_centre``)
     - a unit of the old stream reached the client; rule 8 keeps the block
       clear of it
     - ``tests/cases/depacketizer_splice_in_prefill.txt``
   * - gap packet right behind the packet before, buffer near full
     - decision on written words only (``pipeline_decision_on_written``)
     - ODU-AIS written over an unread word, or at the end of the centre
       state a move that left more than a region behind the read point;
       rule 6
     - ``tests/cases/depacketizer_gap_behind_packet.txt``
   * - buffer nearly empty as a packet arrives
     - mapper counting words in the write stages (``pipeline_mapper_on_issued``)
     - read of a word in the cycle it was written; rule 9
     - ``tests/cases/depacketizer_read_behind_write.txt``
   * - in-order variation of 10 us that starts at the lowest delay
     - the earlier centre state, 0 to 128 words (``messages_narrow_centre``)
     - the centre state ran empty before it had centred anything, from 7
       ticks (5.8 us) on; the interface's limits of 192 and -64 pass
     - ``tests/cases/depacketizer_variation_from_lowest.txt``
   * - 32nd centre packet with a gap of three at the highest fill of the
       state
     - the move as built (``pipeline_move_unchecked``)
     - the move left more than a region of decided words ahead of the read
       point, so that the packet's last writes land on words not yet read;
       rule 7
     - ``tests/cases/depacketizer_move_overrun.txt`` (move forward),
       ``tests/cases/depacketizer_centre_end_gap.txt`` (move back)
   * - in-order variation of 15 or 16 ticks (12.3 or 13.2 us) that ends at
       its highest fill
     - the move as built, 12 centre packets (``messages_move_unchecked``)
     - the mapper read a unit that was written over, where the interface
       promises a resynchronization; rule 7
     - ``tests/cases/depacketizer_wide_variation.txt``

The first finding is the reviewed fault of a far-end restart during prefill;
the model finds it without the late rule and passes with it. While we built
the message model, a first version that took the expected number as one
above the old one, rather than one above the packet written, gave a false
alias after a restart; that was a fault of the model, not of the rules.

The centre state of the earlier interface read the buffer and kept its fill
between 0 and 128 words. Its first header finds about 48 words, so a
variation that starts at the lowest delay emptied it after 5.8 us of rise,
and the 10 us of the interface could not be met. The interface now lets the
read point pass the write point in the centre state, with limits 64 words
beyond the run state's on either side, and makes the move at the last word
of the 32nd packet. The old rule 7 cut the move at both ends, at the
sequence decision. Its forward cut is no longer needed, since a read point
past the write point now underflows at once, and its back cut no longer
fits, since the packet's own words are already counted when the move is
made. The check of the new rule 7 takes its place. The RTL now makes the
check in the depacketizer's last decision stage, and the top-level bench
replays the three test cases of rule 7 with the others in its model_cases
run.

With the wider centre state the fault runs, whose delay varies by 3 ticks,
no longer overflow after a gap filled in prefill, so that run was dropped.
Rule 1 stays because a prefill that ended at 112 words would start the
centre state 80 words below the highest header fill that still fits (176),
fewer than the 97 words of a 10 us fall of the delay.

The delay variation was run at 12 to 16 ticks of an in-order fabric with 8
centre packets. Up to 14 ticks (11.5 us) passed, and 15 and 16 ticks failed
with an underflow in the centre state at its floor. The model counts the
fill in half packets, so its limit lies within a unit of 112 words. Its
mapper reads a word as soon as the word is held, so its run state takes
header fills from 0 to 112; the block's read timing takes the lowest 3, which
gives rule 13's 104 words. With 12 centre packets, 14 ticks pass with and
without rule 7 in the same 6,354,774 states, so the rule never acts there. Without it 15 ticks
already fail, and with it 16 ticks pass (``messages_beyond_tolerance``).

What the models leave out
-------------------------

* Other paths. They share fab_rx and the write port, so one path's ODU-AIS
  fill holds the others' packets back for up to 49 cycles; the 64-cycle
  limit of the interface is per fill and is not checked across paths.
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
  the in-order runs, and a far end that stops in the centre or run state
  (its gap always ends in an underflow to sync, which outages reach too).
  The runs with faults do not reach the case of rule 7, which needs a wider
  variation; the in-order runs and the pipeline model do.
* In the pipeline model: sequence numbers (only the class of ``d``), the late
  count, the far-end restart and the counters. The block counts a packet's
  words in the write pointer at its last word, and the model as they are
  issued, so the model's mapper may read a word of a packet sooner than the
  block's; the model's floor of the centre state is on the words issued.

Run times
---------

``make model`` on two threads took 9 min 45 s. The passing runs explore the
same states every time, and their times varied by up to 21 s over three
runs. The pipeline model is the longest, at 191 to 212 s on two threads and
435 s on one, so it is the one to cut down first if it grows. A counterexample run stops at its first
error, so its state count and time vary from run to run with the two
threads. ``pipeline_decision_on_written`` can stop at either of its two
assertions, and the Makefile accepts both.

.. list-table::
   :header-rows: 1

   * - run
     - outcome
     - states
     - time
   * - ``messages``
     - pass
     - 21,218,590
     - 133 s
   * - ``messages_delay_variation`` (14 ticks, in order)
     - pass
     - 2,702,786
     - 21 s
   * - ``messages_beyond_tolerance`` (16 ticks, in order, 12 centre packets)
     - pass
     - 9,885,338
     - 88 s
   * - ``pipeline``
     - pass
     - 19,471,322
     - 435 s on one thread
   * - ``messages_without_late_rule``
     - counterexample
     - 79,582
     - under 1 s
   * - ``messages_short_centre``
     - counterexample
     - 130,408
     - 1 s
   * - ``messages_narrow_centre`` (12 ticks, in order)
     - counterexample
     - 103,595
     - 1 s
   * - ``messages_move_unchecked`` (16 ticks, in order, 12 centre packets)
     - counterexample
     - 2,019,192
     - 15 s
   * - ``pipeline_decision_on_written``
     - counterexample
     - 4,251,471
     - 33 s
   * - ``pipeline_mapper_on_issued``
     - counterexample
     - 3,832,248
     - 32 s
   * - ``pipeline_move_unchecked``
     - counterexample
     - 4,312,878
     - 37 s

Test case format
----------------

Each file in ``tests/cases/depacketizer_*.txt`` is an event list for one
transmit path that the testbench reads with ``$readmemh``. The format is
given at the top of every file: one 32-bit word a line with the event
(deliver, lose, hold, release, repeat, idle, expect), a back-to-back flag, the
start bit, the far-end stream and the sequence number. The model's cut-down
sizes are scaled back to the block's, and the files use the block's 16-bit
numbers.
