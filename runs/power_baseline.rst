Release 1.2 at the peak workload's window (power-1)
===================================================

Sign-off's power check averages the workload run from its start, and the run spends its first 930 ns in
reset, two parameter writes and the clamp release. Release 2.0 judges power over the run's crossings alone,
so release 1.2 was measured again over the same window before any change.

Window
------

A probe module (outside the repository) instantiated the locked bench and printed the time of every
``rx_strobe`` and ``tx_*_strobe`` edge of ``+test=workload`` at RTL:

::

    rx 2 at 931.854
    rx 1100 at 2960.958
    rx 1101 at 2962.806
    WINDOW rx_strobe 1101 edges from 914.298 to 2962.806 ns; tx strobes 2202 from 926.310 to 2975.742 ns; end 2983.365 ns

The first strobe (914.298 ns) is the crossing that releases the clamps. The 1,100 crossings of the workload
follow from 931.854 ns, every second cycle, to 2962.806 ns. Both configurations set ``[power] from_ns =
931.854`` and ``to_ns = 2962.806``, the edges that sample the first and the last of them. The window holds
the first 13 cycles of pipeline fill and leaves out the drain after the last crossing, 2030.952 ns in all.

Runs
----

Release 1.2 was rebuilt from a clean checkout of ``v1.2`` with an empty build folder (``make
sorter_tile.final sorter_tile.views muon_sorter.final eco.final eco.views``, 8 min 29 s). All three GDS files
equal the recorded ones (``runs/releases.rst``). The tag's two configurations got the window above in the
scratch checkout, and the top's ``[power]`` got ``macro_mw.sorter_tile = 20.835``, the tile's windowed figure,
because the top takes a tile's power from a run under ``build/signoff/sorter_tile`` and this one had its own
folder. Then ``signoff run signoff/sorter_tile.toml --only power,ir --out build/signoff/base12.tile`` and
``signoff run signoff/muon_sorter_eco.toml --only power,ir --out build/signoff/base12.top`` (signoff 1.6d).

::

    tile  PASS power  note: activity is counted from 931.854 to 2962.81 ns of the run's 2983.36
          FAIL ir     fail drop/VSS: 0.40243 % (at most 0.4), 2.82 mV at load_slew2079 (52.191, 25.38)
          figures: power_mw=20.835
    top   PASS power  4 of 4 items passed, 399 s
          FAIL ir     drop/VDD fail 2.1107 % (at most 2), 14.8 mV at u_tile1 (151.498, 210.147)
                      drop/VDD_DISP fail 6.3974 % (at most 2), 44.8 mV at u_tile6 (187.785, 66.873)
                      drop/VSS pass 1.6056 % (at most 2), 11.2 mV at u_tile7 (53.487, 51.057)
          figures: power_mw=190.33

Power at the window, mW (sign-off's figures):

.. list-table::
   :header-rows: 1

   * - level
     - total
     - clock
     - sequential
     - combinational
     - internal
     - switching
     - leakage
   * - tile
     - 20.835
     - 3.200
     - 9.805
     - 7.830
     - 12.034
     - 8.770
     - 0.032
   * - top, own cells
     - 23.654
     - 3.058
     - 8.397
     - 12.199
     - 12.347
     - 11.261
     - 0.046
   * - chip
     - 190.33
     - 28.66
     - 86.84
     - 74.84
     - 108.62
     - 81.42
     - 0.30

The whole-run figure of the tile in 1.x was 17.1 mW, 0.82 of the windowed one.

Drop at the window and the project's sum at 1.25 times
------------------------------------------------------

``scripts/ir_scaled.py`` on the two reports (the top's ``VDD_DISP`` is taken at the region's share, as the
pending row says):

::

    the displaced region draws 16.1% of a tile's power; the top's VDD_DISP drop 6.397% is taken at that share, 1.030%
    rail         tile %     top %     sum %      x1.25 %
    VDD           0.393     2.111     2.504        3.130
    VDD_DISP      0.334     1.030     1.364        1.704
    VSS           0.402     1.606     2.008        2.510
    FAIL: VDD over 3.0% at 1.25 times the power

Release 1.2 does not meet the 3% target on ``VDD`` at 1.25 times the windowed peak (3.130%), and its tile's
``VSS`` drop (0.402%) and the top's ``VDD`` drop (2.111%) are over their shares of 0.4% and 2.0%. The 1.x
figures were taken at the whole run's power. This is an open item of release 1.2; the other two rails meet 3%.

Operational workload
--------------------

``make power.operational`` with the netlists of the rebuilt release 1.2 (the ECO's top netlist and the tile's)
and the TT parasitics of the two sign-off runs above. The stimulus sends the first 256 records of the workload
file, one every 27 cycles, after the same reset, parameter writes and clamp release as the bench; the window
runs from 931.854 to 7293.594 ns (6,361.74 ns):

::

    ACTIVITY window_crossings 256
    ACTIVITY crossings_sent 257
    ACTIVITY prompt_strobes 257
    ACTIVITY disp_strobes 257
    ACTIVITY PASS
    activity covers 100.00% of 1112877 pins

Power on the operational workload, mW (the script's split):

.. list-table::
   :header-rows: 1

   * - level
     - clock network
     - registers
     - combinational
     - leakage
     - internal
     - switching
     - total
   * - eight tiles
     - 25.610
     - 56.907
     - 4.861
     - 0.275
     - 66.349
     - 20.754
     - 87.378
   * - top, own cells
     - 3.058
     - 6.452
     - 1.315
     - 0.051
     - 7.800
     - 2.974
     - 10.825
   * - chip
     - 28.668
     - 63.359
     - 6.176
     - 0.326
     - 74.149
     - 23.728
     - 98.203

(Leakage is counted inside each group's total as well as in its own column.) The plan's estimate from the peak
breakdown was about 100 mW. The same script at a crossing every 2 cycles over the peak window gives 190.252
mW, against sign-off's 190.334 mW for the same netlists, which checks the script and the stimulus against
sign-off. The 40% target puts release 2.0 at 58.92 mW or less.
