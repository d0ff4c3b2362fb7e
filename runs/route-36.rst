route-36: the default flow after the rework rebuilds route-30
=============================================================

Commit 070e64a puts the reworked tree step and ECO trim of cts-06 behind
``CLOCK_REWORK=1``. With it unset, every change is a setting or a guard that
is off. To show that the default flow still builds release 1.3's layout, a
fresh clone at 070e64a ran ``make gds`` at 8 threads. It started from the
synthesis, floorplan, scan swap, grid and placement checkpoints of route-30's
clean-clone build, whose inputs had not changed, so make reran the tree step,
the route step, the ECO step and the final step.

.. list-table:: Against route-30's clean-clone build
   :header-rows: 1
   :widths: 40 30 30

   * - file
     - route-36
     - route-30
   * - tree step DEF (sha256)
     - fd3bf2d2f59e...
     - fd3bf2d2f59e...
   * - route step DEF
     - 4b10cb91de6f...
     - 4b10cb91de6f...
   * - ECO step and final DEF
     - f1f9895d780f...
     - f1f9895d780f...
   * - final netlist
     - 60f783c3f0d8...
     - 60f783c3f0d8...
   * - GDS
     - 185,720,066 bytes
     - 185,720,066 bytes, 3,240 bytes apart

The two GDS files differ in 3,240 bytes. All of them lie in the library's and
the structures' date records near each record's start. The layouts were not
compared by XOR.

The logs repeat route-30's figures:

* the balance target was 4.032 ns, and the regional gates' clock arrived at
  1.154 to 1.155 ns;
* the global route was 19 gcell edges short before repair and 36 after;
* the trims read 3.725 to 4.944 ns against 4.394 ns (33 edited), then 3.725
  to 4.481 ns against 4.365 ns (32 edited).

route-30's sign-off (signoff-10, and the clean clone's ``--release`` run)
therefore stands for this commit's default layout. Sign-off was not run
again.
