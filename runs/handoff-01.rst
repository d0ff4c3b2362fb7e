handoff-01: hand-off views of route-07
======================================

The first run of ``make handoff`` on route-07's final database, with
``THREADS=4``. The router wrote the abstract, the parasitics, the constraints
and the timing models in eleven sessions of its own (one for the LEF, one for
each corner's extraction, one for each mode's SDC and one for each timing
model) in under two minutes. The GDS and the two netlists are
copies of what the ``gds`` target and the final step wrote. All views stand
in ``build/odusar/handoff/``. The mode SDCs have since changed in a comment
only, and the SDCs written again from the current ones are the same, byte for
byte.

Views
-----

.. list-table::
   :header-rows: 1

   * - view
     - file
     - size
     - contents
   * - GDS
     - ``odusar.gds``
     - 187 MB
     - the merged layout, 552 cells under odusar
   * - abstract
     - ``odusar.lef``
     - 290 kB
     - 657 signal pins on met2 and met3, VDD (77 straps) and VSS (78 straps)
       on met5, li1 to met4 blocked over the whole die, nothing blocked on met5
   * - netlists
     - ``odusar.v``, ``odusar_power.v``
     - 16 MB, 39 MB
     - 91,221 instances without fill, taps and diodes; 272,526 with every cell
       and the supply connections
   * - parasitics
     - ``spef/odusar_{ss_100C_1v60,tt_025C_1v80,ff_n40C_1v95}.spef``
     - 220, 213, 204 MB
     - 92,139 nets each, by the kit's max, nom and min rules
   * - constraints
     - ``sdc/odusar_{func,shift}.sdc``
     - 684, 695 kB
     - propagated clocks, port delays with their reference registers, and
       every exception by name
   * - timing models
     - ``lib/odusar_{func,shift}_{corner}.lib``
     - 1.5 to 1.8 MB
     - 316 setup, 312 hold and 626 clock-to-output arcs each

The layout holds no decap cells, so the netlist without physical cells lacks
only fill, taps and diodes. The SRAMs have typical views only, so every
corner's model times them at typical, and figures through them are estimates.

Read-back
---------

``make handoff_check`` reads every view back in a fresh OpenROAD or OpenSTA
session (about ten minutes with ``-j3``, most of it the six flat timing runs).
Each timing model is read into a wrapper with the block's ports and compared
with flat timing of the routed netlist and that corner's SPEF, port by port:
for an input the setup slack plus the port's arrival and the hold slack less
it, for an output the arrival at the port, both sides. Ports whose worst path
ends at a ``set_max_delay`` (resets, and the scan ports in the functional
mode) are left out, as are clocks, test controls and the four constant
byte-count bits.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - abstract
     - PASS: 657 pins equal the netlist's ports, supplies on met5 only, met1 to
       met4 blocked
   * - netlist
     - PASS: both link with every instance and port resolved
   * - constraints, func and shift
     - PASS: no warning from ``read_sdc``, four propagated clocks, nothing sourced
   * - model func ss, tt, ff
     - PASS: 1,186 figures of 593 ports, largest difference 30, 14 and 8 ps
   * - model shift ss, tt, ff
     - PASS: 1,250 figures of 625 ports, largest difference 30, 14 and 8 ps

The tolerance is 0.05 ns. The largest difference is always fab_rx_valid's
hold figure (flat -4.716 ns, model -4.745 ns at ss).

.. code-block:: text

   model odusar_func_ss_100C_1v60.lib: 1186 figures compared, largest difference -0.030 ns at fab_rx_valid min, tolerance 0.050 ns
   timing model: PASS
   signal pins 657, netlist ports 657
   supply pin VDD: 77 shapes on met5
   supply pin VSS: 78 shapes on met5
   whole-block obstructions on li1 met1 met2 met3 met4 nwell pwell
   abstract: PASS

The first comparison failed on every port, by up to 6.8 ns. The model puts
the clock insertion delay into clock tree arcs, which a reader takes in only
with propagated clocks, and its clock-to-output arcs carry no OCV derate.
That first check script also took the port's arrival with the wrong sign in
the hold figure. With that corrected, and with ``set_propagated_clock`` and the
mode's derates in the model session, the figures agree to 30 ps:

.. list-table::
   :header-rows: 1

   * - model session (func, ss)
     - failing figures
     - largest difference
   * - ideal clocks, no derate, hold figure mistaken
     - 1,186 of 1,186
     - 6.795 ns (fab_rx_ready)
   * - propagated clocks, derates
     - 0 of 1,186
     - 0.030 ns (fab_rx_valid)

Broken copies
-------------

``make handoff_check_negative`` gives each check a broken copy of its view and
passes only if the check fails with its own message:

.. code-block:: text

   lef: failed as it must: FAIL port otn_rx_data[0] has no pin
   netlist: failed as it must: FAIL 1 instances of sky130_fd_sc_hd__buf_44, which no LEF holds
   lib: failed as it must: FAIL apb_penable max on apb_clk: model 19.152, flat 18.158 ns
   sdc_name: failed as it must: FAIL read_sdc: Error 130: odusar_func.sdc line 26, pin  not found.
   sdc_source: failed as it must: FAIL 1 lines use source

The broken model is the fast one put in the slow corner's place, and 1,176 of
its 1,186 figures miss.

Not checked
-----------

The GDS is not read back here, since sign-off's DRC and LVS read the same
file. The SPEFs are read by the model and flat sessions but not compared with
sign-off's own extraction. The reference registers of the port delays are
chosen with all three corners loaded, so they differ from those that a
session of one corner picks. Router timing on these parasitics reads a worst
setup slack of 0.429 ns at ss in the functional mode and a worst hold slack
of 0.016 ns at ff.
