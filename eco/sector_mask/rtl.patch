diff -ru a/rtl/top/muon_sorter.sv b/rtl/top/muon_sorter.sv
--- a/rtl/top/muon_sorter.sv	2026-12-20 23:52:30.550294739 +0000
+++ b/rtl/top/muon_sorter.sv	2026-12-20 23:52:30.660809158 +0000
@@ -65,6 +65,10 @@
   logic [PHI_WINDOW_BITS-1:0]                       par_phi_window;
   logic [PROMPT_WEIGHT_BITS-1:0]                    par_prompt_weights;
   logic [DISP_WEIGHT_BITS-1:0]                      par_disp_weights;
+  logic [11:0]                                      sector_mask_north;
+  logic [11:0]                                      sector_mask_south;
+  logic [TILES*SECTORS-1:0]                         sector_mask;
+  logic [CHIP_CANDS-1:0]                            rx_valid_masked;
 
   // TILE LINKS
   logic [TILES-1:0][EDGE_CANDS-1:0]                 edge_valid;
@@ -127,9 +131,21 @@
     .par_eta_window     (par_eta_window),
     .par_phi_window     (par_phi_window),
     .par_prompt_weights (par_prompt_weights),
-    .par_disp_weights   (par_disp_weights)
+    .par_disp_weights   (par_disp_weights),
+    .sector_mask_north  (sector_mask_north),
+    .sector_mask_south  (sector_mask_south)
   );
 
+  // SECTOR MASKS (release 1.2)
+  // Mask bit 3k+s clears the valid bits of sector s of tile k, rx_valid bits 9k+3s to 9k+3s+2, before the
+  // tile's candidate input registers. rx_data passes unchanged.
+  assign sector_mask = {sector_mask_south, sector_mask_north};
+
+  for (genvar sector = 0; sector < TILES * SECTORS; sector++) begin : g_sector_mask
+    assign rx_valid_masked[sector*PER_SECTOR +: PER_SECTOR] =
+      rx_valid[sector*PER_SECTOR +: PER_SECTOR] & {PER_SECTOR{~sector_mask[sector]}};
+  end
+
   power_control u_power_control (
     .clk            (clk),
     .rst            (rst_core),
@@ -149,7 +165,7 @@
     .clk                (clk),
     .rst                (rst_tile[0]),
     .cand_strobe        (rx_strobe),
-    .cand_valid         (rx_valid[0*TILE_CANDS +: TILE_CANDS]),
+    .cand_valid         (rx_valid_masked[0*TILE_CANDS +: TILE_CANDS]),
     .cand_data          (rx_data[0*TILE_CANDS*CAND_BITS +: TILE_CANDS*CAND_BITS]),
     .edge_out_valid     (edge_valid[0]),
     .edge_out_data      (edge_data[0]),
@@ -180,7 +196,7 @@
     .clk                (clk),
     .rst                (rst_tile[1]),
     .cand_strobe        (rx_strobe),
-    .cand_valid         (rx_valid[1*TILE_CANDS +: TILE_CANDS]),
+    .cand_valid         (rx_valid_masked[1*TILE_CANDS +: TILE_CANDS]),
     .cand_data          (rx_data[1*TILE_CANDS*CAND_BITS +: TILE_CANDS*CAND_BITS]),
     .edge_out_valid     (edge_valid[1]),
     .edge_out_data      (edge_data[1]),
@@ -211,7 +227,7 @@
     .clk                (clk),
     .rst                (rst_tile[2]),
     .cand_strobe        (rx_strobe),
-    .cand_valid         (rx_valid[2*TILE_CANDS +: TILE_CANDS]),
+    .cand_valid         (rx_valid_masked[2*TILE_CANDS +: TILE_CANDS]),
     .cand_data          (rx_data[2*TILE_CANDS*CAND_BITS +: TILE_CANDS*CAND_BITS]),
     .edge_out_valid     (edge_valid[2]),
     .edge_out_data      (edge_data[2]),
@@ -242,7 +258,7 @@
     .clk                (clk),
     .rst                (rst_tile[3]),
     .cand_strobe        (rx_strobe),
-    .cand_valid         (rx_valid[3*TILE_CANDS +: TILE_CANDS]),
+    .cand_valid         (rx_valid_masked[3*TILE_CANDS +: TILE_CANDS]),
     .cand_data          (rx_data[3*TILE_CANDS*CAND_BITS +: TILE_CANDS*CAND_BITS]),
     .edge_out_valid     (edge_valid[3]),
     .edge_out_data      (edge_data[3]),
@@ -273,7 +289,7 @@
     .clk                (clk),
     .rst                (rst_tile[4]),
     .cand_strobe        (rx_strobe),
-    .cand_valid         (rx_valid[4*TILE_CANDS +: TILE_CANDS]),
+    .cand_valid         (rx_valid_masked[4*TILE_CANDS +: TILE_CANDS]),
     .cand_data          (rx_data[4*TILE_CANDS*CAND_BITS +: TILE_CANDS*CAND_BITS]),
     .edge_out_valid     (edge_valid[4]),
     .edge_out_data      (edge_data[4]),
@@ -304,7 +320,7 @@
     .clk                (clk),
     .rst                (rst_tile[5]),
     .cand_strobe        (rx_strobe),
-    .cand_valid         (rx_valid[5*TILE_CANDS +: TILE_CANDS]),
+    .cand_valid         (rx_valid_masked[5*TILE_CANDS +: TILE_CANDS]),
     .cand_data          (rx_data[5*TILE_CANDS*CAND_BITS +: TILE_CANDS*CAND_BITS]),
     .edge_out_valid     (edge_valid[5]),
     .edge_out_data      (edge_data[5]),
@@ -335,7 +351,7 @@
     .clk                (clk),
     .rst                (rst_tile[6]),
     .cand_strobe        (rx_strobe),
-    .cand_valid         (rx_valid[6*TILE_CANDS +: TILE_CANDS]),
+    .cand_valid         (rx_valid_masked[6*TILE_CANDS +: TILE_CANDS]),
     .cand_data          (rx_data[6*TILE_CANDS*CAND_BITS +: TILE_CANDS*CAND_BITS]),
     .edge_out_valid     (edge_valid[6]),
     .edge_out_data      (edge_data[6]),
@@ -366,7 +382,7 @@
     .clk                (clk),
     .rst                (rst_tile[7]),
     .cand_strobe        (rx_strobe),
-    .cand_valid         (rx_valid[7*TILE_CANDS +: TILE_CANDS]),
+    .cand_valid         (rx_valid_masked[7*TILE_CANDS +: TILE_CANDS]),
     .cand_data          (rx_data[7*TILE_CANDS*CAND_BITS +: TILE_CANDS*CAND_BITS]),
     .edge_out_valid     (edge_valid[7]),
     .edge_out_data      (edge_data[7]),
diff -ru a/rtl/top/register_block.sv b/rtl/top/register_block.sv
--- a/rtl/top/register_block.sv	2026-12-20 23:52:30.550335645 +0000
+++ b/rtl/top/register_block.sv	2026-12-20 23:52:30.660486213 +0000
@@ -29,7 +29,11 @@
   output logic [ETA_WINDOW_BITS-1:0]    par_eta_window,
   output logic [PHI_WINDOW_BITS-1:0]    par_phi_window,
   output logic [PROMPT_WEIGHT_BITS-1:0] par_prompt_weights,
-  output logic [DISP_WEIGHT_BITS-1:0]   par_disp_weights
+  output logic [DISP_WEIGHT_BITS-1:0]   par_disp_weights,
+
+  // SECTOR MASKS (release 1.2)
+  output logic [11:0]                   sector_mask_north,
+  output logic [11:0]                   sector_mask_south
 );
 
   localparam logic [7:0] ADDR_CONTROL = 8'h00;
@@ -39,6 +43,8 @@
   localparam logic [7:0] ADDR_PROMPT_WEIGHTS = 8'h04;
   localparam logic [7:0] ADDR_DISP_WEIGHTS = 8'h05;
   localparam logic [7:0] ADDR_STROBE_ERRORS = 8'h06;
+  localparam logic [7:0] ADDR_SECTOR_MASK_NORTH = 8'h07;
+  localparam logic [7:0] ADDR_SECTOR_MASK_SOUTH = 8'h08;
 
   localparam logic [PROMPT_WEIGHT_BITS-1:0] PROMPT_WEIGHTS_RESET = 8'h1F;
   localparam logic [DISP_WEIGHT_BITS-1:0] DISP_WEIGHTS_RESET = 12'h11F;
@@ -57,6 +63,8 @@
   logic [PHI_WINDOW_BITS-1:0]    phi_window_q;
   logic [PROMPT_WEIGHT_BITS-1:0] prompt_weights_q;
   logic [DISP_WEIGHT_BITS-1:0]   disp_weights_q;
+  logic [11:0]                   sector_mask_north_q;
+  logic [11:0]                   sector_mask_south_q;
 
   logic                          accepted_q;
   logic                          strobe_drop;
@@ -114,6 +122,8 @@
         ADDR_PROMPT_WEIGHTS: read_value[PROMPT_WEIGHT_BITS-1:0] = prompt_weights_q;
         ADDR_DISP_WEIGHTS: read_value[DISP_WEIGHT_BITS-1:0] = disp_weights_q;
         ADDR_STROBE_ERRORS: read_value = {error_sticky_q, {(31-ERROR_COUNT_BITS){1'b0}}, error_count_q};
+        ADDR_SECTOR_MASK_NORTH: read_value[11:0] = sector_mask_north_q;
+        ADDR_SECTOR_MASK_SOUTH: read_value[11:0] = sector_mask_south_q;
         default: read_value = '0;
       endcase
     end
@@ -142,6 +152,23 @@
     end
   end
 
+  // SECTOR MASKS
+  // Bit 3j+s masks sector s of tile j (north) or tile 4+j (south). The masks act on rx_valid ahead of the
+  // tiles' candidate input registers, so a crossing uses the values written by every access served at an
+  // edge before its edge 0, as the active parameter set does. Reset by the core reset only.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      sector_mask_north_q <= '0;
+      sector_mask_south_q <= '0;
+    end else if (write) begin
+      if (request_addr == ADDR_SECTOR_MASK_NORTH) sector_mask_north_q <= request_wdata;
+      if (request_addr == ADDR_SECTOR_MASK_SOUTH) sector_mask_south_q <= request_wdata;
+    end
+  end
+
+  assign sector_mask_north = sector_mask_north_q;
+  assign sector_mask_south = sector_mask_south_q;
+
   // STROBE RULE
   assign strobe_accept = rx_strobe & ~rst & ~accepted_q;
   assign strobe_drop = rx_strobe & ~rst & accepted_q;
