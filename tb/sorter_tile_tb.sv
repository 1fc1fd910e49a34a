// Self-checking testbench of the ranking tile at its own ports, against a cycle model of the tile port rules.
module sorter_tile_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sorter_pkg::*;

  localparam int MEMBERS = TILE_CANDS + EDGE_CANDS;  // own candidates, then E
  localparam int SLOTS = 16;                         // crossings in flight, by edge 0 modulo 16
  localparam int PROMPT_EDGE = 7;
  localparam int DISP_EDGE = 8;
  localparam int EDGE_KILL_EDGE = 3;
  localparam int KILL_IN_EDGE = 4;
  localparam int SERVE_SPACING = 100;                // clk edges between two register serves, at least
  localparam int ADDR_TOP = ADDR_LSB + STATIONS * ADDR_BITS - 1;
  localparam logic [PROMPT_WEIGHT_BITS-1:0] PROMPT_WEIGHTS_RESET = 8'h1F;
  localparam logic [DISP_WEIGHT_BITS-1:0] DISP_WEIGHTS_RESET = 12'h11F;

  // CLOCK
  real period_ns = 0.924;
  logic clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5 * 1ns) clk = 1'b1;
      #(period_ns * 0.5 * 1ns) clk = 1'b0;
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

  // RUN CONTROL
  int seed = 1;
  int watchdog_cycles = 200000;
  int edge_count = 0;

  task automatic finish_fail();
    $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    #(watchdog_cycles * period_ns * 1ns);
    $display("watchdog: still running after %0d cycles, at edge %0d", watchdog_cycles, edge_count);
    finish_fail();
  end

  // MODEL STATE
  logic rst_q = 1'b0;                 // pin registers of the tile
  logic accepted_q = 1'b0;
  logic off_q = 1'b1;
  logic region_rst_q = 1'b0;
  logic clamp_q = 1'b1;               // clamp register: set by reset and DISP_OFF, cleared by a release

  typedef enum int {RELEASE_NONE, RELEASE_RESET, RELEASE_WAIT, RELEASE_CROSSING} release_state_t;
  release_state_t release_state = RELEASE_NONE;
  logic region_reset_seen = 1'b0;
  int release_edge = 0;

  logic                      slot_alive [SLOTS];
  int                        slot_start [SLOTS];
  logic [MEMBERS-1:0]        slot_valid [SLOTS];
  logic [CAND_BITS-1:0]      slot_word [SLOTS][MEMBERS];
  logic [ETA_WINDOW_BITS-1:0] slot_eta_window [SLOTS];
  logic [PHI_WINDOW_BITS-1:0] slot_phi_window [SLOTS];
  logic [PROMPT_WEIGHT_BITS-1:0] slot_prompt_weights [SLOTS];
  logic [DISP_WEIGHT_BITS-1:0] slot_disp_weights [SLOTS];
  logic [MEMBERS-1:0]        slot_kill [SLOTS];
  logic [TILE_LIST-1:0]      slot_prompt_valid [SLOTS];
  logic [TILE_LIST*OBJ_BITS-1:0] slot_prompt_data [SLOTS];
  logic [TILE_LIST*KEY_BITS-1:0] slot_prompt_key [SLOTS];
  logic [TILE_LIST-1:0]      slot_disp_valid [SLOTS];
  logic [TILE_LIST*OBJ_BITS-1:0] slot_disp_data [SLOTS];
  logic [TILE_LIST*KEY_BITS-1:0] slot_disp_key [SLOTS];

  // EXPECTED OUTPUTS
  logic                            reset_edge = 1'b0;
  logic                            edge_out_load = 1'b0;
  logic                            expect_list_strobe = 1'b0;
  logic                            expect_list_disp = 1'b0;
  logic [TILE_LIST-1:0]            expect_list_valid = '0;
  logic [TILE_LIST*OBJ_BITS-1:0]   expect_list_data = '0;
  logic [TILE_LIST*KEY_BITS-1:0]   expect_list_key = '0;
  logic [EDGE_CANDS-1:0]           expect_edge_out_valid = '0;
  logic [EDGE_CANDS*CAND_BITS-1:0] expect_edge_out_data = '0;
  logic [EDGE_CANDS-1:0]           learn_edge_out_data = '0;  // loaded words whose valid bit is 0
  logic [EDGE_CANDS-1:0]           expect_edge_kill_out = '0;
  string                           list_note = "";
  int                              edge_out_origin = 0;       // edge of the last load or reset
  string                           edge_kill_note = "";

  // STATISTICS
  int accepted_count = 0;
  int dropped_count = 0;
  int reset_strobe_count = 0;
  int reset_count = 0;
  int release_count = 0;
  int clamp_count = 0;
  int prompt_entries = 0;
  int disp_lists_open = 0;
  int disp_entries_open = 0;
  int disp_lists_clamped = 0;
  int edge_kills = 0;
  int lost_crossings = 0;                 // crossings in flight at a reset

  // CANCELLATION AND RANKING
  function automatic logic pair_matches(input logic [CAND_BITS-1:0] low, input logic [CAND_BITS-1:0] high,
                                        input logic [ETA_WINDOW_BITS-1:0] eta_window,
                                        input logic [PHI_WINDOW_BITS-1:0] phi_window);
    int eta_low;
    int eta_high;
    int eta_distance;
    int phi_distance;
    if (|low[ADDR_TOP:ADDR_LSB] && |high[ADDR_TOP:ADDR_LSB]) begin
      for (int s = 0; s < STATIONS; s++)
        if (low[ADDR_LSB+ADDR_BITS*s +: ADDR_BITS] == high[ADDR_LSB+ADDR_BITS*s +: ADDR_BITS] &&
            low[ADDR_LSB+ADDR_BITS*s +: ADDR_BITS] != '0)
          return 1'b1;
      return 1'b0;
    end
    eta_low = int'($signed(low[ETA_LSB +: ETA_BITS]));
    eta_high = int'($signed(high[ETA_LSB +: ETA_BITS]));
    eta_distance = eta_high - eta_low;
    if (eta_distance < 0)
      eta_distance = -eta_distance;
    phi_distance = (int'(high[PHI_LSB +: PHI_BITS]) - int'(low[PHI_LSB +: PHI_BITS])) & 1023;
    if (phi_distance >= 512)
      phi_distance = 1024 - phi_distance;
    return eta_distance <= int'(eta_window) && phi_distance <= int'(phi_window);
  endfunction

  task automatic judge_pairs(input int slot);
    logic [MEMBERS-1:0] kill;
    int low;
    int high;
    kill = '0;
    for (int sector = 0; sector < SECTORS; sector++)
      for (int i = 0; i < PER_SECTOR; i++)
        for (int j = 0; j < PER_SECTOR; j++) begin
          low = PER_SECTOR * sector + i;
          high = PER_SECTOR * (sector + 1) + j;
          if (slot_valid[slot][low] && slot_valid[slot][high] &&
              pair_matches(slot_word[slot][low], slot_word[slot][high],
                           slot_eta_window[slot], slot_phi_window[slot])) begin
            if (slot_word[slot][low][QUAL_LSB +: QUAL_BITS] >= slot_word[slot][high][QUAL_LSB +: QUAL_BITS])
              kill[high] = 1'b1;
            else
              kill[low] = 1'b1;
          end
        end
    slot_kill[slot] = kill;
  endtask

  function automatic int key_of(input logic [CAND_BITS-1:0] word, input int slot, input bit displaced);
    int quality;
    quality = int'(word[QUAL_LSB +: QUAL_BITS]);
    if (!displaced)
      return 64 * int'(slot_prompt_weights[slot][3:0]) * quality
             + int'(slot_prompt_weights[slot][7:4]) * int'(word[PT_LSB +: PT_BITS]);
    return 64 * int'(slot_disp_weights[slot][3:0]) * quality
           + int'(slot_disp_weights[slot][7:4]) * int'(word[UPT_LSB +: UPT_BITS])
           + 16 * int'(slot_disp_weights[slot][11:8]) * int'(word[IP_LSB +: IP_BITS]);
  endfunction

  task automatic rank_slot(input int slot, input logic [EDGE_CANDS-1:0] kill_in, input bit displaced);
    logic [TILE_CANDS-1:0] eligible;
    int key [TILE_CANDS];
    int count;
    logic [TILE_LIST-1:0] valid;
    logic [TILE_LIST*OBJ_BITS-1:0] data;
    logic [TILE_LIST*KEY_BITS-1:0] keys;
    logic [OBJ_BITS-1:0] object;
    eligible = slot_valid[slot][TILE_CANDS-1:0] & ~slot_kill[slot][TILE_CANDS-1:0];
    eligible[EDGE_CANDS-1:0] = eligible[EDGE_CANDS-1:0] & ~kill_in;
    for (int i = 0; i < TILE_CANDS; i++)
      key[i] = key_of(slot_word[slot][i], slot, displaced);
    valid = '0;
    data = '0;
    keys = '0;
    for (int i = 0; i < TILE_CANDS; i++) begin
      if (!eligible[i])
        continue;
      count = 0;
      for (int j = 0; j < TILE_CANDS; j++)
        if (eligible[j] && (key[j] > key[i] || (key[j] == key[i] && j < i)))
          count++;
      if (count < TILE_LIST) begin
        object = '0;
        object[PARAM_BITS-1:0] = slot_word[slot][i][PARAM_BITS-1:0];
        object[SRC_POS_LSB +: 2] = 2'(i % PER_SECTOR);
        object[SRC_SECTOR_LSB +: 2] = 2'(i / PER_SECTOR);
        valid[count] = 1'b1;
        data[OBJ_BITS*count +: OBJ_BITS] = object;
        keys[KEY_BITS*count +: KEY_BITS] = KEY_BITS'(key[i]);
      end
    end
    if (displaced) begin
      slot_disp_valid[slot] = valid;
      slot_disp_data[slot] = data;
      slot_disp_key[slot] = keys;
    end else begin
      slot_prompt_valid[slot] = valid;
      slot_prompt_data[slot] = data;
      slot_prompt_key[slot] = keys;
    end
  endtask

  // MODEL EDGE
  // Inputs change only at the falling edge, so the model reads the values that the tile samples.
  always @(posedge clk) begin
    int slot;
    int age;
    logic accepted;
    logic clamp_control;
    logic region_reset_edge;

    edge_count++;
    reset_edge = rst_q;
    clamp_control = off_q | clamp_q;
    region_reset_edge = region_rst_q;

    // strobe rule
    accepted = cand_strobe && !reset_edge && !accepted_q;
    if (cand_strobe) begin
      if (reset_edge)
        reset_strobe_count++;
      else if (accepted)
        accepted_count++;
      else
        dropped_count++;
    end

    // edge outputs
    edge_out_load = 1'b0;
    learn_edge_out_data = '0;
    if (reset_edge) begin
      expect_edge_out_valid = '0;
      expect_edge_out_data = '0;
      edge_out_origin = edge_count;
    end else if (cand_strobe) begin
      edge_out_load = 1'b1;
      edge_out_origin = edge_count;
      expect_edge_out_valid = cand_valid[EDGE_CANDS-1:0];
      expect_edge_out_data = cand_data[EDGE_CANDS*CAND_BITS-1:0];
      learn_edge_out_data = ~cand_valid[EDGE_CANDS-1:0];
    end

    // crossings in flight
    expect_list_strobe = 1'b0;
    expect_list_disp = 1'b0;
    expect_list_valid = '0;
    expect_list_data = '0;
    expect_list_key = '0;
    list_note = "";
    for (int i = 0; i < SLOTS; i++) begin
      if (!slot_alive[i])
        continue;
      age = edge_count - slot_start[i];
      if (reset_edge) begin
        if (age <= DISP_EDGE)
          lost_crossings++;
        slot_alive[i] = 1'b0;
        continue;
      end
      case (age)
        1: begin
          slot_valid[i][MEMBERS-1:TILE_CANDS] = edge_in_valid;
          for (int p = 0; p < EDGE_CANDS; p++)
            slot_word[i][TILE_CANDS+p] = edge_in_data[CAND_BITS*p +: CAND_BITS];
          slot_eta_window[i] = par_eta_window;
          slot_phi_window[i] = par_phi_window;
          slot_prompt_weights[i] = par_prompt_weights;
          slot_disp_weights[i] = par_disp_weights;
        end
        EDGE_KILL_EDGE: begin
          judge_pairs(i);
          expect_edge_kill_out = slot_kill[i][MEMBERS-1:TILE_CANDS];
          edge_kill_note = $sformatf("loaded at edge %0d for the crossing with edge 0 at %0d", edge_count,
                                     slot_start[i]);
          if (expect_edge_kill_out != '0)
            edge_kills++;
        end
        KILL_IN_EDGE: begin
          rank_slot(i, edge_kill_in, 1'b0);
          rank_slot(i, edge_kill_in, 1'b1);
        end
        PROMPT_EDGE: begin
          expect_list_strobe = 1'b1;
          expect_list_valid = slot_prompt_valid[i];
          expect_list_data = slot_prompt_data[i];
          expect_list_key = slot_prompt_key[i];
          list_note = $sformatf("prompt list of the crossing with edge 0 at %0d", slot_start[i]);
          if (slot_prompt_valid[i] != '0)
            prompt_entries++;
        end
        DISP_EDGE: begin
          expect_list_disp = 1'b1;
          if (clamp_control) begin
            list_note = $sformatf("displaced list of the crossing with edge 0 at %0d, clamped", slot_start[i]);
            disp_lists_clamped++;
          end else begin
            expect_list_valid = slot_disp_valid[i];
            expect_list_data = slot_disp_data[i];
            expect_list_key = slot_disp_key[i];
            list_note = $sformatf("displaced list of the crossing with edge 0 at %0d, open", slot_start[i]);
            disp_lists_open++;
            if (slot_disp_valid[i] != '0)
              disp_entries_open++;
          end
          slot_alive[i] = 1'b0;
        end
        default: ;
      endcase
    end
    if (reset_edge) begin
      expect_edge_kill_out = '0;
      edge_kill_note = $sformatf("reset at edge %0d", edge_count);
    end
    if (accepted) begin
      slot = edge_count % SLOTS;
      slot_alive[slot] = 1'b1;
      slot_start[slot] = edge_count;
      slot_valid[slot] = '0;
      slot_valid[slot][TILE_CANDS-1:0] = cand_valid;
      for (int c = 0; c < TILE_CANDS; c++)
        slot_word[slot][c] = cand_data[CAND_BITS*c +: CAND_BITS];
    end

    // clamp register and release sequence
    if (reset_edge) begin
      clamp_q = 1'b1;
      release_state = RELEASE_NONE;
    end else if (off_q) begin
      clamp_q = 1'b1;
      release_state = RELEASE_NONE;
    end else begin
      if (release_state == RELEASE_RESET) begin
        if (region_reset_edge)
          region_reset_seen = 1'b1;
        else if (region_reset_seen)
          release_state = RELEASE_WAIT;
      end
      if (release_state == RELEASE_WAIT && accepted) begin
        release_state = RELEASE_CROSSING;
        release_edge = edge_count + PROMPT_EDGE;
      end else if (release_state == RELEASE_CROSSING && edge_count == release_edge) begin
        clamp_q = 1'b0;
        release_state = RELEASE_NONE;
      end
    end
    if (off_q && !ctl_disp_off && !reset_edge) begin
      release_state = RELEASE_RESET;
      region_reset_seen = 1'b0;
    end

    // pin registers
    rst_q = rst;
    accepted_q = accepted;
    off_q = ctl_disp_off;
    region_rst_q = ctl_disp_rst;
  end

  // CHECKS
  logic checking = 1'b0;
  int mismatch_count = 0;

  task automatic mismatch(input string port, input logic [255:0] expected, input logic [255:0] seen,
                         input string note);
    mismatch_count++;
    $display("edge %0d: %s expected %0h, seen %0h (%s)", edge_count, port, expected, seen,
             reset_edge ? "in reset" : note);
  endtask

  // Called at the falling edge after each clk edge, when the tile's registers have settled.
  task automatic check_outputs();
    string list_text;
    string edge_out_text;
    if (reset_edge)
      checking = 1'b1;
    if (!checking)
      return;
    list_text = list_note == "" ? "no list due" : list_note;
    edge_out_text = $sformatf("%s at edge %0d", edge_out_load ? "loaded" : "held since its load or reset",
                              edge_out_origin);
    for (int p = 0; p < EDGE_CANDS; p++)
      if (learn_edge_out_data[p])
        expect_edge_out_data[CAND_BITS*p +: CAND_BITS] = edge_out_data[CAND_BITS*p +: CAND_BITS];
    learn_edge_out_data = '0;
    if (list_strobe !== expect_list_strobe)
      mismatch("list_strobe", 256'(expect_list_strobe), 256'(list_strobe), list_text);
    if (list_disp !== expect_list_disp)
      mismatch("list_disp", 256'(expect_list_disp), 256'(list_disp), list_text);
    if (list_valid !== expect_list_valid)
      mismatch("list_valid", 256'(expect_list_valid), 256'(list_valid), list_text);
    if (list_data !== expect_list_data)
      mismatch("list_data", 256'(expect_list_data), 256'(list_data), list_text);
    if (list_key !== expect_list_key)
      mismatch("list_key", 256'(expect_list_key), 256'(list_key), list_text);
    if (edge_out_valid !== expect_edge_out_valid)
      mismatch("edge_out_valid", 256'(expect_edge_out_valid), 256'(edge_out_valid), edge_out_text);
    if (edge_out_data !== expect_edge_out_data)
      mismatch("edge_out_data", 256'(expect_edge_out_data), 256'(edge_out_data), edge_out_text);
    if (edge_kill_out !== expect_edge_kill_out)
      mismatch("edge_kill_out", 256'(expect_edge_kill_out), 256'(edge_kill_out), edge_kill_note);
    if (mismatch_count != 0)
      finish_fail();
  endtask

  // STIMULUS
  typedef enum int {STROBES_IDLE, STROBES_ALTERNATE, STROBES_HELD, STROBES_RANDOM} strobe_mode_t;
  strobe_mode_t strobe_mode = STROBES_IDLE;
  int strobe_percent = 50;
  int valid_percent = 60;
  int kill_in_percent = 25;
  logic alternate_phase = 1'b0;
  int cluster_phi = 0;
  int cluster_eta = 0;
  int last_serve = -SERVE_SPACING;
  int reset_end = 0;

  function automatic logic [CAND_BITS-1:0] random_word();
    logic [CAND_BITS-1:0] word;
    int choice;
    word = {$urandom, $urandom, $urandom};
    if ($urandom_range(3) != 0)
      word[PHI_LSB +: PHI_BITS] = PHI_BITS'(cluster_phi + $urandom_range(16) - 8);
    if ($urandom_range(3) != 0)
      word[ETA_LSB +: ETA_BITS] = ETA_BITS'(cluster_eta + $urandom_range(16) - 8);
    if ($urandom_range(3) == 0)
      word[PT_LSB +: PT_BITS] = PT_BITS'(40 + $urandom_range(1));
    if ($urandom_range(3) == 0)
      word[UPT_LSB +: UPT_BITS] = UPT_BITS'(40 + $urandom_range(1));
    if ($urandom_range(2) == 0)
      word[QUAL_LSB +: QUAL_BITS] = QUAL_BITS'(7 + $urandom_range(1));
    if ($urandom_range(1) == 0)
      word[ADDR_TOP:ADDR_LSB] = '0;
    else
      for (int s = 0; s < STATIONS; s++) begin
        choice = $urandom_range(7);
        if (choice < 3)
          word[ADDR_LSB+ADDR_BITS*s +: ADDR_BITS] = '0;
        else if (choice < 6)
          word[ADDR_LSB+ADDR_BITS*s +: ADDR_BITS] = ADDR_BITS'(choice - 2);
      end
    return word;
  endfunction

  function automatic logic [ETA_WINDOW_BITS-1:0] random_eta_window();
    case ($urandom_range(3))
      0: return '0;
      1: return ETA_WINDOW_BITS'($urandom_range(16));
      2: return '1;
      default: return ETA_WINDOW_BITS'($urandom);
    endcase
  endfunction

  function automatic logic [PHI_WINDOW_BITS-1:0] random_phi_window();
    case ($urandom_range(4))
      0: return '0;
      1: return PHI_WINDOW_BITS'($urandom_range(16));
      2: return '1;
      3: return PHI_WINDOW_BITS'(511 + $urandom_range(1));
      default: return PHI_WINDOW_BITS'($urandom);
    endcase
  endfunction

  task automatic random_parameters();
    par_eta_window = random_eta_window();
    par_phi_window = random_phi_window();
    case ($urandom_range(3))
      0: par_prompt_weights = PROMPT_WEIGHTS_RESET;
      1: par_prompt_weights = '0;
      default: par_prompt_weights = PROMPT_WEIGHT_BITS'($urandom);
    endcase
    case ($urandom_range(3))
      0: par_disp_weights = DISP_WEIGHTS_RESET;
      1: par_disp_weights = '0;
      default: par_disp_weights = DISP_WEIGHT_BITS'($urandom);
    endcase
  endtask

  // The top changes par_* only after the edge of an accepted strobe, and holds them until the next.
  task automatic drive_inputs();
    case (strobe_mode)
      STROBES_IDLE: cand_strobe = 1'b0;
      STROBES_ALTERNATE: begin
        alternate_phase = ~alternate_phase;
        cand_strobe = alternate_phase;
      end
      STROBES_HELD: cand_strobe = 1'b1;
      default: cand_strobe = $urandom_range(99) < strobe_percent;
    endcase
    if ($urandom_range(4) == 0) begin
      cluster_phi = $urandom_range(1023);
      cluster_eta = $urandom_range(511);
    end
    for (int c = 0; c < TILE_CANDS; c++) begin
      cand_valid[c] = $urandom_range(99) < valid_percent;
      cand_data[CAND_BITS*c +: CAND_BITS] = random_word();
    end
    for (int p = 0; p < EDGE_CANDS; p++) begin
      edge_in_valid[p] = $urandom_range(99) < valid_percent;
      edge_in_data[CAND_BITS*p +: CAND_BITS] = random_word();
    end
    edge_kill_in = $urandom_range(99) < kill_in_percent ? EDGE_CANDS'($urandom) : '0;
    if (accepted_q && $urandom_range(2) == 0)
      random_parameters();
  endtask

  task automatic next_cycle();
    @(negedge clk);
    check_outputs();
    drive_inputs();
  endtask

  task automatic cycles(input int count);
    repeat (count) next_cycle();
  endtask

  task automatic random_traffic();
    strobe_mode = strobe_mode_t'($urandom_range(3));
    strobe_percent = 20 + $urandom_range(70);
    case ($urandom_range(3))
      0: valid_percent = 10;
      1: valid_percent = 90;
      default: valid_percent = 50;
    endcase
    kill_in_percent = $urandom_range(1) == 0 ? 0 : 30;
  endtask

  // POWER CONTROL
  // Two serves are a whole four-phase handshake apart, about six cfg_clk cycles or 130 clk cycles, so
  // ctl_disp_off changes at most once per SERVE_SPACING edges. The tile samples it at W+2.
  function automatic bit serve_allowed();
    return edge_count - 1 - last_serve >= SERVE_SPACING && edge_count - reset_end >= 3 && !rst;
  endfunction

  task automatic wait_for_serve();
    while (!serve_allowed())
      next_cycle();
  endtask

  // The region reset rises in the cycle that DISP_OFF falls and stays for four edges.
  task automatic release_clamps();
    last_serve = edge_count - 1;
    ctl_disp_off = 1'b0;
    ctl_disp_rst = 1'b1;
    release_count++;
    cycles(4);
    ctl_disp_rst = 1'b0;
  endtask

  task automatic set_clamps();
    last_serve = edge_count - 1;
    ctl_disp_off = 1'b1;
    clamp_count++;
  endtask

  task automatic open_clamps();
    wait_for_serve();
    release_clamps();
    strobe_mode = STROBES_ALTERNATE;
    while (clamp_q || off_q)
      next_cycle();
  endtask

  // CORE RESET
  // The top's DISP_OFF returns to 1 at the first reset edge and reaches the tile pin one or two
  // edges later. Reset is held at least three cycles, as rst_n is at the chip.
  task automatic core_reset(input int hold);
    int off_edge;
    off_edge = 2 + $urandom_range(1);
    rst = 1'b1;
    reset_count++;
    for (int cycle = 1; cycle <= hold; cycle++) begin
      next_cycle();
      if (cycle == off_edge) begin
        ctl_disp_off = 1'b1;
        par_eta_window = '0;
        par_phi_window = '0;
        par_prompt_weights = PROMPT_WEIGHTS_RESET;
        par_disp_weights = DISP_WEIGHTS_RESET;
      end
    end
    rst = 1'b0;
    reset_end = edge_count + 1;
  endtask

  // An isolated crossing at edge 0, then rst first sampled high at edge 0 + offset.
  task automatic reset_after_crossing(input int offset, input strobe_mode_t background);
    strobe_mode = STROBES_IDLE;
    cycles(10);
    cand_strobe = 1'b1;
    strobe_mode = background;
    alternate_phase = 1'b1;
    cycles(offset);
    core_reset(3 + $urandom_range(7));
    random_traffic();
    cycles(2 + $urandom_range(20));
  endtask

  // A release crossing, then DISP_OFF seen again at its edge 0 + offset.
  task automatic cancel_near_release(input int offset);
    wait_for_serve();
    release_clamps();
    strobe_mode = STROBES_IDLE;
    while (edge_count - 1 - last_serve < SERVE_SPACING - offset + 1)
      next_cycle();
    cand_strobe = 1'b1;
    strobe_mode = STROBES_ALTERNATE;
    alternate_phase = 1'b1;
    cycles(offset);
    set_clamps();
    random_traffic();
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
    if ($urandom_range(2) == 0)
      core_reset(3 + $urandom_range(9));
  endtask

  // SEQUENCE
  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int i = 0; i < SLOTS; i++)
      slot_alive[i] = 1'b0;

    // first reset
    rst = 1'b1;
    cycles(6);
    rst = 1'b0;
    reset_end = edge_count + 1;
    cycles(4);

    // reset offsets
    for (int offset = 0; offset <= DISP_EDGE + 4; offset++)
      for (int background = 0; background < 8; background++) begin
        if (background % 2 == 1)
          open_clamps();
        reset_after_crossing(offset, strobe_mode_t'(background / 2));
      end

    // release against DISP_OFF
    for (int offset = 3; offset <= 10; offset++) begin
      cancel_near_release(offset);
      cancel_near_release(offset);
    end

    // random traffic, releases and resets
    repeat (200)
      random_episode();

    strobe_mode = STROBES_IDLE;
    cycles(2 * SLOTS);

    $display("edges %0d, strobes accepted %0d, dropped %0d, in reset %0d", edge_count, accepted_count,
             dropped_count, reset_strobe_count);
    $display("resets %0d with %0d crossings lost, DISP_OFF writes of 0 %0d and of 1 %0d", reset_count,
             lost_crossings, release_count, clamp_count);
    $display("prompt lists with entries %0d, displaced lists open %0d (%0d with entries), clamped %0d, edge kills %0d",
             prompt_entries, disp_lists_open, disp_entries_open, disp_lists_clamped, edge_kills);
    if (prompt_entries < 100 || disp_entries_open < 100 || disp_lists_clamped < 100 || edge_kills < 50 ||
        lost_crossings < 50 || dropped_count < 100 || reset_strobe_count < 20) begin
      $display("too little exercised at edge %0d", edge_count);
      finish_fail();
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
