Top sign-off, first run
=======================

The first whole sign-off run of the top ran on top-37 (commit e196014, tile-9 views) with
``signoff run signoff/muon_sorter.toml -j 8 --record``. It passed lock, size, placement, structure,
design, equiv, grid, bench, macros, parasitics, electrical, slack (54 of 54 items: every mode and
corner), corners, coverage, rtl, power and gatesim. It failed four checks and ran out of time on four::

   FAIL  crossings    8 of 11 items passed
         fail unlisted/func: 96 crossings with no [[crossing]] entry: u_tile0.scan_out[11] (asynchronous) to scan_out[11] (clk) ...
         fail other/rst_n: ... matches no crossing that an earlier entry has not taken
   FAIL  lvs          1 of 3 items passed
         fail gds/cells: 8 cells differ between the GDS and the database: u_tile4 (sorter_tile) is not at its place in the GDS ...
   FAIL  ir           0 of 3 items passed
         fail drop/VDD: 2.305 % (at most 2), 16.1 mV at u_tile4 (368.362, 50.673)
         fail drop/VDD_DISP: 7.4634 % (at most 2), 52.2 mV at u_tile3 (404.649, 193.947)
         fail drop/VSS: 2.1936 % (at most 2), 15.4 mV at u_tile7 (53.487, 51.057)
   FAIL  routing      5 of 6 items passed
         fail rules/Lef58EolKeepOut/M5: 5422 ... _01246_ and inst:u_tile0 at 17.808 170.454 um ...
   ERROR sdc, exceptions, clocks, constrained
         error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)

Causes and fixes
----------------

* crossings: each tile's always-on scan output is now an AND with ``scan_en``, which the tile's timing
  view, written in the functional mode, leaves without an arc. It is listed as a static crossing in
  func and railoff. The shift-mode entry matched nothing, since sign-off does not search shift, and was
  dropped.
* lvs: the GDS merge placed the mirrored south row 82.6 um low, because the DEF reader placed each tile
  by its still empty abstract. The merge now moves each block to its outline's DEF place.
* ir: each tile is charged its whole workload power (17.1 mW) on every one of its supply nets. On VDD and
  VSS that is right, and the drop was over 2.0% at the south-row corners: the bump array now covers the
  die (45 sites, 18 VDD and 19 VSS), and M8 and M9 give VDD and VSS two straps in five. On VDD_DISP it
  charges each tile seven times the region's current (the region draws 14% of the tile's power), which
  stands in ``signoff/pending`` as a fault of the command, with ``scripts/ir_scaled.py`` taking the top's
  figure at the region's share.
* routing: the abstract wrote each pin's own wire, running on into the tile on the pin's track, as an
  obstruction straight beyond the pin's end, so every top wire that ended on a pin broke the M5
  end-of-line keep-out. The abstract now writes that wire into the pin.
* The timing audit traces each of the 6,241 top ports apart. The configuration now gives the top
  patience 8.

Figures of this run that the later layout does not change much: setup and hold met in every mode and
corner, 22 gate-level runs passed, coverage 100% of lines, workload power as reported in its power check.

Top sign-off from a clean checkout (top-38)
===========================================

The tile and the top were rebuilt from a clean checkout of commit 02c68b5 (``make signoff`` with
``SIGNOFF_FLAGS="-j 8 --record"``; the tile's whole run gave SIGNOFF PASS again). The top's whole run
reported::

   PASS  lock         2 of 2 items passed, 0 s
   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 86 s
   PASS  design       14 of 14 items passed, 94 s
   PASS  structure    7 of 7 items passed, 113 s
   PASS  placement    4 of 4 items passed, 130 s
   PASS  equiv        6 of 6 items passed, 388 s
   FAIL  lvs          1 of 3 items passed, 532 s
   PASS  coverage     3 of 3 items passed, 549 s
   PASS  bench        15 of 15 items passed, 567 s
   PASS  parasitics   3 of 3 items passed, 577 s
   PASS  electrical   19 of 19 items passed, 586 s
   PASS  slack        54 of 54 items passed, 594 s
   PASS  corners      14 of 14 items passed, 594 s
   PASS  grid         9 of 9 items passed, 614 s
   PASS  crossings    11 of 11 items passed, 650 s
   PASS  macros       7 of 7 items passed, 714 s
   PASS  rtl          7 of 7 items passed, 871 s
   PASS  power        4 of 4 items passed, 948 s
   PASS  gatesim      22 of 22 items passed, 1721 s
   FAIL  ir           0 of 3 items passed, 1735 s
   FAIL  routing      5 of 6 items passed, 3351 s

* ir: ``drop/VDD`` 2.0563% at u_tile3 (368.362, 210.147) and ``drop/VSS`` 2.253% at u_tile6 (161.919,
  51.057), against 2.0%. The 45-site array lowered VDD from 2.31% but not VSS: in the west half of the
  rows beside the spine the ``VDD_DISP`` bumps took the sites that the checkerboard gave to VSS, so tile 6
  draws VSS from the outer row alone. ``drop/VDD_DISP`` read 6.31%, which the pending list holds as the
  command's fault; at the region's 14% share it is 0.90%.
* lvs failed again on this run's GDS: the GDS step ran without the tile's abstract, so the DEF reader made
  an empty stand-in and put the mirrored row 82.6 um low. With the abstract given (commit 21c9c18 and
  after), a run of ``--only lvs,drc`` on the same layout gave ``PASS lvs 7 of 7 items passed``.
* routing: ``FAIL routing 5 of 6 items passed``, with 400 M5 end-of-line keep-out markers, all where
  top wires end on the north row's candidate pins (for example u_tile0 and net102 at 26.160 252.889 um),
  down from 5,422 on top-37 once the abstract wrote each pin's own wire into the pin. The top's own
  detailed router reported none. The candidate pins sit two tracks apart and each top wire ends beside
  its neighbour's pin; pins three tracks apart are the next change.

The flow's own figures for top-38 after extraction: setup +34.5 ps at SS, hold +6.9 ps at FF in func,
railoff and shift; chip pin to tile pins 212 to 220 ps, chip insertion at most 394 ps and skew 45.5 ps at
SS; the flow's drop estimate VDD 1.13%, VDD_DISP 0.88%, VSS 1.59%, which sign-off's figures exceed.

Timing audit and the tiles' scan arcs (top-40)
==============================================

The timing audit (``--only sdc,exceptions,clocks,constrained``) had not finished in any earlier top
run. On top-40 (commit 76fdebd) it ran to its end in 4,600 s, beside five other sign-off runs on the
machine::

   PASS  exceptions   3 of 3 items passed, 4600 s
   PASS  clocks       24 of 24 items passed, 4600 s
   FAIL  constrained  23 of 26 items passed, 4602 s
         fail endpoints/func: 96 endpoints are unconstrained: scan_out[0], scan_out[10], ...
   PASS  sdc          30 of 30 items passed, 4614 s

* Time: the audit searches the paths from each of the 6,241 ports apart, once before and once after the
  path exceptions, in each mode at SS. Its log showed about 300 ports a minute with the machine lightly
  loaded and under 60 a minute while the other runs took every core, so the whole of it is time on a
  busy machine, not a part of the constraints. The three modes run side by side, and the shift mode was
  the last to end.
* Unconstrained ports: the 96 always-on chain outputs of the tiles reach the top's ``scan_out`` ports
  with no arc, because the tile's timing views were written in the functional mode, where ``scan_en`` is
  held at 0 and the chain's last AND gate is constant. The top therefore timed neither these ports nor
  the shift path out of the tiles, and the crossings check had taken them as asynchronous, which a
  static crossing entry covered. The views are now written with the test inputs free (commit 62b68bc),
  so that they hold the scan arcs beside the functional ones, and each top mode sets the inputs by its own
  case analysis. The static crossing entry was removed, and the crossings check passed without it
  (``10 of 10 items passed`` on top-41).

Rehearsal from a clean checkout (top-41)
========================================

A whole ``make signoff`` from a clean checkout of 62b68bc passed the tile (SIGNOFF PASS) and, at the top,
every check that had ended when it was stopped, except one::

   FAIL  electrical   16 of 19 items passed, 347 s
         fail slew/func/SS: 2 pins over; worst rebuffer13659/A 0.3378 ns (at most 0.32),
              u_tile7/scan_out[11] 0.3377 ns (at most 0.32)

The pin is the tile's new scan arc: ``u_tile7/scan_out[11]`` drove 31 um of route to the first buffer,
which placement had put at the top's chain order rather than at the pin. The flow had written the
violation to its own electrical report without stopping. The top's ECO stage now buffers every tile output
whose slew exceeds 300 ps at the pin (two on top-42) and fails on any slew or load violation left (commit
26ea88a). A global ``repair_design`` in that stage was tried first; it touched 5,400 nets and left setup at
-32 ps, so it was dropped before any commit. The rehearsal was stopped with drc, the timing audit and
mutants still running.

Second rehearsal (top-42)
=========================

A whole ``make signoff`` from a clean checkout of 26ea88a passed the tile again and, at the top, every
check but two. ``ir`` was open on the pending ``VDD_DISP`` row alone (``drop/VDD`` 1.7293% at u_tile1,
``drop/VSS`` 1.3153% at u_tile7, both within 2.0%). The timing audit ended in 2,080 s with
``constrained 26 of 26 items passed``, and the mutants in 2,220 s with 30 of 30 caught (all) and 19 of 20
(control). DRC failed on one rule::

   FAIL  drc          3 of 4 items passed, 2297 s
         fail rule/V4.S.1-2-3: 55 of 'Min. spacing between V4 : 33nm' at (63.08, 90.42) in muon_sorter,
              (61.36, 90.42) in muon_sorter, (67.88, 90.42) in muon_sorter and 52 more; stock blocks have none
         note: the deck ran on 238 of the die's 1188 windows; --seed draws others

Every marker lies 18 to 48 nm inside the spine-side edge of a south-row tile, between two V4 cuts on
the track of a tile pin: the tile's own cut where its wire leaves the pin for M4, and a cut of the top's
route at the pin. The tile's abstract has no cut layers, so the top's router could not see the tile's
cuts. The views stage now writes every signal via cut of the tile within 0.3 um of its edges into the
abstract as an obstruction on its cut layer (944 cuts, commit 0107f49). The top routed on it with no
violation (top-43), and ``--only drc,routing,lvs`` on top-43 in the working build gave
``PASS drc 3 of 3 items passed`` on the same windows, with routing and LVS passing. The closing run
started from 0107f49.

The flat timing check of that rehearsal's netlists passed in every mode and corner: insertion from the
tile pin at most 161.9 ps and from the chip pin at most 424.3 ps, skew 42.9 ps at SS; setup +41.2 ps,
hold +8.4 ps at FF.

Closing run (tile-11, top-43)
=============================

``make signoff SIGNOFF_FLAGS="-j 8 --record"`` ran from a clean checkout of commit 0107f49, with the
build folder empty. The tile gave SIGNOFF PASS (27 checks passed, 6 not applicable), and so did
``signoff run signoff/sorter_tile.toml --release`` on the same build (28 passed, with the record
compared). The top's run ended::

   PASS  lock, size, placement, design, structure, equiv, crossings, parasitics, electrical, corners,
         slack (54 of 54 items), grid, rtl, macros, bench, power, coverage, lvs, routing, gatesim
   OPEN  ir           2 of 3 items passed, 1479 s
         fail drop/VDD_DISP: 5.2456 % (at most 2), 36.7 mV at u_tile6 (187.785, 66.873) [open: tool: ...]
   PASS  exceptions, clocks, constrained (26 of 26 items), sdc, mutants, drc (3 of 3 items), levels,
         goals (3 of 3 items)
   SIGNOFF OPEN muon_sorter (not signed off): 28 passed; open: ir; not applicable: frozen, antenna,
         rebuilt, faults, record

``drop/VDD`` read 1.7293% at u_tile1 and ``drop/VSS`` 1.3153% at u_tile7, within the top's 2.0%. The
only open item is the pending ``VDD_DISP`` row, whose reason is a fault of the command: the check draws
each tile's whole workload power (17.08 mW) from every supply net of the tile. The project's IR script
takes that drop at the region's share of the tile power. Because a row stays open, the top is not signed
off, and the top's ``--release`` run was not made, since the release bar allows nothing open.

Sign-off's notes that bound what it judged: DRC ran its deck on 238 of the die's 1,188 windows; the rtl
check rests 10 of 22,389 compare points on 20,000 random cycles rather than a proof; equivalence and rtl
compare with ``scan_en`` at 0; slack times the tiles by their Liberty views, and flat timing is the
project's own check.

Second closing run (tile-12, top-44)
====================================

The round after release 1.0 changed no layout input. It added the tile's own testbench (an extra bench
in the tile's configuration), wrote the top's timing views with the test inputs free, and added the
views check and the four-state power-on run to ``make checks.final``. ``make signoff
SIGNOFF_FLAGS="-j 8 --record"`` ran again from a clean checkout of df6e909 with an empty build folder.
The flow rebuilt both layouts with the same GDS files (equal sha256 to those of the 0107f49 run), and
every recorded figure came out equal, so ``runs/signoff.csv`` did not change.

* Tile: SIGNOFF PASS (27 passed). Mutants 28 of 30 (all) and 19 of 20 (control), against 26 and 18
  before, with survivors 4, 7 and 106. Sign-off notes that the design's own bench alone gives 86.7% and
  90.0%, which is what binds at a release. ``--release`` on the same build: SIGNOFF PASS (28 passed).
* Top: SIGNOFF OPEN, 28 passed, ``ir`` open on the pending ``VDD_DISP`` row alone::

      OPEN  ir           2 of 3 items passed, 925 s
            fail drop/VDD_DISP: 5.2456 % (at most 2), 36.7 mV at u_tile6 (187.785, 66.873) [open: tool: ...]
      PASS  mutants      2 of 2 items passed, 1886 s
            note: survivor 90 (control): rtl/tile/win_sorter.sv:57: u_tile7.stage_valid[2] stuck at 1 ...
      PASS  drc          3 of 3 items passed, 2076 s
            note: the deck ran on 238 of the die's 1188 windows; --seed draws others
      SIGNOFF OPEN muon_sorter (not signed off): 28 passed; open: ir; not applicable: frozen, antenna,
            rebuilt, faults, record

DRC on other windows
--------------------

Sign-off's DRC of the top runs the deck on a fifth of the die's 10 um windows, drawn by the run's seed.
Four more draws ran on the GDS of top-43, which top-44 equals: ``signoff run signoff/muon_sorter.toml
--only drc --seed 2 -j 6``, the same with ``--seed 3``, and ``--seed 4`` and ``--seed 5`` at ``-j 5``,
each in its own output folder.

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - result
     - markers in the stock classes (not judged)
     - time at -j 6
   * - default (closing runs)
     - 238 of 1,188
     - 3 of 3 items passed
     - 258,995 in 14 rules
     - 2,076 s at -j 8, beside other checks
   * - seed 2
     - 238 of 1,188
     - 3 of 3 items passed
     - 261,167 in 13 rules
     - 1,536 s
   * - seed 3
     - 238 of 1,188
     - 3 of 3 items passed
     - 256,894 in 13 rules
     - 1,508 s
   * - seed 4
     - 238 of 1,188
     - 3 of 3 items passed
     - 260,051 in 13 rules
     - 2,144 s at -j 5, beside seed 5
   * - seed 5
     - 238 of 1,188
     - 3 of 3 items passed
     - 257,643 in 13 rules
     - 2,124 s at -j 5, beside seed 4

The draws can share windows, and their union was not counted, so some windows have still not been run.
