// Checker bound into every clock gate cell, holding the gate to the rule of its group.
module gate_rules_probe
  import gate_rules_pkg::*;
  import sorter_pkg::EDGE_CANDS;
(
  input logic CLK,
  input logic ENA,
  input logic SE,
  input logic GCLK
);

  string       name;
  rule_t       rule = RULE_UNKNOWN;
  int          load_edge = 0;              // edge of a crossing at which the group loads
  reset_term_t reset_term = RESET_NONE;
  bit          in_region = 1'b0;           // clocked by the region clock, or the region gate itself
  bit          reset_test = 1'b0;          // rst_q on the test enable, for the gates of reset flops
  realtime     last_rise = -1.0;

  // GROUPS
  // The enables of the groups, as the specification lists them. A tile gate on stage valid bit k passes
  // edge k+1 of each crossing, and a gate of the top passes two edges, the prompt and the displaced list's.
  function automatic void classify();
    int stage;
    in_region = contains(name, "u_disp");
    stage = digit_after(name, "u_clock_gate_s");
    if (contains(name, "g_input[")) begin
      rule = RULE_INPUT;
      load_edge = 0;
      reset_test = contains(name, "u_clock_gate_position") || digit_after(name, "g_input[") < EDGE_CANDS;
    end else if (contains(name, "u_list_input")) begin
      rule = RULE_TOP_STAGE;
      load_edge = 8;
    end else if (contains(name, "u_merge_unit.g_compare[")) begin
      rule = RULE_TOP_STAGE;
      load_edge = 9;
    end else if (contains(name, "u_merge_unit.g_rank[")) begin
      rule = RULE_TOP_STAGE;
      load_edge = 10;
    end else if (contains(name, "u_merge_unit.g_select[")) begin
      rule = RULE_TOP_STAGE;
      load_edge = 11;
    end else if (contains(name, "u_disp_clock_gate")) begin
      rule = RULE_REGION;
    end else if (stage > 0) begin
      rule = RULE_STAGE;
      load_edge = stage;
    end else if (contains(name, "u_pair.u_clock_gate") || contains(name, "u_key_clock_gate")) begin
      rule = RULE_STAGE;
      load_edge = 2;
    end else if (contains(name, "u_parameter_clock_gate") || contains(name, "g_edge[")) begin
      rule = RULE_STAGE;
      load_edge = 1;
    end else if (contains(name, "u_kill_clock_gate")) begin
      rule = RULE_STAGE;
      load_edge = 3;
      reset_term = RESET_CORE;
    end else if (contains(name, "u_prompt_sorter.g_slot[")) begin
      rule = RULE_STAGE;
      load_edge = 6;
      reset_term = RESET_CORE;
    end else if (contains(name, "u_disp.u_sorter.g_slot[")) begin
      rule = RULE_STAGE;
      load_edge = 6;
      reset_term = RESET_REGION;
    end else if (contains(name, "u_disp.g_slot[")) begin
      rule = RULE_STAGE;
      load_edge = 7;
      reset_term = RESET_REGION;
    end
  endfunction

  initial begin
    name = $sformatf("%m");
    classify();
    gate_count++;
    if (in_region)
      region_gate_count++;
    if (rule == RULE_TOP_STAGE)
      top_gate_count++;
    if (rule == RULE_UNKNOWN) begin
      unknown_count++;
      $display("no rule for the clock gate %s", name);
    end
  end

  function automatic bit reset_may();
    case (reset_term)
      RESET_CORE: return core_reset_may;
      RESET_REGION: return region_reset_may;
      default: return 1'b0;
    endcase
  endfunction

  // ENABLES
  // Sampled at the rising edge, where the cell's latch closes on them.
  always @(posedge gate_rules_pkg::clock) begin
    logic expected_test;
    bit may_open;
    bit must_open;
    if (checking && rule != RULE_UNKNOWN) begin
      expected_test = rule == RULE_REGION ? scan_en & ~scan_disp_off : scan_en | (reset_test & core_reset_may);
      if (SE !== expected_test)
        violation($sformatf("%s: test enable %b, expected %b (scan_en %b, scan_disp_off %b)", name, SE,
                            expected_test, scan_en, scan_disp_off));
      case (rule)
        RULE_REGION: begin
          may_open = region_may_run;
          must_open = region_must_run;
        end
        RULE_INPUT: begin
          may_open = strobe;
          must_open = strobe;
        end
        RULE_TOP_STAGE: begin
          must_open = (crossing_kept[load_edge] || crossing_kept[load_edge + 1]) && !top_enables_free;
          may_open = must_open || top_enables_free;
        end
        default: begin
          may_open = crossing_age[load_edge] || reset_may();
          must_open = crossing_kept[load_edge];
        end
      endcase
      if (ENA !== 1'b0 && !may_open)
        violation($sformatf("%s: enable %b outside its cycles", name, ENA));
      if (ENA !== 1'b1 && must_open)
        violation($sformatf("%s: enable %b where the group loads", name, ENA));
    end
  end

  // GATED CLOCK EDGES
  always @(posedge GCLK) begin
    if (checking) begin
      open_count++;
      if ($realtime != rise_time || gate_rules_pkg::clock !== 1'b1)
        violation($sformatf("%s: gated clock rises at %0t, not at a rising edge of clk", name, $realtime));
      else if ($realtime == last_rise)
        violation($sformatf("%s: gated clock rises twice at %0t", name, $realtime));
      if (in_region) begin
        region_edge_count++;
        if (rail_off)
          violation($sformatf("%s: gated clock rises while the region rail is off", name));
      end
    end
    last_rise = $realtime;
  end

  always @(negedge GCLK)
    if (checking && ($realtime != fall_time || gate_rules_pkg::clock !== 1'b0))
      violation($sformatf("%s: gated clock falls at %0t, not at a falling edge of clk", name, $realtime));

endmodule
