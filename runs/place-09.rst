place-09: SRAM input slew held in the run-time view
===================================================

place-07 met timing but placed at 67.6% against the 68% ceiling, and most of
the growth came from repair. Its netlist held 10,338 buffers. The cause was
the constraint that stood in for the SRAMs' unusable 0.04 ns pin limit: a
0.5 ns maximum transition on every core_clk data path, which the repair step
met by buffering nets all over the block, not only the few dozen nets into
the SRAM address and mask pins.

The fix moves that limit to where it belongs. The run-time copy of each SRAM
Liberty view now gives every SRAM input 0.5 ns, and the SDC keeps only the
standard cells' own 1.5 ns on core_clk data paths, which is the limit that
sign-off applies to the SRAM pins listed under ``[[timing.macro_pin]]``. The
floorplan is place-07's, unchanged.

.. image:: place-09.png
   :width: 480

.. code-block:: text

   met1   306035   196313   64.15%   9 / 0 / 16710
   The design will route. A first detailed routing leaves 3932 violations among 79948 nets
   utilization: 59.7% of 1.823 mm2 left by macros and halos (target 55%, placed limit 68%)
   floorplan check: passed

.. list-table::
   :header-rows: 1

   * - figure
     - place-07
     - place-09
   * - buffers in the placed netlist
     - 10,338
     - 3,944
   * - placed utilization
     - 67.6%
     - 59.7%
   * - core_clk WNS / TNS (ns)
     - +0.880 / 0
     - +1.463 / 0
   * - otn_rx_clk WNS (ns)
     - above +5
     - +4.907
   * - hold (ns)
     - +0.383
     - +0.391
   * - gcell edges short of free tracks
     - 0
     - 0

The worst core_clk path now runs from ``u_depacketizer.n_fill_min`` to
``u_depacketizer.k_move_words``. SRAM paths rest on the macros' typical view
only, so their figures are estimates.
