Power of release 2.1 against release 2.0 (power-4)
==================================================

Release 2.1's figures below are those of its fourth closing run (tile-28 and top-59, a723e00,
``release_2_1.rst``), and its first closing run's (tile-22 and top-53, 45647d9) stand beside some of them.
Release 2.0's are those of its closing run (``power_results.rst``, ``power_reading_2_1.rst``).

The closing run of record (tile-29 and top-65, 564c30f) has the same tile layout, so its tile figures are
the same. Sign-off read the chip at 136.893 mW at the peak (3.5% below release 2.0's 141.802), the top's own
cells at 27.779 mW (clock 7.006, registers 8.154, combinational 12.620, leakage 0.076), and
``make power.operational`` read 24.121 mW (31.8% below 35.389). The breakdown by group was not run on it.

Peak workload
-------------

Sign-off's power check over the window of the workload run's 1,100 crossings (931.854 to 2962.806 ns), at TT
with extracted parasitics on the final netlists, mW:

.. list-table::
   :header-rows: 1

   * - level
     - release
     - total
     - clock network
     - registers
     - combinational
     - leakage
   * - tile
     - 2.0
     - 14.760
     - 3.990
     - 7.013
     - 3.757
     - 0.039
   * - tile
     - 2.1
     - 13.639
     - 3.812
     - 6.649
     - 3.179
     - 0.033
   * - top, own cells
     - 2.0
     - 23.721
     - 3.066
     - 8.319
     - 12.336
     - 0.037
   * - top, own cells
     - 2.1
     - 27.289
     - 6.883
     - 8.269
     - 12.137
     - 0.072
   * - chip
     - 2.0
     - 141.802
     - 34.985
     - 64.422
     - 42.394
     - 0.353
   * - chip
     - 2.1
     - 136.403
     - 37.376
     - 61.461
     - 37.566
     - 0.339

The groups (clock network, registers, combinational) add up to the total; leakage is counted inside them
and given apart as well. The target, no higher than release 2.0's 141.80 mW, is met: 136.40 mW, 3.8% below
(135.87 mW in the first closing run).

The tile's groups at the peak from ``make power.breakdown.peak.tile`` on the run (the same script as power-3),
mW:

.. list-table::
   :header-rows: 1

   * - group
     - 2.0
     - 2.1
   * - free-running tree
     - 0.884
     - 0.973
   * - trees behind the gates
     - 2.918
     - 2.575
   * - clock gates
     - 0.188 (140)
     - 0.255 (176)
   * - gated registers
     - 5.579 (4,806)
     - 6.343 (5,463, the candidate input registers among them)
   * - candidate input registers on the free tree
     - 1.141 (657)
     - none
   * - other free registers
     - 0.293
     - 0.306
   * - combinational
     - 3.757
     - 3.179
   * - spares
     -
     - 0.009 (384 cells)

The candidate input registers' multiplexers went with their gates, and the combinational group fell by
0.58 mW a tile. The trees behind the gates fell by 0.34 mW a tile, where the specification expected 0.81 mW
from the smaller roots: in tree-2 the gates drive 513 buffers (323 BUFx4, 103 BUFx8, 87 BUFx12f) against
389 in release 2.0 (``tile_tree_2_1.rst``), about a fifth less drive but more cells. The free-running tree
rose by 0.09 mW with the delay buffers ahead of the candidate input gates' clock pins.

The top's own cells rose by 3.57 mW at the peak, almost all in its clock network (6.88 mW against 3.07).
At the peak every gate opens at every strobe, so the 56 gates save nothing, and the trees behind them (one
per entry and stage in the merge unit, built before the taps' trees and balanced to them) added buffers
where the specification had expected 0.14 mW. The top's groups at the peak from
``make power.breakdown.peak.top`` on the run, mW (the tiles as sign-off counts them, 8 x 13.639):

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - mW
   * - clock tree
     - 538
     - 6.811
   * - clock gates
     - 56
     - 0.059
   * - list input registers
     - 1,024
     - 1.866
   * - merge stage registers
     - 2,648
     - 4.650
   * - tx output registers
     - 786
     - 1.469
   * - register block registers
     - 231
     - 0.235
   * - other registers
     - 21
     - 0.048
   * - merge logic
     - 11,003
     - 4.206
   * - other logic
     - 20,783
     - 7.931
   * - spares
     - 1,354
     - 0.014
   * - tiles
     - 8
     - 109.114

::

    PASS: peak breakdown of top gives 136.403 mW, the figure 136.403 mW

Operational workload
--------------------

``make power.operational`` on the run's final netlists with sign-off's TT parasitics: a crossing every 27
cycles, the same stimulus, window and script as release 2.0's 35.389 mW. It ran beside the top's sign-off,
its stimulus build 3,237 s and its timer 975 s.

::

    POWER operational workload, window 6361.7 ns, activity on 100.00% of 880540 pins
    PASS: operational power 24.010 mW over a 6361.7 ns window

mW:

.. list-table::
   :header-rows: 1

   * - level
     - release
     - clock network
     - registers
     - combinational
     - internal
     - switching
     - leakage
     - total
   * - eight tiles
     - 2.0
     - 10.121
     - 12.024
     - 2.403
     - 16.551
     - 7.597
     - 0.400
     - 24.548
   * - eight tiles
     - 2.1
     - 11.456
     - 5.707
     - 2.035
     - 12.110
     - 6.768
     - 0.319
     - 19.198
   * - top
     - 2.0
     - 3.065
     - 6.464
     - 1.312
     - 7.831
     - 2.969
     - 0.040
     - 10.841
   * - top
     - 2.1
     - 1.980
     - 1.831
     - 1.001
     - 3.008
     - 1.718
     - 0.086
     - 4.812
   * - chip
     - 2.0
     -
     -
     -
     - 24.383
     - 10.566
     - 0.440
     - 35.389
   * - chip
     - 2.1
     -
     -
     -
     - 15.119
     - 8.486
     - 0.405
     - 24.010

The chip's operational power falls by 32.2%, from 35.389 to 24.010 mW (target: at least 15%, at most 30.08
mW; 23.674 mW in the first closing run). The tiles fall by 5.35 mW and the top by 6.03 mW. The tiles'
registers fall by 6.32 mW, the candidate input registers' clock pins now quiet between crossings, while
their clock network rises by 1.34 mW with the candidate input gates and their delay buffers on the
free-running tree (0.974 mW a tile of free-running tree, ``make power.breakdown.operational``). The top's
registers fall by 4.63 mW with its 56 gates, and its clock network by 1.09 mW, since the trees behind the
gates are quiet between crossings.

Drop on every rail
------------------

Sign-off's static drop at the peak window, % of the supply, release 2.0's closing run (tile-18 and top-49)
against release 2.1's (tile-28 and top-59). The top's ``VDD_DISP`` figure is sign-off's, which charges each tile's
whole power to that rail (the pending 'tool:' row); ``scripts/ir_scaled.py`` takes it at the region's share.

.. list-table::
   :header-rows: 1

   * - rail
     - tile, 2.0
     - tile, 2.1 (share 0.4)
     - top, 2.0
     - top, 2.1 (share 2.0)
   * - ``VDD``
     - 0.376
     - 0.147
     - 1.761
     - 1.741
   * - ``VDD_DISP``
     - 0.287
     - 0.150
     - 3.616 as sign-off charges it
     - 2.954 as sign-off charges it, 0.469% at the region's share
   * - ``VSS``
     - 0.342
     - 0.177
     - 1.387
     - 1.379

The tile's drops fell with the M5 supply pairs every 2.7 um (``doc/floorplan.rst``); the top's ``VDD`` and
``VSS`` stay within the share on the 81.81 um spine's die.

Expected saving against the result
----------------------------------

The specification's expected savings (Power plan, new in 2.1) against the results, chip, mW saved (a cost
negative):

.. list-table::
   :header-rows: 1

   * - change
     - expected, peak
     - expected, operational
     - result
   * - top's list input and merge registers gated
     - -0.14
     - 6.12
     - top: -3.57 at the peak, 6.03 in operation
   * - tile trees rebuilt and candidate input registers gated
     - 11.00
     - 9.95
     - eight tiles: 8.97 at the peak, 5.35 in operation
   * - spares
     - -0.17
     - -0.17
     - -0.07 at the peak in the tiles' spares group (0.009 a tile), -0.014 in the top's
   * - chip
     - 10.69 (131.1 mW)
     - 15.90 (19.49 mW)
     - 5.40 (136.40 mW) at the peak, 11.38 (24.01 mW) in operation

Both targets are met. Each level's result holds all of its changes together, so the table sets them
against the sums of the expected rows. The tiles saved less than expected in operation, because the
candidate input gates' own clock network stays on the free-running tree. The top cost more than expected at
the peak, in the trees behind its gates.
