// Displaced ranker: displaced rank keys, their win-count sorter and the region's output registers.
module disp_ranker
  import sorter_pkg::*;
(
  input  logic                                   clk,            // region clock
  input  logic                                   rst,            // registered ctl_disp_rst
  input  logic                                   scan_en,
  input  logic [6:1]                             stage_valid,

  // CANDIDATE FIELDS
  input  logic [TILE_CANDS-1:0][QUAL_BITS-1:0]   quality,        // stage 1
  input  logic [TILE_CANDS-1:0][UPT_BITS-1:0]    upt,            // stage 1
  input  logic [TILE_CANDS-1:0][IP_BITS-1:0]     ip,             // stage 1
  input  logic [DISP_WEIGHT_BITS-1:0]            weights,
  input  logic [TILE_CANDS-1:0]                  eligible,       // stage 4 logic
  input  logic [TILE_CANDS-1:0][OBJ_BITS-1:0]    object,         // stage 5

  // SCAN
  input  logic [TILE_CHAINS_DISP-1:0]            scan_in_disp,
  output logic [TILE_CHAINS_DISP-1:0]            scan_out_disp,

  // OUTPUT REGISTERS, EDGE 7
  output logic [TILE_LIST-1:0]                   out_valid,
  output logic [TILE_LIST-1:0][OBJ_BITS-1:0]     out_object,
  output logic [TILE_LIST-1:0][KEY_BITS-1:0]     out_key
);

  // DISPLACED KEYS
  logic [TILE_CANDS-1:0][KEY_BITS-1:0] key;

  always_comb begin
    for (int index = 0; index < TILE_CANDS; index++) begin
      key[index] = disp_key(quality[index], upt[index], ip[index], weights);
    end
  end

  // SORTER
  logic [TILE_LIST-1:0]               entry_valid;
  logic [TILE_LIST-1:0][OBJ_BITS-1:0] entry_object;
  logic [TILE_LIST-1:0][KEY_BITS-1:0] entry_key;

  win_sorter #(
    .ENTRIES      (TILE_CANDS),
    .KEY_WIDTH    (KEY_BITS),
    .OBJECT_WIDTH (OBJ_BITS),
    .SELECTED     (TILE_LIST)
  ) u_sorter (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .stage_valid  (stage_valid[5:1]),
    .key          (key),
    .eligible     (eligible),
    .object       (object),
    .entry_valid  (entry_valid),
    .entry_object (entry_object),
    .entry_key    (entry_key)
  );

  // OUTPUT REGISTERS
  // As in the sorter, each slot's gate also opens for the reset, and the object and key load with it.
  for (genvar slot = 0; slot < TILE_LIST; slot++) begin : g_slot
    logic                slot_clk;
    logic                held_valid;
    logic [OBJ_BITS-1:0] held_object;
    logic [KEY_BITS-1:0] held_key;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (stage_valid[6] | rst),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (rst) begin
        held_valid <= 1'b0;
      end else begin
        held_valid <= entry_valid[slot];
      end
    end

    always_ff @(posedge slot_clk) begin
      held_object <= entry_object[slot];
      held_key <= entry_key[slot];
    end

    assign out_valid[slot] = held_valid;
    assign out_object[slot] = held_object;
    assign out_key[slot] = held_key;
  end

  // Scan inputs stay open here, and the chains are stitched after placement.
  assign scan_out_disp = '0;

endmodule
