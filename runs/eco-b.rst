eco-b: rehearsal (b), a frame error bit on a spare flop
========================================================

Rehearsal (b) is ``eco/b.patch``: ``LINE_STATUS`` bit 1, reserved until now,
is set by each receive frame error and cleared by the read that returns it.
The new register, ``frame_error_seen`` in ``status``, runs on the ungated
``clk_free``, because frame errors also come while no path is provisioned;
the bit joins the response on the edge that clears it. No port changes. It
is not released. It ran on a copy of the release 1.3 base (route-30,
release-1.3 at 9465748, 128 islands), and before that base was routed on the
two scratch bases of eco-a (scratch-13 and the preliminary 1.3 base).

The patched bench passes all twelve runs (``make eco_bench_b``). Its
``idle`` run drops one frame pulse with no path provisioned, reads the bit set
(the first read after the error), reads it cleared, and then measures every
regional gate still off:

.. code-block:: text

   bench: 24 reads with no path provisioned, the shortest waited 8 cycles
   bench: 24 reads after a missing frame pulse, the shortest waited 8 cycles
   BENCH PASS

On the base RTL the same run fails (``make eco_bench_base_b``):
``BENCH FAIL at 42416.7 ns: LINE_STATUS 00000001 after a missing frame
pulse``.

Logic and spares
----------------

.. code-block:: text

   changed: 1 endpoints, 1 new registers
     changed next u_status.read_data[1]$_DFFE_PP0P_
     new register u_status.frame_error_seen$_DFF_PP0_ (sky130_fd_sc_hd__dfrtp_1)
   cones: 5 gates of the new netlist, 8 inputs from the base, 2 outputs

The spare synthesis gave 7 cells (2 ``a21oi_2``, 2 ``nand2_2``, 2
``nor2_2``, one ``inv_2``); with the spare flop that makes 8 spares. The
mapping traced the flop's clock pin to core_clk through buffers and inverters
only, so it runs with every regional gate off (E1); its ``RESET_B`` left the
high tie for the nearest copy of the status reset. The cell that drove
``read_data[1]``'s ``D`` was swept, its inputs on a low tie. The spare keeps
its instance name and its scan net, and ``registers.txt`` records it.

.. list-table::
   :header-rows: 1

   * - base
     - register on
     - gates on
     - changed nets
     - longest new connection (estimate)
     - after the route
   * - release 1.3
     - ``spare_121_flop_1``
     - island 121, one ``a21oi`` on 122
     - 20 (1 left empty)
     - 334 um
     - ``net16284`` (a copy of ``line_event[0]``) 476 to 896 um; new ``eco_b_04`` 281 um
   * - preliminary 1.3
     - ``spare_112_flop_1``
     - island 112, one ``a21oi`` on 113
     - 21 (1 left empty)
     - 407 um
     - ``net14920`` (``line_event[0]``) 694 to 1,188 um; new ``eco_b_05`` 263 um
   * - scratch-13
     - ``spare_76_flop_0``
     - island 76, one ``a21oi`` on 77
     - 19 (1 left empty)
     - 263 um
     - ``net14939`` (``line_event[0]``) 688 to 1,058 um; new ``eco_b_04`` 428 um

Hold was checked on estimated wires at ff before the route: on the release
base 0.332 ns at ``read_data[1]`` and 0.501 ns at the new flop, so no delay
cell was needed (E5). The repair was tried once with its margin raised to
0.45 ns (``ECO_HOLD_MARGIN``) on the first scratch base: it put
``spare_76_delay`` in front of ``read_data[1]`` and took that endpoint from
0.405 to 0.737 ns, and its setup from 6.16 to 4.96 ns. That trial was not
routed.

Route and masks
---------------

On the release base the route step closed with 0 router markers and 0
antenna faults, every changed net routed and nothing else:

.. code-block:: text

   mask       removed     added
   li1             35        41
   mcon            35        41
   met1           244       286
   via             77       123
   met2           200       449
   via2            29       148
   met3            76       457
   via3            13       102
   met4            34       177
   via4             0         0
   met5             0         0
   base             0 cells added, removed, moved or swapped
   changed masks: li1 mcon met1 via met2 via2 met3 via3 met4
   nets rerouted: 20 of 20 listed

Scratch-13 routed the same way (19 nets, 0 markers). The preliminary base
routed with 0 markers but kept its own antenna fault (``net16509``, the same
report as the base alone), so its layout came from a copy of the route step
that reports faults instead of stopping.

Two earlier mappings on the scratch bases showed how the register must be
named. Giving the spare the RTL's instance name made the mask record count
two cells removed or added, and the flop's clock and scan-enable nets as held
nets that changed; renaming the flop's scan net to the RTL's output net name
made it count that net (``scan_chain_9_694``).

Sign-off
--------

Release 1.3 base, ``make eco_signoff_b ECO_BASE=build/base13`` (frozen,
equiv, structure, slack, drc):

.. code-block:: text

   PASS  structure    7 of 7 items passed, 45 s
   PASS  equiv        6 of 6 items passed, 223 s   (21631 of 21631 registers' next states)
   PASS  frozen       6 of 6 items passed, 254 s   (cells added, removed, resized, moved: 0; nets rerouted 20)
   PASS  slack        45 of 45 items passed, 328 s
   PASS  drc          3 of 3 items passed, 1353 s
   figures: setup_slack_ns=0.31669 hold_slack_ns=0.014544

The new endpoints on sign-off's parasitics (``make eco_timing_b``, func):

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup at ss
     - hold at ss
     - hold at ff
   * - ``read_data[1]``
     - 5.922 ns
     - 1.265 ns
     - 0.336 ns
   * - ``spare_121_flop_1/D`` (``frame_error_seen``)
     - 3.411 ns
     - 2.206 ns
     - 0.589 ns

The clock report on sign-off's parasitics (``make eco_clock_report_b``)
passes at tt and ff and misses at ss, on figures that the base has too:

.. code-block:: text

   corner        mode   core_clk max   skew  gates  pin slew (ps)  verdict
   ss_100C_1v60  func          4.214  0.667  0.005          192.0     FAIL
   tt_025C_1v80  func          2.392  0.363  0.004    125.7 / 150     PASS
   ff_n40C_1v95  func          1.629  0.254  0.003           94.3     PASS
   clock report: core_clk insertion 4.214 ns over 4 ns
   clock report: core_clk skew 0.667 ns over 0.6 ns

The release base's own clock report in its build folder (written at 17:01,
before this run) gives the same core_clk figures at every corner, 4.214 ns
and 0.667 ns at ss; only apb_clk's skew at ss reads 0.011 ns here against
0.010 ns there. On the router's extraction, base and ECO agree on insertion
at every corner (4.207 ns at ss) and skew moves by a few ps (0.650 to 0.645 ns
at ss, 0.365 to 0.357 ns at tt, 0.252 ns at ff in both). The ECO added no
clock sink and no clock net changed; the small moves are probably the new wires'
coupling to clock wires. The shift mode's figures equal func's.

Hold's worst, 0.015 ns at ff in both modes, lies outside the new paths,
whose own hold at ff is 0.336 ns and more. The eco-b row of ``runs.csv`` is
this run's. The two scratch bases passed the same five groups: scratch-13 with setup
+0.179 ns and hold +0.021 ns, the preliminary base with +0.163 ns and
+0.024 ns. Their clock reports missed on their own figures (scratch-13's
spare flops hang on leaves with no tree built for them, 354.6 ps of clock pin
slew at tt; the preliminary base's insertion is not final, 4.245 ns at ss),
and on the router's extraction each ECO layout gave its base's figures to
the picosecond.

Release 1.3.1 base
------------------

On 26 December the rehearsal ran again with route-39's final layout as the
base (commit 6960b50's build, 8 threads): ``make eco_bench_b eco_b``, then
``make eco_signoff_b eco_clock_report_b eco_timing_b``. The patched bench
passed its twelve runs. The mapping took the same 8 spares (islands 121 and
122) with 20 changed nets, the longest new connection 334.7 um
(``spare_122_a21oi/B1`` on ``net16284``); hold at ff on estimated wires left
neither new endpoint under 0.05 ns, so no delay cell was used. The route
closed in its first scratch pass with no router marker, and the masks
changed were li1 to met4 only (via4 and met5 none). The longest rerouted net
is ``net16284``, 448 um in the base and 1,046 um after the ECO.

.. code-block:: text

   PASS  structure    7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  frozen       6 of 6 items passed
   FAIL  slack        44 of 45 items passed
         fail setup/func/ss_100C_1v60: -0.084214 ns, u_status.line_event[0]$_DFF_PP0_/Q to
              u_status.line_low[0][15]$_DFFE_PP0P_/D; 2 of 45387 endpoints miss, by 0.09787 ns in all
   PASS  drc          3 of 3 items passed
   SIGNOFF FAIL odusar-eco-b (not signed off): 4 passed; failed: slack

**Rehearsal (b) fails sign-off's slack group on release 1.3.1.** The two
failing paths run through ``rebuffer16284``, a ``buf_2``, whose net gained
the spare ``a21oi``'s input and was routed again whole at 1,046 um: it now
drives 251.9 fF with a 1.91 ns slew and takes 1.63 ns at ss. On route-30 the
same change passed with setup +0.317 ns in the base; route-39's base has
+0.108 ns. The mapping mends hold only, and the route of whole nets makes a
net that gains one pin far longer than it was: both are known limits of the
stage (the *Tukums-ODUSAR metal-only ECO*, section Limits), and this
rehearsal shows them cost a setup miss. The miss stays listed; nothing of the
base or of the rehearsal was changed to remove it.

The new endpoints on sign-off's parasitics (``make eco_timing_b``, func):
``u_status.read_data[1]`` setup +5.715 ns at ss and hold +0.334 ns at ff,
``spare_121_flop_1`` +3.577 ns and +0.591 ns. The clock report on the ECO
layout passes every run with the base's core_clk figures (3.976 ns and
0.476 ns at ss; skew at tt and ff 1 ps lower).

Not checked
-----------

Crossings, gate-level simulation of the final netlist, antennas and LVS by
sign-off, and the own scan flush and four-state checks were not run. The new
register keeps the spare's place in its scan chain, so no chain changes
length; no flush shows it.
