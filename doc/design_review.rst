Design review
=============

The plan of the muon sorter (eight hardened ranking tiles, a shared merge unit
in the spine, a displaced region on its own rail in every tile, and a register
port on its own clock) was reviewed before design work, from the requirements
and the plan alone. Each finding below was worked as a concrete case, and the
plan, now the specification and the floorplan document, was fixed for each.
DR-13 and DR-14 came from a second reading of the fixed plan.

The last column names the testbench run, script or sign-off check that covers
the case. The testbench runs are workload, boundaries, invalid, params,
clamps, resets, weights0, registers, cfgbus, railoff and clamped. Their results, and those of
the scripts and sign-off, are recorded in runs/.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 30 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - The displaced rank keys left ``u_disp`` without a clamp. With the rail
       off, 28 floating key bits per tile reached the always-on list
       multiplexer in every displaced cycle, and a four-state run still passed
       because the valid bits were 0.
     - high
     - Every net that leaves ``u_disp`` passes a clamp. A structural check
       lists the nets crossing the region boundary and fails on any that
       reaches always-on logic other than a clamp.
     - The region-boundary check in CI, seen to fail once on an unclamped net.
       The four-state netlist simulation with the rail off, which requires
       ``list_key`` known at every tile port.
   * - DR-02
     - ``DISP_OFF`` and the ``ctl_disp_off`` port register are scan flops, so
       shifting switched the clamps and the region clock gate. With the rail
       on the displaced chains lost shift cycles, and with it off the clamps
       opened onto the unpowered region.
     - high
     - Static test input ``scan_disp_off``. The clamp control is the
       functional control OR ``scan_disp_off``, and ``scan_disp_off`` alone
       while ``scan_en`` is 1, selected after the last flop. The region clock
       gate's test enable is ``scan_en & ~scan_disp_off``.
     - The scan shift simulation through every chain with the rail on, and
       through the always-on chains with ``scan_disp_off`` at 1 and the
       region's outputs unknown. Sign-off timing in the shift and railoff
       modes.
   * - DR-03
     - A read was served and the core acknowledge set, then ``rst_n`` fell.
       The core reset cleared the acknowledge and the read data, but the
       ``cfg_clk`` side still raised ``cfg_ack`` about 18 ns later with
       ``cfg_rdata`` at 0.
     - high
     - The core acknowledge and read-data holding registers clear only when
       the synchronized request falls; neither the core reset nor the ``clk``
       copy of the register port reset clears them. A request served
       before a core reset completes with its own data, and none is served
       during one.
     - resets (core reset between the serve and ``cfg_ack``, then an access
       in the first cycle after the reset).
   * - DR-04
     - Strobes at 100, 102 and 104 and a weight write completing at 101. The
       ``par_*`` ports were static and untimed, so tile 0 used the new weight
       and tile 4 the old one or a mixture, and the merged list matched
       neither.
     - high
     - An active parameter set loaded at an accepted strobe, sent to every
       tile through equal register depth, ``par_*`` port registers timed as
       one-cycle paths, and one copy per crossing in each tile. The
       specification states the first crossing that uses a new value.
     - params (writes during back-to-back crossings, every crossing checked
       under one set).
   * - DR-05
     - With a four-cycle region reset, a crossing strobed during the reset
       reached the counting stage with reset keys, several candidates had a
       count of 0, and the displaced list left with an entry that matched no
       candidate.
     - medium
     - The clamps release only when the first crossing strobed after the
       region reset reaches the list port. Every crossing in flight during the
       reset gives an empty displaced list.
     - clamps (set and release in mid-traffic, each displaced list checked).
   * - DR-06
     - E reached tile k's ``edge_in`` register at the same edge as the matrix
       differences that needed it. S2 x E had one matrix cycle instead of two,
       or its kill reached tile k+1 after its mask was formed, and a duplicate
       across a tile boundary stayed in both lists.
     - medium
     - ``edge_out`` comes straight from the candidate input registers, so E
       meets the tile's delayed S2 at edge 1 and every pair gets two matrix
       cycles. The pipeline was tabled again at 12 and 13 edges.
     - boundaries (duplicates across every boundary, the wrap from tile 7 to
       tile 0 included, in back-to-back crossings). workload, for the latency
       figure.
   * - DR-07
     - An invalid S1 word still holding quality 14 near a valid S0 candidate
       of quality 11 matched by window and killed the real muon. A model
       written from the same rule would have agreed.
     - high
     - A pair can match only when both candidates are valid (``edge_in_valid``
       for E), in the specification, the model and the RTL.
     - invalid (stale matching data in invalid words at every boundary).
   * - DR-08
     - About 4,700 always-on and 800 displaced flops in four always-on and two
       displaced chains gave chains of about 1,200 and 400 flops, far outside
       10%, and the ``cfg_clk`` domain has only a handful of flops.
     - high
     - Lengths are balanced within each clock and supply domain, the chain
       counts come from the first scan netlist at about 400 flops a chain (12
       always-on and 2 displaced per tile), and the ``cfg_clk`` chain stands
       apart.
     - The project's scan check, which reports chain lengths by domain and
       fails over 10%. The scan shift simulation.
   * - DR-09
     - With 8 ``VDD_DISP`` bumps on the spine row only 24 sites were left, each
       ``VSS`` bump served 2.5 to 3.7 times the area of a measured case, and
       the top's drop was estimated at 2.0 to 4.5% against a 1.6% share. The
       tile's 0.8% share was four times a measured block drop.
     - high
     - Shares of 0.4% (tile) and 2.0% (top) at the workload's power, 3.0% at
       1.25 times. 32 sites with 16 ``VSS``, 12 ``VDD`` and 4 ``VDD_DISP``,
       each bump fed across its pad, and the drop checked on the first placed
       power run before the die is frozen.
     - Sign-off's ir check at both levels. The project's IR figure at 1.25
       times.
   * - DR-10
     - A region of 40% by 40% of the tile holds about 500 um2 of cells at
       52%, while ``u_disp`` needs 625 to 715 um2, and the few rows under it
       had to hold about 450 um2 of port registers, clamps and multiplexers.
     - high
     - The region is sized from ``u_disp``'s synthesized area at 52% plus a
       boundary margin and ends 15 rows above the south edge. The edge port
       registers moved to a block at the south centre, west of the region.
     - The floorplan check in CI (region utilization and keep-outs), and the
       placed tile.
   * - DR-11
     - Port registers at +46 and -46 ps of the mean on the two ends of an edge
       link are 92 ps apart before trunk mismatch and OCV. That leaves 8 ps of
       the 100 ps chip skew and hides a hold risk that the tile alone never
       sees.
     - medium
     - Port registers within 20 ps of their level's mean, 20 ps for trunk
       mismatch and 20 ps for the spine-to-tile match at SS and FF. The link
       hold margin is carried in the edge ports' minimum budgets.
     - The project's flat skew and insertion script, and its flat hold timing
       at FF.
   * - DR-12
     - Sign-off lets synthesis reach 1.5 times the locked ``cells``, not the
       locked figure, and 18 pair units instead of 27 save only about 1,800
       cells less their operand multiplexers, about 5% of the tile.
     - medium
     - The plan states the ceiling correctly. A tile far from 22,000 cells at
       27 units leads to a corrected planned size, never to padding or cut
       function.
     - Sign-off's size check. The first synthesis's cell count and the
       setting of ``PAIR_UNITS``, recorded in runs/.
   * - DR-13
     - Register writes could capture the wrong data. Nothing aligned the bus
       with ``cfg_req``, so the core could sample ``cfg_wdata`` while it was
       still changing in the cycle that raised the request.
     - high
     - The request and the bus are registered on ``cfg_clk``, and the request
       is passed to the synchronizer one ``cfg_clk`` cycle later. The inputs
       are constrained against ``cfg_clk``, and the bus crossing into ``clk``
       is bounded with a written reason.
     - cfgbus (the phase between the clocks varied). Sign-off's crossings and
       constrained checks.
   * - DR-14
     - After a write of 0 started a release with no crossing arriving,
       writing 1 again did not cancel it. The board then dropped the rail,
       and the next crossing released the clamps onto the unpowered region.
     - high
     - Writing 1 cancels a pending release and keeps the clamps set. Writing 0
       during a release has no effect.
     - clamps (both cases, with no crossings arriving).

Lesser points
-------------

.. list-table::
   :header-rows: 1
   :widths: 38 8 30 24

   * - case
     - severity
     - fix
     - covered by
   * - 1020 against 3 in d_phi could read as 1017 apart in one order.
     - low
     - d_phi is the signed residue (-512 to 511), 7 apart in either order.
     - boundaries (both orders at the wrap from tile 7 to tile 0).
   * - With every weight at 0 all keys tie, and an invalid entry could win a
       tie in the merge.
     - low
     - The merge never selects invalid entries.
     - weights0.
   * - The outcome at the largest windows was not stated.
     - low
     - The specification states it.
     - weights0 (ETA_WINDOW 511, PHI_WINDOW 1023).
   * - Writing 0 to ``DISP_OFF`` while the clamps are released had no stated
       outcome.
     - low
     - It does nothing.
     - clamps.
   * - The register block's count of dropped strobes could differ from the
       tiles' after a core reset.
     - low
     - The register block keeps its own copy of the strobe rule and leaves
       reset in the same cycle as the tiles.
     - resets (strobes one cycle apart across a core reset). registers (a
       drop at the edge of a clear).
   * - The keys had to let quality dominate pT at the weights' limits.
     - low
     - The quality term is scaled by 64.
     - weights0 (an ordering with quality first).
   * - The 240 ps to the tile pins could be read from the root buffer.
     - low
     - It counts from the chip pin, the channel run included.
     - The project's flat skew and insertion script.

Review of the landed design
---------------------------

A later reading of the landed RTL, flow and records (nothing was run for it)
gave R-1 to R-4. R-5 was found afterwards in the integration notes (new in
1.2).

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 30 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - R-1
     - ``PAIR_UNITS`` was documented as 18 to 27, but only the one-pass
       matrix is built. Any value below 27 still elaborated and left pairs
       ``PAIR_UNITS`` to 26 unjudged.
     - medium
     - Elaboration stops with an error for any value but 27. The package
       comment and the specification give 27 as the built value and point to
       the sizing record. No logic changed.
     - The project check that elaborates the tile with ``PAIR_UNITS`` at 18
       and expects the error, in CI.
   * - R-2
     - The root Makefile named the simulator, which only ``tools/`` may do.
     - low
     - The simulator's make include is read from ``tools/tools.mk``.
     - Reading the Makefile.
   * - R-3
     - CI took 32 minutes against an aim of 20.
     - low
     - Independent CI steps run side by side, with no step dropped.
     - The CI time recorded in ``runs/checks.rst``.
   * - R-4
     - The README's IR row at 1.25 times was added by hand, and the run table
       left the top's area out.
     - medium
     - Every README figure comes from a finished run and names its run and
       commit. The IR sum comes from ``scripts/ir_scaled.py`` on the sign-off
       reports.
     - ``make checks.ir`` in ``make signoff``. The README table.
   * - R-5
     - The integration notes named tile-9 and top-38, rebuilt at 6a884f3, as
       the hand-off build, and quoted top-38's clock insertion and skew
       (394 ps, 45.5 ps at SS). Release 1.1 is tile-12 and top-44 (df6e909,
       the layout of 0107f49), whose flat timing gives 424.4 ps and 42.7 ps.
     - medium
     - The notes name release 1.1's run for every figure that it made. The
       few figures last read on the older build say so, and release 1.2's
       figures name the ECO's closing run (d15723d).
     - Reading the integration notes against ``runs/README.rst``,
       ``runs/checks.rst`` and the README's figures.

Review of the release 1.2 plan (new in 1.2)
-------------------------------------------

Release 1.2 adds two sector mask registers and lays them into release 1.1's
top database as a functional ECO. Its plan was reviewed in the same way, from
the requirements, the plan and the released design, and was fixed for both
findings. The runs that cover them were made on the ECO (eco-7,
``runs/eco_sector_mask.rst``).

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 30 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - ER-1
     - A single 24-bit mask register at one address. Writing 0x007000 to
       take tile 4's sectors out did nothing, because the released top brings
       only ``cfg_wdata[11:0]`` into the register port's bus register. Bits
       12 to 23 had no write path, tiles 4 to 7 could never be masked, and a
       read returned 0 there.
     - high
     - Two 12-bit registers, SECTOR_MASK_NORTH at 0x07 for tiles 0 to 3 and
       SECTOR_MASK_SOUTH at 0x08 for tiles 4 to 7, which take effect
       independently. The ``cfg_clk`` domain, its port buffers and its chain
       stay as released.
     - The patched testbench's ``mask_sectors`` run, which masks each of the
       24 sectors alone through its register and reads both registers back.
       It passes on the patched RTL (``make eco.bench`` and, inside the
       ``masks`` run, the ECO's sign-off bench, coverage, mutants and
       netlist runs) and on the ECO netlist (``make eco.netlist_bench``). A
       copy with one mask bit stuck fails it (``make eco.bench.bad``).
   * - ER-2
     - The plan called the change one that needs no new masks. The released
       top has no spare cells and its finish stage fills every free site, so
       the new flops, gates and read-path cells go into sites freed from fill
       and change the base layers in all eight candidate bands and along the
       spine. A ``[frozen]`` table that keeps the placement does not show
       by itself that the base layers change.
     - high
     - Release 1.2 is stated as an all-layer ECO that needs a new mask set,
       with release 1.1's placement and clock tree frozen. A metal-only
       change would need spare cells in a later base.
     - The ``[frozen]`` items of the ECO's sign-off (ports, pins, pin order,
       outline, placement and clock tree kept, 53 removed cells and 24 new
       clock sinks excepted) pass, and ``cells_added``, ``cells_removed``,
       ``cells_moved`` and ``nets_rerouted`` meet the goals set from the
       estimate (``runs/eco_sector_mask.rst``, which says that the ECO stage
       had been run while it was developed before the estimate was written).
       The integration notes (Release 1.2 layout) state which layers change.

Review of the release 2.0 plan (new in 2.0)
-------------------------------------------

Release 2.0 puts the tile's registers that load once a crossing behind clock
gates, on a new base-layer spin with release 1.2's function. Its plan was
reviewed in the same way, from the requirements, the plan, the released
design and its testbench, and was fixed for all three findings. R-6 and R-7
were found in the project's own documents at the same time. The runs that
cover them are release 2.0's closing run of 8194de9 (tile-18 and top-49,
``runs/release_2_0.rst``) and the runs named in each row.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 30 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - CG-1
     - The power figure was an average over the whole workload run, a third
       of it idle. The run lasts about 2,983 ns, and its 1,100 crossings come
       from about 931 ns to 2,963 ns, after the reset, two parameter writes
       and the clamp release. Without a window a power target could be met
       mostly in idle cycles. The IR checks at 1.25 times that figure were,
       by estimate, at only 1.0 to 1.1 times the peak workload in 1.x, and
       would fall under 1.0 times once idle cycles cost little.
     - high
     - A ``[power]`` window over the workload run's crossings (931.854 to
       2962.806 ns) in the configurations of both levels, and the same
       window on release 1.2's build for the baseline. The IR drop and the
       project's sum at 1.25 times are taken at the windowed power, with
       release 1.2's drop read again there. The peak target of 10% is set
       from the power breakdown.
     - Sign-off's power and ir checks with the window at both levels. For
       release 1.2 these are in ``runs/power_baseline.rst`` (power-1:
       20.835 mW a tile, 190.33 mW the chip, ``VDD`` 3.130% at 1.25 times).
       Release 2.0's closing run: 14.760 mW a tile, 141.80 mW the chip, and
       the sum at 1.25 times within 3% on every rail
       (``runs/power_results.rst``).
   * - CG-2
     - The top's power grid script centred 9 columns by 5 rows of bump sites
       at 50 um and stopped unless each tile lay under four sites. With the
       multiplexers gone the tile is about 92.6 um wide and the die about
       409 um, while nine columns of 16 um pads need 416 um, and tile 1 lay
       under one column. Eight columns fit but lose the channel column, so
       ``VSS`` falls from 20 sites to 16, and the top's 2.0% share had been
       met only with 45 sites.
     - medium
     - ``flow/muon_sorter/pdn.tcl`` derives the columns and rows from the
       die and still requires each tile under four sites. On a 406.5 um die
       that gives 8 columns by 5 rows, with 16 ``VDD``, 16 ``VSS`` and 8
       ``VDD_DISP`` sites. The drop is checked at the windowed peak on the
       first placed power run, and if the share is not met the die keeps
       the width that the 1.x array needs.
     - Sign-off's ir check at the top on the first power run of the routed
       2.0 top (top-46: ``VDD`` 1.761%, ``VSS`` 1.387% against the 2.0%
       share, so the die stayed at 406.5 um) and on the closing run, with the
       same figures.
   * - CG-3
     - The ``mask_shift`` run drives traffic at RTL with ``scan_en`` at 1
       and checks that the tx lists hold between strobes. It ran only in the
       retired ECO bench target, and sign-off's bench list holds at most
       twelve runs. A merge output register behind a gate whose test enable
       is ``scan_en`` would load the displaced merge on the edge after each
       prompt strobe, and the run would fail.
     - medium
     - ``make bench`` and CI run ``mask_shift`` at RTL. Registers whose
       value shows at a chip output or in a register read between strobes
       (the tx output registers and the register block) stay ungated.
     - ``mask_shift`` at RTL in ``make bench`` and CI, on release 2.0's RTL.
   * - R-6
     - The integration notes took the pin map, the SDC reference pins and the
       mean register arrival from the build of 6a884f3, two layouts before
       release 1.1, and other figures from the 1.1 and 1.2 runs. With a new
       die and a new tile every one of them is stale.
     - medium
     - Every figure in the notes is read from release 2.0's closing run.
     - Reading the integration notes against the closing run's hand-off
       views, reports and sign-off reports.
   * - R-7
     - The README had grown to 19 kB of status prose, with release 1.1's and
       1.2's tables and history in it, so what is closed and what is open was
       hard to find.
     - low
     - The README opens with the design, one picture of release 2.0 and one
       table of targets against its results, with release 1.2's power and IR
       figures beside them, then what is closed and open, how to build and
       one line a release. The detail is in ``runs/``.
     - The README as committed with release 2.0.

Review of the release 2.1 plan (new in 2.1)
-------------------------------------------

Release 2.1 adds spare cells at both levels, gates the top's list input and
merge registers and the tile's candidate input registers, and rebuilds the
tile's trees behind its gates, on a new base-layer spin with release 2.0's
function. Its plan was reviewed from the requirements, the plan and release
2.0's design and records, and was fixed for all four findings. R-8 was found
in the project's own documents at the same time. The runs that cover them
are release 2.1's closing run of record (tile-29 and top-65, ``runs/release_2_1.rst``) and the runs named in each row.

.. list-table::
   :header-rows: 1
   :widths: 7 31 8 30 24

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - SP-1
     - Release 1.2's change added 496 cells, 235 of them repair buffers on
       about 40 nets of 100 to 380 um along the spine, and only resizing
       timed its 340 um write into tile 4's mask register. Spares at 1% of
       the top's cells would be fewer than that change, and a metal-only
       change can neither place nor resize a cell.
     - high
     - The top's spares are sized by type and place from that change: 40
       BUFx12f repair buffers every 100 um along the spine, flops and
       multiplexers beside each tile's list input registers, gates at the
       register block and in each candidate band, 3.6% of the top's cells.
     - The spare trial (``runs/spare_trial.rst``): the 340 um path built
       from placed spares alone, routed and timed at SS and FF. The
       project's spare check (``make checks.spares``) on both final
       databases.
   * - SP-2
     - The operational target needs 5.31 mW, and the plan's gated flop
       count took in the 786 tx output registers, which stay ungated. The
       levers came to about 4.5 to 5.5 mW before the gates' and spares' own
       power.
     - high
     - The expected savings were written from release 2.0's measured
       breakdown and the RTL's flop counts before the change. The candidate
       input registers are gated by leaf gates, kept after a trial. Spare
       flops sit behind a spare gate tied closed.
     - The specification's expected-saving table (power-3,
       ``runs/power_reading_2_1.rst``), the input gate trial
       (``runs/tile_tree_2_1.rst``) and ``make power.operational`` on the
       closing run (``runs/power_results_2_1.rst``).
   * - SP-3
     - A spare flop with its scan input tied is on no chain. Region spares
       would break the rule that the region's flops have chains of their
       own, and a flop taken into use later would have no scan access.
     - medium
     - Every spare flop is on a chain of its own domain with its data input
       tied and its scan enable on ``scan_en``: always-on spares on the
       always-on chains, region spares behind the region's gate on the
       displaced chains, ``cfg_clk`` spares on that clock's chain. They are
       stitched last in each chain, so that equivalence passes over them.
     - The scan check's chain lengths by domain and the shift simulation
       through every chain with the rail on and off (``make checks.scan``),
       and the floorplan check on the placed tile and top, in the closing
       run.
   * - SP-4
     - Gating the top's list input registers on ``list_strobe`` alone shuts
       the gate for the displaced pair's load at edge 9, so ``tx_disp``
       would carry prompt entries in every crossing.
     - medium
     - The enable is ``list_strobe | list_disp``.
     - The locked testbench's displaced list comparisons at RTL and on the
       final netlists (``bench`` and ``gatesim``); a copy with
       ``list_strobe`` alone fails ``workload`` and ``mask_shift``. Flat
       timing's gating check across the tile boundary.
   * - R-8
     - A clone need not carry tags, and the README and
       ``runs/releases.rst`` gave no commit for ``v2.0``.
     - low
     - Each release's commit is named beside its tag in both, with how it
       is rebuilt from that commit.
     - The README and ``runs/releases.rst`` as committed with release 2.1.
