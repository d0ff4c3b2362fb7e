route-37: only the spare flops on their registers' taps; the clock got worse
============================================================================

.. image:: route-37.png
   :width: 400

.. image:: route-37-congestion.png
   :width: 400

Commit 61c03a6, on the branch ``spare-taps``, built by ``make gds`` at 8 threads
from place-17. It keeps route-30's tree step and adds one change: a core_clk
spare flop within 250 um of an ungated register joins that register's tap,
and the rest form taps of at most 12 within 450 um (cts-06 M). The tree step
repeated M: the ungated branch had 154 taps, with 178 of the 206 core_clk
spare flops joined; the balance target was 4.045 ns; and the gates' clock
arrived at 1.165 ns. The route step's global route was 11 gcell edges short
before repair and 27 after, against route-30's 19 and 36.

Only sign-off's slack group was run (its own ``--out``). The own clock
report and idle power ran on that run's parasitics.

.. list-table:: route-37 against route-30
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - route-37
     - route-30
   * - setup, hold (sign-off's slack group)
     - +0.230 ns, +0.036 ns
     - +0.317 ns, +0.015 ns
   * - core_clk insertion, skew at ss
     - **4.610 ns, 1.070 ns**
     - 4.214 ns, 0.667 ns
   * - core_clk skew at tt (0.6 ns)
     - **0.707 ns**
     - 0.363 ns
   * - clock pin slew at tt (150 ps)
     - 138.4 ps
     - 125.7 ps
   * - idle power against full load at tt
     - **14.7%**, passes (39.6 of 268.8 mW; the clock 23.1 mW idle)
     - 17.7%

Cause: on the ECO step's extraction, the packetizer gate's taps in the
south-east corner came 0.45 ns later than on route-30. The trims' target
rose to 4.838 ns with derates, against 4.394 ns, and no branch was trimmed
below it. Their path's net from ``clock_arm_2893`` (1,407, 1,015 um) to
``clock_arm_2892`` (1,970, 843 um) reached its load with a 0.859 ns slew and
0.31 ns of wire delay, where route-30's had 0.247 ns of slew. That net
crosses the channel between bank 1 and the assembly buffer at the centre
band, the global route's most crowded place. Its wiring was not inspected
further.

The change is not merged. The default flow keeps route-30's tree step
(route-36), and the spare joins stay part of ``CLOCK_REWORK=1``.

Later: the spare joins became the default at 6960b50, together with the ECO
step's detour stage, which routes such a net again from a direct global
route (route-39).
