route-26: release 1.2
=====================

route-26 is the layout that ``make`` built at commit 967d5c1: route-25 with
the ECO step's new last round, a slew and capacitance repair on both corners
after the setup rounds. The steps up to the route step were route-25's,
reused by their content hashes, and the ECO step gave route-25's log up to
that round:

.. code-block:: text

   clock trim: 1104 branches 3.639 to 4.226 ns, target 4.106 ns, 47 edited
   clock trim: 1104 branches 3.638 to 4.132 ns, target 4.107 ns, 2 edited
   eco hold repair: 0 cells new or resized
   eco round 1: worst setup -0.035 ns, 9 cells to upsize
   eco round 2: worst setup 0.108 ns, 0 cells to upsize
   eco electrical repair: 1 cells new or resized
   router markers: 0

The repair found one slew and one capacitance miss, the ``nor4b_1`` of
route-25, and inserted one buffer.

.. image:: route-26.png
   :width: 480

On sign-off's parasitics (``make clock_report`` in signoff-09), both modes
alike:

.. code-block:: text

   corner        core_clk max   skew   gates  pin slew (ps)  odd pins  verdict
   ss_100C_1v60         3.931  0.494   0.019          201.0         0     PASS
   tt_025C_1v80         2.260  0.320   0.015    126.3 / 150         0     PASS
   ff_n40C_1v95         1.546  0.235   0.013           96.8         0     PASS
   otn_rx_clk 1.235 ns, otn_tx_clk 1.672 ns, apb_clk 0.753 ns at ss
   CLOCK REPORT PASS: 6 runs, every limit met

The latest sink at ss, part by part:

.. code-block:: text

   core_clk stage      sinks   end min   end max   own min   own max    latest
   pin to root         20011     1.115     1.115     1.115     1.115     1.115
   root to gate CLK    18709     1.121     2.017     0.007     0.903     0.901
   gate                18709     1.599     2.550     0.437     0.536     0.513
   gate to tap         18709     3.276     3.929     0.956     2.322     1.400
   tap to sink         20011     3.437     3.931     0.000     2.764     0.002
   latest core_clk sink u_line_tx.storage[1729]$_DFF_P_/CLK at 3.931 ns:
   trunk, root, the word gates' lead, two repeaters and their tap, word gate 13,
   its lead, two repeaters, a clkdlybuf4s15_2 balance cell (0.52 ns) and the tap

Against the budget's parts the trunk over-runs by 0.52 ns, the line from the
root to the word gates by 0.65 ns and the gate-to-tap part by 0.40 ns; the
sum meets 4.0 ns by 0.07 ns. The whole sign-off of this layout is
signoff-09.

.. image:: route-26-clock.png
   :width: 480

The second picture shows the planned cells (``flow/clock_picture.tcl``): the
trunk, root and gates, leads and repeaters, taps and leaves, and the balance
cells, each in a colour of its own.
