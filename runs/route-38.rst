route-38: the ECO step puts the word gates' branches back and takes out the late taps' buffers
==============================================================================================

route-38 is route-30's route step (the build of route-36, which gave route-30
byte for byte) followed by a reworked ECO step, built by ``make gds`` at 8
threads on 26 December. It changes only the ECO step; the tree step and the
route step are route-30's. The ECO step was the working copy that became
d3b7c57, except that the detoured clock nets' global route took its option
inline instead of from the router's hook (2687c60); the commands were the
same.

Causes, read from route-30
--------------------------

A probe script listed every core_clk tap of route-30 with its sinks' arrival
at ss on signoff-10's parasitics, without derates, its balance cells' delay
and its path from the root. Its figures equal those of the clock report. The
ECO step's own extraction of the same layout gave the same arrivals to the
picosecond.

* **Word gates' branches.** The latest sinks (4.214 ns) and 22 of the 27
  latest taps without balance cells were behind word gates. Legalisation in
  the tree step had put eight of the sixteen word gates' leads 169 to 241 um
  south of their gates, with their first repeaters beside them, and the
  first repeaters of some leads that stood beside their gates (word gate 3)
  as far south. Each such branch ran south and back north: word gate 12's
  tap 4118 (4.166 ns) hung from a repeater at 1,501 um that was fed from
  1,344 um, for a tap at 1,270 um. The ground beside the gates was free on
  the routed layout (22 to 55% of the sites in use at x 50 to 100 um, y 1,275
  to 1,375 um): the word gates' 50 um clearing had kept the leads out while
  they were legalised, and the cells it pushed away did not come back.
* **The packetizer gate's south-east taps.** The five taps of the packetizer
  gate in the south-east corner (4.03 to 4.10 ns) are ``clkbuf_16`` taps over
  four leaf inverters each. The tap's buffer took 0.33 ns at ss, against 0.13
  ns for a ``clkinv_16`` tap that drives its sinks.
* **Detours.** 86 planned clock nets of route-30 were routed over 1.15 times
  their pins' half-perimeter plus 20 um. The trunk's middle net took 657 um
  for 461 um, and the packetizer's arm from ``clock_arm_2893`` 967 um for 746
  um.

The ECO step's new stages
-------------------------

Ahead of the trim, in ``flow/eco.tcl``:

#. **Leads back to their gates.** A gate's lead more than 100 um from its gate,
   with the repeaters within 50 um of it, moves to the gate keeping its
   arrangement; a first repeater more than 100 um from the gate of a lead that
   stands beside it moves to the lead. Every other cell is held, and only the
   moved cells are legalised. A first try at 30 um also moved the centre's
   regional gates' leads, 30 to 56 um off in the crowded hub, and only
   shuffled them, so 100 um is the threshold.
#. **Detours.** The planned nets routed over 1.15 times their half-perimeter
   plus 20 um lose their wires and are routed again, their global routes made
   as if no gcell were full (the router's hook), every other net kept.
#. **Taps over leaves.** On a fresh extraction, a ``clkbuf_16`` tap over leaf
   inverters whose branch arrives after every branch without leaves loses its
   buffer: its leaves are driven from the tap's input net. A leaf inverts and
   the buffer did not, so every sink keeps its edge.

The trim, hold repair, clock pin slews and setup rounds follow as before.

Probes before the build
-----------------------

Each on route-30's routed database, figures at ss without derates on the
ECO step's extraction (``clock_trim.tcl``'s measure, equal to sign-off's on
route-30):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - change
     - latest sink (ns)
     - earliest sink (ns)
     - latest branch without balance cells (ns)
   * - route-30
     - 4.214
     - 3.548
     - 4.166 (word gate 12)
   * - leads more than 100 um off moved back (first stage alone), then the
       trims (build w1)
     - 4.133
     - 3.547
     - 4.097 (packetizer, tap 2752)
   * - w1, and its 70 detoured planned nets routed again from direct global
       routes (probe rr1, no trim after it)
     - 4.114
     - --
     - 4.040 (packetizer, tap 2752)
   * - the three stages and the trims (route-38)
     - 3.943
     - 3.497
     - --

w1 was also signed off for slack alone: setup +0.311 ns, hold +0.016 ns; its
clock report read 4.133 ns of insertion and 0.585 ns of skew at ss. In rr1 the
70 nets went from 40.6 to 39.6 mm: the detailed route still snaked through
the crowded centre band (``clock_arm_net_2893`` came out at 969 um again),
but the trunk's middle net went from 657 to 515 um, which moved every sink
about 0.02 ns earlier. A probe that set a length limit on the planned nets
before the route step's first global route changed nothing there: the
global route came out the same, net for net (19 short edges).

route-38
--------

The ECO step's log:

.. code-block:: text

   clock resite: 30 cells moved back to their gates
   clock detours: 79 nets routed again, 46539 um of wire before, 41852 um after
   clock collapse: clock_tap_2728 at 4.187 ns (branches without leaves to 4.083 ns), 4 leaves on clock_arm_net_2899
   ... taps 2742, 2747, 2752 and 2757 alike (4.216 to 4.255 ns)
   clock trim: 1303 branches 3.692 to 4.386 ns, target 4.083 ns, 438 edited
   clock trim: 1303 branches 3.672 to 4.176 ns, target 4.078 ns, 32 edited
   eco hold repair: 0 cells new or resized
   eco round 1: worst setup 0.228 ns, 0 cells to upsize
   router markers: 0

(The trim's figures carry the constraints' derates.) Only sign-off's slack
group was run, with its own ``--out``; the clock report and idle power ran on
its parasitics:

.. list-table:: route-38 against route-30
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - route-38
     - route-30
   * - setup, hold (sign-off's slack group)
     - +0.229 ns, +0.016 ns
     - +0.317 ns, +0.015 ns
   * - core_clk insertion, skew at ss
     - **3.943 ns, 0.446 ns**, pass
     - 4.214 ns, 0.667 ns
   * - at tt; clock pin slew
     - 2.282 ns, 0.280 ns; 122.7 ps
     - 2.392 ns, 0.363 ns; 125.7 ps
   * - at ff
     - 1.569 ns, 0.207 ns
     - 1.629 ns, 0.254 ns
   * - idle power against full load at tt
     - 17.8%, fails
     - 17.7%

The clock report passed every run. Idle power is unchanged, since the tree
step still clusters the spare flops on taps of their own; route-39 adds the
spare joins.
