eco-a: rehearsal (a), RX_JC_ERRORS on all eight paths
======================================================

Rehearsal (a) is ``eco/a.patch``: each path's ``RX_JC_ERRORS`` counts only
frames whose ``Cm`` failed its CRC-8 or range check, so the ``jc_error_q``
register of each of the eight paths in ``gmp_demapper`` loses its
``derive_cn_good_q`` term. It is not released. It ran on a copy of the
release 1.3 base (route-30, release-1.3 at 9465748, 128 islands), and before
that base was routed on two scratch bases, neither committed: scratch-13,
release 1.2's tree-step database with 80 islands of the 1.3 mix put into
placement gaps and then routed by the flow, and the preliminary 1.3 base
(117 islands, release-1.3 at 63188f1).

The patched bench passes all twelve runs on the patched RTL
(``make eco_bench_a``), and fails ``line_errors`` on the base RTL
(``make eco_bench_base_a``: ``BENCH FAIL: 2 failures``, the
``RX_JC_ERRORS`` of paths 3 and 7).

Logic
-----

Synthesis of the patched RTL gave 68,285 cells. The cone search found the
eight ``jc_error_q`` registers changed and nothing else, and took
``b_fits_gap[0]``, which the new synthesis kept and the base's had dropped,
as the constant it is:

.. code-block:: text

   register u_depacketizer.b_fits_gap[0]$_DFFE_PP0P_ holds 1'b0, so it is taken as that constant
   changed: 8 endpoints, 0 new registers
   cones: 8 gates of the new netlist, 17 inputs from the base, 8 outputs

Before the search inside cells the cones had 12 gates and 21 inputs, four of
them provisioning bits from the APB region (``prov_rx[p]``) whose nearest
pins lay 830 um from the spares; the base's own OR of ``prov_rx[p]`` and
``running_q[p]`` beside each register replaced them. The spare synthesis
gave 17 cells: 8 ``nand2_2``, 8 ``nor2_2`` and one ``inv_2`` shared by all
paths (``!derive_cm_good_q``). The stage's own check passed on every base
(``ECO CHECK PASS: no register, port or macro pin differs``); on an
unpatched base it fails, naming the eight registers.

On the release base the 17 cells went to islands 037, 062 to 066 (an island
holds two ``nand2`` and two ``nor2``, so eight paths need at least four),
and 16 cells were swept with their inputs on low ties. 61 nets changed (16
left empty), holding 14.1 mm of the base's wire, which the route step routes
again whole (``net5831``, 1,323 um). The longest new connection is 928 um
(``spare_065_nand2_0/A`` to ``net14365``). On estimated wires hold at ff is
0.675 ns or more, so no delay cell was used, but setup at ss of
``jc_error_q[4]`` is -0.981 ns: the mapping reports setup and does not mend
it.

Route: not closed
-----------------

The route step (``flow/eco_route.tcl``, every other net held) did not close
on any base, and stopped before writing the layout:

.. list-table::
   :header-rows: 1

   * - base and mapping
     - changed nets
     - route step
   * - release 1.3, first mapping
     - 60
     - DRT-0073: no access to ``spare_064_nand2_0/Y``
   * - release 1.3, ``ECO_AVOID_SPARES`` with that spare
     - 61
     - DRT-0073: ``spare_066_nand2_0/Y``
   * - release 1.3, with both
     - 61
     - DRT-0073: ``spare_066_nor2_1/Y``
   * - release 1.3, 485 spares kept out by ``eco_shut_in.py`` (``ECO_SHUT_IN_FILTER=1``)
     - 65
     - 997 router markers; gates up to 1,011 um apart
   * - release 1.3, the three spares kept out (committed)
     - 61
     - 1,052 router markers
   * - preliminary 1.3
     - 49
     - 2,849 router markers (the base alone: 0)
   * - scratch-13, first mapping
     - 55
     - 120 router markers
   * - scratch-13, dead cells left wired (``ECO_SWEEP=0``)
     - 47
     - 244 router markers
   * - scratch-13, nets with less wire preferred
     - 56
     - 583 router markers

Two causes show. First, an unused spare's output pin can lie under another
net's met1 in the base, and the router then finds no access to it: three
such pins on the release base, each found only by a failed route.
``eco_shut_in.py`` flags spares with a pin mostly under other nets' met1, but
at the cover that catches the three it also flags cells that routed (in
rehearsal b), so it is off by default. Second, every base net that gains or
loses a pin is routed again whole, and here those nets cross the
``gmp_demapper`` control registers' gcells, the tightest of each layout: 138%
of what detailed routing can fill on scratch-13, 149% on the preliminary
base, 112 to 120% on the release base. The detailed routes left 103 to 2,030
shorts, on every layer from met1 to met4.

Sign-off
--------

On scratch-13's layout from a copy of the route step that reports markers
instead of stopping, ``signoff run signoff/odusar-eco.toml -D variant=a
-D base=build/scratch13/final --only frozen,equiv,structure``:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 38 s
   PASS  equiv        6 of 6 items passed, 97 s   (21631 of 21631 registers' next states)
   PASS  frozen       6 of 6 items passed, 149 s  (cells added, removed, resized, moved: 0; nets rerouted 56)
   masks changed: li1 mcon met1 via met2 via2 met3 via3 met4; via4 and met5 none; base cells none

The 56 nets came out at 39.2 mm against 13.2 mm in the base, the longest a
new net of 4.1 mm (``eco_a_03``). Slack, DRC and the clock report were not
run on any layout of (a): the route's shorts stop extraction (RCX-0577) and
would fail DRC. So rehearsal (a) has no setup, hold or clock figure on
routed wires. The same reporting copy on the release base left 1,052 markers
(731 shorts) and 4 antenna faults; that layout had no sign-off run, because
a whole sign-off of the release base held the machine. The eco-a row of
``runs.csv`` gives only those 1,052 markers.

Release 1.3.1 base
------------------

On 26 December ``make eco_bench_a eco_a`` ran again with route-39's final
layout as the base (commit 6960b50's build, 8 threads). The patched bench
passed its twelve runs. The mapping took 17 spares, with 58 changed nets
(12 left empty) and a longest new connection of 863 um
(``spare_066_nand2_0/B`` on ``_005585_``); the stage's own check passed.
The route step did not close:

.. list-table::
   :header-rows: 1

   * - ``ECO_AVOID_SPARES``
     - changed nets
     - route step
   * - none
     - 58
     - DRT-0073: no access to ``spare_064_nand2_0/Y`` (and one ``nor2`` output)
   * - route-30's three (``spare_064_nand2_0``, ``spare_066_nand2_0``,
       ``spare_066_nor2_1``)
     - 59
     - DRT-0073: ``spare_064_nor2_1/Y``
   * - those and ``spare_064_nor2_1``
     - 59
     - 1,727, 1,330 and 1,256 router markers in the scratch route's three
       passes, 6 antenna faults; stopped before writing the layout

So rehearsal (a) has no routed timing or sign-off on release 1.3.1 either.

What it shows
-------------

The logic half maps a change that reaches all eight paths onto 17 spares
with no cell moved, and equivalence holds. It does not yet know congestion
or blocked pins, and mends no setup. The route of whole nets through the most
crowded gcells fails on every base so far; a route that adds a branch to a
held net, rather than routing it again whole, would touch far less wire, and
spare outputs need a keep-out in the base's route.
