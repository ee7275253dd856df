// Curvature term at the top level, included in tb_top.

// The operation probes read nets inside the RTL, which the netlist build lacks.
`ifndef NETLIST

  bit curved_run = 1'b0;

  // Short scenarios run the standard sheets, and the flow-based ones the
  // flow of an existing reset or review test on a curved scenario. The
  // full-length variants take the settings of their 1.0 tests.
  function automatic bit choose_curved(input string name);
    case (name)
      "top_curved_search":  scenario = "curved";
      "top_curved_max_bow": scenario = "curved_bow";
      "top_curved_tile_too_large": begin
        scenario = "curved_tall";
        sheet_total = 1;
      end
      "top_curved_closed_half": begin
        flow_scenario = "curved_closed";
        flow_name = "top_a_half_without_sof";
        custom_body = 1'b1;
      end
      "top_curved_engine_reset": begin
        flow_scenario = "curved_repeat";
        flow_name = "top_first_cycle_tile_return";
        custom_body = 1'b1;
      end
      "top_full_curved": begin
        scenario = "full_curved";
        sheet_total = 1;
        default_deadlines = 1'b1;
      end
      "top_rate_even_curved": begin
        void'(choose_rates("top_rate_even"));
        scenario = "rate_even_curved";
      end
      "top_rate_one_sided_curved": begin
        void'(choose_rates("top_rate_one_sided"));
        scenario = "rate_one_sided_curved";
      end
      "top_r2_host_latency_curved": begin
        void'(choose_rates("top_r2_host_latency"));
        scenario = "rate_even_curved";
      end
      default: return 1'b0;
    endcase
    curved_run = 1'b1;
    return 1'b1;
  endfunction

  // OPERATIONS SEEN BY THE ENGINES
  // Counted by K and level, keyed {K, level}, outside engine_clk resets.
  int      curved_ops [longint];
  int      ops_taken = 0;
  int      busy_curved_at_reset = -1;     // busy contexts whose last operation had K, at the engine_clk reset
  logic signed [17:0] context_curve [8][2];

  function automatic longint op_key(input logic signed [17:0] curve, input logic [1:0] level);
    return (longint'(curve) <<< 2) | longint'(level);
  endfunction

  for (genvar e = 0; e < 8; e++) begin : g_curve_probe
    always @(posedge dut.engine_clk)
      if (curved_run && !dut.rst_engine && dut.op_valid[e] && dut.op_ready[e]) begin
        ops_taken++;
        context_curve[e][dut.op[e].ctx] = dut.op[e].curve;
        if (dut.op[e].curve != 0) curved_ops[op_key(dut.op[e].curve, dut.op[e].level)]++;
      end
  end

  always @(posedge dut.rst_engine)
    if (curved_run && probes_on) begin
      busy_curved_at_reset = 0;
      for (int e = 0; e < 8; e++)
        for (int c = 0; c < 2; c++)
          if (dut.ctx_busy[e][c] && context_curve[e][c] != 0) busy_curved_at_reset++;
      $display("%t engine_clk reset with %0d busy contexts on a curved operation", $realtime, busy_curved_at_reset);
    end

  // TEMPLATES OF THE TABLE
  function automatic logic signed [17:0] job_curve(input int job);
    logic [1:0]  kind;
    logic [22:0] descriptor;
    kind = image_word(32'h400000 + 8 + 8 * job)[17:16];
    descriptor = image_word(32'h400000 + 9 + 8 * job)[22:0];
    if (kind != 2'd0) return '0;
    return 18'(image_word(int'(descriptor) + 11));
  endfunction

  // Levels that an expected search record ran: steps 1 and 2 are G2 and G1,
  // steps 3 to 6 G0, and NO_CANDIDATE ends in the step after the last one done.
  function automatic int levels_run(input logic [3:0] status, input logic [3:0] last_step);
    int steps;
    steps = int'(last_step) + (status == 4'd1 ? 1 : 0);
    return steps >= 3 ? 3 : steps;
  endfunction

  // CHECKS
  // Every curved template whose search the model runs must reach the engines
  // with its own K at each level it runs, and no other nonzero K may appear.
  // The CURVED records are counted for the log, since the scoreboard already
  // compares every bit of them.
  function automatic void check_curved();
    int curved_records, expected_curved, missing;
    bit known [longint];
    if (!curved_run) return;
    curved_records = 0;
    expected_curved = 0;
    missing = 0;
    foreach (scoreboard.received[k])
      if (scoreboard.received[k][0][31:30] == 2'd0 && scoreboard.received[k][0][21]) curved_records++;
    foreach (scoreboard.expected[k]) begin
      logic signed [17:0] curve;
      int levels;
      if (scoreboard.expected[k][0][31:30] != 2'd0) continue;
      if (scoreboard.expected[k][0][21]) expected_curved++;
      curve = job_curve(int'(k[15:0]));
      if (curve == 0) continue;
      levels = levels_run(scoreboard.expected[k][0][19:16], scoreboard.expected[k][7][3:0]);
      for (int step = 0; step < levels; step++) begin
        logic [1:0] level = 2'(2 - step);
        known[op_key(curve, level)] = 1'b1;
        if (!curved_ops.exists(op_key(curve, level)) && missing < 5) begin
          missing++;
          errors++;
          $display("ERROR: job %0d of sheet %0d: no operation with its K %0d at level %0d reached an engine",
                   int'(k[15:0]), int'(k >> 16), curve, level);
        end
      end
    end
    foreach (curved_ops[key])
      if (!known.exists(key)) begin
        errors++;
        $display("ERROR: %0d operations with K %0d at level %0d, which no search of the table runs", curved_ops[key],
                 key >>> 2, key & 3);
      end
    $display("curved: %0d operations, %0d of them with K in %0d kinds of K and level; %0d CURVED records of %0d expected",
             ops_taken, curved_total(), curved_ops.size(), curved_records, expected_curved);
    if (expected_curved == 0) begin
      errors++;
      $display("ERROR: the scenario's records expect no CURVED bit");
    end
    if (flow_name == "top_first_cycle_tile_return" && busy_curved_at_reset <= 0) begin
      errors++;
      $display("ERROR: no context was on a curved operation when the engine_clk reset began");
    end
  endfunction

  function automatic int curved_total();
    int total = 0;
    foreach (curved_ops[key]) total += curved_ops[key];
    return total;
  endfunction

  // The custom ones run in the flow of tests_resets.svh, the rate variants
  // in body_rates.
  /* verilator lint_off UNUSEDSIGNAL */
  task automatic body_curved(input string name);
  endtask
  /* verilator lint_on UNUSEDSIGNAL */

`else
  function automatic bit choose_curved(input string name);
    return 1'b0;
  endfunction
  task automatic body_curved(input string name);
  endtask
  function automatic void check_curved();
  endfunction
`endif
