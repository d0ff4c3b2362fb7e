route-01: first route of the full design
========================================

The tree of cts-01 routed with ``flow/route.tcl``: global route on met1 to
met4 with the adjustments of placement (0.45, 0.35, 0.2, 0.1), repair on the
global routes, antenna repair with a 30% margin, detailed route, fill. The
constraints are those of place-07's checkout, with the 0.5 ns slew limit on
core_clk data paths.

.. image:: route-01.png
   :width: 480

Global route left a few gcell edges short of tracks, all in the bands beside
the assembly buffer column and above row 2. We went on to detailed routing
because the router's own estimate called it closable (0.2 to 0.3 tracks a
crowded gcell) and setup was close:

.. code-block:: text

   19870 gcell edges exceed the adjusted capacity by 38467 tracks, and 8 have more wires than free tracks
   global route, before repair   worst slack max -0.359  tns max -5.481  worst slack min -0.536
   Incremental routing left 4364 tracks of overflow ...; 14 gcell edges have more wires than free tracks

In the first run (route-01a) setup repair on the global routes reached
+0.112 ns, and the hold repair after it (4,301 buffers, most on scan data
pins) brought setup back to -0.277 ns. A second setup pass after the hold
repair took it to -0.156 ns at global route and +0.129 ns once extracted.
Detailed routing closed in both runs; the second took about 3 minutes on 8
threads, from 27,460 markers in the first iteration to none.

.. list-table::
   :header-rows: 1

   * - figure
     - route-01a
     - route-01
   * - setup WNS / TNS at global route, after repair (ns)
     - -0.277 / -2.04
     - -0.156 / -0.55
   * - hold at global route, after repair (ns)
     - +0.067
     - +0.019
   * - gcell edges short of tracks after repair
     - 15
     - 14
   * - router markers, unrouted nets, antenna faults
     - 0, 0, 0
     - 0, 0, 0
   * - setup / hold, extracted, ss / ff (ns)
     - not extracted
     - +0.129 / -0.007

Sign-off of route-01 (``--only slack,electrical,clocks``) on its DEF, with
extracted parasitics and 5% OCV:

.. code-block:: text

   FAIL  electrical   10 of 19 items passed
         fail slew/func/ss_100C_1v60: 391 pins over; worst load_slew52821/A 1.48 ns (at most 0.5)
         fail capacitance/func/ss_100C_1v60: 1 pins over; worst ...u_sram.u_macro/dout1[6] 28.59 fF (at most 27.56)
         fail port_buffers: 278 ports meet logic with no buffer or pad between
   FAIL  slack        41 of 45 items passed
         fail recovery/shift/ss_100C_1v60: -2.5383 ns, core_rst_n to u_jitter_buffer.lane_write_data[7]$_DFFE_PP0P_/RESET_B; 9605 of 18010 endpoints miss
         fail hold/shift/ss_100C_1v60: -0.64746 ns, scan_in[10] to u_gmp_demapper.g_path[0].shift_q[107]$_DFFE_PP0P_/SCD; 14 of 46892 endpoints miss

.. code-block:: text

   PASS  clocks       28 of 28 items passed, 533 s
   clock_latency_ns 6.31  clock_skew_ns 1.03  port_skew_ns 0.51  clock_slew_ps 124

Functional mode meets at every corner there: setup +0.152 ns at ss, hold
+0.274, +0.060 and +0.046 ns at ss, typical and ff. The register clock pins of core_clk arrive at 5.97 to
6.99 ns at ss, 3.29 to 3.83 ns at typical and 2.15 to 2.46 ns at ff, so the
spread at ss (1.03 ns) is well over the 0.6 ns skew limit, and the insertion
delay is 3 ns over its 4.0 ns. otn_rx_clk arrives at 2.67 to 2.75 ns and
otn_tx_clk at 1.90 to 1.97 ns at ss, apb_clk at 0.97 ns.

What fails, and why:

- Skew and insertion of core_clk. The branches were balanced on placement
  estimates to within 0.3 ns; routing widened that to 1 ns. The balance must
  be done again on routed wires, and the gated trees need fewer levels.
- Slew in functional and shift mode. Nothing repairs slew after detailed
  routing, and the flow's limit of 0.5 ns on core_clk data paths is met only
  on estimates. Most of the pins are on long repair buffers in the channels.
- Recovery in shift mode. In test mode ``core_rst_n`` reaches every core
  register past the synchronizer, and the flow, which times the functional
  constraints only, never builds a buffer tree for that net.
- Hold in shift mode on 14 scan inputs, for the same reason.
- Port buffers. The flow puts no buffer on the ports.
- The trunk rule. To ease congestion the global router dropped the double
  width and spacing rule on 171 clock nets (GRT-0273), the trunk from the
  pin buffer to the root and the root to the gates among them, so only
  ``core_clk`` from the pin to its buffer kept it.

The table of runs carries the functional mode's sign-off figures for
route-01, and the global-route estimates for route-01a.

Not run: drc, lvs, antenna and routing checks of sign-off, power and IR.
