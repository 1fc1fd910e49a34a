// Cancellation matrix of one tile: pair comparators over S0xS1, S1xS2 and S2xE and the kill registers of edge 3.
module cancel_matrix
  import sorter_pkg::*;
(
  input  logic                                                          clk,
  input  logic                                                          rst,
  input  logic                                                          load_differences,  // stage 1 holds a crossing
  input  logic                                                          load_kills,        // stage 2 holds a crossing
  input  logic                                                          scan_en,

  // CANDIDATES 0 TO 8 AND EDGE CANDIDATES AS 9 TO 11, STAGE 1
  input  logic [TILE_CANDS+EDGE_CANDS-1:0]                              valid,
  input  logic [TILE_CANDS+EDGE_CANDS-1:0][PHI_BITS-1:0]                phi,
  input  logic [TILE_CANDS+EDGE_CANDS-1:0][ETA_BITS-1:0]                eta,
  input  logic [TILE_CANDS+EDGE_CANDS-1:0][QUAL_BITS-1:0]               quality,
  input  logic [TILE_CANDS+EDGE_CANDS-1:0][STATIONS-1:0][ADDR_BITS-1:0] address,

  input  logic [ETA_WINDOW_BITS-1:0]                                    eta_window,
  input  logic [PHI_WINDOW_BITS-1:0]                                    phi_window,

  // KILLS, EDGE 3
  output logic [TILE_CANDS-1:0]                                         own_kill,
  output logic [EDGE_CANDS-1:0]                                         edge_kill
);

  localparam int MEMBERS = TILE_CANDS + EDGE_CANDS;

  // BUILT FORM
  // Only the one-pass matrix exists: with fewer units, pairs PAIR_UNITS to 26 would go unjudged.
  if (PAIR_UNITS != LOGICAL_PAIRS) begin : g_unbuilt
    $fatal(1, "cancel_matrix: PAIR_UNITS = %0d is not built; only the one-pass form, %0d units, is",
           PAIR_UNITS, LOGICAL_PAIRS);
  end

  // PAIR TABLE
  // Pair n belongs to group n/9 (S0xS1, S1xS2, S2xE). Within a group the lower member runs over the
  // lower sector's positions and the higher member over the next sector's.
  localparam int GROUP_PAIRS = PER_SECTOR * PER_SECTOR;

  function automatic int low_member(input int pair);
    return PER_SECTOR * (pair / GROUP_PAIRS) + (pair % GROUP_PAIRS) / PER_SECTOR;
  endfunction

  function automatic int high_member(input int pair);
    return PER_SECTOR * (pair / GROUP_PAIRS) + PER_SECTOR + pair % PER_SECTOR;
  endfunction

  // PAIR UNITS
  // One pass: unit n judges pair n. A two-pass form would hold the operands for a second cycle and
  // steer pair n + PAIR_UNITS into unit n.
  logic [LOGICAL_PAIRS-1:0] pair_kill_low;
  logic [LOGICAL_PAIRS-1:0] pair_kill_high;

  for (genvar unit = 0; unit < PAIR_UNITS; unit++) begin : g_unit
    localparam int LOW = low_member(unit);
    localparam int HIGH = high_member(unit);

    pair_unit u_pair (
      .clk          (clk),
      .load         (load_differences),
      .scan_en      (scan_en),
      .low_valid    (valid[LOW]),
      .low_phi      (phi[LOW]),
      .low_eta      (eta[LOW]),
      .low_quality  (quality[LOW]),
      .low_address  (address[LOW]),
      .high_valid   (valid[HIGH]),
      .high_phi     (phi[HIGH]),
      .high_eta     (eta[HIGH]),
      .high_quality (quality[HIGH]),
      .high_address (address[HIGH]),
      .eta_window   (eta_window),
      .phi_window   (phi_window),
      .kill_low     (pair_kill_low[unit]),
      .kill_high    (pair_kill_high[unit])
    );
  end

  // KILLS BY MEMBER
  logic [MEMBERS-1:0] member_kill;

  always_comb begin
    member_kill = '0;
    for (int pair = 0; pair < LOGICAL_PAIRS; pair++) begin
      member_kill[low_member(pair)] = member_kill[low_member(pair)] | pair_kill_low[pair];
      member_kill[high_member(pair)] = member_kill[high_member(pair)] | pair_kill_high[pair];
    end
  end

  // EDGE 3 REGISTERS
  // The gate also opens for the reset, so edge_kill clears on the edge that it always did. own_kill then
  // loads during the reset as well, which nothing reads.
  logic kill_clk;

  clock_gate u_kill_clock_gate (
    .clk         (clk),
    .enable      (load_kills | rst),
    .test_enable (scan_en),
    .gated_clk   (kill_clk)
  );

  always_ff @(posedge kill_clk) begin
    own_kill <= member_kill[TILE_CANDS-1:0];
  end

  always_ff @(posedge kill_clk) begin
    if (rst) begin
      edge_kill <= '0;
    end else begin
      edge_kill <= member_kill[MEMBERS-1:TILE_CANDS];
    end
  end

endmodule
