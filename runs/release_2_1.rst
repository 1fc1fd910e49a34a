Release 2.1 closing runs
========================

Run of record (tile-29 and top-65, 564c30f)
-------------------------------------------

``make signoff SIGNOFF_FLAGS="-j 8 --record"`` from a clean clone of 564c30f in a new folder, with an empty
build folder, on 15 cores (signoff 1.6d), started at 18:32 UTC. It carries the register port mend
(``register_port_reset.rst``), the top's spare clusters of b43bb42 and the flow's reading of the port budgets
on each stage's parasitics. Every layout was built from the sources. The tile's GDS is byte for byte tile-28's,
and its sign-off passed again. The top's sign-off ended about 1 h 30 min in and ``checks.final`` at 2 h 4 min,
with CI, the operational power run, the spare trial and two more DRC draws beside it. GDS files::

    8dcbe707c9aec1e7fc4571fcc9fbcc15c2d9629c4f8bd37bdc90be9ed7b32ca4  build/sorter_tile/final/sorter_tile.gds
    16c83554a9342a911c7f142b96b274bb0c99349bfa24d30cbd4d5b7484eeb3d8  build/muon_sorter/final/muon_sorter.gds

The report lines::

    SIGNOFF PASS sorter_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    PASS  slack        54 of 54 items passed, 391 s
    OPEN  ir           2 of 3 items passed, 2357 s
            fail drop/VDD_DISP: 2.954 % (at most 2), 20.7 mV at u_tile3 (381.969, 189.897) [open: tool: ...]
    PASS  mutants      2 of 2 items passed, 3667 s
    SIGNOFF OPEN muon_sorter (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top is open on the pending ``VDD_DISP`` row alone, with the same tool reason as in every release. The
row was tried again and is re-stated in ``signoff/pending``. ``--record`` wrote both levels' figures into
``runs/signoff.csv``. Sign-off's figures against the fourth closing run (below):

.. list-table::
   :header-rows: 1

   * - figure
     - top-65
     - top-59
   * - setup at SS, hold at FF (sign-off)
     - +37.9 ps (``scan_out_disp[12]``), +9.7 ps
     - +27.7 ps, +9.2 ps
   * - peak power, chip and the top's own cells
     - 136.893 mW, 27.779 mW
     - 136.403 mW, 27.289 mW
   * - static drop VDD, VSS
     - 1.741%, 1.384%
     - 1.741%, 1.379%
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - top cells placed, spares, cell area
     - 41,702, 1,450, 5,048.9 um2
     - 38,444, 1,354, 4,788.9 um2
   * - synthesized top cells
     - 15,888
     - 15,821

The top's cell area grew by 260 um2. Hold repair added 3,898 buffers in the clock tree stage, 2,027 in the
route stage and 1,105 in the ECO stage's three modes. Top-59's logs were not kept, so the share that comes
from the reference pin now picked on each stage's parasitics was not measured. The flow's own figures: the
ECO stage read -2.2 ps at SS on ``scan_out_disp[12]``, its one failing endpoint, and left it to sign-off
(``5_eco_port_misses.rpt``). Hold was +9.8 ps, and the detailed router left no violation.

The project's checks (``make checks.final``) all passed: bumps, clamp structure (130 crossing nets),
floorplan (19 items at each level), SLVT (tile 8.12%, top 8.32%, chip 8.15%), views (13 items at each level),
flat timing in every mode and corner, the IR sum, scan shift through 14 and 125 chains with the rail on and
off, both four-state runs (power-on: 8 of 8 tiles, 0 of 7,368 region registers known at power-on; clamped:
1,100 of 1,100 crossings matched), the tile bench on the tile netlist (2 runs) and both levels' spares. Flat
timing, worst of each figure:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - hold free to gated, gated to free
     - chip insertion, skew
   * - func SS
     - +46.4 ps
     - +21.7 ps
     - +23.1 ps, +32.1 ps
     - 465.2 ps, 41.0 ps
   * - func FF
     - +207.9 ps
     - +7.5 ps
     - +10.1 ps, +10.4 ps
     - 285.2 ps, 38.5 ps

The IR sum at 1.25 times the peak::

    rail         tile %     top %     sum %      x1.25 %
    VDD           0.147     1.741     1.888        2.360
    VDD_DISP      0.150     0.469     0.619        0.773
    VSS           0.177     1.384     1.562        1.952

The top's spares: ``1450 cells in 68 clusters (a 34, b 16, c 2, k 4, l 8, s 4); greatest distance 28.9 um
always-on``, reach 30 um. Beside the run:

* Operational power (``make power.operational``): 24.121 mW, 31.8% below release 2.0's 35.389 mW.
* Spare trial (``make spare.trial SPARE_TRIAL_MODE=spares``): ``meets, wire 263.5 um, setup at SS 508.4 ps
  (needs 413), hold at FF 93.2 ps``, 0 routing violations.
* DRC seeds 2 and 3 (``signoff run --only drc --seed N``): both passed, 214 windows each. Their union with
  the run's own draw was not counted for this GDS.
* CI (``.ci/run``, empty HOME, clean clone of 564c30f): 14 steps passed in 2,082 s.

Not run on this layout: the cut spacing probe, the group breakdown of the peak (``make power.breakdown``),
and sign-off's ``--release`` run, since nothing may be open under it.

Fourth closing run (tile-28 and top-59, a723e00)
------------------------------------------------

This run gave the tile SIGNOFF PASS and the top SIGNOFF OPEN on
the pending ``VDD_DISP`` row alone, and the project's checks passed but one: the top's spare check found a
clock buffer 30.8 um from the nearest always-on spare cluster, where the specification allows 30 um. The
fix, a second spare cluster in each half of each channel, went into b43bb42.

The run
^^^^^^^

``make signoff SIGNOFF_FLAGS="-j 8 --record"`` from a clean clone of a723e00 in a new folder, with an empty
build folder and no copied build, on 15 cores (signoff 1.6d), started at 20:47 UTC. Every layout was built from
the sources. The tile's sign-off ended about 45 min in and the top's about 2 h 42 min in, slowed by the two more DRC draws,
the operational power build and the spare trial that ran beside it. ``checks.final`` ran from there to
4 h 11 min, slowed by CI on the same commit beside it. GDS files:

::

    8dcbe707c9aec1e7fc4571fcc9fbcc15c2d9629c4f8bd37bdc90be9ed7b32ca4  build/sorter_tile/final/sorter_tile.gds
    445d45a412ebb285cc556f859b6184a656f82c4f43d520dc671c929cc49080f3  build/muon_sorter/final/muon_sorter.gds

The report lines::

    SIGNOFF PASS sorter_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    OPEN  ir           2 of 3 items passed, 5099 s
            fail drop/VDD_DISP: 2.954 % (at most 2), 20.7 mV at u_tile3 (381.969, 189.897) [open: tool: ...]
    SIGNOFF OPEN muon_sorter (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

The top is open on the pending ``VDD_DISP`` row alone. Sign-off's top-level drop check still charges each
tile's whole power (13.64 mW) to every supply net of the tile, so the row was tried again and stays, re-stated
in ``signoff/pending`` with this run's figure. ``--record`` wrote the figures of both levels into
``runs/signoff.csv``.

What the run gives
^^^^^^^^^^^^^^^^^^

Sign-off's figures, release 2.0's closing run (tile-18 and top-49) in brackets:

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - verdict
     - SIGNOFF PASS, 27 checks (PASS, 27)
     - SIGNOFF OPEN on the ``VDD_DISP`` row, 28 passed (OPEN, 28 passed)
   * - setup at SS, hold at FF
     - +17.6 ps, +7.5 ps (+16.2, +7.9)
     - +27.7 ps, +9.2 ps (+50.1, +9.5)
   * - mean clock arrival at SS, skew
     - 206.6 ps, 25.4 ps (183.9, 19.2)
     - 432.1 ps at the top's registers, 33.6 ps among them
   * - power at the windowed peak
     - 13.639 mW (14.760): clock 3.812, registers 6.649, logic 3.179, leakage 0.033
     - chip 136.403 mW (141.802), the top's own cells 27.289 mW (23.721): clock 6.883,
       registers 8.269, logic 12.137, leakage 0.072
   * - static drop
     - VDD 0.147%, VDD_DISP 0.150%, VSS 0.177% (0.376, 0.287, 0.342)
     - VDD 1.741%, VSS 1.379% (1.761, 1.387); VDD_DISP 2.954% as sign-off charges it (3.616)
   * - mutants
     - 30 of 30, control 20 of 20
     - 30 of 30, control 20 of 20 (one proved equivalent and redrawn)
   * - coverage, lines and branches
     - 100% and 100% (the design's own bench alone 100% and 96.9%)
     - 100% and 100% (own bench 100% and 99.2%)
   * - cells placed (``make report.cells``), spares among them
     - 24,360 (24,396), 384 spares
     - 38,444 (37,140), 1,354 spares; chip 233,324 (232,308), 4,426 spares
   * - die
     - 91.854 x 76.680 um (91.746 x 76.680)
     - 406.512 x 250.830 um (406.512 x 248.940)

The layout stages' own figures: the tile's final report +21.5 ps of setup and +7.6 ps of hold, the top's +2.6 ps
(on ``scan_out_disp[2]``, with the test inputs free in the flow's constraints) and +9.2 ps; the top's global
route left 299 tracks over in 280 gcells, 3 in the worst, and both levels routed with no violations.

The project's checks
^^^^^^^^^^^^^^^^^^^^

``make checks.final``, run by ``make signoff`` on the run's databases, passed every check but the top's spare
check::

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
    PASS: the spares of build/sorter_tile/final/sorter_tile.def follow flow/sorter_tile/spares.tsv
    FAIL reach: clkbuf_leaf_7_clk_tap2_out is 30.8 um from the nearest always-on cluster, more than 30 um
    FAIL: 1 fault with the spares of build/muon_sorter/final/muon_sorter.def

The floorplan checks of both levels (19 items each) passed as well. Flat timing on sign-off's parasitics,
worst figures of each mode and corner, with every register clocked and the spare flops left to each level's
sign-off:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - free into gated
     - gated into free
     - chip insertion, skew
   * - func, SS
     - +46.4 ps
     - +21.7 ps
     - +23.1 ps
     - +31.2 ps
     - 481.1 ps, 58.0 ps
   * - func, FF
     - +214.2 ps
     - +7.5 ps
     - +10.1 ps
     - +10.4 ps
     - 285.0 ps, 26.1 ps
   * - railoff, SS
     - +54.7 ps
     - +21.7 ps
     - +23.1 ps
     - +31.2 ps
     - 481.1 ps, 58.0 ps
   * - railoff, FF
     - +212.9 ps
     - +7.5 ps
     - +10.1 ps
     - +10.4 ps
     - 285.0 ps, 24.5 ps
   * - shift, SS
     - +169.4 ps
     - +21.7 ps
     - +23.1 ps
     - +31.2 ps
     - 481.1 ps, 58.0 ps
   * - shift, FF
     - +535.9 ps
     - +7.5 ps
     - +10.1 ps
     - +10.4 ps
     - 285.0 ps, 26.1 ps

Insertion from a tile's pin is at most 226.8 ps at SS (limit 350 ps). The IR sum::

    the displaced region draws 15.9% of a tile's power; the top's VDD_DISP drop 2.954% is taken at that share, 0.469%
    rail         tile %     top %     sum %      x1.25 %
    VDD           0.147     1.741     1.887        2.359
    VDD_DISP      0.150     0.469     0.619        0.773
    VSS           0.177     1.379     1.557        1.946

Both four-state runs pass: the power-on run (1,369 crossings, every tile's region powered up, none of its 7,368
registers known at power-on) and the clamped run (1,100 crossings). The ``scan_out_disp`` fault of the first
closing run is gone.

The spare reach
^^^^^^^^^^^^^^^

The top's always-on spares are two rows of clusters along the spine, 23 um from the tile edges, and one
cluster in the middle of each channel in each row. A channel runs 84 um from the core's edge to the spine,
so the middle cluster reaches 30 um either way and leaves about 12 um at each end. The die-edge end lies
within reach of the candidate band clusters, but the spine end is 23 um or more below the nearer spine row,
and then up to 18 um along it. The clock tree put ``clkbuf_leaf_7_clk_tap2_out`` at (300.618, 72.900) um, in
the channel between tiles 5 and 4, 11.6 um below the spine, 30.8 um from the nearest cluster. The flow's own
placement report had shown it already (``3_place_spares.rpt``: 31.3 um at ``rebuffer6484``), but the flow
does not stop on it. In the first closing run no logic cell happened to sit there (28.9 um at most).

The fix puts two clusters in each channel of each row, at a quarter and three quarters of its length
(``flow/muon_sorter/floorplan.tcl``), 12 channel clusters instead of 6: 96 more spare cells and 12 more spare
flops at the top. The tile is unchanged.

The fixed top (top-60, b43bb42's flow on the same tile) placed its 1,450 spares in 68 clusters with 28.9 um
at most at placement, and ``scripts/spare_check.py`` on a DEF and netlist written from its routed database
passes (the DEF's path shortened)::

    spares: 1450 cells in 68 clusters (a 34, b 16, c 2, k 4, l 8, s 4); greatest distance 28.9 um always-on, 0.0 um region, reach 30 um
    PASS: the spares of eco_failed.def follow flow/muon_sorter/spares.tsv

Its global route left 193 tracks over in 180 gcells, 2 in the worst, and it routed clean, but the flow's
ECO stage stopped on its own timing gate::

    5_eco at SS: setup -2.3 ps, hold 19.6 ps
    Error: eco.tcl, 136 eco: timing or routing still fails after repair: setup -2.3 ps at SS

The path runs from tile 1's ``scan_out_disp[1]`` (900.2 ps at SS, 671.9 ps of it the tile's clock-to-output)
through four repair buffers to the chip port ``scan_out_disp[3]`` on the west edge, about 190 um away, against
the 300 ps output budget of the scan ports. The flow takes the budget against the SDC's reference pin as its
own session chooses it, with SS and FF loaded, and there it came out at ``u_merge_unit/compare_data_q[698]``,
whose clock reaches it at 384.2 ps on the capture side at SS. Sign-off times the same SDC and the same tile
views, one corner a session and on its own extraction, and read +57.9 ps on the same class of path in top-59
(tile 1's ``scan_out_disp[0]`` to ``scan_out_disp[2]``), where the flow had read +2.6 ps. The path sits at the
flow's gate on either layout, a placement apart. The cause of the 55 ps between the two readings was not
found. A probe outside the flow (a laypnr session on top-59's final database and SPEF that reads the SDC in
func mode) chose ``u_reset_tree.rst_tile[0]`` as the reference with SS alone and with SS and FF loaded, 432.4
ps against a mean of 432.8 ps at SS, and read +9.6 ps on that path at SS (+7.4 ps with SS alone). So the
reference pin does not depend on the corners loaded, the ECO session chose another pin 14 ps earlier, and
about 48 ps lie between the flow's sessions and sign-off for reasons not yet read (its extraction and its
reading of the tile view are the next to compare).
A new closing run needs the gate met first, by the reason found there or by a shorter
tile clock-to-output on the displaced chains, whose last flop is now a spare.


Expected saving against the result
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The specification's expected savings (power-3) against the run, chip figures in mW. The peak is sign-off's;
the operational figures are ``make power.operational`` on the run's netlists and sign-off's TT parasitics
(``power_results_2_1.rst``).

.. list-table::
   :header-rows: 1

   * - change
     - expected, peak
     - expected, operational
     - result
   * - the top's gates
     - -0.14
     - 6.12
     - top's own cells: -3.57 at the peak, 6.03 in operation
   * - the tiles' trees and candidate input gates
     - 11.00
     - 9.95
     - eight tiles: 8.97 at the peak, 5.35 in operation
   * - spares
     - -0.17
     - -0.17
     - -0.07 at the peak in the tiles (their own group, 0.009 mW a tile); not read apart at the top
   * - chip
     - 10.69 (131.1 mW)
     - 15.90 (19.49 mW)
     - 5.40 (136.40 mW) at the peak, 11.38 (24.010 mW) in operation

Both targets are met: the peak is 136.40 mW against release 2.0's 141.80 (3.8% below), and the operational
workload 24.010 mW against 35.389 (32.2% below, target at least 15%).

The spare trial
^^^^^^^^^^^^^^^

``make spare.trial SPARE_TRIAL_MODE=spares`` on a copy of the run's final top joined release 1.2's path from the
spares nearest its two ends (``spare_a012_dff0`` of always-on cluster a012 by the register port, the BUFx12f
spares of spine groups s000 and s001, and ``spare_l005_dff2`` of list input cluster l005; hops of 18.8, 99.7
and 86.0 um), and routed and timed it:

::

    spare trial spares_spares_100: meets, wire 237.8 um, setup at SS 534.3 ps (needs 413), hold at FF 87.4 ps,
    setup at FF 707.4 ps, hold at SS 164.9 ps, worst slew at SS 155.7 ps, 0 routing violations

The nearest spares give a shorter wire than 1.2's 340 um. The full length was timed on release 2.0's top with
new BUFx12f at the spares' 100 um spacing (453.2 ps) and on a trial top with spares (317 um, 517.7 ps), both
in ``spare_trial.rst``.

Two more DRC draws
^^^^^^^^^^^^^^^^^^

``signoff run signoff/muon_sorter.toml --only drc --seed 2`` and ``--seed 3`` on the run's top GDS, each into its
own folder, beside the run. Each draw covers 214 of the die's 1,066 windows of 10 um:

::

    run's own draw:  PASS  drc          3 of 3 items passed, 6608 s
    seed 2:          PASS  drc          3 of 3 items passed, 1898 s
    seed 3:          PASS  drc          3 of 3 items passed, 1758 s

Between them the three draws cover 382 of the 1,066 windows, counted by the windows' centres: the draws
overlap, 113 windows of seed 2 and 111 of seed 3 in the run's own. The tile's own sign-off drew 36 of its 80 windows. The cut spacing probe of the V4 fault below (V3, V4
and V5 pairs under 33 nm over the whole merged GDS, a KLayout script outside the project, not a check of
sign-off's) found none on this run's top.

What failed or went unchecked
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* The ``VDD_DISP`` row stays open as a fault of the command, re-stated with this run's figure.
* Sign-off's DRC at the top runs on drawn windows; the three draws of this GDS cover 382 of the die's 1,066 windows.
* The top's own power at the peak is 3.57 mW above release 2.0's, mostly in the trees behind its gates
  (6.81 mW of clock tree against 3.07 mW of clock network in 2.0), where the specification expected the
  top's gates to cost about 0.14 mW at the peak. The chip meets its peak target all the same.
* A metal-only change using the spares was not carried through sign-off's ``frozen`` check.
* The top's spare reach (above), fixed after the run. The fixed top (top-60) stopped at the flow's ECO
  timing gate, 2.3 ps short on a scan output path, and had no sign-off and no ``checks.final``.
* CI (``.ci/run`` with an empty HOME, from a clean clone of a723e00 with an empty build folder) passed its
  14 steps in 3,485 s, beside the run's ``checks.final``, and on b43bb42 (the spare fix) in 3,049 s, beside
  the top-60 layout.

Earlier closing runs
--------------------

Three closing runs came before the fourth. Each failure was fixed in a commit of its own and
checked on its own before the next run.

First closing run (tile-22 and top-53, 45647d9)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``make signoff SIGNOFF_FLAGS="-j 8 --record"`` from a clean clone of 45647d9, with two more DRC draws and
the operational power build beside it; the top's sign-off ended 1 h 53 min in. GDS files:

::

    999a9eda4446aa06bca87b116a1c69a92818b2c5cad90dcd14fabbe30b2c367d  build/sorter_tile/final/sorter_tile.gds
    c0a3cfa1fd9115ee2d97531661302c59e807401d4082e2b13f7c1b0050a7f926  build/muon_sorter/final/muon_sorter.gds

::

    SIGNOFF PASS sorter_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    ERROR rtl          0 of 1 items passed, 82 s
            read_slang: these cells are in no Liberty file and no [[macro]]: $mem_v2
    OPEN  ir           2 of 3 items passed, 3578 s
            fail drop/VDD_DISP: 3.3386 % (at most 2), 23.4 mV at u_tile4 (381.969, 60.933) [open: tool: ...]
    SIGNOFF FAIL muon_sorter (not signed off): 27 passed; failed: rtl; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL every register clocked       472 registers without a clock edge, such as spare_a000_dff0/CLK
    FAIL: flat timing, mode func, corner SS
    FAIL: simulator exit 1, testbench PASS; 2028 cycles with unknown outputs, see build/checks/four_state_power_on/simulation.log
    UNKNOWN 789000 bench.dut.scan_out_disp

* **Top ``rtl``.** The merge unit's gates put each entry's compare, rank and select registers in a process
  of their own, and five of those registers were unpacked arrays (``compare_data_q``, ``rank_q``,
  ``rank_data_q``, ``select_q``, ``select_data_q``). Sign-off's RTL reader kept each array as a memory
  (``$mem_v2``) with a write port on every entry's gated clock, which its ``memory_map`` does not lower.
  The arrays are now packed (6da9b6b). The run of record passes ``rtl`` at the top (7 of 7).
* **Flat timing.** Each spare gate's enable is on its cluster's tie-low cell, and in the flat check the
  tie's propagated constant outweighed the SDC's case analysis, so the 472 spare flops of the chip had no
  clock edge. The check now counts the spare flops apart and leaves them to each level's sign-off, whose
  ``clocks`` and ``constrained`` checks time them (b9474c5); they have no path across the tile boundary.
* **Operational power.** The 230 spare gates, whose outputs carry no clock with their enables tied low,
  fell out of the power script's clock group. A clock gate now counts as clock network, as report_power
  takes it.
* **Four-state power-on run.** The spare flops are stitched last in each chain, so the last flop of every
  displaced chain was a spare, which no functional edge loads, and ``scan_out_disp`` followed it once the
  region was released. Each displaced chain's output now goes through an AND gate with ``scan_en`` after
  its clamp copy, as the always-on chains' outputs do (680177c). The clamped run had not run after it.
* **Spine.** The fixed RTL stopped at the route check at 79.92 um (top-54, 4 tracks over in the worst
  gcell) and routed clean at 81.81 um (top-55), so the spine is now 81.81 um (``spine_height_2_1.rst``).
* **DRC, seed 3.** ``--only drc --seed 3`` on top-53's GDS found one V4 spacing fault, a 30 nm gap at
  (322.72, 84.14) um. The top reached a pin of tile 4 (M5, on the tile's edge at y = 84.51 um) from an M4
  wire 0.4 um inside the tile's outline through a V4 of its own, 30 nm below the tile's own V4 on the same
  pin. The tile's abstract had written the tile's cuts within 0.3 um of its edges as obstructions, so the
  top's router could not see this one. The abstract now writes every cut within 1.1 um of the edges
  (4afc462). A cut spacing probe in KLayout (V3, V4 and V5 pairs under 33 nm over the whole merged GDS; a
  probe, not a sign-off check) found the one V4 pair on top-53's GDS, 28 V3 and 1 V4 on top-55's, and none
  on top-56 (the same sources with the new abstract) or on the run of record's top. Seed 2 had passed.

Second closing run (tile-23 and top-57, 5b195cf)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A clean clone of 5b195cf, with the fixes above and the request bench among the top's extra benches. The
tile's sign-off gave SIGNOFF FAIL on ``ir`` alone, with the other 26 checks passed (setup +5.6 ps at SS,
hold +9.2 ps at FF, 13.645 mW at the peak): ``VDD`` 0.41829% and ``VSS`` 0.43943% against 0.4%. The
run's logs were lost with the machine's build folders; these figures are those copied from its report at
the time.

Both worst points lay in a cluster of clock buffers of the gate trees by (46 to 52, 22 to 27) um, about
70 uW in a 2.7 um box, midway between two M5 supply pairs 5.4 um apart, where only the M1 and M2 rails
carry the current. Sign-off's own drop script for the tile, run again with that run's cell powers on
three new grids (tile-24 to tile-26 in ``README.rst``), read:

.. list-table::
   :header-rows: 1

   * - grid
     - ``VDD``
     - ``VSS``
   * - tile-23: M5 pairs every 5.4 um, a ``VSS`` strap at the always-on rows' east end
     - 0.418%
     - 0.439%
   * - tile-24: M5 pairs every 2.7 um
     - 0.36%
     - 0.23%
   * - tile-25: as tile-24, with a ``VDD`` strap of its own command beside the border ``VSS`` strap
     - 0.42%
     - 0.44% (the grid generator did not draw the strap; the figures are those of the old grid)
   * - tile-26: as tile-24, with the border strap a ``VDD`` and ``VSS`` pair of one command
     - 0.15%
     - 0.16%

The placement was the same in all three. tile-26's grid was committed (a723e00); its tile routed clean
with +21.46 ps of setup and +7.56 ps of hold in the flow's extraction. The top's sign-off of that run
passed placement, structure, design, equiv (6 of 6), crossings (10 of 10), grid, rtl (7 of 7), lvs,
parasitics, corners, electrical and slack (54 of 54) before it was stopped, since the tile had failed.
``--only drc --seed 2`` on its top GDS (the same file as top-56's) passed on 214 of 1,066 windows.

Third closing run (tile-27 and top-58, a723e00)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Ended when the machine was shut down during the tile's sign-off, after lock to bench had passed. Its
layouts gave the same flow figures as the run of record's.
