Release 1.2: sector mask ECO on the released top
================================================

Release 1.2 adds SECTOR_MASK_NORTH and SECTOR_MASK_SOUTH to release 1.1's top as a functional ECO.
``make eco.final`` applies the patches in ``eco/sector_mask/`` to a copy, synthesizes the patched top,
writes the patch of changed cones (``eco_patch.py``) and lays it into release 1.1's final top database
(``eco.tcl``). The tiles are release 1.1's.

Estimate
--------

Written from the patch report (``build/muon_sorter_eco/eco/patch.rpt``) before the ECO's first sign-off
run, and used for the goals of ``signoff/muon_sorter_eco.toml``. The ECO stage itself had been run six
times by then while its placement and repair were worked out (the development runs below), so the cell
counts of those runs were known.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - goal
     - basis
   * - cells_added
     - 500
     - at most 650
     - 261 cells copied (24 mask flops, 72 rx AND gates, 165 cells of the write and read cones), and
       about 240 buffers on the 40 or so nets that run 100 to 380 um along the spine
   * - cells_removed
     - 50
     - at most 80
     - the released cone of the twelve low read data bits that loses its loads to the patched cone;
       shared decode cells stay
   * - cells_moved
     - 0
     - 0
     - every released cell is held while the new cells are legalized
   * - nets_rerouted
     - 850
     - at most 1,100
     - about 500 new nets, 108 reconnected pins, 188 released nets that the new cells tap, the eight
       clock leaves and the scan enables that the mask flops join, and neighbours that the router moves

Development runs of the ECO stage
---------------------------------

Each run is ``make eco.final`` on the same released database, timed by the stage's own extraction at SS
and FF. They decided the placement and repair of the new logic.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS at SS
     - hold WNS at FF
   * - eco-1
     - cones copied, cells placed at the mean of what they connect to, no repair
     - -656.0 ps
     - 9.2 ps
   * - eco-2 to eco-3
     - repair of the new logic; the repair resized and nudged released cells, so those are put back
       after it
     - -480.1 ps
     - 9.1 ps
   * - eco-4
     - read multiplexer and write decoder anchored at the register block; the hold multiplexer of each
       mask flop went there too, and its feedback ran twice along the spine
     - -843.7 ps
     - 9.1 ps
   * - eco-5
     - a cell in one mask flop's cone alone is anchored beside that flop; hold buffers barred from the
       repair of long wires
     - -358.9 ps
     - 9.2 ps
   * - eco-6
     - setup repair on the whole new logic rather than a few cells: it sized up the long-wire buffers
     - +16.5 ps
     - 9.2 ps
   * - eco-7
     - the mask flops keep the escaped register names of the database; with plain brackets, sign-off's
       own extraction had left the 96 nets of the new flops partly unannotated (``parasitics`` failed)
     - +16.5 ps
     - 9.1 ps

The setup figure is the stage's own extraction's, which differs from sign-off's. Its worst path
from eco-6 on is the write of a mask register from the register port's bus registers at the west end of
the spine to tile 4's flops at the east end, about 340 um.

The ECO (eco-7)
---------------

``eco_patch.py`` finds the changed endpoints in the synthesized patched top: the 24 new registers, the
72 ``cand_valid`` pins of the tiles and the D pins of ``core_rdata[11:0]``. It copies each endpoint's
combinational cone, and maps the cone's leaves (registers, ports) onto the released nets, tapping the
nearest buffered copy of a net where the release has one. Placement is by query: each AND gate beside the
rx hold buffer whose net it takes over, each tile's three mask flops beside the nearest scan flop among
that tile's list input registers (whose clock leaf and scan enable they share, and ahead of which they
join the chain), the cells that feed one mask flop alone beside that flop, and the read multiplexer and
shared write decoder beside the read data registers at the register block. From the patch report:

.. code-block:: text

   cells copied from the patched netlist: 237 combinational, 24 registers
   new nets: 261
   pins reconnected in the released database: 108
   leaf nets: 188, tapped at a buffered copy: 8

``eco.tcl`` then works on release 1.1's final database, ``build/muon_sorter/db/6_final.odb``:

.. code-block:: text

   eco: 208808 instances in the released database
   eco: 261 cells and 261 nets added, 108 pins reconnected
   eco: 53 cells removed with the released read path
   eco: 219 released cells changed by the repair put back as released
   eco: 496 cells new after repair
   eco: 27413 fill cells taken out around the new cells
   eco: 521 fill cells covered by new cells, 26892 put back
   eco: 732 nets touched, 183 wires removed
   eco: 0 violations left by the detailed router

Repair of the new logic runs with every released cell and every untouched net held. The timer's sizing
still resized or nudged 219 released cells on the new paths, so each of them gets its released master,
place and orientation back before legalization, and the stage stops if any released cell differs
afterwards. The legalizer moved 7 new cells over more than 12 rows, the farthest by 5.2 um. Fill taken out
around the new cells and not covered by one is put back under its own name; 521 fill cells gave way.
The new flops are scan flops of the same drive as the synthesized ones, stitched into the top's clk
chains, and their clock pins join the leaf nets of the list input registers beside them.

Estimate against result
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - goal
     - result (sign-off's ``frozen`` check)
   * - cells_added
     - 500
     - at most 650
     - 496: 261 copied cells and 235 repair buffers
   * - cells_removed
     - 50
     - at most 80
     - 53, the released read multiplexer cells listed under ``except``
   * - cells_moved
     - 0
     - 0
     - 0
   * - nets_rerouted
     - 850
     - at most 1,100
     - 863

Sign-off's ``frozen`` check does not count fill, so the 521 fill cells that gave way are in none of its
figures.

Paths that the ECO changes
--------------------------

Flat timing of both levels (``eco/sector_mask/paths.tcl``, one timer session a mode and corner), the final
netlists with sign-off's parasitics: release 1.1 on top-44's, the ECO on eco-7's (the ECO's second
sign-off run, whose layout the third run signs off unchanged). Worst slack of the ``rx_valid`` inputs into
the tiles' candidate registers:

.. list-table::
   :header-rows: 1

   * - mode
     - setup at SS, release
     - setup at SS, ECO
     - hold at FF, release
     - hold at FF, ECO
     - setup at FF, ECO
     - hold at SS, ECO
   * - func
     - +203.6 ps
     - +184.8 ps
     - +20.0 ps
     - +27.4 ps
     - +333.7 ps
     - +88.9 ps
   * - railoff
     - +203.4 ps
     - +183.0 ps
     - +20.2 ps
     - +27.5 ps
     - +333.5 ps
     - +88.2 ps
   * - shift (10 ns)
     - +9,279.4 ps
     - +9,259.0 ps
     - +20.2 ps
     - +27.5 ps
     - +9,409.5 ps
     - +88.2 ps

The AND gate delays the latest ``rx_valid`` arrival at a tile pin by 25.3 ps at SS (884.0 to 909.3 ps)
and the earliest by 11.7 ps at FF (223.6 to 235.3 ps); ``doc/floorplan.rst`` restates the rx budget from
these figures. The new paths in func at SS and FF:

.. list-table::
   :header-rows: 1

   * - paths
     - setup at SS
     - hold at FF
   * - mask flops into the tiles' candidate registers (through ``cand_valid``)
     - +147.8 ps
     - +119.0 ps (north_q[6] into tile 2); each of the 24 flops +119.0 to +258.4 ps
   * - writes of the mask registers, all
     - +33.7 ps (``request_addr[6]`` to south_q[2], tile 4)
     - +15.6 ps (scan input of north_q[10])
   * - writes to the east tiles' flops (north_q[9..11], south_q[0..2])
     - +61.5 ps for north_q[9] (tile 3); south_q[2] is the +33.7 ps above
     - +25.9 ps
   * - mask flops into the read data registers, all
     - +125.0 ps
     - +111.2 ps
   * - east tiles' flops into the read data registers
     - +195.0 ps
     - +207.4 ps
   * - every path into the read data registers
     - +67.8 ps (release +312.3 ps)
     - +20.5 ps (release +13.9 ps)

The writes are the ECO's tightest paths: the bus registers of the register port sit at the west end of the
spine, and the decoded write and the data go about 340 um to tile 4's flops in one ``clk`` cycle
(``set_max_delay 924`` from ``cfg_clk``, as for every register). Hold from a mask flop into a tile lies far
from the tile's 0 ps budget, because the flop drives 90 to 300 um of wire and the AND gate.

Sign-off of the ECO
-------------------

``signoff/muon_sorter_eco.toml`` includes the locked ``muon_sorter.limits.toml`` and the bump file
unchanged, takes the tile's release 1.1 views and its own sign-off run, compares the ECO's netlist with the
synthesized patched RTL (``equiv``) and the patched RTL (``rtl``), and holds the layout to release 1.1's
DEF under ``[frozen]``. Three whole runs were made:

* The first stopped in ``design``: the bench list held release 1.1's eleven runs and the seven mask runs,
  and sign-off takes at most twelve. The patched bench got a ``masks`` run with the mask runs in one
  simulation, each from a reset of both domains.
* The second failed ``gatesim``: the ``masks`` run ended with the shift settings, whose ``scan_en`` shifts
  the chains of a netlist, and all four starts of the netlist run stopped there
  (``tx_prompt_strobe 1, expected 0``). ``mask_shift`` now runs alone at RTL in ``make eco.bench``, and
  ``masks`` holds the other six. That run was stopped, since its remaining checks would run again.
* The third, ``make signoff.eco SIGNOFF_FLAGS="-j 8 --record"`` at commit d15723d, is the ECO's closing
  run. It ran on the build of release 1.1 that the tile-12 and top-44 run left (the same GDS files: tile
  ``c7b35d21...0fad3``, top ``a69ddbe8...0d49d``), exited 0 after 96 minutes (about 47 of sign-off after the hand-off views
  and 47 of the project's checks, with CI and path runs beside it on 15 cores), and recorded its figures
  in ``runs/signoff.csv``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  slack        54 of 54 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        7 of 7 items passed
   OPEN  ir           2 of 3 items passed
           fail drop/VDD_DISP: 5.2456 % (at most 2), 36.7 mV at u_tile6 (187.785, 66.873) [open: tool: ...]
   SIGNOFF OPEN muon_sorter_eco (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt,
   faults, record

The ``VDD_DISP`` row is release 1.1's fault of the command, with the same figure (5.2456%), so it is
listed under the ECO's name too. ``VDD`` reads 1.7297% and ``VSS`` 1.3154% (release 1.1: 1.7293% and
1.3153%).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (top-44)
     - release 1.2 (ECO)
   * - setup slack, SS, every mode
     - +52.6 ps
     - +33.7 ps, ``request_addr[6]`` to ``sector_mask_south_q[2]``
   * - hold slack, FF, every mode
     - +9.2 ps
     - +9.2 ps
   * - top's placed cells
     - 34,460
     - 34,903
   * - top's cell area
     - 4,368.4 um2
     - 4,410.6 um2
   * - wire length
     - 724,227 um
     - 744,114 um
   * - power on the workload, TT
     - 155.6 mW
     - 155.7 mW
   * - clock skew at the top's registers, port skew
     - 29.5 ps, 16.6 ps
     - 29.3 ps, 16.1 ps
   * - line and branch coverage
     - 100%, 99.3%
     - 100%, 99.4% (154 of 155; the branch missed is in the tile)
   * - mutants, all and control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20 (survivor 90, release 1.1's)

Release 1.2's top GDS is ``77245b40b860dde67213e9f21cf1b68130b5a1e72be96089113b4d496a6dfaf3`` (sha256).
Release 1.1's are ``c7b35d21b53ca9973d307c99d128179e01a9ef46be6e1a441c4d08caac20fad3`` (tile, unchanged in 1.2)
and ``a69ddbe8228826f50214293f577c4293e6f707dd0acb0e86090151215cf0d49d`` (top).

Project checks on the ECO
-------------------------

``make eco.checks`` in the closing run points release 1.1's checks at the ECO's netlist, DEF, views and
sign-off run (parasitics and IR), with the tile's files of release 1.1. The same checks had passed once
before on eco-7 with the second sign-off run's parasitics.

.. code-block:: text

   chains always on       108 chains, lengths 385 to 393, spread 2.0% (limit 10%)
   scan_in[96]  -> scan_out[96]   391 flops  pattern after 391 cycles, inverted: ok
   scan_in[107] -> scan_out[107]  393 flops  pattern after 393 cycles, inverted: ok
   PASS: 125 chains, rail on
   PASS: 125 chains, rail off
   insertion from the chip pin  424.4 ps at u_merge_unit/lower_wins_q[107]$_DFF_P_/CLK, limit 590 ps
   skew over all registers      42.7 ps (late arrivals 381.7 to 424.4 ps), limit 100 ps
   setup                        worst slack 33.7 ps, TNS 0.0 ps          (func, SS)
   hold                         worst slack 8.4 ps                       (func, FF)
   PASS: flat timing in every mode and corner
   cycles checked from reset on 3651, cycles with an unknown top output or list_key 0
   prompt lists compared with the model 1100 of 1100 crossings, 2.00 cycles apart
   PASS: every top output and list_key known from reset on, and every prompt list matched the model
   PASS: muon_sorter views, 13 items
   chip, 8 tiles and top       20325   267519   7.60%
   VDD 2.610, VDD_DISP 1.247, VSS 2.094 % at 1.25 times
   PASS: every rail within 3.0% at 1.25 times the power

The 24 mask flops joined four of the twelve top chains (96, 97, 106 and 107), which grew from 385 or 386
flops to 390 to 393. The four-state runs use the patched bench, whose clamped and power-on runs leave the
masks at their reset value, so they match the patched model as they match release 1.1's.

``make eco.netlist_bench`` runs 17 of the patched bench's runs on the ECO's netlist with the tile's, in
four states, with ``scan_en`` held at 0: all pass (``runs/checks.rst``). ``mask_sectors`` on a copy of
the netlist with sector 16's AND gate tied open fails at set 17 (``make eco.netlist_bench.bad``).

Rebuild from a clean checkout of v1.2
-------------------------------------

A clean clone checked out at ``v1.2`` (06a694a), its ``build/`` a copy of release 1.1's closing build
(tile-12 and top-44, with the tile's own sign-off run), ran ``make signoff.eco SIGNOFF_FLAGS="-j 8"``
(without ``--record``). It patched, synthesized and laid out the ECO again, and wrote the same top GDS,
DEF and netlist, byte for byte (GDS ``77245b40...6dfaf3``). Its sign-off:

.. code-block:: text

   PASS  record       17 of 17 items passed
   SIGNOFF OPEN muon_sorter_eco (not signed off): 30 passed; open: ir; not applicable: antenna, rebuilt, faults

The ``record`` check, which the closing run left out because it recorded, holds the rebuild's figures
within 2% of the closing run's. Its ``make eco.checks`` passed, as in the closing run. The run took 94 minutes, with the two DRC draws below running beside it.

Two more draws of sign-off's DRC windows (``--only drc --seed 2`` and ``--seed 3``, 238 windows each) ran
on the closing run's ECO GDS: both passed, with no marker outside the 13 rules that stock blocks break. Their union with the default draw was not counted.

What failed or was left out
---------------------------

* The first two whole sign-off runs of the ECO failed (``design``, then ``gatesim``), as above; both were
  faults of the bench list, not of the layout.
* The estimate was written after six development runs of the ECO stage, not before the first.
* ``mask_shift`` runs at RTL alone, so the masks under shift settings are not simulated on the netlist.
  The scan shift through the new flops is the chain check above.
* The ECO's closing run and its rebuild started from a copy of release 1.1's closing build (the tile-12
  and top-44 run's, byte-equal GDS), not from one clean checkout running ``make signoff`` and
  ``make signoff.eco`` in turn, which would take about 4.5 hours here.
* Sign-off's DRC ran on three draws of 238 windows of the ECO's GDS (default, seeds 2 and 3); how many of
  the die's 1,188 windows they cover together was not counted.
* The stage's own extraction read +16.5 ps of setup at SS and sign-off +33.7 ps, both on a write of the
  mask registers. Where the two differ was not looked into.
