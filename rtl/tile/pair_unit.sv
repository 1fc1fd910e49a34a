// One pair comparator of the cancellation matrix, differences at edge 2 and kill decision after it.
module pair_unit
  import sorter_pkg::*;
(
  input  logic                               clk,
  input  logic                               load,           // stage 1 holds a crossing
  input  logic                               scan_en,

  // OPERANDS, LOWER AND HIGHER AZIMUTH
  input  logic                               low_valid,
  input  logic [PHI_BITS-1:0]                low_phi,
  input  logic [ETA_BITS-1:0]                low_eta,
  input  logic [QUAL_BITS-1:0]               low_quality,
  input  logic [STATIONS-1:0][ADDR_BITS-1:0] low_address,
  input  logic                               high_valid,
  input  logic [PHI_BITS-1:0]                high_phi,
  input  logic [ETA_BITS-1:0]                high_eta,
  input  logic [QUAL_BITS-1:0]               high_quality,
  input  logic [STATIONS-1:0][ADDR_BITS-1:0] high_address,

  // WINDOWS
  input  logic [ETA_WINDOW_BITS-1:0]         eta_window,
  input  logic [PHI_WINDOW_BITS-1:0]         phi_window,

  // DECISION, STAGE 2 LOGIC
  output logic                               kill_low,
  output logic                               kill_high
);

  // ETA DISTANCE
  logic [ETA_BITS:0]   eta_forward;
  logic [ETA_BITS-1:0] eta_backward;
  logic [ETA_BITS-1:0] eta_distance;

  assign eta_forward = {high_eta[ETA_BITS-1], high_eta} - {low_eta[ETA_BITS-1], low_eta};
  assign eta_backward = low_eta - high_eta;
  assign eta_distance = eta_forward[ETA_BITS] ? eta_backward : eta_forward[ETA_BITS-1:0];

  // PHI DISTANCE
  // The residue -512 gives a backward difference of 512, which still fits in ten unsigned bits.
  logic [PHI_BITS-1:0] phi_forward;
  logic [PHI_BITS-1:0] phi_backward;
  logic [PHI_BITS-1:0] phi_distance;

  assign phi_forward = high_phi - low_phi;
  assign phi_backward = low_phi - high_phi;
  assign phi_distance = phi_forward[PHI_BITS-1] ? phi_backward : phi_forward;

  // SHARED SEGMENTS
  logic [STATIONS-1:0] station_shared;
  logic                address_shared;
  logic                both_addressed;

  for (genvar station = 0; station < STATIONS; station++) begin : g_station
    assign station_shared[station] = (low_address[station] == high_address[station]) & (|low_address[station]);
  end

  assign address_shared = |station_shared;
  assign both_addressed = (|low_address) & (|high_address);

  // STAGE 2 REGISTERS
  logic                pair_valid_s2;
  logic [ETA_BITS-1:0] eta_distance_s2;
  logic [PHI_BITS-1:0] phi_distance_s2;
  logic                address_shared_s2;
  logic                both_addressed_s2;
  logic                high_loses_s2;  // high is killed on a match, ties included
  logic                stage2_clk;

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    pair_valid_s2 <= low_valid & high_valid;
    eta_distance_s2 <= eta_distance;
    phi_distance_s2 <= phi_distance;
    address_shared_s2 <= address_shared;
    both_addressed_s2 <= both_addressed;
    high_loses_s2 <= low_quality >= high_quality;
  end

  // WINDOWS AND KILLS
  logic window_match;
  logic match;

  assign window_match = (eta_distance_s2 <= eta_window) & (phi_distance_s2 <= phi_window);
  assign match = pair_valid_s2 & (both_addressed_s2 ? address_shared_s2 : window_match);
  assign kill_low = match & ~high_loses_s2;
  assign kill_high = match & high_loses_s2;

endmodule
