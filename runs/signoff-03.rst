signoff-03: the whole sign-off on route-07
==========================================

The closing run of this landing: ``signoff run signoff/odusar.toml -j 8
--record`` on route-07, about 30 minutes. It wrote ``runs/signoff.csv``.

.. code-block:: text

   PASS  lock, design, size, structure, bench (17 of 17), crossings (15 of 15),
         equiv, grid, coverage, parasitics, electrical (19 of 19), corners,
         placement, slack (45 of 45), antenna, power, routing, macros, gatesim,
         ir, exceptions, constrained, sdc, rtl (6 of 6), lvs (11 of 11), drc, goals
   FAIL  clocks       26 of 28 items passed
         slew/func/tt_025C_1v80: 150.29 ps (at most 150),
         u_jitter_buffer.g_bank[0].g_lane[3].macro_read_addr[1]$_DFFE_PP0P_/CLK; 1 of 21627 pins over
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (4 others proved equivalent, 3 set aside)
         pass control: 80 % (at least 70), 16 of 20 caught
   figures: bench_throughput_mbps=9955 synth_cells=67820 die_area_um2=5.4423e+06
            power_mw=301.66 setup_slack_ns=0.031223 hold_slack_ns=0.055421
            clock_latency_ns=5.9655 clock_skew_ns=1.1358 ir_drop_pct=0.042
   SIGNOFF FAIL odusar (not signed off): 27 passed; failed: mutants, clocks

The packed tx FIFO storage cleared the RTL check and let the mutant prover
work again: four survivors of signoff-02 were proved equivalent and three
set aside as test-mode or idle-pin changes. Five survive; the pending list
gives each one's reason, and one of them (the status word's whole-word
select) needs a status read in the cycle its Cm changes, which no run makes.
The clock pin is 0.3 ps over its limit; both failures are listed in
``signoff/pending`` after this run, so the next run ends OPEN on them.

The IR figure is the grid's own drop with every met5 strap as a feed, since
no bump or pad plan is given in ``[power]``; it says little about the
package.

The project's own checks on the same layout and parasitics: scan shift
through all 16 chains passes, the four-state check passes, idle power is
12.9% of full load, and the clock report fails on core_clk (insertion
6.79 ns, skew 1.14 ns, gates within 0.002 ns).
