Release 2.1 closing run (tile-22 and top-53)
============================================

Release 2.1 is not closed. Its first closing run gave the tile SIGNOFF PASS, but the top SIGNOFF FAIL on
sign-off's ``rtl`` check, and the project's flat timing and operational power scripts stopped on the spare
cells. The causes are fixed in later commits, and those fixes were checked on their own (below). A new
closing run from a clean checkout is still to be made, and no ``v2.1`` tag was set.

The run
-------

``make signoff SIGNOFF_FLAGS="-j 8 --record"`` from a clean clone of 45647d9 in a new folder, with an empty
build folder and no copied build, on 15 cores (signoff 1.6d), started at 15:36. Every layout was built
from the sources. The top's sign-off ended 1 h 53 min in, slowed by two more DRC draws and the
operational power build that ran beside it. GDS files:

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

Failures and fixes
------------------

* **Top ``rtl``.** The merge unit's gates put each entry's compare, rank and select registers in a process
  of its own, and five of those registers were unpacked arrays (``compare_data_q``, ``rank_q``,
  ``rank_data_q``, ``select_q``, ``select_data_q``). Sign-off's RTL reader then kept each array as a
  memory (``$mem_v2``) with a write port on every entry's gated clock, which its ``memory_map`` does not
  lower. Synthesis and every other check read them as registers. The same cell had stopped the prover of
  the gate bench's mutant run. The arrays are now packed. Sign-off's own read script, run on both RTLs,
  gives five ``$mem_v2`` cells at 45647d9 and none after the fix, and ``make bench`` passes on the fixed
  RTL (below). A synthesis and layout of the fixed top and its ``rtl`` and ``equiv`` checks were not run.
* **Flat timing.** Each spare gate's enable is on its cluster's tie-low cell. The level's own SDC opens the
  gate by case analysis, and sign-off at each level times the spare flops that way (its ``clocks`` and
  ``constrained`` checks pass at both levels), but in the flat check the tie's propagated constant
  outweighed the case analysis, so the 472 spare flops of the chip (48 a tile, 88 on the top's ``clk``)
  had no clock edge. Every other line of the first mode and corner passed (below). The check now counts the
  spare flops apart and leaves them to each level's sign-off, since they have no path across the tile
  boundary.
* **Operational power.** The power script checks that its per-level groups give report_power's rows
  again. The 230 spare gates, whose outputs carry no clock with their enables tied low, fell out of its
  clock group (7.154 mW against 7.224 mW of clock internal power). A clock gate now counts as clock
  network, as report_power takes it.

Flat timing before the fix, mode func at SS, on sign-off's parasitics::

    ok   insertion from the tile pin  215.9 ps at u_tile6/g_input[5].held_position[11]$_DFF_P_/CLK, limit 350 ps
    ok   insertion from the chip pin  473.1 ps at u_merge_unit/compare_data_q[7][47]$_DFF_P_/CLK, limit 590 ps
    ok   skew over all registers      56.2 ps (late arrivals 416.9 to 473.1 ps), limit 100 ps
    ok   setup                        worst slack 45.0 ps, TNS 0.0 ps
    ok   hold                         worst slack 22.7 ps
    ok   hold free to gated           worst slack 22.7 ps at u_tile3/g_candidate[1].held_cand_s1[24]$_DFF_P_/SI (47848 gated, 2170 free registers)
    ok   hold gated to free           worst slack 39.0 ps at u_merge_unit/tx_prompt_strobe$_SDFF_PP0_/SI (47848 gated, 2170 free registers)
    ok   hold on edge links           worst slack 228.9 ps over 1000 endpoints, at u_tile3/g_edge[0].held_address[15]$_DFF_P_/D

The fixed check on the run's build (``make checks.flat_timing`` with the script of b9474c5), worst figures
of each mode at SS and FF; every register clocked but the spare flops in each:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup
     - hold
     - free into gated
     - gated into free
     - chip insertion, skew
   * - func, SS
     - +45.0 ps
     - +22.7 ps
     - +22.7 ps
     - +39.0 ps
     - 473.1 ps, 56.2 ps
   * - func, FF
     - +213.4 ps
     - +8.9 ps
     - +10.3 ps
     - +11.3 ps
     - 281.2 ps, 34.5 ps
   * - railoff, SS
     - +55.6 ps
     - +22.7 ps
     - +22.7 ps
     - +39.0 ps
     - 473.1 ps, 56.2 ps
   * - railoff, FF
     - +212.1 ps
     - +8.9 ps
     - +10.3 ps
     - +11.3 ps
     - 281.2 ps, 34.5 ps
   * - shift, SS
     - +165.7 ps
     - +22.7 ps
     - +22.7 ps
     - +39.0 ps
     - 473.1 ps, 56.2 ps
   * - shift, FF
     - +529.7 ps
     - +8.9 ps
     - +10.3 ps
     - +11.3 ps
     - 281.2 ps, 34.5 ps

::

    PASS: flat timing in every mode and corner

``make checks.spares`` and ``make checks.scan`` ran on the same build beside it: the spares of both
levels follow their plans (reach 12.8 um in the tile's always-on rows, 13.0 um in the region, 28.9 um at
the top), and the shift passes through the tile's 14 chains and the top's 125 with the rail on and off.
The run's own ``checks.final`` ended after 158 min 38 s of the whole run. Beside the flat timing failure
above, the four-state run through the region's power-on failed, and the clamped four-state run did not run
after it; the IR sum, scan shift, tile bench on the tile netlist and the spare check passed::

    FAIL: simulator exit 1, testbench PASS; 2028 cycles with unknown outputs, see build/checks/four_state_power_on/simulation.log
    UNKNOWN 789000 bench.dut.scan_out_disp
    PASS: the sorter_tile_tb bench on build/sorter_tile/final/sorter_tile.v, 2 runs

The unknown output is ``scan_out_disp``. The spare flops are stitched last in each chain, so the last flop
of every displaced chain is now a spare, which no functional edge ever loads. The displaced chain leaves
the tile through a copy of a clamp gate, so the port is 0 while the clamps are set and follows that flop
once the region is released, unknown in simulation and an undefined constant in silicon. The always-on
chains leave through an AND gate with ``scan_en`` and stay 0 outside shift. The fix is to take each
displaced chain's output through an AND gate with ``scan_en`` too, after its clamp copy
(``flow/sorter_tile/place.tcl``), or to end each displaced chain on a functional flop. The first was made
after the run (680177c): the tile laid out with it closes (+10.7 ps setup at SS, +9.2 ps hold at FF in the
flow's own extraction), shift through its 14 chains passes with the rail on and off, and the clamp check
passes. The top and the four-state runs were not run on it.

What the run gives
------------------

Sign-off's figures, release 2.0's closing run (tile-18 and top-49) in brackets:

.. list-table::
   :header-rows: 1

   * - figure
     - tile
     - top
   * - verdict
     - SIGNOFF PASS, 27 checks (PASS, 27)
     - SIGNOFF FAIL on ``rtl``, 27 passed, ``ir`` open (OPEN, 28 passed)
   * - setup at SS, hold at FF
     - +16.4 ps, +8.9 ps (+16.2, +7.9)
     - +37.4 ps, +8.9 ps (+50.1, +9.5)
   * - mean clock arrival at SS, skew
     - 198.6 ps, 23.7 ps (183.9, 19.2)
     - 415.1 ps at the top's registers, 35.5 ps among them
   * - power at the windowed peak
     - 13.564 mW (14.760): clock 3.786, registers 6.610, logic 3.169, leakage 0.030
     - chip 135.871 mW (141.802), the top's own cells 27.357 mW (23.721): clock 7.024,
       registers 8.157, logic 12.175, leakage 0.070
   * - static drop
     - VDD 0.354%, VDD_DISP 0.277%, VSS 0.307% (0.376, 0.287, 0.342)
     - VDD 1.621%, VSS 1.331% (1.761, 1.387); VDD_DISP 3.339% as sign-off charges it (3.616)
   * - mutants
     - 30 of 30, control 20 of 20
     - 29 of 30, control 18 of 20 (``mutants.rst``)
   * - cells placed, with spares
     - 24,445 (24,396), 384 spares
     - 39,011 (37,140), 1,354 spares; chip 234,571 (232,308)
   * - die
     - 91.854 x 76.680 um (91.746 x 76.680)
     - 406.512 x 248.940 um (the same)

``make checks.ir`` on the run's sign-off reports::

    the displaced region draws 15.6% of a tile's power; the top's VDD_DISP drop 3.339% is taken at that share, 0.522%
    rail         tile %     top %     sum %      x1.25 %
    VDD           0.354     1.621     1.974        2.468
    VDD_DISP      0.277     0.522     0.799        0.998
    VSS           0.307     1.331     1.639        2.048
    PASS: every rail within 3.0% at 1.25 times the power

The layout stages' own figures: the top's global route left 448 tracks over in 393 gcells, 3 in the
worst, and routed clean; chip insertion at most 431.2 ps and 53.1 ps of skew at SS in the flow's report.

Expected saving against the result
----------------------------------

The specification's expected savings (power-3) against the closing run, chip figures in mW. The peak is
sign-off's; the operational figures are the project's script on the run's netlists and parasitics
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
     - top's own cells: -3.64 at the peak, 5.98 in operation
   * - the tiles' trees and candidate input gates
     - 11.00
     - 9.95
     - eight tiles: 9.57 at the peak, 5.73 in operation
   * - spares
     - -0.17
     - -0.17
     - -0.07 at the peak in the tiles (their own group); not read apart at the top
   * - chip
     - 10.69 (131.1 mW)
     - 15.90 (19.49 mW)
     - 5.93 (135.87 mW) at the peak, 11.72 (23.674 mW) in operation

Both targets are met: the peak is 135.87 mW against release 2.0's 141.80 (4.2% below), and the
operational workload 23.674 mW against 35.389 (33.1% below, target 15%). The operational figure is the
fixed script's on the run's build.

The spare trial
---------------

``make spare.trial SPARE_TRIAL_MODE=spares`` on a copy of the run's final top joined release 1.2's path
from the spares nearest its two ends, a spare flop of always-on cluster a012 by the register port, two
BUFx12f of spine groups s000 and s001 and a spare flop of list input cluster l005, and routed and timed it:

::

    spare trial spares_spares_100: meets, wire 228.5 um, setup at SS 553.3 ps (needs 413), hold at FF 78.1 ps,
    setup at FF 721.2 ps, hold at SS 155.1 ps, worst slew at SS 147.0 ps, 0 routing violations

The nearest spares give a shorter wire than 1.2's 340 um. The full length was timed on release 2.0's top
with new BUFx12f at the spares' 100 um spacing (453.2 ps) and on a trial top with spares (317 um, 517.7 ps),
both in ``spare_trial.rst``.

Two more DRC draws
------------------

``signoff run signoff/muon_sorter.toml --only drc --seed 2`` and ``--seed 3`` on the run's top GDS, each
into its own folder, beside the run. The run's own draw and each seed cover 205 of the die's 1,025
windows of 10 um, drawn apart.

::

    seed 2:  PASS  drc          3 of 3 items passed, 3851 s
    seed 3:  FAIL  drc          3 of 4 items passed, 3870 s
                 fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (322.72, 84.14) in muon_sorter; stock blocks have none

The third draw found one V4 spacing fault, a 30 nm gap between two V4 cuts at x = 322.704 to 322.728 um.
Reading the shapes of the top's GDS there gives its cause. The top reaches a pin of tile 4 (M5, on the
tile's edge at y = 84.51 um) from an M4 wire of its own at y = 84.096 to 84.120 um, 0.4 um inside the tile's
outline, through a V4 of the top's. The tile has its own V4 on the same pin 30 nm above it (y = 84.150 to
84.174 um), where its M4 wire leaves the pin. The tile's abstract near its pin edges lets the top route there
and does not show the tile's V4 cuts, so the top's router could not see the spacing. The fix belongs in the
tile's abstract (``flow/sorter_tile/abstract_pins.py``): an obstruction on V4, or on M4 over the pin's own
cut, beside each pin. It was not made. How many other pins share it is not known: the three draws cover at
most 615 of the 1,025 windows between them.

The top with the fixed RTL
--------------------------

The top laid out again from the fixed RTL on the run's tile (top-54, 6da9b6b) stopped at the route check
with one gcell 4 tracks over, in the north edge band beside the merge unit, where top-50 had stopped in the
south one::

    Error: route.tcl, 98 global route leaves 908 tracks over the adjusted capacity in 812 gcells, 4 in the worst

The 2.1 netlist sits at the route check's limit at 79.92 um: the closing run passed with 3 in its worst gcell
and 448 tracks, top-50 and top-54 failed with 4. top-51 passed with the spine at 81.81 um (292 tracks, 3 in
the worst). The fixed RTL at 81.81 um (top-55) passed with 367 tracks and 3 in the worst, and routed
clean, so the spine is now 81.81 um, on a die 1.89 um taller (406.512 x 250.830 um), with its bump feed
points written again. The next closing run is made at that height.

What failed or went unchecked
-----------------------------

* The top's ``rtl`` check (above); the fixed RTL passed rtl, equiv and structure on top-55, and no whole
  sign-off of it was run.
* The V4 spacing fault of the third DRC draw at a tile pin, from the tile's abstract (above), not fixed.
* ``scan_out_disp`` unknown after the region's power-on, from the spare flops at the end of the displaced
  chains (above); fixed in the flow afterwards, and the four-state runs not run again. The clamped
  four-state run did not run.
* Flat timing ran only its first mode and corner in the run, and the operational power script stopped
  before its figures; both were run again on the run's build with the fixed scripts (above).
* The ``VDD_DISP`` row stays open as a fault of the command, re-stated with this run's figure.
* The top's own power at the peak grew by 3.6 mW, mostly clock network (7.024 mW against 3.066), where
  the specification expected the top's gates to cost about 0.14 mW at the peak. The breakdown by group of
  the top at the peak was not run.
* The request bench and the proof that answer two of the top's mutant survivors (``mutants.rst``) are not
  yet among sign-off's benches.
* CI was not run on this release's commits.
