// Merge of sixteen tile list entries into the best eight, serving both lists on alternate cycles.
module merge_unit
  import sorter_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,
  input  logic                              scan_en,

  // ENTRIES
  input  logic                              tile_list_strobe,  // u_tile0 list port, not yet registered
  input  logic                              tile_list_disp,
  input  logic [MERGE_ENTRIES-1:0]          entry_valid,       // list input registers
  input  logic [MERGE_ENTRIES*OBJ_BITS-1:0] entry_data,
  input  logic [MERGE_ENTRIES*KEY_BITS-1:0] entry_key,

  // OUTPUT LISTS
  output logic                              tx_prompt_strobe,
  output logic [OUT_LIST-1:0]               tx_prompt_valid,
  output logic [OUT_LIST*OBJ_BITS-1:0]      tx_prompt_data,
  output logic                              tx_disp_strobe,
  output logic [OUT_LIST-1:0]               tx_disp_valid,
  output logic [OUT_LIST*OBJ_BITS-1:0]      tx_disp_data
);

  localparam int PAIRS = MERGE_ENTRIES * (MERGE_ENTRIES - 1) / 2;
  localparam int RANK_BITS = 4;

  // Bit of the compare register for entries lower < upper.
  function automatic int pair_index(input int lower, input int upper);
    return lower * MERGE_ENTRIES - lower * (lower + 1) / 2 + upper - lower - 1;
  endfunction

  // Ones in a 16-bit vector whose count is at most 15, added as a tree.
  function automatic logic [RANK_BITS-1:0] count_ones(input logic [MERGE_ENTRIES-1:0] bits);
    logic [1:0] sum2 [8];
    logic [2:0] sum4 [4];
    logic [3:0] sum8 [2];
    logic [3:0] sum16;
    for (int i = 0; i < 8; i++) begin
      sum2[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      sum4[i] = {1'b0, sum2[2*i]} + {1'b0, sum2[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      sum8[i] = {1'b0, sum4[2*i]} + {1'b0, sum4[2*i+1]};
    end
    sum16 = sum8[0] + sum8[1];
    return sum16;
  endfunction

  logic                                input_prompt_q;
  logic                                input_disp_q;

  logic                                compare_prompt_q;
  logic                                compare_disp_q;
  logic [MERGE_ENTRIES-1:0]            compare_valid_q;
  logic [PAIRS-1:0]                    lower_wins_q;      // lower entry's key >= upper entry's key
  logic [MERGE_ENTRIES-1:0][OBJ_BITS-1:0] compare_data_q;

  logic [MERGE_ENTRIES-1:0]            beaten_by [MERGE_ENTRIES];
  logic                                rank_prompt_q;
  logic                                rank_disp_q;
  logic [MERGE_ENTRIES-1:0]            rank_valid_q;
  logic [MERGE_ENTRIES-1:0][RANK_BITS-1:0] rank_q;
  logic [MERGE_ENTRIES-1:0][OBJ_BITS-1:0] rank_data_q;

  logic                                select_prompt_q;
  logic                                select_disp_q;
  logic [OUT_LIST-1:0][MERGE_ENTRIES-1:0] select_q;
  logic [MERGE_ENTRIES-1:0][OBJ_BITS-1:0] select_data_q;

  logic                                compare_load;      // a list in the list input registers
  logic                                rank_load;         // a list in the compare stage
  logic                                select_load;       // a list in the rank stage

  logic [OUT_LIST-1:0]                 merged_valid;
  logic [OUT_LIST*OBJ_BITS-1:0]        merged_data;

  // LIST TYPE
  // The type is taken from u_tile0 alone, since every tile sends the same type in each cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      input_prompt_q <= 1'b0;
      input_disp_q <= 1'b0;
    end else begin
      input_prompt_q <= tile_list_strobe;
      input_disp_q <= tile_list_disp;
    end
  end

  // COMPARE
  // One gate per entry and stage. A single gate for a stage's 900 flops, which spread over the merge unit,
  // had a tree of about 200 ps behind it. A stage loads at the edge after the stage before it took a list,
  // so its gates open on that stage's type bits.
  // Entry e's compare group holds its payload, its valid bit and its compares against higher entries.
  assign compare_load = input_prompt_q | input_disp_q;

  for (genvar e = 0; e < MERGE_ENTRIES; e++) begin : g_compare
    logic compare_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (compare_load),
      .test_enable (scan_en),
      .gated_clk   (compare_clk)
    );

    for (genvar upper = e + 1; upper < MERGE_ENTRIES; upper++) begin : g_pair
      always_ff @(posedge compare_clk) begin
        lower_wins_q[pair_index(e, upper)] <= entry_key[e*KEY_BITS +: KEY_BITS] >= entry_key[upper*KEY_BITS +: KEY_BITS];
      end
    end

    always_ff @(posedge compare_clk) begin
      compare_data_q[e] <= entry_data[e*OBJ_BITS +: OBJ_BITS];
      compare_valid_q[e] <= entry_valid[e];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_prompt_q <= 1'b0;
      compare_disp_q <= 1'b0;
    end else begin
      compare_prompt_q <= input_prompt_q;
      compare_disp_q <= input_disp_q;
    end
  end

  // RANK
  // Entry f beats entry e when its key is larger, or equal with f < e.
  always_comb begin
    for (int e = 0; e < MERGE_ENTRIES; e++) begin
      for (int f = 0; f < MERGE_ENTRIES; f++) begin
        if (f < e) begin
          beaten_by[e][f] = compare_valid_q[f] & lower_wins_q[pair_index(f, e)];
        end else if (f > e) begin
          beaten_by[e][f] = compare_valid_q[f] & ~lower_wins_q[pair_index(e, f)];
        end else begin
          beaten_by[e][f] = 1'b0;
        end
      end
    end
  end

  assign rank_load = compare_prompt_q | compare_disp_q;

  for (genvar e = 0; e < MERGE_ENTRIES; e++) begin : g_rank
    logic rank_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (rank_load),
      .test_enable (scan_en),
      .gated_clk   (rank_clk)
    );

    always_ff @(posedge rank_clk) begin
      rank_q[e] <= count_ones(beaten_by[e]);
      rank_data_q[e] <= compare_data_q[e];
      rank_valid_q[e] <= compare_valid_q[e];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rank_prompt_q <= 1'b0;
      rank_disp_q <= 1'b0;
    end else begin
      rank_prompt_q <= compare_prompt_q;
      rank_disp_q <= compare_disp_q;
    end
  end

  // SELECT
  assign select_load = rank_prompt_q | rank_disp_q;

  for (genvar e = 0; e < MERGE_ENTRIES; e++) begin : g_select
    logic select_clk;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (select_load),
      .test_enable (scan_en),
      .gated_clk   (select_clk)
    );

    for (genvar r = 0; r < OUT_LIST; r++) begin : g_position
      always_ff @(posedge select_clk) begin
        select_q[r][e] <= rank_valid_q[e] & (rank_q[e] == RANK_BITS'(r));
      end
    end

    always_ff @(posedge select_clk) begin
      select_data_q[e] <= rank_data_q[e];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      select_prompt_q <= 1'b0;
      select_disp_q <= 1'b0;
    end else begin
      select_prompt_q <= rank_prompt_q;
      select_disp_q <= rank_disp_q;
    end
  end

  // PAYLOAD MUX
  always_comb begin
    merged_data = '0;
    for (int r = 0; r < OUT_LIST; r++) begin
      merged_valid[r] = |select_q[r];
      for (int e = 0; e < MERGE_ENTRIES; e++) begin
        merged_data[r*OBJ_BITS +: OBJ_BITS] = merged_data[r*OBJ_BITS +: OBJ_BITS] | ({OBJ_BITS{select_q[r][e]}} & select_data_q[e]);
      end
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      tx_prompt_strobe <= 1'b0;
      tx_prompt_valid <= '0;
      tx_prompt_data <= '0;
      tx_disp_strobe <= 1'b0;
      tx_disp_valid <= '0;
      tx_disp_data <= '0;
    end else begin
      tx_prompt_strobe <= select_prompt_q;
      tx_disp_strobe <= select_disp_q;
      if (select_prompt_q) begin
        tx_prompt_valid <= merged_valid;
        tx_prompt_data <= merged_data;
      end
      if (select_disp_q) begin
        tx_disp_valid <= merged_valid;
        tx_disp_data <= merged_data;
      end
    end
  end

endmodule
