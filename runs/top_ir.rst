Static drop at the top
======================

Top-38 missed the top's 2.0% share on both always-on rails::

   FAIL  ir           0 of 3 items passed
         fail drop/VDD: 2.0563 % (at most 2), at u_tile3 (368.362, 210.147)
         fail drop/VSS: 2.253 % (at most 2), at u_tile6 (161.919, 51.057)

Where the drop sits
-------------------

Sign-off's drop analysis gives each hardened tile one supply node a net, and both worst places are such
nodes. Its current file shows how a tile's current is drawn: at the middle of each of the tile's M6
supply pins, which on VDD lie at x = 26.838 um (the seven rows beside the displaced region) and
49.167 um in the tile, on VSS at 49.167 um, and on VDD_DISP at 75.033 um. The top's M7 straps (one of
each net every 10.8 um, placed from the core edge) crossed those pins 4.5 and 6.3 um away from the middle
in tile 3, so the whole current of a pin ran through up to 6.3 um of 0.288 um M6 at 0.38 ohm a square
(about 8 ohms, 1.1 mA). In the probe run on the old map that segment alone accounts for about 9 of tile
3's 14.4 mV.

The bump map added to it on VSS. The checkerboard put the eight VDD_DISP sites on VSS places in the west
half and on VDD places in the east half, so tiles 0, 1, 6 and 7 had one VSS site above them and tiles
2 to 5 one VDD site, although VSS returns every current (about 0.22 A against 0.20 A on VDD).

Fix
---

* M7 straps: each net's straps now stand where they come nearest the middle of that net's tile pins in
  all eight tiles (VDD at 6.240 um past the core edge, VSS at 6.992 um, VDD_DISP at 0.000 um, every
  10.8 um), at most 1.02, 1.03 and 0.73 um from a pin's middle. The floorplan stops if a strap is not
  where it was aimed. The M7 metal stays at three 0.544 um straps in 10.8 um.
* Bumps: under each tile's block of four sites, the site nearest the displaced region takes VDD_DISP,
  the two beside it VSS, and the one diagonal from it VDD. The spine row takes VDD and the channel
  column VSS. That gives 17 VDD, 20 VSS and 8 VDD_DISP sites (18, 19 and 8 before).

Results
-------

Both probes ran ``signoff run --only ir`` with the tile's power given as 17.084 mW (the tile's own
sign-off figure) in a scratch configuration, because the tile's run in the build then held only its
power check, and the top's check took each tile at 0.0 W from such a run (a run without the tiles read
0.50% on VDD).

.. list-table::
   :header-rows: 1

   * - run
     - layout
     - VDD
     - VSS
     - VDD_DISP (sign-off, whole tile power)
   * - top-38
     - checkerboard, M7 from the core edge
     - 2.06% at u_tile3
     - 2.25% at u_tile6
     - 6.31%
   * - probe on top-39's grid
     - as top-38
     - 2.06% at u_tile3
     - 2.25% at u_tile6
     - 6.31%
   * - probe on top-40
     - new map, M7 over the pin middles
     - 1.73% at u_tile1
     - 1.32%
     - 5.25%

On top-40 the worst VDD node is tile 1's, whose one VDD site lies 23 to 45 um west of its pin middles;
most of the rest is spreading in the M8 and M9 mesh from one site a tile. The tile's own figures (0.358%
VDD, 0.360% VSS, 0.251% VDD_DISP, tile-10) add to 2.09% on VDD and 1.68% on VSS, or
2.61% and 2.10% at 1.25 times, against 3%. The closing run's figures replace these in the README. The
flow's figures of top-40 after extraction: setup +42.1 ps at SS, hold +7.5 ps at FF, 303 tracks over the
global router's adjusted capacity, at most 2 in a gcell.

Retry of the open row
---------------------

The ``VDD_DISP`` row was tried again on signoff 1.6d with ``signoff run signoff/muon_sorter.toml --only
power,ir -j 4`` on the closing run's build (commit 0107f49, top-43), in 8.6 minutes. The check still draws
each tile's whole power from every supply net of the tile::

    note: each sorter_tile counts with the 17.08 mW of its own run
    fail drop/VDD_DISP: 5.2456 % (at most 2), 36.7 mV at u_tile6 (187.785, 66.873)

``drop/VDD`` (1.7293% at ``u_tile1``) and ``drop/VSS`` (1.3153% at ``u_tile7``) are the closing run's
figures, so nothing else moved. The row stays open with the same reason.
