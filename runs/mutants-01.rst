mutants-01: the mutant check on the bench with the gate and status word checks
===============================================================================

``signoff run signoff/odusar.toml --only bench,mutants -j 4`` on commit
8238e8a, the RTL of signoff-03 and a bench of twelve runs, 675 s for the
mutants. The same draw on the bench of signoff-03 caught 25 of 30 over all
modules, where 26 are needed.

.. code-block:: text

   PASS  bench        18 of 18 items passed, 60 s
   FAIL  mutants      2 of 3 items passed, 675 s
         fail pending/*: nothing fails under the pending row odusar:mutants: remove the row
         note: survivor 20 (all): rtl/depacketizer.sv:662: 'mine && (commit_action == ACT_LATE)'
               stuck at 0 as the condition of 'late <= k_late;', in the logic of
               u_depacketizer.g_path[5].fill_min

.. list-table::
   :header-rows: 1

   * - draw
     - signoff-03 bench
     - this bench
     - needed
   * - all modules
     - 25 of 30
     - 29 of 30
     - 26
   * - control logic
     - 16 of 20
     - 17 of 20
     - 14

Four of the five survivors are now caught. Path 2's receive clock request
stuck at 1 (mutant 17) and path 5's demapper tail count stuck above 0
(mutant 29) fail idle: with no path provisioned a core-register read waited
7 APB cycles, where every gate off gives 8. The whole-word select of the
status word stuck at 0 (mutant 6) fails status_reads, which read
``PATH_STATUS`` with transmit state 3 and the run bit clear. Path 3's receive
``Cm`` in force without its reset (mutant 34) fails backpressure, where
``PATH_STATUS`` still read 15,168 after a core reset that left the path out.
In the control draw, path 3's state taken from a late packet (mutant 92)
fails status_reads, since the late copy of packet 1 ended prefill early.

Path 5's ``Fmin`` record taking a late packet's fill (mutant 20) survives and
can change no port or register; the analysis is in the *Tukums-ODUSAR
verification*, section Results. The check ends FAIL only on the stale pending
row, which is to be removed now that the bars are met. Equivalence proofs and
the RAM pin rule set aside the same mutants as in signoff-03 (four proved,
three set aside), and the run checked nothing beyond the bench and the
mutants.
