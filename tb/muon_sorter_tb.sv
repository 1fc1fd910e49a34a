// Self-checking testbench of the muon sorter, with expected lists from the reference model's crossing files.
module muon_sorter_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sorter_pkg::*;

  localparam int CASE_WORDS = 1 << 19;
  localparam int RECORD_INPUT_WORDS = 165;
  localparam int EXPECT_WORDS = 26;
  localparam int LIST_BITS = OUT_LIST * OBJ_BITS;
  localparam int PROMPT_LATENCY = 12;
  localparam int DISP_LATENCY = 13;
  localparam int NEVER = 32'h7fff_ffff;
  localparam int MAX_SETS = 32;
  localparam int MAX_TRANSITIONS = 256;

  // REGISTER MAP
  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_ETA_WINDOW = 8'h02;
  localparam logic [7:0] ADDR_PHI_WINDOW = 8'h03;
  localparam logic [7:0] ADDR_PROMPT_WEIGHTS = 8'h04;
  localparam logic [7:0] ADDR_DISP_WEIGHTS = 8'h05;
  localparam logic [7:0] ADDR_STROBE_ERRORS = 8'h06;
  localparam logic [7:0] ADDR_SECTOR_MASK_NORTH = 8'h07;
  localparam logic [7:0] ADDR_SECTOR_MASK_SOUTH = 8'h08;

  // CLOCKS
  real period_ns = 0.924;
  real cfg_period_ns = 20.0;
  real cfg_phase_ns = 3.1;
  real cfg_stretch_ns = 0.0;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("cfg_phase_ns=%f", cfg_phase_ns));
    forever begin
      #(period_ns * 0.5 * 1ns) clk = 1'b1;
      #(period_ns * 0.5 * 1ns) clk = 1'b0;
    end
  end

  initial begin
    #(cfg_phase_ns * 1ns);
    forever begin
      #(cfg_period_ns * 0.5 * 1ns) cfg_clk = 1'b1;
      #((cfg_period_ns * 0.5 + cfg_stretch_ns) * 1ns) cfg_clk = 1'b0;
      cfg_stretch_ns = 0.0;
    end
  end

  // DESIGN
  logic                           rst_n = 1'b0;
  logic                           cfg_rst_n = 1'b0;
  logic                           rx_strobe = 1'b0;
  logic [CHIP_CANDS-1:0]          rx_valid = '0;
  logic [CHIP_CANDS*CAND_BITS-1:0] rx_data = '0;
  logic                           tx_prompt_strobe;
  logic [OUT_LIST-1:0]            tx_prompt_valid;
  logic [LIST_BITS-1:0]           tx_prompt_data;
  logic                           tx_disp_strobe;
  logic [OUT_LIST-1:0]            tx_disp_valid;
  logic [LIST_BITS-1:0]           tx_disp_data;
  logic                           cfg_req = 1'b0;
  logic                           cfg_we = 1'b0;
  logic [7:0]                     cfg_addr = '0;
  logic [31:0]                    cfg_wdata = '0;
  logic                           cfg_ack;
  logic [31:0]                    cfg_rdata;
  logic                           scan_en = 1'b0;
  logic                           scan_disp_off = 1'b0;
  logic [CHIP_CHAINS-1:0]         scan_in = '0;
  logic [CHIP_CHAINS-1:0]         scan_out;
  logic [CHIP_CHAINS_DISP-1:0]    scan_in_disp = '0;
  logic [CHIP_CHAINS_DISP-1:0]    scan_out_disp;
  logic                           scan_in_cfg = 1'b0;
  logic                           scan_out_cfg;

  muon_sorter dut (.*);

  // RUN CONTROL
  string test_name = "workload";
  int error_count = 0;
  int watchdog_ns = 60000;

  task automatic fail(input string message);
    error_count++;
    $error("%s", message);
  endtask

  task automatic finish_bench();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // The registers run holds rx_strobe high for 131,000 cycles to saturate STROBE_ERRORS.
  initial begin
    string name;
    if ($value$plusargs("test=%s", name) && name == "registers")
      watchdog_ns = 200000;
    if ($value$plusargs("test=%s", name) && name.substr(0, 4) == "mask")
      watchdog_ns = 150000;
    if ($value$plusargs("test=%s", name) && name == "masks")
      watchdog_ns = 600000;
    void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
    #(watchdog_ns * 1ns);
    fail($sformatf("watchdog: test %s still running at %0d ns", test_name, watchdog_ns));
    finish_bench();
  end

  // CROSSING FILE
  logic [31:0] case_words [CASE_WORDS];
  int crossing_count;
  int set_count;
  int set_words;

  task automatic load_case(input string name);
    string folder;
    string path;
    folder = "tests/cases";
    void'($value$plusargs("cases=%s", folder));
    path = {folder, "/", name, ".hex"};
    for (int i = 0; i < CASE_WORDS; i++)
      case_words[i] = '0;
    $readmemh(path, case_words);
    // Files with sector masks give six words per set in the upper half of the second word.
    crossing_count = int'(case_words[0]);
    set_count = int'(case_words[1][15:0]);
    set_words = case_words[1][31:16] == 0 ? 4 : int'(case_words[1][31:16]);
    if (crossing_count == 0 || set_count == 0 || set_count > MAX_SETS)
      fail($sformatf("crossing file %s unreadable: %0d crossings, %0d sets", path, crossing_count, set_count));
    else
      $display("loaded %s: %0d crossings, %0d parameter sets", path, crossing_count, set_count);
  endtask

  function automatic int set_word(int set, int index);
    if (index >= set_words)
      return 0;
    return int'(case_words[2 + set_words * set + index]);
  endfunction

  function automatic int record_base(int record);
    return 2 + set_words * set_count + (record % crossing_count) * (RECORD_INPUT_WORDS + EXPECT_WORDS * set_count);
  endfunction

  function automatic logic [OUT_LIST+LIST_BITS-1:0] expected_list(int record, int set, bit displaced);
    int base;
    logic [LIST_BITS-1:0] data;
    base = record_base(record) + RECORD_INPUT_WORDS + EXPECT_WORDS * set + (displaced ? 13 : 0);
    for (int w = 0; w < LIST_BITS / 32; w++)
      data[32*w +: 32] = case_words[base + 1 + w];
    return {case_words[base][OUT_LIST-1:0], data};
  endfunction

  // CORE DOMAIN TIME
  int edge_number = 0;
  realtime last_clk_rise = 0.0;
  always @(posedge clk) begin
    edge_number <= edge_number + 1;
    last_clk_rise = $realtime;
  end

  task automatic tick();
    @(posedge clk);
    #(period_ns * 0.25 * 1ns);
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  // REGISTER SHADOW
  logic        shadow_disp_off;
  logic [8:0]  shadow_eta;
  logic [9:0]  shadow_phi;
  logic [7:0]  shadow_prompt_weights;
  logic [11:0] shadow_disp_weights;
  logic [11:0] shadow_mask_north;
  logic [11:0] shadow_mask_south;
  int          expected_errors;
  bit          expected_sticky;
  bit          status_clamped;
  bit          status_releasing;

  task automatic shadow_reset();
    shadow_disp_off = 1'b1;
    shadow_eta = '0;
    shadow_phi = '0;
    shadow_prompt_weights = 8'h1F;
    shadow_disp_weights = 12'h11F;
    shadow_mask_north = '0;
    shadow_mask_south = '0;
    expected_errors = 0;
    expected_sticky = 1'b0;
    status_clamped = 1'b1;
    status_releasing = 1'b0;
  endtask

  function automatic int shadow_set();
    for (int s = 0; s < set_count; s++)
      if (set_word(s, 0) == int'(shadow_eta) && set_word(s, 1) == int'(shadow_phi) &&
          set_word(s, 2) == int'(shadow_prompt_weights) && set_word(s, 3) == int'(shadow_disp_weights) &&
          set_word(s, 4) == int'(shadow_mask_north) && set_word(s, 5) == int'(shadow_mask_south))
        return s;
    return -1;
  endfunction

  // PARAMETER AND CLAMP TIMELINES
  // A change served between its request edge and its acknowledge edge applies to crossings strobed
  // after hi_edge, may apply to those after lo_edge, and never to earlier ones.
  int par_base;
  int par_changes;
  int par_lo [MAX_TRANSITIONS];
  int par_hi [MAX_TRANSITIONS];
  int par_new [MAX_TRANSITIONS];

  bit clamp_base;
  bit clamp_forced;
  int clamp_changes;
  int clamp_lo [MAX_TRANSITIONS];
  int clamp_hi [MAX_TRANSITIONS];
  bit clamp_new [MAX_TRANSITIONS];
  bit clamp_reached [MAX_TRANSITIONS];

  task automatic timelines_reset();
    par_base = shadow_set();
    par_changes = 0;
    clamp_base = 1'b1;
    clamp_changes = 0;
  endtask

  function automatic logic [MAX_SETS-1:0] feasible_sets(int e0);
    logic [MAX_SETS-1:0] sets;
    sets = '0;
    if (par_base >= 0)
      sets[par_base] = 1'b1;
    for (int i = 0; i < par_changes; i++) begin
      if (e0 > par_hi[i]) begin
        sets = '0;
        if (par_new[i] >= 0)
          sets[par_new[i]] = 1'b1;
      end else if (e0 > par_lo[i]) begin
        if (par_new[i] >= 0)
          sets[par_new[i]] = 1'b1;
        break;
      end else begin
        break;
      end
    end
    return sets;
  endfunction

  // 0 clamped, 1 open, 2 either (with the transition index in which)
  function automatic int clamp_mode(int e0, output int which);
    bit state;
    state = clamp_base;
    which = -1;
    if (clamp_forced)
      return 0;
    for (int i = 0; i < clamp_changes; i++) begin
      if (e0 > clamp_hi[i]) begin
        state = clamp_new[i];
      end else if (e0 > clamp_lo[i]) begin
        which = i;
        return clamp_reached[i] ? (clamp_new[i] ? 0 : 1) : 2;
      end else begin
        break;
      end
    end
    return state ? 0 : 1;
  endfunction

  // PENDING CROSSINGS
  int pending_record [int];
  logic [MAX_SETS-1:0] pending_sets [int];
  int last_accepted = -100;
  int accepted_edges [$];
  int strobe_log [int];
  int sent_count = 0;

  // 0 normal, 1 reset taking effect, 2 in reset, 3 leaving reset
  int reset_phase = 2;
  int reset_low_edge = 0;
  int reset_high_edge = NEVER;
  bit checks_on = 1'b0;

  task automatic accept_strobe(input int e0, input int record);
    if (e0 == last_accepted + 1) begin
      if (expected_errors < 16'hFFFF)
        expected_errors++;
      expected_sticky = 1'b1;
    end else begin
      last_accepted = e0;
      accepted_edges.push_back(e0);
      pending_record[e0] = record;
      pending_sets[e0] = feasible_sets(e0);
      if (pending_sets[e0] == '0)
        fail($sformatf("bench: crossing at edge %0d has no parameter set in the file", e0));
    end
  endtask

  // Drives one crossing in this cycle, sampled at the next edge.
  task automatic send_crossing(input int record);
    int base;
    int e0;
    base = record_base(record);
    for (int w = 0; w < 3; w++)
      for (int b = 0; b < 32; b++)
        if (32 * w + b < CHIP_CANDS)
          rx_valid[32*w+b] = case_words[base + w][b];
    for (int w = 0; w < CHIP_CANDS * CAND_BITS / 32; w++)
      rx_data[32*w +: 32] = case_words[base + 3 + w];
    rx_strobe = 1'b1;
    e0 = edge_number + 1;
    sent_count++;
    if (reset_phase == 0)
      accept_strobe(e0, record);
    else
      strobe_log[e0] = record;
    tick();
    rx_strobe = 1'b0;
  endtask

  // OUTPUT CHECKS
  logic [OUT_LIST+LIST_BITS-1:0] held_prompt = '0;
  logic [OUT_LIST+LIST_BITS-1:0] held_disp = '0;
  logic [MAX_SETS-1:0] prompt_sets [int];
  int set_floor = 0;
  int latest_set = 0;
  int prompt_strobes = 0;
  int first_prompt_edge = -1;
  int last_prompt_edge = -1;
  int latency_max = 0;
  int recovered_start = -1;

  function automatic string list_text(logic [OUT_LIST+LIST_BITS-1:0] list);
    string text;
    text = $sformatf("valid %02h", list[LIST_BITS +: OUT_LIST]);
    for (int r = 0; r < OUT_LIST; r++)
      text = {text, $sformatf(" %012h", list[OBJ_BITS*r +: OBJ_BITS])};
    return text;
  endfunction

  task automatic check_prompt(input int n);
    logic [OUT_LIST+LIST_BITS-1:0] seen;
    logic [OUT_LIST+LIST_BITS-1:0] expected;
    logic [MAX_SETS-1:0] sets;
    logic [MAX_SETS-1:0] matching;
    int e0;
    bit strobe_expected;
    seen = {tx_prompt_valid, tx_prompt_data};
    e0 = n - PROMPT_LATENCY;
    strobe_expected = pending_record.exists(e0);
    if ($isunknown({tx_prompt_strobe, seen}))
      fail($sformatf("edge %0d: prompt outputs unknown", n));
    if (reset_phase == 1 && tx_prompt_strobe === 1'b0 && seen === '0 && !strobe_expected)
      return;
    if (reset_phase == 1 && tx_prompt_strobe === 1'b0 && seen === '0 && strobe_expected) begin
      held_prompt = '0;
      return;
    end
    if (reset_phase == 2 || (reset_phase == 3 && tx_prompt_strobe !== 1'b1)) begin
      if (tx_prompt_strobe !== 1'b0 || seen !== '0)
        fail($sformatf("edge %0d: prompt outputs not 0 in or after reset: strobe %b %s", n,
                       tx_prompt_strobe, list_text(seen)));
      held_prompt = '0;
      return;
    end
    if (reset_phase == 3)
      recover_from_reset(n);
    strobe_expected = pending_record.exists(e0);
    if (tx_prompt_strobe !== strobe_expected) begin
      fail($sformatf("edge %0d: tx_prompt_strobe %b, expected %b", n, tx_prompt_strobe, strobe_expected));
      return;
    end
    if (!strobe_expected) begin
      if (seen !== held_prompt)
        fail($sformatf("edge %0d: prompt list changed between strobes: %s, held %s", n,
                       list_text(seen), list_text(held_prompt)));
      return;
    end
    sets = pending_sets[e0];
    matching = '0;
    for (int s = 0; s < set_count; s++)
      if (sets[s] && s >= set_floor && expected_list(pending_record[e0], s, 1'b0) === seen)
        matching[s] = 1'b1;
    if (matching == '0) begin
      for (int s = 0; s < set_count; s++)
        if (sets[s]) begin
          expected = expected_list(pending_record[e0], s, 1'b0);
          fail($sformatf("edge %0d: prompt list of crossing %0d (record %0d, edge 0 at %0d) under set %0d\n  expected %s\n  seen     %s",
                         n, e0, pending_record[e0] % crossing_count, e0, s, list_text(expected), list_text(seen)));
        end
      if (sets == '0)
        fail($sformatf("edge %0d: prompt strobe of crossing %0d with no parameter set", n, e0));
    end
    prompt_sets[e0] = matching;
    held_prompt = seen;
    prompt_strobes++;
    if (first_prompt_edge < 0)
      first_prompt_edge = n;
    last_prompt_edge = n;
  endtask

  task automatic check_disp(input int n);
    logic [OUT_LIST+LIST_BITS-1:0] seen;
    logic [OUT_LIST+LIST_BITS-1:0] model;
    logic [MAX_SETS-1:0] sets;
    logic [MAX_SETS-1:0] matching;
    int e0;
    int mode;
    int which;
    int matched_set;
    bit strobe_expected;
    bit empty;
    seen = {tx_disp_valid, tx_disp_data};
    e0 = n - DISP_LATENCY;
    strobe_expected = pending_record.exists(e0);
    if ($isunknown({tx_disp_strobe, seen}))
      fail($sformatf("edge %0d: displaced outputs unknown", n));
    if (reset_phase == 1 && tx_disp_strobe === 1'b0 && seen === '0) begin
      if (strobe_expected)
        held_disp = '0;
      return;
    end
    if (reset_phase == 2 || (reset_phase == 3 && !strobe_expected)) begin
      if (tx_disp_strobe !== 1'b0 || seen !== '0)
        fail($sformatf("edge %0d: displaced outputs not 0 in or after reset: strobe %b %s", n,
                       tx_disp_strobe, list_text(seen)));
      held_disp = '0;
      return;
    end
    if (tx_disp_strobe !== strobe_expected) begin
      fail($sformatf("edge %0d: tx_disp_strobe %b, expected %b", n, tx_disp_strobe, strobe_expected));
      return;
    end
    if (!strobe_expected) begin
      if (seen !== held_disp)
        fail($sformatf("edge %0d: displaced list changed between strobes: %s, held %s", n,
                       list_text(seen), list_text(held_disp)));
      return;
    end
    sets = pending_sets[e0];
    if (prompt_sets.exists(e0) && prompt_sets[e0] != '0)
      sets = prompt_sets[e0];
    mode = clamp_mode(e0, which);
    empty = (seen === '0);
    matching = '0;
    for (int s = 0; s < set_count; s++) begin
      if (!sets[s])
        continue;
      model = expected_list(pending_record[e0], s, 1'b1);
      if ((mode != 0 && model === seen) || (mode != 1 && empty))
        matching[s] = 1'b1;
    end
    if (matching == '0) begin
      for (int s = 0; s < set_count; s++)
        if (sets[s]) begin
          model = mode == 0 ? '0 : expected_list(pending_record[e0], s, 1'b1);
          fail($sformatf("edge %0d: displaced list of crossing %0d (record %0d) under set %0d, clamp mode %0d\n  expected %s\n  seen     %s",
                         n, e0, pending_record[e0] % crossing_count, s, mode, list_text(model), list_text(seen)));
        end
    end else begin
      // Only a crossing that could take either set raises the floor, because the masks may step back down the
      // file's sets.
      for (int s = 0; s < set_count; s++)
        if (matching[s]) begin
          matched_set = s;
          break;
        end
      if ($countones(sets) > 1)
        set_floor = matched_set;
      latest_set = matched_set;
      if (mode == 2 && which >= 0) begin
        model = expected_list(pending_record[e0], matched_set, 1'b1);
        if (model !== '0 && (clamp_new[which] ? empty : !empty))
          clamp_reached[which] = 1'b1;
      end
    end
    while (accepted_edges.size() > 0 && accepted_edges[0] < e0)
      void'(accepted_edges.pop_front());
    if (accepted_edges.size() > 0 && n - accepted_edges[0] > latency_max)
      latency_max = n - accepted_edges[0];
    if (accepted_edges.size() > 0)
      void'(accepted_edges.pop_front());
    held_disp = seen;
    pending_record.delete(e0);
    pending_sets.delete(e0);
    if (prompt_sets.exists(e0))
      prompt_sets.delete(e0);
  endtask

  // Finds the first crossing accepted after a core reset from its prompt strobe, then replays the strobe
  // rule over the strobes sent since.
  task automatic recover_from_reset(input int n);
    int start;
    int count;
    start = n - PROMPT_LATENCY;
    recovered_start = start - reset_high_edge;
    $display("edge %0d: first crossing after reset accepted at edge %0d, %0d edges after rst_n was sampled high",
             n, start, recovered_start);
    if (recovered_start < 4 || recovered_start > 7)
      fail($sformatf("first accepted strobe %0d edges after rst_n sampled high, expected 5 or 6", recovered_start));
    if (!strobe_log.exists(start))
      fail($sformatf("edge %0d: prompt strobe after reset with no crossing sent at edge %0d", n, start));
    last_accepted = -100;
    expected_errors = 0;
    expected_sticky = 1'b0;
    count = 0;
    foreach (strobe_log[e0])
      if (e0 >= start)
        accept_strobe(e0, strobe_log[e0]);
    strobe_log.delete();
    reset_phase = 0;
  endtask

  always @(negedge clk) begin
    if (checks_on) begin
      if (reset_phase == 1 && edge_number >= reset_low_edge + 8) begin
        reset_phase = 2;
        pending_record.delete();
        pending_sets.delete();
        prompt_sets.delete();
      end
      if (reset_phase == 2 && edge_number >= reset_high_edge)
        reset_phase = 3;
      if (reset_phase == 3 && edge_number > reset_high_edge + 40)
        fail($sformatf("edge %0d: no prompt strobe since the core reset ended", edge_number));
      check_prompt(edge_number);
      check_disp(edge_number);
    end
  end

  // CORE RESET
  task automatic core_reset_begin();
    rst_n = 1'b0;
    reset_low_edge = edge_number + 1;
    reset_high_edge = NEVER;
    if (reset_phase == 0)
      reset_phase = 1;
  endtask

  task automatic core_reset_end();
    rst_n = 1'b1;
    reset_high_edge = edge_number + 1;
    shadow_reset();
    timelines_reset();
    strobe_log.delete();
    accepted_edges.delete();
    set_floor = 0;
  endtask

  // REGISTER PORT
  int cfg_edge = 0;
  bit cfg_checks_on = 1'b0;
  bit cfg_in_reset = 1'b1;
  int cfg_reset_edge = 0;
  logic [31:0] ack_rdata;
  bit ack_seen = 1'b0;
  int last_req_edge;
  int last_ack_edge;
  int ack_cycles_min = NEVER;
  int ack_cycles_max = 0;

  always @(posedge cfg_clk)
    cfg_edge <= cfg_edge + 1;

  task automatic cfg_tick();
    @(posedge cfg_clk);
    #(1ns);
  endtask

  always @(negedge cfg_clk) begin
    if (cfg_checks_on) begin
      if ($isunknown({cfg_ack, cfg_rdata}))
        fail($sformatf("cfg edge %0d: cfg_ack or cfg_rdata unknown", cfg_edge));
      if (cfg_in_reset) begin
        if (cfg_edge >= cfg_reset_edge + 3 && cfg_ack !== 1'b0)
          fail($sformatf("cfg edge %0d: cfg_ack high in the register port reset", cfg_edge));
      end else begin
        if (cfg_ack === 1'b1 && !ack_seen && cfg_req !== 1'b1)
          fail($sformatf("cfg edge %0d: cfg_ack rose with no request", cfg_edge));
        if (cfg_ack === 1'b0 && ack_seen && cfg_req === 1'b1)
          fail($sformatf("cfg edge %0d: cfg_ack fell while cfg_req was high", cfg_edge));
        if (cfg_ack === 1'b1 && ack_seen && cfg_rdata !== ack_rdata)
          fail($sformatf("cfg edge %0d: cfg_rdata changed from %08h to %08h while cfg_ack was high",
                         cfg_edge, ack_rdata, cfg_rdata));
      end
      if (cfg_ack === 1'b1 && !ack_seen) begin
        ack_rdata = cfg_rdata;
        last_ack_edge = edge_number;
      end
      ack_seen = (cfg_ack === 1'b1);
    end
  end

  task automatic scramble_bus();
    cfg_we = 1'($urandom);
    cfg_addr = 8'($urandom);
    cfg_wdata = $urandom;
  endtask

  // One four-phase access. The bus changes with cfg_req and is scrambled as soon as cfg_ack is seen.
  task automatic cfg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata);
    int start;
    cfg_tick();
    cfg_we = write;
    cfg_addr = address;
    cfg_wdata = data;
    last_req_edge = edge_number;
    last_ack_edge = NEVER;
    cfg_req = 1'b1;
    start = cfg_edge;
    while (!(ack_seen && cfg_ack === 1'b1)) begin
      @(negedge cfg_clk);
      #(1ps);
      if (cfg_edge - start > 12) begin
        fail($sformatf("cfg edge %0d: no cfg_ack %0d cycles after cfg_req (address %02h)", cfg_edge,
                       cfg_edge - start, address));
        break;
      end
    end
    if (cfg_edge - start < ack_cycles_min)
      ack_cycles_min = cfg_edge - start;
    if (cfg_edge - start > ack_cycles_max)
      ack_cycles_max = cfg_edge - start;
    rdata = ack_rdata;
    cfg_tick();
    cfg_req = 1'b0;
    scramble_bus();
    start = cfg_edge;
    while (cfg_ack !== 1'b0) begin
      @(negedge cfg_clk);
      #(1ps);
      if (cfg_edge - start > 12) begin
        fail($sformatf("cfg edge %0d: cfg_ack still high %0d cycles after cfg_req fell", cfg_edge,
                       cfg_edge - start));
        break;
      end
    end
  endtask

  function automatic logic [31:0] read_value(logic [7:0] address);
    case (address)
      ADDR_CONTROL: return {31'd0, shadow_disp_off};
      ADDR_STATUS: return {29'd0, expected_sticky, status_releasing, status_clamped};
      ADDR_ETA_WINDOW: return {23'd0, shadow_eta};
      ADDR_PHI_WINDOW: return {22'd0, shadow_phi};
      ADDR_PROMPT_WEIGHTS: return {24'd0, shadow_prompt_weights};
      ADDR_DISP_WEIGHTS: return {20'd0, shadow_disp_weights};
      ADDR_STROBE_ERRORS: return {expected_sticky, 15'd0, 16'(expected_errors)};
      ADDR_SECTOR_MASK_NORTH: return {20'd0, shadow_mask_north};
      ADDR_SECTOR_MASK_SOUTH: return {20'd0, shadow_mask_south};
      default: return '0;
    endcase
  endfunction

  task automatic read_check(input logic [7:0] address, input string what);
    logic [31:0] rdata;
    logic [31:0] expected;
    cfg_access(1'b0, address, $urandom, rdata);
    expected = read_value(address);
    if (rdata !== expected)
      fail($sformatf("read %02h (%s): %08h, expected %08h", address, what, rdata, expected));
  endtask

  // SERVE EDGE
  // The request leaves its cfg_clk register at C2 and passes two synchronizer flops, and the core serves it in
  // the next cycle, so W is the third clk edge after C2. When C2 lies within 100 ps of a clk edge the
  // synchronizer may take it one edge later, and W is known only to within those edges.
  localparam real SERVE_MARGIN_NS = 0.1;
  int serve_lo;
  int serve_hi;
  int serve_count = 0;

  // Called at C2 of an access.
  task automatic note_serve_edge();
    realtime since;
    since = $realtime - last_clk_rise;
    if (since < SERVE_MARGIN_NS * 1ns) begin
      serve_lo = edge_number + 2;
      serve_hi = edge_number + 4;
    end else if (since > (period_ns - SERVE_MARGIN_NS) * 1ns) begin
      serve_lo = edge_number + 3;
      serve_hi = edge_number + 4;
    end else begin
      serve_lo = edge_number + 3;
      serve_hi = edge_number + 3;
    end
    serve_count++;
  endtask

  // Applies a write to the shadow and to the timelines. Serve lies between last_req_edge and last_ack_edge, and
  // for the sector masks at the edge that note_serve_edge gives.
  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    int new_set;
    bit release_start;
    bit clamp_start;
    int index;
    if (par_changes + 1 >= MAX_TRANSITIONS || clamp_changes + 1 >= MAX_TRANSITIONS)
      fail("bench: too many register changes since the last reset of the timelines");
    release_start = (address == ADDR_CONTROL && data[0] == 1'b0 && shadow_disp_off == 1'b1);
    clamp_start = (address == ADDR_CONTROL && data[0] == 1'b1 && shadow_disp_off == 1'b0);
    fork
      cfg_access(1'b1, address, data, rdata);
      begin
        wait (cfg_req === 1'b1);
        case (address)
          ADDR_ETA_WINDOW: shadow_eta = data[8:0];
          ADDR_PHI_WINDOW: shadow_phi = data[9:0];
          ADDR_PROMPT_WEIGHTS: shadow_prompt_weights = data[7:0];
          ADDR_DISP_WEIGHTS: shadow_disp_weights = data[11:0];
          ADDR_SECTOR_MASK_NORTH: shadow_mask_north = data[11:0];
          ADDR_SECTOR_MASK_SOUTH: shadow_mask_south = data[11:0];
          default: ;
        endcase
        if (address inside {ADDR_ETA_WINDOW, ADDR_PHI_WINDOW, ADDR_PROMPT_WEIGHTS, ADDR_DISP_WEIGHTS}) begin
          new_set = shadow_set();
          index = par_changes;
          par_lo[index] = last_req_edge;
          par_hi[index] = NEVER;
          par_new[index] = new_set;
          par_changes++;
        end
        if (address inside {ADDR_SECTOR_MASK_NORTH, ADDR_SECTOR_MASK_SOUTH}) begin
          index = par_changes;
          par_lo[index] = NEVER;
          par_hi[index] = NEVER;
          par_new[index] = shadow_set();
          par_changes++;
          set_floor = 0;
          repeat (2) @(posedge cfg_clk);
          note_serve_edge();
          par_lo[index] = serve_lo;
          par_hi[index] = serve_hi;
        end
        if (release_start || clamp_start) begin
          index = clamp_changes;
          clamp_lo[index] = release_start ? last_req_edge + 6 : last_req_edge - 6;
          clamp_hi[index] = NEVER;
          clamp_new[index] = clamp_start;
          clamp_reached[index] = 1'b0;
          clamp_changes++;
        end
        // The request reaches the synchronizer at C2, and after two synchronizer flops and the serve cycle W
        // is the third clk edge after C2, or the fourth when C2 meets a clk edge. The release crossing is then
        // the first with edge 0 at W+7 or later, so one from C2+11 on must open the clamps, and every one up
        // to C2+9 must stay clamped.
        if (release_start) begin
          repeat (2) @(posedge cfg_clk);
          clamp_lo[index] = edge_number + 9;
          clamp_hi[index] = edge_number + 10;
        end
        wait (last_ack_edge != NEVER);
        if (address inside {ADDR_ETA_WINDOW, ADDR_PHI_WINDOW, ADDR_PROMPT_WEIGHTS, ADDR_DISP_WEIGHTS})
          par_hi[index] = last_ack_edge;
        if (clamp_start)
          clamp_hi[index] = last_ack_edge - 4;
      end
    join
    if (rdata !== '0)
      fail($sformatf("write %02h: cfg_rdata %08h, expected 0", address, rdata));
    if (address == ADDR_CONTROL) begin
      shadow_disp_off = data[0];
      if (clamp_start) begin
        status_clamped = 1'b1;
        status_releasing = 1'b0;
      end
      if (release_start)
        status_releasing = 1'b1;
    end
    if (address == ADDR_STROBE_ERRORS) begin
      expected_errors = 0;
      expected_sticky = 1'b0;
    end
  endtask

  // A crossing strobed after a completed release opens the clamps.
  task automatic note_release_done();
    if (status_releasing && !shadow_disp_off) begin
      status_releasing = 1'b0;
      status_clamped = 1'b0;
    end
  endtask

  task automatic program_set(input int set);
    if (set_word(set, 0) != int'(shadow_eta))
      write_register(ADDR_ETA_WINDOW, set_word(set, 0));
    if (set_word(set, 1) != int'(shadow_phi))
      write_register(ADDR_PHI_WINDOW, set_word(set, 1));
    if (set_word(set, 2) != int'(shadow_prompt_weights))
      write_register(ADDR_PROMPT_WEIGHTS, set_word(set, 2));
    if (set_word(set, 3) != int'(shadow_disp_weights))
      write_register(ADDR_DISP_WEIGHTS, set_word(set, 3));
    if (set_word(set, 4) != int'(shadow_mask_north))
      write_register(ADDR_SECTOR_MASK_NORTH, set_word(set, 4));
    if (set_word(set, 5) != int'(shadow_mask_south))
      write_register(ADDR_SECTOR_MASK_SOUTH, set_word(set, 5));
  endtask

  // TRAFFIC
  bit traffic_on = 1'b0;
  int traffic_gap = 2;
  int next_record = 0;

  task automatic traffic();
    while (traffic_on) begin
      send_crossing(next_record);
      next_record++;
      if (traffic_gap > 1)
        ticks(traffic_gap - 1);
    end
  endtask

  task automatic run_traffic_for(input int crossings, input int gap);
    repeat (crossings) begin
      send_crossing(next_record);
      next_record++;
      if (gap > 1)
        ticks(gap - 1);
    end
  endtask

  task automatic drain();
    ticks(DISP_LATENCY + 4);
  endtask

  task automatic open_clamps();
    write_register(ADDR_CONTROL, 32'h0);
    ticks(12);
    run_traffic_for(1, 2);
    note_release_done();
    drain();
  endtask

  // Every crossing of the file under every parameter set, back to back.
  task automatic sweep_sets();
    for (int s = 0; s < set_count; s++) begin
      program_set(s);
      next_record = 0;
      run_traffic_for(crossing_count, 2);
      drain();
    end
  endtask

  // STARTUP
  task automatic startup();
    shadow_reset();
    timelines_reset();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scramble_bus();
    cfg_tick();
    cfg_reset_edge = cfg_edge;
    repeat (3) cfg_tick();
    cfg_checks_on = 1'b1;
    ticks(12);
    checks_on = 1'b1;
    cfg_tick();
    cfg_rst_n = 1'b1;
    repeat (3) cfg_tick();
    cfg_in_reset = 1'b0;
    tick();
    core_reset_end();
    ticks(20);
    if (reset_phase != 3)
      fail("bench: reset sequence");
    reset_phase = 0;
  endtask

  // TESTS
  task automatic test_workload();
    int crossings;
    load_case("workload");
    timelines_reset();
    program_set(0);
    open_clamps();
    crossings = 1100;
    void'($value$plusargs("crossings=%d", crossings));
    prompt_strobes = 0;
    first_prompt_edge = -1;
    run_traffic_for(crossings, 2);
    drain();
    if (prompt_strobes != crossings)
      fail($sformatf("%0d prompt strobes for %0d crossings", prompt_strobes, crossings));
    $display("FIGURE cycles_per_crossing %0.2f", real'(last_prompt_edge - first_prompt_edge) / real'(prompt_strobes - 1));
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  task automatic test_sweep(input string name);
    load_case(name);
    timelines_reset();
    program_set(0);
    open_clamps();
    sweep_sets();
  endtask

  // A second crossing file after a drained sweep, with the clamps left as they are.
  task automatic next_sweep(input string name);
    load_case(name);
    par_base = shadow_set();
    par_changes = 0;
    clamp_base = status_clamped;
    clamp_changes = 0;
    set_floor = 0;
    program_set(0);
    sweep_sets();
  endtask

  task automatic test_boundaries();
    test_sweep("boundaries");
    next_sweep("pairs");
  endtask

  task automatic test_params();
    load_case("params");
    timelines_reset();
    program_set(0);
    open_clamps();
    traffic_on = 1'b1;
    fork
      traffic();
      begin
        for (int s = 1; s < set_count; s++) begin
          repeat (5 + $urandom_range(30)) cfg_tick();
          program_set(s);
        end
        repeat (3) cfg_tick();
        traffic_on = 1'b0;
      end
    join
    drain();
    if (latest_set != set_count - 1)
      fail($sformatf("parameter sets reached %0d of %0d", latest_set, set_count - 1));
  endtask

  task automatic test_clamps();
    load_case("workload");
    timelines_reset();
    program_set(0);
    traffic_on = 1'b1;
    fork
      traffic();
      begin
        repeat (3) cfg_tick();
        write_register(ADDR_CONTROL, 32'h0);
        repeat (4) cfg_tick();
        note_release_done();
        read_check(ADDR_STATUS, "released");
        write_register(ADDR_CONTROL, 32'h0);
        repeat (2) cfg_tick();
        read_check(ADDR_CONTROL, "written 0 while released");
        write_register(ADDR_CONTROL, 32'h1);
        repeat (2) cfg_tick();
        read_check(ADDR_STATUS, "clamped");
        write_register(ADDR_CONTROL, 32'h0);
        repeat (4) cfg_tick();
        note_release_done();
        write_register(ADDR_CONTROL, 32'h1);
        repeat (2) cfg_tick();
        traffic_on = 1'b0;
      end
    join
    drain();

    // Case A: a write of 1 cancels a release that waits for a crossing
    write_register(ADDR_CONTROL, 32'h0);
    read_check(ADDR_STATUS, "release waiting for a crossing");
    write_register(ADDR_CONTROL, 32'h1);
    read_check(ADDR_STATUS, "release cancelled");
    run_traffic_for(20, 2);
    drain();
    read_check(ADDR_STATUS, "release cancelled, after crossings");

    // Case B: a second write of 0 does not move a release that waits for a crossing
    write_register(ADDR_CONTROL, 32'h0);
    read_check(ADDR_STATUS, "release waiting for a crossing");
    traffic_on = 1'b1;
    fork
      traffic();
      begin
        write_register(ADDR_CONTROL, 32'h0);
        traffic_on = 1'b0;
      end
    join
    note_release_done();
    drain();
    read_check(ADDR_STATUS, "released by the first crossing");
  endtask

  // DISP_OFF stays at its reset value with the rail on, so every displaced list must come out empty. The
  // four-state netlist check runs this test with the region's outputs forced unknown.
  task automatic test_clamped();
    int crossings;
    load_case("workload");
    timelines_reset();
    program_set(0);
    read_check(ADDR_CONTROL, "clamped from reset");
    read_check(ADDR_STATUS, "clamped from reset");
    crossings = 300;
    void'($value$plusargs("crossings=%d", crossings));
    prompt_strobes = 0;
    run_traffic_for(crossings, 2);
    drain();
    if (prompt_strobes != crossings)
      fail($sformatf("%0d prompt strobes for %0d crossings", prompt_strobes, crossings));
    read_check(ADDR_STATUS, "clamped after traffic");
  endtask

  task automatic test_railoff();
    load_case("workload");
    timelines_reset();
    scan_disp_off = 1'b1;
    clamp_forced = 1'b1;
    program_set(0);
    write_register(ADDR_CONTROL, 32'h0);
    run_traffic_for(200, 2);
    drain();
  endtask

  task automatic test_resets();
    logic [31:0] rdata;
    load_case("workload");
    timelines_reset();
    program_set(0);
    open_clamps();

    // core reset in mid-traffic, with a write of CONTROL held across its end
    run_traffic_for(20, 2);
    send_crossing(next_record++);
    send_crossing(next_record++);
    tick();
    run_traffic_for(10, 2);
    core_reset_begin();
    fork
      run_traffic_for(28, 2);
      begin
        repeat (2) cfg_tick();
        cfg_access(1'b1, ADDR_CONTROL, 32'h0, rdata);
        wait (clamp_changes == 1);
        clamp_hi[0] = last_ack_edge + 7;
      end
      begin
        ticks(60);
        core_reset_end();
        clamp_lo[0] = reset_high_edge + 6;
        clamp_hi[0] = NEVER;
        clamp_new[0] = 1'b0;
        clamp_reached[0] = 1'b0;
        clamp_changes = 1;
        for (int i = 0; i < 14; i++)
          send_crossing(next_record++);
        run_traffic_for(40, 2);
      end
    join
    if (reset_phase != 0)
      fail("no crossing was accepted after the core reset");
    shadow_disp_off = 1'b0;
    status_releasing = 1'b1;
    run_traffic_for(60, 2);
    note_release_done();
    drain();
    read_check(ADDR_STROBE_ERRORS, "strobes one cycle apart after a core reset");
    read_check(ADDR_STATUS, "after a core reset and a release");
    read_check(ADDR_ETA_WINDOW, "after a core reset");
    read_check(ADDR_PROMPT_WEIGHTS, "after a core reset");

    // register port reset in mid-traffic, with a read in flight
    traffic_on = 1'b1;
    fork
      traffic();
      begin
        cfg_tick();
        cfg_we = 1'b0;
        cfg_addr = ADDR_DISP_WEIGHTS;
        cfg_req = 1'b1;
        repeat (2) cfg_tick();
        cfg_rst_n = 1'b0;
        cfg_in_reset = 1'b1;
        cfg_reset_edge = cfg_edge + 1;
        cfg_tick();
        cfg_req = 1'b0;
        scramble_bus();
        repeat (4) cfg_tick();
        cfg_rst_n = 1'b1;
        ack_seen = 1'b0;
        cfg_in_reset = 1'b0;
        cfg_access(1'b0, ADDR_DISP_WEIGHTS, 32'h0, rdata);
        if (rdata !== read_value(ADDR_DISP_WEIGHTS))
          fail($sformatf("first read after the register port reset: %08h, expected %08h", rdata,
                         read_value(ADDR_DISP_WEIGHTS)));
        read_check(ADDR_CONTROL, "after a register port reset");
        read_check(ADDR_STROBE_ERRORS, "after a register port reset");
        traffic_on = 1'b0;
      end
    join
    drain();

    // core reset between the serve of a read and cfg_ack: the read returns its own data
    write_register(ADDR_ETA_WINDOW, 32'h55);
    core_reset_during_access(1'b0, ADDR_ETA_WINDOW, 32'h0, 32'h55);
    read_check(ADDR_ETA_WINDOW, "after a core reset during a read");

    // and a write so served is undone
    core_reset_during_access(1'b1, ADDR_ETA_WINDOW, 32'h66, 32'h0);
    read_check(ADDR_ETA_WINDOW, "after a core reset during a write");
    read_check(ADDR_CONTROL, "after a core reset during a write");
  endtask

  // The request reaches the core about two cfg_clk cycles after cfg_req rises and is served within a few
  // clk cycles, so a reset that starts 8 ns later meets the access between its serve and cfg_ack.
  task automatic core_reset_during_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                          input logic [31:0] expected);
    logic [31:0] rdata;
    fork
      cfg_access(write, address, data, rdata);
      begin
        repeat (3) @(posedge cfg_clk);
        #(8ns);
        tick();
        core_reset_begin();
        ticks(80);
        core_reset_end();
        ticks(40);
        reset_phase = 0;
      end
    join
    if (rdata !== expected)
      fail($sformatf("access to %02h with a core reset before cfg_ack: cfg_rdata %08h, expected %08h",
                     address, rdata, expected));
  endtask

  task automatic test_registers();
    logic [31:0] rdata;
    logic [7:0] unmapped [10] = '{8'h09, 8'h0F, 8'h10, 8'h40, 8'h80, 8'h81, 8'h82, 8'h86, 8'h87, 8'hFF};
    load_case("workload");
    timelines_reset();
    for (int a = 0; a <= 8; a++)
      read_check(8'(a), "reset value");

    // write and read back
    foreach (unmapped[i]) begin
      write_register(unmapped[i], 32'hFFFF_FFFF);
      read_check(unmapped[i], "unmapped");
    end
    for (int a = 0; a <= 8; a++)
      read_check(8'(a), "after writes to unmapped addresses");
    write_register(ADDR_STATUS, 32'hFFFF_FFFF);
    read_check(ADDR_STATUS, "read only");
    for (int pattern = 0; pattern < 3; pattern++) begin
      logic [31:0] value;
      value = pattern == 0 ? 32'hFFFF_FFFF : pattern == 1 ? 32'hAAAA_AAAA : 32'h5555_5555;
      for (int a = 2; a <= 8; a++) begin
        if (a == 6)
          continue;
        write_register(8'(a), value);
        read_check(8'(a), "written");
      end
    end
    write_register(ADDR_CONTROL, 32'hFFFF_FFFE);
    read_check(ADDR_CONTROL, "written 0");
    write_register(ADDR_CONTROL, 32'h0000_0001);
    read_check(ADDR_CONTROL, "written 1");
    read_check(ADDR_STATUS, "clamped again");
    program_set(0);

    // dropped strobes and the write that clears them
    for (int i = 0; i < 9; i++)
      send_crossing(next_record++);
    drain();
    read_check(ADDR_STROBE_ERRORS, "four dropped strobes");
    read_check(ADDR_STATUS, "sticky strobe error");
    write_register(ADDR_STROBE_ERRORS, 32'h0);
    read_check(ADDR_STROBE_ERRORS, "cleared");
    read_check(ADDR_STATUS, "cleared");
    strobe_meets_clear();
    saturate_errors();
  endtask

  // Sweeps a dropped strobe across the handshake of a write to STROBE_ERRORS. A drop before the serve edge W is
  // cleared and one at or after it is counted. W is not seen at the ports, but it lies after the request reaches
  // the synchronizer at cfg_clk edge C2 and at most four clk edges later, so a drop at an edge up to C2 must be
  // cleared, one from the fifth edge after C2 must be counted, and the outcome may change only once in the sweep.
  task automatic strobe_meets_clear();
    logic [31:0] rdata;
    int cleared;
    int counted;
    int drop_edge;
    int c2_edge;
    logic [31:0] previous;
    previous = '1;
    cleared = 0;
    counted = 0;
    for (int offset = 34; offset < 58; offset++) begin
      fork
        cfg_access(1'b1, ADDR_STROBE_ERRORS, $urandom, rdata);
        begin
          @(posedge cfg_req);
          repeat (2) @(posedge cfg_clk);
          c2_edge = edge_number;
        end
        begin
          @(posedge cfg_req);
          #(period_ns * 0.25 * 1ns);
          ticks(offset);
          send_crossing(next_record++);
          drop_edge = edge_number + 1;
          send_crossing(next_record++);
        end
      join
      drain();
      cfg_access(1'b0, ADDR_STROBE_ERRORS, 32'h0, rdata);
      if (rdata === 32'h0) begin
        cleared++;
        if (counted > 0)
          fail($sformatf("drop at edge %0d cleared after an earlier drop of the sweep was counted", drop_edge));
        if (drop_edge >= c2_edge + 5)
          fail($sformatf("drop at edge %0d, %0d edges after C2, cleared by the write", drop_edge, drop_edge - c2_edge));
      end else if (rdata === 32'h8000_0001) begin
        counted++;
        if (drop_edge <= c2_edge)
          fail($sformatf("drop at edge %0d, before C2 at edge %0d, counted after the write", drop_edge, c2_edge));
      end else begin
        fail($sformatf("STROBE_ERRORS %08h after a clear that met a drop %0d edges after C2", rdata,
                       drop_edge - c2_edge));
      end
      if (rdata !== previous)
        $display("drop %0d edges after C2: STROBE_ERRORS %08h", drop_edge - c2_edge, rdata);
      previous = rdata;
    end
    $display("drop against clear: %0d cleared, %0d counted", cleared, counted);
    if (cleared == 0 || counted == 0)
      fail("the sweep of a drop against a clear did not reach both outcomes");
    write_register(ADDR_STROBE_ERRORS, 32'h0);
  endtask

  // Holds rx_strobe high until COUNT has passed 0xFFFF, so it must stop there, and a write still clears it.
  task automatic saturate_errors();
    write_register(ADDR_STROBE_ERRORS, 32'h0);
    repeat (2 * 16'hFFFF + 6)
      send_crossing(next_record++);
    drain();
    if (expected_errors != 16'hFFFF)
      fail($sformatf("bench: %0d drops counted by the shadow, expected saturation", expected_errors));
    read_check(ADDR_STROBE_ERRORS, "saturated");
    read_check(ADDR_STATUS, "saturated");
    send_crossing(next_record++);
    send_crossing(next_record++);
    drain();
    read_check(ADDR_STROBE_ERRORS, "saturated, one drop more");
    write_register(ADDR_STROBE_ERRORS, 32'h0);
    read_check(ADDR_STROBE_ERRORS, "cleared after saturation");
    send_crossing(next_record++);
    send_crossing(next_record++);
    drain();
    read_check(ADDR_STROBE_ERRORS, "one drop after a clear from saturation");
  endtask

  task automatic test_cfgbus();
    logic [31:0] value;
    logic [7:0] address;
    load_case("workload");
    timelines_reset();
    for (int i = 0; i < 40; i++) begin
      cfg_stretch_ns = 0.77 * i;
      repeat ($urandom_range(3)) begin
        cfg_tick();
        scramble_bus();
      end
      address = 8'(2 + $urandom_range(3));
      value = $urandom;
      write_register(address, value);
      read_check(address, "register port timing");
    end
    $display("cfg_ack after %0d to %0d cfg_clk cycles", ack_cycles_min, ack_cycles_max);
  endtask


  // SECTOR MASKS
  task automatic read_masks(input string what);
    read_check(ADDR_SECTOR_MASK_NORTH, what);
    read_check(ADDR_SECTOR_MASK_SOUTH, what);
  endtask

  // Writes a mask register with random bits above bit 11, which it must ignore.
  task automatic write_mask(input logic [7:0] address, input logic [11:0] mask);
    logic [31:0] data;
    data = $urandom;
    data[11:0] = mask;
    write_register(address, data);
  endtask

  function automatic bit lists_differ(int record, int first, int second);
    return expected_list(record, first, 1'b0) !== expected_list(record, second, 1'b0);
  endfunction

  // A record, from a random start, whose prompt list differs between two sets.
  function automatic int telling_record(int first, int second);
    int start;
    start = $urandom_range(crossing_count - 1);
    for (int i = 0; i < crossing_count; i++)
      if (lists_differ((start + i) % crossing_count, first, second))
        return (start + i) % crossing_count;
    return -1;
  endfunction

  // Every crossing is strobed every second cycle with a random record, and logged with its edge 0.
  int sent_edges [$];
  int sent_records [$];

  task automatic random_traffic();
    int record;
    while (traffic_on) begin
      record = $urandom_range(crossing_count - 1);
      sent_edges.push_back(edge_number + 1);
      sent_records.push_back(record);
      send_crossing(record);
      tick();
    end
  endtask

  // Each of the 24 sectors masked alone through its register, then read back with the other register
  task automatic test_mask_sectors();
    load_case("mask_sectors");
    if (set_count != 25)
      fail($sformatf("bench: mask_sectors has %0d sets, expected 25", set_count));
    timelines_reset();
    program_set(0);
    open_clamps();
    read_masks("open");
    for (int s = 1; s < set_count; s++) begin
      if (set_word(s, 4) != int'(shadow_mask_north))
        write_mask(ADDR_SECTOR_MASK_NORTH, 12'(set_word(s, 4)));
      if (set_word(s, 5) != int'(shadow_mask_south))
        write_mask(ADDR_SECTOR_MASK_SOUTH, 12'(set_word(s, 5)));
      if (shadow_set() != s)
        fail($sformatf("bench: sector %0d written, set %0d in force", s - 1, shadow_set()));
      read_masks($sformatf("sector %0d alone", s - 1));
      next_record = 0;
      run_traffic_for(crossing_count, 2);
      drain();
    end
    write_mask(ADDR_SECTOR_MASK_SOUTH, 12'h0);
    read_masks("open again");
    next_record = 0;
    run_traffic_for(crossing_count, 2);
    drain();
  endtask

  // S0 of each tile masked alone, then all eight, over pairs across every tile boundary
  task automatic test_mask_edges();
    load_case("mask_edges");
    timelines_reset();
    program_set(0);
    open_clamps();
    sweep_sets();
    read_masks("all S0 masked");
    program_set(0);
    read_masks("open");
  endtask

  // The file's sets change one register at a time, and are walked up and back down under back-to-back traffic.
  task automatic test_mask_random();
    int order [$];
    load_case("mask_random");
    timelines_reset();
    program_set(0);
    open_clamps();
    for (int s = 1; s < set_count; s++)
      order.push_back(s);
    for (int s = set_count - 2; s >= 0; s--)
      order.push_back(s);
    traffic_on = 1'b1;
    fork
      random_traffic();
      begin
        foreach (order[i]) begin
          repeat ($urandom_range(12)) cfg_tick();
          program_set(order[i]);
          if (i % 4 == 3)
            read_masks($sformatf("set %0d under traffic", order[i]));
        end
        repeat (3) cfg_tick();
        traffic_on = 1'b0;
      end
    join
    drain();
    read_masks("after the walk");
    $display("mask walk: %0d writes, %0d crossings", order.size(), sent_edges.size());
  endtask

  // Strobes one record at W + offset for each offset, W being the serve edge of one mask write. Returns whether
  // W was known to the edge.
  task automatic write_around(input int set, input int offsets [$], output bit exact);
    logic [7:0] address;
    int record;
    int count;
    address = set_word(set, 4) != int'(shadow_mask_north) ? ADDR_SECTOR_MASK_NORTH : ADDR_SECTOR_MASK_SOUTH;
    record = telling_record(shadow_set(), set);
    if (record < 0)
      fail($sformatf("bench: no record tells set %0d from set %0d", shadow_set(), set));
    count = serve_count;
    fork
      write_mask(address, 12'(set_word(set, address == ADDR_SECTOR_MASK_NORTH ? 4 : 5)));
      begin
        wait (serve_count == count + 1);
        exact = (serve_lo == serve_hi);
        foreach (offsets[i]) begin
          while (edge_number < serve_lo + offsets[i] - 1)
            tick();
          send_crossing(record);
        end
      end
    join
    if (shadow_set() != set)
      fail($sformatf("bench: set %0d written, set %0d in force", set, shadow_set()));
    drain();
  endtask

  task automatic test_mask_timing();
    int even [$] = '{-2, 0, 2};
    int odd [$] = '{-1, 1};
    int exact_count [2];
    int between;
    int first_serve;
    int second_serve;
    bit exact;
    load_case("mask_random");
    timelines_reset();
    program_set(0);
    open_clamps();

    // one register, served at edge 0 of a crossing and at the edges before and after it
    exact_count = '{0, 0};
    for (int s = 0; s + 1 < set_count; s++) begin
      write_around(s + 1, even, exact);
      exact_count[0] += exact;
      write_around(s, odd, exact);
      exact_count[1] += exact;
      write_around(s + 1, odd, exact);
      exact_count[1] += exact;
      write_around(s, even, exact);
      exact_count[0] += exact;
      program_set(s + 1);
    end
    $display("writes served exactly at a known edge: %0d with crossings at W-2, W, W+2, %0d at W-1, W+1",
             exact_count[0], exact_count[1]);
    if (exact_count[0] < 4 || exact_count[1] < 4)
      fail("too few mask writes with a known serve edge");

    // both registers between two crossings, then with crossings between the two serve edges
    between = 0;
    for (int s = 0; s + 2 < set_count; s++) begin
      program_set(s);
      run_traffic_for(1, 2);
      program_set(s + 2);
      run_traffic_for(1, 2);
      drain();

      program_set(s);
      drain();
      sent_edges.delete();
      sent_records.delete();
      traffic_on = 1'b1;
      fork
        random_traffic();
        begin
          cfg_tick();
          program_set(s + 1);
          first_serve = serve_hi;
          repeat ($urandom_range(2)) cfg_tick();
          program_set(s + 2);
          second_serve = serve_lo;
          cfg_tick();
          traffic_on = 1'b0;
        end
      join
      drain();
      foreach (sent_edges[i])
        if (sent_edges[i] > first_serve && sent_edges[i] <= second_serve &&
            lists_differ(sent_records[i], s, s + 1) && lists_differ(sent_records[i], s + 1, s + 2))
          between++;
    end
    $display("%0d crossings between two serve edges told the middle set from both others", between);
    if (between == 0)
      fail("no crossing between two serve edges told the sets apart");
    read_masks("after the timing sweep");
  endtask

  // Rail off: the clamps are held by scan_disp_off, and the masks still act on the prompt list.
  task automatic test_mask_railoff();
    load_case("mask_random");
    timelines_reset();
    scan_disp_off = 1'b1;
    clamp_forced = 1'b1;
    program_set(0);
    write_register(ADDR_CONTROL, 32'h0);
    traffic_on = 1'b1;
    fork
      random_traffic();
      begin
        for (int s = 1; s < set_count; s++) begin
          repeat ($urandom_range(6)) cfg_tick();
          program_set(s);
        end
        read_masks("rail off");
        traffic_on = 1'b0;
      end
    join
    drain();
  endtask

  // Shift settings: both clocks at 10 ns, scan_en high and scan_disp_off low. The RTL has no scan path, so the
  // registers and the masks must work as in function, and the clamps follow scan_disp_off alone.
  task automatic test_mask_shift();
    realtime since;
    load_case("mask_random");
    timelines_reset();
    program_set(0);
    open_clamps();
    period_ns = 10.0;
    cfg_period_ns = 10.0;
    repeat (4) @(negedge cfg_clk);
    // puts cfg_clk edges 3 ns after clk edges, clear of the synchronizer's sampling edge
    since = $realtime - last_clk_rise;
    cfg_stretch_ns = 3.0 - (since / 1ns + 15.0);
    while (cfg_stretch_ns < 0.0)
      cfg_stretch_ns += 10.0;
    repeat (3) cfg_tick();
    scan_en = 1'b1;
    traffic_on = 1'b1;
    fork
      random_traffic();
      begin
        for (int s = 1; s < set_count; s++) begin
          repeat ($urandom_range(3)) cfg_tick();
          program_set(s);
          if (serve_lo != serve_hi)
            fail("bench: serve edge not known to the edge at 10 ns");
        end
        read_masks("shift settings");
        traffic_on = 1'b0;
      end
    join
    drain();
    scan_en = 1'b0;
  endtask

  // A mask access raised during a core reset and held across its end. It is served at F or F+1, on the reset
  // values, and traffic runs throughout. The reset ends 100 or 101 cycles after it begins, to put the first
  // crossing at F in one case and at F+1 in the other.
  task automatic mask_access_across_core_reset(input bit write, input logic [7:0] address, input logic [11:0] mask,
                                               input int reset_cycles);
    logic [31:0] rdata;
    int index;
    traffic_on = 1'b1;
    fork
      random_traffic();
      begin
        ticks(20);
        core_reset_begin();
        ticks(10);
        fork
          cfg_access(write, address, {20'd0, mask}, rdata);
          begin
            ticks(reset_cycles);
            core_reset_end();
            if (write) begin
              if (address == ADDR_SECTOR_MASK_NORTH)
                shadow_mask_north = mask;
              else
                shadow_mask_south = mask;
              index = par_changes;
              par_lo[index] = reset_high_edge + 5;
              par_hi[index] = reset_high_edge + 6;
              par_new[index] = shadow_set();
              par_changes++;
            end
          end
        join
        ticks(60);
        traffic_on = 1'b0;
      end
    join
    drain();
    if (reset_phase != 0)
      fail("no crossing was accepted after the core reset");
    if (rdata !== '0)
      fail($sformatf("%s of %02h across the end of a core reset: cfg_rdata %08h, expected 0",
                     write ? "write" : "read", address, rdata));
  endtask

  // A register port reset in mid-traffic, then one mask access as the first after it. A read is raised on the
  // first cfg_clk edge that samples cfg_rst_n high and is held through the end of the reset. A write is raised on
  // the second, so that the request register takes it at the third, its first edge out of reset, and its serve
  // edge is known.
  task automatic mask_access_after_port_reset(input bit write, input logic [7:0] address, input logic [11:0] mask);
    logic [31:0] rdata;
    traffic_on = 1'b1;
    fork
      random_traffic();
      begin
        repeat (2) cfg_tick();
        cfg_rst_n = 1'b0;
        cfg_in_reset = 1'b1;
        cfg_reset_edge = cfg_edge + 1;
        scramble_bus();
        repeat (4) cfg_tick();
        cfg_rst_n = 1'b1;
        ack_seen = 1'b0;
        cfg_in_reset = 1'b0;
        if (write) begin
          cfg_tick();
          write_mask(address, mask);
        end else begin
          cfg_access(1'b0, address, $urandom, rdata);
          if (rdata !== read_value(address))
            fail($sformatf("first read of %02h after a register port reset: %08h, expected %08h", address, rdata,
                           read_value(address)));
        end
        read_masks("after a register port reset");
        traffic_on = 1'b0;
      end
    join
    drain();
  endtask

  task automatic test_mask_resets();
    logic [11:0] north;
    logic [11:0] south;
    load_case("mask_resets");
    timelines_reset();
    open_clamps();
    north = 12'(set_word(3, 4));
    south = 12'(set_word(3, 5));

    // core reset in mid-traffic, with each register written and read across its end
    program_set(3);
    mask_access_across_core_reset(1'b1, ADDR_SECTOR_MASK_NORTH, north, 100);
    read_masks("north written across the end of a core reset");
    program_set(3);
    mask_access_across_core_reset(1'b0, ADDR_SECTOR_MASK_NORTH, 12'h0, 101);
    read_masks("north read across the end of a core reset");
    program_set(3);
    mask_access_across_core_reset(1'b1, ADDR_SECTOR_MASK_SOUTH, south, 101);
    read_masks("south written across the end of a core reset");
    program_set(3);
    mask_access_across_core_reset(1'b0, ADDR_SECTOR_MASK_SOUTH, 12'h0, 100);
    read_masks("south read across the end of a core reset");

    // register port reset in mid-traffic, which leaves both registers
    program_set(3);
    mask_access_after_port_reset(1'b0, ADDR_SECTOR_MASK_NORTH, 12'h0);
    mask_access_after_port_reset(1'b1, ADDR_SECTOR_MASK_NORTH, 12'h0);
    mask_access_after_port_reset(1'b0, ADDR_SECTOR_MASK_SOUTH, 12'h0);
    mask_access_after_port_reset(1'b1, ADDR_SECTOR_MASK_SOUTH, 12'h0);
    mask_access_after_port_reset(1'b1, ADDR_SECTOR_MASK_NORTH, north);
    mask_access_after_port_reset(1'b0, ADDR_SECTOR_MASK_NORTH, 12'h0);
  endtask

  // Six mask runs in one simulation, each from a reset of both domains, for a runner that takes a limited
  // list of runs. The rail-off setting goes last. The shift settings run alone, because scan_en shifts the
  // chains of a netlist.
  task automatic restart();
    ticks(DISP_LATENCY + 4);
    core_reset_begin();
    startup();
  endtask

  task automatic test_masks();
    test_mask_sectors();
    restart();
    test_mask_edges();
    restart();
    test_mask_random();
    restart();
    test_mask_timing();
    restart();
    test_mask_resets();
    restart();
    test_mask_railoff();
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    clamp_forced = 1'b0;
    startup();
    case (test_name)
      "workload": test_workload();
      "boundaries": test_boundaries();
      "invalid": test_sweep("invalid");
      "weights0": test_sweep("weights0");
      "params": test_params();
      "clamps": test_clamps();
      "railoff": test_railoff();
      "clamped": test_clamped();
      "resets": test_resets();
      "registers": test_registers();
      "cfgbus": test_cfgbus();
      "mask_sectors": test_mask_sectors();
      "mask_edges": test_mask_edges();
      "mask_random": test_mask_random();
      "mask_timing": test_mask_timing();
      "mask_resets": test_mask_resets();
      "mask_railoff": test_mask_railoff();
      "mask_shift": test_mask_shift();
      "masks": test_masks();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    ticks(4);
    $display("test %s: %0d crossings sent, %0d errors", test_name, sent_count, error_count);
    finish_bench();
  end

endmodule
