Spare insertion trial (spare-1, spare-2)
========================================

The trial decided how release 2.1's spares enter the tile: placed by the flow at the floorplan, or
instanced through an RTL wrapper. The flow's route was tried first, on a tile with the 384 spares of
``flow/sorter_tile/spares.tsv`` inserted by ``flow/common/spares.tcl``, laid out to its final database and
carried through sign-off's logic checks and the project's scan checks:

.. code-block:: text

   make sorter_tile.final sorter_tile.views PNR_THREADS=4
   signoff run signoff/sorter_tile.toml --only rtl,equiv,structure --out build/so_logic
   python3 scripts/scan_sim.py build/sorter_tile/final/sorter_tile.v --top sorter_tile --rail on|off ...
   make checks.floorplan

Spare flops are registers that neither the synthesized netlist nor the RTL holds, so the question was
whether ``equiv`` and ``rtl`` can pass over them, or whether an ``[[inserted]]`` or ``[[allow]]`` entry
covers them.

Chains in placement order (spare-1, 9e0a74b)
--------------------------------------------

The spare flops were stitched where the serpentine order put them, so most of them fed the scan input of
a functional flop. ``structure`` and ``rtl`` passed. ``equiv`` failed on the spare flops:

.. code-block:: text

   PASS  structure    7 of 7 items passed, 35 s
   ERROR equiv        4 of 5 items passed, 51 s
           error registers: 45 of 5657 registers' next states are undecided: spare_a000_dff0, spare_a000_dff1,
           spare_a001_dff0, spare_a001_dff1, spare_a002_dff0 and 40 more
   PASS  rtl          6 of 6 items passed, 234 s

The three spare flops that were not undecided (``spare_a017_dff0``, ``spare_a017_dff1`` and
``u_disp/spare_r003_dff1``) were the last flops of their chains, which feed only a scan output, and the
scan outputs are not compared.

Two ``[[inserted]]`` entries were tried in scratch configurations, each with the committed scan entry:

* ``hold = { "*spare_*_icg0/ENA" = 0 }``: the same 45 registers undecided.
* ``hold = { "*spare_*_dff*/QN" = 0 }``: refused, ``matches no input port, INSTANCE/PIN or CELL/PIN of the
  final netlist``.

An entry can hold pins, but cannot give ``equiv`` a register that the synthesized netlist lacks.

The same run showed why the SDC needs the spare gates. With their enables tied low, the timer found the
spare flops unclocked outside shift, and the functional flops after them on a chain had untimed scan
inputs. The placement stage stopped on ``check_setup``:

.. code-block:: text

   Warning: There are 48 unclocked register/latch pins.
     spare_a000_dff0/CLK
   Warning: There are 93 unconstrained endpoints.
     g_candidate[0].held_object_s2[28]$_DFF_P_/SI

Case analysis 1 on the spare gates' enables, with its reason in the SDC, clocks them in every mode.

Spare flops last in their chains (spare-2, 4564883)
---------------------------------------------------

Each chain now ends in its own spare flops, in the chain's order, so they feed only each other and the
chain's scan output. The chain lengths are unchanged.

.. code-block:: text

   PASS  structure    7 of 7 items passed, 31 s
   PASS  equiv        5 of 5 items passed, 43 s
           note: compared only with scan_en = 0
           note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 9 more
   PASS  rtl          6 of 6 items passed, 278 s
           note: not a full proof: 192 of 17188 compare points rest on 20000 random cycles

   PASS: 14 chains, rail on
   PASS: 14 chains, rail off
   ok   utilization            52.0% at the floorplan (20126 cells, 3472.5 um2 with scan, 384 spares, 50.0 um2,
                               core 6773.0 um2), limit 52 +- 2 points, 55.1% as placed
   ok   chains always on       12 chains, lengths 394 to 395, spread 0.3% (limit 10%)
   ok   chains displaced       2 chains, lengths 460 to 461, spread 0.2% (limit 10%)
   ok   chain structure        0 faults

The committed ``[[inserted]]`` entry for scan covers the spares, since their flops reach only the scan
outputs that it names. Its reason now says so. No ``[[allow]]`` entry was needed: the spares' open outputs
have no nets, and ``structure`` passed.

.. list-table::
   :header-rows: 1

   * - check
     - spare-1
     - spare-2
   * - ``structure``
     - pass, 7 of 7
     - pass, 7 of 7
   * - ``equiv``
     - fail, 45 spare flops undecided
     - pass, 5 of 5
   * - ``rtl``
     - pass, 6 of 6
     - pass, 6 of 6
   * - scan shift, rail on and off
     - not run
     - pass, 14 chains
   * - floorplan check
     - pass, 19 items
     - pass, 19 items

Choice
------

The spares enter through the flow. With their flops last in each chain they pass ``rtl``, ``equiv`` and
``structure`` with no entry beyond the scan entry that the tile already had, and the scan checks pass. The
flow sizes the grid from the core and the region, which follow the cell area, and places every cluster in
the same step that makes it, so the count per domain follows the floorplan. An RTL wrapper would fix the
cluster count in the RTL before the floorplan is known, would put region spares into ``disp_ranker`` and
the top's into ``muon_sorter``, and would need synthesis to keep flops with a constant input. The wrapper
route was not built, because the flow's route passed.

Layouts
-------

Both runs took the tile and the top to their final databases with ``PNR_THREADS=4``. The spare-2 top has
the spine buffer groups of the spine buffer trial (BUFx12f every 100 um, 1ba7479), where spare-1 had BUFx4
every 36 um. Setup is at SS and hold at FF, as the stages report them.

.. list-table::
   :header-rows: 1

   * - run
     - placed setup (ps)
     - final setup (ps)
     - final hold (ps)
     - DRC
     - spares
   * - release 2.0 tile (tile-18)
     - -59.7
     - +16.0
     - +7.8
     - 0
     - 0
   * - tile spare-1
     - -50.1
     - +16.4
     - +7.9
     - 0
     - 384
   * - tile spare-2
     - -67.0
     - +7.6
     - +8.7
     - 0
     - 384
   * - release 2.0 top (top-49)
     - +57.9
     - +44.9
     - +9.8
     - 0
     - 0
   * - top spare-1
     - +56.0
     - +51.0
     - +10.6
     - 0
     - 1,421
   * - top spare-2
     - +55.2
     - +41.0
     - +9.3
     - 0
     - 1,354
   * - tile spare-3
     - -76.1
     - +13.4
     - +7.9
     - 0
     - 384
   * - top spare-3
     - +59.4
     - +54.9
     - +11.1
     - 0
     - 1,354

The greatest distance from a logic cell to a cluster of its domain was 13.1 um in the tile (reach 18 um)
and 27.3 um at the top (reach 30 um) in spare-2. The tile's placed figure is before the repair at the tree, and the flow's 5% bar applies after it (spare-2:
+2.7 ps at the tree). Every spare of spare-2 stands where the floorplan put it, in master, place and
orientation, at both levels (DEFs of ``2_floorplan.odb`` and of the final database compared), so
placement, repair, the tree, routing, the ECO stage and fill left them.

Sign-off of the spare-2 tile and the spare-3 tile
-------------------------------------------------

A whole ``signoff run signoff/sorter_tile.toml --out build/so_tile`` of the spare-2 tile passed every
group that judges the spares: ``structure``, ``equiv``, ``rtl``, ``clocks`` (15 of 15), ``constrained`` (26
of 26), ``sdc`` (29 of 29), ``exceptions`` (3 of 3), ``slack`` (45 of 45), ``placement``, ``routing``,
``drc``, ``lvs``, ``power``, ``bench``, ``coverage`` and ``mutants``. Two groups failed, neither on a spare:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed
           fail slew/func/SS: 10 pins over; worst g_candidate[8].u_clock_gate_s4/u_cell/SE 0.35 ns (at most 0.32)
   FAIL  ir           1 of 3 items passed
           fail drop/VDD: 0.40657 % (at most 0.4), 2.85 mV at clkbuf_leaf_11_clk (3.942, 24.03)
           fail drop/VSS: 0.48571 % (at most 0.4), 3.4 mV at clkbuf_leaf_11_clk (3.942, 24.3)

The ``record`` group failed as well, on ``exceptions: 3, recorded as 2``: the case analysis on the spare
gates' enables is the new exception, and ``runs/signoff.csv`` now records 3 for the tile. The top's SDC has
the same case analysis, and its recorded count (8) was not checked against a run. The tile's power at the
windowed peak was 14.915 mW against release 2.0's 14.760 mW.

Release 2.0's tile had both with little margin: 0.295 ns on the same enable pin and 0.376% on ``VDD``. The
slew misses are on branches of the ``scan_en`` tree that repair builds at placement, where the flow's own
extraction reads about a third of sign-off's (136 ps against 427 ps on
``g_candidate[3].u_clock_gate_s1/u_cell/SE`` in spare-3). In spare-2 the worst branch was driven by an
HB1xp67 that repair had taken as a fanout buffer. Spare-3 (1ee87a7) barred hold buffers in that repair.
Its branch to 24 gate enables then had a BUFx2, and ``electrical`` failed on 25 pins up to 0.427 ns, so
the bar was taken out again (cfd1422). Spare-3's ``structure``, ``equiv`` and ``slack`` passed.

Both misses stay open. The ``scan_en`` tree needs branches sized against sign-off's extraction, and the
tile's drop its own look at the west edge.

The top's ``structure`` (7 of 7) and ``equiv`` (6 of 6) passed on the spare-2 top.

Not checked
-----------

* The wrapper route was not built.
* Equivalence with ``scan_en`` at 1 is not judged by sign-off. The shift simulation covers the chains.
* The top's ``rtl`` and its timing, layout and power groups were not run. Its scan shift simulation did not
  finish within the script's 30 minutes on the loaded machine, so the top's chains with spares are unproved.
