Project checks
==============

The project's own checks cover what sign-off does not measure. Each ran on the final netlists of tile-9
(commit 9c442cd) and top-37 (commit e196014), and each was seen to fail on a bad input.

.. list-table::
   :header-rows: 1

   * - check
     - result on the final design
     - bad input and its failure
   * - clamp structure (``make checks.clamp.final``)
     - 130 nets leave u_disp, each read only by its clamp gate
     - ``tests/cases/bad_clamp.v``: region_key[1] reaches an OR gate outside the clamps
   * - floorplan and settings (``make checks.floorplan.final``)
     - every item passes at both levels: 52.0% at the floorplan, core 1.195:1, pins on their sides,
       region 46% by 44% of the core, chains within 0.3% (tile) and 1.8% (top) per domain, tiles R0 and MX,
       channels 10.1 um
     - ``tests/cases/bad_pin_side.def``: cand_valid[0] on the south edge
   * - SLVT share (``make checks.slvt``)
     - tile 7.7%, top 9.8%, chip 8.0%
     - ``tests/cases/bad_slvt.v``: over 28%
   * - scan shift (``make checks.scan``)
     - 14 tile chains and 125 top chains shift their pattern, rail on; with scan_disp_off at 1 and the
       region's outputs unknown, the always-on chains shift and every displaced scan output holds 0
     - ``tests/cases/bad_chain.v``: a broken chain
   * - four-state netlist run (``make checks.four_state``)
     - clamped run over the workload's 1,100 crossings, 8 x 130 region outputs forced unknown, the 5,538
       cells named into u_disp equal to those on VDD_DISP: 3,651 cycles checked from reset on, none with an
       unknown top output or list_key, 1,100 prompt lists matched the model at 2.00 cycles apart, testbench
       passed (hand-off build, below)
     - ``tests/cases/bad_four_state.py`` ties the control pin of clamp gate u_disp_clamp/_003_ high
       (``make checks.bad.four_state``, 20 crossings): 315 cycles with unknown outputs, tx_disp_valid
       unknown, "displaced outputs unknown" from the testbench
   * - four-state power-on run (``make checks.four_state.power_on``)
     - clamps test with the region's 8 x 130 outputs forced unknown until each tile's ``ctl_disp_off``
       first falls, where none of the 7,304 region register outputs is known yet and the forces end:
       5,534 cycles checked from reset on, none with an unknown top output or list_key, 1,369 prompt lists
       and every displaced list matched the model through two releases (working build of df6e909, the
       closing layout, 90 s)
     - ``tests/cases/bad_four_state.py ... register`` makes ``u_disp/out_valid[0]`` shift its own QN back
       in for good (``make checks.bad.four_state.power_on``): 2,023 cycles with unknown outputs,
       tx_disp_valid unknown from the first release on, "displaced outputs unknown" from the testbench.
       The clamped run passes on the same netlist (20 crossings), since its clamps never open
   * - tile bench on the netlist (``make checks.tile_bench``)
     - ``tb/sorter_tile_tb.sv`` on the final tile netlist (cell models, four-state, registers unknown at
       start), runs ``+seed=1`` and ``+seed=2``: both end BENCH PASS, 23,000 edges each, 5.6 s together
       (working build, tile netlist equal by sha256 to that of the second closing run)
     - the held-register copy of the power-on case: ``edge 63: list_valid expected 3, seen X (displaced
       list of the crossing with edge 0 at 55, open)``
   * - hand-off views (``make checks.views``)
     - tile and top: LEF size equals the DEF's die, the LEF's and each Liberty's pins and directions equal
       the final netlist's ports, supply pins equal the DEF's, every pin but the 20 listed unread inputs
       has an arc, and clock-to-output falls from SS to TT to FF at every output (366 tile outputs, FF/SS
       0.53 to 0.62; 944 top outputs, 0.47 to 0.60)
     - ``tests/cases/bad_view*``: a LEF without output y and an FF view with the SS clock-to-output; fails
       on ``lef/pins`` and ``lib/corner_order``
   * - flat timing, insertion and skew (``make checks.flat_timing``)
     - every mode at SS and FF passes: tile pin to flop at most 162 ps, chip pin to flop at most 419 ps,
       skew 34.9 ps (SS); setup at least +41.2 ps, hold at least +8.2 ps (FF), edge links +118.9 ps
     - the top's constraints with the clock at 800 ps (written by sed into build/) fail setup
   * - IR at 1.25 times (``make checks.ir``)
     - run on the release sign-off reports, see signoff_top.rst
     - ``tests/cases/bad_ir_*.json``: VDD over 3.0% at 1.25 times
   * - spare cells (``make checks.spares``), new in 2.1
     - not yet run on a closing build. On the spares branch's final tile and top at 1ba7479, against
       that commit's plans, every item passed: tile 24 clusters and 384 cells, farthest logic cell
       13.0 um from an always-on cluster and 13.1 um from a region cluster (reach 18 um); top 62
       clusters and 1,354 cells, 28.0 um (reach 30 um). The same passed on its tile and top laid out at
       e81bc54 (top 29.5 um)
     - ``tests/cases/spare_case.py`` writes a small DEF with its netlists, whole (passes) and twice with
       one fault (``make checks.bad.spares``): with cluster a001 left out, "u_disp_clock_gate/u_cell is
       24.7 um from the nearest always-on cluster, more than 18 um"; with one input open, "spare_a000_nand21
       input B is on no net"
   * - pair-count guard (``make checks.bad.pair_units``, on the RTL)
     - the tile elaborates as committed, with 27 pair units
     - a package copy with ``PAIR_UNITS`` at 18, written into build/, stops elaboration with
       "cancel_matrix: PAIR_UNITS = 18 is not built"; with the guard cut out of a matrix copy the
       check fails with "expected exit 1, got 0"

The pair-count check reads the RTL, not a netlist, so it runs in CI with the bad inputs that need no
layout (``make checks.bad.cases``). A missing elaborator fails it at the first step.

The flat timing check reads each level's parasitics from its sign-off run (top-37's first top run and
tile-9's run).

The four-state row comes from the hand-off build, tile-9 and top-38 rebuilt from a clean checkout of
6a884f3 with four layout threads, whose flow figures equal those of tile-9 and top-38. Before it, the
clamped run sent 300 crossings and looked for unknown outputs from 40 cycles after both resets had ended.
It now sends the workload run's 1,100 crossings, one every second cycle, and looks from the eighth ``clk``
edge of the core reset and the third ``cfg_clk`` edge of the port reset on, through both releases. Both
runs took under ten seconds with four simulator threads::

   cycles checked from reset on 3651, cycles with an unknown top output or list_key 0
   prompt lists compared with the model 1100 of 1100 crossings, 2.00 cycles apart
   PASS: every top output and list_key known from reset on, and every prompt list matched the model

Before this run the bad input tied pin B of the first clamp gate in the text, which was the control pin only
because of the order that synthesis wrote. The generator now takes the data pin from the nets that the
region drives and ties the other one. It runs only with ``make checks.bad``, because CI builds no final top
netlist.

On the same build the six hand-off SDC files (``make handoff``) were read back by hand on the final
layouts with their SPEF, and each gave the same worst setup and hold slack as ``constraints/`` in its mode:
tile +10.01 and +8.61 ps in func, top +39.62 and +6.92 ps in func (SS and FF loaded together). That
read-back is not a make target.

The layouts were then built again at d05a8f9, from the sources of top-39, whose tile abstract moves more
pin wires into their pins, so the top was laid out anew (flow: setup +53.2 ps at SS, hold +8.5 ps at FF, chip skew 43.1 ps at SS).
``make handoff``, ``make checks.four_state`` and ``make checks.bad.four_state`` ran unchanged on it and gave
the same results: 3,651 cycles checked, none unknown, 1,100 prompt lists matched, and 315 unknown cycles
with the opened clamp gate. The pin map of ``doc/integration.rst`` is the same on both layouts.

CI run time
-----------

``make ci`` ran its ten steps one after another, against an aim of 20 minutes for the whole run. We
timed each step from an empty build with an empty HOME (run ci-serial, commit 6a884f3). The run took
1,282 s, and four steps made up almost all of it:

* the top's bench, 590 s, of which its mutants took 588 s at ``-j 4``;
* the tile's bench, 213 s, of which its mutants took 210 s;
* the top's early sign-off run, 276 s: the tile's layout through routing and views for the top's
  synthesis (about 85 s), then nine timing runs and an audit in each mode (190 s);
* the tile's early sign-off run, 176 s, made up the same way.

Synthesis and placement of the tile took 14 s, equivalence 7 s and the project's checks 6 s. None of
the steps reads another's results except through the tile's synthesis and placement, so ``make ci`` now
starts every step at once under ``make -j``, each in a make of its own with its own log in
``build/checks/ci``. The five steps that read the tile's synthesis or placement wait for ``sorter_tile.place``,
and are not run, and so count as failed, if it fails. The stage keys are now hashed into a temporary
file for each make, because three of these makes check the tile's keys side by side. Sign-off cores
are pinned by step: 6 for the top's bench, 2 for the tile's bench and 2 for each early run. With the
layout's 4 threads, the steps that overlap take about 13 cores.

The same check ran again from an empty build with an empty HOME (run ci-parallel, commit 8af8535,
with the pair-count check among the bad inputs of ``checks.bad.cases``). Both runs were held to 6 of
the machine's 15 cores with ``taskset``, because the machine was shared with layout and sign-off jobs
(load average about 8 in the first run and 7 to 15 in the second).

.. list-table::
   :header-rows: 1

   * - step
     - ci-serial (s)
     - ci-parallel (s)
   * - ``tools.present``
     - 0
     - 0
   * - ``ci.bench.sorter_tile``
     - 213 (``-j 4``)
     - 521 (``-j 2``)
   * - ``ci.bench.muon_sorter``
     - 590 (``-j 4``)
     - 707 (``-j 6``)
   * - ``sorter_tile.place``
     - 14
     - 25
   * - ``sorter_tile.equivalence``
     - 7
     - 18
   * - ``ci.early.sorter_tile``
     - 176
     - 522 (``-j 2``)
   * - ``ci.early.muon_sorter``
     - 276
     - 647 (``-j 2``)
   * - ``checks.clamp``, ``checks.floorplan``, bad inputs
     - 6
     - 15
   * - whole run
     - 1,282 (21 min 22 s), 10 passed
     - 707 (11 min 47 s), 10 passed

In ci-parallel the steps used 3,880 CPU seconds, 5.5 cores on average, so the run was bound by its 6
cores. Both runs gave the same verdicts, the same surviving mutants and the same early figures (for
example ``timed_endpoints=37515`` at the top). With a missing synthesis tool, a cut-down run of four
steps printed "0 passed, 4 failed" and exited non-zero, with ``checks.clamp`` marked "not run:
sorter_tile.place failed".

Not timed: a run on the whole 15-core machine at the pinned 13 cores, which should be shorter than
ci-parallel but was not measured here.

``.ci/run`` ran once more from a clean clone of df6e909 with an empty HOME, held to 6 cores with
``taskset`` while a whole ``make signoff`` ran beside it (run ci-6). It passed all ten steps in 591 s,
with the tile's bench step (now with the tile's own testbench in its coverage and mutants) at 513 s
and the top's at 591 s. The same run at 5a40a95, with the machine otherwise idle, passed in 628 s.

Closing run
-----------

``make checks.final`` ran at the end of the closing run (clean checkout of 0107f49, tile-11 and top-43)
on the final netlists and each level's sign-off parasitics:

* clamp structure: 130 crossing nets, each read only by its clamp gate;
* floorplan, pin sides and layers: 19 of 19 items at the tile and at the top;
* SLVT share: tile 7.69%, the top's own cells 6.92%, chip 7.59%, against 28%;
* flat timing in func, railoff and shift at SS and FF: insertion from the tile pin at most 161.9 ps,
  from the chip pin at most 424.4 ps, skew at most 42.7 ps (SS); setup at least +41.2 ps, hold at least
  +8.4 ps;
* IR at 1.25 times (``scripts/ir_scaled.py`` on the two sign-off reports): VDD 2.610%, VDD_DISP 1.247%
  (the top's 5.246% taken at the region's 14.2% share), VSS 2.094%, against 3%;
* scan shift of the tile: 14 chains with the rail on and with it off;
* scan shift of the top: 125 chains with the rail on and with it off;
* four-state run (test clamped, 1,100 crossings, 130 region outputs of each tile forced unknown): 3,651
  cycles checked from reset on, none with an unknown top output or ``list_key``, 1,100 of 1,100 prompt lists
  matched the model, 2.00 cycles apart; the 5,538 cells named into ``u_disp`` are the cells on ``VDD_DISP``.

Every check passed, and ``make signoff`` exited 0 after 116 minutes (the top's sign-off ends OPEN, which
exits 0).

Second closing run
------------------

``make checks.final`` ran again at the end of the second closing run (clean checkout of df6e909, tile-12
and top-44, the same GDS as tile-11 and top-43). Every check that the first closing run made gave the same
figures: clamp structure 130 nets, floorplan 19 of 19 items at each level, SLVT 7.69%, 6.92% and 7.59%, flat
timing (insertion at most 161.9 and 424.4 ps, skew 42.7 ps, setup at least +41.2 ps, hold at least +8.4 ps),
IR at 1.25 times VDD 2.610%, VDD_DISP 1.247%, VSS 2.094%, scan shift of 14 and 125 chains with the rail on
and off, and the clamped four-state run (3,651 cycles, 1,100 of 1,100 prompt lists). The two new checks
passed:

* views: 13 of 13 items at each level (``PASS: sorter_tile views``, ``PASS: muon_sorter views``);
* four-state power-on run: 8 of 8 tiles powered up with 0 of 7,304 region register outputs known, 5,534
  cycles checked from reset on with no unknown output, 1,369 prompt lists and every displaced list matched.

``make signoff`` exited 0 after 106 minutes, with two DRC draws and a CI run beside it for part of the time.

Release 1.2: patched bench on the ECO netlist
---------------------------------------------

``make eco.netlist_bench`` runs the patched bench on the ECO's final top netlist linked with the tile's
final netlist (eco-7 and release 1.1's tile, sha256 2d8cd7cc... and 48f2f83f...), on the kit's cell
models, four-state from unknown registers. Only the package comes from the RTL. A wrapper around the bench
reports every change of ``scan_en`` away from 0, and the run then fails. Two runs are left out:

* mask_shift raises ``scan_en``, so the netlist's chains shift. A trial run failed at its first crossing
  with ``HELD scan_en left 0`` and ``edge 1016: tx_prompt_strobe 1, expected 0``. The shift settings
  are checked at RTL only.
* masks repeats the other six mask runs. It passed once on its own (8.8 s).

The other 17 runs pass, in 82 s together with the machine loaded by the ECO's sign-off (52 s in the first
run at 21fa8e1):

.. list-table::
   :header-rows: 1

   * - run
     - result
     - seconds
   * - mask_sectors, mask_timing, mask_edges, mask_random, mask_resets, mask_railoff
     - BENCH PASS
     - 4.4, 5.3, 3.6, 4.1, 3.4, 3.3
   * - registers (131,137 crossings)
     - BENCH PASS
     - 24.6
   * - workload, boundaries, invalid, params, clamps, clamped, railoff, resets, weights0, cfgbus
     - BENCH PASS
     - 2.2 to 5.2

The bad input (``make eco.netlist_bench.bad``) is a copy of the ECO netlist written by
``tests/cases/bad_eco_mask_gate.py``. It ties the mask input of ``sector_mask_eco_05888``, the AND gate in
front of ``u_tile5`` ``cand_valid[3]`` (sector 16), to 1. mask_sectors fails where sector 16 is masked
alone::

    edge 16794: prompt list of crossing 16782 (record 12, edge 0 at 16782) under set 17

Of the other mask runs on the same copy, mask_random, mask_timing and mask_railoff fail, and mask_edges
(S0 only) and mask_resets pass.

``scripts/netlist_bench.py`` took the options for the top in this release. Called with the tile netlist
alone, as ``make checks.tile_bench`` calls it, it still passes both seeds of the tile's bench, and the
held-register copy still fails with ``list_valid expected 3, seen X``.

Release 1.2 in CI
-----------------

CI has three more steps: ``eco.src``, then ``ci.bench.muon_sorter_eco`` (lock, design, bench, coverage and
mutants of ``signoff/muon_sorter_eco.toml`` on the patched copy) and ``eco.model.check``. Each step was run
alone through ``make ci.step.*`` while the ECO's whole sign-off ran beside it (load average 10 to 16 on 15
cores):

.. list-table::
   :header-rows: 1

   * - step
     - ``-j``
     - seconds
     - CPU seconds
   * - ``ci.bench.muon_sorter_eco`` (patches of 252f07a)
     - 4
     - 568, of which mutants 565
     - 2,080
   * - ``ci.bench.muon_sorter_eco``
     - 3
     - 786, of which mutants 784
     - 2,240
   * - ``eco.model.check``
     - none
     - 0.3
     - 0.2

With the top's and the ECO's benches at 3 sign-off cores each, the ECO's step would have added about
2,200 CPU seconds to the 3,880 of ci-parallel, about 1,000 s on 6 cores. Release 1.1's top is locked, and
the ECO's step runs every one of its bench runs on the patched RTL, which holds it whole, with coverage
and mutants. So the release's top now runs lock, design and bench alone at ``-j 1``, and the ECO's step
takes ``-j 5``.

``.ci/run`` from a clean clone of 81d467a with an empty HOME, held to 6 cores with ``taskset`` while the
ECO's project checks ran beside it (run ci-7), passed all 13 steps in 730 s (12 min 12 s wall for the
script, with the package step): the release top's bench step in 117 s, the tile's in 528 s and the
ECO's in 730 s.
``eco.bench.bad`` is not in CI: it builds a second Verilator model of the patched top (166 s and about 330
CPU seconds at ``-j 4``) to show again what the mutants check already shows.

The ECO's mutants met both bars, 30 of 30 over all modules and 19 of 20 in control logic, in both runs.
The only survivor is release 1.1's top 90 (``win_sorter.sv:57``, see mutants.rst). The draw put two
mutants in the new logic, both caught: 3, bit 2 of the address stuck at 0 in the read decode of
SECTOR_MASK_NORTH, and 4, ``u_tile4.cand_valid[2]`` stuck at 0 behind its mask gate. Since the draw
reaches so little of the new logic, we also built mutants of it by hand in copies of the patched RTL and
ran the 18 runs in the simulator:

* each of the 72 candidates never masked: all caught by mask_sectors;
* each of the 24 sectors always masked: all caught by workload and mask_sectors;
* a mask register loaded by every access to its address, SECTOR_MASK_SOUTH without reset, its read
  returning SECTOR_MASK_NORTH, the two registers swapped at the tiles, SECTOR_MASK_SOUTH written at 0x07,
  and its bit 11 never written: each caught by at least six runs.

No mutant of the new logic survived, so the patched bench was not changed.

Release 2.0
-----------

The checks of ``make checks.final`` in release 2.0's first closing run (tile-16 and top-47, bf75344) and on the
working build of 8194de9 are listed in ``release_2_0.rst``. Flat timing now places the shift mode's constant on
the scan flops' ``SE`` pins, so that the clock gates, whose test enable is ``scan_en``, pass the clock, requires
a clock edge at every register (but the regions' in railoff), and reads hold between gated and free registers
both ways; in the closing run the worst of these was +8.7 ps (free to gated) and +10.3 ps (gated to free) at FF.
``make checks.bumps`` is new: it holds ``signoff/muon_sorter.bumps.toml`` to the file that the top floorplan
wrote, and ``make checks.bad.bumps`` sees it fail on a copy with one feed point moved by 0.1 um.

CI on bf75344 from a clean clone with an empty environment (run ci-8) passed 11 of its 12 steps in 940 s, beside
the closing run; ``ci.early.muon_sorter`` failed because the GDS stream needed the machine's ``PYTHON_EXE``.
dc64efa gives make a fallback to ``python3`` and has ``.ci/run`` install KLayout's module where it is missing.
On a clean clone of 8194de9 in the same empty environment, ``make ci.early.muon_sorter`` then passed (7 min).

The operational workload's two parts were each seen to fail on a bad input, on release 1.2's netlists
(``make power.operational.bad``): the stimulus on a tile netlist whose list strobe driver is tied low
(``ERROR: 0 prompt list strobes for 21 crossings``, ``ACTIVITY FAIL``), and the power script on an activity
file without ``u_tile5`` (``FAIL: activity covers 88.83% of 1112877 pins, under 95%``).

CI on e51b65e from a clean clone with an empty environment (run ci-9): 12 of 12 steps passed in 889 s, beside
the checks of the closing run of 8194de9.
