// Shared state of the clock gate rule benches: clock edges, the rules of the next edge, and the verdict.
package gate_rules_pkg;

  localparam int AGES = 32;                // edges of crossing history, more than any load edge
  localparam int REPORT_LIMIT = 20;

  typedef enum int {RULE_UNKNOWN, RULE_INPUT, RULE_STAGE, RULE_TOP_STAGE, RULE_REGION} rule_t;
  typedef enum int {RESET_NONE, RESET_CORE, RESET_REGION} reset_term_t;

  // CLOCK
  // The bench sets the edge's time and number before it moves clk, so a gated clock that follows
  // in the same time step always finds them current.
  logic    clock = 1'b0;
  realtime rise_time = 0;
  realtime fall_time = 0;
  int      edge_count = 0;                 // the last rising edge

  // RULES OF THE NEXT EDGE
  // Written at the falling edge before it, read by the probes at the edge.
  bit              checking = 1'b0;
  bit              strobe = 1'b0;           // cand_strobe as the edge will sample it
  logic [AGES-1:0] crossing_age = '0;      // bit n: edge 0 of an accepted crossing n edges before
  logic [AGES-1:0] crossing_kept = '0;     // the same, with no reset edge since
  bit              core_reset_may = 1'b0;  // the tile's registered rst may be high
  bit              region_reset_may = 1'b0;
  bit              region_may_run = 1'b0;
  bit              region_must_run = 1'b0;
  bit              rail_off = 1'b1;
  bit              top_enables_free = 1'b0; // after scan_en was 1, until the next core reset acts
  logic            scan_en = 1'b0;
  logic            scan_disp_off = 1'b0;

  // VERDICT
  int gate_count = 0;
  int region_gate_count = 0;
  int top_gate_count = 0;
  int unknown_count = 0;
  int violation_count = 0;
  int open_count = 0;                      // gate edges seen, for the summary
  int region_edge_count = 0;

  function automatic void violation(input string text);
    violation_count++;
    if (violation_count <= REPORT_LIMIT)
      $display("edge %0d: %s", edge_count, text);
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Returns the digit after the first place of part in text, or -1.
  function automatic int digit_after(input string text, input string part);
    for (int i = 0; i + part.len() < text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part && text[i + part.len()] inside {["0":"9"]})
        return text[i + part.len()] - "0";
    return -1;
  endfunction

endpackage
