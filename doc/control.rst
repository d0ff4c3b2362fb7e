Tukums-ODUSAR clocks, resets and crossings
==========================================

Tukums-ODUSAR has four clocks that are asynchronous to each other. Nearly
all logic runs on ``core_clk``, most of it behind one of 13 regional clock
gates. The two line clocks run only the port registers and the line halves of
the two word FIFOs, and ``apb_clk`` runs only the APB completer. Every signal
that passes between clocks goes through one of the crossings below, and each
half of a crossing is reset by its own domain alone. The ports and registers
are specified in the *Tukums-ODUSAR interface*.

.. list-table:: Clock domains
   :header-rows: 1
   :widths: 16 12 72

   * - clock
     - period
     - logic
   * - ``core_clk``
     - 10 ns
     - ``clk_free`` (the ungated branch, ``core_clk`` itself) and the 13
       gated regions
   * - ``otn_rx_clk``
     - 11.95 ns
     - ``line_rx``: port registers, row tracking, write side and storage of the
       rx word FIFO
   * - ``otn_tx_clk``
     - 11.95 ns
     - ``line_tx``: read side of the tx word FIFO, slot timing, port registers
   * - ``apb_clk``
     - 20 ns
     - ``apb_regs``: the completer, provisioning registers and the APB halves
       of the handshakes

Regional gates
--------------

``clock_control`` holds the 13 gates, all ``clock_gate`` instances with the
test enable on ``test_mode``. Each gate has an enable register on
``clk_free`` that drives it by wire and nothing else, so the decode gets a
full cycle and the register-to-gate path none. The decode is registered one
cycle ahead, so a region's clock starts on the second edge after its decode
goes high. Logic on ``clk_free`` sees a provisioning bit one cycle before
that edge, so the depacketizer's framing takes a rising ``prov_tx`` bit one
cycle late. A header that it accepts then always finds the decision stages
clocked on the edge that loads them.

.. list-table:: Gates and their enable decode
   :header-rows: 1
   :widths: 20 80

   * - gate
     - enable register set from
   * - ``clk_path[p]``
     - ``prov_rx[p] | prov_tx[p] | rx_path_clock_request[p] | tx_path_clock_request[p]``
   * - ``clk_demap``
     - any ``prov_rx``, or ``demap_clock_request``
   * - ``clk_pack``
     - any ``prov_rx``, or ``pack_clock_request``
   * - ``clk_depack``
     - any ``prov_tx``, or ``depack_clock_request``
   * - ``clk_map``
     - any ``prov_tx``, or ``map_clock_request``
   * - ``clk_status``
     - any of the other 12 enable registers, or ``status_clock_request``
       (a snapshot in progress)

The status enable is decoded from the other enable registers rather than from
their decode, so the status region starts and stops one edge after the
units. ``status`` registers a unit's event pulse on the edge after the unit
sets it and counts it on the edge after that. A unit's first pulse is set on
its first gated edge and its last one on the edge before its last, so both
of status's edges always fall while its clock runs. A unit must therefore
clear its event registers on its own last gated edge, so its clock request
must still be high in the cycle that ends with the edge setting its last
pulse. The line counters (frame errors, malformed, underruns, discarded) run
on ``clk_free``, because their events also come while no path is
provisioned.

In test mode every gate passes its clock and each ``reset_sync`` passes its
reset port straight through.

Clock distribution
------------------

Release 1.0's distribution is described first, and release 1.1's planned
distribution, which replaces it above the registers, in the next section.
``core_clk`` enters on the east edge at the height of the trunk point, the
middle of the centre band. A ``clkbuf_16`` 30 um inside the pin drives the
trunk west to the root, another ``clkbuf_16`` 20 um east of the trunk point.
The root drives the 13 regional gates, which stand in two columns beside it,
and two more roots: ``clock_free_root`` for the ungated registers and
``clock_local_root`` for the tx FIFO's word gates. Below each regional gate
and below ``clock_free_root`` the tree builder makes a tree of ``clkbuf_16``
cells to 0.17 ns of slew at ss, and the tree step then balances the branches
by delay cells just below each gate. The word gates' branch is built by the
layout script itself: ``clkbuf_16`` repeaters along the wire from the root,
a tap at the centre of each group of word gates, and the tree builder only
below each word gate. The flow scripts are ``flow/cts.tcl`` and
``flow/clock_branches.tcl``, and the figures below are those of route-09 at
ss without derate (``make clock_report``).

.. list-table::
   :header-rows: 1

   * - part
     - cells
     - arrival at ss
   * - pin to the input buffer's output
     - ``clkbuf_16`` driving 1.27 mm of trunk
     - 0.60 ns
   * - trunk to the regional gates' clock pins
     - the root ``clkbuf_16``
     - 1.22 ns, all 13 within 6 ps
   * - regional gate
     - ``sdlclkp_4``
     - 1.75 ns at its output
   * - gate to the sinks
     - balance cells, then 8 to 11 ``clkbuf_16`` levels
     - 5.68 to 6.39 ns
   * - ungated branch
     - ``clock_free_root``, balance cell, tree
     - 5.67 to 6.09 ns
   * - word gates' branch
     - repeaters and taps to the word gates, then their trees
     - word gates at 3.72 ns, sinks 5.53 to 5.93 ns

The specification sets 4.0 ns of insertion and 0.6 ns of skew, and release
1.0 misses both at ss. An earlier version of this section concluded that a
tree from the centre to the die's corners needs about 4.3 ns at ss even with
ideal repeaters. That budget counted ``clkbuf_16`` stages only. Held to
0.17 ns of slew, a ``clkbuf_16`` drives about 450 um of met3 and costs 0.7 to
0.8 ns per mm, while a ``clkinv_16`` costs about half of that, and the trunk's
single ``clkbuf_16`` was taken as given. The budget below is generated from
the ss Liberty and the kit's max extraction rules by
``checks/clock_budget.py`` (``make clock_budget``).

.. include:: clock_budget.inc.rst

The routed trees also spread more than their estimates at the tree step,
because the estimates there use the platform's typical wire figures, while
sign-off extracts the routed wires by the slow corner's rules. Routed, the branches land between 5.53 and
6.39 ns, 0.86 ns of skew, though no branch spreads by more than 0.45 ns on
its own. A trim of the early branches on the routed database (route-10)
brought that to 0.67 ns but moved too many capture clocks and broke setup
and hold, so it is not part of the flow.

.. list-table:: Attempts at core_clk insertion and skew (ss)
   :header-rows: 1

   * - attempt
     - insertion
     - skew
     - cause of the miss
   * - tree builder, branches balanced to the slowest (route-07)
     - 6.79 ns
     - 1.14 ns
     - the word-gate branch, balanced on estimates, came out 0.4 to 0.6 ns
       late once routed
   * - taps and quadrant drivers for every branch (tree step only)
     - 6.93 ns
     - 3.2 ns
     - each planned stage costs a ``clkbuf_16`` delay, and the tree builder
       below the taps still made deep trees
   * - trees at 0.25 ns of slew (tree step only)
     - 5.21 ns
     -
     - clock pins at 0.244 ns of slew at ss, over sign-off's 150 ps at tt
   * - trees at 0.17 ns, planned word-gate branch (route-09)
     - 6.39 ns
     - 0.86 ns
     - depth, as above
   * - route-09 with a skew trim on the routed database (route-10)
     - 6.39 ns
     - 0.67 ns
     - one buffer is too coarse a step, and hold broke between branches

Planned distribution
~~~~~~~~~~~~~~~~~~~~

Release 1.1 replaces the trees above the registers by placed and routed
inverter structure. ``flow/cts_planned.tcl`` builds it with
``flow/clock_distribution.tcl`` from queries on the placed design, and it is
the flow's default (``CLOCK_PLAN=express``; ``CLOCK_PLAN=`` builds release
1.0's trees). Three ``clkinv_16`` carry the trunk from the pin to an
inverting root beside the gates, so that the gates' clock pins see an even
count of inversions; one inverter alone drove the 1.3 mm at 0.43 ns of slew
and broke the gates' clock pin slew at tt (route-22). The root drives the 13
regional gates and the leads of the ungated branch and of the word gates'
branch. Since route-22 the ungated branch has no ``clkbuf_16`` root of its
own, which had cost it 0.31 ns. A lead ``clkinv_16`` stands beside each gate.
The tx FIFO's 16 word gates stand in an array of two columns at the point
from which their registers are reached soonest from the root; beside their
enable logic at the north-west corner they had sent their clock 0.5 mm north
of their registers and back (route-21).

Each gate's sinks are grouped by unit and then into clusters of at most 100
sinks within 300 um. A cluster of up to 24 sinks within 250 um gets a
``clkinv_16`` tap of its own. A larger one gets a ``clkinv_8`` tap over
``clkinv_8`` leaf inverters, each driving at most 20 sinks within 120 um, and
a cluster that would need more than six leaves is halved. The taps of each
gate are grouped by k-means into regions of about twelve (six for the word
gates), and one repeated line runs from the lead to each region's branch
point. That point is the one, of the region's centre, its taps and a grid
over their extent, from which the region's latest tap is reached soonest; at
the centre, taps nearer the gate were reached out and back. Repeaters stand
where a driver's stage (600 um of wire and one ``clkinv_16`` input) is used
up, with no more than three edges at a branch point. Each edge takes the L,
or the Z through a strip or band, that crosses the least macro area, because
a straight L across an SRAM made the router detour and its stage ran 0.2 to
0.5 ns slow (route-19). A tap that would see the wrong edge becomes a buffer
(``clkbuf_16`` for the ``clkinv_8`` taps); below a gate, a tap without
leaves and the local root's tap get one more repeater on their edge instead,
since a buffer costs 0.15 to 0.2 ns more than an inverter. The tree step
estimates clock wires at 0.232 Ω/um and 0.274 fF/um, the slow rules' figures
for minimum width over the layer below, set on met3 and met4 by
``set_layer_rc``. Before route-22 the flow set them by ``set_wire_rc``, which
the estimate leaves aside, so the tree steps of route-19 to route-21 used the
platform's figures (cts-04). It balances the taps by delay cells of the
``_2`` kind ahead of each early tap, never more than 0.02 ns past the
latest branch. The tree builder now makes only the line and APB clock
trees.

The balance cells run slower once routed than the tree step measures them,
so a balanced branch had been the latest sink (route-21, route-23). The ECO
step therefore trims, on its own extraction, the balance cells of every
branch that arrives more than 0.02 ns after the latest branch without any:
each takes the largest set of one or two delay cells that does not pass what
it needs, priced by the cells in place (``flow/clock_trim.tcl``). Hold is
repaired after the trim, for misses only. The whole trim of early branches
too (``CLOCK_TRIM=1``) stays an option; on route-20 it raised skew.

The large reset trees (200 pins and more, and the tree of ``core_rst_n``
behind its port buffer) stay as placement built them, and their nets are
kept from later repair. Without that, repair strung buffers into them against
crosstalk, which no limit asks for, and recovery was missed by 4.8 ns in shift
mode once routed (route-19). Trees rebuilt by the tree builder met recovery at
the tree step, but more repair buffers and the port's chain left a 3.1 ns
miss (route-20), and rebuilding the port's tree too, or planning the reset
trees as the clock, overflowed global routing (cts-03).

The clock report's edge check confirms an even count at every sink and gate
clock pin, and its negative test (``make clock_polarity_test``) fails the
report on a layout with one repeater taken out.

.. list-table:: core_clk at ss on sign-off's parasitics, no derate
   :header-rows: 1

   * - layout
     - insertion
     - skew
     - sign-off
   * - route-11, release 1.0 (tree builder)
     - 6.40 ns
     - 0.86 ns
     - SIGNOFF PASS (signoff-05)
   * - route-14, express, ``clkinv_4`` taps over the tree builder's local trees
     - 5.02 ns
     - 0.69 ns
     - recovery missed by 2.84 ns, setup by 0.48 ns
   * - route-15 to route-18, reset trees planned or rebuilt, regions of twelve taps
     - not routed
     - not routed
     - global routing overflowed
   * - route-19, leaf inverters, three trunk inverters, slow-rule estimates
     - 4.68 ns
     - 0.83 ns
     - recovery missed by 4.76 ns
   * - route-20, edges around the SRAMs, reset trees rebuilt, skew trim in the ECO step
     - 4.70 ns
     - 0.91 ns
     - recovery missed by 3.05 ns, clock pin slew 152.6 ps at tt
   * - route-21, release 1.1, reset trees kept from repair
     - 4.31 ns
     - 0.53 ns
     - signoff-07
   * - route-22, branch points at the latest tap, one trunk inverter
     - 4.05 ns (ECO's extraction)
     - 0.57 ns
     - not signed off; gates' clock pins 165 ps at tt
   * - route-23, three trunk inverters, estimates by layer
     - 4.08 ns (ECO's extraction)
     - 0.53 ns
     - not signed off; a routed balance cell set the latest sink
   * - route-25, 600 um stages, late balance cells trimmed in the ECO step
     - 3.94 ns (ECO's extraction)
     - 0.51 ns
     - electrical failed at one ``nor4b_1`` (signoff-08)
   * - route-26, release 1.2, a slew and capacitance repair in the ECO step
     - 3.93 ns
     - 0.49 ns
     - signoff-09

At tt route-26 has 2.26 ns of insertion and 0.32 ns of skew, and at ff
1.55 ns and 0.24 ns. Its latest sink at ss, a tx FIFO register behind word
gate 13 and a 0.52 ns balance cell that the trim left within its tolerance,
at 3.93 ns, still over-runs three parts of the budget: 1.12 ns from
the pin to the root (0.6 ns planned), 0.90 ns from the root to the word gate
(0.25 ns planned) and 1.40 ns from the gate to the tap (1.0 ns planned),
while its tap drives it directly, well inside the 1.2 ns planned below the
taps; only the sum meets it.
route-21's latest sink had taken 2.64 ns from the ungated branch's root to
its tap, over 2.3 mm and a 0.50 ns balance cell. Three changes brought the
branches in: branch points placed for the latest tap rather than at a
region's centre, the word gates at their registers, and inverters in place of
buffers below the gates (cts-04). The estimates by layer let the tree step
balance on figures within 0.1 to 0.17 ns of the routed ones, and the trim of
late balance cells takes what is left. The pin stays on the east edge,
because a pin on the south or north edge at the root's x would reach the root
only through the centre region and the centre band, about 1.2 mm, against
1.26 mm now.

Release 1.3 keeps this distribution and adds the spare islands' 206
core_clk spare flops to the ungated branch, whose clock pins sit on the
core_clk port's own net, so that they run whatever the gates do. Three
things changed around it. The trunk point moved from the core's middle to
0.85 of the centre region's width (1,152.6 um), because the root and the 13
gates had stood in the mouth of the centre band at bank 1's west edge, where
global routing overflowed; the trunk is 110 um longer. The repeater stages
are 750 um, since at ss a ``clkinv_16`` stage is mostly its own 0.25 ns and
600 um of met3 adds some 0.05 ns. And the word gates' array now stands within
its rows and 15 um clear of the spare islands, and the cells within 50 um of
it move out before the distribution is built, because the line strip filled
up to 93% in the tree step and legalisation had put leads up to 700 um from
their gates (cts-05). route-30 still misses at ss, with 4.21 ns of insertion
and 0.67 ns of skew:

.. list-table::
   :header-rows: 1

   * - part of the latest sink's chain at ss
     - route-26 (release 1.2)
     - route-30 (release 1.3)
   * - pin to root
     - 1.115 ns
     - 1.214 ns
   * - root to word gate
     - 0.901 ns
     - 0.991 ns
   * - word gate
     - 0.513 ns
     - 0.660 ns
   * - gate to tap
     - 1.400 ns, 0.52 ns of it a balance cell
     - 1.348 ns, 0.40 ns of it a balance cell
   * - insertion, skew
     - 3.931 ns, 0.494 ns
     - 4.214 ns, 0.667 ns

After release 1.3, a rework of the tree step and the ECO step's trim was
built five times, route-31 to route-35. Two of these builds stopped at the
route step's first global route. The rework is kept behind
``CLOCK_REWORK=1`` (cts-06), and release 1.3's tree step stays the default.
It changes four things:

* **The spare flops' clock.** A core_clk spare flop within 250 um of a
  register of the ungated branch joins that register's tap or leaf once the
  branch is built. The others, 28 of 206 on place-17, form taps of their own
  of at most 12 within 450 um. Clustered island by island, as in release
  1.3, they had given the ungated branch 326 taps against release 1.2's 138,
  and its cells took 27.5 mW at tt against 15.4 mW (route-30 and route-26,
  sign-off's parasitics). They stay on the ungated branch.
* **The word gates' leads.** Each lead stands on the free sites nearest its
  gate and is held FIRM there. Legalisation had put eight of the sixteen
  leads 166 to 239 um away, and the gate's stage had taken 0.66 ns at ss.
* **Held clock cells.** A planned cell that legalisation moves more than
  25 um from its planned point is held FIRM on the free sites nearest that
  point. Legalisation then runs again from the placement before it, in up to
  four passes, and in every balance round. Legalised with the rest, a
  repeater in the full line strip had gone 714 um, beyond an SRAM.
* **The ECO step's trim.** Only the trim's new balance cells may move. They
  are made at their tap's place, and with the tap free, legalisation could
  move the tap instead. route-34's tree step had moved a word-gate tap
  220 um from its sinks that way.

.. list-table:: The rework's builds, on sign-off's parasitics
   :header-rows: 1

   * - build
     - insertion, skew at ss
     - idle power
     - sign-off
   * - route-30 (release 1.3)
     - 4.214 ns, 0.667 ns
     - 17.7%
     - passes
   * - route-32 (one trunk stage, cells moved back after legalisation)
     - 4.112 ns, 0.768 ns
     - 14.6%
     - clock pin slew at tt, 187.9 ps
   * - route-34 (second legalisation, either-way trim)
     - 4.384 ns, 0.820 ns
     - --
     - stopped; 160.7 ps at tt by the clock report
   * - route-35 (passes of legalisation, late-only trim)
     - 4.227 ns, 0.643 ns
     - 14.7%
     - setup at ss, -0.721 ns (slack group alone); 174.9 ps at tt by the
       clock report
   * - route-37 (the spare joins alone, on route-30's tree step)
     - 4.610 ns, 1.070 ns
     - 14.7%
     - slack group passes (+0.230 ns); skew 0.707 ns at tt by the clock
       report

The gains were real: 10 mW less idle clock power, and 0.22 ns less in the
word gate's stage. Each build lost them somewhere else:

* **The trunk.** A single trunk stage was faster by the tree step's estimate,
  but it lost its double rule in the centre band.
* **The line strip.** North of bank 0's lane 2, the strip cannot hold its
  tx FIFO registers and the word gates' branches at once. Holding the clock
  cells there pushed registers out by up to 454 um.
* **Setup.** On route-35 the worst path in ``gmp_demapper`` path 4 carried
  2.4 ns of hold buffers.
* **The balance target.** The express plan's balance target moved by about
  0.1 ns with the set of taps alone.
* **A crowded crossing.** On route-37 one arm's net through the crossing of
  the centre band and the bank 1 channel reached its load with 0.86 ns of
  slew. That made the packetizer's south-east taps 0.45 ns late, and no trim
  can take time out of an unbalanced tap.

Release 1.3.1 closes the clock at the ECO step, on the routed layout, where
the causes could be read off sign-off's own parasitics (route-38), and takes
the spare joins of the rework as the tree step's default:

* **Leads back to their gates.** A gate's lead more than 100 um from its gate
  moves back beside it with the first repeaters that stand beside the lead,
  and a first repeater more than 100 um from the gate of a lead that stands
  beside it moves to the lead. Only the moved cells are legalised; every
  other cell is held. On the routed layout the ground beside the word gates
  is free, because the word gates' 50 um clearing had kept the leads out
  while they were legalised and the cells it pushed away did not come back.
  This took route-30's latest sink from 4.214 to 4.133 ns.
* **Detours.** The planned clock nets routed over 1.15 times their pins'
  half-perimeter plus 20 um (86 on route-30) lose their wires and are routed
  again from global routes made as if no gcell were full, every other net
  kept. The trunk's middle net went from 657 to 515 um; the detailed route
  still snakes through the crowded centre band, so the rest gained little.
* **Taps over leaves.** A ``clkbuf_16`` tap over leaf inverters whose branch
  arrives after every branch without leaves loses its buffer, and its leaves
  are driven from the tap's input net. The buffer took 0.33 ns at ss; a leaf
  inverts and the buffer did not, so every sink keeps its edge. On route-30
  and on route-39 these were the packetizer gate's five south-east taps.
* **Spare joins.** A core_clk spare flop within 250 um of a register of the
  ungated branch joins that register's tap or leaf, the others forming taps
  of at most 12 within 450 um, as in the rework. Alone (route-37) they met
  idle power but left a packetizer arm routed 2.4 mm for 0.75 mm; the detour
  stage now routes such a net again.

.. list-table:: The ECO step's clock stages, on sign-off's parasitics
   :header-rows: 1

   * - build
     - insertion, skew at ss
     - idle power
     - setup, hold (sign-off)
   * - route-30 (release 1.3)
     - 4.214 ns, 0.667 ns
     - 17.7%
     - +0.317 ns, +0.015 ns
   * - route-38 (route-30's route, the new ECO step)
     - 3.943 ns, 0.446 ns
     - 17.8%
     - +0.229 ns, +0.016 ns (slack group alone)
   * - route-39 (spare joins, the new ECO step; release 1.3.1)
     - 3.976 ns, 0.476 ns
     - 14.8%
     - +0.108 ns, +0.011 ns

route-39's latest sink at ss, 3.976 ns, is behind a ``clkbuf_16`` tap of
``gmp_demapper`` path 4's gate in the bank 1 channel (``clock_tap_1186``),
whose arms run through the crowded crossing. The ECO step's first trim set
the target at 4.064 ns with derates; its reroutes made that branch the latest
without balance cells, at 4.162 ns with derates, so the second trim edited
nothing. The margin to 4.0 ns is 24 ps.

Release 1.4's repaired RTL was laid out anew (route-40 to route-45), and the
tree step changed in three places:

* **Spare joins within 150 um.** At 250 um one ungated tap's net had spread
  over 569 um of wire and its farthest spare flops' clock pins reached
  185.7 ps at tt against 150 ps (route-41). The others still form taps of at
  most 12 within 450 um.
* **Shared taps on the ungated branch.** The ungated branch runs at idle, and
  its clusters, split unit by unit at the median, had left 213 taps on
  route-42, 51 of them with a single sink, some within 60 um of each other.
  Its cells took 20.1 mW at tt on the tree step's estimates, and idle power
  was 15.7% of full load against 15%. Pairs of the branch's clusters whose
  union still fits one tap (``clock_tap_sinks`` within ``clock_tap_extent``,
  or spare flops alone ``clock_spare_tap_sinks`` within
  ``clock_spare_tap_extent``) now merge, the smallest union first. On
  route-45, 165 clusters became 77, the branch has 104 taps, its cells take
  13.5 mW on the same estimate, the clock takes 19.1 mW at idle against
  26.5 mW, and idle power is 13.5%. The gated branches keep their taps.
* **Cells held against far moves.** At route-43's tree step legalisation
  put word gate 5's lead 722 um east of its gate; the route step's repair
  then buffered the long net between them, and that gate's sinks were the
  latest at sign-off (5.562 ns at ss). The hold of planned cells moved far,
  written for the rework, now runs by default with ``clock_hold_distance``
  of 100 um after every legalisation of the tree step, also after the line
  clocks' trees and after the timing repairs. On route-44, three cells were
  held in the first pass; on route-45, none moved that far.

route-45's latest sink at ss is at 3.907 ns with 0.430 ns of skew. The
natural latest branches, those without balance cells that set the trim's
target, are the packetizer gate's taps on the east edge, some 1.35 mm east
of the gates (on route-44 the same taps set a target of 4.203 ns with
derates, and a status branch left 41 ps after it within the trim's tolerance
came to 4.044 ns without derates).

Two further steps were tried and are off by default. Register groups at
placement (``REGISTER_GROUPS=1``, ``flow/register_clusters.tcl``) cut the
taps from 1,106 to 788 and the tree step's latest sink from 3.91 to 3.64 ns,
but put more registers beside the gates, where global routing then
overflowed (cts-03). The whole skew trim on the ECO step's extraction, early branches too
(``CLOCK_TRIM=1``, ``flow/clock_trim.tcl``), replaced balance cells and
repaired hold after them, but priced the new cells by their kind's mean delay
only and raised skew from 0.83 to 0.91 ns (route-20).

The regional gate enables launch from registers on the ungated branch,
about 3.4 to 3.9 ns after the pin in release 1.2 (3.8 to 4.3 ns in release
1.1, 5.7 to 6.1 ns in release 1.0), and are captured at the gates' clock pins
about 1.15 ns after the pin of the next edge, so they get about 7 ns. Each is a
single register driving its gate by wire, and sign-off's slack check meets
them. A shorter tree would give them its saving as margin.

Crossings
---------

.. list-table::
   :header-rows: 1
   :widths: 22 26 30 22

   * - crossing
     - held data
     - synchronized control
     - stages
   * - rx word FIFO, ``otn_rx_clk`` to ``core_clk``
     - 8 entries of 130 bits on ``otn_rx_clk``
     - write pointer to the core, read pointer back, Gray coded, 4 bits
     - 3 each way
   * - tx word FIFO, ``core_clk`` to ``otn_tx_clk``
     - 16 entries of 130 bits on ``core_clk``
     - write pointer to the line, read pointer back, Gray coded, 5 bits
     - 3 each way
   * - tx underrun, ``otn_tx_clk`` to ``core_clk``
     -
     - underrun toggle
     - 3
   * - apply, ``apb_clk`` and ``core_clk``
     - send copy of ``PROV_RX``, ``PROV_TX``, ``TX_CM_NOMINAL`` on ``apb_clk``
     - request toggle to the core, acknowledge toggle back
     - 3 each way
   * - snapshot, ``apb_clk`` and ``core_clk``
     - address on ``apb_clk``, holding register (data and error) on ``core_clk``
     - request toggle to the core, acknowledge toggle back
     - 3 each way
   * - receive data enable, ``core_clk`` to ``otn_rx_clk``
     -
     - level, used only at a frame pulse
     - 2
   * - peer state, each pair of halves
     -
     - the other half's ``up`` register
     - 2

Every synchronizer is a ``sync_bits`` instance named ``u_<signal>_sync``
whose first stage takes a register of the other domain directly. Each held
value is read only by a register of the reading domain whose load follows
from a synchronizer of that domain, and does not change from before the
synchronized control that announces it until the control that releases it
comes back. The instances are listed in section Instance names.

Word FIFOs
~~~~~~~~~~

Both FIFOs keep their storage on the writing clock and hand a binary pointer
to the other side as a Gray code register, so only one bit changes for each
word. The reader converts the synchronized write pointer and compares it with
its own read pointer for empty, and the writer compares the synchronized read
pointer for full, both pessimistic by the synchronizer delay.

The read side of both FIFOs is show-ahead. A head register on the reading
clock is loaded from ``storage[read_pointer]`` as soon as the synchronized
write pointer shows the entry written and the head is empty or being taken.
The read pointer moves on the load, so the entry is freed at once, and all
further logic of the reader works from the head register, never from the
storage. This keeps the only paths out of the storage on the two head
registers.

The tx FIFO's storage has a clock gate for each of its 16 words
(``u_line_tx.g_word[w].u_word_gate``), enabled by the write of that word.
The mapper writes frame words whenever the transmit line runs, provisioned
paths or not, and its 2,080 storage registers clocked on every ``core_clk``
edge were the largest single part of the idle power in the first
measurement (checks-01). These gates
are local: they take ``core_clk`` from a branch of their own off the trunk
root, which is balanced with the others, and are not regional gates.

``line_rx`` flags the first word after each FEC gap as overhead, word 0 of
its row. After its own reset it writes nothing until the first frame
pulse. The data enable from the core passes a two-stage synchronizer and is
taken at each frame pulse, so a frame carries 0 or 238 payload words a row.
Overhead words are always written.

``line_tx`` gives the mapper ``fifo_free``, a register on ``clk_free`` that
counts the free entries after every write up to the last edge and every read
that its synchronizer has shown. A write into a full FIFO is ignored. The
line side has three states. In hunt it discards words until the head holds a
word with the frame-pulse flag. In wait it holds that word until 13 words
are queued, the head included. In send it runs the slot timing from word 0
of row 1: 239 valid slots, 16 idle ones, and ``otn_tx_fp`` in the first slot
of every fourth row. In a valid slot it sends the head if the head's
frame-pulse and overhead flags match the slot. If they do not match, it sends
nothing in that slot and returns to hunt, so the timing starts again at the
next word with the frame-pulse flag. A valid slot with the head empty
is an underrun. It sends a zero word with ``otn_tx_valid`` high, and
``line_tx`` flips its underrun toggle, which the core side turns into a
one-cycle ``underrun`` pulse for ``TX_UNDERRUNS``.

FIFO depths
~~~~~~~~~~~

The rx FIFO is written at most once every 11.95 ns and read by the demapper,
which pops every word in the cycle it appears. A written entry comes free for
the writer after the loop below, counted from the write edge. A first
synchronizer stage takes a changing bit at the latest one period after the
change, on the next edge if the first one resolves to the old value.

.. list-table:: rx FIFO loop, from a write to its entry seen free
   :header-rows: 1
   :widths: 70 30

   * - step
     - ns, at most
   * - write pointer into three ``core_clk`` stages
     - 30.0
   * - head load, read pointer register
     - 10.0
   * - read pointer into three ``otn_rx_clk`` stages
     - 35.85
   * - next write edge
     - 11.95
   * - loop
     - 87.8

Eight entries give 8 x 11.95 = 95.6 ns, so the writer never finds the FIFO
full while the demapper pops. The 7.8 ns to spare must cover the wire delay
of both pointer crossings together, so each of those two crossings is bounded
at 3.5 ns, against 10 ns for the other crossings.

Every Gray pointer's bits must reach the first synchronizer stage within one
period of the source clock, less the launch and capture skew, so that the
reader never takes two changed bits at once. With 0.6 ns of skew on each side
that leaves 8.8 ns for the pointers launched on ``core_clk``, so the tx FIFO's
pointers are bounded at 8.0 ns, and the rx FIFO's 3.5 ns bounds are well
within it.

For the tx FIFO the loop from a read to a new word at the reader is given in
the *Tukums-ODUSAR transmit path*, section tx FIFO refill loop: 117.8 ns, or
10 line periods. A frame therefore starts only once 13 words are queued, which
leaves 3 words for a late first refill, and in a row the reader finds at
least 16 - 10 = 6 words while the mapper keeps the FIFO full. The mapper may
thus skip writing for up to five line periods in a row without an underrun.

Reset of a crossing half
~~~~~~~~~~~~~~~~~~~~~~~~

Each half has an ``up`` register of its own domain. Its own reset clears it
asynchronously, and it is set on the first edge after the domain's
``reset_sync`` releases. The other half takes it through a two-stage
synchronizer that its own reset clears, and runs only while it is high:

.. code-block:: text

   run = own up & synchronized peer up

``run`` blocks the half's outputs at once: the FIFO reads empty or full,
``fifo_free`` is 0, ``line_down`` is high, and no toggle change is taken as an
event. On every edge without ``run`` the half is cleared synchronously:
pointers, Gray registers, head, toggles, the provisioning copy and the line
state go to their reset values. The storage is not cleared, since no entry is
read before it is written again. The other held data of the crossings (the
send copy and read address on ``apb_clk``, the holding register on
``core_clk``) take no reset at all. The other half can still take them in the
cycles before it sees the reset, and each is written again before its next
request or acknowledge toggles.

A reset of one half clears its pointers and its ``up`` register in the same
instant. The pointers and toggles pass three synchronizer stages and ``up``
passes two, so the jump of a pointer to 0 reaches the other half's logic on
the same edge as the block at the earliest, never before it. The other half is
cleared on the next edge and stays cleared until it sees ``up`` again.

The half that was reset starts with its synchronizers at 0, so it sees its
peer as down and stays cleared until the peer's ``up`` has passed its
synchronizer. By then the peer has been cleared for the whole reset, as the
minimum lengths below make sure, so both halves restart from empty and no
stale word, pointer or toggle survives.

Resets
------

Each reset port has a ``reset_sync`` in its own domain. It clears its two
flip-flops asynchronously and releases on the second edge after the port
rises. All other registers take that output as their asynchronous reset, so a
reset needs no clock edge inside its own domain, and the gated regions are
cleared with their clocks stopped. Only the clears of the other domains need
edges, which the minimum lengths count.

We write the reset's start as t = 0 and count edges of each clock from
there. Where a first synchronizer stage meets a change, the change may be
seen one edge later.

Core reset alone
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - when
     - what happens
   * - t = 0
     - All core registers are at their reset values: the provisioning copy at
       its defaults, both FIFO core halves empty, ``fab_rx_ready`` and
       ``fab_tx_valid`` low, the counters at 0, all gates off.
   * - 2 to 3 ``otn_rx_clk`` edges
     - ``line_rx`` sees the core down. From the next edge it writes nothing,
       and its write pointer and data enable are cleared. Words that arrive
       are dropped.
   * - 2 to 3 ``otn_tx_clk`` edges
     - ``line_tx`` sees the core down. ``otn_tx_valid`` is low from the next
       edge, the head and pointers are cleared and the state returns to hunt.
   * - 2 to 3 ``apb_clk`` edges
     - ``APPLY`` reads core not ready and not busy. A core-register read in
       progress ends at once with ``PSLVERR``, unless the core half returned
       its acknowledge before the reset and the read has already ended with
       the value. The toggles are cleared and a resend is marked.
   * - the port rises
     - The synchronizer's ``rst_n`` rises on the second ``core_clk`` edge,
       and the reset stages of every unit on the third. On the fourth the core
       halves set ``up`` and their synchronizers take a first sample, and
       they run from the fifth.
   * - 2 to 3 edges of each peer later
     - ``line_rx`` writes again, overhead words only until the next frame
       pulse. ``line_tx`` hunts for the mapper's first frame-pulse word. The
       APB side sends the provisioning again.
   * - about 220 ns after the port rises
     - The core copy is back (after at most 130 ns) and ``APPLY`` reads core
       ready.

APB reset alone
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - when
     - what happens
   * - t = 0
     - The APB registers return to their defaults and ``apb_pready`` is low.
   * - 2 to 3 ``core_clk`` edges
     - The core half takes no apply or snapshot event. On the next edge the
       core copy returns to its defaults (no path provisioned, nominal ``Cm``
       15,168), which the units treat as a deprovisioning, and the toggles and
       any snapshot in progress are dropped.
   * - the port rises
     - ``apb_rst_n`` rises on the second ``apb_clk`` edge, and the completer
       takes accesses from the third. An access begun earlier waits.
   * - the fourth ``apb_clk`` edge
     - The APB side sees the core again. It sends nothing, since the core copy
       is already at the defaults, and ``APPLY`` reads core ready. A
       core-register read decoded on the third or fourth edge ends with
       ``PSLVERR``. Registers written meanwhile wait for an apply.

Receive line reset alone
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - when
     - what happens
   * - t = 0
     - Port registers, row tracking and alignment, write pointer and data
       enable are cleared.
   * - 2 to 3 ``core_clk`` edges
     - ``word_valid`` is low and ``line_down`` is high. On the next edge the
       head and read pointer are cleared. The demapper goes out of frame.
   * - the port rises
     - ``line_rx`` leaves reset on the second ``otn_rx_clk`` edge and runs
       after the fourth. The first word written is the first frame-pulse word
       that the port registers take on or after the fourth edge.
   * - 2 to 3 ``core_clk`` edges after the third
     - ``line_down`` falls and words flow again.

Transmit line reset alone
~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - when
     - what happens
   * - t = 0
     - ``otn_tx_valid``, ``otn_tx_fp`` and ``otn_tx_data`` are low, the read
       side is cleared and the state is hunt.
   * - 2 to 3 ``core_clk`` edges
     - ``fifo_free`` is 0 and ``line_down`` is high, and the write pointer is
       cleared on the next edge, so the words in the FIFO are lost. The mapper
       stops writing.
   * - the port rises
     - ``line_tx`` leaves reset on the second ``otn_tx_clk`` edge and runs
       after the fourth.
   * - 2 to 3 ``core_clk`` edges after the third
     - ``line_down`` falls and the mapper writes from its next frame start.
       ``otn_tx_valid`` stays low until 13 words of that frame are queued and
       its first word is sent.

Minimum reset lengths
~~~~~~~~~~~~~~~~~~~~~

A reset of domain R must last until every peer S has cleared, so that R's
synchronizers never take a value of S from before the clear. With ``T_R``
and ``T_S`` the periods:

* S sees R's ``up`` low after at most three of its edges (3 ``T_S``) and is
  cleared on the fourth, at most 4 ``T_S`` after the reset starts.
* R's ``reset_sync`` releases on the second R edge after the port rises, and
  R's synchronizers take their first sample on the third, later than
  W + 2 ``T_R`` for a reset of length W.

Hence W must be at least 4 ``T_S`` - 2 ``T_R`` for every peer. R's ``up``
then stays low for longer than two edges of S, so S cannot miss it.

.. list-table::
   :header-rows: 1
   :widths: 20 24 24 16 16

   * - reset
     - peers
     - worst peer
     - needed
     - interface
   * - ``core_rst_n``
     - otn_rx, otn_tx, APB
     - APB: 4 x 20 - 2 x 10
     - 60 ns
     - 400 ns
   * - ``apb_presetn``
     - core
     - core: 4 x 10 - 2 x 20
     - none
     - 400 ns
   * - ``otn_rx_rst_n``
     - core
     - core: 4 x 10 - 2 x 11.95
     - 16.1 ns
     - 200 ns
   * - ``otn_tx_rst_n``
     - core
     - core: 4 x 10 - 2 x 11.95
     - 16.1 ns
     - 200 ns

For ``apb_presetn`` the slower APB release alone gives the core its four
edges, so any pulse that resets the flip-flops will do. The interface's
lengths leave at least a factor of six, which also covers line clocks well
below their nominal rate. Every clock must run while its peers are in reset.
Two resets that overlap clear both halves, and each half waits for the other's
``up``, so they restart together in either order.

APB handshakes
--------------

The completer decodes an access on the first ``apb_clk`` edge at which it is
idle and ``apb_psel`` is high, normally the setup edge. Registers of the APB
side, errors, and core-register reads while the core is not ready answer on
that edge, so ``apb_pready`` is high in the first access cycle. A write takes
effect on the same edge. An access whose setup phase fell in the reset is
decoded on the first edge after it and ends one cycle later.

Apply
~~~~~

A write of 1 to ``APPLY`` bit 0, accepted only while the core is ready and no
apply is in flight, copies the three registers into the send copy and flips
the request toggle. The core half sees the toggle after its three stages,
loads ``prov_rx``, ``prov_tx`` and ``cm_nominal`` from the send copy on one
edge, at most 40 ns after the write, and returns the toggle. ``APPLY`` reads
busy until the acknowledge has passed the APB side's synchronizer, at most
100 ns after the write, and the send copy stays unchanged until then.

When the APB side sees the core again after a core reset, it sends the
registers as they are, with the core not ready until the acknowledge returns.
After its own reset it sends nothing, since the core half cleared its copy to
the same defaults when it saw the APB reset.

Snapshot
~~~~~~~~

A read of a core register while the core is ready latches the address and
flips the read request toggle, and the access waits. The core half raises
``read_strobe`` with the address, which also turns the status gate on.
``status`` takes the addressed word on its first edge and, for a counter,
the high half again on the next, with any carry from the low half, and then
raises ``read_done`` with the data and the error flag. A status word is
taken whole on the first edge, so its fields always belong to one cycle. The core half loads its
holding register, drops ``read_strobe`` and returns the toggle. When the
acknowledge has passed the APB side's synchronizer, the holding register goes
to ``apb_prdata`` and ``apb_pslverr`` and the access ends.

.. list-table:: Longest snapshot, from the setup edge
   :header-rows: 1
   :widths: 70 30

   * - step
     - ns, at most
   * - request toggle into three ``core_clk`` stages
     - 30
   * - ``read_strobe``, status enable, two status edges
     - 40
   * - holding register, acknowledge toggle
     - 10
   * - acknowledge into three ``apb_clk`` stages
     - 60
   * - ``apb_pready`` register, end of the access
     - 40
   * - snapshot
     - 180

The access thus waits at most 8 cycles, within the 16 that the interface
allows. If the core goes down meanwhile, the APB side sees it after at most
three edges and ends the access with ``PSLVERR``. An acknowledge that the core
half returned before its reset can still arrive first, and the access then
ends with the value from the holding register, which the core reset leaves
alone. ``read_done`` is high for one status edge only and ``read_strobe``
falls on the edge that takes it, so a stopped status clock never leaves a
stale ``read_done`` for the next read.

The table assumes the status gate off. While any other gate runs, the status
gate is already on when ``read_strobe`` rises, its first edge comes one cycle
sooner, and the acknowledge toggles on the fifth core edge after the request
has passed its third stage instead of the sixth. Because ``apb_clk`` runs at
half the core rate, that cycle always moves the end of the access by one APB
cycle: at the nominal clocks a core-register read waits exactly 8 cycles with
every regional gate off, and 7 while a gate runs (8 where the two clocks'
edges nearly coincide). The testbench reads the state of the gates from this.

Instance names
--------------

.. list-table:: Synchronizers (``sync_bits``), first stage ``stage[0]``
   :header-rows: 1
   :widths: 34 16 34 16

   * - instance
     - clock
     - from
     - stages
   * - ``u_line_rx.u_write_gray_sync``
     - core_clk
     - ``u_line_rx.write_gray``
     - 3
   * - ``u_line_rx.u_line_up_sync``
     - core_clk
     - ``u_line_rx.line_up``
     - 2
   * - ``u_line_rx.u_read_gray_sync``
     - otn_rx_clk
     - ``u_line_rx.read_gray``
     - 3
   * - ``u_line_rx.u_core_up_sync``
     - otn_rx_clk
     - ``u_line_rx.core_up``
     - 2
   * - ``u_line_rx.u_data_enable_sync``
     - otn_rx_clk
     - ``u_line_rx.data_enable_core``
     - 2
   * - ``u_line_tx.u_read_gray_sync``
     - core_clk
     - ``u_line_tx.read_gray``
     - 3
   * - ``u_line_tx.u_underrun_sync``
     - core_clk
     - ``u_line_tx.underrun_toggle``
     - 3
   * - ``u_line_tx.u_line_up_sync``
     - core_clk
     - ``u_line_tx.line_up``
     - 2
   * - ``u_line_tx.u_write_gray_sync``
     - otn_tx_clk
     - ``u_line_tx.write_gray``
     - 3
   * - ``u_line_tx.u_core_up_sync``
     - otn_tx_clk
     - ``u_line_tx.core_up``
     - 2
   * - ``u_apb_regs.u_apply_request_sync``
     - core_clk
     - ``u_apb_regs.apply_request``
     - 3
   * - ``u_apb_regs.u_read_request_sync``
     - core_clk
     - ``u_apb_regs.read_request``
     - 3
   * - ``u_apb_regs.u_apb_up_sync``
     - core_clk
     - ``u_apb_regs.apb_up``
     - 2
   * - ``u_apb_regs.u_apply_ack_sync``
     - apb_clk
     - ``u_apb_regs.apply_ack``
     - 3
   * - ``u_apb_regs.u_read_ack_sync``
     - apb_clk
     - ``u_apb_regs.read_ack``
     - 3
   * - ``u_apb_regs.u_core_up_sync``
     - apb_clk
     - ``u_apb_regs.core_up``
     - 2

.. list-table:: Held data and the registers that read it
   :header-rows: 1
   :widths: 30 34 36

   * - held data
     - read by
     - load follows from
   * - ``u_line_rx.storage``
     - ``u_line_rx.head``
     - ``u_line_rx.u_write_gray_sync``
   * - ``u_line_tx.storage``
     - ``u_line_tx.head``
     - ``u_line_tx.u_write_gray_sync``
   * - ``u_apb_regs.send_rx``, ``send_tx``, ``send_cm``
     - ``u_apb_regs.prov_rx``, ``prov_tx``, ``cm_nominal``
     - ``u_apb_regs.u_apply_request_sync``
   * - ``u_apb_regs.read_addr_hold``
     - ``u_apb_regs.read_addr``
     - ``u_apb_regs.u_read_request_sync``
   * - ``u_apb_regs.hold_data``, ``hold_error``
     - ``u_apb_regs.apb_prdata``, ``apb_pslverr``
     - ``u_apb_regs.u_read_ack_sync``

The reset synchronizers are ``u_clock_control.u_core_reset_sync``,
``u_line_rx.u_line_reset_sync``, ``u_line_tx.u_line_reset_sync`` and
``u_apb_regs.u_apb_reset_sync``, each with the stages ``first`` and
``second``.

The core reset reaches the units through one more register, a reset stage
(``reset_stage``) for each unit and for each path of the mapper and the
demapper: ``u_line_rx_reset``, ``u_demap_reset``, ``u_pack_reset``,
``u_depack_reset``, ``u_buffer_reset``, ``u_filter_reset``, ``u_map_reset``,
``u_line_tx_reset``, ``u_status_reset``, ``u_apb_core_reset`` and
``g_path_reset[p].u_demap_reset`` and ``u_map_reset``. Each is cleared at
once by the synchronizer's output and takes its release on the same
``core_clk`` edge as the others, so every core register leaves reset in one
cycle. The stages keep each reset net within one unit or path, which in test
mode, where the port drives the reset through every stage's bypass, keeps
the path from ``core_rst_n`` within one core period.
