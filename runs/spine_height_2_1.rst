Spine height for release 2.1
============================

Releases 1.x and 2.0 kept a 79.92 um spine, taken in 1.x from the overflow of a few single placements on
the larger 1.x tile (``top_routing.rst``). For release 2.1 we read the congestion of release 2.0's closing
run (top-49), laid the top out at lower heights, and took the lowest height that passes all three bars:

* the route stage's overflow check after repair and spreading (no gcell more than 3 tracks over the
  adjusted capacity, none over its real capacity), followed by a detailed route with no violation, on two
  placements (``PLACE_SEED`` 1 and 2)
* setup slack at placement no worse than -46 ps (5% of the 924 ps period)
* sign-off's ``ir`` check on the finished layout with the bump array that its die gives: ``VDD`` and
  ``VSS`` within the top's 2.0% share, and ``VDD_DISP`` within it by ``scripts/ir_scaled.py`` at the
  region's share of a tile's power

A strict reading of "no overflow" fails every height, 2.0's included: top-49 left 187 tracks over the
adjusted capacity after repair and 154 after spreading, all within the reserve, and routed clean. The
route stage's own check is therefore the bar.

Every run used 4 threads, one layout at a time, and ran the stage scripts into its own build folder
(``build/trial_<height>``, in the scratch copy for the 2.1 runs), not through make. The name of a run gives
the requested height, and ``b`` marks the second placement seed. The first reading (``spine-*``) took
release 2.0's top netlist and tile views from the closing run of record (8194de9) with the floorplan of
47293cc. The second (``spine21-*``) took the 2.1 netlist, described below.

Where the spine is full
-----------------------

The route stage of top-49 ended with 148 gcells over the adjusted capacity, every one on a horizontal
edge. Of their 154 tracks, 123 lay between y = 80 and 105 um, at the south row's spine edge (84.51 um) and
mostly at x = 120 to 200 um, and 31 along the north row's edge::

   [INFO GRT-9010] 186 gcell edges exceed the adjusted capacity by 187 tracks; all have free tracks.
   route: 154 tracks over the adjusted capacity in 148 gcells, at most 2 in one, within the reserve

The routed wires of top-49 show the cause. At a vertical cut through the merge unit (x = 178 um) 1,252
horizontal wires cross the spine on M4 and M6, and 663 short ones on M2. They are not spread over the
height. Each tile's list and edge wires turn along the spine next to the tile's edge and run toward the
merge unit, so the horizontal tracks are full in a band along each tile edge that deepens from the ends
of the spine to the centre, and nearly empty between the bands outside the merge unit. The use of the M4
and M6 tracks below was counted from the horizontal wires of top-49's routed DEF in 2 x 1 um bins and
averaged over 5 um bands between the tile edges at x = 120 to 240 um:

.. list-table::
   :header-rows: 1

   * - band from the south edge (um)
     - 0-5
     - 5-10
     - 10-15
     - 15-20
     - 20-25
     - 25-50
     - 50-55
     - 55-60
     - 60-65
     - 65-70
     - 70-75
     - 75-80
   * - mean use
     - 50%
     - 40%
     - 43%
     - 46%
     - 38%
     - 23 to 25%
     - 40%
     - 45%
     - 37%
     - 34%
     - 33%
     - 47%

The middle 25 um of the spine uses a quarter of its tracks, so a lower spine was worth trying. The bands at
the edges do not shrink with it, though, and every lower spine below showed its overflow in them.

Heights that the floorplan can take
-----------------------------------

The floorplan grows the candidate band and the spine by whole rows until every tile edge is clear of the
top's M6 strap pairs, every 5.4 um. It used to take the first band that fitted before it added a spine
row, so a requested height between the fitting spans grew the band on both sides instead: 72 um gave a
72.36 um spine on a 37-row band and a die 245.70 um high, taller than that of a 74.52 um spine on the
29-row band (243.54 um). The floorplan now takes the lowest die among the fits, then the tallest spine,
and ``SPINE_HEIGHT`` is the least spine that it accepts. With the 76.68 um tile of 2.0 the spines on the
29-row band are 63.99 to 65.88, 69.12 to 71.01, 74.52 to 76.41 and 79.92 to 81.81 um.

First reading, release 2.0's netlist
-------------------------------------

Overflow is in tracks over the adjusted capacity: after the first global route, after the repair, and at
the check after the spreading rounds. The die is 406.512 um wide in every run, and every die keeps the
8 x 5 bump array (16 ``VDD``, 16 ``VSS`` and 8 ``VDD_DISP`` sites, 111, 126 and 30 feed points).

.. list-table::
   :header-rows: 1

   * - run
     - spine (um)
     - band (rows)
     - die height (um)
     - setup at placement (ps)
     - overflow
     - worst gcell
     - detailed route
   * - top-49 (2.0)
     - 79.920
     - 29
     - 248.940
     - +57.9
     - 201, 187, 154
     - 2
     - clean
   * - spine-64
     - 63.990
     - 29
     - 233.010
     - +81.2
     - 1,362, 1,137, 1,665
     - 4
     - not run
   * - spine-68
     - 68.040
     - 33
     - 239.220
     - +37.7
     - 1,019, 721, 1,323
     - 4
     - not run
   * - spine-71
     - 71.010
     - 29
     - 240.030
     - +32.8
     - 710, 584, 689
     - 4
     - not run
   * - spine-71b
     - 71.010
     - 29
     - 240.030
     - +59.6
     - 655, 623, 813
     - 4
     - not run
   * - spine-72
     - 72.360
     - 37
     - 245.700
     - +32.0
     - 3,177, 1,561, 946
     - 3
     - clean
   * - spine-72b
     - 72.360
     - 37
     - 245.700
     - +60.9
     - 3,801, 3,793, 2,251
     - 4
     - not run
   * - spine-74
     - 73.980
     - 31
     - 244.080
     - +68.8
     - 3,171, 1,527, 943
     - 4
     - not run
   * - spine-74b
     - 73.980
     - 31
     - 244.080
     - +70.7
     - 1,149, 631, 303
     - 2
     - clean
   * - spine-74.5
     - 74.520
     - 29
     - 243.540
     - +59.3
     - 248, 217, 224
     - 2
     - clean
   * - spine-74.5b
     - 74.520
     - 29
     - 243.540
     - +56.9
     - 278, 224, 307
     - 2
     - clean
   * - spine-76
     - 75.870
     - 29
     - 244.890
     - +67.5
     - 406, 290, 328
     - 3
     - clean
   * - spine-76b
     - 75.870
     - 29
     - 244.890
     - +57.3
     - 399, 332, 369
     - 3
     - clean

Placed timing passed by a wide margin at every height, so congestion decides. Below 74.52 um no height
passed on both placements. Spine-64 and spine-68 overflowed along both tile edges over x = 120 to 220 um,
the same places as top-49 with five to ten times the tracks, and the spreading rounds there added overflow
rather than removing it (721 tracks after repair and 1,323 after spreading in spine-68). The spans of
72.36 and 73.98 um passed on one placement each and failed on the other by thousands of tracks, which is
the spread from draw to draw that ``top_routing.rst`` saw in 1.x. Spine-74.5 and spine-74.5b stay near
top-49's figures.

Static drop
-----------

The drop was taken on the first placement of the heights that passed the route check there, by ``signoff run
build/so_cfg_<height>.toml --only ir --out build/so_ir_<height>``, where ``so_cfg_<height>.toml`` is
``signoff/muon_sorter.toml`` with the trial's final DEF and bump feed points in place of the build's. The
tiles were charged with the 14.76 mW of release 2.0's tile sign-off, copied into
``build/signoff/sorter_tile``. Each run took 16 to 22 minutes. The ``VDD_DISP`` row is the command's figure,
which charges every tile's whole power to that rail; the project's figure at the region's 14.6% share is
beside it.

.. list-table::
   :header-rows: 1

   * - run
     - die height (um)
     - ``VDD``
     - ``VSS``
     - ``VDD_DISP``, command
     - ``VDD_DISP`` at 14.6%
   * - top-49 (2.0)
     - 248.940
     - 1.7611%
     - 1.3871%
     - 3.6156%
     - 0.528%
   * - spine-72
     - 245.700
     - 1.9547%
     - 1.3814%
     - 3.6437%
     - 0.533%
   * - spine-74.5
     - 243.540
     - 1.842%
     - 1.3931%
     - 3.2803%
     - 0.480%
   * - spine-76
     - 244.890
     - 1.7967%
     - 1.3943%
     - 3.6946%
     - 0.540%

The worst ``VDD`` node is the supply pin of tile 4, or of tile 3 above it in spine-74.5. The bump rows are
centred on the die, so as the die comes down the outer rows move away from the tiles' ``VDD`` pins: 22.96
um from that pin in top-49, 24.99 um in spine-76, 25.66 um in spine-74.5 and 26.74 um in spine-72, whose
deeper band moved the tiles as well. The drop follows that distance.

The flow's own estimate at the finish stage does not follow sign-off closely enough to stand in for it:
top-49 reads ``VDD`` 1.46% and ``VSS`` 1.90% there against sign-off's 1.76% and 1.39%, and spine-72
1.49% and 1.90% against 1.95% and 1.38%. It charges every tile one assumed power at SS and 0.63 V, where
sign-off takes each instance's workload power at TT.

On release 2.0's netlist the lowest height that passes all three bars is therefore 74.52 um, with a die of
406.512 x 243.540 um, 5.4 um (2.2%) lower than 2.0's. Its drop, from ``build/so_ir_74.5``:

.. code-block:: text

   drop/VDD:      1.842 % (at most 2), 12.9 mV at u_tile3 (346.531, 196.107)
   drop/VDD_DISP: 3.2803 % (at most 2), 23 mV at u_tile4 (381.915, 60.933)
   drop/VSS:      1.3931 % (at most 2), 9.75 mV at u_tile6 (152.145, 47.817)

``scripts/ir_scaled.py`` takes ``VDD_DISP`` at 0.480%, and gives 2.772%, 0.958% and 2.169% for the sum of
both levels at 1.25 times, against 3%.

Second reading, the 2.1 netlist
-------------------------------

The 2.1 netlist was taken from the spare cell work at 76cf50a and the top's clock gates at 1093d90,
merged into a scratch copy outside the repository (the two conflict only in the specification), with the
floorplan of 47293cc, and synthesized there (15,846 cells before layout, SLVT 5.9%). The tile views were
those of the tile with spares (92.394 x 77.220 um), copied from that work's build. The floorplan adds
1,354 spare cells in 62 clusters.

.. list-table::
   :header-rows: 1

   * - run
     - spine (um)
     - die (um)
     - setup at placement (ps)
     - overflow
     - worst gcell
     - detailed route
   * - spine21-74.5
     - 74.520
     - 409.536 x 244.620
     - +46.4
     - 6,923, 6,481, 4,324
     - 5
     - not run
   * - spine21-74.5b
     - 74.520
     - 409.536 x 244.620
     - +58.3
     - 3,826, 2,239, 2,026
     - 5
     - not run
   * - spine21-80
     - 79.920
     - 409.536 x 250.020
     - +54.6
     - 804, 646, 817
     - 4
     - not run
   * - spine21-80b
     - 79.920
     - 409.536 x 250.020
     - +46.4
     - 827, 625, 626
     - 3
     - clean

Both dice keep the 8 x 5 bump array. The overflow lies in the same bands along the tile edges at x = 120
to 200 um as in top-49. To see which change fills them, each was laid out alone at 74.52 um on one
placement: the clock gates on release 2.0's tile (1,235, 1,172 and 1,509 tracks, 4 in the worst gcell)
and the spares with their tile (3,386, 1,487 and 1,000, 4 in the worst gcell). Each fails alone, and
together they fail by far more. The gates add the trees behind 56 gates in the merge unit and under the
tiles, and of the 1,354 spares, 141 stand in the 20 um bands along the tile edges at x = 120 to 240 um in
spine21-80 (53 of the grid clusters and 88 of the clusters beside the list input registers), where the
list wires turn.

Choice
------

No height below 2.0's passes the route check on the 2.1 netlist, so the spine stays at 79.92 um
(``SPINE_HEIGHT`` 80) and the die at the height that the 2.1 tile gives with it. The static drop was
therefore not run on the 2.1 netlist. The floorplan's new choice of band and spine leaves the 2.0
floorplan and its bump feed points exactly as they were.

The 2.1 netlist is close to the bar at 79.92 um as well: spine21-80 missed the route check by one track in
one gcell, and spine21-80b passed with 3, at the reserve. Release 2.0's own top passed with 2 (top-49).
The spares in the edge bands and the gates' trees in the merge unit are where tracks can be won back. If
they move, 74.52 um is the height to try again, since it passed every bar on release 2.0's netlist.

The release's netlist
---------------------

The merged 2.1 design (the tile's input gates and trees as well, tile 91.854 x 76.680 um) showed the same
edge at 79.92 um. top-50 stopped at the route check with 858 tracks over in 751 gcells and one gcell 4
over, at x = 160.7, y = 90.1 um in the south row's edge band beside the merge unit::

   Error: route.tcl, 98 global route leaves 858 tracks over the adjusted capacity in 751 gcells, 4 in the worst

Of its spares, 140 stood in the edge bands at x = 110 to 210 um: 96 of the always-on grid, whose two
rows sat 20 um from each tile edge, and 44 in the list input clusters 10 um from it. Both were moved to 23
um from the tile edges (``spare_edge_clearance``), out of the fullest tracks and still within the 30 um
reach. top-52, at 79.92 um with that change, passed with 365 tracks in 318 gcells, 3 in the worst, and
routed clean. top-51, the same netlist with the spine at the next height that clears the straps (81.81
um), passed with 292 tracks and 3 in the worst; the lower spine was kept. The closing run's top (top-53)
is the record's figure for the kept height.

The kept height did not hold. top-54, the same design with the merge unit's register arrays packed (a
fix of the RTL that moves the merge unit's cells), stopped at the route check with one gcell 4 over at
79.92 um, this time in the north edge band (908 tracks in 812 gcells). The same design at 81.81 um, the
next height that clears the straps (top-55), passed with 367 tracks in 335 gcells and 3 in the worst, and
routed clean. The 2.1 netlist passed at 79.92 um on two placements of five (spine21-80b, top-53) and
failed on three (spine21-80, top-50, top-54), so the spine is now 81.81 um (``SPINE_HEIGHT``), on a die
of 406.512 x 250.830 um with the same 8 x 5 bump array. Its static drop has not been taken yet; the next
closing run gives it.

What was not run
----------------

* The trials ran outside make, on netlists and tile views that were not committed in this form, and none
  was signed off beyond its ``ir`` check. No trial reached the final checks, the picture or the views.
* Each height had one or two placements. ``top_routing.rst`` and the 72.36 um pair above show that one
  draw can differ from the next by thousands of tracks.
* The static drop of the 2.1 netlist, and the drop at 73.98 um, were not taken.
* The tiles were charged with release 2.0's tile power (14.76 mW) in every ``ir`` run.
