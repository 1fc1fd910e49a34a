// Shared widths, field positions and rank-key helpers of the muon sorter.
package sorter_pkg;

  // CANDIDATE WORD
  localparam int CAND_BITS = 72;
  localparam int PHI_LSB = 0;      // 10 bits, 1024 steps over 360 degrees
  localparam int PHI_BITS = 10;
  localparam int ETA_LSB = 10;     // 9 bits, two's complement
  localparam int ETA_BITS = 9;
  localparam int PT_LSB = 19;      // 9 bits
  localparam int PT_BITS = 9;
  localparam int UPT_LSB = 28;     // 8 bits
  localparam int UPT_BITS = 8;
  localparam int IP_LSB = 36;      // 2 bits
  localparam int IP_BITS = 2;
  localparam int QUAL_LSB = 38;    // 4 bits
  localparam int QUAL_BITS = 4;
  localparam int CHARGE_BIT = 42;
  localparam int CHARGE_VALID_BIT = 43;
  localparam int ADDR_LSB = 44;    // station s at ADDR_LSB + 7*s
  localparam int ADDR_BITS = 7;
  localparam int STATIONS = 4;

  // OUTPUT OBJECT
  localparam int PARAM_BITS = 44;  // candidate bits 43:0
  localparam int OBJ_BITS = 48;
  localparam int SRC_POS_LSB = 44; // position in the sector, 0 to 2
  localparam int SRC_SECTOR_LSB = 46; // sector in the tile, 0 to 2

  // TILE
  localparam int SECTORS = 3;
  localparam int PER_SECTOR = 3;
  localparam int TILE_CANDS = 9;
  localparam int EDGE_CANDS = 3;
  localparam int LOGICAL_PAIRS = 27;
  // Physical pair comparators. Only the one-pass matrix (27 units for 27 pairs) is built; a two-pass form
  // with fewer units was costed and not built (runs/sizing.rst). cancel_matrix stops elaboration for
  // any other value.
  localparam int PAIR_UNITS = 27;
  localparam int TILES = 8;
  localparam int CHIP_CANDS = TILES * TILE_CANDS;

  // RANK KEYS
  localparam int KEY_BITS = 15;
  localparam int WEIGHT_BITS = 4;
  localparam int QUAL_SHIFT = 6;   // quality term scale, so quality can dominate pT
  localparam int IP_SHIFT = 4;
  localparam int LIST_ENTRY_BITS = OBJ_BITS + 1 + KEY_BITS;
  localparam int TILE_LIST = 2;
  localparam int MERGE_ENTRIES = TILES * TILE_LIST;
  localparam int OUT_LIST = 8;

  // PARAMETERS
  localparam int ETA_WINDOW_BITS = 9;
  localparam int PHI_WINDOW_BITS = 10;
  localparam int PROMPT_WEIGHT_BITS = 8;  // quality [3:0], pt [7:4]
  localparam int DISP_WEIGHT_BITS = 12;   // quality [3:0], upt [7:4], ip [11:8]

  // SCAN
  localparam int TILE_CHAINS = 12;
  localparam int TILE_CHAINS_DISP = 2;
  localparam int TOP_CHAINS = 12;         // the top's own clk chains
  localparam int CHIP_CHAINS = TILES * TILE_CHAINS + TOP_CHAINS;
  localparam int CHIP_CHAINS_DISP = TILES * TILE_CHAINS_DISP;

  function automatic logic [KEY_BITS-1:0] prompt_key(
    input logic [QUAL_BITS-1:0] quality,
    input logic [PT_BITS-1:0] pt,
    input logic [PROMPT_WEIGHT_BITS-1:0] weights
  );
    logic [KEY_BITS-1:0] quality_term;
    logic [KEY_BITS-1:0] pt_term;
    quality_term = KEY_BITS'(quality) * KEY_BITS'(weights[3:0]);
    quality_term = quality_term << QUAL_SHIFT;
    pt_term = KEY_BITS'(pt) * KEY_BITS'(weights[7:4]);
    return quality_term + pt_term;
  endfunction

  function automatic logic [KEY_BITS-1:0] disp_key(
    input logic [QUAL_BITS-1:0] quality,
    input logic [UPT_BITS-1:0] upt,
    input logic [IP_BITS-1:0] ip,
    input logic [DISP_WEIGHT_BITS-1:0] weights
  );
    logic [KEY_BITS-1:0] quality_term;
    logic [KEY_BITS-1:0] upt_term;
    logic [KEY_BITS-1:0] ip_term;
    quality_term = KEY_BITS'(quality) * KEY_BITS'(weights[3:0]);
    quality_term = quality_term << QUAL_SHIFT;
    upt_term = KEY_BITS'(upt) * KEY_BITS'(weights[7:4]);
    ip_term = KEY_BITS'(ip) * KEY_BITS'(weights[11:8]);
    ip_term = ip_term << IP_SHIFT;
    return quality_term + upt_term + ip_term;
  endfunction

endpackage
