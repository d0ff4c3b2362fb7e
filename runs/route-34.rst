route-34: three trunk stages, held cells before a second legalisation; stopped in sign-off
===========================================================================================

Commit 92de45e, built by ``make gds`` at 8 threads from place-17:

* the tree step of cts-06 H4;
* three trunk stages;
* the ECO step's second trim free to set either way a branch that the first
  trim edited (600f845).

The first global route was 20 gcell edges short before repair and 98 after.

Sign-off (``make signoff RECORD=1 THREADS=6``, run signoff-12) was stopped
after 15 groups had passed. These were lock, design, size, structure, grid,
placement, crossings, equiv, antenna, parasitics, electrical, corners, slack,
bench and macros. It was stopped because the clock report on sign-off's
parasitics had already shown the layout to be worse than route-32 (figures
below, ``make clock_run.*`` on sign-off's SPEF). Nothing was recorded.

.. list-table:: Clock on sign-off's parasitics
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - route-34
     - route-32
   * - core_clk insertion at ss
     - 4.384 ns
     - 4.112 ns
   * - core_clk skew at ss
     - 0.820 ns (3.563 to 4.384 ns)
     - 0.768 ns
   * - pin to root at ss
     - 1.186 ns
     - 1.250 ns
   * - word gate stage, latest branch
     - 0.440 ns
     - 0.437 ns
   * - clock pin slew at tt (150 ps)
     - 160.7 ps at 6 pins, ``u_line_tx.storage[1204]``
     - 194.3 ps

Causes:

* The latest sink sat behind word gate 11, and 0.446 ns of its time was a
  ``clkbuf_2`` that the second trim had added. The first trim had edited
  that branch. The ECO step's extraction then read it early, while sign-off
  read it as the latest. The trim is late-only again in c2950db.
* The tap ``clock_tap_4221`` of a word-gate branch stood at 137, 1,253 um,
  about 220 um south of its eight sinks (net 652 um). It had moved 25 um in
  the first legalisation, just under the threshold, so it was left free. The
  second legalisation then moved it 220 um (found by a probe that printed the
  tap's place after each legalisation).
  Since c2950db the held cells are legalised in up to four passes, until
  none moves over 25 um, and every planned cell is watched in each balance
  round.
* In the ECO step only the trim's new balance cells may move (c2950db). They
  are made at their tap's place, so a free tap could be legalised away
  instead. No trimmed tap was seen to move so; the change is a precaution
  from the tree step's case above.

route-35 is built from c2950db.
