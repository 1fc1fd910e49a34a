Release 2.0's power read apart (power-3)
========================================

Before any change of release 2.1 we read release 2.0's power by part of the clock network and by register
group, at both workloads, so that the expected saving of each change in the specification (Power plan, new in
2.1) rests on measured figures. Nothing of the design changed.

Runs read
---------

* Peak: sign-off's power runs of release 2.0's closing run of record (tile-18 and top-49, 8194de9), each
  level on its own: the database, TT parasitics, port loads and activity of its ``power`` check over the
  window 931.854 to 2962.806 ns. At the top the tiles are the macros of sign-off's Liberty, each counted with
  the tile's figure.
* Operational workload: the timer folder of power-2's ``make power.operational`` run (35.389 mW), its activity
  copy and table, with the netlists and TT parasitics that run used. Those are the first closing run's
  (tile-16 and top-47). Its tile netlist differs from the run of record's only in the names of three leaf
  buffers of the region's clock tree (``clkbuf_leaf_0..2__04807_``, named into ``u_disp`` in the run of
  record), and the top netlist is the same file.

Script
------

``scripts/power_breakdown.tcl`` (``make power.breakdown``) reads one of these runs in the timer, computes
every cell's power as the figure did, and puts each cell in a group:

* the clock network is followed from each clock port through buffers and inverters to the clock pins of
  registers, gates and tile macros; buffers ahead of a gate are the free-running tree, a gate starts a gated
  tree of its own, and each register belongs to the gate (if any) whose tree reaches it;
* a gate's own power is its internal and leakage power; its switching power, which is that of its output
  net, is counted with the tree behind it;
* registers and other cells are grouped by name (the rules are in the script, and ``POWER_GROUPS`` can name
  another file of them);
* a register's clock pin power is read as its internal power with every other pin held still (activity 0,
  duty kept), after all other figures have been read.

The groups must add up to the figure of the run, within 0.5 uW and 10 ppm, or the script fails. Every pin of a cell
with Liberty must carry the run's activity (or its clock's). Commands, with ``POWER_OUT`` naming a folder of
their own::

    make power.breakdown.peak.tile POWER_OUT=build/power/rel20
    make power.breakdown.peak.top POWER_OUT=build/power/rel20
    make power.breakdown.operational POWER_OUT=build/rel20_first \
      POWER_TOP_NETLIST=build/rel20_first/muon_sorter.v POWER_TILE_NETLIST=build/rel20_first/sorter_tile.v \
      POWER_TOP_SPEF=build/rel20_first/muon_sorter_TT.spef POWER_TILE_SPEF=build/rel20_first/sorter_tile_TT.spef

``build/rel20_first`` held copies of power-2's netlists and parasitics, and its timer folder under ``power/``.
The peak reads need OpenROAD, because only the database matches the tile's flat names, which hold the
divider, to the parasitics. On the verilog netlist the tile's groups gave 14.419 mW against 14.760 mW and
the script failed. Each run is one timer thread: 252 s for the tile, 206 s for the top and 1,179 s for the
chip on the operational workload.

::

    clock network: free_tree 108, gate 140, gated_tree 393, gated_register 4806, free_register 806
    PASS: peak breakdown of tile gives 14.760 mW, the figure 14.760 mW
    clock network: free_tree 193, macro 8, free_register 4710
    groups give 23.721 mW of own cells and 118.081 mW of tiles, 141.802 mW in all; the figure is 141.802 mW
    clock network: free_tree 1057, gate 1120, gated_tree 3144, gated_register 38448, free_register 11158
    PASS: operational breakdown of chip gives 35.389 mW, the figure 35.389 mW

Bad input
---------

``make power.breakdown.bad`` reads the tile's peak with the rules of ``tests/cases/bad_power_groups.tcl``,
which have lost the tile's combinational group::

    18143 cells (3.757 mW) match no group rule
    FAIL: the groups add up to 11.003 mW, the figure of build/signoff/sorter_tile/report.json is 14.760 mW
    PASS: power_breakdown fails on its bad input

The tile
--------

One tile, mW. The operational figures are the mean of the eight tiles. The three register groups are given
whole and, in the last column, their clock pins alone.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - peak
     - operational
     - clock pins, peak
     - clock pins, operational
   * - free-running tree
     - 108
     - 0.884
     - 0.885
     -
     -
   * - clock gates (own power)
     - 140
     - 0.188
     - 0.065
     -
     -
   * - trees behind the gates
     - 393
     - 2.918
     - 0.315
     -
     -
   * - gated registers
     - 4,806
     - 5.579
     - 0.428
     - 2.921
     - 0.217
   * - candidate input registers
     - 657
     - 1.141
     - 0.860
     - 0.833
     - 0.833
   * - other ungated registers
     - 149
     - 0.293
     - 0.214
     - 0.188
     - 0.200
   * - combinational
     - 18,143
     - 3.757
     - 0.300
     -
     -
   * - total
     - 24,396
     - 14.760
     - 3.068
     -
     -

The first three rows, 3.990 mW at the peak, are sign-off's clock group. The trees behind the gates take more
than the free-running tree, by cell, mW:

.. list-table::
   :header-rows: 1

   * - cells behind the gates
     - count
     - internal and leakage, peak
     - output nets, peak
     - internal and leakage, operational
     - output nets, operational
   * - gate output nets
     - 140
     -
     - 0.102
     -
     - 0.009
   * - BUFx16f roots that drive further buffers
     - 59
     - 0.327
     - 0.259
     - 0.039
     - 0.031
   * - BUFx16f roots that drive flops
     - 80
     - 0.431
     - 0.375
     - 0.039
     - 0.028
   * - BUFx4, BUFx8 and BUFx12f leaf buffers
     - 250
     - 0.566
     - 0.791
     - 0.051
     - 0.059
   * - BUFx12f of the region's tree
     - 4
     - 0.028
     - 0.039
     - 0.024
     - 0.034

At the peak a gated clock switches in every second cycle and in operation in one of 27 (1.08e9 and 8.0e7
transitions a second, against the clock's 2.164e9), so the tree behind the gates falls to a tenth in operation. The region's tree stays
at the full rate, since its gate is open while the rail is on.

Gate groups against the same flops on the free-running tree (their clock pins at the full rate, and the
free-running leaf level at 0.57 uW a flop), mean per gate, uW:

.. list-table::
   :header-rows: 1

   * - flops a gate
     - gates
     - own, peak
     - tree, peak
     - clock pins, peak
     - saving, peak
     - saving, operational
   * - 12
     - 1
     - 1.35
     - 8.9
     - 8.0
     - 4.6
     - 21.0
   * - 19 and 20
     - 54
     - 1.34
     - 10.3
     - 11.7
     - 11.1
     - 32.2
   * - 23
     - 27
     - 1.35
     - 12.4
     - 14.0
     - 13.4
     - 38.7
   * - 39 to 52
     - 40
     - 1.34
     - 32.4
     - 27.7
     - 19.9
     - 76.2
   * - 64 and 73
     - 15
     - 1.34
     - 36.7
     - 42.3
     - 44.0
     - 117.7
   * - 135
     - 2
     - 1.34
     - 43.5
     - 81.1
     - 113.3
     - 229.3

Every group saves at both workloads, the least being the kill register's 12 flops at the peak. The reading
shows no group to merge.

The top
-------

The top's own cells, mW. Every register is on the free-running clock.

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - peak
     - operational
     - clock pins, peak
     - clock pins, operational
   * - clock tree
     - 193
     - 3.066
     - 3.065
     -
     -
   * - list input registers
     - 1,024
     - 1.867
     - 1.431
     - 1.251
     - 1.339
   * - merge compare, rank and select stages
     - 2,648
     - 4.573
     - 3.647
     - 3.208
     - 3.432
   * - tx output registers
     - 786
     - 1.595
     - 1.126
     - 1.082
     - 1.083
   * - register block, register port and power control
     - 231
     - 0.233
     - 0.230
     - 0.230
     - 0.230
   * - other registers (reset tree, merge strobes)
     - 21
     - 0.051
     - 0.031
     - 0.028
     - 0.029
   * - merge unit logic
     - 9,816
     - 3.404
     - 0.375
     -
     -
   * - other logic
     - 22,421
     - 8.932
     - 0.937
     -
     -
   * - total own cells
     - 37,148
     - 23.721
     - 10.841
     -
     -

The clock tree is 46 inner buffers (0.240 mW internal, 0.416 mW on their nets) and 147 leaf BUFx12f that
drive the 4,710 flops (0.842 mW internal, 1.567 mW on the leaf nets), 0.51 uW a flop at either workload. A
clock pin takes the same power at both workloads within 7%, the difference being the flops' state.

Chip
----

.. list-table::
   :header-rows: 1

   * - mW
     - peak
     - operational
   * - eight tiles
     - 118.081
     - 24.548
   * - top
     - 23.721
     - 10.841
   * - chip
     - 141.802
     - 35.389

The expected saving of each 2.1 change, derived from these figures, is in the specification.

What was not checked
--------------------

* The operational breakdown ran on the first closing run's netlists, the ones that power-2's figure used, not
  on the run of record's. The stimulus was not built again on the run of record's netlists, since the build
  takes about an hour.
* The clock pin figure holds the other pins still but keeps their duty, so the state of each flop still
  weighs its clock energy as in the run.
* The data side (registers that hold their value instead of loading zeros, the logic behind them, and the
  enable multiplexers of the candidate input registers) was not read apart.
* The rules name no spare cells, since release 2.0 has none. On release 2.1 the spares fall into the register
  and logic groups of their level until a rule with their prefix is added.
