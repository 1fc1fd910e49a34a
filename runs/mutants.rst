Surviving mutants
=================

The tile and top sign-off runs on the bench of d654a28 left ten survivors, six at the tile and four
at the top. The bars were met at both levels, but every survivor needs a better test or a reason
why no test can catch it. We added two tests to the bench and its cases, which catch the three top
survivors that a legal input can reach. The other seven change no chip output in any legal use.
A later bench at the tile's own ports catches three of those seven (tile 5, 23 and 100), because a
tile port value that the top masks is still part of the tile's interface.

Fixes
-----

**Release edge of the region reset (top 4).** The mutant clears bit 0 of ``pulse_count_q``, so the
region reset lasts two edges instead of four, and the first crossing strobed at W+5 or W+6 already
opens the clamps. The bench placed the serve edge W anywhere between the rise of ``cfg_req`` and
the rise of ``cfg_ack``, about a hundred edges, so the early release passed. ``write_register`` now
bounds W for a write of 0 to CONTROL by the request's arrival at the synchronizer (C2). After two
synchronizer flops and the serve cycle, W is the third ``clk`` edge after C2, or the fourth when C2
meets a ``clk`` edge. Every crossing up to C2+9 must then stay clamped and every crossing from C2+11
must open. The ``clamps`` run writes 0 under traffic every second cycle, so a crossing always falls
on C2+8 or C2+9. With the mutant built by hand it fails::

    edge 858: displaced list of crossing 845 (record 63) under set 0, clamp mode 0

**Operand bits of the pair units (top 18 and 22).** The ``pairs`` cases put one pair of each of ten
kinds on every pair unit of every tile. Each window edge had one pair with random coordinates, and
each shared station one pair with a random pattern out of three. A stuck operand bit was therefore
caught only where that one pair happened to have the other value in that bit. Mutant 18 (tile 2,
unit 17, bit 1 of the lower eta in the backward difference) and mutant 22 (tile 7, unit 8, bit 4 of
the lower station-3 address) had no such pair. ``make_cases.py`` now gives each window edge three
forms: a random lower value, that lower value inverted, and the higher value inverted. Each operand
bit of both subtracters then meets both values on all four edges. The shared segment of each station
comes once with 0x7E and once with 0x01, which together give every address bit both values. The file
grows from 540 to 1,188 crossings under its two sets, and ``CASE_WORDS`` in the bench from 2^17 to
2^19 words to hold it. Both mutants, built by hand for their own tile and unit, fail the
``boundaries`` run::

    edge 2382: prompt list of crossing 2370 (record 198, edge 0 at 2370) under set 0
    edge 2992: prompt list of crossing 2980 (record 503, edge 0 at 2980) under set 0

The ``boundaries`` run takes 0.33 s instead of 0.12 s, and the bench's runs 5.5 s together.

Tile bench
----------

``tb/sorter_tile_tb.sv`` drives ``sorter_tile`` at its own ports. After every edge it compares every
output except the scan chains with a cycle model written from the specification and the interface
document (Tile ports, Strobes and resets, DISP_OFF and the release sequence). It stands in
``signoff/sorter_tile.toml`` as an extra bench with the runs ``+seed=1`` and ``+seed=2``, and
``make bench.tile`` builds and runs it. The model holds these rules:

* From the second edge with ``rst`` high until the first edge that samples it low, every output
  has its reset value, and no list or kill of a crossing accepted before the reset appears after
  it. A strobe sampled at a reset edge is not accepted and does not load ``edge_out_*``.
* ``list_strobe`` is 1 after edge 7 and ``list_disp`` after edge 8 of each accepted crossing, and
  the list port is 0 on every bit in all other cycles. A strobe right after an accepted one is
  dropped.
* ``edge_out_*`` load the S0 words at every strobe sampled out of reset, dropped ones included, and
  hold between loads. Words whose valid bit is 0 are only held, since their value is don't-care.
  ``edge_kill_out`` loads the kills of E at edge 3 and holds.
* The displaced list is all 0 with ``list_disp`` at 1 while the clamps are set. It opens from the
  displaced list of the first crossing accepted after the last region reset edge.
* Both entries of both lists, with objects and keys, follow from the matching rule, the kill mask
  with ``edge_kill_in`` at edge 4, and the win counts, under ``par_*`` taken at edge 1.

The stimulus raises ``rst`` 0 to 12 edges after an isolated crossing, so that it meets each of the
crossing's launches. This is done with idle, alternate, held and random strobes around it, each with
the clamps set and released. Random traffic with random resets follows. The candidate, edge and kill
inputs take new random values in every cycle, so a register that loads too often shows. Each run
makes about 23,000 edges, 6,600 accepted and 3,300 dropped strobes, 165 core resets and 150
releases. In 16 more releases ``ctl_disp_off`` returns to 1 so that the tile first samples it 3 to 10
edges after the release crossing's edge 0, on both sides of the edge where the clamps open.

The ``ctl_*`` ports follow the power control only. The region reset rises in the cycle that
``ctl_disp_off`` falls and lasts four edges. After a core reset, ``ctl_disp_off`` returns to 1 one or two
edges after the first reset edge. Two changes of ``ctl_disp_off`` are at least 100 edges apart,
because each needs its own register serve and a whole handshake on ``cfg_clk`` lies between two
serves. This spacing is our estimate, since the documents give no figure for it. ``par_*`` change only
after the edge of an accepted strobe, as the top drives them. ``scan_en``, ``scan_disp_off`` and the
scan inputs stay at 0.

We removed the reset of ``list_valid`` from a copy of the tile RTL outside the repository, and both
runs failed::

    edge 2829: list_valid expected 0, seen 3 (in reset)
    BENCH FAIL

On the tile RTL both runs pass under Verilator, in 0.16 s of wall time each.

``signoff run signoff/sorter_tile.toml -j 4 --only design,bench,coverage,mutants`` on commit 1846088
kept the same draw. It passed design, bench, coverage and mutants::

    lines 100 % (at least 90), 196 of 196 covered
    branches 98.485 % (at least 90), 65 of 66 covered; not rtl/tile/sorter_tile.sv:345 (cond_then)
    all 93.333 % (at least 85), 28 of 30 caught (2 others proved equivalent)
    control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)

The missing branch is the ``scan_en`` arm of the clamp select, which no run reaches, because
``scan_en`` is never raised. The tile's mutants took 200 s. The verdicts of the six survivors:

.. list-table::
   :header-rows: 1
   :widths: 8 14 14 64

   * - tile
     - f879e9f
     - 1846088
     - first failing line (``sorter_tile_tb``, ``+seed=1``)
   * - 4
     - survived
     - survived
     -
   * - 5
     - survived
     - caught
     - ``edge 8: edge_kill_out expected 0, seen 1 (reset at edge 7)``
   * - 7
     - survived
     - survived
     -
   * - 23
     - survived
     - caught
     - ``edge 2410: list_valid expected 0, seen 3 (in reset)``
   * - 100
     - survived
     - caught
     - ``edge 8: edge_out_data expected 0, seen a228b18f...`` (held since the reset at edge 7)
   * - 106
     - survived
     - survived
     -

Mutants 5 and 100 fail at the first edge after the first reset, where the outputs must hold their
reset values until the next load. They had been judged equivalent because the neighbour tile reads
these outputs only in the cycle after a load. The interface now gives the hold between loads as
behaviour of the port, and the bench checks it in every cycle.

The bench leaves these unchecked:

* the scan outputs and every scan path, and ``scan_disp_off`` at 1;
* the value of an ``edge_out_data`` word whose valid bit was 0 at its load (only its hold is checked);
* a ``par_*`` register that loads outside edge 1, since the bench holds ``par_*`` between accepted
  strobes as the top does;
* a core reset during the four edges of a region reset. The chip can do this, but the interface does
  not give ``ctl_disp_rst`` at the tile for it, so the bench never drives it;
* the netlists, because the sign-off run above did not include gatesim.

Survivors
---------

.. list-table::
   :header-rows: 1
   :widths: 8 8 30 54

   * - level
     - number
     - place
     - caught by, or why not
   * - top
     - 4
     - ``power_control.sv:42``, bit 0 of the next ``pulse_count_q`` stuck at 0
     - ``test=clamps``, by the serve-edge bound on the release crossing
   * - top
     - 18
     - ``pair_unit.sv:35``, ``u_tile2`` unit 17, lower eta bit 1 stuck at 1 in the backward difference
     - ``test=boundaries``, the ``pairs`` sweep
   * - top
     - 22
     - ``pair_unit.sv:54``, ``u_tile7`` unit 8, lower address bit 25 stuck at 0 in the compare
     - ``test=boundaries``, the ``pairs`` sweep
   * - top
     - 90
     - ``win_sorter.sv:57``, ``u_tile7.u_disp``, ``first_ahead_s3`` loaded in every cycle
     - Equivalent in legal use. ``first_ahead_s3`` is read only at edge 4, by ``first_ahead_s4``, and its
       source ``key_s2`` holds from its load at edge 2 until at least edge 4 because accepted strobes are
       two cycles apart, so an extra load copies the same value. The region clock gate only stops the
       region while the clamps hide its lists. The same mutant in a prompt sorter (top 104) was proved
       equivalent, and the clock gate is what keeps the proof from finishing here.
   * - tile
     - 4
     - ``disp_ranker.sv:61``, reset value of ``out_valid`` bit 0 inverted
     - Equivalent in legal use. The region reset comes only in a release, with the clamps set, and the
       clamps open only at the edge where the release crossing loads ``out_valid`` with the region clock
       running. The reset value can pass only with ``scan_en`` high, where the clamp is
       ``scan_disp_off`` alone, and a netlist shifts then.
   * - tile
     - 5
     - ``cancel_matrix.sv:99``, hold value of ``edge_kill`` bit 0 stuck at 1
     - ``sorter_tile_tb``, by the hold of ``edge_kill_out`` between loads. No chip output changes,
       because the neighbour registers ``edge_kill_in`` only at its edge 4, right after the load.
   * - tile
     - 7
     - ``clock_gate.sv:9``, ``clk`` inverted at the region clock gate
     - Equivalent in zero-delay simulation. The region runs half a cycle early, with the gate's enable
       latch and ``ctl_disp_rst_q`` seen half a cycle early too. Every region input comes from a ``clk``
       register loaded a whole cycle before and every output goes to the list register a cycle after,
       so no output changes. The mutant makes half-cycle paths that only the timing checks can see.
   * - tile
     - 23
     - ``sorter_tile.sv:377``, ``list_valid`` not reset
     - ``sorter_tile_tb``, by the reset value of ``list_valid``. In the first reset cycle it can carry
       the pair of a crossing in stage 6 or 7. The merge unit's list-type flags are reset in the same
       cycles, so no chip output changes.
   * - tile
     - 100
     - ``sorter_tile.sv:83``, ``sector0_data_s0`` loaded in every cycle
     - ``sorter_tile_tb``, by the hold of ``edge_out_data`` between loads. No chip output changes,
       because ``cand_s1`` and the neighbour's edge registers read ``sector0_data_s0`` only at edge 1 of
       an accepted crossing, the edge after the strobe that loaded it.
   * - tile
     - 106
     - ``win_sorter.sv:60``, ``u_disp``, ``first_ahead_s4`` loaded in every cycle
     - Equivalent in legal use, for the reason given for top 90, one stage later (read by
       ``count_s5`` at edge 5).

The reasons for equivalence were worked out from the RTL and the specification. They were not
proved by a tool. The tile bench does not reach the three that remain. Tile 4 needs the clamps open
while ``out_valid`` still holds its region reset value, tile 106 needs two accepted strobes one
cycle apart, and tile 7 needs timing with delays.

Counts
------

.. list-table::
   :header-rows: 1

   * - level, draw
     - before (bench of d654a28)
     - after (this bench)
     - with the tile bench (1846088)
   * - tile, all
     - 26 of 30
     - 26 of 30
     - 28 of 30
   * - tile, control
     - 18 of 20
     - 18 of 20
     - 19 of 20
   * - top, all
     - 27 of 30
     - 30 of 30
     - not run
   * - top, control
     - 19 of 20
     - 19 of 20
     - not run

The after column comes from ``signoff run signoff/sorter_tile.toml -j 4 --only
lock,design,bench,coverage,mutants`` and the same for ``muon_sorter``, on commit f879e9f. Both runs
kept the same draw and numbers. The tile's six survivors are those in the table, and the top's only
survivor is 90. The top's mutants took 523 s at ``-j 4`` (562 s before), the tile's 207 s.
The last column is the tile's run in Tile bench above. The top's run was not repeated then, since
neither its RTL nor its bench changed. The second closing run (df6e909, ``runs/signoff_top.rst``) gave
the last column's counts at the tile and 30 of 30 and 19 of 20 at the top, with the same survivors.

Open points
-----------

* A check of the tile ports from the top bench does not stand, so the bench was left as it is. We
  tried one that holds every tile's list and edge outputs at 0 after each edge from R+5 to H+4, in
  two forms: direct references to ``dut.u_tile0`` and the other tiles, and a probe module bound
  into ``sorter_tile``. The bound probe passed the eleven runs on the RTL, and in the tile's sign-off
  run ``build/signoff/tile_mut`` (bench of 451a25c with the probe) the ``resets`` run caught tile 23,
  leaving 27 of 30 in the full draw::

      edge 1077: muon_sorter_tb.dut.u_tile1.u_reset_probe list_strobe 0, list_disp 0, list_valid 11 in core reset

  The sign-off's design check rejects both forms, the bound probe in that tile run and the direct
  references in design-only runs of both levels::

      fail bench/inside: 1 places where the bench reaches inside the design: tb/muon_sorter_tb.sv:1282 bind sorter_tile
      fail bench/inside: 8 places where the bench reaches inside the design: tb/muon_sorter_tb.sv:536 dut.u_tile0, ...

  The direct references would not resolve in the top's other builds either. The netlist that the
  top's gate-level run simulates names the tiles ``u_u_tile0`` to ``u_u_tile7``, and the top's
  mutant build flattens the tiles, so no ``sorter_tile`` scope is left. Tile 23 therefore waits
  for the tile's own bench, which now catches it (Tile bench above). The top's sign-off run was not
  repeated, because the bench did not change.
* The bench's lower bound on W takes the request synchronizer to have two flops, as the
  specification's other synchronizers have. The interface document gives only the upper bound of
  four edges after C2.
* Tile 7's half-cycle paths are left to the timing checks, which these runs did not include.

Release 1.2 (sector masks)
--------------------------

The ECO's sign-off draws its mutants from the patched RTL with the patched bench (release 1.1's eleven
runs and ``masks``). In the ECO's closing run (``eco_sector_mask.rst``) 30 of 30 were caught over all
modules and 19 of 20 in control logic, 2 others of each draw proved equivalent. The survivor is release
1.1's top 90 (``win_sorter.sv:57``, above). Two of the drawn mutants fell in the new logic, both caught: the
read decode of SECTOR_MASK_NORTH and ``u_tile4.cand_valid[2]`` stuck at 0.

Because the draw reaches so little of the new logic, faults of it were also built by hand in copies of
the patched RTL and run in the simulator; each was caught:

* each of the 72 candidates never masked (``mask_sectors``);
* each of the 24 sectors always masked (``workload`` and ``mask_sectors``);
* a mask register written on any access, the south register not reset, the south read returning the north
  register, the two registers swapped, the south register written at 0x07, and bit 11 never written (six
  runs or more each).

These hand-built faults are not kept as ``[[fault]]`` entries, so sign-off does not repeat them.

Release 2.0 (clock gates)
-------------------------

The tile's closing run (tile-16, commit bf75344) caught 27 of 30 over all modules and 19 of 20 in control
logic with the tile's own bench beside the top's; the design's own bench alone gives 90.0% and 75.0%. Sign-off
set 22 and 97 mutants aside as changing only scan mode, and redrew. Six survivors, four of them in the new
gating logic or at a gate:

* 6 (``disp_ranker.sv:70``) and 99 (``win_sorter.sv:181``): the enable of a displaced output or sorter slot
  gate stuck at 1. The slot then loads on every cycle, but what it loads (the stage 5 objects, counts and
  eligible bits, all behind their own gates) does not change between crossings, so every load after the
  first writes the value that the register already holds. No port shows it; only the clock power does.
* 24 (``clock_gate.sv:9``): one prompt sorter entry's stage 4 gate clocked on the inverted clock. Its
  registers load at the falling edge half a cycle early, from stage 3 registers that changed at the rising
  edge before, and the next reader samples at the following rising edge. At RTL, with no delays, the values
  seen are the same; timing would show it, and the gate's clock is checked there (``clocks`` and ``slack``).
* 1, 103 and 111: the region gate's enable stuck at 1, ``~ctl_disp_off_q`` stuck at 1, and ``scan_en``
  inverted in the region gate's test enable. Each keeps the region's clock running while the rail is off.
  The region's outputs are clamped then, and ``ctl_disp_rst`` resets the region before the clamps release,
  so no port shows it. These three are in release 1.x's region gate logic, which the draw had not reached
  before.

No test at the ports can catch these, since each changes only when registers are clocked, not what they
hold; the proof that sign-off runs on such mutants did not finish inside ``u_disp`` and the matrix. The
tile's bars are met. The closing run of record (tile-18, 8194de9) drew the same mutants with the same
survivors.

The top's draw in both closing runs (top-47 and top-49) caught 30 of 30 over all modules and 17 of 20 in
control logic (85%). Its three survivors:

* 101 and 106: in tile 1's and tile 7's displaced region, a slot gate's enable stuck at 1, directly (101) or
  through the region reset term of ``stage_valid[5] | rst`` (106). As 6 and 99 above, the slot then reloads
  values that do not change between crossings.
* 108 (``register_port.sv:41``): the reset value of ``request_we`` inverted. ``request_we`` is loaded with
  ``cfg_we`` in the first cycle of every request, and ``request`` rises only in the cycle after, so the reset
  value is never read while a request is pending. No port shows it.

Release 2.1 (clock gate rules)
------------------------------

Eight of release 2.0's nine survivors change only when registers are clocked, so no bench at the ports can
see them. We added a bench that holds every clock gate to the cycles in which the specification lets it
open. ``tb/gate_rules_probe.sv`` is bound into the kit's gate cell ``ICGx1_ASAP7_75t_R``, so it stands
beside every gate at RTL and in the flattened design that sign-off mutates. It finds its group from its
instance name, and at every rising edge of ``clk`` it checks:

* the enable against the group's rule below, and the test enable against ``scan_en`` (``scan_en &
  ~scan_disp_off`` for the region gate);
* for the candidate input gates, ``scan_en | rst_q`` on the gates of reset flops;
* that every edge of the gated clock falls in the same time step as the same edge of ``clk``, with at most
  one rising edge per cycle;
* that no gate of ``u_disp``, nor the region gate, gives a clock edge while the rail may be off.

``tb/gate_rules_tile_tb.sv`` drives ``sorter_tile`` at its ports and ``tb/gate_rules_top_tb.sv`` drives
``muon_sorter`` with random crossings at the peak (every second cycle) and the operational rate (one in
27), held and random strobes, core resets at every edge of a crossing, DISP_OFF writes through the register
port, and short periods with ``scan_en`` or ``scan_disp_off`` at 1. Each fails on the first violation, on a
gate without a rule, on a gate count other than the specification's, and on too little traffic. Both stand
as extra benches in ``signoff/sorter_tile.toml`` and ``signoff/muon_sorter.toml`` with ``+seed=1`` and
``+seed=2``, and ``make bench.gates`` runs them.

.. list-table::
   :header-rows: 1

   * - group (instances)
     - enable may be 1 in the cycle ending at edge
     - must be 1
   * - tile, stage valid bit k
     - k+1 of an accepted crossing, or a reset edge where the enable has ``rst_q`` or ``ctl_disp_rst_q``
     - k+1, when no reset edge came since edge 0
   * - tile candidate input (``g_input[0..8]``)
     - 0 of every strobe, so exactly while ``cand_strobe`` is 1
     - the same
   * - ``u_disp_clock_gate``
     - edges after one that sampled ``ctl_disp_off`` at 0, with ``scan_disp_off`` at 0
     - the same
   * - top list input (``u_list_input0..7``)
     - 8 and 9 of a crossing, none from R+6 to H+5
     - the same
   * - merge compare, rank, select
     - 9 and 10, 10 and 11, 11 and 12, as above
     - the same

At the tile the bench takes the registered port values from its own drive. At the top, edge 0 and the
reset edges R+5 to H+4 follow from ``rx_strobe`` and ``rst_n``. The region clock follows each DISP_OFF
write's serve edge W, which the bench bounds from the request's arrival at the synchronizer (C2) as the
first to the fourth ``clk`` edge after it.

Where the documents leave a gate's cycles open, the bench holds it to the tightest rule that they give:

* The interface gives W only as at most four edges after C2. The region clock may therefore restart from
  W+3 and stop after W+2 anywhere in a range of four edges, and the region reset of a release is allowed on
  seven edges, where the design uses four.
* The specification does not give the edge at which a core reset stops the region clock. The bench lets it
  run up to R+7 (DISP_OFF resets at R+5, and a write stops the clock three edges after its serve) and
  requires it only up to R+4.
* It does not say whether a core reset stops a tile gate from opening at the later edges of a crossing in
  flight, so those edges are allowed but not required at the tile. At the top the text is exact.
* It gives no edge at which the board removes ``VDD_DISP``. The bench takes the rail as off in every cycle
  in which the region clock must be stopped.
* After ``scan_en`` has been 1, the top's enables are free until the next core reset acts, as the
  specification says. The RTL has no scan chains, so the tile's enables keep to their rule throughout.
* A core reset during a region reset is not described, so the top bench keeps resets and DISP_OFF writes
  apart.

``make bench.gates.bad`` applies ``tests/cases/bad_gate_enable_held.patch`` (the displaced output register
gates' enable held at 1) to a copy and passes only when both seeds fail and name that gate::

    gate_rules_tile_tb       seed=1   BENCH FAIL    0.10 s
    gate_rules_tile_tb       seed=2   BENCH FAIL    0.09 s
    PASS: both seeds catch tests/cases/bad_gate_enable_held.patch
    edge 7: gate_rules_tile_tb.dut.u_disp.g_slot[0].u_clock_gate.u_cell.u_gate_rules_probe: enable 1 outside its cycles

On the sources each tile run takes about 0.5 s and each top run 10 to 17 s.

Tile
^^^^

``signoff run signoff/sorter_tile.toml -j 4 --only bench,coverage,mutants --out build/so_tile_fn`` on
ddc15c8 passed all three groups. It drew the same mutants as release 2.0's run of record, 0 to 29 and 90 to
109::

    mutants all pass 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    mutants control pass 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    coverage lines pass 100 % (at least 90), 190 of 190 covered
    coverage branches pass 100 % (at least 90), 27 of 27 covered

The gate bench catches eight mutants, among them 22 and 97, which release 2.0 set aside as scan-only, and
96 (``rst`` inverted in a prompt slot gate's enable), which release 2.0's proof had counted as equivalent.
Release 2.0's replacements 30, 110 and 111 were therefore not drawn. We ran 111 by hand on release 2.0's
mutated tile (``so_tile_fn`` has no such mutant), with the gate bench built against it:

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - tile
     - change
     - first failing line (``gate_rules_tile_tb``, ``+seed=2`` in sign-off, ``+seed=1`` by hand)
   * - 1
     - region gate enable stuck at 1
     - ``u_disp_clock_gate``: gated clock rises while the region rail is off
   * - 6
     - displaced output slot 1 enable stuck at 1
     - ``u_disp.g_slot[1]``: enable 1 outside its cycles
   * - 24
     - ``clk`` inverted at a prompt entry's stage 4 gate
     - ``u_prompt_sorter.g_entry[1].u_clock_gate_s4``: gated clock rises at 17556, not at a rising edge of clk
   * - 99
     - displaced sorter slot 1 enable stuck at 1
     - ``u_disp.u_sorter.g_slot[1]``: enable 1 outside its cycles
   * - 103
     - ``~ctl_disp_off_q`` stuck at 1 at the region gate
     - ``u_disp_clock_gate``: gated clock rises while the region rail is off
   * - 111
     - ``scan_en`` inverted in the region gate's test enable (by hand)
     - ``u_disp_clock_gate``: test enable 1, expected 0 (scan_en 0, scan_disp_off 0)

The design's own bench alone still gives 86.7% and 70.0% of this draw, which is what binds at a release.

Top
^^^

``signoff run signoff/muon_sorter.toml -j 4 --only bench,coverage,mutants --out build/so_top_fn`` on
a4b3dbd, with the top's 56 gates merged, passed all three groups in 35 min::

    coverage lines pass 100 % (at least 90), 438 of 438 covered
    coverage branches pass 100 % (at least 90), 116 of 116 covered
    mutants all pass 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent)
    mutants control pass 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)

The gate bench catches both slot gate survivors, at the first edges it checks::

    101: edge 110: gate_rules_top_tb.dut.u_tile1.u_disp.g_slot[1].u_clock_gate.u_cell.u_gate_rules_probe: enable 1 outside its cycles
    106: edge 110: gate_rules_top_tb.dut.u_tile7.u_disp.u_sorter.g_slot[0].u_clock_gate.u_cell.u_gate_rules_probe: enable 1 outside its cycles

Three mutants survive:

* 108 (``register_port.sv:41``, the reset value of ``request_we`` inverted) keeps release 2.0's argument:
  the value is loaded in the first cycle of every request, before ``request`` rises, so it is never read.
  It is not a clock gate mutant, and the gate bench does not reach it.
* 20 (``par_prompt_weights[4]`` stuck at 1 in the register block's load) was set aside in release 2.0 and
  97 (the reset value of ``release_count_q`` in the power control) was proved equivalent. In this run the
  prover did not start, because the mutated design now holds a ``$mem_v2`` cell that it cannot model
  (``mutants/proofs/proof_model.log``: ``Cannot find the model for subcircuit $mem_v2``), so both stay as
  survivors. Neither changes when a gate opens, and no better test was written for them in this work.

The draw reached the top's new gate logic in 7, 12 and 94 (a merge type bit's reset, a list input valid
bit, ``input_prompt_q`` stuck at 0), all caught by the design's own bench. None of the top's gate
enables was drawn.

.. list-table::
   :header-rows: 1

   * - level, draw
     - release 2.0 (run of record)
     - with the gate bench
   * - tile, all
     - 27 of 30
     - 30 of 30
   * - tile, control
     - 19 of 20
     - 20 of 20
   * - top, all
     - 30 of 30
     - 29 of 30
   * - top, control
     - 17 of 20
     - 18 of 20

Not run or open
^^^^^^^^^^^^^^^

* The candidate input gates of the tile trees (36 a tile) were merged after both sign-off runs. The bench
  holds them to ``cand_strobe`` and was run on the tile from the sources (both seeds pass, 176 gates), and
  a copy with ``rst_q`` on every input gate's test enable fails. Neither sign-off run was repeated with
  them, and the top bench was not run with 176 gates a tile.
* The sign-off ``design`` check reports the main bench's 11 runs, so it may not read the extra benches.
  They reach the design only through the bind into the kit's gate cell, and use no ``dut.`` reference.
* No netlist was simulated with the gate benches, and no bench shifts a scan chain. Half-cycle and glitch
  faults show here only as edges in the wrong time step, since the simulation has no delays.

Release 2.1 first closing run
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The first closing run ``signoff run signoff/muon_sorter.toml`` on 45647d9 drew a new set of mutants at the top,
with the locked bench and the gate bench as extra bench. Its ``mutants/mutants.csv`` gives 29 of 30 caught
over all modules and 18 of 20 in control logic. The tile's closing run caught 30 of 30 and 20 of 20, after
sign-off had set aside its mutant 1 (the reset value of ``g_input[7].held_valid``) by rule and redrawn. The
prover did not start at the top, for the ``$mem_v2`` cell given above, so the three survivors were not tried
for equivalence by sign-off.

.. list-table::
   :header-rows: 1
   :widths: 8 30 62

   * - top
     - change
     - reason, and the better test
   * - 21
     - ``register_block.sv:211``, ``par_prompt_weights[4]`` stuck at 1 in the hold of the active set
     - Equivalent while ``scan_en`` is 0 (``func`` and ``railoff``). Only the tiles read the active set, into their parameter port registers,
       whose gate opens on ``stage_valid[0]``, so exactly at edge 1 of an accepted crossing. At edge 1 the
       active set still holds what edge 0 loaded, since the mutant's 1 is first loaded at edge 1 itself and a
       strobe at edge 1 is never accepted. The reset value 0x1F has bit 4 at 1 already. Only ``scan_en``
       opens that gate otherwise, and a shift replaces every flop's value. The gate bench holds this gate to
       edge 1 of accepted crossings. Worked out from the RTL, not proved by a tool.
   * - 96
     - ``power_control.sv:65``, reset value of ``release_count_q`` set to 1
     - Equivalent. Every reset also sets ``off_port_q``, which clears ``release_count_q`` at the first edge
       after the reset, and the count is read only while ``off_port_q`` is 0. ``make proof.release_count``
       proves the patched ``power_control`` equal to the sources at every port from the edge that samples a
       core reset, by induction over any defined inputs.
   * - 106
     - ``register_port.sv:41``, ``request_we`` loads the inverse of its next value
     - Caught by ``tb/request_reset_tb.sv`` (``make bench.request``). ``request_we`` takes ``~cfg_we`` at
       the first edge of ``cfg_req``, and then toggles at every ``cfg_clk`` edge. At C2, where the request
       leaves for the synchronizer, it holds ``cfg_we`` again. A serve at most four ``clk`` edges after C2
       always falls before C3, 20 ns later, so an access that is not held up shows nothing. A request
       held through a core reset is served only after the reset, and the mutant then serves a write as a
       read, or a read as a write, when the reset ends an odd number of ``cfg_clk`` edges after C2.

The request bench drives ``muon_sorter`` with no crossings. After a plain write and read of ETA_WINDOW, it
holds ``rst_n`` low, raises a request and releases ``rst_n`` 2 ns after the edge C2+k, for k from 1 to 4.
The core serves it about six ``clk`` edges later, well before the next ``cfg_clk`` edge. For each k it
writes ETA_WINDOW and reads it back, and reads PROMPT_WEIGHTS (0x1F after the reset) twice, 18 checks in
all. It runs in 0.01 s. ``make bench.request`` on d2e0712 runs it on the sources, where it must pass, and on a copy
patched with ``tests/cases/bad_request_we_toggle.patch`` (mutant 106 written in the RTL), where it must
fail. Built against sign-off's own ``mutants/mutated.v``, it fails only with ``+signoff_mutant=106``:

.. list-table::
   :header-rows: 1

   * - design
     - checks failed
   * - sources
     - 0 of 18
   * - patched copy
     - 6 of 18 (k = 1 and 3)
   * - ``mutated.v``, no mutant, 21 or 96
     - 0 of 18
   * - ``mutated.v``, mutant 106
     - 6 of 18

The first failing line in both failing designs::

    994.1 ns: read of ETA_WINDOW after the write held 1 cfg_clk cycle: cfg_rdata expected 000000cf, seen 00000000

``make proof.release_count`` is a Yosys miter of ``power_control`` against a copy patched with
``tests/cases/equivalent_release_count_reset.patch`` (run on dcd5be2), with a temporal induction that starts from any state
at an edge with ``rst`` high. It proves that copy equal in 2 s. The same proof finds a difference in a copy
patched with ``tests/cases/bad_pulse_count_reset.patch``, where ``ctl_disp_rst`` pulses after every reset.
It says nothing of the rest of the chip, which reads ``power_control`` only at its ports.

Both targets are in ``make ci``. In that run neither was among sign-off's benches. The request bench
then joined the top's extra benches (5b195cf), and the closing run of record (below) counts it.

These numbers differ from the run on a4b3dbd in Top above, because the draw changed. Closing mutant 21 is
the change of that run's 20, and 96 that of its 97. Closing 106 is a new change on the line of release 2.0's
108, which inverted only the reset value of ``request_we``. That one stays equivalent for the reason given
in Release 2.0, and the request bench does not reach it.

Of release 2.0's survivors the gate bench caught, in the runs described above, tile 1, 6, 24, 99 and 103 in
sign-off and 111 by hand, and top 101 and 106. Top 108 is not a clock gate mutant and was not caught.

Not run in this work:

* the request bench on a netlist, and with ``cfg_rst_n`` or traffic during the held request;
* a proof of mutant 21, whose reason rests on the parameter gate's enable and the strobe rule as read
  from the RTL.

Release 2.1 closing run of record (tile-28 and top-59)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The closing run on a723e00 (``release_2_1.rst``) ran sign-off's mutants with the request bench among the
top's extra benches, beside the locked bench and the gate bench. Sign-off drew the same mutants at the top as
in the first closing run. Its report::

    tile  all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    tile  control  100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
    top   all      100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside)
    top   control  100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
          note: all: set aside by rule, without proof, and redrawn: 21. Each changes only a RAM's idle pins,
          unused reads or order of words, or scan mode

Of the first closing run's three survivors at the top, its ``mutants.csv`` gives:

* 21 (``par_prompt_weights[4]`` stuck at 1): set aside by sign-off's rule, as a change that shows only in
  scan mode, and redrawn; the argument above stands beside it.
* 96 (reset value of ``release_count_q``): proved equivalent by sign-off, as ``make proof.release_count``
  had proved it alone.
* 106 (``request_we``): caught by ``request_reset_tb.seed=1``.

No mutant survives at either level in this draw. The tile's draw set aside its mutant 1, as in the first
closing run. By the designs' own bench alone, without the extra benches, sign-off reads 86.7% and 65.0% at
the tile and 100.0% and 80.0% at the top.

Release 2.1 closing run of record (tile-29 and top-65)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The closing run on 564c30f, with the register port mend and the port reset sweep in the request bench, gave
the same report lines at both levels as the run above: 30 of 30 and 20 of 20 caught at each level, the
tile's mutant 1 and 21 of the top's set aside by rule and redrawn, and one top control mutant proved
equivalent. By the designs' own bench alone sign-off again reads 86.7% and 65.0% at the tile and 100.0% and
80.0% at the top. No mutant survives.
