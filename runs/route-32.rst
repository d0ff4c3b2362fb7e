route-32: spare flops on their registers' taps; sign-off fails on clock slew at tt
==================================================================================

.. image:: route-32.png
   :width: 400


Commit c3c1ac7, built by ``make gds`` at 8 threads from route-30's placement
(place-17). It uses the tree step of cts-06 H2:

* the spare flops join their nearest register's tap;
* the word gates' leads stand beside their gates;
* one trunk inverter drives from the pin to the root;
* the planned cells that legalisation moved over 25 um are moved back and held.

It was signed off once with ``make signoff RECORD=1 THREADS=6`` (run
signoff-11). Its figures were not recorded in ``runs/signoff.csv``, because
the run failed.

Sign-off::

    FAIL  clocks       26 of 28 items passed, 1105 s
            fail slew/func/tt_025C_1v80: 187.93 ps (at most 150), u_line_tx.storage[1296]$_DFF_P_/CLK; 4 of 21883 pins over
    SIGNOFF FAIL odusar (not signed off): 28 passed; failed: clocks; not applicable: frozen, rebuilt, levels, faults, record

The other groups passed: setup +0.269 ns, hold +0.018 ns (ff), 341.1 mW, IR
drop 0.045%.

.. list-table:: route-32 against route-30 (sign-off's parasitics, own checks)
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - route-32
     - route-30
   * - idle power against full load at tt
     - **14.6%, passes** (39.2 of 267.9 mW; the clock 22.8 mW idle)
     - 17.7% (49.3 of 277.6 mW; the clock 32.8 mW)
   * - core_clk insertion at ss
     - 4.112 ns
     - 4.214 ns
   * - core_clk skew at ss
     - 0.768 ns (3.344 to 4.112 ns)
     - 0.667 ns
   * - pin to root at ss
     - 1.250 ns (one stage)
     - 1.214 ns (three stages)
   * - word gate stage at ss, latest branch
     - 0.437 ns
     - 0.660 ns
   * - clock pin slew at tt (limit 150 ps)
     - 194.3 ps, missed
     - 125.7 ps
   * - global route before and after repair, gcell edges short
     - 15 and 35
     - 19 and 36
   * - scan flush, xcheck, spare check
     - pass (worst reach 149.1 um)
     - pass

Causes, read from the layout:

* The idle clock fell by 10 mW. The ungated branch has 152 taps against
  326: 178 of the 206 core_clk spare flops joined a register's tap within
  250 um.
* The word gates' leads stand beside their gates, and the gate's stage fell
  from 0.660 to 0.437 ns.
* The trunk's single stage lost its double rule in the centre band
  (``dropped_rules.rpt``: ``clock_trunk_net_4``). The root's input slew was
  746 ps at ss. That made the pin-to-root time 1.250 ns, and the regional
  gates' clock pins reached 194.3 ps at tt.
* A tx FIFO flop, ``u_line_tx.storage[1296]``, stood 441 um south of its
  placed point. Two things had pushed it out of the full line strip: the held
  cells moved back after legalisation, and the legalisation after them. Its
  tap's net grew to 843 um, and four clock pins missed 150 ps at tt.
* The ECO step's first trim took a 0.65 ns balance cell from
  ``clock_tap_1025``. The tap's input net had been routed round the crowded
  channel, and it read 4.98 ns with derates on the route step's parasitics.
  Rerouted, its 16 sinks came at 3.344 ns, which set the skew.

Fixed in 600f845 (three trunk stages; the second trim sets a branch that the
first edited, either way) and 92de45e (the held cells before a second
legalisation from the start). Those are built as route-34.
