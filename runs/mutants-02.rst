mutants-02: the mutant check with the nominal Cm changes
========================================================

``signoff run signoff/odusar.toml --only bench,mutants -j 4`` on commit
36a93f8, the RTL of signoff-03 and the same mutant draw as mutants-01, 680 s
for the mutants. The bench of mutants-01 left three survivors in the control
draw.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 72 s
   PASS  mutants      2 of 2 items passed, 680 s
         note: survivor 108 (control): rtl/packetizer.sv:402: u_packetizer.issue_header_q
               stuck at 1 as the condition of 'lane_fields_q <= macro_fields;'
         note: survivor 109 (control): rtl/line_rx.sv:170: u_line_rx.line_run stuck at 1
               in 'line_run & port_valid', in the logic of u_line_rx.write_enable
   all      29 of 30 caught (4 others proved equivalent, 3 set aside)
   control  18 of 20 caught (1 others proved equivalent)

.. list-table::
   :header-rows: 1

   * - draw
     - mutants-01
     - mutants-02
     - needed
   * - all modules
     - 29 of 30
     - 29 of 30
     - 26
   * - control logic
     - 17 of 20
     - 18 of 20
     - 14

Mutant 100, path 1's ``active_force`` stuck at 0 where the mapper returns
its sigma-delta parameters to nominal, spreads a slot that carries data by
``TX_CM_NOMINAL`` instead of the announced ``Cm``. It was missed because no
run let a slot carry data while the nominal differed from the ``Cm`` in
force. delay_variation now provisions path 1 at a nominal of 7,584 and sets
it back to 15,168 right after the boundary, so the slot's one multiframe at
7,584 runs under the new nominal. The mutant fails there at 195.9 us with
ODU-AIS in stuff bytes of slot 2. registers, which changes the nominal from
15,100 to 15,168 while paths 0 and 1 carry ODU-AIS, failed the same way with
the mutant applied by hand. The same step also checks that an empty slot's
read point follows a new nominal at once, which a copy with the parameters
held until the boundary failed by resynchronizing path 1.

Mutants 108 and 109 are left as survivors, since neither can change a port
or register. The reasoning is in the *Tukums-ODUSAR verification*, section
Results. In short, the packetizer's header fields are loaded one cycle later
from the same packet's unchanged record, and the rx FIFO words written while
the line half is stopped go to an entry that is always written again before
the core half can read it.

The twelve runs take 33.5 s of Verilator time together, against 30.0 s
before the two changes, within the 40 s that the check allows. Neither
analysis was checked by a proof, and the run checked nothing beyond the bench
and the mutants.
