Release 1.2: sector mask ECO on the released top
================================================

Release 1.2 adds SECTOR_MASK_NORTH and SECTOR_MASK_SOUTH to release 1.1's top as a functional ECO.
``make eco.final`` applies the patches in ``eco/sector_mask/`` to a copy, synthesizes the patched top,
writes the patch of changed cones (``eco_patch.py``) and lays it into release 1.1's final top database
(``eco.tcl``). The tiles are release 1.1's.

Estimate
--------

Written from the patch report (``build/muon_sorter_eco/eco/patch.rpt``) before the ECO's first sign-off
run, and used for the goals of ``signoff/muon_sorter_eco.toml``. The ECO stage itself had been run six
times by then while its placement and repair were worked out (the development runs below), so the cell
counts of those runs were known.

.. list-table::
   :header-rows: 1

   * - figure
     - estimate
     - goal
     - basis
   * - cells_added
     - 500
     - at most 650
     - 261 cells copied (24 mask flops, 72 rx AND gates, 165 cells of the write and read cones), and
       about 240 buffers on the 40 or so nets that run 100 to 380 um along the spine
   * - cells_removed
     - 50
     - at most 80
     - the released cone of the twelve low read data bits that loses its loads to the patched cone;
       shared decode cells stay
   * - cells_moved
     - 0
     - 0
     - every released cell is held while the new cells are legalized
   * - nets_rerouted
     - 850
     - at most 1,100
     - about 500 new nets, 108 reconnected pins, 188 released nets that the new cells tap, the eight
       clock leaves and the scan enables that the mask flops join, and neighbours that the router moves

Development runs of the ECO stage
---------------------------------

Each run is ``make eco.final`` on the same released database, timed by the stage's own extraction at SS
and FF. They decided the placement and repair of the new logic.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup WNS at SS
     - hold WNS at FF
   * - eco-1
     - cones copied, cells placed at the mean of what they connect to, no repair
     - -656.0 ps
     - 9.2 ps
   * - eco-2 to eco-3
     - repair of the new logic; the repair resized and nudged released cells, so those are put back
       after it
     - -480.1 ps
     - 9.1 ps
   * - eco-4
     - read multiplexer and write decoder anchored at the register block; the hold multiplexer of each
       mask flop went there too, and its feedback ran twice along the spine
     - -843.7 ps
     - 9.1 ps
   * - eco-5
     - a cell in one mask flop's cone alone is anchored beside that flop; hold buffers barred from the
       repair of long wires
     - -358.9 ps
     - 9.2 ps
   * - eco-6
     - setup repair on the whole new logic rather than a few cells: it sized up the long-wire buffers
     - +16.5 ps
     - 9.2 ps
