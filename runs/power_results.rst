Power of release 2.0 against release 1.2 (power-2)
==================================================

Peak workload
-------------

Sign-off's power check over the window of the workload run's 1,100 crossings (931.854 to 2962.806 ns), at TT
with extracted parasitics on the final netlists. Release 1.2 from ``power_baseline.rst`` (power-1), release
2.0 from its closing run (tile-18 and top-49, 8194de9; the same figures as the first run, tile-16 and top-47). The top's figures are its own cells; the chip is eight
tiles and the top. mW:

.. list-table::
   :header-rows: 1

   * - level
     - release
     - total
     - clock network
     - registers
     - combinational
     - leakage
     - internal
     - switching
   * - tile
     - 1.2
     - 20.835
     - 3.200
     - 9.805
     - 7.830
     - 0.032
     - 12.034
     - 8.770
   * - tile
     - 2.0
     - 14.760
     - 3.990
     - 7.013
     - 3.757
     - 0.039
     - 9.115
     - 5.606
   * - top
     - 1.2
     - 23.654
     - 3.058
     - 8.397
     - 12.199
     - 0.046
     - 12.347
     - 11.261
   * - top
     - 2.0
     - 23.721
     - 3.066
     - 8.319
     - 12.336
     - 0.037
     - 12.481
     - 11.202
   * - chip
     - 1.2
     - 190.33
     - 28.66
     - 86.84
     - 74.84
     - 0.30
     - 108.62
     - 81.42
   * - chip
     - 2.0
     - 141.80
     - 34.99
     - 64.42
     - 42.39
     - 0.35
     - 85.40
     - 56.05

::

    tile-16  PASS  power  3 of 3 items passed     figures: power_mw=14.760
    top-47   PASS  power  4 of 4 items passed     figures: power_mw=141.80 (macro_power_mw=118.08)

The chip's peak power falls by 25.5% (target: at least 10%).

Expected saving against the result, per tile at the peak (the plan's table in the specification):

.. list-table::
   :header-rows: 1

   * - part
     - expected (mW)
     - measured change (mW)
   * - registers (clock pins behind gates)
     - -3.1
     - -2.79
   * - clock network (leaf level behind the gates, less the gates)
     - -0.6
     - +0.79
   * - combinational (enable multiplexers, shorter wires)
     - -1.9
     - -4.07
   * - total
     - -5.6 (27%)
     - -6.08 (29.2%)

The clock network grew where we expected it to shrink. The tree now has 140 gates, each with a tree of its own
behind it whose root buffer CTS sizes for the clock's root (``BUFx16f``), and the gates and those roots toggle
in every cycle; the leaf buffers behind the gates save less than that costs. The combinational power fell by
twice the estimate: the multiplexers' share of it was larger than a fifth, since each took both the held
value and the new one.

Operational workload
--------------------

``make power.operational`` on the closing run's final netlists with its sign-off runs' TT parasitics
(``POWER_OUT=build/power/rel20``), the same stimulus and script as for release 1.2 (``power_baseline.rst``):
256 crossings, one every 27 cycles, over a window of 6,361.7 ns.

::

    ACTIVITY window_crossings 256
    ACTIVITY prompt_strobes 257
    ACTIVITY disp_strobes 257
    ACTIVITY PASS
    POWER operational workload, window 6361.7 ns, activity on 100.00% of 891218 pins
    PASS: operational power 35.389 mW over a 6361.7 ns window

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
     - 1.2
     - 25.610
     - 56.907
     - 4.861
     - 66.349
     - 20.754
     - 0.275
     - 87.378
   * - eight tiles
     - 2.0
     - 10.121
     - 12.024
     - 2.403
     - 16.551
     - 7.597
     - 0.400
     - 24.548
   * - top
     - 1.2
     - 3.058
     - 6.452
     - 1.315
     - 7.800
     - 2.974
     - 0.051
     - 10.825
   * - top
     - 2.0
     - 3.065
     - 6.464
     - 1.312
     - 7.831
     - 2.969
     - 0.040
     - 10.841
   * - chip
     - 1.2
     -
     -
     -
     - 74.149
     - 23.728
     - 0.326
     - 98.203
   * - chip
     - 2.0
     -
     -
     -
     - 24.383
     - 10.566
     - 0.440
     - 35.389

The chip's operational power falls by 64.0% (target: at least 40%), the tiles' by 71.9%. The plan expected
about 7.5 mW a tile (60 mW for eight) and 60% for the chip; the tiles saved 62.8 mW. The top's registers stay
free-running and its power did not move, so the top now takes 31% of the chip's operational power. Gating the
top's list input and merge registers would save part of its 6.5 mW of register power; the targets did not
need it, and the plan keeps it for a later release.

Drop at the peak window
-----------------------

.. list-table::
   :header-rows: 1

   * - rail
     - tile 1.2
     - tile 2.0
     - top 1.2
     - top 2.0
     - sum at 1.25 times, 1.2
     - sum at 1.25 times, 2.0
   * - VDD
     - 0.393%
     - 0.376%
     - 2.111%
     - 1.761%
     - 3.130%
     - 2.671%
   * - VDD_DISP
     - 0.334%
     - 0.287%
     - 6.397% charged, 1.030% at the region's share
     - 3.616% charged, 0.529% at the region's share
     - 1.704%
     - 1.020%
   * - VSS
     - 0.402%
     - 0.342%
     - 1.606%
     - 1.387%
     - 2.510%
     - 2.162%

Release 2.0 has 40 bump sites on its smaller die against 45 (16 ``VSS`` sites against 20), and still drops less
on every rail, because it draws a quarter less current.
