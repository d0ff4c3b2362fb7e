route-21: express lines with the reset trees kept, release 1.1 candidate
=========================================================================

route-21 is route-20's distribution (edges around the SRAMs, leaf inverters,
three trunk inverters) with the reset trees left as placement built them and
kept from every later repair by ``set_dont_touch`` on their nets, and without
the ECO step's trim. That took the crosstalk buffers out of the reset chains,
and recovery met with room to spare. The ECO step then upsized two cells that
drove clock pins over 0.215 ns of slew at ss, because the first pass of the
layout had one SRAM clock pin at 150.5 ps at tt. It is built by ``make`` at
the commits of this record, from release 1.0's placement.

.. image:: route-21.png
   :width: 480

Global routing ended past the router's limit again, with 6,353 tracks over
115% and 38 gcell edges short (release 1.0: 6,052 and 21), and detailed
routing closed every marker. The ECO step met setup in two rounds:

.. code-block:: text

   clock pins over 0.215 ns at ss: 2 leaves and taps to upsize
   eco round 1: worst setup 0.052 ns, 12 cells to upsize
   eco round 2: worst setup 0.101 ns, 0 cells to upsize
   router markers: 0

On sign-off's parasitics (``make clock_report``), both modes alike:

.. list-table::
   :header-rows: 1

   * - corner
     - core_clk insertion
     - skew
     - clock pin slew
   * - ss
     - 4.312 ns (release 1.0: 6.40, route-14: 5.02)
     - 0.529 ns (0.863, 0.687)
     - 236.0 ps
   * - tt
     - 2.496 ns (3.57)
     - 0.363 ns (0.49)
     - 146.5 ps, limit 150
   * - ff
     - 1.713 ns (2.35)
     - 0.265 ns (0.31)
     - 108.1 ps

The regional gates' clock pins lie within 0.006 ns of each other, and no sink
or gate sees an odd count of inversions. The latest sink at ss, part by part:

.. code-block:: text

   core_clk stage      sinks   end min   end max   own min   own max    latest
   pin to root         20011     1.111     1.111     1.111     1.111     1.111
   root to gate CLK    20011     1.120     2.258     0.008     1.147     0.013
   gate                20011     1.422     2.726     0.297     0.488     0.297
   gate to tap         20011     3.643     4.288     0.963     2.769     2.644
   tap to sink         20011     3.783     4.313     0.000     0.265     0.247

Against the plan's parts, pin to root over-runs its 0.6 ns by 0.51 ns and
gate to tap its 1.0 ns by 1.64 ns (seven repeaters over 2.3 mm to the west
edge, and a 0.50 ns balance cell that the tree step had set), while tap to
sink takes 0.25 ns of its 1.2 ns. By tap, the routed branches lie at 3.78 to
4.29 ns. The latest branch without a balance cell is the packetizer gate's
tap at (2,119, 35) um at 4.23 ns, so balancing alone cannot bring insertion
under 4.0 ns. Setup at ss rose from +0.010 ns (release 1.0) to +0.102 ns,
part of which is the derate on shorter clock paths: at 5% late and early,
each nanosecond of clock path below the last common cell costs about 0.1 ns,
and the sinks are about 2 ns earlier than in release 1.0.

Sign-off's slack and electrical groups on the final layout:

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   PASS  slack        45 of 45 items passed
   figures: period_ns=10 setup_slack_ns=0.10229 hold_slack_ns=0.086965

The whole sign-off of this layout is signoff-07.

.. image:: route-21-clock.png
   :width: 480

The second picture shows the planned cells (``flow/clock_picture.tcl``):
trunk, root and gates, leads and repeaters in one colour, taps and leaves in
another, and the balance cells in a third.
