Floorplan and clocking
======================

Data enters each tile on its north edge and leaves on its south edge, and the
top is built so that this flow never turns back. Two rows of four tiles face
each other across the spine, every tile's candidate edge faces a die edge, and
everything the tiles send (lists, edge candidates, kills) meets in the spine.
The sizes below are derived from the plan's estimates. Where a run has since
measured a figure, it goes in the measured column with the name of its run
record in runs/, and the derivation is then redone from it. Release 2.0 put
most tile registers that load once a crossing behind clock gates, so the
tile was derived again from its new synthesis and the top from the tile. Its figures come from release
2.0's closing run (bf75344), tile-16 and top-47 in ``runs/README.rst``, and
stand beside those of release 1.x.

Tile
----

Size
^^^^

The tile is planned at about 22,000 cells, a quarter of them scan flops. At
the kit's scan flop (``SDFHx1``, 0.3645 um2) the 5,500 flops take about
2,000 um2, and the other cells about 1,100 um2, so we plan on 3,100 um2 of
cells. The core is a 1.2:1 rectangle at 52% utilization. It is sized by the
floorplan script from the synthesized netlist's cell area, with scan flops
counted, and never by a fixed die.

.. list-table::
   :header-rows: 1
   :widths: 22 19 19 20 20

   * - figure
     - planned
     - measured, release 1.x
     - measured, release 2.0
     - measured, release 2.1
   * - cell area with scan flops
     - 3,100 um2
     - 4,024 um2 (tile-9)
     - 3,472.5 um2 (tile-16)
     - 3,426.4 um2 and 50.0 um2 of spares (tile-22, tile-28)
   * - core area (cell area / 0.52)
     - 5,960 um2
     - 7,738 um2 (tile-9)
     - 6,676 um2 (tile-16)
     - 6,684 um2 (tile-22, tile-28)
   * - core height (sqrt(area / 1.2))
     - 70.5 um, 261 rows of 0.27 um
     - 80.46 um, 298 rows (tile-9)
     - 74.520 um, 276 rows (tile-16)
     - 74.520 um, 276 rows (tile-22, tile-28)
   * - core width (1.2 x height)
     - 84.6 um
     - 96.17 um (tile-9)
     - 89.586 um (tile-16)
     - 89.694 um (tile-22, tile-28)
   * - die (core and 1.08 um on each side)
     - 86.8 x 72.7 um
     - 98.3 x 82.6 um (tile-9)
     - 91.746 x 76.680 um (tile-16)
     - 91.854 x 76.680 um (tile-22, tile-28)
   * - ``u_disp`` cell area
     - 625 to 715 um2
     - 827 um2 with scan, region 52.1% full (tile-9)
     - 691.8 um2 with scan, region 50.4% full (tile-16)
     - 692.5 um2 with scan and spares, region 49.5% full (tile-22, tile-28)
   * - ``PAIR_UNITS`` after the first synthesis
     - 27
     - 27, 25,429 cells (runs/sizing.rst)
     - 27, 20,126 cells (tile-16)
     - 27, 19,790 cells (tile-22, tile-28)

The 2.0 figures are those that the floorplan script prints in the closing
run. The cell area fell by 14% from 1.x because the 139 clock gates replaced
the enable multiplexers of 4,806 flops, as the specification lists them under
Clock gates (new in 2.0). In 2.1 the candidate input gates took the multiplexers of
657 more flops, and the 384 spares took their place, so the core grew by 0.1%.

If the first synthesis lands far from 22,000 cells at 27 pair units, the
planned size is corrected in the specification rather than the logic cut or
padded, since 18 units would save only about 5% of the tile.

Placement
^^^^^^^^^

Data flows north to south.

* The candidate input registers sit in the north band, under their pins, with
  S0, S1 and S2 from west to east.
* The cancellation matrix takes the middle of the tile.
* The prompt keys and the prompt sorter take the south-west.
* The displaced region ``u_disp`` takes the south-east.
* The edge port registers (``edge_in_*``, ``edge_kill_in``, ``edge_kill_out``)
  sit in an always-on block at the south centre, west of the region.
* The clamps, the list multiplexer and the list register are always on and
  are placed in the south half, between the list pins at the west end of the
  south edge and the region.

The S0 input registers also drive ``edge_out_*``, which take about 100 um of
route from the north-west band to the south centre. That path holds only wire
and buffers, and its budget is the 324 ps that the output budget leaves
inside the driving tile (below).

Displaced region
^^^^^^^^^^^^^^^^

``u_disp`` is an exclusive placement region, about 45% of the core width, at
the east edge. Its height follows from ``u_disp``'s synthesized cell area at
52% plus a boundary margin of about 1 um on the west and north sides, where
the region's rails must end short of the always-on rails. At the planned
625 to 715 um2 that gives 31.6 to 36.1 um of cells over 38.1 um of width, or
45% to 51% of the core height before the margin.

In tile-16 the region is the box from (52.704, 5.400) to (90.666, 41.580) um,
37.96 um wide and 134 rows high, 42% of the core width and 49% of its height.
Its west border moves onto the midpoint between two M5 straps, which takes
it a little east of 45%. The 691.8 um2 of ``u_disp`` fill it to 50.4%.

The region starts 16 rows (4.32 um) above the core's south edge, an even
count so that its border is a ``VSS`` rail. Those rows stay on ``VDD`` and
were sized for the clamps (130 AND gates, one for each of the 2 x 64 list
bits and the two scan outputs), the list multiplexer and the list register
(130 flops). That is about 75 um2 of cells in the 192 um2 of rows under the
44.55 um wide region of 1.x, under 52%, and in the 164 um2 under the 2.0
region, still under 52%. Our first plan had only a few rows here and
the edge port registers as well, which did not fit. Moving those registers to
the south centre block fixed it. The placer does not hold the list register
to these rows. In the tile of fe5d882, 31 of its 130 flops lie there and the
rest west of the region, toward the list pins.

Every cell inside the region is connected to ``VDD_DISP`` by script and
counted, and clock and repair buffers added later join the right group before
each detailed placement. The region's clock gate and the clamps are always on
and sit outside it.

Pins
^^^^

.. list-table::
   :header-rows: 1
   :widths: 20 35 45

   * - edge
     - ports
     - placement
   * - north
     - ``cand_valid``, ``cand_data`` (657 pins)
     - each candidate's 73 pins above its input registers, S0 to S2 west to
       east
   * - south, centre
     - ``clk``, ``rst``, ``cand_strobe``, ``edge_*`` (447 pins)
     - the clock on the M5 track at the centre (x = 45.9 um), the same place
       on every tile
   * - south, west part
     - ``list_*`` (130 pins)
     - x = 9.9 to 22.5 um, under the prompt sorter
   * - south, east part
     - ``par_*``, ``ctl_*``, ``scan_en``, ``scan_disp_off``, ``scan_in``,
       ``scan_out``, ``scan_in_disp``, ``scan_out_disp`` (71 pins)
     - x = 69.2 to 89.7 um, under the region

The positions were read from the final DEF of tile-16. In the 1.x tile of
fe5d882 the clock sat at x = 49.2 um, the list pins at 8.9 to 24.2 um and the
east part at 74.2 to 96.3 um.

The north edge carries 7.3 pins per um against 20.8 M5 tracks per um, and the
south edge 648 pins in all. Every signal pin is on M5, at least two tracks
apart, so the top reaches each pin on its own track with a free track beside
it. The north edge then takes 1,314 of the 1,866 M5 tracks over the core of
2.0 (2,003 in 1.x). Pins on the east and west edges are not used.

Grid and layers
^^^^^^^^^^^^^^^

Signals use M1 to M6. The grid has M1 and M2 rails on every row and M5 and M6
straps. The region has its own rails and straps on ``VDD_DISP`` and shares
``VSS``, joined in metal to the tile's ``VSS``. The tile's supply pins
(``VDD``, ``VDD_DISP``, ``VSS``) are its M6 straps. The ``VDD_DISP`` straps lie
over the region only, so the top's M7 straps reach them over the east 45% of
each tile. Taps are placed within 30 um of every cell, inside the region as
well. In tile-16 the tile has 14 ``VDD``, 14 ``VSS`` and 7 ``VDD_DISP`` pins.

The M6 straps stand every 5.4 um and the M5 supply pairs every 2.7 um (every
5.4 um up to tile-23). One more M5 pair, ``VDD`` and ``VSS`` side by side,
stands 0.5 um inside the east end of the always-on rows beside the region's
west border (``VSS`` alone up to tile-23). That border lies midway between two
5.4 um M5 pitches, on the ``VDD`` strap of a 2.7 um pair, which the region's
supply cut removes beside the region. The region's clock gate and the roots of
its trees sit along it. The tile's drop at the
windowed peak, from sign-off's power and IR checks, and for tile-24 to tile-26
from sign-off's IR script run again on each layout with tile-23's cell powers
(``runs/README.rst``):

.. list-table::
   :header-rows: 1

   * - run
     - M5 pairs
     - extra M5 strap
     - ``VDD`` drop (share 0.4%)
     - ``VSS`` drop (share 0.4%)
   * - tile-13
     - 5.4 um
     - none
     - not recorded
     - 0.408%
   * - tile-14
     - 5.4 um
     - ``VSS`` on the region's west border
     - not recorded
     - 0.404%
   * - tile-15, tile-16
     - 5.4 um
     - ``VSS`` 0.5 um inside the always-on rows
     - 0.376% (tile-16)
     - 0.342%
   * - tile-23
     - 5.4 um
     - as tile-16
     - 0.418%
     - 0.439%
   * - tile-24
     - 2.7 um
     - as tile-16
     - 0.36%
     - 0.23%
   * - tile-26
     - 2.7 um
     - ``VDD`` and ``VSS`` pair 0.5 um inside the always-on rows
     - 0.15%
     - 0.16%
   * - tile-28 (closing run)
     - 2.7 um
     - as tile-26
     - 0.147%
     - 0.177%

On the border itself the strap met no rail, since the rows stop short of the
border on both sides. Release 2.1's gate trees put a cluster of clock buffers,
about 70 uW in a 2.7 um box, by (46 to 52, 22 to 27) um, which took tile-23
over the share on both rails; the denser M5 pairs and the border ``VDD`` strap
are its fix. A ``VDD`` strap drawn by a command of its own beside the
``VSS`` one (tile-25) was not drawn by the grid generator, and left the drop
as it was.

Top
---

Rows and channels
^^^^^^^^^^^^^^^^^

The north row holds tiles 0 to 3 from west to east in R0. The south row holds
tiles 7, 6, 5 and 4 from west to east, mirrored about the spine (MX). Every
tile's candidate edge then faces a die edge and its south edge faces the
spine. Neighbours in azimuth are neighbours on the die, 3 and 4 at the east
end and 7 and 0 at the west end. The south row's azimuth runs east to west,
so the edge ports sit at the centre of each tile's south edge, and every edge
link spans one tile pitch along the spine or crosses it at an end.

Channels between tiles are 10.206 um in top-47 (10.1 um in top-39), inside
the 12 um limit. The 10 um aim is rounded up because the tile origins step in
0.432 um, which puts the 91.746 um tile of 2.0 on a pitch of 101.952 um. The
channels carry M7 straps. The middle channel of the north row also carries
the clock on M7 from the north edge to the spine, and that of the south row
carries ``rx_strobe`` from the south edge to its first buffer.

Spine
^^^^^

The spine holds the list input registers under each tile, the merge unit at
the centre, the prompt output registers toward the west end, the displaced
output registers toward the east end, and the register block and reset
synchronizers at the west end. Over the tiles only M7 is free, and it runs
vertically, so every horizontal route of the top stays in the spine.

The active parameter set and the ``ctl_disp_off`` and ``ctl_disp_rst``
registers are placed at the spine centre, not in the register block. From
there every tile's ``par_*`` and ``ctl_*`` pins lie within about 240 um
(top-39, farthest on tiles 3 and 4), and the path from the programmed
registers at the west end to the active set is no longer. The per-tile reset
registers sit under their tiles.

The spine's height is set by the wires that cross it next to the merge unit.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - wires crossing a vertical cut beside the merge unit
     - count
   * - list entries from the four tiles on that side (4 x 2 x 64)
     - 512
   * - edge links between tiles 1 and 2 and between 6 and 5 (2 x 222)
     - 444
   * - prompt outputs to the west end (8 x 49)
     - 392
   * - parameters, power control, reset and scan
     - about 50
   * - total
     - about 1,400

M4 and M6 give 36.5 horizontal tracks per um. M2 is left to the cells. At
85% of those tracks usable beside the straps, 1,400 wires need 45 um. The top's
17,000 cells take about 2,400 um2 at the tile's mean cell size, so the spine
(45 x 380 um) is set by wires, and its cells fill about 14% of it. The height
is confirmed from the global-route congestion map of the first top run, and
the figure goes in the table below.

Die
^^^

.. list-table::
   :header-rows: 1
   :widths: 22 10 23 23 22

   * - figure
     - planned
     - measured, release 1.x
     - measured, release 2.0
     - measured, release 2.1
   * - width, 4 x 84.6 + 3 x 10 + 2 x 5.8 um
     - 380 um
     - 432.4 um (top-37), 4 x 98.3 + 3 x 10.1 + 4.3 + 4.5 um in top-39
     - 406.512 um (top-47), 4 x 91.746 + 3 x 10.206 + 4.32 + 4.59 um
     - 406.512 um (top-59), 4 x 91.854 + 3 x 10.098 + 4.32 + 4.482 um
   * - height, 2 x 70.5 + 45 + 2 x 4.5 um
     - 195 um
     - 260.8 um (top-37), 2 x 82.6 + 79.9 + 2 x 7.8 um in top-39
     - 248.940 um (top-47), 2 x 76.680 + 79.920 + 2 x 7.830 um
     - 250.830 um (top-59), 2 x 76.680 + 81.810 + 2 x 7.830 um (248.940 um with a
       79.920 um spine in top-53)
   * - spine height
     - 45 um
     - 79.9 um, set from the congestion maps of top-8 to top-23
     - 79.920 um, 296 rows (top-47)
     - 81.810 um, 303 rows (top-55 to top-59), derived again from the
       congestion map; 79.920 um, 296 rows, in top-53
       (runs/spine_height_2_1.rst)

The die came out larger than planned for three reasons. The tile is 98.3 x 82.6 um,
because the first synthesis gave 25,429 cells with every register kept rather
than 22,000. The spine is 79.9 um, because the list, edge and output wires that
turn along it overflowed the global router at 45 and 67 um (runs/top_layout.rst,
runs/top_routing.rst). The band between each tile's candidate edge and the
die edge is 7.83 um (29 rows) in top-39 rather than 4.5 um. The floorplan
script starts it at 24 rows, so the rx pin stubs can step around the port
buffers and straps, and grows it by whole rows until every horizontal tile
edge is clear of the M6 straps.

Release 2.0 keeps the spine and the band and takes the smaller tile, so the
die shrinks to 406.512 x 248.940 um in top-47. The band is again 29 rows.
The east margin is 4.59 um rather than 4.32 um because the die width is
rounded up to the 0.432 um step.

For release 2.1 we derived the spine's height again from the congestion map
of top-49 (runs/spine_height_2_1.rst). The horizontal wires fill a band along
each tile edge that deepens toward the merge unit, while the middle of the
spine outside the merge unit uses about a quarter of its tracks. On release
2.0's netlist a 74.52 um spine routed on two placements and kept ``VDD`` and
``VSS`` within the top's 2.0% share, but with the top's clock gates and spare
cells it overflowed the bands on both placements tried, and 79.92 um passed on
one of two. The spine therefore stays at 79.92 um. The floorplan script takes
the spine height as a least value and, of the band and spine heights that keep
the tile edges clear of the M6 straps, takes the one with the lowest die.

The band holds the ``rx_*`` pins and the buffers of the rx ports. Each pin
sits above its tile pin, or on the first track clear of an M5 strap where it
would face one (980 of 5,256 pins in top-39 and 930 in top-47, at most
0.34 um off). The margins at the west and east ends hold the pins of the
spine band.

Pins
^^^^

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ports
     - placement
   * - ``clk``
     - north edge centre, over the middle channel
   * - ``rx_strobe``
     - south edge centre, under the middle channel
   * - ``rx_valid``, ``rx_data``
     - north edge over tiles 0 to 3 and south edge under tiles 4 to 7, each
       bit above its tile's ``cand_*`` pin
   * - ``tx_prompt_*``
     - west edge, spine band
   * - ``tx_disp_*``
     - east edge, spine band
   * - ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, register port
     - west edge, spine band, at the register block
   * - ``scan_en``, ``scan_disp_off``, ``scan_*_cfg``
     - west edge, spine band
   * - chains of tiles 0, 1, 6, 7 and top chains 96 to 107
     - west edge, spine band
   * - chains of tiles 2 to 5
     - east edge, spine band

The floorplan script places ``rx_strobe`` where its longest path to the eight
``cand_strobe`` pins is shortest. It tries the south edge centre first, then
the north edge centre and the middles of the west and east edges, and takes
another place only if it is more than 5 um shorter, so that the north channel
stays with the clock. In top-39 the longest path was 333.7 um from the south
edge against 419.5 um from the west, the next best, and in top-47 317.5 um
against 396.3 um.

The west edge carries 611 pins and the east edge 505, spread over the spine
band on M4 and M6 in turn (y = 91.0 to 169.8 um in top-39, 85.1 to 163.9 um
in top-47). The planned 45 um band gave 1,640 tracks on the two layers, and
the built 79.9 um gives about 2,900.

Power mesh and bumps
^^^^^^^^^^^^^^^^^^^^

M8 (horizontal) and M9 (vertical) carry meshes of ``VDD``, ``VDD_DISP`` and
``VSS`` from bumps on a 50 um pitch. M7 straps tie the meshes to the tiles' M6
supply pins and to the spine's own grid, which has M1 and M2 rails and M5 and
M6 straps like the tiles.

The floorplan script derives the bump array from the die. Sites lie on a
50 um pitch, centred, in as many columns and rows as fit with the whole
16 um pad on the die, and the script stops unless every tile lies under a
block of exactly four sites. On the 2.0 die that gives 8 columns by 5 rows,
350 x 200 um on the 406.5 x 248.9 um die (x = 28.3 to 378.3 um, y = 24.5 to
224.5 um in top-47), two columns and two rows over each tile. In each block
the site nearest the displaced region takes ``VDD_DISP``, the two beside it
``VSS`` and the one diagonal from it ``VDD``. The row over the spine takes
``VDD``. ``VSS`` returns every current, so every tile has two ``VSS`` sites of
its own. M8 and M9 are full, so the share of their straps is the other
lever: ``VDD`` and ``VSS`` take two straps in five each and ``VDD_DISP`` one,
since the regions draw about a seventh of a tile's power (14% in 1.x).

The M7 straps stand where they come nearest the middle of each net's M6 pins
in all eight tiles. Their pitch is the tile pitch over its nearest count to
10.8 um, so that every tile sees its straps at the same place: 101.952 / 9 =
11.328 um in top-47, where 1.x had a fixed 10.8 um. In top-47 they lie within
0.56 um of every ``VSS`` pin's middle, 0.65 um of every ``VDD_DISP`` pin's and
1.81 um of every ``VDD`` pin's. Sign-off draws a tile's current at those
middles, and with the straps placed from the core edge instead, up to 6.3 um
of M6 carried a pin's whole current (runs/top_ir.rst).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - sites
     - ``VSS``
     - ``VDD``
     - ``VDD_DISP``
   * - 1.x: 45 (9 x 5)
     - 20
     - 17
     - 8
   * - 2.0: 40 (8 x 5)
     - 16
     - 16
     - 8

The first plan had 8 x 4 sites (16 ``VSS``, 12 ``VDD`` and 4 ``VDD_DISP``) on a
380 x 195 um die. On the larger die, top-37's first sign-off read 2.3% on
``VDD`` and 2.2% on ``VSS`` at the south-row corners with that plan, which led
to the 45-site array (runs/signoff_top.rst). Its first map, a checkerboard,
left four tiles one ``VSS`` site each and read 2.25% on ``VSS`` (top-38),
which led to the block map above. On the 1.x die the 108 um tile pitch put
the middle one of 9 columns in the channel between tiles 1 and 2, where it
took ``VSS``. The 2.0 die has room for 8 columns only, none of them in a
channel, so ``VSS`` loses those four sites and ``VDD`` the one of them in the
spine row.

Each bump is fed into the mesh across its whole pad rather than at one
point, because M9 is thin and a single feed point crowds the current. Every
M9 strap of the bump's net under its pad is fed at the pad centre and 5 um
either side, which gives 111 feed points on ``VDD``, 126 on ``VSS`` and 30 on
``VDD_DISP`` in top-47. The floorplan script writes them by net, and the drop
is checked on the first placed power run, before the die is frozen. For 2.0
that was the first sign-off power run on the placed and routed top (top-46),
at the windowed peak: ``VDD`` 1.761% and ``VSS`` 1.387% against the top's 2.0%
share (``VDD_DISP`` 3.616% as the command charges it). The die therefore kept
the smaller width and did not fall back to the width that the 1.x array
needs.

Clock
-----

``clk`` enters at the north edge centre and runs down the middle channel to a
root buffer at the spine centre, about 130 um in top-39. A balanced trunk then
takes it to the eight tile clock pins, which sit at the same place on every
tile. The farthest, on tiles 0, 3, 4 and 7, lie about 203 um from the root.
The spine's own flops hang off the same root through a tree whose insertion
matches the tiles' flops. ``cfg_clk`` has its own small tree at the west
end.

Insertion
^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 28 10 10 26 26

   * - segment
     - limit
     - aim
     - measured, release 1.x
     - measured, release 2.0 at SS
   * - tile clock pin to tile flop
     - 350 ps
     - 300 ps
     - 156 ps at SS (tile sign-off, tile-9)
     - 175.9 to 196.4 ps (tile-16, final stage), at most 198.6 ps in flat
       timing (top-47)
   * - chip pin to tile clock pin, channel run included
     - 240 ps
     - 200 ps
     - 218 to 219 ps at SS (top-37)
     - 203.8 to 209.1 ps (top-47, final stage)
   * - chip pin to any flop
     - 590 ps
     - 500 ps
     - 389 ps at SS (top-37)
     - 406.0 ps (top-47, final stage), 441.5 ps in flat timing

The 240 ps is what the 590 ps chip limit leaves over the tile's 350 ps, and it
counts from the chip pin, so the 130 um down the channel is inside it.

The 2.0 figures come from the closing run. The ranges are those of the
flow's final clock reports (``6_final_clock.rpt``), on the flow's own
extraction, and the flat timing of ``make checks.final`` times both levels
together on sign-off's parasitics with the 5% derate, in every mode. At FF
flat timing reads at most 120.8 ps from a tile pin and 263.1 ps from the chip
pin. The tile's sign-off reads a mean of 183.9 ps from the tile pin at SS.
The tile's tree now runs through the clock gates and is deeper than in 1.x,
while the trunk is shorter on the smaller die.

Skew
^^^^

The 100 ps of skew across the chip is shared out as follows, at SS and at FF.

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - share
     - ps
     - measured, release 2.0 at SS (top-47, final stage)
   * - spread of flop arrivals within one tile, or within the spine
     - 60
     - 20.5 in the tile's own run (tile-16), 20.2 in the spine
   * - mismatch between trunk branches
     - 20
     - 5.3 across the eight tile clock pins
   * - spine mean against the tiles' mean
     - 20
     - +15.7
   * - total
     - 100
     - 43.9 over every flop of the chip, 43.5 in flat timing

The registers at every port of a level are held within 20 ps of that level's
mean arrival. Sign-off would allow 46 ps (5% of the period), but two port
registers at +46 and -46 ps on the two ends of an edge link would use 92 ps
of the chip's skew, and the tile alone never sees the hold risk that this
hides. The 20 ps figure keeps that case inside the shares above, and the
port budgets below carry the rest. In the closing run's final clock reports
at SS the tile's 1,006 port registers lie within -5.3 to +9.9 ps of its mean
and the top's 858 within -11.1 to +8.6 ps. At FF the chip's skew is 27.7 ps
in the final clock report and 25.7 ps in flat timing.

Clock gates
^^^^^^^^^^^

Each tile has 140 ICGx1 cells, the 139 register gates that the specification
lists under Clock gates (new in 2.0) and the region's gate
``u_disp_clock_gate``. The tree is built through them. Each gate is placed
near its registers, and the tree behind it is balanced with the registers
that stay on ``clk``, such as the candidate input registers and the list
register. The 32 gates of ``u_disp`` sit in the region
on ``VDD_DISP`` behind the region's gate, which is always on and sits outside
the region.

A gate's clock pin therefore sees the edge earlier than its registers, by the
delay of the tree behind it. For a gate at the leaf level that is about
120 ps at SS. In the trial's routed tile (gate-2, runs/gating_trial.rst) the
gates' clock pins saw the edge at 82 ps against a mean of 204.6 ps at the
registers. The enable of a gate has that much less than a cycle, and its
gating check is timed like a register's setup in every mode at SS and FF.
The candidate input registers, whose enable ``cand_strobe`` arrives 660 ps
after the mean, stayed on their multiplexers in 2.0 for this reason, since
their gates' check missed by 27.5 ps at SS in the trial. In 2.1 each of their
36 gates is an ICGx5 that drives its registers directly, with buffers ahead
of its clock pin to bring its registers to the mean arrival, so the gate sees
the edge with its registers, and the check meets (runs/tile_tree_2_1.rst). In a hold path of the
closing run's flat timing at SS, the edge reaches the gate of tile 3's
``g_edge[2]`` registers at about 303 ps and the registers at 403.3 ps, one
gate and two buffers later.

Hold between gated and free registers is read in flat timing, over the
38,448 gated and 11,098 free registers of the chip (the 806 ungated flops
of each tile and the top's 4,650). In the closing run the
worst hold from a free register into a gated one is +16.5 ps at SS and
+8.7 ps at FF, and from a gated register into a free one +34.0 ps and
+10.3 ps, the same in every mode.

Port budgets between the levels
-------------------------------

The tile's ports are budgeted against the mean clock arrival at its
registers. The budgets split the chip's 415 ps input and 460 ps output delays
and the 924 ps period between the two levels.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - ports (ns)
     - input max
     - input min
     - output max
     - output min
   * - ``cand_valid``, ``cand_data``
     - 0.460
     - 0.000
     - 
     - 
   * - ``cand_strobe``
     - 0.660
     - 0.000
     - 
     - 
   * - ``edge_in_valid``, ``edge_in_data``, ``edge_kill_in``
     - 0.500
     - 0.010
     - 
     - 
   * - ``par_*``, ``ctl_disp_off``, ``ctl_disp_rst``, ``rst``
     - 0.500
     - 0.010
     - 
     - 
   * - ``edge_out_valid``, ``edge_out_data``, ``edge_kill_out``
     - 
     - 
     - 0.600
     - -0.040
   * - ``list_*``
     - 
     - 
     - 0.600
     - -0.040

They are derived as follows.

* ``cand_*`` get 45 ps of top wire over the 415 ps link budget, since each
  ``rx_*`` pin sits 7.8 um above its tile pin (top-39).
* ``cand_strobe`` gets 245 ps for the tree from the south edge to eight
  tiles, whose longest path is about 334 um (top-39) and 317.5 um in
  top-47.
* A tile-to-tile link spends about 300 ps inside the driving tile, 200 ps of
  top wire and 400 ps inside the receiving tile. The receiving tile sees
  300 + 200 = 500 ps outside, and the driving tile sees 200 + 400 = 600 ps.
  Inside each tile that leaves 924 - 600 = 324 ps and 924 - 500 = 424 ps, and
  each loses 28 ps of uncertainty and its OCV derate.
* ``par_*``, ``ctl_*`` and ``rst`` come straight from spine registers, so the
  500 ps covers one clock-to-output and the spine wire. ``list_*`` go to the
  list input registers under each tile, about 25 um away. Both take the link
  budgets, which leaves them margin.
* The driving tile holds its outputs at least 40 ps past its mean arrival, and
  the receiving tile expects only 10 ps. The 30 ps between them covers 20 ps
  of trunk mismatch and leaves 10 ps of margin.

The tile also keeps 6 ps more hold margin than it needs alone, because hold
inside a block reads a few ps worse in flat timing than in the block's own
run. The flat timing across the hierarchy is the project's own check.

The rx budget as laid out (new in 1.2)
--------------------------------------

Release 1.2 puts an AND gate from the sector masks on every ``rx_valid`` bit,
after the port buffer and its hold buffer and ahead of the tile pin. The
table restates the ``cand_valid`` budget from flat timing of both levels
with the sign-off parasitics, release 1.1 (top-44) against the ECO (eco-7,
``runs/eco_sector_mask.rst``). The top's share is the latest arrival at the
tile pins' nets from the ``rx_valid`` inputs alone, less the 415 ps input
delay and the mean arrival at the top's registers (383.6 ps and 382.8 ps at
SS).

.. list-table::
   :header-rows: 1

   * - ``rx_valid`` to the tiles' candidate registers
     - release 1.1
     - release 1.2
   * - latest arrival at a tile pin's net, SS
     - 884.0 ps
     - 909.3 ps
   * - top's share of the input path, SS
     - 85.4 ps
     - 111.5 ps
   * - earliest arrival at a tile pin's net, FF
     - 223.6 ps
     - 235.3 ps
   * - worst setup slack, SS
     - +203.6 ps
     - +184.8 ps
   * - worst hold slack, FF
     - +20.0 ps
     - +27.4 ps

The gate costs 25.3 ps at the latest arrival, less than the 35 to 40 ps
planned, because the worst input moved from ``rx_valid[40]`` to
``rx_valid[30]``. The top's share was already 85 ps in release 1.1 rather
than the 45 ps planned above, since the hold buffers on the ``rx`` inputs sit
on this path too. Measured against the tiles' mean arrival, ``cand_valid``
arrives up to 542 ps after it in release 1.2 (516 ps in release 1.1), over
the tile's 460 ps input budget. The tile's own path from ``cand_valid`` to
its candidate registers is short, so flat timing, the project's check of
this budget, still leaves 184.8 ps at SS. ``rx_data`` and ``rx_strobe`` are
unchanged by the ECO.

IR drop
-------

The limit is 3% static drop on each rail at 1.25 times the peak workload's
power. Drops of the two levels add, and a static drop scales with the current,
so we share the limit at the workload's own power.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 24 32

   * - level
     - at the workload
     - at 1.25 times
     - measured, release 1.x
     - measured, release 2.0
   * - tile, each rail
     - 0.4%
     - 0.5%
     - 0.36% (tile sign-off, tile-9)
     - ``VDD`` 0.376%, ``VDD_DISP`` 0.287%, ``VSS`` 0.342% (tile sign-off,
       tile-16)
   * - top, each rail
     - 2.0%
     - 2.5%
     - 1.96% on VSS, flow estimate (top-37)
     - ``VDD`` 1.761%, ``VSS`` 1.387% (sign-off, top-46 and top-47)
   * - sum
     - 2.4%
     - 3.0%
     - 2.32%, 2.90% at 1.25 times
     - at 1.25 times: ``VDD`` 2.671%, ``VDD_DISP`` 1.020% (the region's
       share), ``VSS`` 2.162% (``make checks.ir``, tile-18 and top-49)

The tile's share is small because its grid is dense and its current short.
The top's share has to cover 406 um of M8 and M9 from 50 um bumps (432 um in
1.x). Sign-off checks each level's share at the workload's power. The
project's own script gives the sum at 1.25 times. The 2.0 figures are taken
at the peak workload's window of crossings (931.854 to 2962.806 ns), the 1.x
figures at the power of the whole run, which includes its reset and set-up.

Cell thresholds
---------------

Synthesis may use LVT, RVT and SLVT cells. SLVT cells are capped at 28% of the
cells of each level. The chip's share is the mean of the levels' shares
weighted by cell count (eight tiles and the top), so it cannot exceed 28% when
both levels meet the cap. The project's own script measures the share on each
level's final netlist.

Latency as placed
-----------------

The pipeline of the specification gives 12 edges to the prompt list and 13 to
the displaced list against a limit of 16. The table shows where each stage
sits, and so which stages carry long wires.

.. list-table::
   :header-rows: 1
   :widths: 12 48 40

   * - edge
     - registers
     - place
   * - 0
     - candidate input registers
     - tile, north band
   * - 1
     - ``edge_in``, delayed own candidates, ``par_*`` port registers
     - tile, south centre and middle
   * - 2 to 6
     - matrix, keys, win counts, best-two select
     - tile, middle, south-west and region
   * - 7
     - prompt list register, displaced output registers
     - tile, always-on rows and region
   * - 8
     - displaced list register, top list input registers (prompt)
     - tile rows, spine under each tile
   * - 9 to 11
     - list input registers (displaced), merge compares, counts, select
     - spine, under each tile and at the centre
   * - 12, 13
     - prompt and displaced output registers
     - spine, west and east ends

Two stages carry wires across the spine. The merge compares at edge 9 read
list input registers up to 142 um from the centre, and the output registers
at edges 12 and 13 sit up to 185 um from the merge. If either misses the
period at placement, a register stage in the spine takes one of the three
spare edges, and the latency rises to 13 and 14.
