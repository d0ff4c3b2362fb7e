route-42: release 1.4
=====================

.. image:: route-42.png
   :width: 400

.. image:: route-42-congestion.png
   :width: 400

Route-41's placement (commit 76fca21's synthesis, floorplan and placement)
with the three flow changes that route-41's misses called for, built by
``make gds`` at 4 threads on 26 December from commit 19265c6. Commit 0a3f7fb,
the release, has the same RTL, constraints and flow, so a clone of it builds
the same stages.

* the tree step joins spare flops to an ungated register's tap within 150 um
  (was 250 um);
* the ECO step's resite also moves planned repeaters left far off the way
  from their driver to their loads, in a second pass after the first has
  moved the drivers;
* the ECO step routes again, from direct global routes, the nets of the cells
  that its last electrical repair added or resized where they came out more
  than 1.5 times their half-perimeter.

Steps
-----

.. code-block:: text

   branch clock_free_root_1: 213 taps of 1 to 74 sinks, 152 spare flops beside its registers
   route step: 32 gcell edges short of free tracks before the repairs, 128 after
   clock resite, pass 1: 30 cells moved back to their gates or their ways
   clock resite, pass 2: 6 cells moved back to their gates or their ways
   clock detours: 51 nets routed again, 30874 um of wire before, 29520 um after
   clock collapse: 12 taps over leaves taken out
   clock trim: 1230 branches 3.623 to 4.471 ns, target 4.097 ns, 886 edited
   clock trim: 1230 branches 3.628 to 4.239 ns, target 4.154 ns, 14 edited
   eco round 1: worst setup -0.115 ns, 13 cells to upsize
   eco round 2: worst setup 0.114 ns, 0 cells to upsize
   eco electrical repair: 1 cells new or resized
   router markers: 0

The ECO step's own timing at its end read -0.037 ns of hold at ff, and a
final hold repair was written and built on this route (probe e). Sign-off's
parasitics read +0.015 ns of hold (below), so that repair was backed out and
probe e was stopped before its end.

Results
-------

Sign-off of slack, clocks and parasitics, then the clock report and idle
power on its parasitics:

.. list-table:: route-42 against route-41 and release 1.3.1
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - route-42
     - route-41
     - route-39 (1.3.1)
   * - setup at ss
     - +0.118 ns
     - -1.380 ns
     - +0.108 ns
   * - hold
     - +0.015 ns
     - +0.077 ns
     - +0.011 ns
   * - core_clk insertion, skew at ss
     - 3.978 ns, 0.524 ns
     - 4.246 ns, 0.594 ns
     - 3.976 ns, 0.476 ns
   * - clock pin slew at tt
     - 146.1 ps
     - 185.7 ps
     - 138.4 ps
   * - idle power
     - 15.7% (43.5 of 276.9 mW)
     - 15.4%
     - 14.8%
   * - route step's short gcell edges, before and after repair
     - 32, 128
     - 8, 21
     - 11, 27

Idle power misses its limit. The clock takes 26.5 mW at idle against 25.2 mW
on route-41 and 23.2 mW on route-39: the tighter spare joins added 17 taps to
the ungated branch, on top of the taps of the 88 registers that the RTL
repairs put on the ungated clock. A clock gate for the slots' last good
``Cn``, enabled when a JC is decoded, would take those 80 registers off the
free clock at idle; no layout of it was built.

The floorplan sizes the core from the cell area, so the die is 2,542.88 x
2,040.00 um (5.187 mm2), 2.30 um wider than release 1.3.1's, and bank 1 and
the assembly buffer stand 2.30 um further east. The placement restores the
pins at release 1.2's coordinates, so the pins of the east edge stood 2.30 um
inside the new die edge. No sign-off check read that, but the floorplan check
in CI failed it (route-43).
