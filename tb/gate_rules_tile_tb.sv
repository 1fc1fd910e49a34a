// Testbench that holds every clock gate of the ranking tile to the opening cycles of its group.
module gate_rules_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sorter_pkg::*;
  import gate_rules_pkg::AGES;

  localparam int TILE_GATES = 176;
  localparam int SERVE_SPACING = 100;                // clk edges between two changes of ctl_disp_off
  localparam logic [PROMPT_WEIGHT_BITS-1:0] PROMPT_WEIGHTS_RESET = 8'h1F;
  localparam logic [DISP_WEIGHT_BITS-1:0] DISP_WEIGHTS_RESET = 12'h11F;

  // CLOCK
  real period_ns = 0.924;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5 * 1ns);
      publish_rules();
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

  // DESIGN
  logic                                rst = 1'b1;
  logic                                cand_strobe = 1'b0;
  logic [TILE_CANDS-1:0]               cand_valid = '0;
  logic [TILE_CANDS*CAND_BITS-1:0]     cand_data = '0;
  logic [EDGE_CANDS-1:0]               edge_out_valid;
  logic [EDGE_CANDS*CAND_BITS-1:0]     edge_out_data;
  logic [EDGE_CANDS-1:0]               edge_in_valid = '0;
  logic [EDGE_CANDS*CAND_BITS-1:0]     edge_in_data = '0;
  logic [EDGE_CANDS-1:0]               edge_kill_out;
  logic [EDGE_CANDS-1:0]               edge_kill_in = '0;
  logic                                list_strobe;
  logic                                list_disp;
  logic [TILE_LIST-1:0]                list_valid;
  logic [TILE_LIST*OBJ_BITS-1:0]       list_data;
  logic [TILE_LIST*KEY_BITS-1:0]       list_key;
  logic [ETA_WINDOW_BITS-1:0]          par_eta_window = '0;
  logic [PHI_WINDOW_BITS-1:0]          par_phi_window = '0;
  logic [PROMPT_WEIGHT_BITS-1:0]       par_prompt_weights = PROMPT_WEIGHTS_RESET;
  logic [DISP_WEIGHT_BITS-1:0]         par_disp_weights = DISP_WEIGHTS_RESET;
  logic                                ctl_disp_off = 1'b1;
  logic                                ctl_disp_rst = 1'b0;
  logic                                scan_en = 1'b0;
  logic                                scan_disp_off = 1'b0;
  logic [TILE_CHAINS-1:0]              scan_in = '0;
  logic [TILE_CHAINS-1:0]              scan_out;
  logic [TILE_CHAINS_DISP-1:0]         scan_in_disp = '0;
  logic [TILE_CHAINS_DISP-1:0]         scan_out_disp;

  sorter_tile dut (.*);

  bind ICGx1_ASAP7_75t_R gate_rules_probe u_gate_rules_probe (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));

  // RUN CONTROL
  int seed = 1;
  int watchdog_cycles = 100000;

  task automatic finish_fail();
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #(watchdog_cycles * period_ns * 1ns);
    $display("watchdog: still running after %0d cycles", watchdog_cycles);
    finish_fail();
  end

  // PORT REGISTERS OF THE TILE
  // The tile registers rst, ctl_disp_off and ctl_disp_rst at every edge, and the stage valid bits
  // follow the strobe rule. The specification does not say whether a core reset closes the gates of a
  // crossing already in flight, only that none of its lists appears, so such a crossing's later gate edges
  // are allowed but not required. The rail is taken as off whenever the region clock must be stopped, since
  // the documents give no edge at which the board removes it.
  logic rst_q = 1'b1;
  logic off_q = 1'b1;
  logic region_rst_q = 1'b0;
  logic accepted_q = 1'b0;

  int accepted_count = 0;
  int dropped_count = 0;
  int reset_count = 0;
  int release_count = 0;
  int clamp_count = 0;
  int scan_cycles = 0;
  int railoff_cycles = 0;
  int region_off_cycles = 0;

  // Called at the falling edge after each clk edge, before the inputs change, so the ports still hold
  // the values that the edge sampled.
  task automatic model_edge();
    logic accepted;
    accepted = cand_strobe && !rst_q && !accepted_q;
    if (cand_strobe && !rst_q) begin
      if (accepted)
        accepted_count++;
      else
        dropped_count++;
    end
    gate_rules_pkg::crossing_age = {gate_rules_pkg::crossing_age[AGES-2:1], accepted, 1'b0};
    gate_rules_pkg::crossing_kept = rst_q ? '0 : {gate_rules_pkg::crossing_kept[AGES-2:1], accepted, 1'b0};
    accepted_q = accepted;
    rst_q = rst;
    off_q = ctl_disp_off;
    region_rst_q = ctl_disp_rst;
  endtask

  // Rules of the coming edge, from the registered ports and the scan inputs, just before it.
  task automatic publish_rules();
    gate_rules_pkg::strobe = cand_strobe;
    gate_rules_pkg::core_reset_may = rst_q;
    gate_rules_pkg::region_reset_may = region_rst_q;
    gate_rules_pkg::region_may_run = !off_q && !scan_disp_off;
    gate_rules_pkg::region_must_run = !off_q && !scan_disp_off;
    gate_rules_pkg::rail_off = scan_disp_off || (!scan_en && off_q);
    gate_rules_pkg::scan_en = scan_en;
    gate_rules_pkg::scan_disp_off = scan_disp_off;
    if (scan_en)
      scan_cycles++;
    if (scan_disp_off)
      railoff_cycles++;
    if (off_q)
      region_off_cycles++;
  endtask

  // STIMULUS
  typedef enum int {STROBES_IDLE, STROBES_ALTERNATE, STROBES_HELD, STROBES_RANDOM, STROBES_SPARSE} strobe_mode_t;
  strobe_mode_t strobe_mode = STROBES_IDLE;
  int strobe_percent = 50;
  int valid_percent = 60;
  int sparse_phase = 0;
  logic alternate_phase = 1'b0;
  int last_serve = -SERVE_SPACING;

  function automatic logic [CAND_BITS-1:0] random_word();
    return {$urandom, $urandom, $urandom};
  endfunction

  task automatic drive_inputs();
    case (strobe_mode)
      STROBES_IDLE: cand_strobe = 1'b0;
      STROBES_ALTERNATE: begin
        alternate_phase = ~alternate_phase;
        cand_strobe = alternate_phase;
      end
      STROBES_HELD: cand_strobe = 1'b1;
      STROBES_SPARSE: begin
        sparse_phase = (sparse_phase + 1) % 27;
        cand_strobe = sparse_phase == 0;
      end
      default: cand_strobe = $urandom_range(99) < strobe_percent;
    endcase
    for (int c = 0; c < TILE_CANDS; c++) begin
      cand_valid[c] = $urandom_range(99) < valid_percent;
      cand_data[CAND_BITS*c +: CAND_BITS] = random_word();
    end
    for (int p = 0; p < EDGE_CANDS; p++) begin
      edge_in_valid[p] = $urandom_range(99) < valid_percent;
      edge_in_data[CAND_BITS*p +: CAND_BITS] = random_word();
    end
    edge_kill_in = $urandom_range(3) == 0 ? EDGE_CANDS'($urandom) : '0;
    if (accepted_q && $urandom_range(3) == 0) begin
      par_eta_window = ETA_WINDOW_BITS'($urandom);
      par_phi_window = PHI_WINDOW_BITS'($urandom);
      par_prompt_weights = PROMPT_WEIGHT_BITS'($urandom);
      par_disp_weights = DISP_WEIGHT_BITS'($urandom);
    end
  endtask

  task automatic next_cycle();
    @(negedge clk);
    model_edge();
    if (gate_rules_pkg::violation_count != 0)
      finish_fail();
    drive_inputs();
  endtask

  task automatic cycles(input int count);
    repeat (count) next_cycle();
  endtask

  task automatic random_traffic();
    strobe_mode = strobe_mode_t'($urandom_range(4));
    strobe_percent = 20 + $urandom_range(70);
    valid_percent = $urandom_range(2) == 0 ? 10 : 70;
  endtask

  // POWER CONTROL
  // The top changes ctl_disp_off once per register serve, and raises ctl_disp_rst for four edges in
  // the cycle that ctl_disp_off falls.
  function automatic bit serve_allowed();
    return gate_rules_pkg::edge_count - last_serve >= SERVE_SPACING && !rst;
  endfunction

  task automatic release_clamps();
    last_serve = gate_rules_pkg::edge_count;
    ctl_disp_off = 1'b0;
    ctl_disp_rst = 1'b1;
    release_count++;
    cycles(4);
    ctl_disp_rst = 1'b0;
  endtask

  task automatic set_clamps();
    last_serve = gate_rules_pkg::edge_count;
    ctl_disp_off = 1'b1;
    clamp_count++;
  endtask

  task automatic wait_and_release();
    while (!serve_allowed())
      next_cycle();
    release_clamps();
  endtask

  // CORE RESET
  // DISP_OFF returns to 1 at the top's first reset edge and reaches the tile pin one or two edges later.
  task automatic core_reset(input int hold);
    int off_edge;
    off_edge = 2 + $urandom_range(1);
    rst = 1'b1;
    reset_count++;
    for (int cycle = 1; cycle <= hold; cycle++) begin
      next_cycle();
      if (cycle == off_edge)
        ctl_disp_off = 1'b1;
    end
    rst = 1'b0;
  endtask

  // An isolated crossing, then reset first sampled at its edge 0 + offset.
  task automatic reset_after_crossing(input int offset, input strobe_mode_t background);
    strobe_mode = STROBES_IDLE;
    cycles(10);
    cand_strobe = 1'b1;
    strobe_mode = background;
    alternate_phase = 1'b1;
    cycles(offset);
    core_reset(3 + $urandom_range(5));
    random_traffic();
    cycles(2 + $urandom_range(10));
  endtask

  // SCAN
  // scan_en high outside shift opens every gate, and scan_disp_off at 1 holds the region clock off
  // whatever the functional enable.
  task automatic scan_episode();
    random_traffic();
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
    cycles(10 + $urandom_range(40));
    scan_en = 1'b0;
    scan_disp_off = 1'b0;
    cycles(12);
  endtask

  task automatic random_episode();
    int length;
    random_traffic();
    length = 20 + $urandom_range(100);
    for (int cycle = 0; cycle < length; cycle++) begin
      next_cycle();
      if (serve_allowed() && $urandom_range(15) == 0) begin
        if (ctl_disp_off)
          release_clamps();
        else
          set_clamps();
      end
      if ($urandom_range(19) == 0)
        random_traffic();
    end
    case ($urandom_range(5))
      0: core_reset(3 + $urandom_range(9));
      1: scan_episode();
      default: ;
    endcase
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));

    // first reset, then checks from its last edge on
    rst = 1'b1;
    cycles(6);
    gate_rules_pkg::checking = 1'b1;
    rst = 1'b0;
    cycles(4);

    // peak and operational traffic with the region running
    wait_and_release();
    strobe_mode = STROBES_ALTERNATE;
    cycles(300);
    strobe_mode = STROBES_SPARSE;
    cycles(300);

    // reset at every edge of a crossing, with the region stopped and running
    for (int offset = 0; offset <= 12; offset++)
      for (int background = 0; background < 10; background++) begin
        if (background % 2 == 1 && ctl_disp_off)
          wait_and_release();
        reset_after_crossing(offset, strobe_mode_t'(background / 2));
      end

    // random traffic, releases, resets and scan
    repeat (150)
      random_episode();

    strobe_mode = STROBES_IDLE;
    scan_en = 1'b0;
    scan_disp_off = 1'b0;
    cycles(20);

    $display("clock gates %0d (region %0d), edges %0d, gated clock edges %0d (region %0d)",
             gate_rules_pkg::gate_count, gate_rules_pkg::region_gate_count, gate_rules_pkg::edge_count,
             gate_rules_pkg::open_count, gate_rules_pkg::region_edge_count);
    $display("strobes accepted %0d, dropped %0d; resets %0d; ctl_disp_off falls %0d, rises %0d", accepted_count,
             dropped_count, reset_count, release_count, clamp_count);
    $display("cycles with scan_en %0d, with scan_disp_off %0d, with the region stopped %0d", scan_cycles,
             railoff_cycles, region_off_cycles);
    if (gate_rules_pkg::gate_count != TILE_GATES || gate_rules_pkg::unknown_count != 0) begin
      $display("%0d clock gates found, %0d without a rule; the tile has %0d", gate_rules_pkg::gate_count,
               gate_rules_pkg::unknown_count, TILE_GATES);
      finish_fail();
    end else if (gate_rules_pkg::violation_count != 0) begin
      finish_fail();
    end else if (accepted_count < 1000 || reset_count < 100 || release_count < 20 || scan_cycles < 200 || railoff_cycles < 200) begin
      $display("too little exercised");
      finish_fail();
    end else begin
      $display("BENCH PASS");
      $finish;
    end
  end

endmodule
