route-20: edges around the SRAMs, rebuilt reset trees, skew trim in the ECO step
=================================================================================

route-20 changes three things against route-19. Each edge of the plan takes
the L, or the Z through a strip or band, that crosses the least macro area.
The 24 large reset trees are taken apart and built again by the tree builder
(attempt X0 of the study, 986 buffers for the 1,355 of placement). The ECO
step trims the skew on its own extraction: each tap's balance cells are
replaced by the delay cells that bring its branch nearest the latest branch
without any, twice, and hold is repaired after that (``CLOCK_TRIM=1``).

At the tree step the sinks lay at 3.40 to 3.81 ns (route-19: 3.52 to 3.91).
Global routing ended more crowded than route-19 (7,891 tracks over 115% and
359 gcell edges short), and detailed routing closed every marker.

The trim did not converge. Its first round edited 1,004 of 1,105 branches and
left them at 4.08 to 4.80 ns on the ECO's extraction, from 3.94 to 4.48 ns;
the second edited 243. Hold repair then added or resized 3,080 cells. On
sign-off's parasitics:

.. list-table::
   :header-rows: 1

   * - corner
     - core_clk insertion
     - skew
     - clock pin slew
   * - ss
     - 4.696 ns (route-19: 4.684)
     - 0.906 ns (0.827)
     - 251.4 ps
   * - tt
     - 2.622 ns
     - 0.474 ns
     - 152.6 ps, over the 150 ps limit
   * - ff
     - 1.749 ns
     - 0.286 ns
     - 111.8 ps

The new delay cells were priced by what the cells in place add from input to
output, which leaves out how their slow edges slow the tap behind them, and
they were legalized away from the taps. The trim is therefore off by default.

.. code-block:: text

   PASS  electrical   19 of 19 items passed
   fail recovery/func/ss_100C_1v60: -1.4536 ns, u_status_reset.released$_DFF_PP0_/Q to u_status.path_high[5][0][15]$_DFFE_PP0P_/RESET_B
   fail setup/func/ss_100C_1v60: -0.2201 ns, u_gmp_mapper.g_path[0].position[0]$_DFF_PP0_/Q to u_gmp_mapper.g_path[0].head[1]$_DFFE_PP0P_/D
   fail recovery/shift/ss_100C_1v60: -3.051 ns, core_rst_n to u_packetizer.sent_q[4]$_DFF_PP0_/RESET_B

The rebuilt reset trees met recovery by 4.3 ns at the tree step, but repair
strung buffers into them again, and the chain from ``core_rst_n`` to the
muxes still took 3.8 ns. Rebuilding that net too, or planning the reset
trees as the clock is, overflowed global routing (1,329 and 1,647 gcell
edges short).

Not run: the rest of sign-off and the other own checks.
