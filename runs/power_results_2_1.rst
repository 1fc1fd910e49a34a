Power of release 2.1 against release 2.0 (power-4)
==================================================

Release 2.1's figures are those of its first closing run (tile-22 and top-53, 45647d9, ``release_2_1.rst``).
That run did not close the release, and a layout of the fixed merge unit RTL will move the top's own figure
a little. Release 2.0's are those of its closing run (``power_results.rst``, ``power_reading_2_1.rst``).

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
     - 13.564
     - 3.786
     - 6.610
     - 3.169
     - 0.030
   * - top, own cells
     - 2.0
     - 23.721
     - 3.066
     - 8.319
     - 12.336
     - 0.037
   * - top, own cells
     - 2.1
     - 27.357
     - 7.024
     - 8.157
     - 12.175
     - 0.070
   * - chip
     - 2.0
     - 141.802
     - 34.985
     - 64.422
     - 42.394
     - 0.353
   * - chip
     - 2.1
     - 135.871
     - 37.311
     - 61.037
     - 37.523
     - 0.310

The target, no higher than release 2.0's 141.80 mW, is met: 135.87 mW, 4.2% below.

The tile's groups at the peak from ``make power.breakdown.peak.tile`` on the run (the same script as power-3),
mW:

.. list-table::
   :header-rows: 1

   * - group
     - 2.0
     - 2.1
   * - free-running tree
     - 0.884
     - 0.970
   * - trees behind the gates
     - 2.918
     - 2.553
   * - clock gates
     - 0.188 (140)
     - 0.254 (176)
   * - gated registers
     - 5.579 (4,806)
     - 6.305 (5,463, the candidate input registers among them)
   * - candidate input registers on the free tree
     - 1.141 (657)
     - none
   * - other free registers
     - 0.293
     - 0.305
   * - combinational
     - 3.757
     - 3.169
   * - spares
     -
     - 0.009 (384 cells)

The candidate input registers' multiplexers went with their gates, and the combinational group fell by
0.59 mW a tile. The trees behind the gates fell by 0.37 mW a tile, where the specification expected 0.81 mW
from the smaller roots: in tree-2 the gates drive 513 buffers (323 BUFx4, 103 BUFx8, 87 BUFx12f) against
389 in release 2.0 (``tile_tree_2_1.rst``), about a fifth less drive but more cells. The free-running tree
rose by 0.09 mW with the delay buffers ahead of the candidate input gates' clock pins.

The top's own cells rose by 3.64 mW at the peak, almost all in its clock network (7.02 mW against 3.07).
At the peak every gate opens at every strobe, so the 56 gates save nothing, and the trees behind them (one
per entry and stage in the merge unit, built before the taps' trees and balanced to them) added buffers
where the specification had expected 0.14 mW. The top's breakdown by group at the peak was not run on this
run.

Operational workload
--------------------

``make power.operational`` on the run's final netlists with sign-off's TT parasitics: a crossing every 27
cycles, the same stimulus, window and script as release 2.0's 35.389 mW, with the power script's clock gate
grouping fixed after the run stopped on it (``release_2_1.rst``).

::

    POWER operational workload, window 6361.7 ns, activity on 100.00% of 883098 pins
    PASS: operational power 23.674 mW over a 6361.7 ns window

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
     - 11.134
     - 5.657
     - 2.024
     - 11.836
     - 6.686
     - 0.292
     - 18.815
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
     - 2.058
     - 1.801
     - 1.000
     - 3.060
     - 1.714
     - 0.085
     - 4.859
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
     - 14.897
     - 8.400
     - 0.377
     - 23.674

The chip's operational power falls by 33.1%, from 35.389 to 23.674 mW (target: at least 15%, at most 30.08
mW). The tiles fall by 5.73 mW and the top by 5.98 mW. The tiles' registers fall by 6.37 mW, the candidate
input registers' clock pins now quiet between crossings, while their clock network rises by 1.01 mW with
the candidate input gates and their delay buffers on the free-running tree. The top's registers fall by
4.66 mW with its 56 gates, and its clock network by 1.01 mW, since the trees behind the gates are quiet
between crossings.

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
     - top: -3.64 at the peak, 5.98 in operation
   * - tile trees rebuilt and candidate input registers gated
     - 11.00
     - 9.95
     - eight tiles: 9.57 at the peak, 5.73 in operation
   * - spares
     - -0.17
     - -0.17
     - -0.07 at the peak in the tiles' spares group; the top's not read apart
   * - chip
     - 10.69 (131.1 mW)
     - 15.90 (19.49 mW)
     - 5.93 (135.87 mW) at the peak, 11.72 (23.67 mW) in operation

Both targets are met. Each level's result holds all of its changes together, so the table sets them
against the sums of the expected rows. The tiles saved less than expected in operation, because the
candidate input gates' own clock network stays on the free-running tree. The top cost more than expected at
the peak, in the trees behind its gates.
