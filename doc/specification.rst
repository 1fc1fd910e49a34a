Muon sorter specification
=========================

The muon sorter is the global muon stage of a collider trigger. For every bunch
crossing it receives up to 72 muon candidates from the regional track finders,
removes duplicates that two track finders built from the same muon, and sends
two ranked lists of eight to the global decision board. The prompt list is
ranked on quality and pT, the displaced list on quality, unconstrained pT and
impact parameter. The background is described in the thesis "Upgrade of the
Global Muon Trigger for the Compact Muon Solenoid experiment at CERN" (its
chapters on duplicate removal and sorting) and in a conference paper on the CMS
Barrel Muon Track Finder and the upgraded Global Muon Trigger (its section on
the global muon trigger; the excerpt we hold carries no title line).

The chip runs at 1.082 GHz (``clk``, 0.924 ns), 27 times the 40.08 MHz machine
clock, so in operation a crossing arrives every 27 cycles. The design accepts a
crossing every second cycle. It is built in ASAP7 as one hardened tile,
``sorter_tile``, placed eight times (``u_tile0`` to ``u_tile7``), and a top
level, ``muon_sorter``, whose spine holds the merge unit, the register block and
the reset and clock roots. There are no memories.

Data formats
------------

A candidate is a 72-bit word with a separate valid bit. Bit positions:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - notes
   * - phi
     - 9:0
     - global azimuth, 1024 steps over 360 degrees
   * - eta
     - 18:10
     - two's complement
   * - pt
     - 27:19
     -
   * - upt
     - 35:28
     - unconstrained pT
   * - ip
     - 37:36
     - impact-parameter class
   * - quality
     - 41:38
     -
   * - charge
     - 42
     -
   * - charge valid
     - 43
     -
   * - track address, station s
     - 44+7s+6 : 44+7s
     - s = 0 to 3; 0 means no segment in that station

An output object is 48 bits. Bits 43:0 are bits 43:0 of the candidate. Bits
45:44 hold the candidate's position in its sector (0 to 2) and bits 47:46 its
sector in the tile (0 to 2). Only valid candidates take part in any
comparison, and the other bits of an invalid word are don't-care.

Tile k (0 to 7) serves azimuth k*45 to k*45+45 degrees. Its candidates are
numbered c = 3*sector + position, so S0 holds c = 0 to 2, S1 c = 3 to 5 and
S2 c = 6 to 8. At the top, candidate c of tile k is ``rx_data[(9k+c)*72 +: 72]``
with valid bit ``rx_valid[9k+c]``. The edge candidates E of tile k are the S0
candidates of tile (k+1) mod 8, in the same position order.

Cancellation
------------

The logical pairs are S0 x S1, S1 x S2 and S2 x E, nine of each, 27 in all.
Pair (a, b) has a in the lower-azimuth sector and b in the higher. The pair
matches when both candidates are valid (for E, by ``edge_in_valid``) and:

* both carry at least one address (some station non-zero), and some station s
  has address_a[s] = address_b[s] and address_a[s] is non-zero; or
* at least one of them carries no address, and \|d_eta\| <= ETA_WINDOW and
  \|d_phi\| <= PHI_WINDOW.

d_eta is eta_b - eta_a in 10 bits, so it ranges from -511 to 511. d_phi is
phi_b - phi_a taken as the signed residue modulo 1024 (-512 to 511), so 1020
against 3 is 7 apart in either order, and \|d_phi\| is at most 512.

In a matching pair, the candidate of lower quality is killed. On equal quality
b is killed (S1 against S0, S2 against S1, E against S2). Pairs are judged
independently, so a candidate killed in one pair still kills in another. The
tile's own kills form its kill mask. Kills of E belong to tile k+1 and are sent
back to it on ``edge_kill_out``, bit p for E position p. Tile k+1 ORs
``edge_kill_in[p]`` into the kill of its own S0 candidate p.

At the largest windows (ETA_WINDOW = 511, PHI_WINDOW = 1023) every valid pair
without shared addresses matches. Within each pair the lower-quality
candidate dies, so in a crossing with no addresses each chain S0, S1, S2, E of
a slice keeps only candidates that beat all their neighbours' candidates, and a
full crossing can be cancelled down to one survivor per tile.

``PAIR_UNITS`` (package ``sorter_pkg``) sets the number of physical pair
comparators. The built value is 27, one pass over the 27 pairs, and elaboration stops with an error for
any other value, since a smaller matrix would leave pairs unjudged. The first synthesis gave
25,429 tile cells with every register kept, so the planned tile size is
corrected to that figure rather than cutting the matrix to a two-pass form,
which would save about 5% of the tile for one more cycle of latency. The top
without tiles gave 13,816 cells against the planned 17,000.

Rank keys and the tile sorters
------------------------------

KEY_BITS is 15. With 4-bit weights:

* prompt key = 64 * WQ * quality + WPT * pt, with WQ = PROMPT_WEIGHTS[3:0] and
  WPT = PROMPT_WEIGHTS[7:4]
* displaced key = 64 * WQ * quality + WUPT * upt + 16 * WIP * ip, with WQ =
  DISP_WEIGHTS[3:0], WUPT = DISP_WEIGHTS[7:4] and WIP = DISP_WEIGHTS[11:8]

The largest keys are 22,065 and 18,945, so neither overflows. With WQ = 15 and
WPT = 1, one step of quality (960) outweighs the whole pT range (511), so the
prompt list is ordered by quality first, then pT. With WQ = 0 only the
momentum counts.

Each tile ranks its nine candidates twice, on the prompt and on the displaced
key. Candidate j beats candidate i when key_j > key_i, or key_j = key_i and
j < i. A candidate is eligible when it is valid and not killed. For each
eligible i, count_i is the number of eligible j that beat it. The tile's entry
0 is the eligible candidate with count 0, entry 1 the one with count 1. An
entry with no such candidate is invalid, and its object and key are 0.
Invalid and killed candidates are never selected.

Merge
-----

The merge unit takes sixteen entries, e = 2*k + slot for entry slot of tile k,
and ranks the valid ones on the key that came with them. Entry f beats entry e
when key_f > key_e, or key_f = key_e and f < e, so a tie goes to the lower tile
and then to the tile's entry 0. Output position r (0 to 7) holds the valid
entry with count r: ``tx_*_data[48r +: 48]`` and ``tx_*_valid[r]``. A position
with no entry has valid 0 and data 0. The same unit serves the prompt list in
one cycle and the displaced list in the next.

Strobe rule
-----------

``rx_strobe`` marks the cycle that carries a crossing, and ``rx_valid`` and
``rx_data`` are sampled in that cycle. A strobe is accepted unless the core
domain is in reset or a strobe was accepted in the previous cycle. A strobe in
the cycle right after an accepted strobe is dropped: its candidates are
ignored, and the register block counts it (STROBE_ERRORS). All eight tiles and
the register block apply the rule to the same strobe, and leave reset in the
same cycle, so they agree on every strobe.

Pipeline and latency
--------------------

Edge 0 is the clk edge that samples an accepted ``rx_strobe``. The latency of a
list is the number of edges from edge 0 to the edge that launches its
``tx_*_strobe``.

.. list-table::
   :header-rows: 1

   * - edge
     - tile
     - top
   * - 0
     - candidate input registers, strobe rule; S0 drives ``edge_out``
     - active parameter set loaded
   * - 1
     - ``edge_in`` registered, own candidates delayed; parameter port registers
     -
   * - 2
     - matrix differences and address compares, rank keys
     -
   * - 3
     - window compares, kill decisions, ``edge_kill_out``; key compares
     -
   * - 4
     - ``edge_kill_in`` registered, kill mask complete
     -
   * - 5
     - win counts
     -
   * - 6
     - best-two select and payload mux
     -
   * - 7
     - prompt list register; displaced output registers in ``u_disp``
     -
   * - 8
     - displaced list register (through the clamps)
     - list input registers, prompt
   * - 9
     -
     - list input registers, displaced; merge compares, prompt
   * - 10 to 11
     -
     - merge counts, select and payload mux
   * - 12
     -
     - prompt output registers (displaced at 13)

The prompt list leaves after 12 edges and the displaced list after 13, against
a limit of 16. The rank keys are computed at edge 2, one edge later than first
planned, so that they read the parameter port registers loaded at edge 1. The
key compares still finish before the kill mask is complete, so the latency is
unchanged.

Tile list port
--------------

A tile sends both pairs over one port. At edge 7 it launches the prompt pair
with ``list_strobe`` = 1 and ``list_disp`` = 0, and at edge 8 the displaced pair
with ``list_strobe`` = 0 and ``list_disp`` = 1. Entry t (0 or 1) is
``list_valid[t]``, ``list_data[48t +: 48]`` and ``list_key[15t +: 15]``. In
every other cycle the port carries 0 on every bit.

Parameters
----------

The register block holds the programmed values of the windows and weights.
The top keeps an active parameter set, loaded from the programmed values at
the edge that samples an accepted strobe, and drives it to every tile's
``par_*`` ports. Each tile loads its ``par_*`` port registers at edge 1 of each
crossing and holds them until edge 1 of the next, so every stage of a crossing
uses one set.

Rule: a crossing uses the values written by every access served at an edge
before its edge 0. A write served at edge 0 itself first applies to the next
crossing. All eight tiles therefore switch at the same crossing. The serve edge
lies between the rise of ``cfg_req`` and the rise of ``cfg_ack``, so a crossing
strobed after ``cfg_ack`` rises always uses the new value, and one strobed
before ``cfg_req`` rises uses the old one.

Register port
-------------

The register port is a four-phase request and acknowledge port on
``cfg_clk``, 50 MHz and asynchronous to ``clk``. The master drives
``cfg_addr``, ``cfg_we`` and ``cfg_wdata`` and raises ``cfg_req`` on the same
``cfg_clk`` edge, holds them until ``cfg_ack`` is high, then lowers
``cfg_req``, and waits for ``cfg_ack`` to fall before the next request.

Inside, the request and bus are first registered on ``cfg_clk``. The bus
registers load in the first cycle of ``cfg_req``, and the request is passed to
the ``clk`` synchronizer one ``cfg_clk`` cycle later, so the bus has been
stable for at least one ``cfg_clk`` period when the core samples it. The core
serves the request in the cycle after the synchronized request rises, sets its
acknowledge and loads the read data into a holding register. The acknowledge
is synchronized back into ``cfg_clk``, and ``cfg_ack`` and ``cfg_rdata`` are
loaded on the same ``cfg_clk`` edge. ``cfg_rdata`` is 0 for a write and for an
unmapped address. The core acknowledge falls after the synchronized request
falls, and ``cfg_ack`` follows it through the synchronizer. This return to
zero is not a serve, so it goes on while the core domain is in reset.

Registers
---------

The register map, with the access and reset value of every field, is given in
the interface document (Registers), together with the outcome wherever an
access meets a crossing, a dropped strobe or a reset.

Sector masks (new in 1.2)
-------------------------

Release 1.2 adds a way to take one sector out of the sort, for the time that
its regional track finder's link sends bad candidates. Two registers hold the
masks, because the register port brings only ``cfg_wdata[11:0]`` into the
chip: SECTOR_MASK_NORTH at word address 0x07 for tiles 0 to 3, and
SECTOR_MASK_SOUTH at 0x08 for tiles 4 to 7. Each has bits 11:0, read and
write, and is reset to 0 by the core reset like the window and weight
registers. A register port reset alone leaves them.

Bit 3j+s of SECTOR_MASK_NORTH masks sector s (S0, S1 or S2) of tile k = j, and
bit 3j+s of SECTOR_MASK_SOUTH masks sector s of tile k = 4+j. A masked
sector's three candidates, ``rx_valid`` bits 9k+3s to 9k+3s+2, reach the
tile with their valid bit at 0: they are not ranked and kill no other
candidate. A masked S0 is also invalid as the edge candidates of tile k-1
(tile 7 for tile 0), since those are the tile's own registered S0 inputs.
``rx_data`` passes unchanged; the data bits of an invalid candidate are not
read. A strobe's acceptance, STROBE_ERRORS and the list timing do not depend
on the masks.

The masks act on ``rx_valid`` ahead of the tiles' candidate input registers,
which sample it at edge 0. Rule, the same as for the windows and weights: a
crossing uses the mask values written by every access served at an edge
before its edge 0. A write served at edge 0 itself first applies to the next
crossing. With W the serve edge, a crossing whose edge 0 is W+1 or later uses
the new value, and one whose edge 0 is W or earlier uses the old one. All
eight tiles and both lists of a crossing therefore see one value of each
register. The two registers take effect independently: a change to both
takes two writes, and any crossing whose edge 0 falls between the two serve
edges uses the new value of the first register written and the old value of
the second.

Power control
-------------

``u_disp`` in each tile holds the displaced keys, the displaced sorter and its
output registers, on the supply ``VDD_DISP``. The board may remove
``VDD_DISP`` when the trigger menu has no displaced seeds. Every net that
leaves ``u_disp`` passes an AND gate in always-on logic that forces it to 0
while the tile's clamp control is high. The region's clock comes through its
own clock gate in always-on logic.

The top drives two tile ports from registers at the spine:
``ctl_disp_off`` follows DISP_OFF, and ``ctl_disp_rst`` is the region's
synchronous reset. Each tile registers both. In the tile:

* the region clock runs while the registered ``ctl_disp_off`` is 0;
* the clamp control is high while the registered ``ctl_disp_off`` is 1 or the
  tile's clamp register is set; the clamp register is set by the core reset
  and while ``ctl_disp_off`` is 1, and is cleared when a release completes.

Sequences, with W the edge that serves the write:

* Writing 1 (from 0) sets the clamps in all tiles at edge W+2 and stops the
  region clock from the next edge on. Any release in progress is cancelled,
  and the clamps stay set. The board may then drop ``VDD_DISP``.
* Writing 0 while DISP_OFF is 1 starts the release. The board must have
  restored ``VDD_DISP`` first. The region clock restarts at edge W+3, and
  ``ctl_disp_rst`` holds the region in reset for the four region clock edges
  W+3 to W+6. The first crossing whose edge 0 comes after W+6 is the first
  crossing strobed after the reset ends. The clamps are released at its edge
  7, so its displaced list is the first to pass, at edge 8. Every crossing
  before it gives an empty displaced list.
* Writing 0 while DISP_OFF is 0, during a release or after it, does nothing.
* Writing 1 while DISP_OFF is 1 does nothing.

A cancelled release leaves nothing pending in the top or the tiles, so the
next write of 0 starts a whole new sequence from its own serve edge.

STATUS.CLAMPED and STATUS.RELEASING are the top's copy of the same rule, and
change at the same edges as the tiles' clamps. ``scan_disp_off`` does not show
in STATUS.

Power plan (new in 2.0)
-----------------------

Release 1.x clocks every register on every cycle, and a register that loads
once a crossing holds its value through an enable multiplexer. Release 2.0
puts those registers behind integrated clock gates and removes the
multiplexers. The function, the ports and the latencies do not change.

Power is judged at TT on the final netlists with extracted parasitics, over
two workloads. The peak workload is sign-off's: the bench's workload run, a
crossing every second cycle, counted over the window of its 1,100 crossings
(931.854 to 2962.806 ns, the edges that sample the first and the last of
them). The operational workload is the project's activity stimulus, the same
crossings once every 27 cycles, with the project's power script. The targets
are 10% below release 1.2 at the peak and 40% below it on the operational
workload, both levels together.

Release 1.2 at the peak, from sign-off's power check with the window
(``runs/power_baseline.rst``), in mW:

.. list-table::
   :header-rows: 1

   * - level
     - total
     - clock network
     - registers
     - combinational
     - leakage
   * - tile, one copy
     - 20.835
     - 3.200
     - 9.805
     - 7.830
     - 0.032
   * - top without its tiles
     - 23.654
     - 3.058
     - 8.397
     - 12.199
     - 0.046
   * - chip (eight tiles and the top)
     - 190.33
     - 28.66
     - 86.84
     - 74.84
     - 0.30

The clock pin of a scan flop takes about 1.2 fJ a cycle at TT, 1.30 uW at
the core clock, so the tile's 5,612 flops take about 7.3 mW of its 9.8 mW of
register power whether they load or not. At the peak a stage holds a
crossing in every second cycle, and on the operational workload in one cycle
of 27.

Expected saving of each change, written before the change:

.. list-table::
   :header-rows: 1

   * - change
     - peak, per tile (mW)
     - operational, per tile (mW)
   * - gates on the tile's registers that load once a crossing, about 4,800
       of 5,612 flops (the candidate input registers stay on their
       multiplexers unless their gating check meets): their clock pins see
       half the edges at the peak and one in 27 in operation
     - 3.1
     - 6.0
   * - the clock tree's leaf level behind the gates, about half of the tree,
       less the gates' own clock power
     - 0.6
     - 1.4
   * - the enable multiplexers removed, about 4,900 cells, a fifth of the
       combinational power they take part in
     - 1.5
     - 0.1
   * - a smaller tile (about 15% less cell area), shorter wires
     - 0.4
     - 0.05
   * - total per tile
     - 5.6 (27%)
     - 7.5 (about two thirds)

The top's list input and merge registers (about 4,500 flops) load in every
cycle at the peak, because the merge unit takes the prompt and displaced
lists on alternate cycles, so gates there save nothing at the peak. On the
operational workload they would save about 6 mW of the chip's estimated
100 mW. With the tile's gates alone we expect the chip's peak power to fall
by about 24% (to about 145 mW) and its operational power by about 60%, so
the top stays free-running unless the measured operational saving misses
40%. The operational figures above are estimates from the peak breakdown;
the measured release 1.2 operational figure is in ``runs/power_baseline.rst``.

Power plan (new in 2.1)
-----------------------

Release 2.1 takes the clock power that release 2.0 left: the top's list
input and merge registers, which still run on every cycle, the trees behind
the tile's gates, and the tile's candidate input registers. It also pays for
the spare cells. The baseline is release 2.0's closing run, 141.80 mW at the
peak and 35.39 mW on the operational workload, judged as in release 2.0 (same
window, stimulus and script). The targets, both levels together, are:

* operational workload at most 30.08 mW, 15% below release 2.0;
* peak at most 141.80 mW, no higher than release 2.0.

We read release 2.0's clock network apart before any change, with
``make power.breakdown`` (``runs/power_reading_2_1.rst``). The groups add
up to the reported figures. A register's clock pin power is its internal power
with its other pins held still. In mW:

.. list-table::
   :header-rows: 1

   * - part of one tile
     - cells
     - peak
     - operational
   * - free-running tree, to the gates and the ungated registers
     - 108
     - 0.884
     - 0.885
   * - clock gates, own power
     - 140
     - 0.188
     - 0.065
   * - trees behind the gates, with the gates' output nets
     - 393
     - 2.918
     - 0.315
   * - clock pins of the gated registers
     - 4,806
     - 2.921
     - 0.217
   * - clock pins of the candidate input registers
     - 657
     - 0.833
     - 0.833
   * - clock pins of the other ungated registers
     - 149
     - 0.188
     - 0.200

.. list-table::
   :header-rows: 1

   * - part of the top
     - flops
     - peak, all
     - peak, clock pins
     - operational, all
     - operational, clock pins
   * - clock tree (193 buffers)
     -
     - 3.066
     -
     - 3.065
     -
   * - list input registers
     - 1,024
     - 1.867
     - 1.251
     - 1.431
     - 1.339
   * - merge compare, rank and select stages
     - 2,648
     - 4.573
     - 3.208
     - 3.647
     - 3.432
   * - tx output registers
     - 786
     - 1.595
     - 1.082
     - 1.126
     - 1.083
   * - register block, register port and power control
     - 231
     - 0.233
     - 0.230
     - 0.230
     - 0.230

From these runs we take the following unit figures, which replace the
estimate of SP-2 in the design review:

* a flop's clock pin on the free-running clock takes 1.22 to 1.38 uW (1.27 uW
  for the tile's candidate input registers, 1.30 uW for the top's list input
  and merge registers in operation);
* the top's leaf tree (147 BUFx12f and the nets to 4,710 flops) takes
  0.51 uW a flop, and the tile's free-running leaf level 0.57 uW a flop;
* a gate takes 1.35 uW of its own at the peak, where it opens in every second
  cycle, 0.46 uW in operation (one cycle in 27), and 1.05 uW when open in every
  cycle (the region gate). Its output net takes about 1.5 uW when it switches
  in every cycle;
* behind each of the 139 register gates the tree starts with a BUFx16f. These
  roots take 0.758 mW a tile at the peak and their own output nets 0.259 mW.
  In 80 groups the root drives the flops itself, and in 59 it drives further
  buffers.

The registers behind a gate load in one cycle of two at the peak and one of
27 in operation. The top's list input and merge registers load in every
cycle at the peak and in 2 of 27 in operation, so their gates save nothing at
the peak.

Expected saving of each change, both levels together, written before the
change (negative is a cost), in mW:

.. list-table::
   :header-rows: 1

   * - change
     - basis
     - peak
     - operational
   * - list input registers gated on ``list_strobe | list_disp``, 1,024
       flops, about 8 gates
     - clock pins 1.339 x 25/27 and leaf tree 1,024 x 0.51 uW x 25/27 in
       operation, less 0.57 uW a gate; at the peak the gates' cost, about
       2.5 uW each
     - -0.02
     - 1.72
   * - merge stages gated on the pipeline's valid bits, 2,648 flops, about
       48 gates
     - clock pins 3.432 x 25/27 and leaf tree 2,648 x 0.51 uW x 25/27 in
       operation, less 0.57 uW a gate; at the peak the gates' cost
     - -0.12
     - 4.40
   * - tile trees behind the gates rebuilt with drivers sized for their
       loads, no BUFx16f root
     - per tile the roots' power and their inner nets (1.017 mW at the peak,
       0.110 mW in operation), less 80 smaller leaf drivers (0.208 and 0.015
       mW)
     - 6.47
     - 0.75
   * - candidate input registers gated by leaf gates, 657 flops a tile, about
       28 gates, if the trial keeps them
     - per tile clock pins 0.833 and their share of the free-running leaf
       level 0.375, times 1/2 at the peak and 26/27 in operation, less the
       gates' own power (1.35 and 0.46 uW each)
     - 4.53
     - 9.20
   * - spare cells, 1 to 2% of a tile's 24,396 cells and 3 to 4% of the top's
       37,140
     - a spare gate with its enable low takes about 0.75 uW on the
       free-running tree (about 0.39 uW of its own, the rest its clock pin's
       net), for about 20 a tile and 60 at the top; leakage at the levels'
       mean (1.6 and 1.0 nW a cell) adds 0.008 mW; spare flops behind a
       closed gate take leakage only
     - -0.17
     - -0.17
   * - total with the candidate input gates
     -
     - 10.69 (131.1 mW)
     - 15.90 (19.49 mW)
   * - total without them
     -
     - 6.16 (135.6 mW)
     - 6.70 (28.69 mW)

The gate counts follow the tile's group sizes: one gate for each tile's list
input (128 flops), one for each stage and entry of the merge unit, and leaf
gates of about 24 flops for the candidate input registers. The spares are
counted as one spare gate for each cluster of about 25 cells.

Both targets are expected to hold with or without the candidate input gates,
the operational one by 1.39 mW without them. Gates behind which the tree
again starts with a root buffer sized like the clock's root would cost about
15 uW each at the peak instead of 2.5 uW, so the top's gates drive their
leaf buffers directly as well.

No gate group costs more than it saves. Against the same registers on the
free-running tree (clock pins at the full rate and 0.57 uW a flop of leaf
level), the smallest group, the 12 flops of the kill register, saves 4.6 uW at
the peak and 21 uW in operation, and every group of 19 or more flops saves at
least 6.3 uW at the peak. No groups are therefore merged.

The figures leave out the data side: a gated register holds its value
between crossings instead of loading zeros, so its output and the logic
behind it switch less, and the candidate input registers lose their enable
multiplexers. Both would add to the saving.

Clock gates (new in 2.0)
------------------------

Each tile register that loads once a crossing is clocked through an
integrated clock gate, the ``clock_gate`` wrapper around the kit's ICGx1, and
has no enable multiplexer. Registers that load on the same stage valid bit
share a gate, and that bit is the gate's functional enable. The tile has 175
such gates, which hold 5,463 of its 5,612 flops. With the region gate
``u_disp_clock_gate`` that makes 176 gates a tile. The 36 gates of the
candidate input registers (new in 2.1) load on ``cand_strobe`` and are sized
to ICGx5 by the clock tree step. The flop counts below are taken from the RTL
declarations.

.. list-table::
   :header-rows: 1

   * - group
     - instances
     - enable
     - gates
     - flops each
   * - candidate input registers, one gate for each group of fields:
       position and valid, track addresses, prompt key fields (pT,
       quality), displaced key fields (unconstrained pT, impact parameter,
       charge)
     - ``g_input[0..8].u_clock_gate_position``, ``_address``, ``_prompt``,
       ``_disp``
     - ``cand_strobe``
     - 36
     - 20, 28, 13, 12
   * - parameter port registers
     - ``u_parameter_clock_gate``
     - ``stage_valid[0]``
     - 1
     - 39
   * - edge port registers, one position each
     - ``g_edge[0..2].u_clock_gate``
     - ``stage_valid[0]``
     - 3
     - 52
   * - candidate stage 1, word and valid
     - ``g_candidate[0..8].u_clock_gate_s1``
     - ``stage_valid[0]``
     - 9
     - 73
   * - candidate stage 2, object and valid
     - ``g_candidate[0..8].u_clock_gate_s2``
     - ``stage_valid[1]``
     - 9
     - 45
   * - candidate stage 3, object and valid
     - ``g_candidate[0..8].u_clock_gate_s3``
     - ``stage_valid[2]``
     - 9
     - 45
   * - candidate stage 4, object, valid and own kill (S0 also
       ``edge_kill_in``)
     - ``g_candidate[0..8].u_clock_gate_s4``
     - ``stage_valid[3]``
     - 9
     - 47 (S0), 46
   * - candidate stage 5, object
     - ``g_candidate[0..8].u_clock_gate_s5``
     - ``stage_valid[4]``
     - 9
     - 44
   * - pair unit differences and compares
     - ``u_matrix.g_unit[0..26].u_pair.u_clock_gate``
     - ``stage_valid[1]``
     - 27
     - 23
   * - kill register (``own_kill``, ``edge_kill``)
     - ``u_matrix.u_kill_clock_gate``
     - ``stage_valid[2] | rst_q``
     - 1
     - 12
   * - prompt keys, stage 2
     - ``u_prompt_sorter.u_key_clock_gate``
     - ``stage_valid[1]``
     - 1
     - 135
   * - prompt entry, stage 3 key and compares
     - ``u_prompt_sorter.g_entry[0..8].u_clock_gate_s3``
     - ``stage_valid[2]``
     - 9
     - 19
   * - prompt entry, stage 4 key and compares
     - ``u_prompt_sorter.g_entry[0..8].u_clock_gate_s4``
     - ``stage_valid[3]``
     - 9
     - 19
   * - prompt entry, stage 5 key, count and eligible bit
     - ``u_prompt_sorter.g_entry[0..8].u_clock_gate_s5``
     - ``stage_valid[4]``
     - 9
     - 20
   * - prompt best two, one slot each
     - ``u_prompt_sorter.g_slot[0..1].u_clock_gate``
     - ``stage_valid[5] | rst_q``
     - 2
     - 64
   * - displaced keys, stage 2
     - ``u_disp.u_sorter.u_key_clock_gate``
     - ``stage_valid[1]``
     - 1
     - 135
   * - displaced entry, stage 3 key and compares
     - ``u_disp.u_sorter.g_entry[0..8].u_clock_gate_s3``
     - ``stage_valid[2]``
     - 9
     - 19
   * - displaced entry, stage 4 key and compares
     - ``u_disp.u_sorter.g_entry[0..8].u_clock_gate_s4``
     - ``stage_valid[3]``
     - 9
     - 19
   * - displaced entry, stage 5 key, count and eligible bit
     - ``u_disp.u_sorter.g_entry[0..8].u_clock_gate_s5``
     - ``stage_valid[4]``
     - 9
     - 20
   * - displaced best two, one slot each
     - ``u_disp.u_sorter.g_slot[0..1].u_clock_gate``
     - ``stage_valid[5] | ctl_disp_rst_q``
     - 2
     - 64
   * - displaced output registers, one slot each
     - ``u_disp.g_slot[0..1].u_clock_gate``
     - ``stage_valid[6] | ctl_disp_rst_q``
     - 2
     - 64

The always-on groups take 143 gates and 4,550 flops, and the groups in
``u_disp`` 32 gates and 913 flops. Each of a sorter's 36 key compares is
clocked with one of its two entries, chosen so that every entry owns four.
An entry's stage 3 and stage 4 groups therefore hold its 15-bit key and four
compare bits.

Group size
^^^^^^^^^^

We aim at 16 to 150 flops a gate and split a wide stage by candidate, pair
unit or slot. The gate trial (``runs/gating_trial.rst``) sets both ends. An
ICGx1 takes 0.262 um2 against 0.117 um2 for each enable multiplexer (AO32x1)
that it replaces, so a gate pays for its own area from three flops. Keeping
groups at 16 flops or more keeps the gates few enough that each sits beside
its flops and drives them directly or through one buffer. The trial's routed
tile with these groups (gate-3) has 17.7 ps of clock skew at SS.

The least group is the kill register of the matrix, 12 flops, which is the
matrix's whole output register on one enable. Joining it to the candidates'
stage 3 groups would take a gated clock into ``cancel_matrix``, and 12 flops
are still four times the area break-even. The largest groups are a sorter's
stage 2 keys (135 flops), which load with nothing else.

Registers left ungated
^^^^^^^^^^^^^^^^^^^^^^

Of the tile's flops, 149 stay on ``clk``.

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - reason
   * - ``rst_q``, ``ctl_disp_off_q``, ``ctl_disp_rst_q``
     - 3
     - control port registers, load in every cycle
   * - ``stage_valid``
     - 8
     - the gates' enables, shift in every cycle
   * - ``stage_ready``, ``clamp_state``
     - 8
     - release tracking shifts in every cycle, and the clamp register is
       a single flop
   * - list register (``list_strobe``, ``list_disp``, ``list_valid``,
       ``list_data``, ``list_key``)
     - 130
     - loads in every cycle, since it carries 0 outside its two cycles

Clock trees and the candidate input registers (new in 2.1)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The free-running tree reaches only the gates' clock pins and the 149 ungated
registers. Each register gate is placed at the centre of its registers before
the tree is built, and the tree builder may move it towards its branches.
Behind it the tree starts with a ``BUFx4`` and continues
with buffers sized for that gate's load, where release 2.0 put a ``BUFx16f``,
the size of the clock's own root, behind every gate. The tree's skew is
bounded at 25 ps so that the port registers stay within 20 ps of the mean
arrival. The region's gate stays always on, at the region's border, and
drives the region's 32 gates through its own buffers. Holding the gates in
place during the tree made it about 55 ps deeper and cost several hundred hold
buffers (``runs/tile_tree_2_1.rst``).

The candidate input registers load on ``cand_strobe``, whose input delay is
660 ps of the 924 ps cycle, counted from the mean clock arrival of the tile's
registers. A gate's enable must settle a setup time (68 ps for ICGx5) before
the edge reaches the gate's clock pin, so that pin may not lead the registers
by much. In release 2.0 a gate with a tree behind it led its registers by about
120 ps and its gating check missed by 27.5 ps at SS. The candidate input gates
therefore drive their registers directly, with no buffer between them. Each
is an ICGx5, which has the clock-pin capacitance of ICGx1 and drives a group
of 12 to 28 flops within the slew limit, and its clock pin is delayed so that
its registers see the edge at the mean arrival. ``cand_strobe`` alone drives
their enables, and ``rst_q`` reaches the gates of reset flops through the test
enable. The groups follow the fields of a candidate word, because placement
puts each field near the logic that reads it. The gating check then meets in
every mode at SS and FF (``runs/tile_tree_2_1.rst``), so the candidate input
registers are gated and their 657 multiplexers are gone.

Test enable and the displaced region
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Every register gate takes ``scan_en`` as its test enable, and a shift
therefore clocks every flop (see Scan). The candidate input gates of reset
flops take ``scan_en | rst_q``, since the gate ORs its test enable with its
enable and ``cand_strobe`` arrives too late for an OR gate in front of the
enable.

The 32 gates of the region are instanced inside ``u_disp`` and clocked by
``region_clk`` from ``u_disp_clock_gate``. They are therefore in the region
on ``VDD_DISP``, with the flops they drive, and stop with the region clock.
Their enables are ``stage_valid`` bits and ``ctl_disp_rst_q``, always-on flops
that enter the region as inputs, so they need no isolation.

Resets and latency
^^^^^^^^^^^^^^^^^^

A gated register with a reset has that reset in its gate's enable and clears
at the same edge as in release 1.2. These are ``edge_kill`` and the
prompt sorter's ``entry_valid`` (with ``rst_q``), and the displaced sorter's
``entry_valid`` and the region's ``out_valid`` (with ``ctl_disp_rst_q``). Both
resets come from registers and are stable while the gate's latch is
open. The candidate input registers' valid bits and the S0 words clear with
``rst_q`` through their gates' test enable. The unreset flops in the same
groups (``own_kill``, the slots' objects and keys, and the position fields of
candidates 3 to 8) then load during the reset as well. No stage reads them
before a crossing loads them again.

No stage is added. The pipeline table above holds, and the lists leave after
12 and 13 edges.

The top's own gates, added in release 2.1, are described below.

With scan_en high outside shift
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

While ``scan_en`` is 1 and the chains are not shifting, every gate is open
and the gated registers load in every cycle. Each stage is still read one
edge after its crossing loaded it, and the lists do not change. The clamps
then follow ``scan_disp_off`` alone (Scan), so with ``scan_disp_off`` at 0 the
displaced lists pass whatever DISP_OFF holds. The parameter
port registers then follow ``par_*`` in every cycle. This is correct only
because the top changes the active set at accepted strobes, which are at
least two cycles apart.

The candidate input gates are open too, so the candidate input registers
and ``edge_out_*`` follow ``cand_valid`` and ``cand_data`` in every cycle.
Stage 1 of this tile and the edge port registers of the neighbouring tile read
them one edge after the strobe, when they still hold the crossing.
``edge_kill_out`` is reloaded in every cycle and is
not held between crossings. Only the neighbouring tile reads it, at its edge
4, one edge after the crossing's own load. No chip output and no register read
changes. The testbench's ``mask_shift`` run checks at RTL that the tx lists
hold between strobes with ``scan_en`` at 1. The tile's own testbench runs
with ``scan_en`` at 0 and does not check ``edge_kill_out`` in this state.

The top's registers (new in 2.1)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The top's list input registers and the merge unit's compare, rank and select
stages load only while a list passes through them. They are
clocked through ``clock_gate`` as the tile's registers are, with no enable
multiplexer and no reset, and ``scan_en`` as every gate's test enable. The
top has 56 such gates, which hold 3,672 of its 4,650 ``clk`` flops.

.. list-table::
   :header-rows: 1

   * - group
     - instances
     - enable
     - gates
     - flops each
     - edges passed
   * - list input registers, one tile each
     - ``u_list_input0..7.u_clock_gate``
     - ``list_strobe | list_disp`` of ``u_tile0``
     - 8
     - 128
     - 8, 9
   * - merge compare, one entry each: payload, valid bit and the
       compares with every higher entry
     - ``u_merge_unit.g_compare[0..15].u_clock_gate``
     - ``input_prompt_q | input_disp_q``
     - 16
     - 64 - e for entry e
     - 9, 10
   * - merge rank, one entry each: count, payload and valid bit
     - ``u_merge_unit.g_rank[0..15].u_clock_gate``
     - ``compare_prompt_q | compare_disp_q``
     - 16
     - 53
     - 10, 11
   * - merge select, one entry each: eight position bits and payload
     - ``u_merge_unit.g_select[0..15].u_clock_gate``
     - ``rank_prompt_q | rank_disp_q``
     - 16
     - 56
     - 11, 12

Edges are counted from edge 0 of an accepted crossing, as in Pipeline and
latency. A gate passes edge N when its enable is 1 in the cycle that ends at
edge N. For each accepted crossing, every enable is 1 in exactly the two
cycles that end at the edges given in the table, the first for the prompt
list and the second for the displaced list. While ``scan_en`` is 0 the
enables are 0 in every other cycle. The displaced pair loads with the clamps
set as well, when it is all 0. At the peak workload the gates therefore pass
every edge, and on the operational workload two edges in 27.

The list input enable comes from the list port registers of ``u_tile0``,
which launch the prompt pair at edge 7 and the displaced pair at edge 8, and
reaches the top's gates without a register. The merge unit's own type bits
are loaded at edge 8 with the list input registers, so they are one edge late
for this gate. Every tile sends its pairs in the same cycles (see Strobe
rule), so one enable serves the eight gates. The eight groups are placed
apart along the spine, each between its own tile's list port and the merge
unit, so each group has a gate of its own and a short tree behind it. The
enable's gating check crosses the tile boundary and is read in flat timing.
The merge enables are the type bits, which follow the list from stage to
stage one edge at a time. Each merge stage spreads over the whole merge
unit, so it has one gate per entry.

The enables are reset with the core logic. A core reset ends every crossing
in flight: with R and H as in Resets, its edges up to R+5 are passed as
above, and no gate of the top passes an edge from R+6 to H+5. While
``scan_en`` is 1 every gate passes every edge through its test enable, and
its enable may be 1 in any cycle, because the enable flops shift with their
chains. After a shift the enables keep to the rule again from the next core
reset. No stage is added, and the lists still leave after 12 and 13 edges.

Of the top's ``clk`` flops, 978 stay on ``clk``. The register port's 60
``cfg_clk`` flops are not gated either.

.. list-table::
   :header-rows: 1

   * - registers
     - flops
     - reason
   * - tx output registers (``tx_*_strobe``, ``tx_*_valid``,
       ``tx_*_data``)
     - 786
     - hold the lists at the chip outputs between strobes
   * - register block
     - 158
     - read through the register port between strobes, and the tiles read
       the active parameter set in every cycle while ``scan_en`` is 1
   * - merge type bits (``input_*_q``, ``compare_*_q``, ``rank_*_q``,
       ``select_*_q``)
     - 8
     - the gates' enables, load in every cycle
   * - reset tree and power control
     - 26
     - load in every cycle

A register whose value shows at a chip output or in a register read between
strobes keeps its multiplexer, because its gate's test enable would reload
it in every cycle while ``scan_en`` is 1. The testbench's ``mask_shift`` run
checks that the tx lists hold between strobes in that state.

Spare cells (new in 2.1)
------------------------

Both levels carry spare cells, so that a later functional change can be made
in metal alone. Spares are placed in clusters. Every cluster of one type holds
the same mix, which ``flow/<block>/spares.tsv`` gives and the flow and the
spare check both read. Every spare is named
``spare_<cluster>_<kind><n>``, and a spare of the tile's displaced region
``u_disp/spare_<cluster>_<kind><n>``, where the cluster is a letter for its
type and three digits. A cluster's own nets are ``spare_<cluster>_lo`` and
``spare_<cluster>_hi`` from its tie cells and ``spare_<cluster>_gclk`` from
its clock gate, with the same prefix.

Cells
^^^^^

All spares are RVT cells of the 7.5-track library that the flow may use. The
kit has no two-input multiplexer, so a spare AO22x1 stands in for one, with
its select taken straight to one AND input and through a spare inverter to the
other. The clock gate is the kit's ICGx1, as in the ``clock_gate`` wrapper.
ICG cells are on the list of cells that synthesis and repair may not add,
which keeps the tools from making gates of their own and does not bar a gate
that the flow places.

.. list-table::
   :header-rows: 1

   * - kind
     - master
     - a, r
     - c
     - l
     - b
     - k
     - s
   * - ``dff``
     - SDFHx1_ASAP7_75t_R
     - 2
     - 4
     - 4
     -
     -
     -
   * - ``icg``
     - ICGx1_ASAP7_75t_R
     - 1
     - 1
     - 1
     -
     -
     -
   * - ``nand2``
     - NAND2x1_ASAP7_75t_R
     - 2
     - 2
     - 2
     - 6
     - 8
     -
   * - ``nor2``
     - NOR2x1_ASAP7_75t_R
     - 2
     - 2
     - 2
     - 2
     - 8
     -
   * - ``inv``
     - INVx1_ASAP7_75t_R
     - 2
     - 2
     - 2
     - 6
     - 8
     -
   * - ``ao21``
     - AO21x1_ASAP7_75t_R
     - 1
     - 1
     - 1
     - 1
     - 5
     -
   * - ``oa21``
     - OA21x2_ASAP7_75t_R
     - 1
     - 1
     - 1
     - 1
     - 5
     -
   * - ``mux2``
     - AO22x1_ASAP7_75t_R
     - 1
     - 2
     - 4
     - 1
     - 4
     -
   * - ``xor2``
     - XOR2x1_ASAP7_75t_R
     - 1
     - 1
     - 1
     - 1
     - 2
     -
   * - ``buf``
     - BUFx2_ASAP7_75t_R (s: BUFx12f_ASAP7_75t_R)
     - 1
     - 1
     - 2
     - 2
     - 2
     - 40
   * - ``tielo``
     - TIELOx1_ASAP7_75t_R
     - 1
     - 1
     - 1
     - 1
     - 1
     - 1
   * - ``tiehi``
     - TIEHIx1_ASAP7_75t_R
     - 1
     - 1
     - 1
     - 1
     - 1
     -
   * - cells
     -
     - 16
     - 19
     - 22
     - 22
     - 44
     - 41

Connections
^^^^^^^^^^^

A spare flop has its D input on the cluster's ``_lo`` net, its clock on
``_gclk`` and its scan enable on ``scan_en``, and it is stitched into a scan
chain of its own domain like any other flop. The cluster's clock gate has its
enable on ``_lo`` and ``scan_en`` as its test enable, so the spare flops take
no clock power in function and shift with their chains. A change that uses
them ties the enable high or drives it from its own logic, and the flops then
have the balanced clock of the gate's place in the tree. The gate's clock is
the domain's clock:

* ``a`` clusters of the tile and of the top, ``l`` clusters: ``clk`` as the
  tree gives it;
* ``r`` clusters: ``region_clk``, the output of ``u_disp_clock_gate``, so they
  stop with the region clock;
* ``c`` clusters: ``cfg_clk``.

Every other input is tied, the inputs of each cell taken in turn on ``_hi``
and ``_lo``, and every other output is left open, so no spare starts a timed
path. The SDC sets case analysis 1 on the spare gates' enables, so that the
spare flops are clocked in timing and the chain paths through them are timed
in every mode, as a change will use them. ``u_disp`` spares are on
``VDD_DISP`` and inside the UPF's domain by their names.

Chains take the spares as follows:

* tile ``a`` flops join the always-on chains, ``r`` flops the displaced
  chains;
* top ``a`` and ``l`` flops join the twelve ``clk`` chains and ``c`` flops
  the ``cfg_clk`` chain.

The spare flops of a chain are its last flops, in the chain's own order, so
they feed only each other and the chain's scan output. No functional flop
shifts in from a spare, and the equivalence check, which does not compare the
scan outputs, passes over them. Every chain length counts its spare flops, and
the rule that lengths differ by at most 10% within a domain holds with them.

Grid and reach
^^^^^^^^^^^^^^

Cluster centres lie on a grid over every level's rows, with the always-on
rows, the region and the ``cfg_clk`` logic served apart. The grid divides a
box into the whole number of columns and rows nearest to its size over the
pitch.

.. list-table::
   :header-rows: 1

   * - level
     - pitch
     - reach
     - grid
   * - tile
     - 18 um
     - 18 um
     - always-on clusters over the core, a point that falls in the region moved
       1.5 um out past its nearest border with room; region clusters over the
       region box
   * - top
     - 36 um (spine buffers 100 um)
     - 30 um
     - always-on clusters in two rows along the spine, 23 um from the tile
       edges, two in each channel of each row at a quarter and three quarters
       of its length; the other types
       as below

The reach is the greatest distance from the middle of any logic cell to the
middle of the nearest cluster of its own domain (for the tile, region or
always-on). The place stage reports it
(``reports/3_place_spares.rpt``).

Count by level and domain
^^^^^^^^^^^^^^^^^^^^^^^^^

The tile's spares are sized to about 1.6% of its 24,396 cells. The top's
are sized by type and place from release 1.2's change, the one change on
record (Sector masks (new in 1.2)): 24 mask flops beside the tiles' list input
registers, 72 AND gates in the candidate bands, about 165 gates of write and
read cones at the register block, and 235 repair buffers on about 40 nets of
100 to 380 um along the spine (189 BUFx2, 45 BUFx3 and one BUFx6f after
its repair). A metal-only change can neither move nor resize a cell, so the
spine's groups hold buffers of one strength at one spacing that time 1.2's
longest path, the 340 um write into tile 4's mask register, from spares
alone. The spine buffer trial (design review SP-1) found BUFx12f every 100 um
the sparsest that met, where BUFx4 every 36 um missed. Such a path crosses
three groups, and 40 buffers a group let about 40 nets cross at once, as in
1.2's change. An AND gate is a NAND2 and an inverter.

.. list-table::
   :header-rows: 1

   * - level
     - type
     - domain and place
     - clusters
     - cells
     - flops
   * - tile
     - ``a``
     - always-on rows
     - 20
     - 320
     - 40
   * - tile
     - ``r``
     - ``u_disp`` region
     - 4
     - 64
     - 8
   * - top
     - ``a``
     - ``clk``, spine grid (22) and channels (12)
     - 34
     - 544
     - 68
   * - top
     - ``s``
     - ``clk``, spine repair buffers, 4 um north of the clock trunk
     - 4
     - 164
     - 0
   * - top
     - ``b``
     - ``clk``, candidate bands, two a tile at a quarter and three quarters of
       its width
     - 16
     - 352
     - 0
   * - top
     - ``l``
     - ``clk``, beside each tile's list input registers
     - 8
     - 176
     - 32
   * - top
     - ``k``
     - ``clk``, register block
     - 4
     - 176
     - 0
   * - top
     - ``c``
     - ``cfg_clk``, register port
     - 2
     - 38
     - 8

The tile carries 384 spares (1.6% of 24,396 cells) and the top 1,450 (3.5%
of the 41,702 cells placed in release 2.1's closing run, top-65). A channel runs 84 um from the core's edge to the spine, so a
single cluster in its middle left the spine end of the channel out of reach.
Against 1.2's change this gives 32 flops for its 24, 96 NAND2 and
inverter pairs in the bands for its 72 AND gates, and 176 register block
gates for its 165. Its 235 buffers came to about six on each of 40 nets,
where 160 spine buffers at 100 um give three to each of 40 nets and the 92
BUFx2 of the other clusters serve the short stubs.

The list input registers, the register block and the register port have no
fixed place before placement. Their clusters go where release 2.0's placement
put them: about a third of the way from each tile's list pins towards the middle
of the spine and 23 um into the spine, and at 17% (register block) and 10%
(register port) of the core width from its west edge, level with the middle
of the ``cfg_*`` pins.

Placement
^^^^^^^^^

The floorplan places the spares after the taps and the scan swap and before
the first global placement. Each cell goes to the free site nearest its
cluster's centre, gate and flops first, and is fixed there. The rows in front
of each tile's spine edge, which the top keeps free for the turns of the list
and edge wires, take no spares. The spine's always-on rows and the list input
clusters stand 23 um from the tile edges, because the global route is fullest
in the bands along them. Once the chains are stitched every spare and
its own nets are held from sizing, buffering and removal. The core of the
tile at 52% is sized from the cell area with the spares counted, and the
region's rows from ``u_disp``'s area with its spares.

Resets
------

``rst_n`` (core) and ``cfg_rst_n`` (register port) are asynchronous,
active-low inputs. Each is sampled by a two-flop synchronizer in its own
domain, and every flop uses a synchronous reset. ``rst_n`` reaches the tiles
through a pipelined tree: the synchronizer, two registers at the top, and the
tile's ``rst`` port register. The top's own core logic is reset at the same
depth, so both leave reset in the same cycle. Take the edge at which the
synchronizer's first flop first samples ``rst_n`` low as edge R. The logic
reset reaches the registers after edge R+4, so the edges from R+5 on are
reset edges. Take the edge that first samples ``rst_n`` high as edge H. The
last reset edge is H+4, and a strobe sampled at edge H+5 can be accepted. An
edge of ``rst_n`` close to a ``clk`` edge may be sampled one edge later.

While the core domain is in reset:

* no strobe is accepted, every list and output strobe and valid bit is 0, and
  every output data bit is 0;
* every register of the register block returns to its reset value, DISP_OFF to
  1, so the clamps are set and the region clock is stopped;
* no request is served. A request still held when the reset ends is served
  after it. A request already served when the reset begins completes with the
  data it was served with, because the core acknowledge and read-data holding
  registers clear only when the synchronized request falls; a write so served
  is then undone by the reset.

A reset of ``cfg_rst_n`` alone clears the handshake on both sides. Its
``cfg_clk`` copy clears the ``cfg_clk`` registers, and with them the request.
A second synchronizer of ``cfg_rst_n`` into ``clk`` blocks the serve while it
is asserted, and after it no request is served until the synchronized request
has been seen low. The core acknowledge and the
read-data holding register clear when the synchronized request falls, so the
read data hold while the core acknowledge is high. The registers and the
traffic are untouched. ``cfg_ack`` is 0 from the second ``cfg_clk`` edge after
the edge that first samples ``cfg_rst_n`` low until a new request is
acknowledged. The ``cfg_clk`` side is out of reset from the second ``cfg_clk``
edge after the edge that first samples ``cfg_rst_n`` high. ``cfg_rst_n`` must
be held low for at least three ``cfg_clk`` cycles, and ``rst_n`` for at least
three ``clk`` cycles.

The displaced region has no reset of its own other than ``ctl_disp_rst``. Its
state after a core reset is unknown, which the clamps hide until a release.

Scan
----

Every flop is a scan flop. The tile has ``TILE_CHAINS`` always-on chains
(``scan_in``, ``scan_out``) and ``TILE_CHAINS_DISP`` chains of ``u_disp``
flops (``scan_in_disp``, ``scan_out_disp``). The top passes each tile chain
to its own top ports, and its own ``clk`` flops form ``TOP_CHAINS`` chains of
similar length. The ``cfg_clk`` flops form one short chain, ``scan_in_cfg``
to ``scan_out_cfg``. Within each clock and supply domain, chain lengths differ
by at most 10%.

``scan_en`` selects shift. ``scan_disp_off`` is a static test input: 0 for
tests with the rail on, 1 for tests of the always-on logic with the rail off.
The clamp control is the functional control OR ``scan_disp_off`` while
``scan_en`` is 0, and ``scan_disp_off`` alone while ``scan_en`` is 1, selected
after the last flop, so shifting never opens or closes the clamps. The region
clock gate's functional enable is also held off by ``scan_disp_off``, and its
test enable is ``scan_en & ~scan_disp_off``. Every other clock gate of the
tile has ``scan_en`` as its test enable, so a shift with ``scan_disp_off`` at 0
clocks every flop. With ``scan_disp_off`` at 1 the region clock stays off, and
the region's flops do not shift.

Each always-on chain leaves through an AND gate with ``scan_en``, so its
scan output is 0 outside shift. Each displaced chain leaves through a clamp
gate and then an AND gate with ``scan_en``, so its scan output is 0 while the
clamps are set and outside shift. Each chain ends on its spare flops, which
no functional edge loads (new in 2.1).

Modes: in ``func``, ``scan_en`` and ``scan_disp_off`` are 0; in ``railoff``,
``scan_en`` is 0 and ``scan_disp_off`` is 1, so the clamps are set and the
region's outputs are not timed; in ``shift``, ``scan_en`` is 1,
``scan_disp_off`` is 0 and both clocks run at 10 ns.

Implementation
--------------

The floorplans of both levels, the clock plan, the budgets between the levels
and the pipeline as placed are in the floorplan document. The interface
document gives every port and register, and the integration notes give the
hand-off views, the supplies and the timing at the chip ports.

RTL freeze
----------

Release 1.1's RTL was frozen at commit f138527. Release 1.2's sector masks
were a patch to it, applied to a copy at build time and laid into the
released top database as a functional ECO (tag ``v1.2``). Release 2.0 takes
the patch into the RTL proper and is a new base-layer spin, so its RTL is
open again until its own freeze, which this section will name.
Release 1.x's tile, sized from its synthesized area, had a die of 98.334 x
82.620 um and a core of 96.174 x 80.460 um. Release 2.0's outline is derived
in the floorplan document.
