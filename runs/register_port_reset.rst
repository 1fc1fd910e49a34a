Register port reset mend (top-61 to top-64)
===========================================

The fault
---------

A read of PROMPT_WEIGHTS (0xA5) was served, and ``cfg_rst_n`` fell so that the edge that first sampled it low
came four or five ``cfg_clk`` edges after the request's first edge C0. ``cfg_ack`` rose at C0+5 with
``cfg_rdata`` 0x00000000, and a read after the reset returned 0xA5. ``register_block`` cleared ``core_ack`` and
``core_rdata`` on ``u_port_rst_sync``, the ``clk`` copy of ``cfg_rst_n``, about two ``clk`` cycles after the pin
fell, while ``register_port`` went on loading ``cfg_ack`` and, on its rise, ``cfg_rdata`` until its own
``cfg_clk`` copy acted two ``cfg_clk`` edges after the pin was first sampled. In that gap the ``cfg_clk`` side
loaded an acknowledge from before the clear with read data from after it.

The mend (52835a9): the ``clk`` copy only blocks the serve and clears ``request_armed_q``. ``core_ack`` and
``core_rdata`` clear together when the synchronized request falls, which the ``cfg_clk`` side causes after its
load, or at the edge at which its own copy of the reset clears ``cfg_ack`` and stops loads. The arming of the
serve is as before. The tile is not changed.

The test
--------

``request_reset_tb`` (``make bench.request``) gained a sweep: 36 reads of PROMPT_WEIGHTS holding 0xA5, with
``cfg_rst_n`` first sampled two to seven edges after C0, at six phases of ``clk`` (shifts of a sixth of its
period), held low four ``cfg_clk`` periods. The master holds its request until it sees ``cfg_ack``. Every rise
of ``cfg_ack`` in the sweep must carry 0xA5, none may come two or more edges after the edge that first samples
``cfg_rst_n`` low, and every read the master takes must return 0xA5. Run on 52835a9::

    build/tb/request/rtl                     93 checks, 0 errors, 36 acknowledges in the port reset sweep
    build/tb/request/bad                     93 checks, 6 errors, 36 acknowledges in the port reset sweep
    build/tb/request/bad_port_reset          93 checks, 24 errors, 36 acknowledges in the port reset sweep
    PASS: the sources pass and both bad copies are caught
    7433.6 ns: cfg_ack rise 7 of the port reset sweep: cfg_rdata expected 000000a5, seen 00000000

``bad_port_reset`` is a copy with ``tests/cases/bad_port_reset_clear.patch``, the clearing before the mend; its
24 errors are the 12 reads with the reset first sampled at C0+3 and C0+4, each seen by the monitor and by the
master. ``make bench`` passed its 13 runs on the mended sources.

Layout of the mended top
------------------------

The top's layout was run four times in a scratch folder, the tile built from the same sources as tile-28
(its GDS is byte for byte tile-28's).

* top-61 stopped at the route stage's placed timing gate, -47.1 ps against -46 ps, on the scan outputs. The
  port budgets count from the register nearest the mean clock arrival, which the SDC picks when it is read,
  and ``open_stage`` read it before any wire had parasitics. The clock tree stage, which reads the SDC again
  on its estimate, had reported -40.5 ps.
* top-62: the route, ECO and finish stages read the functional constraints again once they have estimated or
  extracted parasitics (``read_functional_constraints``). The route stage passed (-12.1 ps after its repair
  on the global route), the layout routed with no violation, and the ECO stage's gate stopped on one
  endpoint: -2.2 ps at SS from tile 6's ``scan_out_disp[0]`` (665.8 ps of clock-to-output in the tile's
  view) through five repair buffers, 190 um west, to the port ``scan_out_disp[12]``. Setup repair found no
  move.
* top-63 kept the 425 scan output nets, buffers included, to M6 and M7 (``set_net_routing``): -10.1 ps on the
  same path, so it was dropped.
* top-64 is top-62 with the gate of 564c30f: setup misses of at most 20 ps whose endpoints are all output
  ports are listed in ``reports/5_eco_port_misses.rpt`` and left to sign-off's timing. It reached GDS, and
  sign-off's slack check on it (``signoff run --only slack``) passed 54 of 54 items with setup +37.9 ps and
  hold +9.7 ps; its worst setup path is the one the flow read at -2.2 ps.

Why the flow and sign-off differ on output ports
------------------------------------------------

Sign-off's path to ``scan_out_disp[12]`` on top-64 takes the capture clock to the reference pin
``u_list_input0.entry_data[26]`` late, 1.3740 ns, with no reconvergence credit, and reads +37.9 ps. laypnr, on
the same database, takes the reference pin's clock with the early derate, 1.3105 ns to
``u_list_input0.entry_data[92]``, and credits 21.7 ps of shared clock buffers: -2.2 ps. Two probes on top-62's
database, with SS alone:

* laypnr, the SDC read before the SPEF: reference ``u_merge_unit/rank_q[28]``, +1.76 ps; read again after it:
  -3.64 ps. The mean arrival of its 4,750 sinks was 418.8 ps.
* openroad, on a DEF written from that database and laypnr's SPEF: reference
  ``u_merge_unit/compare_data_q[297]``, +33.1 ps, capture clock at the reference pin late and no credit; mean
  of 4,650 sinks 410.3 ps. openroad's SPEF reader matched no instance name that holds an escaped bracket, so
  13,486 drivers had no parasitics in that session, and the figure shows the semantics, not a sign-off value.

So about 35 to 40 ps of the gap on output ports lies in how the two timers take a reference pin's clock.
In release 2.1's first closing run of record (top-59) the flow read +2.6 ps and sign-off +57.9 ps on the
same class of path. Input ports are the other way round: laypnr's early reference would be the more
optimistic reading there, and sign-off's slack check covers them.

Left open
---------

* The 20 ps that the ECO stage leaves to sign-off on output ports rests on the gaps measured on these two
  layouts, not on a proof that laypnr is never the more optimistic timer there.
* A port timing step in openroad after the final files was written and dropped: openroad does not read back
  the SPEF of its own extraction for instance names with escaped brackets either (13,486 drivers without
  parasitics), and sign-off's slack check reads the same paths.
