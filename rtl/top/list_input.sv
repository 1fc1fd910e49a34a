// Spine input register for one tile's list port.
module list_input
  import sorter_pkg::*;
(
  input  logic                          clk,
  input  logic                          load,         // list_strobe | list_disp of u_tile0, not registered
  input  logic                          scan_en,
  input  logic [TILE_LIST-1:0]          list_valid,
  input  logic [TILE_LIST*OBJ_BITS-1:0] list_data,
  input  logic [TILE_LIST*KEY_BITS-1:0] list_key,
  output logic [TILE_LIST-1:0]          entry_valid,
  output logic [TILE_LIST*OBJ_BITS-1:0] entry_data,
  output logic [TILE_LIST*KEY_BITS-1:0] entry_key
);

  logic list_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (list_clk)
  );

  // The registers hold the last displaced pair between crossings and have no reset. The merge unit's
  // compare stage reads them only at the edge after a load.
  always_ff @(posedge list_clk) begin
    entry_valid <= list_valid;
    entry_data <= list_data;
    entry_key <= list_key;
  end

endmodule
