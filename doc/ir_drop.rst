Static IR drop
==============

The muon sorter has three supply nets. ``VDD`` feeds the always-on logic of
the tiles and the spine, ``VDD_DISP`` feeds the displaced region of each tile
and can be switched off by the board, and ``VSS`` is common to both. Each tile
has its own grid of M1 and M2 rails and M5 and M6 straps. The region has its
own rails and straps on ``VDD_DISP`` and shares the tile's ``VSS``, and the
tile's M6 straps are its supply pins.
The top feeds them from 45 bumps on a 50 um pitch through M9 and M8 meshes
and M7 straps down to the tiles' M6 pins and the spine's own grid. The
floorplan document gives the bump plan.

Budget
------

The specification allows a static drop of 3% on each rail at 1.25 times the
peak workload's power. Each level's drop is measured from its own supply
pins (the tile) or bumps (the top), so the drop at a cell of a tile is the
tile's drop plus the top's drop at that tile. A static drop is linear in the
current, so at 1.25 times the power it is 1.25 times the drop at the
workload's own power, with the same supply voltage. The two levels together
may therefore drop 3.0% / 1.25 = 2.4% at the workload's power, and we share
that between them:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - level
     - at the workload's power
     - at 1.25 times
   * - tile, each rail
     - 0.4%
     - 0.5%
   * - top, each rail
     - 2.0%
     - 2.5%
   * - sum
     - 2.4%
     - 3.0%

The tile's share is small because its grid is dense and its currents travel
a short way to the M6 pins. The top carries the current of eight tiles and
the spine over 432 um of M8 and M9 from bumps 50 um apart, so it takes the
rest. The shares stand as ``ir_drop_pct`` in each level's limits file.

How the figures are made
------------------------

Sign-off's ir check solves each supply net of a level with the workload's
power of every instance, at the typical corner. It reports the worst drop
on each net as ``drop/NET``, in percent of the 0.7 V supply that its solver
log states, and checks it against the level's share. It writes the voltage
of every instance supply pin and the current of every grid resistor to
``build/signoff/NAME/ir/``.

* At the tile, the region's cells are on ``VDD_DISP`` and the rest on ``VDD``,
  so each net carries its own current and sign-off's figure stands.
* At the top, each tile is one instance of a hardened block. The check
  charges the tile's whole workload power (17.1 mW in tile-9's run) to every
  supply net of the tile, and injects it at one node per tile, which is the
  tile's single row in ``NET.voltage.csv``.

For ``VSS`` that charge is right, because the whole tile current returns on
it. For ``VDD`` it is high by the region's share, because the region draws
from ``VDD_DISP``, so the top's ``VDD`` figure is conservative. For
``VDD_DISP`` it is about seven times the real current, because the region
draws 14% of the tile's power (the cells under ``u_disp/`` in the tile's
sign-off power report). The top's ``VDD_DISP`` figure is therefore listed in
``signoff/pending`` as a fault of the command.

The project's IR script, ``scripts/ir_scaled.py`` (``make checks.ir``),
stands in for it. It reads the two levels' sign-off reports and the tile's
power report, takes the top's ``VDD_DISP`` drop at the region's share of the
tile power, adds the tile's and the top's drop on each rail, and fails any
rail whose sum at 1.25 times is over 3%. Only the tiles load ``VDD_DISP`` at
the top, so that drop scales exactly with their current. The top's ``VDD``
and ``VSS`` figures are taken as sign-off gives them.

Two things are left as they are in both figures:

* The check draws a tile's current at the middle of each of its M6 supply
  pins (x = 26.838 and 49.167 um in the tile on ``VDD``, 49.167 um on
  ``VSS``, 75.033 um on ``VDD_DISP``), where the real tile draws it along the
  whole pin. An M7 strap far from that middle puts several microns of thin M6
  in series with the pin's whole current: in top-38 that segment gave about
  9 of tile 3's 14.4 mV. The top's M7 straps of each net therefore stand
  within about 1 um of those middles in all eight tiles
  (``runs/top_ir.rst``). The figure stays conservative, since the tile's own
  drop along the same pins is counted again in the tile's share.
* The sum adds the worst drop of each level, so it treats the top's drop at
  a tile's node as the drop at every pin of that tile.

Results
-------

The final figures come from the closing run of both levels. Sign-off's
figures are at the workload's power, the 1.25 times figures are 1.25 times
those, and the sums are the IR script's.

.. list-table:: Closing run (top-43, commit 0107f49); the region draws 14.2% of a tile's power
   :header-rows: 1
   :widths: 14 26 20 20 20

   * - rail
     - figure
     - at the workload's power
     - at 1.25 times
     - limit at 1.25 times
   * - ``VDD``
     - tile, sign-off
     - 0.358%
     - 0.448%
     - 0.5%
   * - ``VDD``
     - top, sign-off
     - 1.729%
     - 2.162%
     - 2.5%
   * - ``VDD``
     - sum, IR script
     - 2.088%
     - 2.610%
     - 3.0%
   * - ``VDD_DISP``
     - tile, sign-off
     - 0.251%
     - 0.314%
     - 0.5%
   * - ``VDD_DISP``
     - top, sign-off (whole tile power)
     - 5.246%
     - 6.557%
     - pending, fault of the command
   * - ``VDD_DISP``
     - top at the region's share, IR script
     - 0.746%
     - 0.932%
     - 2.5%
   * - ``VDD_DISP``
     - sum, IR script
     - 0.997%
     - 1.246%
     - 3.0%
   * - ``VSS``
     - tile, sign-off
     - 0.360%
     - 0.449%
     - 0.5%
   * - ``VSS``
     - top, sign-off
     - 1.315%
     - 1.644%
     - 2.5%
   * - ``VSS``
     - sum, IR script
     - 1.675%
     - 2.094%
     - 3.0%

.. list-table:: Worst places in the closing run
   :header-rows: 1
   :widths: 20 20 60

   * - rail
     - level
     - instance and place (um)
   * - ``VDD``
     - tile
     - clkbuf_leaf_20_clk (3.942, 31.05), 2.51 mV
   * - ``VDD``
     - top
     - u_tile1 (151.498, 210.147), 12.1 mV
   * - ``VDD_DISP``
     - tile
     - u_disp/clkbuf_leaf_10__04700_ (85.482, 8.91), 1.76 mV
   * - ``VDD_DISP``
     - top
     - u_tile6 (187.785, 66.873), 36.7 mV
   * - ``VSS``
     - tile
     - clkbuf_leaf_0_clk (4.212, 14.58), 2.52 mV
   * - ``VSS``
     - top
     - u_tile7 (53.487, 51.057), 9.21 mV

Before the closing run, the figures of tile-9 (commit 9c442cd) and top-38
(commit 02c68b5), on the first 45-site map, were these. Their sums were added
by hand from the two runs' sign-off figures in the way the IR
script adds them, because top-38's run had not written its report when they
were taken.

.. list-table:: tile-9 and top-38
   :header-rows: 1
   :widths: 16 17 17 17 16 17

   * - rail
     - tile (tile-9)
     - top (top-38)
     - top as the IR script takes it
     - sum
     - sum at 1.25 times
   * - ``VDD``
     - 0.358%
     - 2.056%
     - 2.056%
     - 2.414%
     - 3.02%
   * - ``VDD_DISP``
     - 0.251%
     - 6.31%
     - 0.90%
     - 1.15%
     - 1.44%
   * - ``VSS``
     - 0.360%
     - 2.253%
     - 2.253%
     - 2.613%
     - 3.27%

In top-38 the worst ``VDD`` drop was at the node of ``u_tile3`` (368.362,
210.147) and the worst ``VSS`` drop at the node of ``u_tile6`` (161.919,
51.057), both over the top's 2.0% share. In the west half of the rows beside
the spine the ``VDD_DISP`` bumps took the sites that the checkerboard gave to
``VSS``, so tile 6 drew ``VSS`` from the outer row alone, and the M7 straps
crossed the tiles' pins up to 6.3 um from their middles. Top-40 moved the M7
straps over the pin middles and gave every tile two ``VSS`` sites beside its
``VDD_DISP`` site, which took a probe run of the check to 1.73% on ``VDD``
and 1.32% on ``VSS`` (``runs/top_ir.rst``).

Pictures
--------

``make doc.ir_images IR_RUN='RUN, commit HASH'`` draws the pictures below
with ``scripts/ir_map.py`` from the top's sign-off output
(``build/signoff/muon_sorter/ir``, or ``IR_DIR``), the top's final DEF and the
bump sites that the top floorplan writes (``build/muon_sorter/pdn/NET.vsrc``).
The bump sites must match sign-off's feed points in
``signoff/muon_sorter.bumps.toml``, pad for pad, or no picture is drawn.
``IR_RUN`` goes into every picture's title. They are drawn from the closing
run.

Sign-off writes the voltage of every instance supply pin, but neither the
voltage of the grid nodes between pins nor the grid's resistances, so the
grid itself cannot be solved from its output. Each drop map therefore shows
the worst pin drop in each 2 um bin, and greys the bins where the net has
grid nodes but no pin. At the top the spine's cells fill the band between
the rows, and each tile is drawn as its single node with its drop. The
colour scale runs to the worst drop or to the top's 2.0% share, whichever is
higher, and a black cross marks the worst pin.

.. figure:: images/bump_map.png
   :width: 640
   :alt: bump sites by net over the die, with the tile outlines and displaced regions

   Bump sites by net, with sign-off's feed points and the tiles' displaced
   regions.

.. figure:: images/ir_VDD.png
   :width: 640
   :alt: VDD drop at the top by 2 um bin, with the tile nodes and bump sites

   ``VDD`` drop at the top.

.. figure:: images/ir_VSS.png
   :width: 640
   :alt: VSS drop at the top by 2 um bin, with the tile nodes and bump sites

   ``VSS`` drop at the top.

.. figure:: images/ir_VDD_DISP.png
   :width: 640
   :alt: VDD_DISP drop at the top at each tile node, with the bump sites

   ``VDD_DISP`` drop at the top, as sign-off gives it with each tile's whole
   power on the net. The IR script takes it at the region's share.

The picture script fails with exit 1 and a message on a missing or malformed
input. ``make checks.bad.ir_map``, part of ``make checks.bad`` in CI, gives it
a voltage file without its ``Voltage`` column.
