Tukums-ODUSAR design review
===========================

The plan was reviewed before design work by readers who had only the
requirements and the plan, and who worked concrete cases through it to break
it. Every fault below came with its failing case, and the plan was fixed
before the RTL. Changes that came later, from the design and from the
protocol models, went through the same review and follow the first table.

In the last column, bench runs are ``test=NAME`` of the top-level testbench,
flow runs are recorded in ``runs/``, and the protocol models are ``make
model``. "Exists" means the test or check is in the repository now;
"planned" means it is still to be written or run.

Review of the plan
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - line_tx reads 239 words of a row without a pause, but an 8-entry tx
       FIFO with the 6-stage jitter-buffer read inside its refill loop
       delivers only 69 M words/s and runs dry about 45 words into each row
     - high
     - tx FIFO 16 deep; jitter-buffer words prefetched into per-path staging,
       so at most two stages lie in the loop; the loop is stated in the
       specification
     - ``test=workload`` at 8 paths, ``TX_UNDERRUNS`` must read 0 (exists)
   * - paths provisioned together complete packets on the same word; after
       about 55 cycles of ``fab_tx_ready`` low the packetizer rewrites a half
       that egress is still reading, and a corrupted packet leaves with a
       valid sequence number
     - medium
     - a sent flag per packet buffer; a packet that finds its buffer unsent
       is dropped, its sequence number spent and counted in ``RX_DROPPED``
     - ``test=backpressure``, beyond the tolerance (exists)
   * - port-1 address pins of the SRAMs lie partly on the port-0 side, and
       every address and mask pin has a 0.04 ns slew limit that no cell meets
       at ss
     - medium
     - reader address registers and drivers at each macro's address corner,
       with channel room and tapped rows for them; the flow times against a
       copy of the view without the limit, the SDC sets a maximum transition
       on those pins, and sign-off lists them as macro pins
     - the floorplan check of macro rows and orientation (exists); sign-off's
       electrical check on the routed block (run, route-03 onwards)
   * - a 128-word region lasts 13.2 us, but a whole packet lands at once, so
       only about 11.3 us of delay variation is tolerated, and the plan gave
       no start level
     - medium
     - none to the size, which the requirements fix; start level, rules for
       late, lost, underflow and overflow, and the tolerated variation are
       stated in the interface
     - ``test=delay_variation`` (exists); ``make model`` (exists)
   * - deprovisioning the last path turns the packetizer's gate off at a
       frame boundary, about once in ten mid-packet with ``fab_tx_valid``
       high, and the fabric takes the same word every cycle
     - high
     - a shared gate goes off only when its unit is quiet; ``fab_tx_valid``
       and ``fab_rx_ready`` come from flops that are never gated;
       deprovisioning clears the path before its gate goes off
     - ``test=provisioning``, removal mid-packet on both fabric ports
       (exists)
   * - an APB reset alone after an odd number of applies makes the core copy
       zeros, after an even number the core keeps running while the
       registers read unprovisioned, and a counter read during a core reset
       hangs the bus
     - high
     - both halves of each handshake reset by either reset; a core reset
       makes the APB side send its registers again; an APB reset returns
       both copies to defaults; a core-register read during a core reset
       ends with ``PSLVERR``; ``PREADY`` low while the APB logic is in reset
     - ``test=resets``, after odd and even numbers of applies, with an access
       in the first cycle after each reset (exists)
   * - a core reset alone with the rx FIFO's pointers at 13 and 12 changes two
       Gray bits at once into the otn_rx synchronizer, and the core reads 13
       stale entries after release
     - high
     - each word FIFO cleared by either side's reset, so both pointers clear
       together; line_tx restarts its slot timing at the first frame-pulse
       word
     - ``test=reset_cycles``, each reset in each phase of a FIFO transfer, at
       the minimum length, from a random start state (exists)
   * - the path gates waited for a receive frame boundary, so with the
       receive line lost a path provisioned for transmit never starts, and a
       transmit clear lands inside the mapper's multiframe, so slot data
       disagree with the JC bytes already sent
     - high
     - the gate turns on at the apply; each direction waits for its own
       multiframe, receive from the demapper and transmit from the frame
       generator that is never gated; the gate goes off when both directions
       have stopped, or after one frame time with no receive frame
     - ``test=provisioning``, with no receive frames and across provisioning
       changes (exists)
   * - six lost packets add 96 words of fill on top of what the mapper had
       covered; twenty lost packets ask for 320 words in a 128-word region
       and hold ``fab_rx_ready`` low for about 20 us; a 16-bit wrap makes
       65,539 lost look like 3
     - medium
     - late and duplicate packets dropped by modular difference; gaps of 1 to
       3 filled, larger gaps, underflow and overflow resynchronize;
       ODU-AIS fill never holds ``fab_rx_ready`` low more than 64 cycles
     - ``test=fabric_errors``, gaps of 1, 3, 4 and 20, duplicates,
       reordering and a wrap (exists); ``make model`` (exists)
   * - a row of SRAMs leaves about 580 vertical tracks in its channels, while
       central compaction, staging and transmit assembly need about 400 at
       each inner cut, through 40 um channel mouths reserved for the trunk
     - high
     - channels of at least 60 um shared by buses, trunk and tapped rows;
       fabric data pins placed by lane, so the fabric datapaths stay in their
       rows; a track budget for each cut in the floorplan document
     - the floorplan study at global route, overflow and cut budget against
       the congestion map, ``runs/`` place-a to place-11 (exists); 100 um
       inner channels chosen there
   * - an enable flop beside each regional gate on the root net is clocked
       about 3 ns before the leaves, against a 0.6 ns skew limit, and needs
       about 3 ns of hold padding into any leaf; reset synchronizers at the
       root launch about 1.1 ns early at the fast corner
     - high
     - enable flops and reset synchronizers on an ungated branch balanced to
       the leaves; the decode gets a full cycle and the flop-to-gate path is
       wire only
     - sign-off's slack check on the first routed layout (run, gating and
       removal met in functional mode, route-01); the project's own skew
       report over every register of core_clk (``make clock_report``,
       exists); core_clk skew is 0.8 ns on the routed layout, open in the
       pending list
   * - the outline was sized before the scan-flop swap, which adds 6.26 um2 a
       flop, taking 55% at freeze to 68 to 71% after taps, tree and repair,
       where this kit failed to route at 74%
     - medium
     - outline computed from the cell area after the swap
     - the floorplan check's utilization on the placed design, with its
       definition stated in the floorplan document (exists)
   * - the four SRAM rows reach 55% only at about 1:1.2, not 1:1.3, once the
       channels are 60 um
     - low
     - the rows stay, shifted east beside a line column; 1.2:1 at 55% routes,
       1.3:1 still overflows its bands, so the ratio is open in the pending
       list until RTL freeze
     - the floorplan study at global route, ``runs/`` place-05 to place-10
       (exists)

Later changes
-------------

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - a lost packet was not replaced with ODU-AIS when the buffer was above
       its start level, so the client lost 16 words of timing
     - high
     - 16 ODU-AIS words for each lost packet of a gap of 1 to 3, whatever the
       fill; resynchronize if they do not fit
     - ``test=fabric_errors``, a loss above the start level (exists);
       ``make model`` (exists)
   * - a far-end restart during prefill, with its start packet lost, blocked
       the path for up to 32,767 packets (54 ms)
     - high
     - the fourth late packet in a row resynchronizes
     - ``test=fabric_errors``, restart in prefill (exists); ``make model``,
       which finds the block with the rule taken out (exists); replay of
       ``tests/cases/depacketizer_restart_in_prefill.txt`` in
       ``test=model_cases`` (exists)
   * - an asynchronous peer reset cleared flops that feed running logic in
       the other domain
     - high
     - the peer reset is synchronized into the running domain, blocks the
       half's outputs first and then clears it synchronously, and the
       crossing pointers are one stage behind the reset state
     - ``test=reset_cycles`` and ``test=resets`` (exist)
   * - with the mapper starting at the fill level alone, the buffer did not
       tolerate the delay variation stated for the fabric
     - medium
     - the centre state, which measures the fill over 32 packets and centres
       the read point; 10 us is stated
     - ``test=delay_variation`` (exists); ``make model``, which passes 112
       words of variation with a mapper that has no read timing (exists)
   * - the centre state read the buffer and kept its fill between 0 and 128
       words, so a 10 us variation that starts at its lowest delay emptied it
       after 5.8 us of rise, and the path resynchronized before it had centred
       anything
     - high
     - in the centre state the read point moves without reading and may pass
       the write point, the fill is signed with limits of 192 and -64 words,
       and the move is made at the last word of the 32nd packet; this
       supersedes the cut of the move at both ends
     - ``make model``, which finds the emptying with the earlier limits and
       passes 112 words with the new ones (exists); replay of
       ``tests/cases/depacketizer_variation_from_lowest.txt`` in
       ``test=model_cases`` (exists)
   * - with the move uncut at the last word of the 32nd packet, a gap of three
       at the highest fill of the centre state, or an in-order variation of
       12.3 us that ends at its highest fill, leaves more than 128 words
       behind the read point, and the mapper sends words already written over
     - high
     - a 32nd packet whose header fill less the move fails the run state's
       fit test resynchronizes at its last word instead of moving the read
       point; the depacketizer makes this check in its last decision stage
     - ``make model``, which finds the fault without the check and passes
       with it (exists); replay of
       ``tests/cases/depacketizer_move_overrun.txt``,
       ``tests/cases/depacketizer_wide_variation.txt`` and
       ``tests/cases/depacketizer_centre_end_gap.txt`` in
       ``test=model_cases`` (exists)
   * - with 8 paths completing on the same word, the assembly buffer tolerates
       only about 0.25 us of ``fab_tx_ready`` low, not the 0.5 us of the plan
     - medium
     - the figure derived and stated in the interface
     - ``test=backpressure``, 0.25 us low from the first word of aligned
       packets early in a row (exists)
   * - a newly provisioned path started one multiframe before a ``Cm``
       described its data
     - high
     - receive starts after a multiframe received whole with a good ``Cm``;
       transmit JC bytes announce ``Cm`` a multiframe before the data
     - ``test=provisioning``, a first ``Cm`` with a bad CRC-8, and
       ``test=line_errors``, JC faults in the multiframe that decides the
       start (exist)

The protocol models added rules of their own to the depacketizer: a gap in
prefill resynchronizes, the last packet of the centre state must pass the run
state's fit test after the move, and the fill counts of the sequence decision
and of the mapper are fixed. The check of the last centre packet replaces a
cut of the move at both ends, which belonged to the earlier centre state.
They are given with their failing cases and tests in the *Tukums-ODUSAR
protocol model*, section Findings.

Found in layout and sign-off
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - in test mode ``core_rst_n`` reached 7,996 registers over one net that
       crossed the die, 12.6 ns against the 10 ns bound on an asynchronous
       input (recovery in shift, -2.2 ns)
     - high
     - a reset stage for each unit and for each mapper and demapper path,
       each with the test-mode bypass; all release on the same edge
     - sign-off's slack check in shift mode (run, met from route-03);
       ``test=resets`` and ``test=reset_cycles`` (exist)
   * - the status read mux ran 8.6 ns from one binary select register over
       57 words, and missed setup by 0.46 ns once routed
     - medium
     - a registered one-hot select for each status word beside its counters
     - sign-off's slack check (run, met from route-03); ``test=registers``
       (exists)
   * - the 2,080 tx FIFO storage registers took every core clock edge while
       no path was provisioned, and idle power read 17.5% of full load
       against 15%
     - medium
     - a clock gate for each FIFO word, enabled by its write
     - ``make idle_power`` (exists; 12.5% on route-03)
   * - the flow repaired the functional mode only, so shift-mode hold from
       the scan inputs missed by 0.5 ns
     - medium
     - the layout constraints leave both test controls free and give the
       scan ports hold budgets
     - sign-off's slack check in shift mode (run, met from route-03)
   * - at 55% starting utilization the bands between the SRAM rows could not
       carry the east-west wires after the clock tree (26 gcell edges short)
     - high
     - 52% starting utilization; the outline stays 1.2:1
     - route-03, the open outline row of the pending list
   * - an ``and2_0`` beside an ``o21ai_0`` broke npc.2
     - low
     - ``and2_0`` padded by one site at every legalization, as ``conb_1`` is
     - sign-off's DRC check (run, passed from route-03)
   * - a packet found malformed after its header was decided with a gap of d
       had its d packets of ODU-AIS written, which the specification did not
       say
     - medium
     - the specification states this behaviour, which is sound because the
       sequence decision is made at the header
     - ``test=fabric_errors`` (exists)
   * - the clock trees, balanced by branch on placement estimates, spread by
       up to 0.58 ns within one branch once routed, and core_clk skew is
       0.8 ns against 0.6 ns; insertion is 6.1 ns against 4.0 ns
     - medium
     - none yet: the router's repair of the routed trees kept no round;
       open in the pending list
     - ``make clock_report`` (exists)
   * - path 2's receive clock request stuck on, and path 5's demapper tail
       count stuck above 0, kept regional gates and the status gate running
       with no path provisioned, which no run showed (mutant check)
     - low
     - the specification states when each request rises and drops; a
       core-register read waits one APB cycle longer with every gate off,
       and the bench checks this wherever all gates must be off
     - ``test=idle``, ``test=provisioning`` and ``test=backpressure``
       (exist); mutants-01
   * - the status word's whole-word select stuck at 0 took ``PATH_STATUS``
       bits 31:16 one status edge after bits 15:0, and no run read the word
       across a change
     - medium
     - a run that holds the changing packet's last word to the cycle and
       reads ``PATH_STATUS`` across every change into and out of the run
       state; bit 14 must agree with bits 31:30
     - ``test=status_reads`` (exists); mutants-01
   * - path 3's receive ``Cm`` in force without its reset still showed in
       ``PATH_STATUS`` after a core reset that left the path unprovisioned
       and its clock off, which no run read
     - medium
     - a core reset after the provisioning registers were cleared without an
       apply; every ``PATH_STATUS`` must then read 0
     - ``test=backpressure`` (exists); mutants-01
   * - path 5's ``Fmin`` record also taking a late packet's header fill
       (mutant check)
     - none
     - none: no later accepted packet has a higher fill than a late one
       before it, so ``Fmin`` and the move cannot change; the analysis is in
       the *Tukums-ODUSAR verification*, section Results
     - ``test=fabric_errors``, late packets in the centre state (exists);
       survives in mutants-01
   * - path 1's mapper parameters returned to nominal while its slot
       carried data, so a slot whose ``Cm`` in force differed from
       ``TX_CM_NOMINAL`` was spread by the nominal, which no run had
       (mutant check)
     - medium
     - a change of ``TX_CM_NOMINAL`` while slots carry data; the next
       multiframe must still follow the ``Cm`` its JC bytes announced
     - ``test=registers`` and ``test=delay_variation`` (exist); mutants-02
   * - the packetizer's header fields loaded in every cycle (mutant check)
     - none
     - none: the cycle after the header selects the same packet's record,
       which cannot change before its last word issues; the analysis is in
       the *Tukums-ODUSAR verification*, section Results
     - survives in mutants-02
   * - rx FIFO words written while the line half is stopped (mutant check)
     - none
     - none: the write pointer stays cleared, and every entry is written
       again before the core half can read it; the analysis is in the
       *Tukums-ODUSAR verification*, section Results
     - ``test=resets`` and ``test=reset_cycles`` (exist); survives in
       mutants-02
   * - every outline up to route-07 kept one SRAM arrangement (a grid of
       rows by lane with a line column) and changed only its sizes, so at
       55% and about 1.3:1 every east-west bus and clock branch still passed
       in five bands 398 um high in all, and global routing overflowed
     - high
     - three arrangements studied at 55% to global route after the tree
       (``grid4``, ``rows3``, ``split_banks``); ``split_banks`` at 1.25:1,
       with the mapper between the two jitter banks, routes with no marker
       at 5.183 mm2
     - place-12 to place-16, route-08, route-09; sign-off's goals check
       (run, passed from signoff-04)
   * - below each regional gate the tree builder made 8 to 11 ``clkbuf_16``
       levels balanced to the slowest branch on placement estimates, and
       the routed trees spread further (core_clk insertion 6.79 ns, skew
       1.14 ns at ss on route-07)
     - high
     - trees at 0.17 ns of slew, the word-gate branch as placed taps and
       quadrant drivers, and a skew trim on the routed database measured by
       sign-off's own extraction; insertion stays open, because a tree from
       the centre of a 2.5 mm die reaches its corners in about 4.3 ns at ss
       even with ideal repeaters (the *Tukums-ODUSAR clocks, resets and
       crossings*, section Clock distribution)
     - ``make clock_report`` (exists); route-09, route-10; the pending list
   * - the sign-off configuration's reason said the SRAM address and mask
       pins were held to 0.5 ns, but the constraints set 1.5 ns on the whole
       design, so the macros were timed far outside their 0.04 ns tables
     - medium
     - sign-off reads the macros' run-time views, whose input pins carry a
       0.5 ns limit, because the timer takes no limit on pins of one cell
       alone; the flow repairs every SRAM input to it
     - sign-off's electrical check (run, passed from signoff-04)

Release 1.1 clock distribution
------------------------------

Release 1.0 misses the specification's core_clk insertion and skew at ss.
The first row is the fault in the clocking document that led to a new plan
for the distribution. The next four are the findings C1 to C4 of the review
of that plan, and the last two came from the release 1.0 layout. The planned
distribution was built and routed (cts-02 to cts-04, route-14 to route-26).
route-21 (release 1.1) met skew at every corner and signed off, and missed
insertion at ss by 0.31 ns; route-26 (release 1.2) meets both at every corner
and signs off. The last column says what each run showed.

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - the budget in the *Tukums-ODUSAR clocks, resets and crossings*,
       section Clock distribution, was built on ``clkbuf_16`` stages only.
       Held to 0.17 ns of slew at ss, one stage drives only about 0.1 pF
       (about 450 um of met3 and its loads), which costs 0.7 to 0.8 ns per
       mm, while a ``clkinv_16`` every 415 um of met3 or 600 um of met4 costs
       0.3 to 0.45 ns per mm. The 1.22 ns from the pin to the gates was taken
       as given, though one ``clkbuf_16`` drives the 1.27 mm trunk unrepeated
       (0.60 ns)
     - high
     - inverter-repeated stages from the pin to the taps, with a corrected
       budget of about 2.9 to 3.6 ns from the pin to a sink at the far
       corner, in place of the document's 4.3 ns with ideal repeaters
     - the budget regenerated from the Liberty and the kit's max rules
       (3.89 ns, ``make clock_budget``). Routed, the distribution reached
       5.02 ns at ss on sign-off's parasitics (route-14) and 4.31 ns with
       leaf inverters, three trunk inverters and edges around the SRAMs
       (route-21). There the trunk takes 1.11 ns (0.6 ns planned) and the
       part from the ungated root to the latest tap 2.64 ns (1.0 ns planned),
       because fan-out to about 40 taps a gate costs a stage at nearly every
       branch point. route-26 reaches 3.93 ns at ss (2.26 at tt,
       1.55 at ff) with branch points placed for each region's latest tap,
       the word gates at their registers and inverters in place of buffers
       below the gates (cts-04); on its latest sink the trunk still takes
       1.12 ns, the line to a word gate 0.90 ns and the gate-to-tap part
       1.40 ns, so the parts are not met one by one
   * - inversions across the gate. With inverters on the trunk and an
       inverting root, every gate's CLK pin would see the inverted clock. The
       latch is open while CLK is low, so it would open while core_clk is
       high, and the enable path from a leaf (launched about 3.2 ns after the
       pin) would keep about 0.8 ns instead of about 6 ns. A true CLK with a
       single inverter after the gate puts every gated register on the
       falling edge, and every path to or from the ungated registers becomes
       a 5 ns path
     - high
     - an even count of inversions from the pin to each gate's CLK pin, the
       root included, and from each GCLK to each sink, stated per segment
     - the clock report's edge check: route-14, route-21 and route-26 have no
       sink or gate clock pin behind an odd count at any corner, and ``make
       clock_polarity_test`` fails the report with one repeater taken out.
       Sign-off's slack on route-21 and route-26 meets the gate enables
   * - skew trim after the routed repair. The ECO step only upsizes for setup
       and has no hold repair. route-10's 28-cell trim there took setup from
       +0.009 to -0.492 ns and hold from +0.059 to -0.024 ns, and a trim at a
       tap moves every capture clock below it
     - high
     - trim by resizing tap inverters in the route step before the routed
       repair, or in the ECO step only with hold repair after it
     - a trim by tap resizing on the route step's global-route estimates made
       the latest branch later in each of four rounds, and was dropped. A trim
       in the ECO step on its extraction, with hold repair after it
       (``CLOCK_TRIM=1``), raised ss skew from 0.83 to 0.91 ns (route-20), so
       it is off. route-21 met 0.6 ns without a trim (0.53 ns at ss). Since
       route-25 the ECO step trims only the branches that arrive after the
       latest branch without balance cells, each to the largest set of delay
       cells that does not pass its need, and repairs hold after it for
       misses only: on route-26 it edited 47 and then 2 branches, took the
       latest at ss from about 4.02 to 3.94 ns on its extraction, and hold
       repair found no miss. Sign-off's hold on route-26 is +0.011 ns
   * - the clock rule (double width and double spacing, three tracks) on
       every planned net. 70 ribs would take 210 of about 414 met3 tracks at
       the bank 1 column cut, which already carries 818 nets, and 42 of 72
       tracks in the outer bands. A regular H lands its arms on macro rows
     - medium-high
     - the rule on the trunk and the long repeated segments only, the clock
       tracks added to each cut's budget before a structure is chosen, and
       arms and taps in the bands, channels and centre region
     - cts-02: the rule is kept on the trunk only, and the planned nets take
       41 to 88 tracks across the row cuts (express) or 20 to 30 (spine).
       Global routing of the routed attempts still overflowed across the
       centre region in route-15 to route-18, with the reset trees rebuilt
       and without. route-19 and route-21 end global routing about as crowded
       as release 1.0 (route-21: 6,353 tracks over 115% and 38 gcell edges
       short, against 6,052 and 21), route-20 more so, and all three route
       clean. route-26 starts more crowded (9,097 tracks and 475 edges) and
       routes clean too; no net's rule was dropped
   * - budget lines understated. The gate driving one ``clkinv_16`` takes
       0.47 ns, not 0.35. East-west runs are on met3, where 0.15 ns of slew
       needs a stage about every 415 um. The tree builder adds its own root
       buffer and has no depth limit, so the local trees take 1.05 to 1.4 ns
     - medium
     - the budget corrected (aim 3.6 ns), registers clustered per gate as the
       base case, and the sinks per tap set from a measured local tree
     - the per-stage table: local trees of 0.6 ns below 291 taps and none
       below 214 that drive their sinks alone (route-14); leaf inverters
       instead of local trees take 0.25 ns (route-21) and 0.00 to 0.23 ns
       (route-26). Register groups in
       placement (``REGISTER_GROUPS=1``) cut the taps from 1,106 to 788 but
       overflowed global routing beside the gates (cts-03), so the released
       layout is not built on them, against the plan's base case
   * - route-11's global route dropped the clock rule from 228 nets to relieve
       congestion and planned them as default wires. Every one is a clock
       net, the trunk among them: 221 of the tree builder's 259 nets with a
       rule and 7 of the 8 trunk nets
     - medium
     - the planned nets routed first so that the global router keeps their
       rule. The route step counts the nets whose rule was dropped, and none
       may be a planned net
     - the route step counts them (``dropped_rules.rpt``). On release 1.0's
       layout at this commit 194 nets, 188 of them clock nets; on route-14 287,
       all clock nets of the local trees, none of them a planned net; on
       route-21 and route-26 none. Routing
       the ruled nets first by the router's priority setting changed nothing
       at global route (cts-02), so it was not kept
   * - the SRAM views that the layout and sign-off read replace the kit's
       0.04 ns transition limit on the address and mask pins by 0.5 ns. On
       route-11 the worst SRAM input slew is 0.423 ns at ss and 0.251 ns at
       tt, and the worst address pin 0.390 ns at ss. On route-21 the worst is
       ``addr1[0]`` of ``u_jitter_buffer.g_bank[0].g_lane[2]``, at 0.406 ns at
       ss and 0.244 ns at tt; on route-26 ``csb1`` of ``u_jitter_buffer.g_bank[0].g_lane[0]`` (by sign-off's electrical check), at 0.394 ns at ss and
       0.225 ns at tt
     - medium
     - none in the layout, because no cell of the kit meets 0.04 ns at ss.
       The replacement is listed among the known weaknesses with each
       release's figures, and paths through the macros rest on their typical
       view only
     - sign-off's electrical check against 0.5 ns (run, passed in
       signoff-05), and the worst SRAM input slew measured on each release
   * - the tree step set the slow rules' clock wire figures by
       ``set_wire_rc -clock``, which the placement estimate leaves aside, so
       route-19 to route-21 were balanced on the platform's figures and their
       records said otherwise. A 494 um arm net read 0.0962 pF of wire with
       and without the setting
     - medium
     - the figures set on met3 and met4 by ``set_layer_rc`` in the tree step
     - cts-04: the same net then read 0.2228 pF with the test figures, and
       the tree step's latest branch came within 0.1 ns (route-23) and
       0.17 ns (route-24) of the routed one, against 0.5 ns before
   * - the ECO step's setup rounds upsize a weak buffer to the family's
       strongest cell without looking at its driver. On route-25 a
       ``buf_16`` behind a ``nor4b_1`` put 19.25 fF on its output against
       18.32 fF, and sign-off's electrical check failed (signoff-08)
     - medium
     - a slew and capacitance repair on both corners after the setup
       rounds, with its cells routed again
     - route-26: the repair inserted one buffer, and sign-off's electrical
       check passes (signoff-09)

Release 1.3 ECO-ready base
--------------------------

Release 1.2 meets every limit but cannot take a late functional change
without a new layout: it has no spare cells, and its global route ended 475
gcell edges short. The plan for release 1.3 adds spare islands, routing
headroom and a metal-only ECO stage, and keeps the RTL, the outline, the
macro places, the pins and the planned clock distribution. Its review found
E1 to E5 below. The runs are in ``runs/`` (place-17, cts-05, route-30,
route-39, eco-a and eco-b), and the ECO stage is described in the *Tukums-ODUSAR
metal-only ECO*.

.. list-table::
   :header-rows: 1
   :widths: 34 9 33 24

   * - failing case
     - severity
     - fix
     - covered by
   * - E1. The taps of the 13 regional gates, the 16 word gates and the
       ungated branch stand side by side, so "the nearest tap" gives a spare
       flop an arbitrary gate. A status bit on a flop under path 5's gate
       never updates while path 5 is off, equivalence sees an enable that the
       RTL lacks, and moving its clock pin by metal adds a sink to the
       distribution
     - high
     - every core_clk spare flop's clock pin is on the core_clk port's own
       net, so the tree step makes it a sink of the ungated branch, balanced
       with the other sinks; an ECO that wants a gated register takes the
       region's enable through the island's ``mux2``
     - the spare check traces every core_clk spare flop's clock back to the
       port through buffers and inverters only (``make spare_check``);
       rehearsal (b) checks its new bit with the paths' gates off (eco-b)
   * - E2. The changed RTL synthesised against the whole library gives
       ``nand3``, ``a22oi``, ``o211ai``, ``mux4`` and the like, none of which
       is one island cell
     - high
     - the changed cones are synthesised with every cell but the island kinds
       dont_use; an enable register maps onto a spare flop and a ``mux2``
     - both rehearsals mapped with no cell outside the islands (eco-a, eco-b)
   * - E3. route-26 starts 475 gcell edges short (worst 147% at the mouth of
       the band between rows 0 and 1 at bank 1's west edge), the plan keeps
       all that made it and adds about 1,000 cells with their tie, clock and
       scan nets, and the route step stops on overflow without the allowance
     - high
     - the placer sees the global route's layer adjustments with its
       swelling capped, and the root and gates move out of the centre band's
       mouth into the centre region; route-26's layer adjustments stay; the
       route step runs without the allowance and ``make route_overflow``
       reads the short edges of both its global routes
     - place-17, route-30 and route-39: the short edges after the tree step
       fell from 346 to 14 (19 in route-30's route step, 11 in route-39's),
       but not to zero; the figure stands in ``signoff/pending``. The free met2 and met3 tracks around
       each island are in the spare check's report
   * - E4. A net whose pins change is rerouted whole; crossing the SRAM rows
       it uses met2 or met4 in the channels, so an existing met4 run is
       removed, and a held met4 fails the frozen check even when the new
       route fits
     - medium-high
     - changed nets may use met1 to met4; via4 and met5 are held with the
       base layers; every ECO records the masks that it changed
     - sign-off's frozen check and ``masks.txt``: rehearsal (b) on the
       release bases changed li1 to met4 only and passed (eco-b); rehearsal
       (a) passed on a scratch base, and on the release bases did not route
       (1,052 router markers on route-30, 1,256 on route-39, eco-a)
   * - E5. A one-gate path from a spare ``sdfrtp_1`` arrives about 0.25 ns
       after its clock at ff, core_clk skew at ff is 0.235 ns, the base's
       tightest hop has 0.011 ns, and a metal-only ECO cannot add a delay
       cell
     - medium-high
     - one ``dlygate4sd3_1`` in every island; the ECO's hold repair takes
       spares only
     - hold at ff in rehearsal (b)'s sign-off: its new endpoints have
       0.336 ns and more on route-30 and 0.334 ns and more on route-39, so
       no delay cell was needed; the repair from a
       spare delay cell was tried on a scratch base only (eco-b)

The plan's estimate of about 80 islands on a 150 um grid does not reach the
thin bands: the cover needs 128 islands for the spare check's 150 um (the
*Tukums-ODUSAR floorplan*, section Spare islands). The review had found idle
power near 13.6% with ungated spare flops; route-30 reads 17.7%, because the
ungated branch's repeaters and taps that reach 206 spare flops over the die
run at idle too, and that figure stands in ``signoff/pending``. With the
reworked tree step (``CLOCK_REWORK=1``, cts-06), a spare flop within 250 um
of an ungated register takes that register's tap and stays on the ungated
branch as E1 asks. Idle power was then 14.6% and 14.7% (route-32,
route-35), but neither build passed sign-off. Release 1.3.1 (route-39) takes
those spare joins with release 1.3's tree step otherwise, and reads 14.8%
with sign-off passing.
