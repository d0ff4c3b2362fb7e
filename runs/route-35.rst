route-35: held cells in passes; setup missed at ss
==================================================

.. image:: route-35.png
   :width: 400

.. image:: route-35-congestion.png
   :width: 400


Commit c2950db, built by ``make gds`` at 8 threads from place-17:

* the tree step of cts-06 L3: the planned cells moved far are held in up to
  four passes of legalisation (454, 268, 101 and 75 cells), and every
  planned cell is watched in each balance round;
* the trim late-only again;
* only the trim's new balance cells legalised in the ECO step.

The tree step's balance target was 4.019 ns. The route step's global route
was 18 gcell edges short before repair and 36 after. The ECO step's two
trims edited 12 and 11 branches, and its setup rounds ended at -0.722 ns with
no cell left to upsize.

Only sign-off's slack group was run (``signoff run --only slack``, its own
``--out``). The own clock report and idle power ran on that run's parasitics.
The whole sign-off was not run.

.. list-table:: route-35
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - setup at ss (sign-off's slack group)
     - **-0.721 ns**, ``u_gmp_demapper.g_path[4].acc_q[2]``
   * - hold (sign-off's slack group)
     - +0.009 ns
   * - core_clk insertion and skew at ss
     - 4.227 ns and 0.643 ns
   * - clock pin slew at tt (150 ps)
     - **174.9 ps**, ``u_gmp_mapper.tx_word_data[112]``
   * - idle power against full load at tt
     - 14.7% (39.3 of 268.0 mW), passes

Causes:

* **Setup.** The worst path runs from
  ``u_gmp_demapper.g_path[4].force_step_less_q[5]``. It carries 2.42 ns of
  hold buffers: ``hold23523`` (``dlygate4sd3_1``, 1.333 ns), ``hold23524``
  and ``hold23534`` (``clkdlybuf4s50_1``, 0.766 ns). Its launch tap has a
  balance cell and its capture tap none, so launch comes 0.52 ns after
  capture at ss. Without the hold buffers the path would have about 1.7 ns
  to spare. The ECO step upsizes weak buffers only, and found none to
  upsize.
* **Slew.** The clock pins over 150 ps at tt are ``gmp_mapper`` registers in
  the line strip. ``u_gmp_mapper.tx_word_data[112]`` stands within 12 um of
  its placed point. Its tap ``clock_tap_3317`` (a ``clkbuf_16``, held FIRM
  by the tree step) stands at 111, 1,422 um, about 130 um north of it, with
  15 loads over 209 um and 616 um of wire. The tap's planned point was not
  printed, so it is not known how far the hold moved it. In the probe of the
  same tree step (L3), 40 flops moved more than 150 um, most of them tx FIFO
  flops pushed out of the strip north of bank 0's lane 2, where the word
  gates' branches and the held cells crowd it.

The rework is kept behind ``CLOCK_REWORK=1`` (070e64a), and the default
again builds route-30 (route-36).
