The tile's gate trees and candidate input gates (2.1)
=====================================================

Release 2.0 built the tile's clock tree in one call of the tree builder with
``BUFx16f`` as the root buffer. The builder puts a root behind every clock gate
as well as on the ``clk`` port, so each of the 139 register gates drove a
``BUFx16f`` that then drove its leaf buffers. This record reads that tree,
rebuilds it with roots sized for each gate's load, and records the trial that
put the candidate input registers behind gates of their own.

The runs below are named tree-1 to tree-4 and trial-1 to trial-3. They start
from release 2.0's closing tile build (tile-18) for tree-1 and from a new
synthesis for the others. Sign-off timing is ``signoff run
signoff/sorter_tile.toml --only timing``, which runs the ``timing`` group
(slack, clocks, electrical, parasitics, corners, constrained, exceptions and
sdc) in the func, railoff and shift modes.

Release 2.0's tree
------------------

Read from tile-18's ``4_cts.odb`` and ``6_final.odb``, which hold the same
tree. Every register gate sat close to the centre of its registers (median
1.9 um, at most 14.0 um for ``g_candidate[2].u_clock_gate_s1``). The region's
gate ``u_disp_clock_gate`` sat on the region's west border at (51.6, 20.4) um
and drove the region's 32 gates through four buffers.

.. list-table::
   :header-rows: 1

   * - gates
     - count
     - flops each
     - span of the flops (um)
     - buffers behind the gates
   * - ``g_candidate[].u_clock_gate_s1``
     - 9
     - 73
     - 46 x 49
     - 51
   * - ``g_candidate[].u_clock_gate_s2`` to ``_s5``
     - 36
     - 44 to 47
     - 45 x 43 to 50 x 48
     - 188
   * - ``g_edge[].u_clock_gate``
     - 3
     - 52
     - 49 x 22
     - 14
   * - ``u_parameter_clock_gate``
     - 1
     - 39
     - 48 x 2
     - 4
   * - ``u_matrix.g_unit[].u_pair.u_clock_gate``
     - 27
     - 23
     - 54 x 12
     - 34
   * - ``u_matrix.u_kill_clock_gate``
     - 1
     - 12
     - 8 x 8
     - 1
   * - prompt sorter keys, entries (stages 3 to 5) and slots
     - 30
     - 19 to 135
     - 5 x 21 to 65 x 40
     - 46
   * - displaced sorter keys, entries and slots, region output slots
     - 32
     - 19 to 135
     - 16 x 13 to 23 x 34
     - 51

Buffers by place in the tree:

.. list-table::
   :header-rows: 1

   * - part
     - loads
     - buffers
   * - free-running tree from ``clk``
     - 806 ungated registers, 107 register gates, the region's gate
     - 108 (1 BUFx16f, 3 BUFx12f, 18 BUFx8, 86 BUFx4)
   * - behind the region's gate
     - 32 gates
     - 4 (1 BUFx16f, 3 BUFx12f)
   * - behind the 139 register gates
     - 4,806 flops
     - 389 (138 BUFx16f, 9 BUFx12f, 163 BUFx8, 79 BUFx4)

Every register gate had a ``BUFx16f`` root but one, which had a ``BUFx12f``.
The 54 entry gates of the two sorters and 25 of the 27 pair-unit gates, of 19
to 23 flops each, drove one ``BUFx16f`` and nothing else. The smallest group is the
kill register of 12 flops. By the rule that a gate of 5 or 6 flops costs about
as much clock power at the peak as it saves, every group pays for its gate, so
no groups were merged.

Gate roots and placement (tree-1)
---------------------------------

In ``flow/sorter_tile/cts.tcl`` each register gate is moved to the centre of
its registers and legalized before the tree, the tree is built with
``BUFx4`` as the root buffer, and the buffer on the ``clk`` port is then given
the clock's ``BUFx16f`` again. The free-running tree reaches only the 806
ungated registers and the gates. The region's gate is left where placement put
it. After the tree and before repair, the 139 register gates had 472 buffers
behind them (254 BUFx4, 121 BUFx8, 97 BUFx12f), about a fifth less drive than
release 2.0's 389 (in units of x1: 3,148 against 3,936), and the free-running
tree had 90.

Tree-1 met the stage's limits (skew 28.0 ps and insertion 214.8 ps at SS,
port registers from -11.6 to +13.0 ps of the mean, clock-pin slew 37.1 ps at
TT), but sign-off timing failed one path group::

   FAIL  slack        43 of 45 items passed
        fail setup/func/SS: -0.00233 ns (at least 0), cand_strobe to sector12_data_s0[298]$_DFFE_PP_/D; 19 of 11364 endpoints miss

The path runs from ``cand_strobe`` through its 657-way buffer tree into a
candidate input multiplexer, and then through a hold buffer (``HB1xp67``,
25.8 ps) that hold repair had put on the register's D pin for the
``cand_data`` input (minimum delay 0). Release 2.0 read +16.2 ps on the same
kind of path, with no hold buffer behind its multiplexer. Hold repair at the
clock stage inserted 1,003 hold buffers in tree-1 against 843 in release 2.0,
and this one sits on the strobe's path as well as on the data's.

Candidate input gates (trial-1 to trial-3)
------------------------------------------

The 657 candidate input registers (``cand_valid_s0``, ``sector0_data_s0``,
``sector12_data_s0``) were put behind gates of their own on ``cand_strobe``.
With the multiplexers gone, placement keeps each field of a candidate word
near the logic that reads it, so the groups follow the fields:

* trial-1, three gates a candidate (position and valid, addresses, the other
  fields), ICGx1 with the tree behind it, enable ``cand_strobe | rst_q``: the
  gating check read -20.2 ps at SS after the tree, with the gate's clock pin
  90 ps ahead of its registers and 36 ps spent in the OR gate.
* trial-2, the same groups, each gate an ICGx5 driving its registers
  directly, ``rst_q`` on the test enable so that ``cand_strobe`` alone drives
  the enable, and the gate's clock pin padded with buffers until its registers
  are back at the mean arrival. ICGx5 has the same clock-pin capacitance as
  ICGx1 (2.19 fF) and drives 23 fF at 46 ps at TT. Sign-off's slack passed in
  every mode, but its clocks check failed on slew (60.9 ps at TT, 8 pins of
  ``g_input[3].held_momentum``, whose group spread over 44 x 51 um) and its
  electrical check on the ``scan_en`` net that synthesis now buffered into the
  register gates' test enables (390 ps at SS against 320 ps).
* trial-3, four gates a candidate: position and valid (20 flops), track
  addresses (28), the prompt key fields pT and quality (13), and the displaced
  key fields unconstrained pT, impact parameter and charge (12). The split
  follows where placement put the fields: the prompt fields by the prompt
  sorter, the displaced fields by the region. Slack and clocks passed, with
  the clock-pin slew at 50.1 ps. The test-enable net still read 325.7 ps at
  SS, and the list registers reached 22.9 ps before the mean at SS, outside
  the stage's 20 ps window, because the builder spent skew on the list
  outputs.

ICGx8DC would drive the widest groups of trial-2 within the slew limit, but it
needs 116 ps of setup on its enable against 68 ps for ICGx5. With the 11
widest gates of trial-2 made ICGx8DC, their gating check read -22.9 ps after
the tree, so it was not used.

Kept design (tree-2, 3259cc2)
-----------------------------

Trial-3's RTL with the tree's skew bounded at 25 ps (``-max_skew``) and slew
and fanout repaired again after the tree with a 20% margin. The check meets in
every mode at both corners, so the gates are kept and the multiplexers are
gone. Worst gating check of the candidate input gates, from sign-off's timing
reports::

   Startpoint: cand_strobe (input port clocked by clk)
   Endpoint: g_input[1].u_clock_gate_address/u_cell
             (rising clock gating-check end-point clocked by clk)

.. list-table::
   :header-rows: 1

   * - mode
     - gating setup at SS
     - gating setup at FF
   * - func
     - +20.2 ps
     - +113.7 ps
   * - railoff
     - +21.9 ps
     - +113.3 ps
   * - shift
     - +9096 ps
     - +9190 ps

Hold in every mode is +6.9 ps or more at FF, and no gating hold path is among
the worst. The 36 input gates sit within 2.0 um of the centre of their
registers and drive them with no buffer. Their clock pins take 42 ``BUFx4``
in front of them, so their registers arrive at the mean.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - tile-18 (2.0)
     - tree-1
     - tree-2
   * - setup at SS, sign-off
     - +16.2 ps
     - -2.3 ps
     - +20.2 ps
   * - hold at FF, sign-off
     - +7.9 ps
     - +7.8 ps
     - +6.9 ps
   * - insertion at SS, flow (6_final)
     - 196.4 ps
     - 214.8 ps
     - 211.5 ps
   * - skew, sign-off
     - 19.2 ps
     - 27.8 ps
     - 26.0 ps
   * - port registers around the mean at SS, flow
     - -5.3 to +9.9 ps
     - -11.6 to +13.0 ps
     - -12.7 to +13.3 ps
   * - clock-pin slew at TT, sign-off
     - 26.3 ps
     - 36.3 ps
     - 45.3 ps
   * - clock gates
     - 140 ICGx1
     - 140 ICGx1
     - 140 ICGx1, 36 ICGx5
   * - buffers behind the register gates
     - 389
     - 472 (after the tree)
     - 513 (323 BUFx4, 103 BUFx8, 87 BUFx12f)
   * - free-running tree buffers
     - 108
     - 90 (after the tree)
     - 80, and 42 in front of the input gates
   * - cells at 6_final
     - 24,396
     - 24,781
     - 24,079
   * - cell area
     - 3,848.2 um2
     - 3,872.1 um2
     - 3,783.4 um2
   * - core
     - 89.6 x 74.5 um
     - 89.6 x 74.5 um
     - 89.0 x 74.0 um

Gates held during the tree (tree-3)
-----------------------------------

The builder moves gates while it builds the tree. After legalizing, every
register gate of tree-2 was within 8.4 um of the centre of its registers;
after the tree, 13 gates of the candidate stages and the prompt slots, whose
flops spread over about 45 x 45 um, were 9 to 23 um away (worst
``g_candidate[0].u_clock_gate_s2``), and the region's gate had moved from
(82.2, 3.7) to (70.4, 5.0) um along the region's south border. Tree-3 held
every gate in place (``FIRM``) during the tree, and tree-4 held only the
region's gate:

.. list-table::
   :header-rows: 1

   * - figure
     - tree-2
     - tree-3
     - tree-4
   * - largest gate distance from its registers' centre
     - 23.2 um
     - 8.4 um (median 0.3 um)
     - not read
   * - insertion at SS, flow (6_final)
     - 211.5 ps
     - 263.4 ps
     - 270.8 ps
   * - skew at SS, flow
     - 26.0 ps
     - 25.4 ps
     - 21.5 ps
   * - setup and hold after the ECO stage, flow
     - +11.8 ps, +9.3 ps
     - +13.6 ps, +8.6 ps
     - +13.2 ps, +7.5 ps
   * - hold buffers inserted (clock stage, ECO stage)
     - 883, 389
     - 1,700, 400
     - 1,168, 399
   * - buffers behind the register gates
     - 513
     - 487
     - 660
   * - buffers behind the region's gate
     - 5
     - 22
     - 33
   * - cells, cell area
     - 24,079, 3,783.4 um2
     - 25,137, 3,862.6 um2
     - 24,596, 3,825.1 um2

With the gates fixed the tree is 52 ps deeper, and the 5% derate on the
longer paths that two registers do not share took about 800 more hold
buffers. Holding the region's gate alone at the south-east corner of the
region's border made the region's two-level branch the slowest, and the tree
was balanced to it, 59 ps deeper than tree-2. Tree-2 is kept: the gates are
placed at the centre of their registers, and the builder may move them
towards its branches, the region's gate along the region's border.

Tree-2's outline is derived from its own synthesis, which lost the 657
multiplexers, so the tile is 0.6 x 0.5 um smaller than release 2.0's.

Not run or still open
---------------------

* Power was not measured here. The buffer counts above are the inputs for the
  power reading at both workloads.
* On tree-2, besides ``timing``, sign-off passed ``equiv`` (5 of 5, with the
  ICGx5 gates of the final netlist against the ICGx1 of synthesis), ``rtl``
  (6 of 6, 117 of 17,188 compare points on 20,000 random cycles, as in
  release 2.0), ``gatesim`` (22 of 22), ``coverage`` (lines 100%, branches
  96.9%), ``structure``, ``crossings``, ``placement`` and ``routing``.
  ``bench`` passed (14 of 14) on trial-3's RTL, which is tree-2's. The
  project's checks on tree-2's final tile passed: the tile bench on the final
  netlist (two seeds), the scan shift through all 14 chains with the rail on
  and off, the floorplan check (19 items) and the clamp check. ``mutants``,
  DRC, LVS, power, IR drop and the top's flat timing were not run, so the
  mutants of the new input gating logic are still to be seen.
* With ``scan_en`` at 1 outside shift the input gates are open, so the input
  registers and ``edge_out_*`` now change in every cycle. The bench's
  ``mask_shift`` run passed at RTL. The floorplan document still says that the
  candidate input registers keep their multiplexers.
* Sign-off timing was not run to its end on tree-3 and tree-4; their figures
  are the flow's.
