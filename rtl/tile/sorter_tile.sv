// Ranking tile: cancellation matrix, prompt and displaced sorters and the list port of one 45-degree slice.
module sorter_tile
  import sorter_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,

  // CANDIDATES
  input  logic                                 cand_strobe,
  input  logic [TILE_CANDS-1:0]                cand_valid,
  input  logic [TILE_CANDS*CAND_BITS-1:0]      cand_data,

  // EDGE EXCHANGE
  output logic [EDGE_CANDS-1:0]                edge_out_valid,
  output logic [EDGE_CANDS*CAND_BITS-1:0]      edge_out_data,
  input  logic [EDGE_CANDS-1:0]                edge_in_valid,
  input  logic [EDGE_CANDS*CAND_BITS-1:0]      edge_in_data,
  output logic [EDGE_CANDS-1:0]                edge_kill_out,
  input  logic [EDGE_CANDS-1:0]                edge_kill_in,

  // LIST PORT
  output logic                                 list_strobe,
  output logic                                 list_disp,
  output logic [TILE_LIST-1:0]                 list_valid,
  output logic [TILE_LIST*OBJ_BITS-1:0]        list_data,
  output logic [TILE_LIST*KEY_BITS-1:0]        list_key,

  // PARAMETERS
  input  logic [ETA_WINDOW_BITS-1:0]           par_eta_window,
  input  logic [PHI_WINDOW_BITS-1:0]           par_phi_window,
  input  logic [PROMPT_WEIGHT_BITS-1:0]        par_prompt_weights,
  input  logic [DISP_WEIGHT_BITS-1:0]          par_disp_weights,

  // POWER CONTROL
  input  logic                                 ctl_disp_off,
  input  logic                                 ctl_disp_rst,

  // SCAN
  input  logic                                 scan_en,
  input  logic                                 scan_disp_off,
  input  logic [TILE_CHAINS-1:0]               scan_in,
  output logic [TILE_CHAINS-1:0]               scan_out,
  input  logic [TILE_CHAINS_DISP-1:0]          scan_in_disp,
  output logic [TILE_CHAINS_DISP-1:0]          scan_out_disp
);

  // CONTROL PORT REGISTERS
  logic rst_q;
  logic ctl_disp_off_q;
  logic ctl_disp_rst_q;

  always_ff @(posedge clk) begin
    rst_q <= rst;
    ctl_disp_off_q <= ctl_disp_off;
    ctl_disp_rst_q <= ctl_disp_rst;
  end

  // STROBE RULE AND STAGE VALIDS
  // Bit 0 is the accepted-strobe flag. A strobe right after an accepted one is dropped.
  logic [7:0] stage_valid;  // bit n set while stage n holds a crossing

  always_ff @(posedge clk) begin
    if (rst_q) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:0], cand_strobe & ~stage_valid[0]};
    end
  end

  // CANDIDATE INPUT REGISTERS
  // Four gates a candidate, one for each group of fields that placement keeps together: position and valid
  // by the matrix, track addresses, the prompt key fields (pT, quality) and the displaced key fields
  // (unconstrained pT, impact parameter, charge). Each gate drives its flops directly. cand_strobe arrives
  // 660 ps into the cycle, so it alone drives the enables, and rst_q opens the gates of reset flops through
  // the test enable, which the gate ORs with the enable. The valid bits and the S0 words are reset, so
  // edge_out is 0 once reset has acted.
  localparam int POSITION_BITS = PHI_BITS + ETA_BITS;
  localparam int ADDRESS_BITS = CAND_BITS - ADDR_LSB;
  localparam int PROMPT_FIELD_BITS = PT_BITS + QUAL_BITS;
  localparam int DISP_FIELD_BITS = UPT_BITS + IP_BITS + 2;

  logic [TILE_CANDS-1:0]                      cand_valid_s0;
  logic [TILE_CANDS-1:0][CAND_BITS-1:0]       cand_data_s0;
  logic                                       input_test_enable;

  assign input_test_enable = scan_en | rst_q;

  for (genvar index = 0; index < TILE_CANDS; index++) begin : g_input
    localparam int WORD_LSB = index * CAND_BITS;
    localparam bit RESET_WORD = index < EDGE_CANDS;

    logic [CAND_BITS-1:0]         word;
    logic                         position_clk;
    logic                         address_clk;
    logic                         prompt_clk;
    logic                         disp_clk;
    logic                         held_valid;
    logic [POSITION_BITS-1:0]     held_position;
    logic [ADDRESS_BITS-1:0]      held_address;
    logic [PROMPT_FIELD_BITS-1:0] held_prompt;
    logic [DISP_FIELD_BITS-1:0]   held_disp;

    assign word = cand_data[WORD_LSB +: CAND_BITS];

    clock_gate u_clock_gate_position (
      .clk         (clk),
      .enable      (cand_strobe),
      .test_enable (input_test_enable),
      .gated_clk   (position_clk)
    );

    clock_gate u_clock_gate_address (
      .clk         (clk),
      .enable      (cand_strobe),
      .test_enable (RESET_WORD ? input_test_enable : scan_en),
      .gated_clk   (address_clk)
    );

    clock_gate u_clock_gate_prompt (
      .clk         (clk),
      .enable      (cand_strobe),
      .test_enable (RESET_WORD ? input_test_enable : scan_en),
      .gated_clk   (prompt_clk)
    );

    clock_gate u_clock_gate_disp (
      .clk         (clk),
      .enable      (cand_strobe),
      .test_enable (RESET_WORD ? input_test_enable : scan_en),
      .gated_clk   (disp_clk)
    );

    always_ff @(posedge position_clk) begin
      if (rst_q) begin
        held_valid <= 1'b0;
      end else begin
        held_valid <= cand_valid[index];
      end
    end

    always_ff @(posedge position_clk) begin
      if (RESET_WORD && rst_q) begin
        held_position <= '0;
      end else begin
        held_position <= word[PHI_LSB +: POSITION_BITS];
      end
    end

    always_ff @(posedge address_clk) begin
      if (RESET_WORD && rst_q) begin
        held_address <= '0;
      end else begin
        held_address <= word[ADDR_LSB +: ADDRESS_BITS];
      end
    end

    always_ff @(posedge prompt_clk) begin
      if (RESET_WORD && rst_q) begin
        held_prompt <= '0;
      end else begin
        held_prompt <= {word[QUAL_LSB +: QUAL_BITS], word[PT_LSB +: PT_BITS]};
      end
    end

    always_ff @(posedge disp_clk) begin
      if (RESET_WORD && rst_q) begin
        held_disp <= '0;
      end else begin
        held_disp <= {word[CHARGE_VALID_BIT], word[CHARGE_BIT], word[IP_LSB +: IP_BITS], word[UPT_LSB +: UPT_BITS]};
      end
    end

    assign cand_valid_s0[index] = held_valid;
    assign cand_data_s0[index] = {held_address, held_disp[DISP_FIELD_BITS-1 -: 2], held_prompt[PROMPT_FIELD_BITS-1 -: QUAL_BITS],
                                  held_disp[UPT_BITS +: IP_BITS], held_disp[UPT_BITS-1:0], held_prompt[PT_BITS-1:0], held_position};
  end

  assign edge_out_valid = cand_valid_s0[EDGE_CANDS-1:0];
  assign edge_out_data = cand_data_s0[EDGE_CANDS-1:0];

  // STAGE 1, PARAMETER PORT REGISTERS
  logic [ETA_WINDOW_BITS-1:0]    eta_window_q;
  logic [PHI_WINDOW_BITS-1:0]    phi_window_q;
  logic [PROMPT_WEIGHT_BITS-1:0] prompt_weights_q;
  logic [DISP_WEIGHT_BITS-1:0]   disp_weights_q;
  logic                          parameter_clk;

  clock_gate u_parameter_clock_gate (
    .clk         (clk),
    .enable      (stage_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (parameter_clk)
  );

  always_ff @(posedge parameter_clk) begin
    eta_window_q <= par_eta_window;
    phi_window_q <= par_phi_window;
    prompt_weights_q <= par_prompt_weights;
    disp_weights_q <= par_disp_weights;
  end

  // STAGE 1, EDGE PORT REGISTERS
  // Only the fields that the matrix reads are registered.
  logic [EDGE_CANDS-1:0]                               edge_valid_s1;
  logic [EDGE_CANDS-1:0][PHI_BITS-1:0]                 edge_phi_s1;
  logic [EDGE_CANDS-1:0][ETA_BITS-1:0]                 edge_eta_s1;
  logic [EDGE_CANDS-1:0][QUAL_BITS-1:0]                edge_quality_s1;
  logic [EDGE_CANDS-1:0][STATIONS-1:0][ADDR_BITS-1:0] edge_address_s1;

  for (genvar position = 0; position < EDGE_CANDS; position++) begin : g_edge
    localparam int WORD_LSB = position * CAND_BITS;

    logic                                edge_clk;
    logic                                held_valid;
    logic [PHI_BITS-1:0]                 held_phi;
    logic [ETA_BITS-1:0]                 held_eta;
    logic [QUAL_BITS-1:0]                held_quality;
    logic [STATIONS-1:0][ADDR_BITS-1:0]  held_address;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (stage_valid[0]),
      .test_enable (scan_en),
      .gated_clk   (edge_clk)
    );

    always_ff @(posedge edge_clk) begin
      held_valid <= edge_in_valid[position];
      held_phi <= edge_in_data[WORD_LSB+PHI_LSB +: PHI_BITS];
      held_eta <= edge_in_data[WORD_LSB+ETA_LSB +: ETA_BITS];
      held_quality <= edge_in_data[WORD_LSB+QUAL_LSB +: QUAL_BITS];
      held_address <= edge_in_data[WORD_LSB+ADDR_LSB +: STATIONS*ADDR_BITS];
    end

    assign edge_valid_s1[position] = held_valid;
    assign edge_phi_s1[position] = held_phi;
    assign edge_eta_s1[position] = held_eta;
    assign edge_quality_s1[position] = held_quality;
    assign edge_address_s1[position] = held_address;
  end

  // CANDIDATE PIPELINE, STAGES 1 TO 5
  // One gate per candidate and stage. The stage 4 group takes the candidate's kill bits with it.
  logic [TILE_CANDS-1:0][CAND_BITS-1:0]  cand_s1;
  logic [TILE_CANDS-1:0]                 cand_valid_s1;
  logic [TILE_CANDS-1:0]                 cand_valid_s4;
  logic [TILE_CANDS-1:0][PARAM_BITS-1:0] object_s5;
  logic [TILE_CANDS-1:0]                 own_kill_s3;
  logic [TILE_CANDS-1:0]                 own_kill_s4;
  logic [EDGE_CANDS-1:0]                 edge_kill_in_q;

  for (genvar index = 0; index < TILE_CANDS; index++) begin : g_candidate
    logic                  clk_s1;
    logic                  clk_s2;
    logic                  clk_s3;
    logic                  clk_s4;
    logic                  clk_s5;
    logic [CAND_BITS-1:0]  held_cand_s1;
    logic                  held_valid_s1;
    logic [PARAM_BITS-1:0] held_object_s2;
    logic                  held_valid_s2;
    logic [PARAM_BITS-1:0] held_object_s3;
    logic                  held_valid_s3;
    logic [PARAM_BITS-1:0] held_object_s4;
    logic                  held_valid_s4;
    logic                  held_kill_s4;
    logic [PARAM_BITS-1:0] held_object_s5;

    clock_gate u_clock_gate_s1 (
      .clk         (clk),
      .enable      (stage_valid[0]),
      .test_enable (scan_en),
      .gated_clk   (clk_s1)
    );

    clock_gate u_clock_gate_s2 (
      .clk         (clk),
      .enable      (stage_valid[1]),
      .test_enable (scan_en),
      .gated_clk   (clk_s2)
    );

    clock_gate u_clock_gate_s3 (
      .clk         (clk),
      .enable      (stage_valid[2]),
      .test_enable (scan_en),
      .gated_clk   (clk_s3)
    );

    clock_gate u_clock_gate_s4 (
      .clk         (clk),
      .enable      (stage_valid[3]),
      .test_enable (scan_en),
      .gated_clk   (clk_s4)
    );

    clock_gate u_clock_gate_s5 (
      .clk         (clk),
      .enable      (stage_valid[4]),
      .test_enable (scan_en),
      .gated_clk   (clk_s5)
    );

    always_ff @(posedge clk_s1) begin
      held_cand_s1 <= cand_data_s0[index];
      held_valid_s1 <= cand_valid_s0[index];
    end

    always_ff @(posedge clk_s2) begin
      held_object_s2 <= held_cand_s1[PARAM_BITS-1:0];
      held_valid_s2 <= held_valid_s1;
    end

    always_ff @(posedge clk_s3) begin
      held_object_s3 <= held_object_s2;
      held_valid_s3 <= held_valid_s2;
    end

    always_ff @(posedge clk_s4) begin
      held_object_s4 <= held_object_s3;
      held_valid_s4 <= held_valid_s3;
      held_kill_s4 <= own_kill_s3[index];
    end

    always_ff @(posedge clk_s5) begin
      held_object_s5 <= held_object_s4;
    end

    // S0 candidates also register the kills that the neighbouring tile sends back for them.
    if (index < EDGE_CANDS) begin : g_kill_in
      logic held_kill_in;

      always_ff @(posedge clk_s4) begin
        held_kill_in <= edge_kill_in[index];
      end

      assign edge_kill_in_q[index] = held_kill_in;
    end

    assign cand_s1[index] = held_cand_s1;
    assign cand_valid_s1[index] = held_valid_s1;
    assign cand_valid_s4[index] = held_valid_s4;
    assign own_kill_s4[index] = held_kill_s4;
    assign object_s5[index] = held_object_s5;
  end

  // MATRIX OPERANDS
  localparam int MEMBERS = TILE_CANDS + EDGE_CANDS;

  logic [MEMBERS-1:0]                              member_valid;
  logic [MEMBERS-1:0][PHI_BITS-1:0]                member_phi;
  logic [MEMBERS-1:0][ETA_BITS-1:0]                member_eta;
  logic [MEMBERS-1:0][QUAL_BITS-1:0]               member_quality;
  logic [MEMBERS-1:0][STATIONS-1:0][ADDR_BITS-1:0] member_address;

  always_comb begin
    member_valid = {edge_valid_s1, cand_valid_s1};
    for (int index = 0; index < TILE_CANDS; index++) begin
      member_phi[index] = cand_s1[index][PHI_LSB +: PHI_BITS];
      member_eta[index] = cand_s1[index][ETA_LSB +: ETA_BITS];
      member_quality[index] = cand_s1[index][QUAL_LSB +: QUAL_BITS];
      member_address[index] = cand_s1[index][ADDR_LSB +: STATIONS*ADDR_BITS];
    end
    for (int position = 0; position < EDGE_CANDS; position++) begin
      member_phi[TILE_CANDS+position] = edge_phi_s1[position];
      member_eta[TILE_CANDS+position] = edge_eta_s1[position];
      member_quality[TILE_CANDS+position] = edge_quality_s1[position];
      member_address[TILE_CANDS+position] = edge_address_s1[position];
    end
  end

  // CANCELLATION MATRIX
  cancel_matrix u_matrix (
    .clk              (clk),
    .rst              (rst_q),
    .load_differences (stage_valid[1]),
    .load_kills       (stage_valid[2]),
    .scan_en          (scan_en),
    .valid            (member_valid),
    .phi              (member_phi),
    .eta              (member_eta),
    .quality          (member_quality),
    .address          (member_address),
    .eta_window       (eta_window_q),
    .phi_window       (phi_window_q),
    .own_kill         (own_kill_s3),
    .edge_kill        (edge_kill_out)
  );

  // Output objects carry the sector and position of their candidate above the track parameters.
  logic [TILE_CANDS-1:0][OBJ_BITS-1:0] object;

  always_comb begin
    for (int index = 0; index < TILE_CANDS; index++) begin
      object[index][PARAM_BITS-1:0] = object_s5[index];
      object[index][SRC_POS_LSB +: 2] = 2'(index % PER_SECTOR);
      object[index][SRC_SECTOR_LSB +: 2] = 2'(index / PER_SECTOR);
    end
  end

  // KILL MASK, STAGE 4
  logic [TILE_CANDS-1:0] eligible;

  assign eligible = cand_valid_s4 & ~(own_kill_s4 | {(TILE_CANDS-EDGE_CANDS)'(0), edge_kill_in_q});

  // RANKING FIELDS, STAGE 1
  logic [TILE_CANDS-1:0][QUAL_BITS-1:0] quality_s1;
  logic [TILE_CANDS-1:0][PT_BITS-1:0]   pt_s1;
  logic [TILE_CANDS-1:0][UPT_BITS-1:0]  upt_s1;
  logic [TILE_CANDS-1:0][IP_BITS-1:0]   ip_s1;

  always_comb begin
    for (int index = 0; index < TILE_CANDS; index++) begin
      quality_s1[index] = cand_s1[index][QUAL_LSB +: QUAL_BITS];
      pt_s1[index] = cand_s1[index][PT_LSB +: PT_BITS];
      upt_s1[index] = cand_s1[index][UPT_LSB +: UPT_BITS];
      ip_s1[index] = cand_s1[index][IP_LSB +: IP_BITS];
    end
  end

  // PROMPT RANKER
  logic [TILE_CANDS-1:0][KEY_BITS-1:0] prompt_key_s1;
  logic [TILE_LIST-1:0]                prompt_valid;
  logic [TILE_LIST-1:0][OBJ_BITS-1:0]  prompt_object;
  logic [TILE_LIST-1:0][KEY_BITS-1:0]  prompt_key_out;

  always_comb begin
    for (int index = 0; index < TILE_CANDS; index++) begin
      prompt_key_s1[index] = prompt_key(quality_s1[index], pt_s1[index], prompt_weights_q);
    end
  end

  win_sorter #(
    .ENTRIES      (TILE_CANDS),
    .KEY_WIDTH    (KEY_BITS),
    .OBJECT_WIDTH (OBJ_BITS),
    .SELECTED     (TILE_LIST)
  ) u_prompt_sorter (
    .clk          (clk),
    .rst          (rst_q),
    .scan_en      (scan_en),
    .stage_valid  (stage_valid[5:1]),
    .key          (prompt_key_s1),
    .eligible     (eligible),
    .object       (object),
    .entry_valid  (prompt_valid),
    .entry_object (prompt_object),
    .entry_key    (prompt_key_out)
  );

  // DISPLACED REGION
  logic                               region_clk;
  logic [TILE_LIST-1:0]               region_valid;
  logic [TILE_LIST-1:0][OBJ_BITS-1:0] region_object;
  logic [TILE_LIST-1:0][KEY_BITS-1:0] region_key;
  logic [TILE_CHAINS_DISP-1:0]        region_scan_out;

  clock_gate u_disp_clock_gate (
    .clk         (clk),
    .enable      (~ctl_disp_off_q & ~scan_disp_off),
    .test_enable (scan_en & ~scan_disp_off),
    .gated_clk   (region_clk)
  );

  disp_ranker u_disp (
    .clk           (region_clk),
    .rst           (ctl_disp_rst_q),
    .scan_en       (scan_en),
    .stage_valid   (stage_valid[6:1]),
    .quality       (quality_s1),
    .upt           (upt_s1),
    .ip            (ip_s1),
    .weights       (disp_weights_q),
    .eligible      (eligible),
    .object        (object),
    .scan_in_disp  (scan_in_disp),
    .scan_out_disp (region_scan_out),
    .out_valid     (region_valid),
    .out_object    (region_object),
    .out_key       (region_key)
  );

  // RELEASE TRACKING
  // A crossing strobed while the region is neither off nor in reset may release the clamps. The top
  // raises ctl_disp_rst in the cycle that ctl_disp_off falls, so this is the first crossing strobed
  // after the region reset.
  logic       region_ready;
  logic [6:0] stage_ready;  // crossing in stage n may release

  assign region_ready = ~ctl_disp_off_q & ~ctl_disp_rst_q;

  always_ff @(posedge clk) begin
    stage_ready <= {stage_ready[5:0], region_ready};
  end

  // CLAMP REGISTER
  logic clamp_state;

  always_ff @(posedge clk) begin
    if (rst_q | ctl_disp_off_q) begin
      clamp_state <= 1'b1;
    end else if (stage_valid[6] & stage_ready[6]) begin
      clamp_state <= 1'b0;
    end
  end

  // CLAMPS
  // The control is selected after the last flop, so shifting through ctl_disp_off_q or clamp_state
  // never opens or closes the clamps.
  localparam int CLAMP_WIDTH = TILE_CHAINS_DISP + TILE_LIST * (KEY_BITS + OBJ_BITS + 1);

  logic                                clamp;
  logic [TILE_LIST-1:0]                clamped_valid;
  logic [TILE_LIST-1:0][OBJ_BITS-1:0]  clamped_object;
  logic [TILE_LIST-1:0][KEY_BITS-1:0]  clamped_key;

  assign clamp = scan_en ? scan_disp_off : (ctl_disp_off_q | clamp_state | scan_disp_off);

  disp_clamp #(
    .WIDTH (CLAMP_WIDTH)
  ) u_disp_clamp (
    .clamp     (clamp),
    .unclamped ({region_scan_out, region_key, region_object, region_valid}),
    .clamped   ({scan_out_disp, clamped_key, clamped_object, clamped_valid})
  );

  // LIST REGISTER
  // Prompt pair at edge 7, displaced pair at edge 8, zero in every other cycle.
  logic [TILE_LIST-1:0]               list_valid_next;
  logic [TILE_LIST*OBJ_BITS-1:0]      list_data_next;
  logic [TILE_LIST*KEY_BITS-1:0]      list_key_next;

  always_comb begin
    list_valid_next = '0;
    list_data_next = '0;
    list_key_next = '0;
    if (stage_valid[6]) begin
      list_valid_next = prompt_valid;
      list_data_next = prompt_object;
      list_key_next = prompt_key_out;
    end else if (stage_valid[7]) begin
      list_valid_next = clamped_valid;
      list_data_next = clamped_object;
      list_key_next = clamped_key;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_q) begin
      list_strobe <= 1'b0;
      list_disp <= 1'b0;
      list_valid <= '0;
      list_data <= '0;
      list_key <= '0;
    end else begin
      list_strobe <= stage_valid[6];
      list_disp <= stage_valid[7];
      list_valid <= list_valid_next;
      list_data <= list_data_next;
      list_key <= list_key_next;
    end
  end

  // SCAN
  // Always-on chains are stitched after placement.
  assign scan_out = '0;

endmodule
