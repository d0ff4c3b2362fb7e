signoff-01: the first full sign-off, on route-02
================================================

The whole sign-off (``signoff run signoff/odusar.toml -j 4``, about 40
minutes, the mutants last) on the route-02 layout, the CI build of commit 71715b2 with its
GDS merged. 23 checks passed, among them LVS, IR drop, power, coverage,
gate-level simulation, equivalence, routing, antennas, the grid and the
clocks check. The verdict was SIGNOFF FAIL:

.. code-block:: text

   FAIL  structure    4 of 6 items passed
         constant_output: fab_tx_bytes[0] to [3]; unread_input: apb_pwdata[14] and 17 more
   FAIL  crossings    1 of 2 items passed
         unlisted/func: 3233 crossings with no [[crossing]] entry
   FAIL  electrical   10 of 19 items passed
         slew/func/ss_100C_1v60: 242 pins over; worst antbuf27065/A 2.001 ns (at most 1.5)
         slew/func/tt_025C_1v80: 208 pins over; SRAM addr0[3] 0.262 ns (at most 0.04)
         capacitance/func/ss_100C_1v60: rebuffer13059/Y 406.2 fF (at most 360.7)
         port_buffers: 265 ports meet logic with no buffer or pad between
   OPEN  slack        38 of 45 items passed (route-02's listed misses)
   FAIL  drc          3 of 4 items passed
         rule/npc.2: 1 at (2445.90, 1024.28)
   OPEN  mutants      20 of 30 caught in the draw over all modules
   ERROR record       runs/signoff.csv has no row for odusar
   SIGNOFF FAIL odusar (not signed off): 23 passed; failed: structure, crossings, drc, electrical, record

What each needed:

.. list-table::
   :header-rows: 1

   * - failure
     - cause
     - fix
   * - structure
     - the byte count is always 16, and no register field is wider than 14 bits
     - both listed under ``[[allow]]`` with the reason
   * - crossings
     - no ``[[crossing]]`` entries yet
     - entries from the check's drafts, each with its scheme and reason
   * - electrical, slew at tt and ff
     - the SRAM pins were held to the SDC's limit at ss only, by a
       per-clock ``set_max_transition -data_path``
     - a design-wide ``set_max_transition 1.5``, as the check asks
   * - electrical, slew and capacitance at ss
     - antenna repair and routing after the last slew repair
     - slew, capacitance, setup and hold repair on the routed, extracted
       design (the route_routed hook)
   * - port buffers
     - ``buffer_ports`` was never run
     - a buffer at every port but the clocks, after the scan stitch
   * - npc.2
     - an ``and2_0`` whose nitride poly cut stands 0.16 um inside its left
       edge, beside an ``o21ai_0`` whose cut reaches its right edge
     - ``and2_0`` gets the one-site padding of ``conb_1``
   * - record
     - the run was not made with ``--record``
     - the closing run records itself

The slack misses (recovery and hold in shift, the status read select in
setup) were fixed in the RTL and the layout constraints; see route-03.
