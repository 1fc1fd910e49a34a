Runs
====

Each row is one run of the tile flow (tile-N) or the top flow (top-N). Setup slack is the worst
at SS and hold slack the worst at FF, both in the functional mode on parasitics extracted from the
routed layout, unless the row says otherwise. Overflow is the global router's count over its adjusted
capacity, in the unit that the row gives, and from top-7 on it is taken after the repair at global
route. Area is the cell area that the timer reports, with the tiles in top rows. Records of the runs
that decided something are listed below the table.

.. list-table::
   :header-rows: 1

   * - run
     - source
     - stage reached
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - area (um2)
   * - tile-1
     - 1e342a0
     - 6_final, views
     - +48.4 (no wires seen)
     - 0
     - -28.7 (no wires seen)
     - 3 edges, free tracks left
     - 0
     - 4340
   * - tile-1, read back
     - 1e342a0
     - 5_route, extracted again
     - +10.7
     - 0
     - +3.2
     - as tile-1
     - 0
     - 4340
   * - tile-2
     - working tree after 1e342a0
     - 6_final, views, picture
     - +7.8
     - 0
     - +8.7
     - 3 edges, free tracks left
     - 0
     - 4338
   * - tile-3
     - working tree after 1e342a0
     - 6_final, views, picture
     - +13.9
     - 0
     - +8.3
     - 9 edges, free tracks left
     - 0
     - 4363
   * - tile-4
     - working tree after 1e342a0
     - 6_final, views, picture
     - +6.9
     - 0
     - +8.6
     - 5 edges, free tracks left
     - 0
     - 4363
   * - tile-5
     - working tree after 13e8bd9
     - 6_final, views, picture
     - +3.4
     - 0
     - +8.4
     - none
     - 0
     - not recorded
   * - tile-6
     - 4f5d056
     - 6_final, views, picture
     - +4.4
     - 0
     - +8.6
     - none
     - 0
     - not recorded
   * - tile-7
     - 8b652d7
     - 6_final, views, picture
     - +20.0
     - 0
     - +8.7
     - none
     - 0
     - not recorded
   * - tile-8
     - 01c3760
     - 6_final, views, picture
     - +18.9
     - 0
     - +8.6
     - none
     - 0
     - 4304
   * - tile-9
     - 9c442cd
     - 6_final, views, picture; sign-off PASS
     - +16.7 (sign-off +17.3)
     - 0
     - +8.6 (sign-off +8.4)
     - none
     - 0
     - 4336
   * - top-1
     - working tree after 1e342a0
     - 5_route (spine 45 um)
     - +13.4 (global route)
     - 0
     - +7.7 (global route)
     - 27,663 tracks
     - 2,160
     - not read
   * - top-5
     - working tree after 1e342a0
     - 6_final, GDS, picture
     - +9.0
     - 0
     - +5.0
     - 2,460 tracks, free tracks left
     - 179
     - 69,732 with the tiles
   * - top-6
     - working tree after 1e342a0
     - 6_final, GDS, picture
     - +7.0
     - 0
     - +6.7
     - 2,282 tracks, free tracks left
     - 179
     - 69,871 with the tiles
   * - top-7
     - working tree after 1664d7f
     - global route (old tile views)
     - +29.6 (global route)
     - 0
     - +6.0 (global route)
     - 1,451 tracks
     - not routed
     - 70,016 with the tiles
   * - top-8
     - working tree after 1664d7f
     - global route, stopped on overflow
     - +7.5 (global route)
     - 0
     - +6.7 (global route)
     - 1,869 tracks
     - 181 in a trial route outside the flow
     - 69,632 with the tiles
   * - top-9
     - working tree after 1664d7f
     - global route (spine 74 um)
     - -13.7 (global route)
     - -33.6
     - +7.9 (global route)
     - 767 tracks
     - not routed
     - 69,625 with the tiles
   * - top-10
     - working tree after 1664d7f
     - global route (spine 74 um, M6 pitch 10.8 um)
     - +20.6 (global route)
     - 0
     - +7.9 (global route)
     - 749 tracks
     - not routed
     - 69,632 with the tiles
   * - top-11
     - working tree after 1664d7f
     - global route (spine 80 um)
     - +1.2 (global route)
     - 0
     - +7.9 (global route)
     - 416 tracks
     - not routed
     - 69,481 with the tiles
   * - top-12
     - working tree after 1664d7f
     - global route (spine 80 um, sparse cells over the edge pins)
     - +14.0 (global route)
     - 0
     - +6.9 (global route)
     - 810 tracks
     - not routed
     - 69,681 with the tiles
   * - top-13
     - working tree after 1664d7f
     - global route (spine 88 um)
     - +4.2 (global route)
     - 0
     - +6.6 (global route)
     - 707 tracks
     - not routed
     - 69,862 with the tiles
   * - top-14
     - working tree after 1664d7f
     - placement (south row R180), clock stage failed
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not read
   * - top-15
     - working tree after 4f5d056
     - global route, stopped on overflow (tile-6, spine 80 um)
     - +22.5 (global route)
     - 0
     - +6.7 (global route)
     - 380 tracks
     - not routed
     - 69,633 with the tiles
   * - top-16
     - working tree after 31e2ffc
     - global route, stopped on overflow (tile-7, spine 80 um)
     - +28.2 (global route)
     - 0
     - +8.3 (global route)
     - 456 tracks
     - not routed
     - 69,729 with the tiles
   * - top-17
     - working tree after 31e2ffc
     - global route (density 0.40)
     - +47.1 (global route)
     - 0
     - +8.5 (global route)
     - 458 tracks
     - not routed
     - 69,769 with the tiles
   * - top-18
     - working tree after 31e2ffc
     - global route (density 0.40, spine 72 um)
     - +4.6 (global route)
     - 0
     - +7.8 (global route)
     - 605 tracks
     - not routed
     - 69,365 with the tiles
   * - top-19
     - working tree after 31e2ffc
     - global route (density 0.40, pin band 1.35 um)
     - +46.1 (global route)
     - 0
     - +7.7 (global route)
     - 147 tracks
     - not routed
     - 69,650 with the tiles
   * - top-20
     - working tree after 31e2ffc
     - global route (density 0.40, pin band 2.7 um)
     - +34.3 (global route)
     - 0
     - +8.2 (global route)
     - 98 tracks
     - not routed
     - 69,515 with the tiles
   * - top-21
     - working tree after 31e2ffc
     - global route (pin band 2.7 um)
     - +24.1 (global route)
     - 0
     - +9.0 (global route)
     - 82 tracks
     - not routed
     - 69,790 with the tiles
   * - top-22
     - working tree after 31e2ffc
     - global route (density 0.40, pin band 4.05 um)
     - +30.8 (global route)
     - 0
     - +7.9 (global route)
     - 510 tracks
     - not routed
     - 69,687 with the tiles
   * - top-23
     - working tree after 31e2ffc
     - global route, stopped on overflow (pin band 2.7 um)
     - +24.1 (global route)
     - 0
     - +9.0 (global route)
     - 82 tracks
     - not routed
     - 69,790 with the tiles
   * - top-24
     - working tree after 3606677
     - global route, stopped on overflow (tile-8, merge padding 1)
     - +34.0 (global route)
     - 0
     - +6.9 (global route)
     - 1,759 tracks
     - not routed
     - not read
   * - top-25
     - working tree after 3606677
     - global route (merge padding 2)
     - +38.7 (global route)
     - 0
     - +6.9 (global route)
     - 128 tracks
     - not routed
     - not read
   * - top-25, routed outside the flow
     - working tree after 3606677
     - 5_route, finish and ECO in a trial folder
     - +50.5
     - 0
     - -4.4, +8.9 after the ECO
     - 128 tracks
     - 0
     - 69,732 with the tiles
   * - top-26
     - working tree after 3606677
     - global route (merge padding 3)
     - +33.1 (global route)
     - 0
     - +7.6 (global route)
     - 637 tracks
     - not routed
     - not read
   * - top-27
     - working tree after 3606677
     - global route (merge padding 0)
     - +35.3 (global route)
     - 0
     - +7.5 (global route)
     - 685 tracks
     - not routed
     - not read
   * - top-28 to top-31
     - working tree after 3606677
     - global route (merge padding 2, placer seeds 2 to 5)
     - +24.4 to +41.0 (global route)
     - 0
     - +6.7 to +9.0 (global route)
     - 491 to 600 tracks
     - not routed
     - not read
   * - top-32 to top-34
     - working tree after 3606677
     - global route (placer routing target 0.8 or 0.7)
     - +21.0 to +55.7 (global route)
     - 0
     - +7.9 to +8.7 (global route)
     - 637 to 983 tracks
     - not routed
     - not read
   * - top-35
     - working tree after 3606677
     - global route, stopped on overflow (merge padding 2, eight spreading rounds)
     - +41.7 (global route)
     - 0
     - +8.0 (global route)
     - 328 tracks
     - not routed
     - 69,662 with the tiles
   * - top-36
     - working tree after 3606677
     - global route (as top-35, placer seed 2)
     - +21.0 (global route)
     - 0
     - +7.8 (global route)
     - 133 tracks
     - not routed
     - 69,569 with the tiles
   * - tile-9, rebuilt
     - 5a39c12, clean checkout
     - 6_final, views with pin wires in the abstract; sign-off PASS
     - +16.7
     - 0
     - +8.6
     - none
     - 0
     - 4336
   * - top-37
     - e196014
     - 6_final, GDS; first whole sign-off (signoff_top.rst)
     - +48.0
     - 0
     - +8.3
     - 328 tracks over the adjusted capacity, at most 3 in a gcell
     - 0 (router), 5,422 (sign-off's checker, since fixed)
     - not recorded
   * - top-38
     - 02c68b5, clean checkout
     - 6_final, GDS; 45-site bump array, tile abstract with pin wires
     - +34.5
     - 0
     - +6.9
     - 287 tracks over the adjusted capacity, at most 3 in a gcell
     - 0 (router)
     - not recorded
   * - tile-9 and top-38, rebuilt (hand-off build)
     - 6a884f3, clean checkout, four layout threads
     - 6_final and views of both levels, hand-off views, four-state check (checks.rst); flow figures of
       the tile equal tile-9's (+16.7, 0, +8.6)
     - +34.5
     - 0
     - +6.9
     - 287 tracks over the adjusted capacity, at most 3 in a gcell
     - 0 (router)
     - not recorded
   * - tile-10
     - fe5d882, four layout threads
     - 6_final, views with every pin's wire moved into its pin; whole sign-off PASS (tile at commit
       f530179's sources)
     - +16.7
     - 0
     - +8.6
     - none
     - 0
     - 4336
   * - top-39
     - fe5d882, on tile-10
     - 6_final, GDS; sign-off's routing check alone: no marker (top_eol.rst)
     - not recorded
     - 0
     - not recorded
     - not recorded
     - 0 (router), 0 (sign-off's checker)
     - not recorded
   * - top-40
     - 76fdebd, on tile-10
     - 6_final, GDS; M7 straps over the tiles' pin middles, new bump map (top_ir.rst)
     - +42.1
     - 0
     - +7.5
     - 303 tracks over the adjusted capacity, at most 2 in a gcell
     - 0 (router)
     - not recorded
   * - top-41
     - 62b68bc, on tile-10 with views written with the test inputs free
     - 6_final, GDS; first rehearsal from a clean checkout (signoff_top.rst): electrical failed on one
       tile output's slew, stopped before drc
     - +40.0
     - 0
     - +9.2
     - not recorded
     - 0 (router)
     - not recorded
   * - top-42
     - 26ea88a, clean checkout
     - 6_final, GDS; tile outputs over 300 ps buffered at the pin; second rehearsal: every check but drc
       (55 V4 spacing markers) and the open VDD_DISP row passed
     - +40.0
     - 0
     - +9.2
     - not recorded
     - 0 (router)
     - 4369 (the top's own cells)
   * - tile-11, top-43
     - 0107f49, clean checkout
     - 6_final, GDS, views with the tile's edge via cuts as obstructions; closing run (signoff_top.rst)
     - +39.9
     - 0
     - +9.2
     - not recorded
     - 0 (router)
     - tile 4336, top 4369
   * - tile-12, top-44
     - df6e909, clean checkout
     - 6_final, GDS, views with the test inputs free at the top; second closing run (signoff_top.rst),
       GDS files byte for byte those of tile-11 and top-43
     - +39.9
     - 0
     - +9.2
     - not recorded
     - 0 (router)
     - tile 4336, top 4369
   * - eco-1 to eco-6
     - 01eae2a and before, on release 1.1's top-44 database
     - sector mask ECO stage (eco_sector_mask.rst): cones copied, placement anchors and repair of the new
       logic worked out
     - -656.0 to +16.5
     - not recorded
     - +9.1 to +9.2
     - none (incremental)
     - 0 (router)
     - not recorded
   * - eco-7
     - 620ae26 to d15723d, on top-44
     - ECO stage, GDS, views; escaped names for the mask flops; three whole sign-off runs, the first failed
       on its bench list (18 runs, at most 12), the second on the shift settings in the netlist runs, the
       third at d15723d is the ECO's closing run (eco_sector_mask.rst), SIGNOFF OPEN on the VDD_DISP row
     - +33.7 (sign-off); +16.5 (the stage's own extraction)
     - 0
     - +9.2 (sign-off)
     - none (incremental)
     - 0 (router)
     - top 4411

   * - gate-1
     - v1.2 in a scratch checkout, synthesis's own gates on the prompt sorter
     - 3_place; sign-off rtl and equiv on the placed DEF (gating_trial.rst)
     - -88.7 (ideal clocks)
     - -49893
     - +14.6 (ideal clocks)
     - not recorded
     - not routed
     - tile 4243
   * - gate-2
     - working tree after 4979d6d, every unit gated through the wrapper
     - 5_eco, stopped by its slack check; sign-off rtl and equiv on the placed DEF (gating_trial.rst)
     - -27.5 (the stage's own extraction)
     - -227.6
     - +8.7
     - not recorded
     - 0 (router)
     - tile 3760 (after the tree)
   * - tile-13
     - 7355b7c, the candidate input registers back on their multiplexers
     - 6_final, GDS, views; a whole sign-off run (26 passed, ir failed on VSS 0.408%)
     - +14.2 (the stage's own extraction); +14.8 (sign-off)
     - 0
     - +8.0
     - not recorded
     - 0 (router)
     - tile 3888
   * - top-45
     - 6c34ea8, on tile-13, the bump array from the die
     - 6_final, GDS
     - +63.0 (the stage's own extraction)
     - 0
     - +9.3
     - 123 gcells before the spreading rounds, none after
     - 0 (router)
     - top 60959 with the tiles
   * - tile-14
     - working tree after faa872f, a VSS strap on the region's west border
     - 6_final, views; sign-off power and ir: VSS 0.404%
     - +13.1 (the stage's own extraction)
     - 0
     - +7.9
     - not recorded
     - 0 (router)
     - not recorded
   * - tile-15
     - bf75344, the VSS strap 0.5 um inside the always-on rows
     - 6_final, views; sign-off power and ir: 14.76 mW, VDD 0.376%, VDD_DISP 0.287%, VSS 0.342%
     - +16.0 (the stage's own extraction)
     - 0
     - +7.8
     - not recorded
     - 0 (router)
     - not recorded
   * - top-46
     - bf75344, on tile-15
     - 6_final, GDS; sign-off power and ir with the tile's power given (power_results.rst): 141.80 mW,
       VDD 1.761%, VSS 1.387%, VDD_DISP 3.616% as charged
     - +44.9 (the stage's own extraction); +57.9 placed
     - 0
     - +9.8
     - not recorded
     - 0 (router)
     - not recorded

   * - tile-16, top-47
     - bf75344, clean checkout
     - 6_final, GDS, views, hand-off; release 2.0's closing run (release_2_0.rst), GDS files byte for byte
       those of tile-15 and top-46
     - tile +16.2, top +50.1 (sign-off); flat +38.4 (script)
     - 0
     - tile +7.9, top +9.5 (sign-off); flat +7.9 (script)
     - none (router)
     - 0 (router); clean in sign-off's drc
     - tile 3848, top 4540 own cells

   * - tile-17, top-48
     - 8194de9 (working build)
     - 6_final, GDS; the region's added cells named into u_disp; both four-state runs pass
       (release_2_0.rst); the tile's DEF differs from tile-16's in three names, the top's DEF not at all
     - +16.0 (the stage's own extraction)
     - 0
     - +7.8
     - as tile-16
     - 0 (router)
     - as tile-16 and top-47

   * - tile-18, top-49
     - 8194de9, clean checkout
     - 6_final, GDS, views, hand-off; release 2.0's closing run of record (release_2_0.rst), every project
       check passed; GDS files byte for byte those of tile-17 and top-48
     - tile +16.2, top +50.1 (sign-off); flat +38.4 (script)
     - 0
     - tile +7.9, top +9.5 (sign-off); flat +7.9 (script)
     - none (router)
     - 0 (router); clean in sign-off's drc
     - tile 3848, top 4540 own cells

   * - tree-1 to tree-4, trial-1 to trial-3
     - 0f3b496 to 3259cc2
     - tile to 6_final; the gate trees and the candidate input gate trial (tile_tree_2_1.rst)
     - tree-2 +20.2 (sign-off)
     - 0
     - tree-2 +6.9 (sign-off)
     - none (router)
     - 0 (router)
     - tree-2 3783

   * - spare-1 to spare-3
     - 9e0a74b to 1ee87a7
     - tile and top to 6_final with spares (spares_trial.rst); spare-2's tile passed every sign-off group
       that judges spares, with electrical and ir open
     - spare-2 tile +7.6, top +41.0 (the stage's own extraction)
     - 0
     - spare-2 tile +8.7, top +9.3
     - none (router)
     - 0 (router)
     - not recorded

   * - topgate-1
     - 1093d90
     - top to 6_final on tile-18 with the top's 56 clock gates; sign-off slack, clocks and electrical passed,
       flat timing passed (release_2_1.rst)
     - top +39.7 (sign-off); flat +38.4 (script)
     - 0
     - top +8.9 (sign-off); flat +8.7 gated against free at FF (script)
     - within the reserve
     - 0 (router)
     - top 35,313 cells

   * - spine-64 to spine-76, spine21-74 and spine21-80
     - 47293cc and scratch copies
     - top to global route, some to 6_final and sign-off's ir; the spine height (spine_height_2_1.rst)
     - placed +32.0 to +81.2
     - 0
     - not recorded
     - 217 to 6,481 tracks, worst gcell 2 to 5
     - 0 where routed
     - not recorded

   * - tile-19, top-50
     - dbd59c6 (its cts.tcl also holds the skip of fixed spare gates), PNR_THREADS=8
     - tile to 6_final and a whole sign-off (electrical failed: 0.41 ns at twelve gate test enables behind
       an HB1xp67 on the scan_en tree; ir passed; power 13.562 mW); top stopped at global route with 858
       tracks over in 751 gcells, one gcell 4 over, at the south edge band by the merge unit
     - tile +10.8 (the stage's own extraction)
     - 0
     - tile +9.7
     - top 858 tracks, worst gcell 4
     - tile 0 (router)
     - tile 3827

   * - top-51
     - f30e22a, spine 81.81 um (SPINE_HEIGHT), PNR_THREADS=4
     - top to 6_final: a taller spine as the fallback for top-50's overflow
     - not recorded
     - 0
     - not recorded
     - 292 tracks, worst gcell 3
     - 0 (router)
     - not recorded

   * - tile-20, top-52
     - babff6c, PNR_THREADS=4
     - tile and top to 6_final: the spine's spare rows and list input clusters 23 um clear of the tile
       edges; the top's sign-off (so_top, whole run) on it; the tile's electrical failed as in tile-19
     - tile +10.8, top +41.3 (the stages' own extraction)
     - 0
     - tile +9.7, top +9.4
     - top 365 tracks, worst gcell 3
     - 0 (router)
     - tile 3827

   * - tile-21
     - 45647d9, PNR_THREADS=4
     - tile to 6_final with slew repaired on the scan_en tree with the port free; sign-off's parasitics,
       electrical, slack and clocks passed
     - +15.3 (sign-off)
     - 0
     - +8.9 (sign-off)
     - none (router)
     - 0 (router)
     - not recorded

   * - tile-22, top-53
     - 45647d9, clean checkout
     - 6_final, GDS, views, hand-off; release 2.1's first closing run (release_2_1.rst): tile SIGNOFF
       PASS, top SIGNOFF FAIL on rtl (five merge unit arrays read as memories), flat timing stopped on the
       spare flops
     - tile +16.4, top +37.4 (sign-off); flat +45.0 at func SS (script)
     - 0
     - tile +8.9, top +8.9 (sign-off); flat +22.7 at func SS (script)
     - top 448 tracks, worst gcell 3
     - 0 (router); sign-off's drc and seed 2 clean, seed 3 one V4 spacing fault at a tile pin (322.72,
       84.14) um
     - tile 3829, top 4839 own cells

   * - top-54
     - 6da9b6b on tile-22, PNR_THREADS=4
     - top with the merge unit's arrays packed, stopped at the route check: 908 tracks over in 812 gcells,
       one gcell 4 over at (160.7, 159.6) um, in the north edge band by the merge unit
     - placed +16.4 at the spread route
     - 0
     - +6.8
     - 908 tracks, worst gcell 4
     - not routed
     - not recorded

   * - top-55
     - 6da9b6b on tile-22, spine 81.81 um (SPINE_HEIGHT), PNR_THREADS=4
     - top to 6_final with the merge unit's arrays packed: the spine height for the next closing run
       (spine_height_2_1.rst); sign-off's rtl, equiv and structure run on it (release_2_1.rst)
     - not recorded
     - 0
     - not recorded
     - 367 tracks, worst gcell 3
     - 0 (router)
     - not recorded

   * - top-56
     - 0db0939 with the abstract of 4afc462 (via cuts within 1.1 um of the tile's edges as obstructions),
       on a tile of the same source, PNR_THREADS=4
     - tile and top to 6_final, a scratch test of the abstract: a V3/V4/V5 cut spacing probe (KLayout, not a
       sign-off check) over the merged GDS found 0 pairs under 33 nm, against 1 V4 pair on top-53's GDS
       (sign-off seed 3's fault) and 28 V3 and 1 V4 on top-55's
     - top +16.47 (the stage's own extraction)
     - 0
     - top +8.32
     - not recorded
     - 0 (router)
     - not recorded

   * - tile-23, top-57
     - 5b195cf, clean checkout
     - release 2.1's second closing run: tile SIGNOFF FAIL on ir alone (VDD 0.41829%, VSS 0.43943%, limit
       0.4%, at the clock buffer cluster by (46-52, 22-27) um), the other 26 checks passed; the top's GDS
       equal to top-56's; the top's sign-off stopped by hand after slack once the tile had failed, with
       placement, structure, design, equiv, crossings, grid, rtl (7 of 7), lvs, parasitics, corners,
       electrical and slack passed; sign-off DRC seed 2 on the top's GDS passed (214 of 1,066 windows)
     - tile +5.6 (sign-off)
     - 0
     - tile +9.2 (sign-off)
     - not recorded
     - 0 (router)
     - not recorded

   * - tile-24, tile-25, tile-26
     - 5b195cf with three tile grids, PNR_THREADS=4
     - tile to 6_final with the M5 pairs every 2.7 um (tile-24), with that and a VDD strap of its own beside
       the border VSS strap (tile-25, which pdngen did not draw) and with the border pair as one command
       (tile-26, committed as a723e00); sign-off's tile ir script run again on each DEF with tile-23's cell
       powers: VDD/VSS 0.42/0.44% (tile-23), 0.36/0.23%, 0.42/0.44% (unchanged), 0.15/0.16%. Placement
       equal in all three
     - tile-26 +21.46 (the stage's own extraction)
     - 0
     - tile-26 +7.56
     - none (router)
     - 0 (router)
     - not recorded

   * - tile-27, top-58
     - a723e00, clean checkout
     - release 2.1's third closing run, ended when the machine was shut down during the tile's sign-off
       (all checks up to bench passed by then; ir not yet reported); top to 6_final with 0 routing
       violations and 0 pairs in the cut spacing probe
     - tile +21.46, top +2.61 on scan_out_disp[2] with test inputs free (the stages' own extraction)
     - 0
     - tile +7.56
     - not recorded
     - 0 (router)
     - not recorded

   * - tile-28, top-59
     - a723e00, clean checkout
     - 6_final, GDS, views, hand-off; release 2.1's closing run of record (release_2_1.rst): tile SIGNOFF
       PASS, top SIGNOFF OPEN on the VDD_DISP row; every project check passed but the top's spare reach
       (30.8 um against 30 um); sign-off DRC seeds 2 and 3 clean; CI passed beside it
     - tile +17.6, top +27.7 (sign-off); flat +46.4 at func SS (script)
     - 0
     - tile +7.5, top +9.2 (sign-off); flat +7.5 at FF (script)
     - top 299 tracks, worst gcell 3
     - 0 (router); clean in sign-off's drc and seeds 2 and 3 (382 of 1,066 windows)
     - tile 3827.5, top 4788.9 own cells

   * - top-60
     - b43bb42's flow (two spare clusters in each channel half) on a tile of the same source, PNR_THREADS=4
     - top stopped at the ECO stage's timing gate: -2.3 ps at SS on tile 1's scan_out_disp[1] to the port
       scan_out_disp[3] in the flow's constraints; spare reach 28.9 um at placement and on the routed
       database (release_2_1.rst)
     - -2.3 (the stage's own extraction)
     - -3.9
     - +6.9
     - 193 tracks, worst gcell 2
     - 0 (router)
     - not recorded

   * - top-61
     - 52835a9 (the register port mend) with the ECO and finish stages reading the constraints again on
       their extracted parasitics, uncommitted; tile of the same source as tile-28, PNR_THREADS=4
     - top stopped at the route stage's placed timing gate: -47.1 ps against -46 ps, with the port budgets'
       reference pin picked before any wire had parasitics (the clock tree stage's own report read -40.5 ps)
       (register_port_reset.rst)
     - -47.1 (placement estimate)
     - not recorded
     - not recorded
     - not reached
     - not reached
     - not recorded

   * - top-62
     - as top-61, with the route stage reading the constraints again on its estimates (564c30f's reading)
     - top stopped at the ECO stage's timing gate: -2.2 ps at SS on tile 6's scan_out_disp[0] to the port
       scan_out_disp[12], the one failing endpoint (register_port_reset.rst)
     - -2.2 (the stage's own extraction)
     - -2.2
     - +9.8
     - not recorded
     - 0 (router)
     - not recorded

   * - top-63
     - as top-62, with the 425 scan output nets kept to M6-M7 by set_net_routing, not kept
     - top stopped at the ECO stage's timing gate, -10.1 ps at SS on the same path
     - -10.1 (the stage's own extraction)
     - -29.5
     - +9.2
     - not recorded
     - 0 (router)
     - not recorded

   * - top-64
     - as top-62, with the ECO gate leaving setup misses of up to 20 ps at output ports to sign-off
       (564c30f's flow but for the wording of comments)
     - 6_final, GDS; sign-off ``--only slack``: 54 of 54 items, setup +37.9 ps on scan_out_disp[12] at SS,
       hold +9.7 ps (register_port_reset.rst)
     - +37.9 (sign-off); -2.2 in the stage's own extraction
     - not recorded
     - +9.7 (sign-off)
     - 168 tracks in 158 gcells, worst gcell 2
     - 0 (router)
     - not recorded

   * - tile-29, top-65
     - 564c30f, clean checkout
     - 6_final, GDS, views, hand-off; release 2.1's closing run of record (release_2_1.rst): tile SIGNOFF
       PASS (GDS byte for byte tile-28's), top SIGNOFF OPEN on the VDD_DISP row alone; every project check
       passed; sign-off DRC seeds 2 and 3 clean; CI passed beside it
     - tile +17.6, top +37.9 (sign-off); flat +46.4 at func SS (script); the top's ECO stage -2.2 on
       scan_out_disp[12], left to sign-off
     - 0
     - tile +7.5, top +9.7 (sign-off); flat +7.5 at FF (script)
     - top 168 tracks in 158 gcells, worst gcell 2
     - 0 (router); clean in sign-off's drc and seeds 2 and 3
     - tile 3827.5, top 5048.9 own cells

Records
-------

* ``release_2_1.rst``: release 2.1's closing run of record (tile-29 and top-65), the fourth closing run
  (tile-28 and top-59) with the expected savings, the spare trial, the spare reach fault and its fix, and
  the three runs before it, with what failed or went unchecked.
* ``register_port_reset.rst``: the register port reset mend and its test, top-61 to top-64, and why the
  flow and sign-off read the output ports' budgets apart.
* ``power_reading_2_1.rst``: power-3, release 2.0's power read apart at both workloads, and the script
  that reads it.
* ``tile_tree_2_1.rst``: tree-1 to tree-4 and trial-1 to trial-3, the tile's gate trees and the candidate
  input gates.
* ``spares_trial.rst``: spare-1 to spare-3, the spares through the flow and sign-off's logic checks.
* ``spine_height_2_1.rst``: the spine height from the congestion map, on release 2.0's and 2.1's netlists.
* ``spare_trial.rst``: release 1.2's longest path rebuilt from spine buffers on release 2.0's top, twelve
  pairs of buffer and spacing, and the choice of ``BUFx12f_ASAP7_75t_R`` every 100 um.
* ``release_2_0.rst``: release 2.0's closing runs, tile-16 and top-47 and the run of record tile-18 and top-49, its report lines, the figures
  against release 1.2, and what failed or went unchecked.
* ``power_results.rst``: release 2.0's power on both workloads against release 1.2's, with the drop at the
  peak window.
* ``gating_trial.rst``: gate-1 and gate-2, synthesis's clock gates against the wrapper's, and the choice.
* ``power_baseline.rst``: release 1.2 measured again over the workload run's window of crossings.
* ``releases.rst``: the GDS sha256 of each release.
* ``eco_sector_mask.rst``: release 1.2, the sector mask ECO on top-44 (eco-1 to eco-7), its estimate,
  sign-off and checks, and the paths that it changes.
* ``tile_eco.rst``: tile-1 to tile-4, the repair on extracted parasitics, the clock checks, the port
  buffers and the clamps held against repair.
* ``tile_pins.rst``: tile-5 to tile-8, the tile's pins on M5 alone, the interleaved edge pins, the exact
  abstract near the edges, and the scan outputs gated with scan_en.
* ``sizing.rst``: the first synthesis of both levels and the choice of PAIR_UNITS.
* ``signoff_tile.rst``: the tile's whole sign-off run on tile-9, SIGNOFF PASS.
* ``signoff_top.rst``: the top's first whole sign-off run (top-37), its failures and the fixes.
* ``top_eol.rst``: top-39, the end-of-line markers at the candidate pins and the abstract script's fix.
* ``top_ir.rst``: top-40, the top's static drop, the M7 straps over the tiles' pin middles and the
  bump map.
* ``mutants.rst``: the survivors of the tile and top mutant runs, the two tests added for them, the
  tile's own bench that catches three more, and why the rest cannot be caught.
* ``checks.rst``: the project's own checks on the final netlists and their bad inputs, the four-state
  check over the workload on the hand-off build, and the read-back of the hand-off SDC files.
* ``top_layout.rst``: top-1 to top-6, the spine height, the supply vias at the tile edges and the first
  static drop.
* ``top_routing.rst``: top-7 to top-15, the placer's view of routing capacity, the overflow over the
  south row's edge pins, the spine height, and the faults at the new tile pins.
* ``top_pin_band.rst``: top-16 to top-23, the top on tile-7, the overflow over the merge unit and at the
  tile edges, and the free band in front of the tiles' pins.
* ``top_merge_spread.rst``: top-24 to top-36, the top on tile-8, the merge unit kept as a module and padded,
  the spreading rounds at global route, and a trial route, finish and ECO outside the flow.
