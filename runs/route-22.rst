route-22: branch points at the latest tap, one trunk inverter
=============================================================

route-22 routes attempt H7 of cts-04: region branch points where the latest
tap is reached soonest, the word gates at their registers, the ungated
branch's lead on the root's net, a repeater in place of a buffer at taps
below gates, and one trunk inverter with the root. It was built from release
1.0's placement with the route and ECO steps of release 1.1, at 8 threads,
from a working state of the scripts that commit c0cfd7a later changed; no
commit holds that state, so the layout cannot be rebuilt from the
repository.

.. image:: route-22-clock.png
   :width: 480

Global routing began with 7,932 tracks over 115% and 467 gcell edges short
(route-21: 6,353 and 38), and detailed routing closed every marker after 43
passes. The ECO step met setup in three rounds (+0.107 ns). On the ECO's own
extraction (OpenROAD, the kit's rules, as sign-off extracts), the clock
report gave:

.. code-block:: text

   ss  core_clk 3.484 to 4.051 ns, skew 0.568   FAIL: insertion over 4 ns
   tt  core_clk 1.976 to 2.332 ns, skew 0.356   FAIL: clock pin slew 165.2 ps over 150 ps
                                                at u_clock_control.u_pack_gate.u_cell/CLK, 13 of 21680 pins
   ff  core_clk 1.357 to 1.605 ns, skew 0.249   PASS

The single trunk inverter drove 1,634 um of routed wire (0.418 pF) at 0.43 ns
of slew, and the root's input saw 0.62 ns, so the regional gates' clock
pins broke the slew limit at tt and the pin-to-root part was 1.139 ns,
0.03 ns slower than route-21's three inverters. The latest sink sat behind
word gate 3, after a ``clkbuf_2`` balance cell; the latest branch without one
arrived at 4.035 ns. The next attempt (route-23) took the trunk back to three
inverters. Not signed off.
