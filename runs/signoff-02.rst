signoff-02: the whole sign-off on route-06
==========================================

The whole sign-off (``signoff run signoff/odusar.toml -j 8 --record``, 30
minutes) on route-06. 27 checks passed, among them slack (45 of 45 items:
setup +0.333 ns, hold +0.030 ns), electrical, clocks, DRC, LVS, IR drop,
power, gate-level simulation, equivalence, coverage and crossings. Two
failed:

.. code-block:: text

   ERROR rtl          0 of 1 items passed
         read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
   FAIL  mutants      1 of 2 items passed
         fail all: 70 % (at least 85), 21 of 30 caught (0 others proved equivalent)
         note: survivors were not tried for equivalence: the design has a loop or a
         cell that the prover cannot model
         note: survivors were not tried for differences that no output uses: the
         design has a cell that cannot be modelled, $mem_v2
   figures: synth_cells=67820 die_area_um2=5.2866e+06 power_mw=302.77
            setup_slack_ns=0.33293 hold_slack_ns=0.030239

Both have one cause. With a clock gate for each tx FIFO word, the storage
was an unpacked array written from 16 clocks, which a generic reader takes
for a memory with 16 write clocks and cannot map. The RTL check could not
build its reference, and the mutant check could not prove any survivor
equivalent or set it aside, so test-mode-only mutants of the reset bypass
counted as survivors. The storage is now a packed array, which every reader
takes as plain registers, with the same logic.

That renaming moved placement enough that global routing after the clock
tree overflowed again (937 gcell edges short at 52%, 740 with smaller
routing adjustments, 164 at 50% utilization). route-07 records the layout
that routes with the packed storage.
