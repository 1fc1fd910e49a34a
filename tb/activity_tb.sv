// Activity stimulus of the muon sorter, which drives the workload's crossings at a set spacing and records their activity.
module activity_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sorter_pkg::*;

  localparam int CASE_WORDS = 1 << 19;
  localparam int RECORD_INPUT_WORDS = 165;
  localparam int EXPECT_WORDS = 26;
  localparam int LIST_BITS = OUT_LIST * OBJ_BITS;
  localparam int DISP_LATENCY_CYCLES = 13;
  localparam int DRAIN_CYCLES = 20;      // past the displaced strobe at edge 13
  localparam int ACK_CYCLES = 12;        // cfg_clk cycles before a handshake counts as lost

  // REGISTER MAP
  localparam logic [7:0] ADDR_CONTROL = 8'h00;
  localparam logic [7:0] ADDR_ETA_WINDOW = 8'h02;
  localparam logic [7:0] ADDR_PHI_WINDOW = 8'h03;
  localparam logic [7:0] ADDR_PROMPT_WEIGHTS = 8'h04;
  localparam logic [7:0] ADDR_DISP_WEIGHTS = 8'h05;
  localparam logic [7:0] ADDR_SECTOR_MASK_NORTH = 8'h07;
  localparam logic [7:0] ADDR_SECTOR_MASK_SOUTH = 8'h08;

  // The SAIF of the window is written by the simulation's own main program, which these calls drive.
  import "DPI-C" function void activity_window_open(input string path);
  import "DPI-C" function void activity_window_close();

  // CLOCKS
  real period_ns = 0.924;
  real cfg_period_ns = 20.0;
  real cfg_phase_ns = 3.1;
  logic clk = 1'b0;
  logic cfg_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns * 0.5 * 1ns) clk = 1'b1;
      #(period_ns * 0.5 * 1ns) clk = 1'b0;
    end
  end

  initial begin
    #(cfg_phase_ns * 1ns);
    forever begin
      #(cfg_period_ns * 0.5 * 1ns) cfg_clk = 1'b1;
      #(cfg_period_ns * 0.5 * 1ns) cfg_clk = 1'b0;
    end
  end

  // DESIGN
  logic                            rst_n = 1'b0;
  logic                            cfg_rst_n = 1'b0;
  logic                            rx_strobe = 1'b0;
  logic [CHIP_CANDS-1:0]           rx_valid = '0;
  logic [CHIP_CANDS*CAND_BITS-1:0] rx_data = '0;
  logic                            tx_prompt_strobe;
  logic [OUT_LIST-1:0]             tx_prompt_valid;
  logic [LIST_BITS-1:0]            tx_prompt_data;
  logic                            tx_disp_strobe;
  logic [OUT_LIST-1:0]             tx_disp_valid;
  logic [LIST_BITS-1:0]            tx_disp_data;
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

  // RUN SETTINGS
  int crossings = 0;                     // crossings in the window, 0 for every record of the file
  int spacing = 27;                      // clk cycles from one crossing to the next
  string saif_path = "";
  int error_count = 0;

  task automatic fail(input string message);
    error_count++;
    $display("ERROR: %s", message);
  endtask

  // CROSSING FILE
  logic [31:0] case_words [CASE_WORDS];
  int crossing_count;
  int set_count;
  int set_words;

  task automatic load_workload();
    string path;
    path = "tests/cases";
    void'($value$plusargs("cases=%s", path));
    path = {path, "/workload.hex"};
    for (int i = 0; i < CASE_WORDS; i++)
      case_words[i] = '0;
    $readmemh(path, case_words);
    crossing_count = int'(case_words[0]);
    set_count = int'(case_words[1][15:0]);
    set_words = case_words[1][31:16] == 0 ? 4 : int'(case_words[1][31:16]);
    if (crossing_count == 0 || set_count == 0)
      fail($sformatf("%s unreadable: %0d crossings, %0d parameter sets", path, crossing_count, set_count));
    else
      $display("loaded %s: %0d crossings", path, crossing_count);
  endtask

  function automatic logic [31:0] set_word(int index);
    return index < set_words ? case_words[2 + index] : 32'h0;
  endfunction

  function automatic int record_base(int record);
    return 2 + set_words * set_count + (record % crossing_count) * (RECORD_INPUT_WORDS + EXPECT_WORDS * set_count);
  endfunction

  // CORE CLOCK
  task automatic tick();
    @(posedge clk);
    #(period_ns * 0.25 * 1ns);
  endtask

  task automatic ticks(input int count);
    repeat (count) tick();
  endtask

  // REGISTER PORT
  task automatic cfg_tick();
    @(posedge cfg_clk);
    #(1ns);
  endtask

  task automatic scramble_bus();
    cfg_we = 1'($urandom);
    cfg_addr = 8'($urandom);
    cfg_wdata = $urandom;
  endtask

  // One four-phase write. The bus is scrambled once cfg_ack is seen, as in the workload run.
  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    int waited;
    cfg_tick();
    cfg_we = 1'b1;
    cfg_addr = address;
    cfg_wdata = data;
    cfg_req = 1'b1;
    waited = 0;
    while (cfg_ack !== 1'b1 && waited <= ACK_CYCLES) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (cfg_ack !== 1'b1)
      fail($sformatf("write %02h: no cfg_ack after %0d cfg_clk cycles", address, ACK_CYCLES));
    cfg_tick();
    cfg_req = 1'b0;
    scramble_bus();
    waited = 0;
    while (cfg_ack !== 1'b0 && waited <= ACK_CYCLES) begin
      @(negedge cfg_clk);
      waited++;
    end
    if (cfg_ack !== 1'b0)
      fail($sformatf("write %02h: cfg_ack still high %0d cfg_clk cycles after cfg_req fell", address, ACK_CYCLES));
  endtask

  // CROSSINGS
  int crossings_sent = 0;
  realtime edge_ns = 0.0;
  realtime first_crossing_ns = 0.0;
  realtime last_crossing_ns = 0.0;

  // Drives one record and waits for the edge that samples its strobe (edge 0), where the window opens or closes.
  task automatic send_crossing(input int record, input bit window_open = 1'b0, input bit window_close = 1'b0);
    int base;
    base = record_base(record);
    for (int w = 0; w < 3; w++)
      for (int b = 0; b < 32; b++)
        if (32 * w + b < CHIP_CANDS)
          rx_valid[32*w+b] = case_words[base + w][b];
    for (int w = 0; w < CHIP_CANDS * CAND_BITS / 32; w++)
      rx_data[32*w +: 32] = case_words[base + 3 + w];
    rx_strobe = 1'b1;
    @(posedge clk);
    edge_ns = $realtime;
    crossings_sent++;
    if (window_open) begin
      first_crossing_ns = edge_ns;
      if (saif_path != "")
        activity_window_open(saif_path);
    end
    if (window_close) begin
      last_crossing_ns = edge_ns;
      if (saif_path != "")
        activity_window_close();
    end
    #(period_ns * 0.25 * 1ns);
    rx_strobe = 1'b0;
  endtask

  // LIST STROBES
  bit counting = 1'b0;
  int prompt_strobes = 0;
  int disp_strobes = 0;
  int unknown_strobes = 0;

  always @(negedge clk) begin
    if (counting) begin
      if ($isunknown({tx_prompt_strobe, tx_disp_strobe}))
        unknown_strobes++;
      if (tx_prompt_strobe === 1'b1)
        prompt_strobes++;
      if (tx_disp_strobe === 1'b1)
        disp_strobes++;
    end
  end

  // STARTUP
  // Both resets, then the core reset ends first and the domain settles, as in the workload run.
  task automatic startup();
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    scramble_bus();
    cfg_tick();
    repeat (3) cfg_tick();
    ticks(12);
    cfg_tick();
    cfg_rst_n = 1'b1;
    repeat (3) cfg_tick();
    tick();
    rst_n = 1'b1;
    counting = 1'b1;
    ticks(20);
  endtask

  // Parameter set 0 of the file, written only where it differs from the reset values.
  task automatic program_parameters();
    if (set_word(0) != 32'h0)
      write_register(ADDR_ETA_WINDOW, set_word(0));
    if (set_word(1) != 32'h0)
      write_register(ADDR_PHI_WINDOW, set_word(1));
    if (set_word(2) != 32'h1F)
      write_register(ADDR_PROMPT_WEIGHTS, set_word(2));
    if (set_word(3) != 32'h11F)
      write_register(ADDR_DISP_WEIGHTS, set_word(3));
    if (set_word(4) != 32'h0)
      write_register(ADDR_SECTOR_MASK_NORTH, set_word(4));
    if (set_word(5) != 32'h0)
      write_register(ADDR_SECTOR_MASK_SOUTH, set_word(5));
  endtask

  // The release completes with the first crossing strobed after the region reset, so record 0 goes first.
  task automatic open_clamps();
    write_register(ADDR_CONTROL, 32'h0);
    ticks(12);
    send_crossing(0);
    ticks(1);
    ticks(DISP_LATENCY_CYCLES + 4);
  endtask

  // RUN
  realtime watchdog_ns;

  initial begin
    void'($value$plusargs("crossings=%d", crossings));
    void'($value$plusargs("spacing=%d", spacing));
    void'($value$plusargs("saif=%s", saif_path));
    load_workload();
    if (crossings == 0)
      crossings = crossing_count;
    if (spacing < 2)
      fail($sformatf("spacing %0d: the strobe rule drops a crossing in the cycle after another", spacing));
    if (crossings < 1)
      fail($sformatf("%0d crossings asked for", crossings));
    watchdog_ns = 5000.0 + 2.0 * real'(crossings) * real'(spacing) * period_ns;

    if (error_count == 0) begin
      startup();
      program_parameters();
      open_clamps();

      // Records 1 onwards, as the workload run sends them after the release crossing.
      for (int n = 0; n < crossings; n++) begin
        send_crossing((n + 1) % crossing_count, n == 0, n == crossings - 1);
        if (n < crossings - 1)
          ticks(spacing - 1);
      end
      ticks(DRAIN_CYCLES);
    end
    finish_run();
  end

  initial begin
    #1;
    #(watchdog_ns * 1ns);
    fail($sformatf("watchdog: still running at %0.0f ns", watchdog_ns));
    finish_run();
  end

  // Both times are of the clk rising edge that samples rx_strobe (edge 0) of the window's first and last crossing.
  // The crossing that releases the clamps comes before the window, as in the workload run.
  task automatic finish_run();
    $display("WINDOW first_crossing_ns %0.3f", first_crossing_ns);
    $display("WINDOW last_crossing_ns %0.3f", last_crossing_ns);
    $display("ACTIVITY spacing_cycles %0d", spacing);
    $display("ACTIVITY window_crossings %0d", crossings);
    $display("ACTIVITY crossings_sent %0d", crossings_sent);
    $display("ACTIVITY prompt_strobes %0d", prompt_strobes);
    $display("ACTIVITY disp_strobes %0d", disp_strobes);
    if (crossings_sent != crossings + 1)
      fail($sformatf("%0d crossings sent, %0d expected with the release crossing", crossings_sent, crossings + 1));
    if (prompt_strobes != crossings_sent)
      fail($sformatf("%0d prompt list strobes for %0d crossings", prompt_strobes, crossings_sent));
    if (disp_strobes != crossings_sent)
      fail($sformatf("%0d displaced list strobes for %0d crossings", disp_strobes, crossings_sent));
    if (unknown_strobes != 0)
      fail($sformatf("a list strobe was unknown in %0d cycles", unknown_strobes));
    if (error_count == 0)
      $display("ACTIVITY PASS");
    else
      $display("ACTIVITY FAIL");
    $finish;
  endtask

endmodule
