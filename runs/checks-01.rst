checks-01: the own checks on route-02
=====================================

The four checks of ``checks/`` ran on the final layout that CI built at
commit 71715b2 (the route-02 flow), with the slow and typical SPEF that
sign-off's slack check extracted from it. The bench files came from the same
commit. Two checks pass and two miss a target.

.. list-table::
   :header-rows: 1

   * - target
     - result
     - figures
     - wall time
   * - ``make scan_flush``
     - pass
     - 16 chains, 21,531 scan flops, every chain at its planned length
     - 17 s
   * - ``make xcheck``
     - pass
     - RTL and final netlist, 747 core cycles after reset, no unknown control
       output
     - 1.4 s
   * - ``make clock_report``
     - fail
     - core_clk insertion 6.35 ns, skew 0.85 ns; gates within 3 ps
     - 5 s
   * - ``make idle_power``
     - fail
     - 41.2 mW idle, 235.4 mW full load, 17.5%
     - 271 s

Scan shift
----------

The netlist trace finds every scan flop on exactly one chain, in the chain of
its own clock, with no lockup latch and no inverter on the scan path. The
lengths agree with the plan of the stitching (each domain's flops cut into
equal strips) and with the counts that the placement step printed:

.. code-block:: text

   chain clock        flops planned latches inverted
       0 core_clk      1530    1530       0 0
      12 core_clk      1531    1531       0 0
      13 otn_rx_clk    1208    1208       0 0
      14 otn_tx_clk     308     308       0 0
      15 apb_clk        124     124       0 0
   scan flops 21531, on chains 21531

The simulator then shifts all 16 chains at once at 40 ns on all four clocks,
with ``test_mode`` and ``scan_en`` high. On every chain the marker leaves
``scan_out`` after exactly the traced number of shifts and the 64 bits of
0011 behind it match. The simulator served here, so Verilator was not needed.

Outputs after reset
-------------------

Control outputs (valid, ready, start, end, byte count, frame pulses,
``apb_pready`` and ``apb_pslverr``) are sampled on each edge of their own
clock from the release of their domain's reset for 8 us, with idle inputs
and six APB reads. Neither the RTL nor the netlist shows an unknown bit. The
data outputs are not judged.

Clock tree
----------

The trunk itself is good. The 13 regional gates see their clock within
3 ps of each other at 1.14 ns, against 0.25 ns allowed. The branches below
them are long and uneven:

.. code-block:: text

   clock        sinks      min      max     mean     skew max limit skew limit
   core_clk     19915    5.501    6.352    5.877    0.851       4.0     0.60
   otn_rx_clk    1208    2.233    2.356    2.315    0.123       3.5     0.60
   otn_tx_clk     308    1.627    1.688    1.648    0.061       3.5     0.60
   apb_clk        124    0.858    0.865    0.862    0.007         -     0.60

Every branch adds 4.4 to 5.2 ns below its gate, and the earliest branch (the
demapper, 5.50 ns at most 5.60) and the latest (path 0, up to 6.35 ns) set the
skew. The figures are the tree's own delays, without the OCV derate, and
sign-off's figures for route-01 (6.31 ns and 1.03 ns) come from its own
method on another layout. With OpenROAD's own extraction in place of the
SPEF, the same database reads 6.12 ns and 0.71 ns. That extraction was run
without the via resistances that sign-off's extraction sets, which is the
likely cause; it was not pursued.

Idle power
----------

Both runs are gate-level simulations of the final netlist, and power comes
from OpenROAD at tt with the typical SPEF over the last multiframe of each
run (97.5 us, 8 frames): 110.5 to 208.0 us of the idle run and 405.6 to
503.1 us of the workload. The simulator writes activity per net, which
OpenSTA does not match to cell pins, so ``checks/saif_pins.py`` moves each
net's record to its driving pin. 91,645 pins are annotated, the gated clock
nets among them.

.. code-block:: text

                  idle (mW)  full load (mW)
   sequential        24.140         112.611
   combinational      2.317          36.252
   clock             14.726          86.511
   standard cells    41.184         235.374
   idle over full load: 17.5% (limit 15%)

In the idle window every path gate and the demapper's gate are off for the
whole window, and the status gate's output toggles 490 times. What remains is
the ungated logic: 3,356 core sinks on ``clk_free`` and the 1,640 registers of
the line and APB clocks. A split by clock, read by hand from the same
activity and not part of the check, gives core registers 16.9 mW, core clock
cells 11.3 mW, otn_rx_clk 8.0 mW, otn_tx_clk 2.3 mW and apb_clk 0.5 mW. The largest single part is the tx word FIFO storage
(``u_line_tx.storage``, 2,080 enable flops of 16 words), which is clocked on
every core edge although only one word is written at a time. Gating each FIFO
word by its write would save about 10 mW in both runs and bring the ratio to
about 14%. That is an estimate from the per-flop power of this run, not a
measured result.

Checks on bad inputs
--------------------

Each check was seen to fail once on an input that was broken on purpose:

.. list-table::
   :header-rows: 1

   * - target
     - bad input
     - what it printed
   * - ``make scan_flush``
     - netlist copy with the first flop of chain 3 fed from ``scan_in[4]``
     - ``chain 4: 2 next stages after scan_in[4]``, ``chain 3: 0 flops,
       planned 1530``, ``3060 scan flops on no chain``
   * - ``make scan_flush``
     - netlist copy with ``SCE`` of chain 5's last flop tied low (the trace
       passes)
     - ``chain 5, bit 1 out: x where 1 was due``, ``SCAN FLUSH FAIL: 1 of 16
       chains``
   * - ``make xcheck``
     - ``apb_regs.sv`` copy without the reset of ``apb_pslverr``
     - ``apb_pslverr is 0000x at 537.9 ns``, ``XCHECK FAIL: 52 unknown control
       outputs``
   * - ``make clock_report``
     - database copy with three ``clkdlybuf4s50_1`` before the mapper's gate
     - ``regional gate arrivals spread 2.414 ns over 0.25 ns``
   * - ``make idle_power``
     - ``PARASITICS`` pointing to a folder without the typical SPEF
     - ``idle_power: .../tt_025C_1v80.spef is missing``

The limit itself fails on the real layout.

Not checked
-----------

The four-state run holds its resets together for 500 ns and releases them one
after the other. It does not cover a single reset in mid-traffic, which the
bench does. The power figures come from a zero-delay simulation, so glitch
power is missing from both runs, most of it in the full-load combinational
logic, and the ratio reads slightly high. The SRAMs have a typical view only,
so their power is left out of the ratio, as the target asks. The clock report
and the power run read one corner each (ss and tt). The shift mode's own clock
tree, with ``test_mode`` high, was not reported.
