Clock gate trial (gate-1, gate-2)
=================================

The trial decided how release 2.0's gates are made: instanced through the ``clock_gate`` wrapper in the RTL,
or inserted by synthesis from the RTL's enables. Both were carried through synthesis, scan insertion,
placement and sign-off's ``rtl`` and ``equiv`` checks, with ``files.def`` pointed at the placed DEF in a
scratch configuration.

Synthesis's gates (gate-1)
--------------------------

Release 1.2's tile RTL, with the synthesis script changed in a scratch checkout of ``v1.2``: ``ICG*`` taken
off the barred cells and ``set_clock_gating -cells ICGx1_ASAP7_75t_R u_prompt_sorter*`` added, with the
register policy still ``keep``. The prompt sorter's enables were turned into gates:

::

    Note: [SEQ-011] module sorter_tile: 132 clock gates for 783 bits, of which 0 keep a multiplexer

* 132 gates for 783 bits, five or six flops a gate, each gate's test enable tied to a TIELO cell.
* ``equiv`` passed (5 of 5) and ``rtl`` passed (6 of 6, 198 of 17,188 compare points on 20,000 random cycles).
* Scan swapped all 5,612 flops, and the chains stitched as before (391 and 392 flops).
* Placed, with ideal clocks: setup WNS -88.7 ps, TNS -49.9 ns, against -66.2 ps for release 1.2's tile at the
  same stage. Cell area with scan flops 3,952.8 um2 (release 1.2: 4,024.1).

The wrapper's gates (gate-2)
----------------------------

Every tile unit gated through ``clock_gate`` (148 gates, test enable ``scan_en``), the candidate input
registers included.

* ``equiv`` passed (5 of 5) and ``rtl`` passed (6 of 6, 117 of 17,188 compare points on random cycles).
* Placed, with ideal clocks: setup WNS -8.4 ps, TNS -30.4 ps. Cell area with scan flops 3,413.7 um2 (-15.2%).
* After the tree and routing, the only misses were the candidate input registers' gating checks and paths
  behind them, at SS::

      Startpoint: cand_strobe (input port clocked by clk)
      Endpoint: g_input[8].u_clock_gate/u_cell (rising clock gating-check end-point clocked by clk)
        660.00  864.58 ^ input external delay
          3.29  942.32 ^ g_input[8].u_clock_gate/u_cell/ENA (ICGx1_ASAP7_75t_R)
          1.39 1005.96 ^ g_input[8].u_clock_gate/u_cell/CLK (ICGx1_ASAP7_75t_R)
        -63.14  914.82   library setup time
      5_eco: setup WNS -27.5 ps, TNS -227.6 ps, hold WNS 8.7 ps

  The input delay counts from the registers' mean clock arrival (204.6 ps), while the gate's clock pin sees
  the edge at 82 ps, and the gate's setup is 63 ps. The candidate input registers (657 flops) therefore keep
  their multiplexers.

Choice
------

The gates are instanced through the wrapper. Synthesis ties every gate that it inserts to a constant test
enable, so a scan shift would not clock the flops behind it unless the flow rewired each gate's ``SE`` pin
after synthesis. It also gives five or six flops a gate, four times the gates of the wrapper's groups, and
it made the placed slack worse where the wrapper made it better (-88.7 ps against -66.2 ps and -8.4 ps). The
wrapper keeps each gate's name and module, so the flow finds the region's gates in ``u_disp`` and places
them on ``VDD_DISP``.

The least group behind a gate is 12 flops (the matrix's kill registers), and the groups aim at 16 to 150
flops, split by candidate, pair unit or slot where a stage is wide. An ICGx1 takes 0.262 um2 against 0.117
um2 for each AO32x1 multiplexer that it replaces, so a gate pays for itself in area from three flops. Groups
of at least 16 keep the gates few enough (148 a tile) that each sits beside its flops and drives them
directly or through one buffer, as the tree of gate-3 shows (skew 17.7 ps at SS).

With the candidate input registers on their multiplexers (gate-3, the working tree after 4979d6d), the tile
routed with setup +14.2 ps and hold +8.0 ps after the ECO stage, insertion 178.3 to 196.0 ps and skew 17.7
ps at SS, core 89.586 x 74.520 um against release 1.2's 96.174 x 80.460 um.
