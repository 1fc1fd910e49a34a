// Core side of the register port, the register map, the strobe rule and the active parameter set.
module register_block
  import sorter_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,            // core reset, at the tiles' depth
  input  logic                          cfg_rst_n,

  // REGISTER PORT
  input  logic                          request,        // from cfg_clk
  input  logic                          request_we,
  input  logic [7:0]                    request_addr,
  input  logic [11:0]                   request_wdata,
  output logic                          core_ack,
  output logic [31:0]                   core_rdata,

  // STROBE
  input  logic                          rx_strobe,
  output logic                          strobe_accept,

  // POWER CONTROL
  output logic                          control_write,
  output logic                          control_value,
  input  logic                          disp_off,
  input  logic                          clamped,
  input  logic                          releasing,

  // ACTIVE PARAMETERS
  output logic [ETA_WINDOW_BITS-1:0]    par_eta_window,
  output logic [PHI_WINDOW_BITS-1:0]    par_phi_window,
  output logic [PROMPT_WEIGHT_BITS-1:0] par_prompt_weights,
  output logic [DISP_WEIGHT_BITS-1:0]   par_disp_weights,

  // SECTOR MASKS (release 1.2)
  output logic [11:0]                   sector_mask_north,
  output logic [11:0]                   sector_mask_south
);

  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_STATUS = 8'h01;
  localparam logic [7:0] ADDR_ETA_WINDOW = 8'h02;
  localparam logic [7:0] ADDR_PHI_WINDOW = 8'h03;
  localparam logic [7:0] ADDR_PROMPT_WEIGHTS = 8'h04;
  localparam logic [7:0] ADDR_DISP_WEIGHTS = 8'h05;
  localparam logic [7:0] ADDR_STROBE_ERRORS = 8'h06;
  localparam logic [7:0] ADDR_SECTOR_MASK_NORTH = 8'h07;
  localparam logic [7:0] ADDR_SECTOR_MASK_SOUTH = 8'h08;

  localparam logic [PROMPT_WEIGHT_BITS-1:0] PROMPT_WEIGHTS_RESET = 8'h1F;
  localparam logic [DISP_WEIGHT_BITS-1:0] DISP_WEIGHTS_RESET = 12'h11F;
  localparam int ERROR_COUNT_BITS = 16;

  logic                          port_rst_sync_n;
  logic                          port_rst;
  logic                          request_sync;
  logic                          request_armed_q;
  logic                          serve;
  logic                          write;
  logic                          errors_clear;
  logic [31:0]                   read_value;

  logic [ETA_WINDOW_BITS-1:0]    eta_window_q;
  logic [PHI_WINDOW_BITS-1:0]    phi_window_q;
  logic [PROMPT_WEIGHT_BITS-1:0] prompt_weights_q;
  logic [DISP_WEIGHT_BITS-1:0]   disp_weights_q;
  logic [11:0]                   sector_mask_north_q;
  logic [11:0]                   sector_mask_south_q;

  logic                          accepted_q;
  logic                          strobe_drop;
  logic [ERROR_COUNT_BITS-1:0]   error_count_q;
  logic [ERROR_COUNT_BITS-1:0]   error_base;
  logic [ERROR_COUNT_BITS-1:0]   error_next;
  logic                          error_sticky_q;

  // SYNCHRONIZERS
  sync_2ff u_port_rst_sync (
    .clk (clk),
    .d   (cfg_rst_n),
    .q   (port_rst_sync_n)
  );

  assign port_rst = ~port_rst_sync_n;

  sync_2ff u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // HANDSHAKE
  // A request is served only after the synchronized request has been seen
  // low, outside the port reset, since the last serve or port reset. This keeps
  // a request that the port reset cut off, but that is still in the
  // synchronizer, from being served.
  // The port reset only blocks and disarms the serve here. The acknowledge and
  // the read data clear together when the synchronized request falls, which the
  // cfg_clk side causes after it has loaded cfg_rdata or with its own copy of
  // the reset, so the read data hold while the acknowledge is high.
  assign serve = request_sync & request_armed_q & ~rst & ~port_rst;

  always_ff @(posedge clk) begin
    if (!request_sync) begin
      request_armed_q <= ~port_rst;
      core_ack <= 1'b0;
      core_rdata <= '0;
    end else if (port_rst) begin
      request_armed_q <= 1'b0;
    end else if (serve) begin
      request_armed_q <= 1'b0;
      core_ack <= 1'b1;
      core_rdata <= read_value;
    end
  end

  // READ
  always_comb begin
    read_value = '0;
    if (!request_we) begin
      case (request_addr)
        ADDR_CONTROL: read_value[0] = disp_off;
        ADDR_STATUS: read_value[2:0] = {error_sticky_q, releasing, clamped};
        ADDR_ETA_WINDOW: read_value[ETA_WINDOW_BITS-1:0] = eta_window_q;
        ADDR_PHI_WINDOW: read_value[PHI_WINDOW_BITS-1:0] = phi_window_q;
        ADDR_PROMPT_WEIGHTS: read_value[PROMPT_WEIGHT_BITS-1:0] = prompt_weights_q;
        ADDR_DISP_WEIGHTS: read_value[DISP_WEIGHT_BITS-1:0] = disp_weights_q;
        ADDR_STROBE_ERRORS: read_value = {error_sticky_q, {(31-ERROR_COUNT_BITS){1'b0}}, error_count_q};
        ADDR_SECTOR_MASK_NORTH: read_value[11:0] = sector_mask_north_q;
        ADDR_SECTOR_MASK_SOUTH: read_value[11:0] = sector_mask_south_q;
        default: read_value = '0;
      endcase
    end
  end

  // WRITE
  assign write = serve & request_we;
  assign control_write = write & (request_addr == ADDR_CONTROL);
  assign control_value = request_wdata[0];
  assign errors_clear = write & (request_addr == ADDR_STROBE_ERRORS);

  always_ff @(posedge clk) begin
    if (rst) begin
      eta_window_q <= '0;
      phi_window_q <= '0;
      prompt_weights_q <= PROMPT_WEIGHTS_RESET;
      disp_weights_q <= DISP_WEIGHTS_RESET;
    end else if (write) begin
      case (request_addr)
        ADDR_ETA_WINDOW: eta_window_q <= request_wdata[ETA_WINDOW_BITS-1:0];
        ADDR_PHI_WINDOW: phi_window_q <= request_wdata[PHI_WINDOW_BITS-1:0];
        ADDR_PROMPT_WEIGHTS: prompt_weights_q <= request_wdata[PROMPT_WEIGHT_BITS-1:0];
        ADDR_DISP_WEIGHTS: disp_weights_q <= request_wdata[DISP_WEIGHT_BITS-1:0];
        default: ;
      endcase
    end
  end

  // SECTOR MASKS
  // Bit 3j+s masks sector s of tile j (north) or tile 4+j (south). The masks act on rx_valid ahead of the
  // tiles' candidate input registers, so a crossing uses the values written by every access served at an
  // edge before its edge 0, as the active parameter set does. Reset by the core reset only.
  always_ff @(posedge clk) begin
    if (rst) begin
      sector_mask_north_q <= '0;
      sector_mask_south_q <= '0;
    end else if (write) begin
      if (request_addr == ADDR_SECTOR_MASK_NORTH) sector_mask_north_q <= request_wdata;
      if (request_addr == ADDR_SECTOR_MASK_SOUTH) sector_mask_south_q <= request_wdata;
    end
  end

  assign sector_mask_north = sector_mask_north_q;
  assign sector_mask_south = sector_mask_south_q;

  // STROBE RULE
  assign strobe_accept = rx_strobe & ~rst & ~accepted_q;
  assign strobe_drop = rx_strobe & ~rst & accepted_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      accepted_q <= 1'b0;
    end else begin
      accepted_q <= strobe_accept;
    end
  end

  // STROBE ERRORS
  // A clear and a drop at the same edge leave a count of one.
  always_comb begin
    error_base = errors_clear ? '0 : error_count_q;
    error_next = error_base;
    if (strobe_drop && error_base != '1) begin
      error_next = error_base + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      error_count_q <= '0;
      error_sticky_q <= 1'b0;
    end else begin
      error_count_q <= error_next;
      error_sticky_q <= strobe_drop | (error_sticky_q & ~errors_clear);
    end
  end

  // ACTIVE PARAMETER SET
  always_ff @(posedge clk) begin
    if (rst) begin
      par_eta_window <= '0;
      par_phi_window <= '0;
      par_prompt_weights <= PROMPT_WEIGHTS_RESET;
      par_disp_weights <= DISP_WEIGHTS_RESET;
    end else if (strobe_accept) begin
      par_eta_window <= eta_window_q;
      par_phi_window <= phi_window_q;
      par_prompt_weights <= prompt_weights_q;
      par_disp_weights <= disp_weights_q;
    end
  end

endmodule
