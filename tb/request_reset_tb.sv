// Testbench for register accesses held at the port through a core reset and served after it, and for reads
// cut by a register port reset at a sweep of phases.
module request_reset_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sorter_pkg::*;

  localparam logic [7:0] ADDR_ETA_WINDOW = 8'h02;
  localparam logic [7:0] ADDR_PROMPT_WEIGHTS = 8'h04;
  localparam logic [31:0] PROMPT_WEIGHTS_RESET = 32'h1F;

  // CLOCKS
  real period_ns = 0.924;
  real cfg_period_ns = 20.0;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns * 0.5 * 1ns) clk = ~clk;
  end

  initial begin
    #(3.1ns);
    forever #(cfg_period_ns * 0.5 * 1ns) cfg_clk = ~cfg_clk;
  end

  // DESIGN
  logic                            rst_n = 1'b0;
  logic                            cfg_rst_n = 1'b0;
  logic                            rx_strobe = 1'b0;
  logic [CHIP_CANDS-1:0]           rx_valid = '0;
  logic [CHIP_CANDS*CAND_BITS-1:0] rx_data = '0;
  logic                            tx_prompt_strobe;
  logic [OUT_LIST-1:0]             tx_prompt_valid;
  logic [OUT_LIST*OBJ_BITS-1:0]    tx_prompt_data;
  logic                            tx_disp_strobe;
  logic [OUT_LIST-1:0]             tx_disp_valid;
  logic [OUT_LIST*OBJ_BITS-1:0]    tx_disp_data;
  logic                            cfg_req = 1'b0;
  logic                            cfg_we = 1'b0;
  logic [7:0]                      cfg_addr = '0;
  logic [31:0]                     cfg_wdata = '0;
  logic                            cfg_ack;
  logic [31:0]                     cfg_rdata;
  logic                            scan_en = 1'b0;
  logic                            scan_disp_off = 1'b0;
  logic [CHIP_CHAINS-1:0]          scan_in = '0;
  logic [CHIP_CHAINS-1:0]          scan_out;
  logic [CHIP_CHAINS_DISP-1:0]     scan_in_disp = '0;
  logic [CHIP_CHAINS_DISP-1:0]     scan_out_disp;
  logic                            scan_in_cfg = 1'b0;
  logic                            scan_out_cfg;

  muon_sorter dut (.*);

  // RUN CONTROL
  int errors = 0;
  int checks = 0;

  initial begin
    #(60us);
    $display("watchdog: still running after 60 us");
    $display("BENCH FAIL");
    $finish;
  end

  task automatic cfg_tick();
    @(posedge cfg_clk);
    #(1ns);
  endtask

  task automatic expect_value(input string what, input logic [31:0] seen, input logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      $display("%0.1f ns: %s: cfg_rdata expected %h, seen %h", $realtime, what, expected, seen);
    end
  endtask

  // REGISTER PORT
  // The request stays up until cfg_ack rises, whatever the core does meanwhile.
  task automatic start_access(input logic we, input logic [7:0] addr, input logic [31:0] wdata);
    cfg_tick();
    cfg_we = we;
    cfg_addr = addr;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
  endtask

  task automatic finish_access(output logic [31:0] rdata);
    while (cfg_ack !== 1'b1)
      cfg_tick();
    rdata = cfg_rdata;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_wdata = $urandom;
    while (cfg_ack !== 1'b0)
      cfg_tick();
  endtask

  task automatic access(input logic we, input logic [7:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    start_access(we, addr, wdata);
    finish_access(rdata);
  endtask

  // ACCESS HELD THROUGH A CORE RESET
  // The core reset is asserted before the request and released a whole number of cfg_clk cycles after the
  // request reaches the synchronizer, 2 ns after a cfg_clk edge, so the access is served with the bus
  // registers held for that many cfg_clk edges and well before the next one.
  task automatic held_access(input int cycles, input logic we, input logic [7:0] addr, input logic [31:0] wdata,
                             output logic [31:0] rdata);
    @(negedge clk);
    rst_n = 1'b0;
    start_access(we, addr, wdata);
    repeat (2 + cycles) @(posedge cfg_clk);
    #(2ns);
    rst_n = 1'b1;
    finish_access(rdata);
  endtask

  // READ CUT BY A REGISTER PORT RESET
  // The interface: a request in flight at a register port reset that was served may still be acknowledged,
  // with its read data, at the edge that first samples cfg_rst_n low or at the next; otherwise it is never
  // acknowledged. The monitor checks that every rise of cfg_ack during the sweep carries the register's value,
  // and that cfg_ack is 0 from the second edge after the edge that first samples cfg_rst_n low until the
  // port is out of reset.
  logic        sweep_on = 1'b0;
  logic [31:0] sweep_value = '0;
  logic        ack_seen = 1'b0;
  int          reset_low_edges = -1;   // cfg_clk edges since the edge that first sampled cfg_rst_n low
  int          ack_rises = 0;
  int          ack_late = 0;

  always @(posedge cfg_clk) begin
    reset_low_edges = !cfg_rst_n ? (reset_low_edges < 0 ? 0 : reset_low_edges + 1) : -1;
    #(0.5ns);
    if (sweep_on && cfg_ack === 1'b1 && !ack_seen) begin
      ack_rises++;
      expect_value($sformatf("cfg_ack rise %0d of the port reset sweep", ack_rises), cfg_rdata, sweep_value);
      if (reset_low_edges >= 2) begin
        ack_late++;
        $display("%0.1f ns: cfg_ack rose %0d edges after the edge that first sampled cfg_rst_n low",
                 $realtime, reset_low_edges);
      end
    end
    ack_seen = cfg_ack === 1'b1;
  end

  // The read's request is first sampled at edge C0, and cfg_rst_n falls half a cfg_clk period plus
  // shift_ns before edge C0+k, so C0+k is the edge that first samples it low. It is held low for four
  // cfg_clk periods. The master holds the request until it sees cfg_ack, as a master that does not know of
  // the reset would, so a request not acknowledged before the reset is held through it and served after it.
  task automatic port_reset_read(input int k, input real shift_ns, output logic [31:0] rdata);
    bit taken = 1'b0;
    start_access(1'b0, ADDR_PROMPT_WEIGHTS, $urandom);
    @(posedge cfg_clk);                                      // C0
    fork
      begin
        repeat (k - 1) @(posedge cfg_clk);
        #(cfg_period_ns * 0.5 * 1ns - shift_ns * 1ns);
        cfg_rst_n = 1'b0;
        #(cfg_period_ns * 4.0 * 1ns);
        cfg_rst_n = 1'b1;
      end
      begin
        #(1ns);
        while (!taken) begin
          if (cfg_ack === 1'b1 && cfg_req) begin
            rdata = cfg_rdata;
            taken = 1'b1;
            cfg_req = 1'b0;
          end else begin
            cfg_tick();
          end
        end
      end
    join
    while (cfg_ack !== 1'b0)
      cfg_tick();
    repeat (3) cfg_tick();
  endtask

  // SEQUENCE
  initial begin
    logic [31:0] rdata;
    logic [31:0] value;
    string held;

    repeat (3) cfg_tick();
    cfg_rst_n = 1'b1;
    repeat (2) cfg_tick();
    @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);

    // plain accesses
    access(1'b1, ADDR_ETA_WINDOW, 32'h0000_0155, rdata);
    expect_value("plain write of ETA_WINDOW", rdata, 32'h0);
    access(1'b0, ADDR_ETA_WINDOW, $urandom, rdata);
    expect_value("plain read of ETA_WINDOW", rdata, 32'h155);

    // held through a reset, for one to four cfg_clk cycles
    for (int cycles = 1; cycles <= 4; cycles++) begin
      held = cycles == 1 ? string'("held 1 cfg_clk cycle") : $sformatf("held %0d cfg_clk cycles", cycles);
      value = 32'(9'h0AA + 9'(cycles * 37));
      held_access(cycles, 1'b1, ADDR_ETA_WINDOW, value, rdata);
      expect_value({"write of ETA_WINDOW ", held}, rdata, 32'h0);
      access(1'b0, ADDR_ETA_WINDOW, $urandom, rdata);
      expect_value({"read of ETA_WINDOW after the write ", held}, rdata, value);

      held_access(cycles, 1'b0, ADDR_PROMPT_WEIGHTS, 32'h0000_0000, rdata);
      expect_value({"read of PROMPT_WEIGHTS ", held}, rdata, PROMPT_WEIGHTS_RESET);
      access(1'b0, ADDR_PROMPT_WEIGHTS, $urandom, rdata);
      expect_value({"read of PROMPT_WEIGHTS after the read ", held}, rdata, PROMPT_WEIGHTS_RESET);
    end

    // reads cut by a register port reset, first sampled two to seven edges after C0, at six phases of clk
    access(1'b1, ADDR_PROMPT_WEIGHTS, 32'h0000_00A5, rdata);
    sweep_value = 32'hA5;
    sweep_on = 1'b1;
    for (int k = 2; k <= 7; k++) begin
      for (int shift = 0; shift < 6; shift++) begin
        port_reset_read(k, shift * period_ns / 6.0, rdata);
        expect_value($sformatf("read of PROMPT_WEIGHTS with cfg_rst_n first sampled at C0+%0d, shift %0d", k, shift),
                     rdata, 32'hA5);
      end
    end
    sweep_on = 1'b0;
    access(1'b0, ADDR_PROMPT_WEIGHTS, $urandom, rdata);
    expect_value("read of PROMPT_WEIGHTS after the port reset sweep", rdata, 32'hA5);
    checks++;
    if (ack_late != 0) begin
      errors++;
      $display("%0d acknowledges rose two or more edges after the edge that first sampled cfg_rst_n low", ack_late);
    end
    checks++;
    if (ack_rises < 36) begin
      errors++;
      $display("%0d acknowledges in the port reset sweep, fewer than its 36 reads", ack_rises);
    end

    $display("%0d checks, %0d errors, %0d acknowledges in the port reset sweep", checks, errors, ack_rises);
    if (errors != 0 || checks != 18 + 36 + ack_rises + 3)
      $display("BENCH FAIL");
    else
      $display("BENCH PASS");
    $finish;
  end

endmodule
