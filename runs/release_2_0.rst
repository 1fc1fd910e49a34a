Release 2.0 closing runs (tile-16 and top-47, tile-18 and top-49)
=================================================================

Closing run of record
---------------------

``make signoff SIGNOFF_FLAGS="-j 8 --record"`` from a clean checkout of 8194de9 in a new folder, with an empty
build folder and no copied build, on 15 cores (signoff 1.6d). It exited 0 after 121 min 9 s: the tile SIGNOFF
PASS, the top SIGNOFF OPEN on the pending ``VDD_DISP`` row alone, and every project check passed. GDS files:

::

    84f4df71194c9d86d51f27647ab0fbe437153a72c10db6014166df81dc1b26c1  build/sorter_tile/final/sorter_tile.gds
    a2eb54612aa3dba85ffedaa48953b372ac0152587694d58a488d1a4834b6c0bd  build/muon_sorter/final/muon_sorter.gds

::

    SIGNOFF PASS sorter_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    OPEN  ir           2 of 3 items passed, 1647 s
            fail drop/VDD_DISP: 3.6156 % (at most 2), 25.3 mV at u_tile4 (381.915, 60.933) [open: tool: ...]
    SIGNOFF OPEN muon_sorter (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    PASS: signoff/muon_sorter.bumps.toml is the top floorplan's
    PASS: 130 crossing nets, each read only by its clamp gate
    PASS: SLVT share at most 28% at every level
    PASS: sorter_tile views, 13 items
    PASS: muon_sorter views, 13 items
    PASS: flat timing in every mode and corner
    PASS: every rail within 3.0% at 1.25 times the power
    PASS: 14 chains, rail on
    PASS: 14 chains, rail off
    PASS: 125 chains, rail on
    PASS: 125 chains, rail off
    PASS: every top output and list_key known from reset on, through the region's power-on and release, and every list matched the model
    PASS: every top output and list_key known from reset on, and every prompt list matched the model
    PASS: the sorter_tile_tb bench on build/sorter_tile/final/sorter_tile.v, 2 runs

Its sign-off figures (power, slack, drop, clock) and its flat timing equal those of the first run below, and its
``runs/signoff.csv`` is the same file. One figure moved: the three clock buffers that now carry ``u_disp``'s
prefix count in the region's share of the tile's power, 14.6% against 14.2%, so the IR sum takes the top's
``VDD_DISP`` drop at 0.529% and gives 1.020% for that rail at 1.25 times (VDD 2.671%, VSS 2.162% as before).
The tables below give the first run's figures; ``VDD_DISP``'s sum is the closing run's.

First closing run (tile-16, top-47)
-----------------------------------

``make signoff SIGNOFF_FLAGS="-j 8 --record"`` from a clean checkout of bf75344 in a new folder, with an empty
build folder and no copied build, on 15 cores (signoff 1.6d). Every layout was built from the sources. The run
took 133 min 43 s and exited 2, because one of the project's checks could not run (below). The GDS files equal
byte for byte those of the working build from the same sources (tile-15 and top-46):

::

    95a1f4c4f8b184d72495de92d65c5aee2149fa184a31f2f302d2479f4cfac55d  build/sorter_tile/final/sorter_tile.gds
    f90b8e8714ddae280629b5399978943130e033d381491709eca8124d50071d42  build/muon_sorter/final/muon_sorter.gds

Sign-off of the first run
^^^^^^^^^^^^^^^^^^^^^^^^^

::

    PASS  power        3 of 3 items passed, 1088 s
    PASS  ir           3 of 3 items passed, 1129 s
    PASS  mutants      2 of 2 items passed, 1306 s
    SIGNOFF PASS sorter_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

    PASS  slack        54 of 54 items passed, 572 s
    PASS  power        4 of 4 items passed, 778 s
    OPEN  ir           2 of 3 items passed, 1488 s
            fail drop/VDD_DISP: 3.6156 % (at most 2), 25.3 mV at u_tile4 (381.915, 60.933) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 2740 s
            note: the deck ran on 205 of the die's 1025 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN muon_sorter (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top is open on the pending ``VDD_DISP`` row alone, re-stated in ``signoff/pending`` with this run's figure.
The pending list's text was re-stated after the run; the verdict does not read it. The run recorded its
figures (``runs/signoff.csv``), so its ``record`` check had nothing to judge.

The project's checks in the first run
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

::

    PASS: signoff/muon_sorter.bumps.toml is the top floorplan's
    PASS: 130 crossing nets, each read only by its clamp gate
    PASS: 19 items                                       (floorplan and pins, tile)
    PASS: 19 items                                       (floorplan and pins, top)
    PASS: SLVT share at most 28% at every level          (tile 8.85%, top 5.64%, chip 8.33%)
    PASS: sorter_tile views, 13 items
    PASS: muon_sorter views, 13 items
    PASS: flat timing in every mode and corner
    PASS: every rail within 3.0% at 1.25 times the power (VDD 2.671%, VDD_DISP 1.002%, VSS 2.162%)
    PASS: 14 chains, rail on                             (tile)
    PASS: 14 chains, rail off
    PASS: 125 chains, rail on                            (top, with the tiles)
    PASS: 125 chains, rail off
    error: the cells named into u_disp and those on VDD_DISP differ: 0 named only, 3 on VDD_DISP only,
           such as ['clkbuf_leaf_0__04807_', 'clkbuf_leaf_1__04807_', 'clkbuf_leaf_2__04807_']
    FAIL (the check could not run)                       (four-state, region power-on)
    PASS: the sorter_tile_tb bench on build/sorter_tile/final/sorter_tile.v, 2 runs

The four-state power-on run holds the cells that the netlist names into ``u_disp`` to the cells that the
netlist with supply pins puts on ``VDD_DISP``, since the UPF gives the region's domain by instance. Three leaf
buffers of the region clock's tree, behind the always-on region gate, had been placed in the region and put on
``VDD_DISP`` by the flow, but kept top-level names: a real mismatch between the UPF and the layout, which 1.x,
with no gates inside the region, did not have. The clamped four-state run depends on the power-on run and was
not reached.

Fix (8194de9): before the final files are written, every logic cell of the region's group that the tree
builder or a repair added takes the prefix ``u_disp/``. On the working build rebuilt from 8194de9 (tile-17,
top-48, the same sources) both four-state runs pass:

::

    the 4493 cells named into u_disp are the cells on VDD_DISP
    tiles powered up 8 of 8, region registers known at power-on 0 of 7304
    PASS: every top output and list_key known from reset on, through the region's power-on and release, and every list matched the model
    prompt lists compared with the model 1100 of 1100 crossings, 2.00 cycles apart
    PASS: every top output and list_key known from reset on, and every prompt list matched the model

The renaming changes the GDS files (their instance names), so the closing run of record above was made
from 8194de9. Its layouts differ from bf75344's only in those three names: the tile's DEF differs in them
alone, and the top's DEF not at all (the top's GDS holds the tile's).

Release 1.2 against release 2.0
-------------------------------

Release 1.2's figures are its closing runs' (eco-7 on release 1.1's tile-12), its power and drop those of the
peak window (``power_baseline.rst``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - release 2.0
   * - tile die
     - 98.334 x 82.620 um, 8,124.4 um2
     - 91.746 x 76.680 um, 7,035.1 um2
   * - top die
     - 432.432 x 260.820 um, 112,787 um2
     - 406.512 x 248.940 um, 101,197 um2
   * - bump sites
     - 9 x 5 (17 VDD, 20 VSS, 8 VDD_DISP)
     - 8 x 5 (16 VDD, 16 VSS, 8 VDD_DISP)
   * - tile cells, synthesized and placed
     - 25,429 and 29,077
     - 20,126 and 24,396
   * - chip cells placed (plan 193,000)
     - 267,076 (release 1.1; the ECO added 443)
     - 232,308
   * - clock gates a tile
     - 1
     - 140, holding 4,806 of 5,612 flops
   * - setup at SS, tile and top (sign-off)
     - +17.3 ps, +33.7 ps
     - +16.2 ps, +50.1 ps
   * - hold at FF, tile and top (sign-off)
     - +8.4 ps, +9.2 ps
     - +7.9 ps, +9.5 ps
   * - flat setup, hold (script)
     - +33.7 ps, +8.4 ps
     - +38.4 ps, +7.9 ps; gated against free registers +8.7 and +10.3 ps
   * - chip insertion, skew at SS (script)
     - 424.4 ps, 42.7 ps
     - 441.5 ps, 43.5 ps
   * - SLVT, tile and chip (script)
     - 7.69%, 7.59% (release 1.1)
     - 8.85%, 8.33%
   * - peak power, chip (sign-off)
     - 190.33 mW
     - 141.80 mW (-25.5%)
   * - operational power, chip (script)
     - 98.20 mW
     - 35.39 mW (-64.0%)
   * - drop at the peak window, tile (VDD, VDD_DISP, VSS)
     - 0.393%, 0.334%, 0.402%
     - 0.376%, 0.287%, 0.342%
   * - drop at the peak window, top (VDD, VSS)
     - 2.111%, 1.606%
     - 1.761%, 1.387%
   * - sum at 1.25 times (VDD, VDD_DISP, VSS)
     - 3.130%, 1.704%, 2.510%
     - 2.671%, 1.020%, 2.162%

The expected saving of each change against the result is in ``power_results.rst``: 5.6 mW a tile expected at the
peak and 6.08 mW measured; about 60% expected on the operational workload and 64.0% measured.

What failed or went unchecked
-----------------------------

* The top's ``VDD_DISP`` row, a fault of the command, as in every release.
* Nine mutants survive (six at the tile, three at the top), none catchable at the ports (``mutants.rst``).
* Sign-off's DRC of the top ran on 205 of 1,025 windows; no other draw was run on this GDS.
* The operational power ran outside ``make signoff`` (``make power.operational``, 49 minutes, most of it the
  simulator's build of the netlists), on this run's netlists and parasitics.
* CI is not part of the closing run. CI on bf75344 passed 11 of 12 steps; ``ci.early.muon_sorter`` failed
  because the GDS stream needed the machine's ``PYTHON_EXE``, which an empty environment lacks. dc64efa gives
  make a fallback and ``.ci/run`` installs KLayout's module; CI at e51b65e passed 12 of 12 (ci-9,
  ``checks.rst``).
* The top's registers stay free-running, so the top's operational power did not move (10.84 mW).
* The spine keeps 1.x's height (79.92 um). The top's global route on the smaller tile left 123 overflowed
  gcells before its spreading rounds and none after them (top-45), so the height was not derived again from a
  congestion map, and a lower spine was not tried.
