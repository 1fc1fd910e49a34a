Spare trial: release 1.2's longest path on spine buffers
========================================================

Release 1.2's longest change path was the write of tile 4's mask register from the register port's bus
registers at the west end of the spine, about 340 um (``eco_sector_mask.rst``). Its repair sized the
buffers on that path, which a metal-only change cannot do, so the spine's spare buffers must time such a
path at one fixed strength and spacing. We rebuilt the path from a chain of buffers of one master on a copy
of a final top database, routed it and timed it at SS and FF.

Method
------

``make spare.trial`` runs ``scripts/spare_trial.tcl`` once for each pair of buffer master and spacing in
``SPARE_TRIAL_PAIRS``. The database is read into memory and never written back. The script:

* places a scan flop (``SDFHx1_ASAP7_75t_R``) at the mean place of ``u_register_port.request_*`` and a
  second one in the spine beyond ``u_list_input4``, each on the clock leaf of the nearest flop on ``clk``,
  with its data, scan input and scan enable on a tie cell of its own
* lays the route from the source down to the middle of the spine, east along it and down to the sink,
  340 um in all, and places a buffer every spacing along it, at the nearest free or fill sites
* takes out only the fill that a new cell covers and fills the gaps again afterwards
* routes the new nets incrementally (global and detailed, M2 to M7), extracts, and reports the path's
  setup and hold at SS and FF

The flops stand in for spares. The weak scan flop drives the first whole spacing, which is the case of a
spare gate at the register block that drives the nearest spine buffer.

Pass rule
---------

A change built from spares carries its logic as well as the wire. Release 1.2's path spent 366.8 ps at SS
in its six gates (``sector_mask_eco_05983`` to ``sector_mask_eco_06302``). The chain alone must therefore
leave that and 5% of the period, so its setup slack at SS must be at least 413 ps. Hold at SS and FF must
be positive, and no pin on the path may exceed 300 ps of slew at SS (the library's limit is 320 ps, and 20
ps is left for sign-off's own extraction, as in the top's repair).

First phase: release 2.0's top
------------------------------

The database is release 2.0's closing top (top-49, ``6_final.odb``), on release 2.0's tile views. On this
die the spine runs from y = 84.5 to 164.4 um. The source sits at (40.8, 150.7) um and the sink at
(325.7, 95.6) um, 340 um of route. The nearest of tile 4's list input registers is about 306 um from the
source on this die, so the trial keeps release 1.2's longer figure.

.. code-block:: text

   make spare.trial SPARE_TRIAL_DB=build/spare_trial/base/6_final.odb SPARE_TRIAL_BUILD=build/spare_trial/phase1 \
     SPARE_TRIAL_PAIRS="BUFx12f_ASAP7_75t_R:100 BUFx12f_ASAP7_75t_R:120 ..."

.. list-table::
   :header-rows: 1

   * - buffer
     - spacing (um)
     - buffers
     - setup at SS (ps)
     - hold at FF (ps)
     - worst slew at SS (ps)
     - result
   * - BUFx4_ASAP7_75t_R
     - 40
     - 8
     - 210.4
     - 230.1
     - 83.3
     - misses setup
   * - BUFx4_ASAP7_75t_R
     - 60
     - 5
     - 294.8
     - 197.6
     - 127.7
     - misses setup
   * - BUFx4_ASAP7_75t_R
     - 80
     - 4
     - 321.8
     - 181.4
     - 175.4
     - misses setup
   * - BUFx6f_ASAP7_75t_R
     - 80
     - 4
     - 421.2
     - 140.5
     - 183.5
     - meets
   * - BUFx8_ASAP7_75t_R
     - 60
     - 5
     - 372.2
     - 170.0
     - 143.0
     - misses setup
   * - BUFx8_ASAP7_75t_R
     - 80
     - 4
     - 383.0
     - 163.0
     - 179.0
     - misses setup
   * - BUFx8_ASAP7_75t_R
     - 100
     - 3
     - 395.9
     - 156.9
     - 216.9
     - misses setup
   * - BUFx12f_ASAP7_75t_R
     - 100
     - 3
     - 453.2
     - 128.9
     - 237.0
     - meets
   * - BUFx12f_ASAP7_75t_R
     - 120
     - 2
     - 415.4
     - 137.2
     - 350.3
     - misses slew
   * - BUFx12f_ASAP7_75t_R
     - 150
     - 2
     - 401.0
     - 140.5
     - 388.4
     - misses both
   * - BUFx16f_ASAP7_75t_R
     - 120
     - 2
     - 400.2
     - 145.9
     - 350.1
     - misses both
   * - BUFx16f_ASAP7_75t_R
     - 150
     - 2
     - 388.5
     - 146.4
     - 388.1
     - misses both

Every run routed with no violation, and the route came to 341 to 345 um. The long stretches went on M4
and M6. At these spacings a stage's delay is mostly the buffer's own, so fewer and stronger buffers win
until the first stage's slew runs out. At 120 um the scan flop's output reaches 350 ps of slew with 22 fF
on it, so the spacing is bounded by the weakest driver that can start the chain, not by the buffers.

The path at ``BUFx12f_ASAP7_75t_R`` every 100 um, setup at SS:

.. code-block:: text

     Cap   Slew  Delay   Time   Description
            32.5    2.5  419.0 ^ spare_trial_source/CLK (SDFHx1_ASAP7_75t_R)
     14.8  237.0  185.2  604.2 ^ spare_trial_source/QN (SDFHx1_ASAP7_75t_R)
     18.4   41.4   83.2  687.4 ^ spare_trial_buf0/Y (BUFx12f_ASAP7_75t_R)
     15.7   31.0   63.1  750.5 ^ spare_trial_buf1/Y (BUFx12f_ASAP7_75t_R)
      5.2   14.7   45.2  795.7 ^ spare_trial_buf2/Y (BUFx12f_ASAP7_75t_R)
            17.2    3.3  799.0 ^ spare_trial_sink/D (SDFHx1_ASAP7_75t_R)
                  -28.0 1264.7   clock uncertainty
                   13.9 1278.5   clock reconvergence pessimism
                  -26.3 1252.2   library setup time
                         453.2   slack (MET)

Choice
------

The spine's spare buffers are ``BUFx12f_ASAP7_75t_R`` at a spacing of 100 um along the spine. It is the
sparsest pair that met: 453.2 ps of setup at SS leaves 86 ps over release 1.2's gates, and hold at FF is
128.9 ps. ``BUFx6f_ASAP7_75t_R`` met too, but only at 80 um and with 8 ps to spare. Release 1.2 rebuilt
about 40 nets along the spine, so a spine cluster that every such net may cross would need up to 40 of
these buffers for a change of that size.

Second phase: the 2.1 top with its spares
-----------------------------------------

``SPARE_TRIAL_MODE=spares`` places nothing. It takes the spare flop on ``clk``
nearest the register port, the spare flop of the list input cluster nearest
tile 4's list input registers, and between them one buffer from each spine
group on the way (``spare_s*``), each group the farthest within
``SPARE_TRIAL_SPACING`` (100 um) that brings the path nearer the sink, or else
the nearest that does. Both flops' spare gates get their enable from their
cluster's tie-high net, as a change that uses them would. The inputs that the
path takes leave their tie nets, and the source flop's output keeps its scan
chain load.

The first run was on the first top that the spares branch laid out, whose
plan then had ``BUFx4_ASAP7_75t_R`` in the spine groups every 36 um. It
missed, with 356.1 ps of setup at SS over 275.7 um of route through three
buffers. The spares branch then took the choice of the first phase. The
second run is on its top at 1ba7479 (release 2.0's RTL with the spares of
both levels, four spine groups of 40 ``BUFx12f_ASAP7_75t_R`` at x = 54, 154,
254 and 354 um), with that commit's constraints and tile views:

.. code-block:: text

   make spare.trial SPARE_TRIAL_MODE=spares SPARE_TRIAL_DB=build/spare_trial/phase2/6_final.odb \
     TILE_VIEWS=build/spare_trial/phase2/tile_views SDC_muon_sorter=build/spare_trial/phase2/muon_sorter.sdc \
     SPARE_TRIAL_BUILD=build/spare_trial/phase2

   spare trial: spare_a012_dff0 at (59.0, 145.1) um, 3 spine buffers (spare_s000_buf0, spare_s001_buf0,
     spare_s002_buf0), spare_l004_dff0 at (285.7, 94.9) um, hops 20.5, 100.5, 100.2, 64.8 um
   spare trial spares_spares_100: meets, wire 316.9 um, setup at SS 517.7 ps (needs 413), hold at FF 97.1 ps,
     setup at FF 702.6 ps, hold at SS 187.8 ps, worst slew at SS 167.3 ps, 0 routing violations

.. code-block:: text

     Cap   Slew  Delay   Time   Description
            24.2    0.1  412.0 ^ spare_a012_dff0/CLK (SDFHx1_ASAP7_75t_R)
     10.3  167.3  155.3  567.3 ^ spare_a012_dff0/QN (SDFHx1_ASAP7_75t_R)
     14.5   32.7   64.9  632.2 ^ spare_s000_buf0/Y (BUFx12f_ASAP7_75t_R)
     15.9   30.2   48.8  681.0 ^ spare_s001_buf0/Y (BUFx12f_ASAP7_75t_R)
      9.1   21.0   47.1  728.2 ^ spare_s002_buf0/Y (BUFx12f_ASAP7_75t_R)
            25.8    5.5  733.6 ^ spare_l004_dff0/D (SDFHx1_ASAP7_75t_R)
      1.7   29.7   31.4 1297.8 ^ spare_l004_icg0/GCLK (ICGx1_ASAP7_75t_R)
                  -28.0 1269.9   clock uncertainty
                  -32.6 1251.3   library setup time
                         517.7   slack (MET)

.. list-table::
   :header-rows: 1

   * - run
     - spine buffers
     - route (um)
     - setup at SS (ps)
     - hold at FF (ps)
     - result
   * - first phase, new cells on release 2.0's top
     - ``BUFx12f_ASAP7_75t_R`` every 100 um, 3 used
     - 341.9
     - 453.2
     - 128.9
     - meets
   * - second phase, the spares branch's first top
     - ``BUFx4_ASAP7_75t_R`` every 36 um, 3 used
     - 275.7
     - 356.1
     - 157.5
     - misses setup
   * - second phase, the spares branch's top at 1ba7479
     - ``BUFx12f_ASAP7_75t_R`` every 100 um, 3 used
     - 316.9
     - 517.7
     - 97.1
     - meets
   * - second phase, the spares branch's top at e81bc54 (grown tile, die 409.5 x 250.0 um)
     - ``BUFx12f_ASAP7_75t_R`` every 100 um, 3 used
     - 317.6
     - 515.8
     - 101.0
     - meets

The run was repeated on the spares branch's later top, laid out at e81bc54
on the tile that grew with its spares (``build/spare_trial/phase2b``). It took
the same spares but ``spare_l004_dff2`` at the sink and gave the same result
within 4 ps. The path built from placed spares alone meets with 103 to 105 ps
over the 413 ps that the pass rule asks. Its route is 23 um shorter than release 1.2's,
because its ends are the spare flops nearest the register port and tile 4's
list input registers, not the points 340 um apart of the first phase. The source flop
drives only 20.5 um before the first spine buffer, where the first phase made
it drive a whole spacing.

Not checked
-----------

* The timing is the flow's own extraction, not sign-off's.
* The second phase ran on the spares branch's top, which has release 2.0's
  RTL. The top's clock gates and a lower spine were not in it, and the
  trial was not repeated on the closing top.
* Only RVT buffers were tried, and only the functional mode.
* The path's logic is not built. Its cost is taken from release 1.2's gates, which were sized by that
  repair, and a change on unsized spare gates may be slower.
* The crossing from ``cfg_clk`` that release 1.2's path took is not rebuilt. The trial times a path on
  ``clk`` at both ends, which has the clock skew between the west and east trunks in it.
