cts-02: planned core_clk distributions at the tree step and global route
==========================================================================

Release 1.0 builds every core_clk branch with the tree builder from the
regional gates at the centre, all in ``clkbuf_16``, and reaches the sinks
5.5 to 6.4 ns after the pin at ss once routed. This study replaces the
branches above the local trees by a placed and routed structure of
``clkinv_16`` repeaters (``flow/cts_planned.tcl`` with
``flow/clock_distribution.tcl``, ``make final CLOCK_PLAN=...``). Every attempt
starts from release 1.0's placement and groups each gate's sinks by unit first,
then into clusters of at most 150 sinks within 400 um (half-perimeter). A
cluster of at most 24 sinks within 250 um is driven by its tap, a
``clkinv_16``, alone. A larger one gets a ``clkinv_4`` tap and a local tree
from the tree builder. The figures below are the tree step's own, at ss on
placement estimates with the platform's wire values, no derate.

Two structures differ in shape:

* **express** (a tree per gate): the gate's taps are grouped by k-means into
  regions of about eight, and one repeated line runs from a lead inverter
  beside the gate to each region's centre, where the taps are fanned out. Lines
  leave the centre band along the L whose legs cross fewer macros.
* **spine**: a spine up and down the centre region (x 1,025.6 um, 344 um wide)
  with a branch point at each of the five bands, ribs east and west along the
  bands with a point every 400 um, and a stub from the nearest point to each
  tap.

Both share the trunk (five ``clkinv_16`` from the east pin, then the
inverting root), the budget of each driver's stage (400 um of wire and one
``clkinv_16`` input, an input taking 0.35 of a stage and a ``clkinv_4`` tap
0.09), at most three edges per branch point, and the even count of
inversions from each gate to each tap output (a tap that would see the
inverted clock becomes a ``clkbuf`` of the same strength).

.. list-table:: Tree step, ss, placement estimates (runs of 24 December)
   :header-rows: 1

   * - figure
     - express
     - spine
   * - taps (with a local tree)
     - 505 (291)
     - 505 (291)
   * - repeaters and lead inverters
     - 1,401 cells
     - 1,308 cells
   * - branches' mean sink arrival before balancing
     - 2.54 to 4.46 ns
     - 2.09 to 4.74 ns
   * - balance cells ahead of the taps
     - 1,245
     - 1,332
   * - core_clk sinks after balancing
     - 3.69 to 4.54 ns
     - 3.46 to 4.83 ns

The latest branch of each, stage by stage:

.. list-table::
   :header-rows: 1

   * - part (budget)
     - express, ``u_pack_gate`` to a tap at (2,172, 35) um
     - spine, ``clock_free_root`` to a tap at (2,492, 1,926) um
   * - pin to root (0.6 ns)
     - 1.14 ns
     - 1.14 ns
   * - root to gate (0.25 ns)
     - 0.02 ns
     - 0.30 ns (the ungated branch's ``clkbuf_16`` root)
   * - gate (0.5 ns)
     - 0.49 ns
     - 0.16 ns (its lead inverter)
   * - gate to tap (1.0 ns)
     - 2.19 ns, lead and 9 repeaters over 2.5 mm to a tap 1.9 mm away
     - 2.52 ns, lead and 12 repeaters over 2.75 mm to a tap 2.2 mm away
   * - tap to sinks (1.2 ns)
     - 0.62 ns
     - 0.63 ns
   * - sum
     - 4.45 ns
     - 4.74 ns

At global route after the tree (``flow/clock_study.tcl``, the route step's
layer adjustments, congestion allowed), with planned clock nets counted
across the floorplan's cuts through each SRAM row and column (the double rule
counts three tracks):

.. list-table::
   :header-rows: 1

   * - figure
     - express
     - spine
     - release 1.0's tree step
   * - gcell edges over capacity
     - 13,892
     - 12,519
     - 13,399
   * - planned clock wire (sum of net spans)
     - 239 mm
     - 200 mm
     -
   * - nets whose double rule was dropped
     - 235, all clock nets
     - 206, all clock nets
     - 172 warnings
   * - row cuts, planned clock tracks
     - 41 to 88
     - 20 to 30
     -
   * - column cuts, planned clock tracks
     - 37 to 51
     - 40 to 53
     -

The spine takes less wire and about a third of the row-cut tracks, and global
routing overflows a little less. It reaches the far corners by a detour: a tap
east of the bank 1 column is fed from the spine 225 um west of the gates,
and every rib point feeds its taps on the way, so its latest branch is
0.28 ns later. Both overflow in the same places as release 1.0 (the corner
of the bank 1 column at the second band). We chose the express structure for
routing, because insertion is the target that is missed and its cut counts
are well inside the budgets of the floorplan.

The gate-to-tap part is where both over-run the budget, by 1.2 ns and more.
A stage carries 400 um, so 1.9 mm take five, but the L around the
assembly macros adds 0.6 mm, and the fan-out to about 40
taps a gate adds a stage at every branch point with three edges, because
three ``clkinv_16`` inputs fill a stage. The pin-to-root part is 0.54 ns over,
the port's driving cell included. The pin stays on the east edge: a pin on the
south or north edge, at the root's x, would have to reach the root through
the centre region and the centre band as well, about 1.2 mm, against 1.26 mm
now.

Earlier attempts of the same study, each at the tree step only:

.. list-table::
   :header-rows: 1

   * - attempt
     - branches before balancing
     - what it showed
   * - taps in bisection, an inverter at every branch point, 1,185 taps
     - 2.89 to 5.21 ns
     - a tap's cluster that spanned a macro row got a local tree 1.5 to 1.9 ns deep
   * - bisection with wire-only branch points
     - 2.64 to 4.43 ns
     - medians of bisected halves send paths out and back (a tap 890 um away reached over 2 mm)
   * - shortest-path tree joining the taps nearest first
     - 2.36 to 4.77 ns
     - every tap becomes a branch point, and each costs a stage
   * - the word gates' own sinks planned too
     - 2.45 to 4.70 ns
     - their gate, a second lead and tap added more than their deep local trees cost
   * - stages of 300 um
     - 2.22 to 4.93 ns
     - more stages cost more than the shorter wires saved

Not run on these two: the clock report and sign-off, which need routed wires.
The express structure is routed in route-14 and route-15.

.. image:: cts-02-express.png
   :width: 480

.. image:: cts-02-spine.png
   :width: 480

The pictures show the planned cells of each, repeaters in green, taps and
balance cells in the other highlight colours.
