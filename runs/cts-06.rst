cts-06: the spare flops' clock, held clock cells and a shorter trunk
====================================================================

route-30 (release 1.3) missed three figures that the tree step decides:
core_clk insertion 4.214 ns and skew 0.667 ns at ss, and idle power 17.7% of
full load at tt. Reading its layout gave three causes:

* **Idle power.** The ungated branch runs at idle. Its cells took 27.5 mW at
  tt on sign-off's parasitics against 15.4 mW in release 1.2, with 1,197
  cells against 570 and 121 mm of wire against 86 mm. The tree step had
  clustered each island's two flops on their own, so the branch had 326 taps
  against release 1.2's 138, each with its repeaters and balance cells.
* **The word gates' leads.** Eight of the sixteen leads stood 166 to 239 um
  south of their gates, on nets of 192 to 292 um. Legalisation had put them
  there, after the distribution was built, in the crowded line strip. The
  gate's stage took 0.66 ns at ss against 0.52 ns in release 1.2, and the lead
  saw a 511 ps input slew. The latest sink was behind word gate 10.
* **The trunk.** Three trunk inverters of about 470 um and the root took
  1.214 ns from the pin to the root, at about 0.275 ns a stage.

Each attempt below is a tree step on place-17's placement (route-30's) with a
copy of the flow scripts, run on 25 December at 4 threads. The figures are
the step's own, at ss, with slow-rule estimates:

* the ungated branch's taps;
* the ungated branch's cells' power at tt, with the clock's activity and the
  placement estimates;
* the regional gates' clock arrival;
* the balance target, which is the latest tap without balance cells;
* the range of branches after the balance.

Probe scripts printed the branch, the latest taps with their paths, and the
cells moved by legalisation. They were not kept.

.. list-table:: Tree step attempts on place-17's placement
   :header-rows: 1
   :widths: 8 44 8 8 8 8 16

   * - attempt
     - change
     - ungated taps
     - ungated (mW)
     - gates (ns)
     - target (ns)
     - branches (ns)
   * - route-30
     - the committed tree step
     - 326
     - 28.4
     - 1.155
     - 4.032
     - 3.699 to 4.112
   * - A
     - spare flops clustered by themselves, at most 12 within 400 um, one
       ``clkinv_16`` tap each; each word gate's lead on free sites beside
       its gate, held FIRM
     - 221
     - 23.0
     - 1.161
     - 4.044
     - 3.719 to 4.123
   * - B
     - A with spare clusters of 16 within 600 um; the wide spare taps were
       latest
     - 196
     - 23.0
     - 1.151
     - 4.334
     - 4.064 to 4.413
   * - C
     - A, and a spare flop within 150 um of a register of the branch takes
       that register's tap or leaf (152 of 206); the rest in clusters of 8
       within 300 um
     - 171
     - --
     - 1.164
     - 4.271
     - 4.004 to 4.349
   * - D
     - C with one trunk inverter beside the pin and the root (trunk stages
       of 1,450 um)
     - 171
     - 20.8
     - 0.991
     - 4.121
     - 3.856 to 4.200
   * - F
     - D, and every planned cell held FIRM on the free sites nearest its
       planned point before legalisation
     - 171
     - 19.8
     - 0.972
     - 3.920
     - 3.203 to 4.000, not settled
   * - G
     - F with a clearing of 5 um round the word gates in place of 50, the
       balance cells held too, spares joined within 250 um (178 of 206) and
       the rest in clusters of 12 within 450 um
     - 152
     - 18.1
     - 0.975
     - 3.882
     - 3.570 to 3.962
   * - H1
     - G without holding any planned or balance cell
     - 152
     - 18.7
     - 0.998
     - 4.125
     - 3.805 to 4.294, not settled
   * - H2
     - G, but legalised first, and only the planned and balance cells moved
       over 25 um go back to free sites nearest their planned points, held
       FIRM (458 cells)
     - 152
     - 18.1
     - 0.978
     - 3.887
     - 3.566 to 3.966

Notes:

* The latest tap in C and D was an ungated tap in the line strip at 52,
  1,287 um, at 4.27 ns (C). Its last repeater had been legalised to 854,
  1,336 um, beyond bank 0's lane 2 macro, and the final legalisation of that
  step moved a cell 714 um. Holding the planned cells (F) removed that.
* In F, a balance cell in the line strip was legalised 714 um away on every
  other round, so the balance did not settle.
* In G the clearing moved 56 cells, not 445. Only 100 cells moved more than
  100 um from place-17, most of them the word gates into their array. The
  latest taps were then the packetizer gate's in the south-east corner, at
  3.86 to 3.89 ns.
* A first try at holding the leads at a fixed offset in the array overlapped
  the gates and well taps, because legalisation had moved the gates round the
  taps. The leads are now set on sites that are searched for.
* A first run of G stopped in check_placement. A balance cell held FIRM had
  been swapped to a wider delay cell in a later round, and it overlapped its
  neighbours. Such a cell is now set PLACED and held again.

Global route
------------

G was committed (283db3d) and built by ``make`` at 8 threads. Its tree step
gave G's figures again, but the route step stopped at its first global route
with the router's own overflow left (GRT-0116, route-31). Before the stop, 47
gcell edges were short of free tracks, against 19 for route-30, with 9.14 m
of wire against 8.74 m. Holding every planned cell had pushed the other cells
aside: the tree step's placed wire was 5.55 m against 5.44 m for route-30's.

The route step's first global route was run again on each tree step, with a
congestion allowance so that it ends. A probe script repeated the route
step's settings and was not kept.

.. list-table:: First global route (route step settings, congestion allowed)
   :header-rows: 1
   :widths: 20 20 20 20

   * - tree step
     - placed wire (m)
     - edges short
     - routed wire (m)
   * - route-30
     - 5.44
     - 19
     - 8.65
   * - G
     - 5.55
     - 47
     - 8.91
   * - H2
     - 5.46
     - 19
     - 8.58

H2 was committed (c3c1ac7) and built as route-32.

After route-32
--------------

route-32 showed three things on sign-off's parasitics:

* **The trunk.** Its single 1,400 um stage had lost its double rule in the
  centre band, and took 1.250 ns from the pin to the root, against 1.214 ns
  with three stages. The tree step's estimate had given 0.975 ns to the gates.
* **An early tap.** The ECO step's first trim took a 0.65 ns balance cell from
  a tap whose input net had been routed round the crowded channel. The
  rerouted tap then came 0.3 ns ahead of every other sink.
* **A displaced flop.** Moving the held cells back after legalisation had
  pushed a tx FIFO flop 441 um out of the full line strip. Its tap's clock pins
  missed the slew limit at tt.

The probes below start from H2 with three trunk stages again (J). The
figures are the same as above. "Pins over 0.215 ns" counts core_clk clock
pins whose slew at ss exceeds the ECO step's aim, which stands for sign-off's
150 ps at tt. The "latest tap" column is the no-derate estimate of the latest
tap without balance cells.

.. list-table:: Tree step attempts after route-32
   :header-rows: 1
   :widths: 8 52 10 10 10 10

   * - attempt
     - change
     - target (ns)
     - latest tap (ns)
     - pins over 0.215 ns
     - edges short
   * - J
     - H2 with three trunk stages of 480 um
     - 4.025
     - 3.822
     - 24
     - 38 (route-33)
   * - I
     - J, and the stage left at a branch point goes whole to the edge
       toward the farthest tap, the others starting with a repeater
     - 4.378
     - --
     - --
     - --
   * - K
     - J with direct taps of up to 48 sinks in place of 24
     - 3.963
     - 3.764
     - 1,384
     - --
   * - K36, K32
     - J with direct taps of up to 36 or 32 sinks
     - 4.135, 4.091
     - --
     - --
     - --
   * - H4
     - J, but the cells moved over 25 um are held before a second
       legalisation that starts again from before the first
     - 4.055
     - --
     - 24
     - 19
   * - L3
     - H4, legalised in up to four passes until no planned cell moves over
       25 um (454, 268, 101 and 75 cells held), every planned cell watched in
       each balance round
     - 4.019
     - --
     - 24
     - 16
   * - M
     - route-30's tree step with only the spare flops joined to their
       registers' taps (within 250 um, the rest in taps of at most 12 within
       450 um); 154 ungated taps
     - 4.045
     - --
     - --
     - --

Notes:

* I made the target worse, and K broke the slew aim at 1,384 pins. K36 and
  K32 show that the express plan's k-means regions move the target by about
  0.1 ns with the set of taps, so none of these was kept.
* In H4, 10 flops moved more than 150 um from place-17: the reset
  synchronizer and the enable registers, which the step moves beside the
  gates. route-32's tree step had 36 such flops, and G's 60.
* In H4 a word-gate tap moved 24.8 um in the first legalisation, under the
  threshold, and then 220 um in the second (route-34). L3 held it beside its
  sinks, but 40 flops then moved more than 150 um. Most were tx FIFO flops
  pushed out of the line strip north of bank 0's lane 2, up to 454 um. The
  strip there cannot hold its registers and the word gates' branches at
  once. L3 was kept because its clock pins stay within the slew aim, and it
  was built as route-35.

M changed the branches from 3.699 to 4.112 ns (route-30's tree step) to 3.695
to 4.124 ns, and the distribution's legalisation moved a cell at most 261 um,
against 247 um. route-37 built M, on a branch of its own (61c03a6). Its routed clock came out
worse than route-30's, so M is not the default.

H4, with three trunk stages and the ECO step's second trim free to set a
branch that the first edited (600f845), is committed as 92de45e and built
as route-34. route-33 was J's build, which stopped at the route step's first
global route with 38 gcell edges short and the router's overflow left
(GRT-0116).

M is the tree step's default since 6960b50, with the ECO step's clock stages
of route-38 after it (route-39, release 1.3.1).
