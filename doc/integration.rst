Integration notes
=================

The muon sorter is one die of 406.5 x 250.8 um. Eight copies of the hardened
tile ``sorter_tile`` sit in two rows about a spine that holds the merge unit,
the register block and the clock and reset roots. It has two clocks, ``clk``
for the trigger data and ``cfg_clk`` for the register port, asynchronous to
each other, and three supplies, of which ``VDD_DISP`` feeds only the displaced
regions of the tiles and may be switched off by the board. The ports and
registers are specified in the interface document, and the floorplan
document derives the pin placement, the bump plan and the budgets. These
notes give what the chip integration needs to place, feed, time and program
the die.

Release 2.1 has the function of release 2.0, with the register port reset
mended so that a read acknowledged as ``cfg_rst_n`` is sampled carries its
data (interface document). It carries spare cells at both levels for a later change in metal
alone, clocks the top's list input and merge registers and the tile's
candidate input registers through clock gates, and rebuilds the tile's trees
behind its gates. Every figure in these notes comes from release 2.1's closing
run on 564c30f (tile-29 and top-65 in ``runs/README.rst``), a whole
``make signoff`` from a clean checkout with an empty build folder
(``runs/release_2_1.rst``). Its tile layout is byte for byte that of tile-28
in the release's earlier closing run, so the tile's figures are unchanged.
Layout figures are read from the run's final DEF files and the flow's final
reports, power and drop from its sign-off reports, and check results from its
``make checks.final``. Earlier releases are rebuilt from their commits
(``runs/releases.rst``), each with its own copy of these notes.

Hand-off views
--------------

``make handoff`` builds every view of both levels from a clean checkout into
``build/handoff/sorter_tile`` and ``build/handoff/muon_sorter``. Each folder
holds ``MANIFEST.sha256`` (checked with ``sha256sum -c``) and ``COMMIT``, the
source commit as ``git describe`` gives it. In the closing run both folders'
``COMMIT`` reads ``564c30fa8bbd``, the bare commit, since the checkout held
no tag.

.. list-table::
   :header-rows: 1
   :widths: 28 44 28

   * - file (``BLOCK`` = ``sorter_tile`` or ``muon_sorter``)
     - contents
     - made by
   * - ``BLOCK.gds``
     - layout with the kit's cell layouts merged in, and in the top the
       tile's own layout at each of the eight places
     - final stage, then the GDS merge in KLayout
       (``flow/common/stream_gds.py``)
   * - ``BLOCK.def``
     - placed and routed design
     - final stage
   * - ``BLOCK.lef``
     - abstract with signal pins, the M6 supply straps as pins, and
       obstructions
     - views stage at SS (``write_abstract_lef``), then for the tile
       ``flow/sorter_tile/abstract_pins.py``, which moves each pin's own
       wire into the pin
   * - ``BLOCK_SS.lib``, ``BLOCK_TT.lib``, ``BLOCK_FF.lib``
     - timing model of the level as one cell: arcs, port checks, clock tree
       delays, pin loads and limits
     - views stage, one session a corner, from the final database, its SPEF
       and the func constraints without driving cells or case analysis
       (``write_timing_model``)
   * - ``BLOCK.v``
     - final netlist, scan chains stitched, without supply pins
     - final stage
   * - ``BLOCK_supplies.v``
     - the same netlist with ``VDD``, ``VDD_DISP`` and ``VSS`` on every cell,
       fill, decap and tap cells included
     - ``scripts/handoff.tcl`` (``write_verilog -include_pwr_gnd``) on the
       final database
   * - ``BLOCK.spef``
     - parasitics extracted from the routed layout
     - final stage
   * - ``BLOCK_func.sdc``, ``BLOCK_railoff.sdc``, ``BLOCK_shift.sdc``
     - constraints of each mode as the timer resolved them on the final
       layout
     - ``scripts/handoff.tcl`` (``write_sdc``), one session a mode
   * - ``BLOCK_spares.tsv``
     - the spare map: every spare cell with its master, the lower-left
       corner of its cell in um in the level's own coordinates, its supply,
       its clock and its cluster
     - ``scripts/handoff.tcl`` on the final database
   * - ``BLOCK.upf``, and in the top's folder ``sorter_tile.upf``
     - power intent
     - copied from ``upf/``, with the top's copy loading the tile's from
       its own folder

The top's netlist, SPEF, LEF and timing views hold the tile as a macro. The
tile's own netlist, parasitics and views are the ones in the tile's folder.

The kit has one set of extraction rules, so one SPEF serves every corner.
Times in the SDC and Liberty files are in ps and capacitances in fF, as in
the kit's libraries.

The constraints in ``constraints/`` read the mode from ``SIGNOFF_MODE`` and
take the port budgets from the sign-off tool's helper, which counts each port
delay from the mean clock arrival at the level's registers. The hand-off SDC
files need neither. The timer writes each delay against the register clock
pin that it found nearest that mean (``-reference_pin``). In the closing run
the files name these pins:

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - level
     - modes
     - reference pin
   * - tile
     - func, shift
     - ``u_matrix.g_unit[13].u_pair.phi_distance_s2[1]$_DFF_P_/CLK`` (pair
       unit register), for every port
   * - tile
     - railoff
     - ``g_candidate[6].held_cand_s1[13]$_DFF_P_/CLK`` (delayed candidate
       register), for every port
   * - top
     - func, railoff, shift
     - ``u_list_input0.entry_data[92]$_DFF_P_/CLK`` (list input register)
       for the ``clk`` ports,
       ``u_register_port.request_addr[3]$_DFFE_PP_/CLK`` for the ``cfg_clk``
       ports

In railoff the region's clock gate is held off, so the region's 921 flops,
eight spares among them, leave the tile's mean and its reference moves. The
read-back of the hand-off SDC files against ``constraints/``
(``runs/checks.rst``) was made on an earlier build and has not been repeated
on the files of release 2.0 or 2.1. The written files carry no comments, so
the reason for each exception is found in ``constraints/``.

The timing views leave out the driving cell of the clock port. With it, every
arc of a view would carry that cell's delay, and the top would read hold into
the tile as better than flat timing gives it. They also leave the test
inputs (``scan_en``, ``scan_disp_off``) free, so that each view holds the
scan arcs (``scan_in`` into the chains, the chains' last flops to
``scan_out``) beside the functional ones. The level above sets those inputs
by case analysis in each of its modes.

Pins
----

Signal pins lie on the die edges only. The table gives the map as read from
top-65's final DEF, with positions along the edge from the die's south-west
corner.

.. list-table::
   :header-rows: 1
   :widths: 40 12 14 34

   * - chip ports
     - edge
     - layer
     - position (um)
   * - ``clk``
     - north
     - M5
     - x = 203.2, the die centre
   * - ``rx_strobe``
     - south
     - M5
     - x = 203.2
   * - ``rx_valid``, ``rx_data`` of tiles 0 to 3 (bits 0 to 35 and
       0 to 2591)
     - north
     - M5
     - x = 8.4 to 398.0, each bit over its tile pin
   * - ``rx_valid``, ``rx_data`` of tiles 4 to 7 (bits 36 to 71 and
       2592 to 5183)
     - south
     - M5
     - x = 8.4 to 398.0, each bit under its tile pin
   * - ``tx_prompt_strobe``, ``tx_prompt_valid``, ``tx_prompt_data``
     - west
     - M4, M6
     - y = 95.7 to 147.5
   * - ``rst_n``, ``cfg_clk``, ``cfg_rst_n``, ``cfg_req``, ``cfg_we``,
       ``cfg_addr``, ``cfg_wdata``, ``cfg_ack``, ``cfg_rdata``
     - west
     - M4, M6
     - y = 147.6 to 157.8
   * - ``scan_en``, ``scan_disp_off``, ``scan_in_cfg``, ``scan_out_cfg``
     - west
     - M4, M6
     - y = 157.9 to 158.4
   * - ``tx_disp_strobe``, ``tx_disp_valid``, ``tx_disp_data``
     - east
     - M4, M6
     - y = 94.0 to 156.8
   * - ``scan_in``, ``scan_out`` bits 0 to 23 and 72 to 107 (tiles 0, 1, 6,
       7 and the top's twelve chains), ``scan_in_disp``, ``scan_out_disp``
       bits 0 to 3 and 12 to 15
     - west
     - inputs M4, outputs M6
     - y = 85.1 to 165.8
   * - ``scan_in``, ``scan_out`` bits 24 to 71 (tiles 2 to 5),
       ``scan_in_disp``, ``scan_out_disp`` bits 4 to 11
     - east
     - inputs M4, outputs M6
     - y = 85.1 to 165.7

The west edge carries 611 pins and the east edge 505, alternating between M4
and M6 within the spine band. 932 of the 5,256 ``rx`` pins stand up to
0.34 um off their tile pin, on the first track clear of an M5 strap.
``rx_strobe`` sits on the edge from which its longest path to the eight
``cand_strobe`` pins is shortest (319.5 um), which the top's floorplan script
works out.

The tile is 91.9 x 76.7 um. Its pins are on M5, two tracks apart, at the
positions below, read from tile-29's final DEF. In the south row the tiles are
mirrored about the x axis, so their north edge faces the die's south edge and
the x positions stay as below.

.. list-table::
   :header-rows: 1
   :widths: 52 12 36

   * - tile ports
     - edge
     - position (um)
   * - ``cand_valid``, ``cand_data``
     - north
     - x = 4.1 to 87.8, candidate c in the c-th ninth of the core width
   * - ``list_strobe``, ``list_disp``, ``list_valid``, ``list_data``,
       ``list_key``
     - south
     - x = 9.8 to 22.5
   * - ``edge_out_valid``, ``edge_in_valid``, ``edge_out_data``,
       ``edge_in_data``
     - south
     - x = 24.2 to 67.2, each output one slot west of its input
   * - ``rst``, ``clk``, ``cand_strobe``
     - south
     - x = 45.5, 45.9 and 46.4, the same in every tile
   * - ``edge_kill_out``, ``edge_kill_in``
     - south
     - x = 67.3 to 67.7
   * - ``par_*``, ``ctl_disp_off``, ``ctl_disp_rst``
     - south
     - x = 69.3 to 79.1
   * - ``scan_en``, ``scan_disp_off``, ``scan_in``, ``scan_out``,
       ``scan_in_disp``, ``scan_out_disp``
     - south
     - x = 80.0 to 89.8

The tile's supply pins are its M6 straps, which stand every 5.4 um: 14 of
``VDD``, 14 of ``VSS`` and 7 of ``VDD_DISP``. ``VSS`` runs over the whole
width of the tile, and so do seven of the ``VDD`` straps. The other seven
``VDD`` straps stop at the displaced region's west border, and the
``VDD_DISP`` straps carry on over the region alone, on the tile's east side,
where the top's M7 straps reach them. Below the M6 straps the tile's M5
supply pairs stand every 2.7 um, with one more ``VDD`` and ``VSS`` pair
0.5 um inside the east end of the always-on rows (floorplan document).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 22 14 50

   * - clock
     - period (func, railoff)
     - shift
     - requirement
   * - ``clk``
     - 0.924 ns (1.082 GHz)
     - 10 ns
     - insertion at most 590 ps from the chip pin to any flop and 350 ps
       from a tile's pin to its flops, skew at most 100 ps
   * - ``cfg_clk``
     - 20 ns (50 MHz)
     - 10 ns
     - asynchronous to ``clk``

Both clocks carry 28 ps of setup and 8 ps of hold uncertainty and a 5% derate
on cells and nets.

In every tile, 5,463 of the 5,612 flops are clocked through 175 register
gates: the 139 of release 2.0 and 36 leaf gates of the candidate input
registers, which drive their registers directly. The region's flops sit behind
the region's own gate as well, as the specification lists them under Clock
gates. At the top, 3,672 of the 4,650 ``clk`` flops are clocked through 56
gates: one for each tile's list input registers and one for each entry of the
merge unit's compare, rank and select stages. The tx output registers, the
register block and the ``cfg_clk`` registers are not gated. Each gate's test
enable is ``scan_en`` (for the candidate gates of reset flops, ``scan_en`` or
the tile's internal reset). While ``scan_en`` is 1 every gate is open and the
gated registers load in every cycle. The lists and register reads do not
change then, but the gates save power only while ``scan_en`` is 0. The spare
flops (48 a tile, 108 at the top) sit behind spare gates whose enables are
tied low, and clock only in shift.

The flow's final stage reports the tree on its own extraction. For top-65 and
tile-29 it gives:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - ``clk``
     - SS
     - FF
   * - chip pin to the tile clock pins
     - 210.4 to 212.1 ps
     - 129.4 to 130.2 ps
   * - chip pin to the tiles' flops
     - 392.5 to 431.5 ps
     - 242.1 to 267.8 ps
   * - chip pin to the spine's flops
     - 399.9 to 431.1 ps
     - 227.2 to 254.6 ps
   * - skew over every flop of the chip
     - 39.0 ps
     - 40.6 ps
   * - mean arrival at the top's own registers
     - 418.9 ps
     - 242.4 ps
   * - tile pin to the tile's flops, in the tile's own run
     - 197.5 to 223.7 ps
     - 117.9 to 137.9 ps

Sign-off reads the same trees on its own extraction. The tile's sign-off
gives a mean of 206.6 ps from the tile pin at SS and 25.4 ps of skew, and the
top's gives a mean of 417.5 ps at SS and 242.6 ps at FF at the top's own
registers, with 33.8 ps of skew among them. The ``cfg_clk`` tree reaches its
68 registers, eight of them spares, at a mean of 88.9 ps at SS.

The project's flat timing check times both levels together on sign-off's
parasitics. In the functional mode at SS it reads at most 465.2 ps from the
chip pin to any flop, 226.8 ps from a tile's pin to its flops and 41.0 ps of
skew, setup +46.4 ps and hold +21.7 ps, and the worst hold between gated and
free registers +23.1 ps (free into gated) and +32.1 ps (gated into free). At
FF it reads 285.2 ps, 141.3 ps and 38.5 ps, hold +7.5 ps, and +10.1 ps and
+10.4 ps between gated and free registers. Every mode gives the same hold
figures, and the check passes in every mode and corner.

The chip's port budgets below count from the mean arrival at the top's own
registers, so the link receivers and serializers must be clocked from a tree
balanced to it.

``rst_n`` and ``cfg_rst_n`` are active low and may be asserted and released
at any time, since each passes a two-flop synchronizer in its own domain.
Every flop has a synchronous reset, so a reset acts only while its clock
runs. ``rst_n`` must be held low for at least three ``clk`` cycles and
``cfg_rst_n`` for at least three ``cfg_clk`` cycles. Each reset may be given
alone.

* The registers are reset from the fifth ``clk`` edge after the one that
  first samples ``rst_n`` low. The first strobe that can be accepted is
  sampled at the fifth edge after the one that first samples ``rst_n``
  high.
* A core reset returns every register to its reset value. DISP_OFF becomes 1,
  so the clamps are set and ``VDD_DISP`` may be off. Both sector masks return
  to 0, so every sector passes until they are written again. Software must
  write the windows, the weights, the masks and, for displaced lists, the
  release again.
* Until the core reset has acted, the outputs and the clamps are not
  defined. The four-state run checks every output from the point where
  ``rst_n`` has been low for eight ``clk`` edges and ``cfg_rst_n`` for three
  ``cfg_clk`` edges.

At power-up both resets must stay low until both clocks run. ``VDD_DISP`` may
then be absent and may come up in any order with ``VDD``.

Switching VDD_DISP
------------------

The board's regulator may remove ``VDD_DISP`` when the trigger menu has no
displaced seeds. Both supplies run at the same voltage, so nothing shifts
levels between them. Software must follow this order. W is the ``clk`` edge
at which the core serves the write (interface document, Register port).

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - step
     - access or action
     - result
   * - 1
     - write CONTROL (0x00) = 0x1
     - The clamps are set at W+2 and the region clock stops from W+3, before
       ``cfg_ack`` rises. Every later displaced list is empty, and
       ``tx_disp_strobe`` still comes with every valid bit 0.
   * - 2
     - read STATUS (0x01)
     - CLAMPED (bit 0) = 1 and RELEASING (bit 1) = 0
   * - 3
     - board removes ``VDD_DISP``
     - The prompt list is unaffected.
   * - 4
     - board restores ``VDD_DISP`` and waits until it is in its on range,
       0.63 to 0.77 V
     - 
   * - 5
     - write CONTROL (0x00) = 0x0
     - The region clock restarts at W+3 and the region is reset for the four
       region clock edges W+3 to W+6.
   * - 6
     - read STATUS (0x01) until CLAMPED = 0 and RELEASING = 0
     - Both read 1 until edge 7 of the first crossing strobed after the
       region reset, where the clamps are released, so its displaced list is
       the first to pass. Without crossings the release stays pending.

A write of 0 while ``VDD_DISP`` is off leaves the outcome undefined. A write
of 1 during a pending release cancels it and keeps the clamps set. After a
core reset DISP_OFF reads 1, so steps 5 and 6 are needed again before the
displaced list passes. For tests with ``VDD_DISP`` off, ``scan_disp_off`` at 1
holds the clamps set and the region clock off whatever the registers hold.

Sector masks
------------

A sector can be taken out of the sort while its regional track finder's
link sends bad candidates, and put back later, with the crossings running.
Sector s (0, 1, 2 for S0, S1, S2) of tile k is bit 3j+s of SECTOR_MASK_NORTH
(0x07, j = k) for tiles 0 to 3 and of SECTOR_MASK_SOUTH (0x08, j = k-4) for
tiles 4 to 7. W is the ``clk`` edge at which the core serves the write.

.. list-table::
   :header-rows: 1
   :widths: 6 34 60

   * - step
     - access
     - result
   * - 1
     - read the sector's register
     - bits 11:0 hold the row's mask
   * - 2
     - write it back with bit 3j+s set (to take the sector out) or cleared
       (to put it back) and every other bit as read
     - The first crossing that sees the change is the first whose edge 0 is
       W+1 or later.
   * - 3
     - wait for ``cfg_ack``
     - Every crossing strobed after ``cfg_ack`` rises sees the change. One
       strobed while the request was pending may or may not.
   * - 4
     - read the register back
     - the value written

A write replaces all 12 bits of a row, so the read keeps the other sectors
as they are. Only writes and the core reset change the masks, so the value
read stays current up to the write. A change to both rows takes two writes,
and the crossings between their serve edges see the new value of the first
and the old value of the second. Where that matters, the strobes must pause
from the first ``cfg_req`` to the second ``cfg_ack``.

A masked sector's candidates are not ranked and kill nothing, so a muon
that a neighbouring sector also saw stays in the lists through the
neighbour's copy.
After a core reset both masks are 0 and must be written again.

A driver written for release 1.1 may write 0x07 or 0x08, which release 1.1
ignored and read as 0. From release 1.2 on such a write masks every sector
whose bit it sets, and a read returns the register. A release 1.1 driver must
be checked for such writes, for example in a sweep over the whole address
range, before it runs on a later release.

Port budgets
------------

Each budget counts from the mean arrival of its clock at the level's
registers. Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs load
10 fF at the chip and 5 fF at the tile.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - chip ports (ns)
     - clock
     - min
     - max
     - kind
   * - ``rx_strobe``, ``rx_valid``, ``rx_data``
     - ``clk``
     - 0.000
     - 0.415
     - input delay
   * - ``tx_*``
     - ``clk``
     - 0.000
     - 0.460
     - output delay
   * - ``scan_en``, ``scan_disp_off``, ``scan_in``, ``scan_in_disp``
     - ``clk``
     - 0.000
     - 0.300
     - input delay
   * - ``scan_out``, ``scan_out_disp``
     - ``clk``
     - 0.000
     - 0.300
     - output delay
   * - ``cfg_req``, ``cfg_we``, ``cfg_addr``, ``cfg_wdata``, ``scan_in_cfg``
     - ``cfg_clk``
     - 0.000
     - 6.000
     - input delay
   * - ``cfg_ack``, ``cfg_rdata``, ``scan_out_cfg``
     - ``cfg_clk``
     - 0.000
     - 6.000
     - output delay

``rst_n`` and ``cfg_rst_n`` carry no budget. Their wires to the first
synchronizer stage are bounded to 0.924 ns and have no hold check. The
crossings between ``clk`` and ``cfg_clk`` are bounded in the same way,
because the register port synchronizes its request and acknowledge.

The tile's budgets split the chip's between the levels, as the floorplan
document derives them.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - tile ports (ns, clock ``clk``)
     - input min
     - input max
     - output min
     - output max
   * - ``cand_valid``, ``cand_data``
     - 0.000
     - 0.460
     - 
     - 
   * - ``cand_strobe``
     - 0.000
     - 0.660
     - 
     - 
   * - ``edge_in_*``, ``edge_kill_in``, ``par_*``, ``ctl_*``, ``rst``,
       ``scan_en``, ``scan_disp_off``, ``scan_in*``
     - 0.010
     - 0.500
     - 
     - 
   * - ``edge_out_*``, ``edge_kill_out``, ``list_*``, ``scan_out*``
     - 
     - 
     - -0.040
     - 0.600


Supplies, power and IR drop
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 18 52 15 15

   * - supply
     - feeds
     - bumps
     - may be off
   * - ``VDD``
     - every cell outside the displaced regions
     - 16
     - no
   * - ``VDD_DISP``
     - the eight displaced regions (``u_disp`` in every tile)
     - 8
     - yes
   * - ``VSS``
     - every cell
     - 16
     - no

The bumps lie on a 50 um pitch in 8 columns by 5 rows, centred on the die
(x = 28.3 to 378.3 um, y = 25.4 to 225.4 um), so every tile lies under a
block of four sites. In each block the site nearest the displaced region
takes ``VDD_DISP``, the one diagonal from it ``VDD`` and the two beside it
``VSS``. The row over the spine takes ``VDD``. The top's floorplan writes the
sites and their 16 um pads into ``build/muon_sorter/pdn/NET.vsrc`` and the
feed points into ``signoff/muon_sorter.bumps.toml``: 111 on ``VDD``, 30 on
``VDD_DISP`` and 126 on ``VSS``, each on an M9 strap of the bump's own net
under its pad, at the pad centre and 5 um either side of it.

Power is sign-off's figure at TT on the final netlist with extracted
parasitics, over the bench's workload run from its first to its last crossing
(931.854 to 2962.806 ns, a crossing every second cycle), in mW:

.. list-table::
   :header-rows: 1

   * - level
     - total
     - clock network
     - registers
     - combinational
     - leakage
   * - tile, one copy
     - 13.639
     - 3.812
     - 6.649
     - 3.179
     - 0.033
   * - top without its tiles
     - 27.779
     - 7.006
     - 8.154
     - 12.620
     - 0.076
   * - chip (eight tiles and the top)
     - 136.893
     - 37.498
     - 61.346
     - 38.049
     - 0.344

The chip's total is the top's sign-off figure, which counts every tile at
the 13.639 mW of the tile's own run, and its groups are the sums of eight
tiles and the top. The clock network, register and combinational groups add
up to the total and include the leakage, which the last column gives apart.
The chip's total is 3.5% below release 2.0's 141.80 mW on the same window.

The limit is 3% static drop on each rail at 1.25 times the workload's power.
The drops of the two levels add and scale with the current, so we share the
limit at the workload's own power: 0.4% to the tile and 2.0% to the top, 2.4%
in all, which is 3.0% at 1.25 times. The shares assume an ideal supply at
every bump, so the package and the board must hold their own drop outside
them. Both levels are read at the power above.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - level
     - share
     - measured
   * - tile, each rail
     - 0.4%
     - ``VDD`` 0.147%, ``VDD_DISP`` 0.150%, ``VSS`` 0.177% (tile sign-off)
   * - top, ``VDD`` and ``VSS``
     - 2.0%
     - ``VDD`` 1.741%, ``VSS`` 1.384% (top sign-off)
   * - top, ``VDD_DISP``
     - 2.0%
     - 2.954% as the command charges it (see below)

The sign-off command's top-level check charges each tile's whole power to
every supply net of the tile, so ``VDD_DISP`` is charged far more than the
regions draw. That figure stands as a fault of the command, and
``scripts/ir_scaled.py`` gives the project's own at the region's share of a
tile's power.

Spare cells
-----------

Both levels carry spare cells, so that a later functional change can be made
in metal alone. They sit in clusters on a regular grid over the rows, so that
every logic cell lies within the distance that the specification gives from a
cluster of its own domain. Every cluster of one type holds the same mix,
which ``flow/BLOCK/spares.tsv`` lists. The cluster's letter gives its type.

.. list-table::
   :header-rows: 1

   * - type
     - level
     - place
     - supply and clock
   * - ``a``
     - tile and top
     - the tile's always-on rows, and a grid over the top's spine and channels
     - ``VDD``, ``clk``
   * - ``r``
     - tile
     - displaced region
     - ``VDD_DISP``, the region's gated clock
   * - ``c``
     - top
     - beside the ``cfg_clk`` logic
     - ``VDD``, ``cfg_clk``
   * - ``l``
     - top
     - beside each tile's list input registers
     - ``VDD``, ``clk``
   * - ``b``
     - top
     - candidate bands
     - ``VDD``, no flops
   * - ``k``
     - top
     - register block
     - ``VDD``, no flops
   * - ``s``
     - top
     - repair buffers along the spine
     - ``VDD``, no flops

A spare is named ``spare_<cluster>_<kind><n>``, and a region spare
``u_disp/spare_<cluster>_<kind><n>``, so that the UPF's ``u_disp`` domain
holds it. Its inputs are tied to its cluster's tie cells (nets
``spare_<cluster>_lo`` and ``_hi``) and its outputs are open. The flops of a
cluster sit behind the cluster's own spare clock gate, whose enable is on
``_lo`` and whose test enable is ``scan_en``, and are stitched into a scan
chain of their domain. The map in each level's hand-off folder lists them.
The tile's map is in the tile's coordinates, and in the chip each tile's
spares are named ``u_tileN/`` and placed as that tile is, the south row
mirrored about the x axis.

A metal-only change keeps the base layers: the cells and every layer up to
and including M1. It may alter V1 and the layers above it, up to M6 in the
tile and M7 in the top. M8 and M9 carry only the supplies and stay as they
are. V1 is not a base layer because a spare's output has no via until a
change takes it into use. To use a spare, the change cuts its inputs off the
tie net on M2 and routes them and its output to the logic. To use a spare
flop it also moves its cluster gate's enable from ``_lo`` to ``_hi`` or to a
functional enable. The flop stays on its chain.

The change's sign-off configuration then holds the layout to its start with
a ``[frozen]`` table such as the one below, with the used spares excepted by
name. ``logic`` cannot be kept, since the function changes, and equivalence
is proved against the changed RTL instead. No such change has been made on
release 2.1, so this table has not been run.

.. code-block:: toml

   [frozen]
   start = "build/muon_sorter/final/muon_sorter.def"
   keep = ["base_layers", "placement", "pins", "pin_order", "outline"]
   layers = ["M1"]
   except = ["spare_k000_nand20", "spare_s003_buf0"]
   reason = "spares taken into use by the change, rewired on V1 and above"

Not checked or not met
----------------------

The design is not signed off. In release 2.1's closing run on 564c30f the
tile's sign-off (tile-29) passes (SIGNOFF PASS, 27 checks passed and 7 not
applicable to the tile). The top's (top-65) ends SIGNOFF OPEN, with 28 checks
passed, 5 not applicable and its ``ir`` check open on the one row in
``signoff/pending``: the sign-off command's ``VDD_DISP`` drop at the top
(2.954%), which charges each tile's whole power to the net. The static IR drop
document gives the project's figure in its place.

These views and properties are handed over without a check of their own:

* The sign-off command does not judge the UPF, the supply of each cell, or
  the behaviour with a domain off. The clamp structure check, the four-state
  run of the final netlists with the region's outputs unknown and the clamps
  set, and the scan shift with ``scan_disp_off`` at 1 stand for them. No
  simulation takes the UPF itself.
* The UPF names no level shifters, since both supplies run at the same
  voltage, and no isolation cells from the kit. The clamps are ordinary AND
  gates in the RTL, placed in the always-on domain. There is no power switch
  on the chip and no retention, so the region's state is lost with its rail
  and the release resets it.
* The four-state runs force the outputs of the region's cells unknown while
  the rail is off. One keeps the clamps set throughout, and the other powers
  the region up at the first write of 0 to DISP_OFF, with every region
  register still unknown, and releases it under traffic. Neither models an
  unpowered cell's electrical behaviour, such as the loading of its inputs,
  or a rail that goes off again after the first power-up.
* ``make checks.views`` holds each level's LEF and Liberty views to its
  final netlist and DEF: outline, signal pins and directions, supply pins,
  an arc on every pin that the design reads, and clock-to-output ordered
  SS, TT, FF at every output. It does not compare the views' delays with
  the layout. The top's views are used by nothing else in the project, and
  the top's LEF keeps every shape.
* The tile's Liberty views are used by the top's flow. The project's flat
  timing check times both levels without them.
* Sign-off reads ``constraints/`` and its own extraction, not the hand-off
  SDC files, SPEF or netlists with supply pins. The SDC files were read back
  once, on an earlier build, as above.
