Tukums-ODUSAR metal-only ECO
============================

From release 1.3 the routed layout holds spare islands (128 in releases 1.3
and 1.3.1, 129 in release 1.4), and a late functional change is made on that
database in the metal layers only. The rehearsals below were made on release
1.3.1 and run at its commit (f2bcb28). The
base's RTL and scripts stay as they are, so ``make`` still rebuilds the base
byte for byte; the change is a patch in ``eco/`` that make applies to a copy
of the sources, and a scripted stage on the base's final database.

Island ``k`` holds cells named ``spare_<k>_<role>``: two scan flops
(``sdfrtp_1``), two each of ``nand2_2``, ``nor2_2`` and ``inv_2``, one each
of ``mux2_2``, ``a21oi_2``, ``o21ai_2``, ``xor2_1``, ``buf_4`` and
``dlygate4sd3_1``, and a ``conb_1`` tie whose outputs are the nets
``spare_<k>_low`` and ``spare_<k>_high``. Every functional input is on the low
tie, a flop's reset on the high tie, and a flop's clock, scan enable and scan
chain are wired as for any other register of its clock.

How a change is made
--------------------

A change ``X`` is the patch ``eco/X.patch`` (for ``patch -p1``) on ``rtl/``,
``tb/``, ``model/`` and ``doc/interface.rst``. ``make eco_X`` runs these
steps, each under ``build/eco/X/``:

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - step
     - writes
     - what it does
   * - copy
     - ``src/``
     - copies the sources, applies the patch, and writes ``src/design.json``
       with the copy's paths for sign-off
   * - synthesis
     - ``synth/odusar.v``
     - synthesizes the whole patched RTL with the base's script and settings;
       sign-off's equivalence check compares the final netlist with it
   * - cones
     - ``cones/cone.v``, ``cones/cone.map``
     - ``flow/eco_cones.py diff``: finds what changed and cuts it out of the new netlist (below)
   * - spare synthesis
     - ``cones/cone_mapped.v``, ``cones/cells.txt``
     - synthesizes the cones with every cell barred but the island kinds
       (``nand2_2``, ``nor2_2``, ``inv_2``, ``mux2_2``, ``a21oi_2``,
       ``o21ai_2``, ``xor2_1``, ``buf_4`` and the tie)
   * - mapping
     - ``patched.odb``, ``patched.def``, ``changed_nets.txt``, ``spares.txt``
     - ``flow/eco_spares.tcl``: puts each new gate and register on a spare,
       rewires, sweeps, repairs hold, and removes the wires of every net
       whose pins changed
   * - route
     - ``final/odusar.odb``, ``.def``, ``.v``, ``masks.txt``
     - ``flow/eco_route.tcl``: routes the changed nets on met1 to met4 with
       every other net held, and records the masks that changed
   * - GDS
     - ``final/odusar.gds``
     - the same merge as the base's

``make eco_signoff_X`` runs sign-off on the result with
``signoff/odusar-eco.toml`` (``-D variant=X``), and ``make
eco_clock_report_X`` the clock report on its parasitics. ``make signoff``
applies no ECO until a release names one.

Finding the change
------------------

No tool computes a functional patch, so ``eco_cones.py`` does it by
simulation. It reads the base's final netlist and the new one with the
Liberty functions of their cells, and gives every register output, input
port and SRAM output the same 4,096 random values in both (``scan_en`` and
``test_mode`` held at 0). Registers are matched by instance name, which
synthesis keeps. A register whose next state, an SRAM or clock-gate input, or
an output port whose value differs, is a changed endpoint. A register that
only the new netlist has is a new register, unless it never leaves its reset
value (synthesis may have left such a constant out of the base).

Random values can miss a difference behind a rare condition. A new status
bit behind a one-hot read select changes the next state of its read register
in about one pattern in a billion. So every net behind a new register counts
as changed, whatever its values.

From each changed endpoint the script walks back through the new netlist and
stops at every net whose values equal those of a base net, or their
complement (with at least 16 ones and 16 zeros among the 4,096, so that a
rare decode is not taken for another). Those nets are the cone's inputs.
Inside each cell of the cone it also looks for a part of the cell's function
that a base net computes: the new netlist folds ``prov_rx[p] | running_q[p]``
into an ``o21ai``, while the base has that OR as a net beside the register,
and taking it saves a wire to the provisioning register in the APB region.
Every base net with the same values is a candidate, and the mapping takes the
one nearest the spare that reads it. The gates between are the cone, written
as assignments from the cells' Liberty functions.

For example, rehearsal (a) gives 8 gates of the new netlist, 17 inputs and
8 outputs, one for each ``jc_error_q``, and 17 spare cells after the spare
synthesis (12 gates and 21 inputs before the search inside cells).

Mapping onto spares
-------------------

A spare is free when its output drives nothing, or for a spare flop when its
``D`` is still on its island's low tie. Each new register goes to the free
spare flop nearest the endpoints that it feeds, among those whose clock pin
reaches the register's clock port through buffers and inverters only. A
core_clk spare flop hangs on the ungated branch, so the RTL of a new register
must use the ungated clock (``clk_free``); a register behind a regional gate
is refused, since it would need the region's enable on the island's
``mux2``, which the script does not build yet. The spare flop keeps its
instance name and its output net keeps the scan chain's name, so that
placement, the base layers and the names of the held nets stay as they were;
``registers.txt`` records which spare holds which register (on the
preliminary 1.3 base, ``u_status.frame_error_seen`` on ``spare_112_flop_1``).
Sign-off's equivalence check matches the register by its function, and the
script's own check by that record. Its ``RESET_B`` moves from the high tie to
the nearest copy of its reset net. ``ECO_RENAME_REGISTERS=1`` gives the spare
the RTL instance name instead; the route step's mask record then counts a
removed and an added cell, and every net on the flop as changed.

Each new gate aims at the mean of the endpoints that it reaches, its input
nets and the spares already taken by the gates it shares a net with, and the
closest pair of gate and free spare of its kind is taken first. Its inputs
leave the low tie for the cone's nets, and the changed endpoints leave their
old nets for the cone's outputs. A cell left without loads is disconnected
where it stands with its inputs on the nearest low tie (an island's or one of
synthesis), because the router and sign-off take an input on no net for a
fault, and its input nets are checked in turn. A net left empty stays in the
database without pins and is listed with the changed nets. No cell is moved,
added, removed or renamed.

The step ends with a check: the patched database's netlist is simulated
against the new synthesized netlist as above, and any register, port or SRAM
pin that differs fails it (``ECO CHECK PASS`` in ``patched_check.txt``). On
the unpatched base the same check fails, naming the changed registers.

Hold and wires
--------------

Hold of every new endpoint is checked at ff on the placement estimate of
every wire, and an endpoint under 0.05 ns takes the nearest free
``dlygate4sd3_1`` (about 0.38 ns at ff) in front of it, up to three rounds.
Setup at ss of the same endpoints is printed. Every net whose pins changed
(the spares' ties among them) loses its wires and is listed in
``changed_nets.txt``; the route step routes each of them whole, on met1 to
met4, and leaves via4, met5, placement and fill as they were.

Rehearsals
----------

Both rehearsals ran on a copy of the release 1.3 base, again on a copy of
the release 1.3.1 base, and, before release 1.3 was routed, on two scratch
bases (run records eco-a and eco-b). Rehearsal (b), a
new status register, mapped onto 8 spares of one island pair and routed
clean on both release bases. On release 1.3 it passed sign-off's frozen,
equivalence, structure, timing and DRC groups; on release 1.3.1 it missed
setup at ss by 0.084 ns, because a ``buf_2``'s net that gained the spare's
input was routed again whole, from 448 to 1,046 um.
Rehearsal (a), a change on all eight paths, mapped onto 17 spares and proved
equivalent, but its changed nets, each routed again whole, did not route
clean through the ``gmp_demapper`` registers' crowded gcells (1,052 router
markers on release 1.3, 1,256 on release 1.3.1), and three spare outputs on
release 1.3 and four on release 1.3.1 lay under other nets' met1 with no
access left (``ECO_AVOID_SPARES`` keeps such spares out once the route step names them;
``flow/eco_shut_in.py`` looks for them ahead, too broadly so far).

Limits
------

* The simulation finds changes, it does not prove them: sign-off's
  equivalence check does. A change that only a rare condition shows and that
  adds no register (a new field from existing registers in a reserved read
  bit, for example) is missed, and equivalence then fails.
* Changed reset or set connections of existing registers, new registers with
  a preset, new SRAMs or clock gates, and new registers behind a regional
  gate are refused with a message.
* The spare synthesis maps for area, not for the wire lengths between
  islands, and the mapping knows nothing of congestion. It reports the setup
  of the new endpoints and mends only hold; rehearsal (a) on the release base
  showed -0.98 ns at one endpoint on estimated wires.
* Every base net that gains or loses a pin is routed again whole, sweeps
  included, so a change in a crowded region moves far more wire than it
  adds.
