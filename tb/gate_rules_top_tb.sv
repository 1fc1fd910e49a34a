// Testbench that holds every clock gate of the muon sorter to the opening cycles of its group.
module gate_rules_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sorter_pkg::*;
  import gate_rules_pkg::AGES;

  localparam int TILE_GATES = 176;
  localparam int TOP_GATES = 56;
  localparam int NEVER = 32'h3fff_ffff;
  localparam int RESET_DEPTH = 5;                    // rst_n sampled at R, first reset edge R+5
  localparam int SERVE_MARGIN_PS = 20;
  localparam logic [7:0] ADDR_CONTROL = 8'h00;

  // CLOCKS
  // The rules of each edge are set just before it, from what the bench has driven and the edges before.
  real period_ns = 0.924;
  real cfg_period_ns = 20.0;
  real cfg_phase_ns = 3.1;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5 * 1ns);
      publish_rules();
      model_edge();
      gate_rules_pkg::edge_count++;
      gate_rules_pkg::rise_time = $realtime;
      gate_rules_pkg::clock = 1'b1;
      clk = 1'b1;
      #(period_ns * 0.5 * 1ns);
      gate_rules_pkg::fall_time = $realtime;
      gate_rules_pkg::clock = 1'b0;
      clk = 1'b0;
    end
  end

  initial begin
    #(cfg_phase_ns * 1ns);
    forever begin
      #(cfg_period_ns * 0.5 * 1ns) cfg_clk = 1'b1;
      #(cfg_period_ns * 0.5 * 1ns) cfg_clk = 1'b0;
    end
  end

  // DESIGN
  logic                            rst_n = 1'b0;
  logic                            cfg_rst_n = 1'b0;
  logic                            rx_strobe = 1'b0;
  logic [CHIP_CANDS-1:0]           rx_valid = '0;
  logic [CHIP_CANDS*CAND_BITS-1:0] rx_data = '0;
  logic                            tx_prompt_strobe;
  logic [OUT_LIST-1:0]             tx_prompt_valid;
  logic [OUT_LIST*OBJ_BITS-1:0]    tx_prompt_data;
  logic                            tx_disp_strobe;
  logic [OUT_LIST-1:0]             tx_disp_valid;
  logic [OUT_LIST*OBJ_BITS-1:0]    tx_disp_data;
  logic                            cfg_req = 1'b0;
  logic                            cfg_we = 1'b0;
  logic [7:0]                      cfg_addr = '0;
  logic [31:0]                     cfg_wdata = '0;
  logic                            cfg_ack;
  logic [31:0]                     cfg_rdata;
  logic                            scan_en = 1'b0;
  logic                            scan_disp_off = 1'b0;
  logic [CHIP_CHAINS-1:0]          scan_in = '0;
  logic [CHIP_CHAINS-1:0]          scan_out;
  logic [CHIP_CHAINS_DISP-1:0]     scan_in_disp = '0;
  logic [CHIP_CHAINS_DISP-1:0]     scan_out_disp;
  logic                            scan_in_cfg = 1'b0;
  logic                            scan_out_cfg;

  muon_sorter dut (.*);

  bind ICGx1_ASAP7_75t_R gate_rules_probe u_gate_rules_probe (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));

  // RUN CONTROL
  int seed = 1;
  int watchdog_cycles = 60000;

  task automatic finish_fail();
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #(watchdog_cycles * period_ns * 1ns);
    $display("watchdog: still running after %0d cycles", watchdog_cycles);
    finish_fail();
  end

  // EDGE MODEL
  // A strobe is accepted unless the edge is a reset edge or the edge before accepted one. The edges from
  // R+5 to H+4 are reset edges, and the tiles' registered rst is high in the cycle before each.
  logic [AGES-1:0] rstn_history = '0;      // bit n: rst_n as sampled n+1 edges before the coming one
  logic [AGES-1:0] crossing_age = '0;
  logic [AGES-1:0] crossing_kept = '0;
  logic            accepted_q = 1'b0;

  // Region timeline, in edges: the region clock may run from region_may_from to region_may_until and must
  // run from region_must_from to region_must_until. The region reset may be high from region_reset_lo to
  // region_reset_hi.
  int region_may_from = NEVER;
  int region_may_until = NEVER;
  int region_must_from = NEVER;
  int region_must_until = NEVER;
  int region_reset_lo = NEVER;
  int region_reset_hi = NEVER;

  // A shift may leave the top's enable flops at any value, so the rules of the top's gates hold again only
  // once the next core reset has reached those flops, from edge R+6.
  int top_free_until = -1;

  int accepted_count = 0;
  int dropped_count = 0;
  int reset_count = 0;
  int release_count = 0;
  int clamp_count = 0;
  int scan_cycles = 0;
  int railoff_cycles = 0;
  int region_off_cycles = 0;

  function automatic bit reset_edge(input int age);
    return !rstn_history[age + RESET_DEPTH - 1];
  endfunction

  // Rules of the coming edge E, from the edges before it.
  task automatic publish_rules();
    int coming;
    bit may_run;
    coming = gate_rules_pkg::edge_count + 1;
    may_run = coming >= region_may_from && coming <= region_may_until;
    gate_rules_pkg::crossing_age = crossing_age;
    gate_rules_pkg::crossing_kept = crossing_kept;
    gate_rules_pkg::strobe = rx_strobe;
    gate_rules_pkg::core_reset_may = reset_edge(0);
    gate_rules_pkg::region_reset_may = coming >= region_reset_lo && coming <= region_reset_hi;
    gate_rules_pkg::region_may_run = may_run && !scan_disp_off;
    gate_rules_pkg::region_must_run = coming >= region_must_from && coming <= region_must_until && !scan_disp_off;
    gate_rules_pkg::rail_off = scan_disp_off || (!scan_en && !may_run);
    if (scan_en)
      top_free_until = NEVER;
    gate_rules_pkg::top_enables_free = coming <= top_free_until;
    gate_rules_pkg::scan_en = scan_en;
    gate_rules_pkg::scan_disp_off = scan_disp_off;
    if (gate_rules_pkg::checking) begin
      if (scan_en)
        scan_cycles++;
      if (scan_disp_off)
        railoff_cycles++;
      if (!may_run)
        region_off_cycles++;
    end
  endtask

  // The coming edge samples the inputs as they are now.
  task automatic model_edge();
    int coming;
    logic accepted;
    coming = gate_rules_pkg::edge_count + 1;
    accepted = rx_strobe && !reset_edge(0) && !accepted_q;
    if (rx_strobe && !reset_edge(0)) begin
      if (accepted)
        accepted_count++;
      else
        dropped_count++;
    end
    if (rstn_history[0] && !rst_n) begin
      region_may_until = coming + 7 < region_may_until ? coming + 7 : region_may_until;
      region_must_until = coming + 4 < region_must_until ? coming + 4 : region_must_until;
      if (top_free_until == NEVER)
        top_free_until = coming + RESET_DEPTH;
      reset_count++;
    end
    crossing_age = {crossing_age[AGES-2:1], accepted, 1'b0};
    crossing_kept = reset_edge(0) ? '0 : {crossing_kept[AGES-2:1], accepted, 1'b0};
    accepted_q = accepted;
    rstn_history = {rstn_history[AGES-2:0], rst_n};
  endtask

  // STIMULUS
  typedef enum int {STROBES_IDLE, STROBES_ALTERNATE, STROBES_HELD, STROBES_RANDOM, STROBES_SPARSE} strobe_mode_t;
  strobe_mode_t strobe_mode = STROBES_IDLE;
  int strobe_percent = 50;
  int valid_percent = 60;
  int sparse_phase = 0;
  logic alternate_phase = 1'b0;

  always @(negedge clk) begin
    case (strobe_mode)
      STROBES_IDLE: rx_strobe = 1'b0;
      STROBES_ALTERNATE: begin
        alternate_phase = ~alternate_phase;
        rx_strobe = alternate_phase;
      end
      STROBES_HELD: rx_strobe = 1'b1;
      STROBES_SPARSE: begin
        sparse_phase = (sparse_phase + 1) % 27;
        rx_strobe = sparse_phase == 0;
      end
      default: rx_strobe = $urandom_range(99) < strobe_percent;
    endcase
    for (int c = 0; c < CHIP_CANDS; c++)
      rx_valid[c] = $urandom_range(99) < valid_percent;
    for (int w = 0; w < CHIP_CANDS * CAND_BITS / 32; w++)
      rx_data[32*w +: 32] = $urandom;
  end

  task automatic ticks(input int count);
    repeat (count) begin
      @(negedge clk);
      if (gate_rules_pkg::violation_count != 0)
        finish_fail();
    end
  endtask

  task automatic random_traffic();
    strobe_mode = strobe_mode_t'($urandom_range(4));
    strobe_percent = 20 + $urandom_range(70);
    valid_percent = $urandom_range(2) == 0 ? 10 : 80;
  endtask

  // REGISTER PORT
  // The request reaches the clk synchronizer at C2, the second cfg_clk edge after the one that raises
  // cfg_req, and the core serves it at edge W, after C2 and at most four clk edges after it.
  logic disp_off_shadow = 1'b1;

  task automatic cfg_tick();
    @(posedge cfg_clk);
    #(1ns);
  endtask

  task automatic write_control(input logic disp_off);
    int last_edge;
    int serve_lo;
    int serve_hi;
    realtime since;
    bit release_start;
    bit clamp_start;
    release_start = !disp_off && disp_off_shadow;
    clamp_start = disp_off && !disp_off_shadow;
    cfg_tick();
    cfg_we = 1'b1;
    cfg_addr = ADDR_CONTROL;
    cfg_wdata = {31'($urandom), disp_off};
    cfg_req = 1'b1;
    repeat (2) @(posedge cfg_clk);
    last_edge = gate_rules_pkg::edge_count;
    since = $realtime - gate_rules_pkg::rise_time;
    serve_lo = since < SERVE_MARGIN_PS * 1ps ? last_edge : last_edge + 1;
    serve_hi = since > period_ns * 1ns - SERVE_MARGIN_PS * 1ps ? last_edge + 5 : last_edge + 4;
    if (release_start) begin
      region_may_from = serve_lo + 3;
      region_may_until = NEVER;
      region_must_from = serve_hi + 3;
      region_must_until = NEVER;
      region_reset_lo = serve_lo + 3;
      region_reset_hi = serve_hi + 6;
      release_count++;
    end
    if (clamp_start) begin
      region_may_until = serve_hi + 2;
      region_must_until = serve_lo + 2;
      clamp_count++;
    end
    disp_off_shadow = disp_off;
    while (cfg_ack !== 1'b1)
      cfg_tick();
    cfg_req = 1'b0;
    while (cfg_ack !== 1'b0)
      cfg_tick();
  endtask

  // CORE RESET
  // rst_n changes at a falling edge of clk, so the edge that samples it is never in doubt. A reset sets
  // DISP_OFF, and the bench keeps resets and register writes apart.
  task automatic core_reset(input int hold);
    @(negedge clk);
    rst_n = 1'b0;
    ticks(hold);
    rst_n = 1'b1;
    disp_off_shadow = 1'b1;
    ticks(RESET_DEPTH + 2);
  endtask

  // SCAN
  task automatic scan_episode();
    random_traffic();
    @(negedge clk);
    case ($urandom_range(2))
      0: begin
        scan_en = 1'b1;
        scan_disp_off = 1'b0;
      end
      1: begin
        scan_en = 1'b1;
        scan_disp_off = 1'b1;
      end
      default: begin
        scan_en = 1'b0;
        scan_disp_off = 1'b1;
      end
    endcase
    ticks(10 + $urandom_range(40));
    scan_en = 1'b0;
    scan_disp_off = 1'b0;
    ticks(2 + $urandom_range(10));
    core_reset(3 + $urandom_range(5));
  endtask

  task automatic random_episode();
    random_traffic();
    ticks(20 + $urandom_range(60));
    case ($urandom_range(5))
      0, 1: write_control(!disp_off_shadow);
      2: core_reset(3 + $urandom_range(9));
      3: scan_episode();
      default: random_traffic();
    endcase
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // both resets, then checks once the core reset has reached every register
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    repeat (3) cfg_tick();
    cfg_rst_n = 1'b1;
    repeat (2) cfg_tick();
    @(negedge clk);
    rst_n = 1'b1;
    ticks(RESET_DEPTH + 2);
    gate_rules_pkg::checking = 1'b1;

    // peak and operational traffic with the region running
    write_control(1'b0);
    strobe_mode = STROBES_ALTERNATE;
    ticks(300);
    strobe_mode = STROBES_SPARSE;
    ticks(300);

    // reset at every edge of a crossing, under each kind of traffic
    for (int offset = 0; offset <= 14; offset++) begin
      strobe_mode = STROBES_IDLE;
      ticks(16);
      strobe_mode = strobe_mode_t'(1 + offset % 4);
      alternate_phase = 1'b0;
      ticks(offset);
      core_reset(3 + $urandom_range(5));
      if (offset % 2 == 1)
        write_control(1'b0);
    end

    // random traffic, writes of DISP_OFF, resets and scan
    repeat (90)
      random_episode();

    strobe_mode = STROBES_IDLE;
    ticks(20);

    $display("clock gates %0d (region %0d), edges %0d, gated clock edges %0d (region %0d)",
             gate_rules_pkg::gate_count, gate_rules_pkg::region_gate_count, gate_rules_pkg::edge_count,
             gate_rules_pkg::open_count, gate_rules_pkg::region_edge_count);
    $display("strobes accepted %0d, dropped %0d; resets %0d; DISP_OFF writes of 0 %0d and of 1 %0d", accepted_count,
             dropped_count, reset_count, release_count, clamp_count);
    $display("cycles with scan_en %0d, with scan_disp_off %0d, with the region stopped %0d", scan_cycles,
             railoff_cycles, region_off_cycles);
    if (gate_rules_pkg::gate_count != TILES * TILE_GATES + TOP_GATES || gate_rules_pkg::top_gate_count != TOP_GATES ||
        gate_rules_pkg::unknown_count != 0) begin
      $display("%0d clock gates found, %0d of the top and %0d without a rule; the chip has %0d and the top %0d",
               gate_rules_pkg::gate_count, gate_rules_pkg::top_gate_count, gate_rules_pkg::unknown_count,
               TILES * TILE_GATES + TOP_GATES, TOP_GATES);
      finish_fail();
    end else if (gate_rules_pkg::violation_count != 0) begin
      finish_fail();
    end else if (accepted_count < 1000 || reset_count < 20 || release_count < 20 || scan_cycles < 100 || railoff_cycles < 100) begin
      $display("too little exercised");
      finish_fail();
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
