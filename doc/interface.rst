Muon sorter interface
=====================

The chip takes candidates from the link receivers on its north and south
edges and sends the two lists to the serializers from the ends of the spine.
Everything on those paths is on ``clk``. The register port has its own clock,
``cfg_clk``, and is the only way to change the windows, the weights, the
sector masks (new in 1.2) and the power control. This document gives what is
seen at the ports of both levels and at the registers, and the outcome
wherever two requests can meet on one register or resource. The rules
behind it (formats, pipeline, strobe rule, parameter rule, power control and
resets) are in the specification, and the budgets are in the floorplan
document and the integration notes.

Edges are ``clk`` edges unless they are named as ``cfg_clk`` edges. Edge 0 of
a crossing is the edge that samples its accepted ``rx_strobe``, and W is the
edge at which the core serves a register access. F is the first edge at which
the core domain is out of reset, as the specification counts it from the rise
of ``rst_n``.

Chip ports
----------

Reset values are given for outputs. The core reset (``rst_n``) sets the
``clk`` outputs, and the register port reset (``cfg_rst_n``) sets the
``cfg_clk`` outputs. Die edges are those of the floorplan document.

.. list-table::
   :header-rows: 1
   :widths: 16 7 5 9 14 37 12

   * - port
     - width
     - dir
     - clock
     - die edge
     - meaning
     - reset value
   * - ``clk``
     - 1
     - in
     - 
     - north, centre
     - core clock, 0.924 ns in function, 10 ns in shift
     - 
   * - ``rst_n``
     - 1
     - in
     - asynchronous
     - west, spine band
     - core reset, active low
     - 
   * - ``cfg_clk``
     - 1
     - in
     - 
     - west, spine band
     - register port clock, 20 ns in function, 10 ns in shift
     - 
   * - ``cfg_rst_n``
     - 1
     - in
     - asynchronous
     - west, spine band
     - register port reset, active low
     - 
   * - ``rx_strobe``
     - 1
     - in
     - ``clk``
     - south, centre
     - marks the cycle that carries a crossing
     - 
   * - ``rx_valid``
     - 72
     - in
     - ``clk``
     - north for tiles 0 to 3, south for tiles 4 to 7
     - bit 9k+c is the valid bit of candidate c of tile k, cleared for a
       masked sector (new in 1.2)
     - 
   * - ``rx_data``
     - 5184
     - in
     - ``clk``
     - as ``rx_valid``, each bit over its tile pin
     - candidate c of tile k at bits (9k+c)*72 +: 72
     - 
   * - ``tx_prompt_strobe``
     - 1
     - out
     - ``clk``
     - west, spine band
     - one-cycle pulse at edge 12 of each accepted crossing
     - 0
   * - ``tx_prompt_valid``
     - 8
     - out
     - ``clk``
     - west, spine band
     - bit r is 1 when position r holds an entry
     - 0
   * - ``tx_prompt_data``
     - 384
     - out
     - ``clk``
     - west, spine band
     - position r at bits 48r +: 48, 0 where ``tx_prompt_valid[r]`` is 0
     - 0
   * - ``tx_disp_strobe``
     - 1
     - out
     - ``clk``
     - east, spine band
     - one-cycle pulse at edge 13 of each accepted crossing
     - 0
   * - ``tx_disp_valid``
     - 8
     - out
     - ``clk``
     - east, spine band
     - as ``tx_prompt_valid``, for the displaced list
     - 0
   * - ``tx_disp_data``
     - 384
     - out
     - ``clk``
     - east, spine band
     - as ``tx_prompt_data``, for the displaced list
     - 0
   * - ``cfg_req``
     - 1
     - in
     - ``cfg_clk``
     - west, spine band
     - request, held until ``cfg_ack`` is high
     - 
   * - ``cfg_we``
     - 1
     - in
     - ``cfg_clk``
     - west, spine band
     - 1 for a write, 0 for a read
     - 
   * - ``cfg_addr``
     - 8
     - in
     - ``cfg_clk``
     - west, spine band
     - word address
     - 
   * - ``cfg_wdata``
     - 32
     - in
     - ``cfg_clk``
     - west, spine band
     - write data
     - 
   * - ``cfg_ack``
     - 1
     - out
     - ``cfg_clk``
     - west, spine band
     - acknowledge
     - 0
   * - ``cfg_rdata``
     - 32
     - out
     - ``cfg_clk``
     - west, spine band
     - read data, valid while ``cfg_ack`` is high
     - 0
   * - ``scan_en``
     - 1
     - in
     - ``clk`` in shift
     - west, spine band
     - shift enable, 0 in function
     - 
   * - ``scan_disp_off``
     - 1
     - in
     - static
     - west, spine band
     - 1 holds the clamps set and the region clock off for tests with
       ``VDD_DISP`` off
     - 
   * - ``scan_in``, ``scan_out``
     - 108
     - in, out
     - ``clk`` in shift
     - west for tiles 0, 1, 6, 7 and bits 96 to 107, east for tiles 2 to 5
     - bits 12k to 12k+11 are tile k's always-on chains, bits 96 to 107 the
       top's own ``clk`` chains
     - not defined
   * - ``scan_in_disp``, ``scan_out_disp``
     - 16
     - in, out
     - ``clk`` in shift
     - as the tile's always-on chains
     - bits 2k and 2k+1 are the chains of tile k's ``u_disp``
     - not defined
   * - ``scan_in_cfg``, ``scan_out_cfg``
     - 1
     - in, out
     - ``cfg_clk`` in shift
     - west, spine band
     - the chain of the ``cfg_clk`` flops
     - not defined

Between two strobes of the same list, ``tx_*_valid`` and ``tx_*_data`` hold the
last list. A scan output follows the last flop of its chain, so it has no
reset value and is left out of every check of known outputs. The chains invert
from flop to flop, because the kit's scan flop has only an inverted output.

Tile ports
----------

Every tile port except ``clk`` and the scan ports is registered at the pin
inside the tile. The tile's outputs come straight from registers. The edges
given are those at which the tile loads or launches a port for a crossing with
edge 0 at the tile's candidate input registers.

.. list-table::
   :header-rows: 1
   :widths: 20 6 5 9 13 35 12

   * - port
     - width
     - dir
     - clock
     - tile edge
     - meaning
     - reset value
   * - ``clk``
     - 1
     - in
     - 
     - south, centre
     - core clock
     - 
   * - ``rst``
     - 1
     - in
     - ``clk``
     - south, centre
     - core reset from the top's tree, active high
     - 
   * - ``cand_strobe``
     - 1
     - in
     - ``clk``
     - south, centre
     - ``rx_strobe``, sampled at edge 0
     - 
   * - ``cand_valid``
     - 9
     - in
     - ``clk``
     - north, S0 to S2 west to east
     - valid bit of candidate c = 3*sector + position
     - 
   * - ``cand_data``
     - 648
     - in
     - ``clk``
     - north, each word under its ``rx_data`` pins
     - candidate c at bits 72c +: 72
     - 
   * - ``edge_out_valid``
     - 3
     - out
     - ``clk``
     - south, centre
     - S0 valid bits, launched at edge 0 to tile k-1
     - 0
   * - ``edge_out_data``
     - 216
     - out
     - ``clk``
     - south, centre
     - S0 words, launched at edge 0, don't-care where the valid bit is 0
     - 0
   * - ``edge_in_valid``
     - 3
     - in
     - ``clk``
     - south, centre
     - valid bits of E from tile k+1, loaded at edge 1
     - 
   * - ``edge_in_data``
     - 216
     - in
     - ``clk``
     - south, centre
     - E words from tile k+1, loaded at edge 1
     - 
   * - ``edge_kill_out``
     - 3
     - out
     - ``clk``
     - south, centre
     - bit p kills E position p, launched at edge 3 to tile k+1
     - 0
   * - ``edge_kill_in``
     - 3
     - in
     - ``clk``
     - south, centre
     - bit p kills S0 position p, loaded at edge 4 from tile k-1
     - 
   * - ``list_strobe``
     - 1
     - out
     - ``clk``
     - south, west part
     - 1 in the prompt cycle
     - 0
   * - ``list_disp``
     - 1
     - out
     - ``clk``
     - south, west part
     - 1 in the displaced cycle
     - 0
   * - ``list_valid``
     - 2
     - out
     - ``clk``
     - south, west part
     - bit t is 1 when entry t holds a candidate
     - 0
   * - ``list_data``
     - 96
     - out
     - ``clk``
     - south, west part
     - entry t's object at bits 48t +: 48
     - 0
   * - ``list_key``
     - 30
     - out
     - ``clk``
     - south, west part
     - entry t's rank key at bits 15t +: 15
     - 0
   * - ``par_eta_window``
     - 9
     - in
     - ``clk``
     - south, east part
     - active ETA_WINDOW, loaded at edge 1
     - 
   * - ``par_phi_window``
     - 10
     - in
     - ``clk``
     - south, east part
     - active PHI_WINDOW, loaded at edge 1
     - 
   * - ``par_prompt_weights``
     - 8
     - in
     - ``clk``
     - south, east part
     - active PROMPT_WEIGHTS, loaded at edge 1
     - 
   * - ``par_disp_weights``
     - 12
     - in
     - ``clk``
     - south, east part
     - active DISP_WEIGHTS, loaded at edge 1
     - 
   * - ``ctl_disp_off``
     - 1
     - in
     - ``clk``
     - south, east part
     - DISP_OFF from the spine register
     - 
   * - ``ctl_disp_rst``
     - 1
     - in
     - ``clk``
     - south, east part
     - the region's synchronous reset
     - 
   * - ``scan_en``
     - 1
     - in
     - ``clk`` in shift
     - south, east part
     - shift enable
     - 
   * - ``scan_disp_off``
     - 1
     - in
     - static
     - south, east part
     - test input holding the clamps set
     - 
   * - ``scan_in``, ``scan_out``
     - 12
     - in, out
     - ``clk`` in shift
     - south, east part
     - always-on chains
     - not defined
   * - ``scan_in_disp``, ``scan_out_disp``
     - 2
     - in, out
     - ``clk`` in shift
     - south, east part
     - chains of ``u_disp``, output through the clamps
     - not defined

The list port carries 0 on every bit outside its two cycles. ``edge_out_*``
and ``edge_kill_out`` matter only in the cycle after the launching edge of an
accepted crossing, since the neighbour samples them at its next edge. They
keep their value between loads while ``scan_en`` is 0, so the wires to the
neighbour switch only for crossings. While ``scan_en`` is 1 the clock gates
are open (new in 2.0), and ``edge_kill_out`` is loaded in every cycle; only
the neighbouring tile reads it, and no chip output or register read depends
on it then. ``edge_out_*`` are loaded at every strobe sampled out of reset,
dropped strobes included, and ``edge_kill_out`` at edge 3 of each accepted
crossing. Because ``rst`` is registered at the pin like the other inputs, the
outputs take their reset values at the second edge with ``rst`` high. The
``par_*`` ports hold the active set between accepted strobes, and the
``ctl_*`` ports change only at the edges that the power control gives.

Register port
-------------

The master works on ``cfg_clk`` edges. It drives ``cfg_addr``, ``cfg_we`` and
``cfg_wdata`` and raises ``cfg_req`` on the same edge (C0), holds them until it
sees ``cfg_ack`` high, then lowers ``cfg_req`` and waits for ``cfg_ack`` to
fall before the next request. The chip registers the request and the bus on
``cfg_clk`` and passes the request to ``clk`` one ``cfg_clk`` cycle later, so
the bus has been stable for a whole ``cfg_clk`` period when the core reads it.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - ``cfg_clk`` edge
     - event
   * - C0
     - master drives the bus and raises ``cfg_req``
   * - C1
     - request and bus registered in the chip
   * - C2
     - request passed to the ``clk`` synchronizer
   * - before C3
     - the core serves the access at edge W, at most four ``clk`` edges after
       C2, and holds its acknowledge and read data
   * - C3 onwards
     - the acknowledge is synchronized into ``cfg_clk``
   * - C5 at the latest
     - ``cfg_ack`` rises and ``cfg_rdata`` is loaded on the same edge

With the core out of reset, ``cfg_ack`` rises no later than the fifth
``cfg_clk`` edge after C0, whatever the phase between the clocks. The return to
zero takes the same path, so ``cfg_ack`` falls no later than the fifth
``cfg_clk`` edge after the edge on which the master lowers ``cfg_req``.
``cfg_rdata`` is 0 for a write and for an unmapped address, and is stable while
``cfg_ack`` is high. A master that lowers ``cfg_req`` before ``cfg_ack`` rises,
or changes the bus while ``cfg_req`` is high, breaks the protocol and the
outcome is not defined.

Every access is served exactly once, except one that meets a register port
reset (below). Any access can be repeated without harm, except that a second
clear of STROBE_ERRORS also clears the strobes dropped in between.

Registers
---------

Addresses are word addresses on ``cfg_addr[7:0]``. Addresses 0x00 to 0x08 are
mapped, and every other address reads 0 and ignores writes. Release 1.1 left
0x07 and 0x08 unmapped as well (new in 1.2). Bits that are not listed read 0
and ignore writes. A read served at edge W returns each field as the edges
before W left it, so a change made at W itself is seen by the next read.

.. list-table::
   :header-rows: 1
   :widths: 8 16 16 7 12 8 33

   * - address
     - register
     - field
     - bits
     - access
     - reset
     - function
   * - 0x00
     - CONTROL
     - DISP_OFF
     - 0
     - read, write
     - 1
     - 1 sets the displaced clamps and stops the region clock, 0 starts the
       release sequence
   * - 0x01
     - STATUS
     - CLAMPED
     - 0
     - read
     - 1
     - the clamps are set in the tiles. ``scan_disp_off`` does not show in
       STATUS.
   * - 
     - 
     - RELEASING
     - 1
     - read
     - 0
     - a release sequence is in progress
   * - 
     - 
     - STROBE_ERROR
     - 2
     - read
     - 0
     - copy of STROBE_ERRORS.STICKY
   * - 0x02
     - ETA_WINDOW
     - ETA_WINDOW
     - 8:0
     - read, write
     - 0
     - largest \|d_eta\| that matches
   * - 0x03
     - PHI_WINDOW
     - PHI_WINDOW
     - 9:0
     - read, write
     - 0
     - largest \|d_phi\| that matches
   * - 0x04
     - PROMPT_WEIGHTS
     - WQ
     - 3:0
     - read, write
     - 0xF
     - prompt key weight of quality
   * - 
     - 
     - WPT
     - 7:4
     - read, write
     - 0x1
     - prompt key weight of pt
   * - 0x05
     - DISP_WEIGHTS
     - WQ
     - 3:0
     - read, write
     - 0xF
     - displaced key weight of quality
   * - 
     - 
     - WUPT
     - 7:4
     - read, write
     - 0x1
     - displaced key weight of upt
   * - 
     - 
     - WIP
     - 11:8
     - read, write
     - 0x1
     - displaced key weight of ip
   * - 0x06
     - STROBE_ERRORS
     - COUNT
     - 15:0
     - read, write clears
     - 0
     - dropped strobes, saturating at 0xFFFF
   * - 
     - 
     - STICKY
     - 31
     - read, write clears
     - 0
     - set by the first dropped strobe
   * - 0x07
     - SECTOR_MASK_NORTH
     - SECTOR_MASK_NORTH
     - 11:0
     - read, write
     - 0
     - new in 1.2: 1 masks a sector of tiles 0 to 3 (below)
   * - 0x08
     - SECTOR_MASK_SOUTH
     - SECTOR_MASK_SOUTH
     - 11:0
     - read, write
     - 0
     - new in 1.2: 1 masks a sector of tiles 4 to 7 (below)

A write of any value to STROBE_ERRORS clears both fields. The window and
weight registers hold the programmed values. The tiles use the active set,
which the parameter rule of the specification loads from them, so a read of
these registers returns the last write even before any crossing uses it.

The STATUS bits change at the same edges as the tiles' clamps. A read that
follows the acknowledge of a DISP_OFF write therefore always sees that write's
effect: CLAMPED = 1 after a write of 1, and CLAMPED = 1 with RELEASING = 1 after
a write of 0 that starts a release, until the release completes and both read
0.

Sector masks (new in 1.2)
^^^^^^^^^^^^^^^^^^^^^^^^^

Bit 3j+s masks sector s (S0, S1, S2 for s = 0, 1, 2) of tile k, where k = j
in SECTOR_MASK_NORTH and k = 4+j in SECTOR_MASK_SOUTH. It clears
``rx_valid`` bits 9k+3s to 9k+3s+2 on their way to the tile. The table gives
the sectors S0, S1 and S2 of each group of bits in that order.

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - bits
     - SECTOR_MASK_NORTH (0x07), ``rx_valid`` bits
     - SECTOR_MASK_SOUTH (0x08), ``rx_valid`` bits
   * - 2:0
     - tile 0: 0 to 2, 3 to 5, 6 to 8
     - tile 4: 36 to 38, 39 to 41, 42 to 44
   * - 5:3
     - tile 1: 9 to 11, 12 to 14, 15 to 17
     - tile 5: 45 to 47, 48 to 50, 51 to 53
   * - 8:6
     - tile 2: 18 to 20, 21 to 23, 24 to 26
     - tile 6: 54 to 56, 57 to 59, 60 to 62
   * - 11:9
     - tile 3: 27 to 29, 30 to 32, 33 to 35
     - tile 7: 63 to 65, 66 to 68, 69 to 71

A masked sector's candidates are not ranked and kill no other candidate. A
masked S0 is also missing from the edge candidates of tile k-1 (tile 7 for
tile 0). ``rx_data`` is not masked. The masks change neither the acceptance
of a strobe nor STROBE_ERRORS nor the list timing, so a crossing with every
sector masked still gives both list strobes, with every valid bit 0.

Where requests meet
-------------------

The register port accepts one access at a time, so two accesses never meet
inside the chip. The merge unit is shared by both lists of a crossing, and the
strobe rule keeps two crossings from meeting in it. The remaining meetings are
between accesses, crossings and resets, and each has the outcome given here.
Where the order is free, the text says so.

Parameter writes and crossings in flight
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* A crossing uses the values of every write served at an edge before its edge
  0. A write served at edge 0 of a crossing applies first to the next
  crossing. Every stage of every tile uses the same set for one crossing.
* Seen from the ports, a crossing strobed before ``cfg_req`` rises uses the old
  value and one strobed after ``cfg_ack`` rises uses the new value. For a
  crossing strobed in between, the order is free, because it depends on the
  phase between the clocks. Once one crossing uses the new value, every later
  crossing does.
* Crossings already past edge 0 when the write is served finish with the set
  they took, so no crossing in flight changes its windows or weights.
* Each register switches on its own serve edge. Two writes (both weight
  registers, say) can therefore fall on either side of one crossing, which then
  uses one new and one old value. A set that must switch at one crossing needs
  a pause of the strobes between the first ``cfg_req`` and the last
  ``cfg_ack``.
* A dropped strobe loads no active set.

Sector mask writes and crossings (new in 1.2)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The masks act on ``rx_valid`` ahead of the tiles' candidate input registers,
which sample it at edge 0, so each crossing takes one value of each register
for all eight tiles and both lists. With W the serve edge of a mask write,
the first crossing that uses the new value is the first whose edge 0 is W+1
or later. Every crossing whose edge 0 is W or earlier uses the old value. For
a crossing C with edge 0 at E:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - serve edge W
     - C uses
     - first crossing with the new value
   * - E-1
     - new value
     - C
   * - E
     - old value
     - the next accepted crossing after C
   * - E+1
     - old value
     - the next accepted crossing after C, whose edge 0 is E+2 or later

* Seen from the ports the outcome is that of the parameter writes above. A
  crossing strobed before ``cfg_req`` rises uses the old value, and one
  strobed after ``cfg_ack`` rises uses the new value. For a crossing strobed in
  between, the order is free.
* A crossing already past edge 0 keeps the masking it took there, so no write
  splits a crossing.
* The two registers switch on their own serve edges. When the register
  written first is served at W1 and the other at a later W2, every crossing
  whose edge 0 lies from W1+1 to W2 uses the new value of the first and the
  old value of the second. To change both rows at one crossing, the strobes
  must pause from the first ``cfg_req`` to the second ``cfg_ack``.
* A core reset clears both registers, and a mask write served before it is
  undone by it, as for every other register (table below). From the strobe
  at F on, every sector passes until the masks are written again.
* A register port reset alone leaves both registers and the traffic as they
  are. A mask write in flight during it follows the table below.

DISP_OFF and the release sequence
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The sequences and their edges are those of the specification (Power control).
The outcomes at the ports:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - access at W
     - outcome
   * - write 1, clamps released
     - Every crossing whose displaced list register loads after the clamps
       are set gives an empty displaced list. ``tx_disp_strobe`` still comes at
       edge 13, with every ``tx_disp_valid`` bit 0. Crossings loaded before that
       edge pass normally. CLAMPED reads 1.
   * - write 1 during a pending release
     - The release is cancelled and the clamps stay set without a break. Every
       later displaced list is empty until a new release, CLAMPED reads 1 and
       RELEASING 0. This holds with or without crossings arriving. A cancelled
       release leaves nothing pending, so a later write of 0 starts a whole new
       sequence from its own serve edge.
   * - write 1, clamps set and no release
     - No effect.
   * - write 0, clamps set and no release
     - Starts the release. The board must have restored ``VDD_DISP`` before the
       access, otherwise the outcome is not defined. The first crossing
       strobed after the region reset ends gives the first displaced list that
       passes, and every crossing before it gives an empty one. With no
       crossing arriving, the release stays pending and RELEASING stays 1.
   * - write 0 during a release
     - No effect. The sequence goes on unchanged and completes at the same
       crossing as it would without the write.
   * - write 0, clamps released
     - No effect.

A write of 1 may meet a release that completes in the two edges before the
clamps are set again. The outcome is the same in every case. A displaced list
register loaded after the clamps are set gives an empty list, and one loaded
earlier follows the state of the release. A dropped strobe is not a crossing,
so it never completes a release. A core reset during a release cancels it,
since DISP_OFF returns to 1.

Register accesses and resets
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - core reset before the serve
     - No access is served while the core domain is in reset. A request still
       held when the reset ends is served after it, on the reset values, so a
       read returns them (CONTROL reads 1) and a write replaces one.
       ``cfg_ack`` rises no later than the fifth ``cfg_clk`` edge after F.
   * - core reset during the serve (between W and the rise of ``cfg_ack``)
     - The access completes with the data it was served with. ``cfg_ack`` rises
       at its normal time and a read returns the value from before the reset.
       A write so served is undone by the reset.
   * - core reset after the serve
     - The handshake is untouched, including its return to zero, which goes
       on during the reset. A write served before the reset is undone, so the
       master must write its registers again after every core reset.
   * - ``cfg_rst_n`` alone
     - The handshake is cleared on both sides, and ``cfg_ack`` is 0 from the
       edge that the specification gives until a new request is acknowledged.
       The registers and the traffic are untouched. A request in flight may or
       may not have been served (the order is free). If it was served,
       ``cfg_ack`` may still rise for it, with its read data, at the edge that
       first samples ``cfg_rst_n`` low or at the next. Otherwise it is never
       acknowledged, and the master repeats it after the reset. A write served
       in this way stays in its register.
   * - request held through the end of ``cfg_rst_n``
     - The request is registered when the ``cfg_clk`` side leaves reset and is
       then handled as a new request.

Strobes and resets
^^^^^^^^^^^^^^^^^^

* A strobe sampled while the core domain is in reset is not accepted and is not
  counted as dropped. No list is ever sent for it.
* A crossing accepted before a core reset loses every list whose launch edge
  (12 or 13) comes at or after the first edge in reset. A crossing can thus
  lose its displaced list alone. No part of it appears after the reset.
* The region reset of a release only empties displaced lists, as the table
  above gives. A register port reset has no effect on strobes or lists.
* If ``rx_strobe`` stays high, strobes are accepted on alternate cycles and
  every other one is dropped and counted.

Dropped strobes and STROBE_ERRORS
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* A strobe dropped at an edge before the serve edge W of a write to
  STROBE_ERRORS is cleared by the write.
* A strobe dropped at W itself is counted after the clear, so the register then
  reads COUNT = 1 and STICKY = 1.
* A read served at the edge of a drop returns the value from before that drop.
* The register block applies the strobe rule to the same strobes as the tiles
  and leaves reset in the same cycle, so COUNT is exactly the number of strobes
  that the tiles dropped since the last clear or reset.

First cycle after each reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* Core reset. A strobe sampled at F is accepted in every tile and in the
  register block, and its crossing uses the reset values of the windows and
  weights and, new in 1.2, of the sector masks, so no sector is masked. Its
  displaced list is empty, because DISP_OFF resets to 1. A request whose
  synchronized copy is high at F is served at F or at the next edge.
* Region reset. The first crossing whose edge 0 comes after the last edge of
  the region reset is the one that releases the clamps. A strobe at that last
  edge belongs to the crossings before it.
* Register port reset. A request raised on the first ``cfg_clk`` edge after the
  ``cfg_clk`` side leaves reset is served as any other. The core side of the
  handshake leaves its own reset a few ``clk`` cycles after ``cfg_rst_n``
  rises, well before that request reaches it.

Lag of cfg_ack behind each reset
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - reset
     - ``cfg_ack``
   * - core reset
     - Never raised or lowered by the reset itself. A request that waits for
       the reset to end is acknowledged no later than the fifth ``cfg_clk``
       edge after F.
   * - register port reset
     - 0 from the edge that the specification gives, until a new request is
       acknowledged. That comes no later than the fifth ``cfg_clk`` edge after
       the later of its C0 and the first ``cfg_clk`` edge at which the
       ``cfg_clk`` side is out of reset.
   * - region reset
     - No effect.
