// Muon sorter top: eight ranking tiles, the merge unit, the register block and the reset tree.
module muon_sorter
  import sorter_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 cfg_clk,
  input  logic                                 cfg_rst_n,

  // LINK RECEIVERS
  input  logic                                 rx_strobe,
  input  logic [CHIP_CANDS-1:0]                rx_valid,
  input  logic [CHIP_CANDS*CAND_BITS-1:0]      rx_data,

  // SERIALIZERS
  output logic                                 tx_prompt_strobe,
  output logic [OUT_LIST-1:0]                  tx_prompt_valid,
  output logic [OUT_LIST*OBJ_BITS-1:0]         tx_prompt_data,
  output logic                                 tx_disp_strobe,
  output logic [OUT_LIST-1:0]                  tx_disp_valid,
  output logic [OUT_LIST*OBJ_BITS-1:0]         tx_disp_data,

  // REGISTER PORT
  input  logic                                 cfg_req,
  input  logic                                 cfg_we,
  input  logic [7:0]                           cfg_addr,
  input  logic [31:0]                          cfg_wdata,
  output logic                                 cfg_ack,
  output logic [31:0]                          cfg_rdata,

  // SCAN
  input  logic                                 scan_en,
  input  logic                                 scan_disp_off,
  input  logic [CHIP_CHAINS-1:0]               scan_in,
  output logic [CHIP_CHAINS-1:0]               scan_out,
  input  logic [CHIP_CHAINS_DISP-1:0]          scan_in_disp,
  output logic [CHIP_CHAINS_DISP-1:0]          scan_out_disp,
  input  logic                                 scan_in_cfg,
  output logic                                 scan_out_cfg
);

  // RESETS
  logic [TILES-1:0]                                 rst_tile;
  logic                                             rst_core;

  // REGISTER PORT
  logic                                             request;
  logic                                             request_we;
  logic [7:0]                                       request_addr;
  logic [11:0]                                      request_wdata;
  logic                                             core_ack;
  logic [31:0]                                      core_rdata;

  // CONTROL
  logic                                             strobe_accept;
  logic                                             control_write;
  logic                                             control_value;
  logic                                             disp_off;
  logic                                             clamped;
  logic                                             releasing;
  logic                                             ctl_disp_off_q;
  logic                                             ctl_disp_rst_q;
  logic [ETA_WINDOW_BITS-1:0]                       par_eta_window;
  logic [PHI_WINDOW_BITS-1:0]                       par_phi_window;
  logic [PROMPT_WEIGHT_BITS-1:0]                    par_prompt_weights;
  logic [DISP_WEIGHT_BITS-1:0]                      par_disp_weights;
  logic [11:0]                                      sector_mask_north;
  logic [11:0]                                      sector_mask_south;
  logic [TILES*SECTORS-1:0]                         sector_mask;
  logic [CHIP_CANDS-1:0]                            rx_valid_masked;

  // TILE LINKS
  logic [TILES-1:0][EDGE_CANDS-1:0]                 edge_valid;
  logic [TILES-1:0][EDGE_CANDS*CAND_BITS-1:0]       edge_data;
  logic [TILES-1:0][EDGE_CANDS-1:0]                 edge_kill;
  logic                                             list_strobe;   // u_tile0 only
  logic                                             list_disp;     // u_tile0 only
  logic                                             list_load;
  logic [TILES-1:0][TILE_LIST-1:0]                  list_valid;
  logic [TILES-1:0][TILE_LIST*OBJ_BITS-1:0]         list_data;
  logic [TILES-1:0][TILE_LIST*KEY_BITS-1:0]         list_key;
  logic [TILES-1:0][TILE_LIST-1:0]                  entry_valid;
  logic [TILES-1:0][TILE_LIST*OBJ_BITS-1:0]         entry_data;
  logic [TILES-1:0][TILE_LIST*KEY_BITS-1:0]         entry_key;
  logic [TILES-1:0][TILE_CHAINS-1:0]                tile_scan_out;
  logic [TILES-1:0][TILE_CHAINS_DISP-1:0]           tile_scan_out_disp;

  // RESET TREE
  reset_tree u_reset_tree (
    .clk      (clk),
    .rst_n    (rst_n),
    .rst_tile (rst_tile),
    .rst_core (rst_core)
  );

  // REGISTER PORT AND REGISTERS
  register_port u_register_port (
    .cfg_clk       (cfg_clk),
    .cfg_rst_n     (cfg_rst_n),
    .cfg_req       (cfg_req),
    .cfg_we        (cfg_we),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata[11:0]),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .request       (request),
    .request_we    (request_we),
    .request_addr  (request_addr),
    .request_wdata (request_wdata),
    .core_ack      (core_ack),
    .core_rdata    (core_rdata)
  );

  register_block u_register_block (
    .clk                (clk),
    .rst                (rst_core),
    .cfg_rst_n          (cfg_rst_n),
    .request            (request),
    .request_we         (request_we),
    .request_addr       (request_addr),
    .request_wdata      (request_wdata),
    .core_ack           (core_ack),
    .core_rdata         (core_rdata),
    .rx_strobe          (rx_strobe),
    .strobe_accept      (strobe_accept),
    .control_write      (control_write),
    .control_value      (control_value),
    .disp_off           (disp_off),
    .clamped            (clamped),
    .releasing          (releasing),
    .par_eta_window     (par_eta_window),
    .par_phi_window     (par_phi_window),
    .par_prompt_weights (par_prompt_weights),
    .par_disp_weights   (par_disp_weights),
    .sector_mask_north  (sector_mask_north),
    .sector_mask_south  (sector_mask_south)
  );

  // SECTOR MASKS (release 1.2)
  // Mask bit 3k+s clears the valid bits of sector s of tile k, rx_valid bits 9k+3s to 9k+3s+2, before the
  // tile's candidate input registers. rx_data passes unchanged.
  assign sector_mask = {sector_mask_south, sector_mask_north};

  for (genvar sector = 0; sector < TILES * SECTORS; sector++) begin : g_sector_mask
    assign rx_valid_masked[sector*PER_SECTOR +: PER_SECTOR] =
      rx_valid[sector*PER_SECTOR +: PER_SECTOR] & {PER_SECTOR{~sector_mask[sector]}};
  end

  power_control u_power_control (
    .clk            (clk),
    .rst            (rst_core),
    .control_write  (control_write),
    .control_value  (control_value),
    .strobe_accept  (strobe_accept),
    .disp_off       (disp_off),
    .ctl_disp_off_q (ctl_disp_off_q),
    .ctl_disp_rst_q (ctl_disp_rst_q),
    .clamped        (clamped),
    .releasing      (releasing)
  );

  // TILES
  // Tile k takes its edge candidates from tile k+1 and its edge kills from tile k-1, around the ring.
  sorter_tile u_tile0 (
    .clk                (clk),
    .rst                (rst_tile[0]),
    .cand_strobe        (rx_strobe),
    .cand_valid         (rx_valid_masked[0*TILE_CANDS +: TILE_CANDS]),
    .cand_data          (rx_data[0*TILE_CANDS*CAND_BITS +: TILE_CANDS*CAND_BITS]),
    .edge_out_valid     (edge_valid[0]),
    .edge_out_data      (edge_data[0]),
    .edge_in_valid      (edge_valid[1]),
    .edge_in_data       (edge_data[1]),
    .edge_kill_out      (edge_kill[0]),
    .edge_kill_in       (edge_kill[7]),
    .list_strobe        (list_strobe),
    .list_disp          (list_disp),
    .list_valid         (list_valid[0]),
    .list_data          (list_data[0]),
    .list_key           (list_key[0]),
    .par_eta_window     (par_eta_window),
    .par_phi_window     (par_phi_window),
    .par_prompt_weights (par_prompt_weights),
    .par_disp_weights   (par_disp_weights),
    .ctl_disp_off       (ctl_disp_off_q),
    .ctl_disp_rst       (ctl_disp_rst_q),
    .scan_en            (scan_en),
    .scan_disp_off      (scan_disp_off),
    .scan_in            (scan_in[0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out           (tile_scan_out[0]),
    .scan_in_disp       (scan_in_disp[0*TILE_CHAINS_DISP +: TILE_CHAINS_DISP]),
    .scan_out_disp      (tile_scan_out_disp[0])
  );

  sorter_tile u_tile1 (
    .clk                (clk),
    .rst                (rst_tile[1]),
    .cand_strobe        (rx_strobe),
    .cand_valid         (rx_valid_masked[1*TILE_CANDS +: TILE_CANDS]),
    .cand_data          (rx_data[1*TILE_CANDS*CAND_BITS +: TILE_CANDS*CAND_BITS]),
    .edge_out_valid     (edge_valid[1]),
    .edge_out_data      (edge_data[1]),
    .edge_in_valid      (edge_valid[2]),
    .edge_in_data       (edge_data[2]),
    .edge_kill_out      (edge_kill[1]),
    .edge_kill_in       (edge_kill[0]),
    .list_strobe        (),
    .list_disp          (),
    .list_valid         (list_valid[1]),
    .list_data          (list_data[1]),
    .list_key           (list_key[1]),
    .par_eta_window     (par_eta_window),
    .par_phi_window     (par_phi_window),
    .par_prompt_weights (par_prompt_weights),
    .par_disp_weights   (par_disp_weights),
    .ctl_disp_off       (ctl_disp_off_q),
    .ctl_disp_rst       (ctl_disp_rst_q),
    .scan_en            (scan_en),
    .scan_disp_off      (scan_disp_off),
    .scan_in            (scan_in[1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out           (tile_scan_out[1]),
    .scan_in_disp       (scan_in_disp[1*TILE_CHAINS_DISP +: TILE_CHAINS_DISP]),
    .scan_out_disp      (tile_scan_out_disp[1])
  );

  sorter_tile u_tile2 (
    .clk                (clk),
    .rst                (rst_tile[2]),
    .cand_strobe        (rx_strobe),
    .cand_valid         (rx_valid_masked[2*TILE_CANDS +: TILE_CANDS]),
    .cand_data          (rx_data[2*TILE_CANDS*CAND_BITS +: TILE_CANDS*CAND_BITS]),
    .edge_out_valid     (edge_valid[2]),
    .edge_out_data      (edge_data[2]),
    .edge_in_valid      (edge_valid[3]),
    .edge_in_data       (edge_data[3]),
    .edge_kill_out      (edge_kill[2]),
    .edge_kill_in       (edge_kill[1]),
    .list_strobe        (),
    .list_disp          (),
    .list_valid         (list_valid[2]),
    .list_data          (list_data[2]),
    .list_key           (list_key[2]),
    .par_eta_window     (par_eta_window),
    .par_phi_window     (par_phi_window),
    .par_prompt_weights (par_prompt_weights),
    .par_disp_weights   (par_disp_weights),
    .ctl_disp_off       (ctl_disp_off_q),
    .ctl_disp_rst       (ctl_disp_rst_q),
    .scan_en            (scan_en),
    .scan_disp_off      (scan_disp_off),
    .scan_in            (scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out           (tile_scan_out[2]),
    .scan_in_disp       (scan_in_disp[2*TILE_CHAINS_DISP +: TILE_CHAINS_DISP]),
    .scan_out_disp      (tile_scan_out_disp[2])
  );

  sorter_tile u_tile3 (
    .clk                (clk),
    .rst                (rst_tile[3]),
    .cand_strobe        (rx_strobe),
    .cand_valid         (rx_valid_masked[3*TILE_CANDS +: TILE_CANDS]),
    .cand_data          (rx_data[3*TILE_CANDS*CAND_BITS +: TILE_CANDS*CAND_BITS]),
    .edge_out_valid     (edge_valid[3]),
    .edge_out_data      (edge_data[3]),
    .edge_in_valid      (edge_valid[4]),
    .edge_in_data       (edge_data[4]),
    .edge_kill_out      (edge_kill[3]),
    .edge_kill_in       (edge_kill[2]),
    .list_strobe        (),
    .list_disp          (),
    .list_valid         (list_valid[3]),
    .list_data          (list_data[3]),
    .list_key           (list_key[3]),
    .par_eta_window     (par_eta_window),
    .par_phi_window     (par_phi_window),
    .par_prompt_weights (par_prompt_weights),
    .par_disp_weights   (par_disp_weights),
    .ctl_disp_off       (ctl_disp_off_q),
    .ctl_disp_rst       (ctl_disp_rst_q),
    .scan_en            (scan_en),
    .scan_disp_off      (scan_disp_off),
    .scan_in            (scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out           (tile_scan_out[3]),
    .scan_in_disp       (scan_in_disp[3*TILE_CHAINS_DISP +: TILE_CHAINS_DISP]),
    .scan_out_disp      (tile_scan_out_disp[3])
  );

  sorter_tile u_tile4 (
    .clk                (clk),
    .rst                (rst_tile[4]),
    .cand_strobe        (rx_strobe),
    .cand_valid         (rx_valid_masked[4*TILE_CANDS +: TILE_CANDS]),
    .cand_data          (rx_data[4*TILE_CANDS*CAND_BITS +: TILE_CANDS*CAND_BITS]),
    .edge_out_valid     (edge_valid[4]),
    .edge_out_data      (edge_data[4]),
    .edge_in_valid      (edge_valid[5]),
    .edge_in_data       (edge_data[5]),
    .edge_kill_out      (edge_kill[4]),
    .edge_kill_in       (edge_kill[3]),
    .list_strobe        (),
    .list_disp          (),
    .list_valid         (list_valid[4]),
    .list_data          (list_data[4]),
    .list_key           (list_key[4]),
    .par_eta_window     (par_eta_window),
    .par_phi_window     (par_phi_window),
    .par_prompt_weights (par_prompt_weights),
    .par_disp_weights   (par_disp_weights),
    .ctl_disp_off       (ctl_disp_off_q),
    .ctl_disp_rst       (ctl_disp_rst_q),
    .scan_en            (scan_en),
    .scan_disp_off      (scan_disp_off),
    .scan_in            (scan_in[4*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out           (tile_scan_out[4]),
    .scan_in_disp       (scan_in_disp[4*TILE_CHAINS_DISP +: TILE_CHAINS_DISP]),
    .scan_out_disp      (tile_scan_out_disp[4])
  );

  sorter_tile u_tile5 (
    .clk                (clk),
    .rst                (rst_tile[5]),
    .cand_strobe        (rx_strobe),
    .cand_valid         (rx_valid_masked[5*TILE_CANDS +: TILE_CANDS]),
    .cand_data          (rx_data[5*TILE_CANDS*CAND_BITS +: TILE_CANDS*CAND_BITS]),
    .edge_out_valid     (edge_valid[5]),
    .edge_out_data      (edge_data[5]),
    .edge_in_valid      (edge_valid[6]),
    .edge_in_data       (edge_data[6]),
    .edge_kill_out      (edge_kill[5]),
    .edge_kill_in       (edge_kill[4]),
    .list_strobe        (),
    .list_disp          (),
    .list_valid         (list_valid[5]),
    .list_data          (list_data[5]),
    .list_key           (list_key[5]),
    .par_eta_window     (par_eta_window),
    .par_phi_window     (par_phi_window),
    .par_prompt_weights (par_prompt_weights),
    .par_disp_weights   (par_disp_weights),
    .ctl_disp_off       (ctl_disp_off_q),
    .ctl_disp_rst       (ctl_disp_rst_q),
    .scan_en            (scan_en),
    .scan_disp_off      (scan_disp_off),
    .scan_in            (scan_in[5*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out           (tile_scan_out[5]),
    .scan_in_disp       (scan_in_disp[5*TILE_CHAINS_DISP +: TILE_CHAINS_DISP]),
    .scan_out_disp      (tile_scan_out_disp[5])
  );

  sorter_tile u_tile6 (
    .clk                (clk),
    .rst                (rst_tile[6]),
    .cand_strobe        (rx_strobe),
    .cand_valid         (rx_valid_masked[6*TILE_CANDS +: TILE_CANDS]),
    .cand_data          (rx_data[6*TILE_CANDS*CAND_BITS +: TILE_CANDS*CAND_BITS]),
    .edge_out_valid     (edge_valid[6]),
    .edge_out_data      (edge_data[6]),
    .edge_in_valid      (edge_valid[7]),
    .edge_in_data       (edge_data[7]),
    .edge_kill_out      (edge_kill[6]),
    .edge_kill_in       (edge_kill[5]),
    .list_strobe        (),
    .list_disp          (),
    .list_valid         (list_valid[6]),
    .list_data          (list_data[6]),
    .list_key           (list_key[6]),
    .par_eta_window     (par_eta_window),
    .par_phi_window     (par_phi_window),
    .par_prompt_weights (par_prompt_weights),
    .par_disp_weights   (par_disp_weights),
    .ctl_disp_off       (ctl_disp_off_q),
    .ctl_disp_rst       (ctl_disp_rst_q),
    .scan_en            (scan_en),
    .scan_disp_off      (scan_disp_off),
    .scan_in            (scan_in[6*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out           (tile_scan_out[6]),
    .scan_in_disp       (scan_in_disp[6*TILE_CHAINS_DISP +: TILE_CHAINS_DISP]),
    .scan_out_disp      (tile_scan_out_disp[6])
  );

  sorter_tile u_tile7 (
    .clk                (clk),
    .rst                (rst_tile[7]),
    .cand_strobe        (rx_strobe),
    .cand_valid         (rx_valid_masked[7*TILE_CANDS +: TILE_CANDS]),
    .cand_data          (rx_data[7*TILE_CANDS*CAND_BITS +: TILE_CANDS*CAND_BITS]),
    .edge_out_valid     (edge_valid[7]),
    .edge_out_data      (edge_data[7]),
    .edge_in_valid      (edge_valid[0]),
    .edge_in_data       (edge_data[0]),
    .edge_kill_out      (edge_kill[7]),
    .edge_kill_in       (edge_kill[6]),
    .list_strobe        (),
    .list_disp          (),
    .list_valid         (list_valid[7]),
    .list_data          (list_data[7]),
    .list_key           (list_key[7]),
    .par_eta_window     (par_eta_window),
    .par_phi_window     (par_phi_window),
    .par_prompt_weights (par_prompt_weights),
    .par_disp_weights   (par_disp_weights),
    .ctl_disp_off       (ctl_disp_off_q),
    .ctl_disp_rst       (ctl_disp_rst_q),
    .scan_en            (scan_en),
    .scan_disp_off      (scan_disp_off),
    .scan_in            (scan_in[7*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out           (tile_scan_out[7]),
    .scan_in_disp       (scan_in_disp[7*TILE_CHAINS_DISP +: TILE_CHAINS_DISP]),
    .scan_out_disp      (tile_scan_out_disp[7])
  );

  // SCAN
  // The top's own chains are stitched in the flow and read 0 until then.
  assign scan_out = {{TOP_CHAINS{1'b0}}, tile_scan_out};
  assign scan_out_disp = tile_scan_out_disp;
  assign scan_out_cfg = 1'b0;

  // LIST INPUT REGISTERS
  // Every tile sends its prompt pair with list_strobe and its displaced pair one cycle later with list_disp,
  // and all tiles agree, so u_tile0's pair opens the gate of each tile's registers.
  assign list_load = list_strobe | list_disp;

  list_input u_list_input0 (
    .clk         (clk),
    .load        (list_load),
    .scan_en     (scan_en),
    .list_valid  (list_valid[0]),
    .list_data   (list_data[0]),
    .list_key    (list_key[0]),
    .entry_valid (entry_valid[0]),
    .entry_data  (entry_data[0]),
    .entry_key   (entry_key[0])
  );

  list_input u_list_input1 (
    .clk         (clk),
    .load        (list_load),
    .scan_en     (scan_en),
    .list_valid  (list_valid[1]),
    .list_data   (list_data[1]),
    .list_key    (list_key[1]),
    .entry_valid (entry_valid[1]),
    .entry_data  (entry_data[1]),
    .entry_key   (entry_key[1])
  );

  list_input u_list_input2 (
    .clk         (clk),
    .load        (list_load),
    .scan_en     (scan_en),
    .list_valid  (list_valid[2]),
    .list_data   (list_data[2]),
    .list_key    (list_key[2]),
    .entry_valid (entry_valid[2]),
    .entry_data  (entry_data[2]),
    .entry_key   (entry_key[2])
  );

  list_input u_list_input3 (
    .clk         (clk),
    .load        (list_load),
    .scan_en     (scan_en),
    .list_valid  (list_valid[3]),
    .list_data   (list_data[3]),
    .list_key    (list_key[3]),
    .entry_valid (entry_valid[3]),
    .entry_data  (entry_data[3]),
    .entry_key   (entry_key[3])
  );

  list_input u_list_input4 (
    .clk         (clk),
    .load        (list_load),
    .scan_en     (scan_en),
    .list_valid  (list_valid[4]),
    .list_data   (list_data[4]),
    .list_key    (list_key[4]),
    .entry_valid (entry_valid[4]),
    .entry_data  (entry_data[4]),
    .entry_key   (entry_key[4])
  );

  list_input u_list_input5 (
    .clk         (clk),
    .load        (list_load),
    .scan_en     (scan_en),
    .list_valid  (list_valid[5]),
    .list_data   (list_data[5]),
    .list_key    (list_key[5]),
    .entry_valid (entry_valid[5]),
    .entry_data  (entry_data[5]),
    .entry_key   (entry_key[5])
  );

  list_input u_list_input6 (
    .clk         (clk),
    .load        (list_load),
    .scan_en     (scan_en),
    .list_valid  (list_valid[6]),
    .list_data   (list_data[6]),
    .list_key    (list_key[6]),
    .entry_valid (entry_valid[6]),
    .entry_data  (entry_data[6]),
    .entry_key   (entry_key[6])
  );

  list_input u_list_input7 (
    .clk         (clk),
    .load        (list_load),
    .scan_en     (scan_en),
    .list_valid  (list_valid[7]),
    .list_data   (list_data[7]),
    .list_key    (list_key[7]),
    .entry_valid (entry_valid[7]),
    .entry_data  (entry_data[7]),
    .entry_key   (entry_key[7])
  );

  // MERGE
  merge_unit u_merge_unit (
    .clk              (clk),
    .rst              (rst_core),
    .scan_en          (scan_en),
    .tile_list_strobe (list_strobe),
    .tile_list_disp   (list_disp),
    .entry_valid      (entry_valid),
    .entry_data       (entry_data),
    .entry_key        (entry_key),
    .tx_prompt_strobe (tx_prompt_strobe),
    .tx_prompt_valid  (tx_prompt_valid),
    .tx_prompt_data   (tx_prompt_data),
    .tx_disp_strobe   (tx_disp_strobe),
    .tx_disp_valid    (tx_disp_valid),
    .tx_disp_data     (tx_disp_data)
  );

endmodule
