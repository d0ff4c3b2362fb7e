power-01: idle and full-load power of route-07
==============================================

The idle power check now keeps its two gate-level runs (the bench's
``test=idle`` and ``test=workload`` on the final netlist) as make targets
behind a hash of the netlist, the RTL, the bench and the activity scripts.
A new SPEF or limit then costs a 7 s power run in place of about five
minutes of simulation. Its report names the corner, the Liberty, the SPEF
and the activity files, and puts idle and full load side by side.

We ran it on route-07 with the typical SPEF of signoff-03:

.. code-block:: text

   make idle_power PARASITICS=build/signoff/odusar/parasitics THREADS=4

The activity was not simulated again. The files came from the run made for
signoff-03, whose final netlist is byte for byte the one of this layout,
and no commit since has touched the RTL, the bench or the activity
scripts. Their hash was written and the files were marked as current.

.. code-block:: text

   Power of odusar at tt_025C_1v80 (sky130_fd_sc_hd__tt_025C_1v80.lib, SRAMs at their typical view)
   parasitics: SPEF build/signoff/odusar/parasitics/tt_025C_1v80.spef

                     idle (mW)  full load (mW)
   sequential           14.165         102.385
   combinational         2.769          38.107
   clock                12.439          87.094
   macro                 0.182          59.844
   standard cells       29.373         227.585
   rails: VDD and VSS supply every cell, so these are the figures of rail VDD

   idle over full load at tt_025C_1v80: 12.9% (limit 15%)
   IDLE POWER PASS

Idle is 12.9% of full load, within the 15% target, as in signoff-03. The
power tool splits power by cell group and not by rail. The block has one
supply pair, so the figures above are those of VDD, and no finer split
exists to report.

Checks on bad inputs
--------------------

.. list-table::
   :header-rows: 1

   * - bad input
     - what it printed
   * - ``PARASITICS`` pointing to a folder without the typical SPEF
     - ``idle_power: build/none/tt_025C_1v80.spef is missing``
   * - ``IDLE_POWER_LIMIT=0.10``
     - ``idle over full load at tt_025C_1v80: 12.9% (limit 10%)``,
       ``IDLE POWER FAIL``

Not checked
-----------

The figures are at tt only. The activity comes from a zero-delay
simulation, so glitch power is missing, mostly from the full-load
combinational logic, and the ratio reads slightly high. SRAM power is
left out of the ratio, as the target asks, and comes from the typical view.
