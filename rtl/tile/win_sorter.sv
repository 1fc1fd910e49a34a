// Win-count sorter that picks the best two of a tile's candidates on one rank key.
module win_sorter #(
  parameter int ENTRIES = 9,
  parameter int KEY_WIDTH = 15,
  parameter int OBJECT_WIDTH = 48,
  parameter int COUNT_WIDTH = 4,
  parameter int SELECTED = 2
) (
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     scan_en,
  input  logic [5:1]                               stage_valid,  // bit n set while stage n holds a crossing

  input  logic [ENTRIES-1:0][KEY_WIDTH-1:0]        key,          // stage 1 logic
  input  logic [ENTRIES-1:0]                       eligible,     // stage 4 logic
  input  logic [ENTRIES-1:0][OBJECT_WIDTH-1:0]     object,       // stage 5

  // BEST ENTRIES, EDGE 6
  output logic [SELECTED-1:0]                      entry_valid,
  output logic [SELECTED-1:0][OBJECT_WIDTH-1:0]    entry_object,
  output logic [SELECTED-1:0][KEY_WIDTH-1:0]       entry_key
);

  // KEY PIPELINE
  logic [ENTRIES-1:0][KEY_WIDTH-1:0] key_s2;
  logic [ENTRIES-1:0][KEY_WIDTH-1:0] key_s3;
  logic [ENTRIES-1:0][KEY_WIDTH-1:0] key_s4;
  logic [ENTRIES-1:0][KEY_WIDTH-1:0] key_s5;
  logic                              key_clk_s2;
  logic [ENTRIES-1:0]                entry_clk_s3;  // per entry, with its share of the compares
  logic [ENTRIES-1:0]                entry_clk_s4;  // per entry, with its share of the compares
  logic [ENTRIES-1:0]                entry_clk_s5;  // per entry, with its count and eligible bit

  // Stage 2 holds only the keys, 15 bits an entry, so the whole stage shares one gate.
  clock_gate u_key_clock_gate (
    .clk         (clk),
    .enable      (stage_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (key_clk_s2)
  );

  always_ff @(posedge key_clk_s2) begin
    key_s2 <= key;
  end

  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    logic [KEY_WIDTH-1:0] held_key_s3;
    logic [KEY_WIDTH-1:0] held_key_s4;
    logic [KEY_WIDTH-1:0] held_key_s5;

    clock_gate u_clock_gate_s3 (
      .clk         (clk),
      .enable      (stage_valid[2]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk_s3[index])
    );

    clock_gate u_clock_gate_s4 (
      .clk         (clk),
      .enable      (stage_valid[3]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk_s4[index])
    );

    clock_gate u_clock_gate_s5 (
      .clk         (clk),
      .enable      (stage_valid[4]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk_s5[index])
    );

    always_ff @(posedge entry_clk_s3[index]) begin
      held_key_s3 <= key_s2[index];
    end

    always_ff @(posedge entry_clk_s4[index]) begin
      held_key_s4 <= held_key_s3;
    end

    always_ff @(posedge entry_clk_s5[index]) begin
      held_key_s5 <= held_key_s4;
    end

    assign key_s3[index] = held_key_s3;
    assign key_s4[index] = held_key_s4;
    assign key_s5[index] = held_key_s5;
  end

  // KEY COMPARES
  // One compare per pair. The lower index wins a tie, so it needs only key >= the other key.
  logic [ENTRIES-1:0][ENTRIES-1:0] beats;  // [winner][loser], stage 4

  for (genvar first = 0; first < ENTRIES; first++) begin : g_first
    assign beats[first][first] = 1'b0;

    for (genvar second = first + 1; second < ENTRIES; second++) begin : g_second
      // Each compare is clocked with one of its two entries, chosen so that every entry clocks the same
      // number of compares (four of nine).
      localparam int OWNER = (second - first <= ENTRIES / 2) ? first : second;

      logic first_ahead_s3;
      logic first_ahead_s4;

      always_ff @(posedge entry_clk_s3[OWNER]) begin
        first_ahead_s3 <= key_s2[first] >= key_s2[second];
      end

      always_ff @(posedge entry_clk_s4[OWNER]) begin
        first_ahead_s4 <= first_ahead_s3;
      end

      assign beats[first][second] = first_ahead_s4;
      assign beats[second][first] = ~first_ahead_s4;
    end
  end

  // WIN COUNTS
  logic [ENTRIES-1:0][COUNT_WIDTH-1:0] count;
  logic [ENTRIES-1:0][COUNT_WIDTH-1:0] count_s5;
  logic [ENTRIES-1:0]                  eligible_s5;

  always_comb begin
    for (int loser = 0; loser < ENTRIES; loser++) begin
      count[loser] = '0;
      for (int winner = 0; winner < ENTRIES; winner++) begin
        count[loser] = count[loser] + COUNT_WIDTH'(eligible[winner] & beats[winner][loser]);
      end
    end
  end

  for (genvar index = 0; index < ENTRIES; index++) begin : g_count
    logic [COUNT_WIDTH-1:0] held_count;
    logic                   held_eligible;

    always_ff @(posedge entry_clk_s5[index]) begin
      held_count <= count[index];
      held_eligible <= eligible[index];
    end

    assign count_s5[index] = held_count;
    assign eligible_s5[index] = held_eligible;
  end

  // BEST-TWO SELECT
  logic [SELECTED-1:0][ENTRIES-1:0]      chosen;
  logic [SELECTED-1:0]                   pick_valid;
  logic [SELECTED-1:0][OBJECT_WIDTH-1:0] pick_object;
  logic [SELECTED-1:0][KEY_WIDTH-1:0]    pick_key;

  always_comb begin
    for (int slot = 0; slot < SELECTED; slot++) begin
      for (int index = 0; index < ENTRIES; index++) begin
        chosen[slot][index] = eligible_s5[index] & (count_s5[index] == COUNT_WIDTH'(slot));
      end
    end
  end

  always_comb begin
    for (int slot = 0; slot < SELECTED; slot++) begin
      pick_valid[slot] = |chosen[slot];
      pick_object[slot] = '0;
      pick_key[slot] = '0;
      for (int index = 0; index < ENTRIES; index++) begin
        pick_object[slot] = pick_object[slot] | (object[index] & {OBJECT_WIDTH{chosen[slot][index]}});
        pick_key[slot] = pick_key[slot] | (key_s5[index] & {KEY_WIDTH{chosen[slot][index]}});
      end
    end
  end

  // EDGE 6 REGISTERS
  // Each slot's gate also opens for the reset, so entry_valid clears on the edge that it always did. The
  // slot's object and key then load during the reset as well, and are reloaded before any stage reads them.
  for (genvar slot = 0; slot < SELECTED; slot++) begin : g_slot
    logic                    slot_clk;
    logic                    held_valid;
    logic [OBJECT_WIDTH-1:0] held_object;
    logic [KEY_WIDTH-1:0]    held_key;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (stage_valid[5] | rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (rst) begin
        held_valid <= 1'b0;
      end else begin
        held_valid <= pick_valid[slot];
      end
    end

    always_ff @(posedge slot_clk) begin
      held_object <= pick_object[slot];
      held_key <= pick_key[slot];
    end

    assign entry_valid[slot] = held_valid;
    assign entry_object[slot] = held_object;
    assign entry_key[slot] = held_key;
  end

endmodule
