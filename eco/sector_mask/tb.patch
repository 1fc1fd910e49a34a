diff -ruN a/tb/muon_sorter_tb.sv b/tb/muon_sorter_tb.sv
--- a/tb/muon_sorter_tb.sv	2026-12-21 00:44:58.033951518 +0000
+++ b/tb/muon_sorter_tb.sv	2026-12-21 01:22:15.696286842 +0000
@@ -12,8 +12,8 @@
   localparam int PROMPT_LATENCY = 12;
   localparam int DISP_LATENCY = 13;
   localparam int NEVER = 32'h7fff_ffff;
-  localparam int MAX_SETS = 16;
-  localparam int MAX_TRANSITIONS = 64;
+  localparam int MAX_SETS = 32;
+  localparam int MAX_TRANSITIONS = 256;
 
   // REGISTER MAP
   localparam logic [7:0] ADDR_CONTROL = 8'h00;
@@ -23,6 +23,8 @@
   localparam logic [7:0] ADDR_PROMPT_WEIGHTS = 8'h04;
   localparam logic [7:0] ADDR_DISP_WEIGHTS = 8'h05;
   localparam logic [7:0] ADDR_STROBE_ERRORS = 8'h06;
+  localparam logic [7:0] ADDR_SECTOR_MASK_NORTH = 8'h07;
+  localparam logic [7:0] ADDR_SECTOR_MASK_SOUTH = 8'h08;
 
   // CLOCKS
   real period_ns = 0.924;
@@ -102,6 +104,10 @@
     string name;
     if ($value$plusargs("test=%s", name) && name == "registers")
       watchdog_ns = 200000;
+    if ($value$plusargs("test=%s", name) && name.substr(0, 4) == "mask")
+      watchdog_ns = 150000;
+    if ($value$plusargs("test=%s", name) && name == "masks")
+      watchdog_ns = 600000;
     void'($value$plusargs("watchdog_ns=%d", watchdog_ns));
     #(watchdog_ns * 1ns);
     fail($sformatf("watchdog: test %s still running at %0d ns", test_name, watchdog_ns));
@@ -112,6 +118,7 @@
   logic [31:0] case_words [CASE_WORDS];
   int crossing_count;
   int set_count;
+  int set_words;
 
   task automatic load_case(input string name);
     string folder;
@@ -122,8 +129,10 @@
     for (int i = 0; i < CASE_WORDS; i++)
       case_words[i] = '0;
     $readmemh(path, case_words);
+    // Files with sector masks give six words per set in the upper half of the second word.
     crossing_count = int'(case_words[0]);
-    set_count = int'(case_words[1]);
+    set_count = int'(case_words[1][15:0]);
+    set_words = case_words[1][31:16] == 0 ? 4 : int'(case_words[1][31:16]);
     if (crossing_count == 0 || set_count == 0 || set_count > MAX_SETS)
       fail($sformatf("crossing file %s unreadable: %0d crossings, %0d sets", path, crossing_count, set_count));
     else
@@ -131,11 +140,13 @@
   endtask
 
   function automatic int set_word(int set, int index);
-    return int'(case_words[2 + 4 * set + index]);
+    if (index >= set_words)
+      return 0;
+    return int'(case_words[2 + set_words * set + index]);
   endfunction
 
   function automatic int record_base(int record);
-    return 2 + 4 * set_count + (record % crossing_count) * (RECORD_INPUT_WORDS + EXPECT_WORDS * set_count);
+    return 2 + set_words * set_count + (record % crossing_count) * (RECORD_INPUT_WORDS + EXPECT_WORDS * set_count);
   endfunction
 
   function automatic logic [OUT_LIST+LIST_BITS-1:0] expected_list(int record, int set, bit displaced);
@@ -149,8 +160,11 @@
 
   // CORE DOMAIN TIME
   int edge_number = 0;
-  always @(posedge clk)
+  realtime last_clk_rise = 0.0;
+  always @(posedge clk) begin
     edge_number <= edge_number + 1;
+    last_clk_rise = $realtime;
+  end
 
   task automatic tick();
     @(posedge clk);
@@ -167,6 +181,8 @@
   logic [9:0]  shadow_phi;
   logic [7:0]  shadow_prompt_weights;
   logic [11:0] shadow_disp_weights;
+  logic [11:0] shadow_mask_north;
+  logic [11:0] shadow_mask_south;
   int          expected_errors;
   bit          expected_sticky;
   bit          status_clamped;
@@ -178,6 +194,8 @@
     shadow_phi = '0;
     shadow_prompt_weights = 8'h1F;
     shadow_disp_weights = 12'h11F;
+    shadow_mask_north = '0;
+    shadow_mask_south = '0;
     expected_errors = 0;
     expected_sticky = 1'b0;
     status_clamped = 1'b1;
@@ -187,7 +205,8 @@
   function automatic int shadow_set();
     for (int s = 0; s < set_count; s++)
       if (set_word(s, 0) == int'(shadow_eta) && set_word(s, 1) == int'(shadow_phi) &&
-          set_word(s, 2) == int'(shadow_prompt_weights) && set_word(s, 3) == int'(shadow_disp_weights))
+          set_word(s, 2) == int'(shadow_prompt_weights) && set_word(s, 3) == int'(shadow_disp_weights) &&
+          set_word(s, 4) == int'(shadow_mask_north) && set_word(s, 5) == int'(shadow_mask_south))
         return s;
     return -1;
   endfunction
@@ -313,6 +332,7 @@
   logic [OUT_LIST+LIST_BITS-1:0] held_disp = '0;
   logic [MAX_SETS-1:0] prompt_sets [int];
   int set_floor = 0;
+  int latest_set = 0;
   int prompt_strobes = 0;
   int first_prompt_edge = -1;
   int last_prompt_edge = -1;
@@ -396,6 +416,7 @@
     int e0;
     int mode;
     int which;
+    int matched_set;
     bit strobe_expected;
     bit empty;
     seen = {tx_disp_valid, tx_disp_data};
@@ -446,13 +467,18 @@
                          n, e0, pending_record[e0] % crossing_count, s, mode, list_text(model), list_text(seen)));
         end
     end else begin
+      // Only a crossing that could take either set raises the floor, because the masks may step back down the
+      // file's sets.
       for (int s = 0; s < set_count; s++)
         if (matching[s]) begin
-          set_floor = s;
+          matched_set = s;
           break;
         end
+      if ($countones(sets) > 1)
+        set_floor = matched_set;
+      latest_set = matched_set;
       if (mode == 2 && which >= 0) begin
-        model = expected_list(pending_record[e0], set_floor, 1'b1);
+        model = expected_list(pending_record[e0], matched_set, 1'b1);
         if (model !== '0 && (clamp_new[which] ? empty : !empty))
           clamp_reached[which] = 1'b1;
       end
@@ -630,6 +656,8 @@
       ADDR_PROMPT_WEIGHTS: return {24'd0, shadow_prompt_weights};
       ADDR_DISP_WEIGHTS: return {20'd0, shadow_disp_weights};
       ADDR_STROBE_ERRORS: return {expected_sticky, 15'd0, 16'(expected_errors)};
+      ADDR_SECTOR_MASK_NORTH: return {20'd0, shadow_mask_north};
+      ADDR_SECTOR_MASK_SOUTH: return {20'd0, shadow_mask_south};
       default: return '0;
     endcase
   endfunction
@@ -643,13 +671,42 @@
       fail($sformatf("read %02h (%s): %08h, expected %08h", address, what, rdata, expected));
   endtask
 
-  // Applies a write to the shadow and to the timelines. Serve lies between last_req_edge and last_ack_edge.
+  // SERVE EDGE
+  // The request leaves its cfg_clk register at C2 and passes two synchronizer flops, and the core serves it in
+  // the next cycle, so W is the third clk edge after C2. When C2 lies within 100 ps of a clk edge the
+  // synchronizer may take it one edge later, and W is known only to within those edges.
+  localparam real SERVE_MARGIN_NS = 0.1;
+  int serve_lo;
+  int serve_hi;
+  int serve_count = 0;
+
+  // Called at C2 of an access.
+  task automatic note_serve_edge();
+    realtime since;
+    since = $realtime - last_clk_rise;
+    if (since < SERVE_MARGIN_NS * 1ns) begin
+      serve_lo = edge_number + 2;
+      serve_hi = edge_number + 4;
+    end else if (since > (period_ns - SERVE_MARGIN_NS) * 1ns) begin
+      serve_lo = edge_number + 3;
+      serve_hi = edge_number + 4;
+    end else begin
+      serve_lo = edge_number + 3;
+      serve_hi = edge_number + 3;
+    end
+    serve_count++;
+  endtask
+
+  // Applies a write to the shadow and to the timelines. Serve lies between last_req_edge and last_ack_edge, and
+  // for the sector masks at the edge that note_serve_edge gives.
   task automatic write_register(input logic [7:0] address, input logic [31:0] data);
     logic [31:0] rdata;
     int new_set;
     bit release_start;
     bit clamp_start;
     int index;
+    if (par_changes + 1 >= MAX_TRANSITIONS || clamp_changes + 1 >= MAX_TRANSITIONS)
+      fail("bench: too many register changes since the last reset of the timelines");
     release_start = (address == ADDR_CONTROL && data[0] == 1'b0 && shadow_disp_off == 1'b1);
     clamp_start = (address == ADDR_CONTROL && data[0] == 1'b1 && shadow_disp_off == 1'b0);
     fork
@@ -661,6 +718,8 @@
           ADDR_PHI_WINDOW: shadow_phi = data[9:0];
           ADDR_PROMPT_WEIGHTS: shadow_prompt_weights = data[7:0];
           ADDR_DISP_WEIGHTS: shadow_disp_weights = data[11:0];
+          ADDR_SECTOR_MASK_NORTH: shadow_mask_north = data[11:0];
+          ADDR_SECTOR_MASK_SOUTH: shadow_mask_south = data[11:0];
           default: ;
         endcase
         if (address inside {ADDR_ETA_WINDOW, ADDR_PHI_WINDOW, ADDR_PROMPT_WEIGHTS, ADDR_DISP_WEIGHTS}) begin
@@ -671,6 +730,18 @@
           par_new[index] = new_set;
           par_changes++;
         end
+        if (address inside {ADDR_SECTOR_MASK_NORTH, ADDR_SECTOR_MASK_SOUTH}) begin
+          index = par_changes;
+          par_lo[index] = NEVER;
+          par_hi[index] = NEVER;
+          par_new[index] = shadow_set();
+          par_changes++;
+          set_floor = 0;
+          repeat (2) @(posedge cfg_clk);
+          note_serve_edge();
+          par_lo[index] = serve_lo;
+          par_hi[index] = serve_hi;
+        end
         if (release_start || clamp_start) begin
           index = clamp_changes;
           clamp_lo[index] = release_start ? last_req_edge + 6 : last_req_edge - 6;
@@ -729,6 +800,10 @@
       write_register(ADDR_PROMPT_WEIGHTS, set_word(set, 2));
     if (set_word(set, 3) != int'(shadow_disp_weights))
       write_register(ADDR_DISP_WEIGHTS, set_word(set, 3));
+    if (set_word(set, 4) != int'(shadow_mask_north))
+      write_register(ADDR_SECTOR_MASK_NORTH, set_word(set, 4));
+    if (set_word(set, 5) != int'(shadow_mask_south))
+      write_register(ADDR_SECTOR_MASK_SOUTH, set_word(set, 5));
   endtask
 
   // TRAFFIC
@@ -863,8 +938,8 @@
       end
     join
     drain();
-    if (set_floor != set_count - 1)
-      fail($sformatf("parameter sets reached %0d of %0d", set_floor, set_count - 1));
+    if (latest_set != set_count - 1)
+      fail($sformatf("parameter sets reached %0d of %0d", latest_set, set_count - 1));
   endtask
 
   task automatic test_clamps();
@@ -1065,10 +1140,10 @@
 
   task automatic test_registers();
     logic [31:0] rdata;
-    logic [7:0] unmapped [10] = '{8'h07, 8'h08, 8'h0F, 8'h10, 8'h40, 8'h80, 8'h81, 8'h82, 8'h86, 8'hFF};
+    logic [7:0] unmapped [10] = '{8'h09, 8'h0F, 8'h10, 8'h40, 8'h80, 8'h81, 8'h82, 8'h86, 8'h87, 8'hFF};
     load_case("workload");
     timelines_reset();
-    for (int a = 0; a <= 6; a++)
+    for (int a = 0; a <= 8; a++)
       read_check(8'(a), "reset value");
 
     // write and read back
@@ -1076,14 +1151,16 @@
       write_register(unmapped[i], 32'hFFFF_FFFF);
       read_check(unmapped[i], "unmapped");
     end
-    for (int a = 0; a <= 6; a++)
+    for (int a = 0; a <= 8; a++)
       read_check(8'(a), "after writes to unmapped addresses");
     write_register(ADDR_STATUS, 32'hFFFF_FFFF);
     read_check(ADDR_STATUS, "read only");
     for (int pattern = 0; pattern < 3; pattern++) begin
       logic [31:0] value;
       value = pattern == 0 ? 32'hFFFF_FFFF : pattern == 1 ? 32'hAAAA_AAAA : 32'h5555_5555;
-      for (int a = 2; a <= 5; a++) begin
+      for (int a = 2; a <= 8; a++) begin
+        if (a == 6)
+          continue;
         write_register(8'(a), value);
         read_check(8'(a), "written");
       end
@@ -1206,6 +1283,412 @@
     $display("cfg_ack after %0d to %0d cfg_clk cycles", ack_cycles_min, ack_cycles_max);
   endtask
 
+
+  // SECTOR MASKS
+  task automatic read_masks(input string what);
+    read_check(ADDR_SECTOR_MASK_NORTH, what);
+    read_check(ADDR_SECTOR_MASK_SOUTH, what);
+  endtask
+
+  // Writes a mask register with random bits above bit 11, which it must ignore.
+  task automatic write_mask(input logic [7:0] address, input logic [11:0] mask);
+    logic [31:0] data;
+    data = $urandom;
+    data[11:0] = mask;
+    write_register(address, data);
+  endtask
+
+  function automatic bit lists_differ(int record, int first, int second);
+    return expected_list(record, first, 1'b0) !== expected_list(record, second, 1'b0);
+  endfunction
+
+  // A record, from a random start, whose prompt list differs between two sets.
+  function automatic int telling_record(int first, int second);
+    int start;
+    start = $urandom_range(crossing_count - 1);
+    for (int i = 0; i < crossing_count; i++)
+      if (lists_differ((start + i) % crossing_count, first, second))
+        return (start + i) % crossing_count;
+    return -1;
+  endfunction
+
+  // Every crossing is strobed every second cycle with a random record, and logged with its edge 0.
+  int sent_edges [$];
+  int sent_records [$];
+
+  task automatic random_traffic();
+    int record;
+    while (traffic_on) begin
+      record = $urandom_range(crossing_count - 1);
+      sent_edges.push_back(edge_number + 1);
+      sent_records.push_back(record);
+      send_crossing(record);
+      tick();
+    end
+  endtask
+
+  // Each of the 24 sectors masked alone through its register, then read back with the other register
+  task automatic test_mask_sectors();
+    load_case("mask_sectors");
+    if (set_count != 25)
+      fail($sformatf("bench: mask_sectors has %0d sets, expected 25", set_count));
+    timelines_reset();
+    program_set(0);
+    open_clamps();
+    read_masks("open");
+    for (int s = 1; s < set_count; s++) begin
+      if (set_word(s, 4) != int'(shadow_mask_north))
+        write_mask(ADDR_SECTOR_MASK_NORTH, 12'(set_word(s, 4)));
+      if (set_word(s, 5) != int'(shadow_mask_south))
+        write_mask(ADDR_SECTOR_MASK_SOUTH, 12'(set_word(s, 5)));
+      if (shadow_set() != s)
+        fail($sformatf("bench: sector %0d written, set %0d in force", s - 1, shadow_set()));
+      read_masks($sformatf("sector %0d alone", s - 1));
+      next_record = 0;
+      run_traffic_for(crossing_count, 2);
+      drain();
+    end
+    write_mask(ADDR_SECTOR_MASK_SOUTH, 12'h0);
+    read_masks("open again");
+    next_record = 0;
+    run_traffic_for(crossing_count, 2);
+    drain();
+  endtask
+
+  // S0 of each tile masked alone, then all eight, over pairs across every tile boundary
+  task automatic test_mask_edges();
+    load_case("mask_edges");
+    timelines_reset();
+    program_set(0);
+    open_clamps();
+    sweep_sets();
+    read_masks("all S0 masked");
+    program_set(0);
+    read_masks("open");
+  endtask
+
+  // The file's sets change one register at a time, and are walked up and back down under back-to-back traffic.
+  task automatic test_mask_random();
+    int order [$];
+    load_case("mask_random");
+    timelines_reset();
+    program_set(0);
+    open_clamps();
+    for (int s = 1; s < set_count; s++)
+      order.push_back(s);
+    for (int s = set_count - 2; s >= 0; s--)
+      order.push_back(s);
+    traffic_on = 1'b1;
+    fork
+      random_traffic();
+      begin
+        foreach (order[i]) begin
+          repeat ($urandom_range(12)) cfg_tick();
+          program_set(order[i]);
+          if (i % 4 == 3)
+            read_masks($sformatf("set %0d under traffic", order[i]));
+        end
+        repeat (3) cfg_tick();
+        traffic_on = 1'b0;
+      end
+    join
+    drain();
+    read_masks("after the walk");
+    $display("mask walk: %0d writes, %0d crossings", order.size(), sent_edges.size());
+  endtask
+
+  // Strobes one record at W + offset for each offset, W being the serve edge of one mask write. Returns whether
+  // W was known to the edge.
+  task automatic write_around(input int set, input int offsets [$], output bit exact);
+    logic [7:0] address;
+    int record;
+    int count;
+    address = set_word(set, 4) != int'(shadow_mask_north) ? ADDR_SECTOR_MASK_NORTH : ADDR_SECTOR_MASK_SOUTH;
+    record = telling_record(shadow_set(), set);
+    if (record < 0)
+      fail($sformatf("bench: no record tells set %0d from set %0d", shadow_set(), set));
+    count = serve_count;
+    fork
+      write_mask(address, 12'(set_word(set, address == ADDR_SECTOR_MASK_NORTH ? 4 : 5)));
+      begin
+        wait (serve_count == count + 1);
+        exact = (serve_lo == serve_hi);
+        foreach (offsets[i]) begin
+          while (edge_number < serve_lo + offsets[i] - 1)
+            tick();
+          send_crossing(record);
+        end
+      end
+    join
+    if (shadow_set() != set)
+      fail($sformatf("bench: set %0d written, set %0d in force", set, shadow_set()));
+    drain();
+  endtask
+
+  task automatic test_mask_timing();
+    int even [$] = '{-2, 0, 2};
+    int odd [$] = '{-1, 1};
+    int exact_count [2];
+    int between;
+    int first_serve;
+    int second_serve;
+    bit exact;
+    load_case("mask_random");
+    timelines_reset();
+    program_set(0);
+    open_clamps();
+
+    // one register, served at edge 0 of a crossing and at the edges before and after it
+    exact_count = '{0, 0};
+    for (int s = 0; s + 1 < set_count; s++) begin
+      write_around(s + 1, even, exact);
+      exact_count[0] += exact;
+      write_around(s, odd, exact);
+      exact_count[1] += exact;
+      write_around(s + 1, odd, exact);
+      exact_count[1] += exact;
+      write_around(s, even, exact);
+      exact_count[0] += exact;
+      program_set(s + 1);
+    end
+    $display("writes served exactly at a known edge: %0d with crossings at W-2, W, W+2, %0d at W-1, W+1",
+             exact_count[0], exact_count[1]);
+    if (exact_count[0] < 4 || exact_count[1] < 4)
+      fail("too few mask writes with a known serve edge");
+
+    // both registers between two crossings, then with crossings between the two serve edges
+    between = 0;
+    for (int s = 0; s + 2 < set_count; s++) begin
+      program_set(s);
+      run_traffic_for(1, 2);
+      program_set(s + 2);
+      run_traffic_for(1, 2);
+      drain();
+
+      program_set(s);
+      drain();
+      sent_edges.delete();
+      sent_records.delete();
+      traffic_on = 1'b1;
+      fork
+        random_traffic();
+        begin
+          cfg_tick();
+          program_set(s + 1);
+          first_serve = serve_hi;
+          repeat ($urandom_range(2)) cfg_tick();
+          program_set(s + 2);
+          second_serve = serve_lo;
+          cfg_tick();
+          traffic_on = 1'b0;
+        end
+      join
+      drain();
+      foreach (sent_edges[i])
+        if (sent_edges[i] > first_serve && sent_edges[i] <= second_serve &&
+            lists_differ(sent_records[i], s, s + 1) && lists_differ(sent_records[i], s + 1, s + 2))
+          between++;
+    end
+    $display("%0d crossings between two serve edges told the middle set from both others", between);
+    if (between == 0)
+      fail("no crossing between two serve edges told the sets apart");
+    read_masks("after the timing sweep");
+  endtask
+
+  // Rail off: the clamps are held by scan_disp_off, and the masks still act on the prompt list.
+  task automatic test_mask_railoff();
+    load_case("mask_random");
+    timelines_reset();
+    scan_disp_off = 1'b1;
+    clamp_forced = 1'b1;
+    program_set(0);
+    write_register(ADDR_CONTROL, 32'h0);
+    traffic_on = 1'b1;
+    fork
+      random_traffic();
+      begin
+        for (int s = 1; s < set_count; s++) begin
+          repeat ($urandom_range(6)) cfg_tick();
+          program_set(s);
+        end
+        read_masks("rail off");
+        traffic_on = 1'b0;
+      end
+    join
+    drain();
+  endtask
+
+  // Shift settings: both clocks at 10 ns, scan_en high and scan_disp_off low. The RTL has no scan path, so the
+  // registers and the masks must work as in function, and the clamps follow scan_disp_off alone.
+  task automatic test_mask_shift();
+    realtime since;
+    load_case("mask_random");
+    timelines_reset();
+    program_set(0);
+    open_clamps();
+    period_ns = 10.0;
+    cfg_period_ns = 10.0;
+    repeat (4) @(negedge cfg_clk);
+    // puts cfg_clk edges 3 ns after clk edges, clear of the synchronizer's sampling edge
+    since = $realtime - last_clk_rise;
+    cfg_stretch_ns = 3.0 - (since / 1ns + 15.0);
+    while (cfg_stretch_ns < 0.0)
+      cfg_stretch_ns += 10.0;
+    repeat (3) cfg_tick();
+    scan_en = 1'b1;
+    traffic_on = 1'b1;
+    fork
+      random_traffic();
+      begin
+        for (int s = 1; s < set_count; s++) begin
+          repeat ($urandom_range(3)) cfg_tick();
+          program_set(s);
+          if (serve_lo != serve_hi)
+            fail("bench: serve edge not known to the edge at 10 ns");
+        end
+        read_masks("shift settings");
+        traffic_on = 1'b0;
+      end
+    join
+    drain();
+    scan_en = 1'b0;
+  endtask
+
+  // A mask access raised during a core reset and held across its end. It is served at F or F+1, on the reset
+  // values, and traffic runs throughout. The reset ends 100 or 101 cycles after it begins, to put the first
+  // crossing at F in one case and at F+1 in the other.
+  task automatic mask_access_across_core_reset(input bit write, input logic [7:0] address, input logic [11:0] mask,
+                                               input int reset_cycles);
+    logic [31:0] rdata;
+    int index;
+    traffic_on = 1'b1;
+    fork
+      random_traffic();
+      begin
+        ticks(20);
+        core_reset_begin();
+        ticks(10);
+        fork
+          cfg_access(write, address, {20'd0, mask}, rdata);
+          begin
+            ticks(reset_cycles);
+            core_reset_end();
+            if (write) begin
+              if (address == ADDR_SECTOR_MASK_NORTH)
+                shadow_mask_north = mask;
+              else
+                shadow_mask_south = mask;
+              index = par_changes;
+              par_lo[index] = reset_high_edge + 5;
+              par_hi[index] = reset_high_edge + 6;
+              par_new[index] = shadow_set();
+              par_changes++;
+            end
+          end
+        join
+        ticks(60);
+        traffic_on = 1'b0;
+      end
+    join
+    drain();
+    if (reset_phase != 0)
+      fail("no crossing was accepted after the core reset");
+    if (rdata !== '0)
+      fail($sformatf("%s of %02h across the end of a core reset: cfg_rdata %08h, expected 0",
+                     write ? "write" : "read", address, rdata));
+  endtask
+
+  // A register port reset in mid-traffic, then one mask access as the first after it. A read is raised on the
+  // first cfg_clk edge that samples cfg_rst_n high and is held through the end of the reset. A write is raised on
+  // the second, so that the request register takes it at the third, its first edge out of reset, and its serve
+  // edge is known.
+  task automatic mask_access_after_port_reset(input bit write, input logic [7:0] address, input logic [11:0] mask);
+    logic [31:0] rdata;
+    traffic_on = 1'b1;
+    fork
+      random_traffic();
+      begin
+        repeat (2) cfg_tick();
+        cfg_rst_n = 1'b0;
+        cfg_in_reset = 1'b1;
+        cfg_reset_edge = cfg_edge + 1;
+        scramble_bus();
+        repeat (4) cfg_tick();
+        cfg_rst_n = 1'b1;
+        ack_seen = 1'b0;
+        cfg_in_reset = 1'b0;
+        if (write) begin
+          cfg_tick();
+          write_mask(address, mask);
+        end else begin
+          cfg_access(1'b0, address, $urandom, rdata);
+          if (rdata !== read_value(address))
+            fail($sformatf("first read of %02h after a register port reset: %08h, expected %08h", address, rdata,
+                           read_value(address)));
+        end
+        read_masks("after a register port reset");
+        traffic_on = 1'b0;
+      end
+    join
+    drain();
+  endtask
+
+  task automatic test_mask_resets();
+    logic [11:0] north;
+    logic [11:0] south;
+    load_case("mask_resets");
+    timelines_reset();
+    open_clamps();
+    north = 12'(set_word(3, 4));
+    south = 12'(set_word(3, 5));
+
+    // core reset in mid-traffic, with each register written and read across its end
+    program_set(3);
+    mask_access_across_core_reset(1'b1, ADDR_SECTOR_MASK_NORTH, north, 100);
+    read_masks("north written across the end of a core reset");
+    program_set(3);
+    mask_access_across_core_reset(1'b0, ADDR_SECTOR_MASK_NORTH, 12'h0, 101);
+    read_masks("north read across the end of a core reset");
+    program_set(3);
+    mask_access_across_core_reset(1'b1, ADDR_SECTOR_MASK_SOUTH, south, 101);
+    read_masks("south written across the end of a core reset");
+    program_set(3);
+    mask_access_across_core_reset(1'b0, ADDR_SECTOR_MASK_SOUTH, 12'h0, 100);
+    read_masks("south read across the end of a core reset");
+
+    // register port reset in mid-traffic, which leaves both registers
+    program_set(3);
+    mask_access_after_port_reset(1'b0, ADDR_SECTOR_MASK_NORTH, 12'h0);
+    mask_access_after_port_reset(1'b1, ADDR_SECTOR_MASK_NORTH, 12'h0);
+    mask_access_after_port_reset(1'b0, ADDR_SECTOR_MASK_SOUTH, 12'h0);
+    mask_access_after_port_reset(1'b1, ADDR_SECTOR_MASK_SOUTH, 12'h0);
+    mask_access_after_port_reset(1'b1, ADDR_SECTOR_MASK_NORTH, north);
+    mask_access_after_port_reset(1'b0, ADDR_SECTOR_MASK_NORTH, 12'h0);
+  endtask
+
+  // Six mask runs in one simulation, each from a reset of both domains, for a runner that takes a limited
+  // list of runs. The rail-off setting goes last. The shift settings run alone, because scan_en shifts the
+  // chains of a netlist.
+  task automatic restart();
+    ticks(DISP_LATENCY + 4);
+    core_reset_begin();
+    startup();
+  endtask
+
+  task automatic test_masks();
+    test_mask_sectors();
+    restart();
+    test_mask_edges();
+    restart();
+    test_mask_random();
+    restart();
+    test_mask_timing();
+    restart();
+    test_mask_resets();
+    restart();
+    test_mask_railoff();
+  endtask
+
   initial begin
     void'($value$plusargs("test=%s", test_name));
     clamp_forced = 1'b0;
@@ -1222,6 +1705,14 @@
       "resets": test_resets();
       "registers": test_registers();
       "cfgbus": test_cfgbus();
+      "mask_sectors": test_mask_sectors();
+      "mask_edges": test_mask_edges();
+      "mask_random": test_mask_random();
+      "mask_timing": test_mask_timing();
+      "mask_resets": test_mask_resets();
+      "mask_railoff": test_mask_railoff();
+      "mask_shift": test_mask_shift();
+      "masks": test_masks();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     ticks(4);
