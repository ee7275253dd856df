// Scheduler testbench: eight engine models, a tile distribution and record checks.
module tb_search_scheduler;
  import fg_pkg::*;

  localparam int ENGINES = 8;
  localparam int MAX_RECORDS = 1100;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #4 clk = !clk;

  // CASE
  string case_dir, case_name;
  int cfg [17];
  logic [31:0] expected [MAX_RECORDS][8];
  logic [31:0] received [MAX_RECORDS][8];
  logic [31:0] bitmap [64];
  int n_expected, n_received = 0, word_index = 0;
  int errors = 0;
  int timeout_cycles = 2000000;
  int cycles = 0;
  always @(posedge clk) cycles++;

  // DUT PORTS
  logic                       start = 1'b0, abort = 1'b0;
  logic                       busy, done;
  logic [1:0][7:0]            half_state;
  logic [1:0][15:0]           bad_lines;
  logic [12:0]                bad_addr;
  logic [31:0]                bad_data;
  logic                       load_req_valid, load_req_ready;
  load_req_t                  load_req;
  logic                       sched_data_valid;
  logic [31:0]                sched_data;
  logic                       load_done_valid;
  logic [2:0]                 load_done_engine;
  logic                       load_done_ctx;
  logic [ENGINES-1:0]         op_valid, op_ready, sums_valid, sums_ready;
  engine_op_t [ENGINES-1:0]   op;
  engine_sums_t [ENGINES-1:0] sums;
  logic [ENGINES-1:0][1:0]    ctx_busy;
  logic [ENGINES-1:0]         load_valid;
  engine_load_t [ENGINES-1:0] load;
  logic                       result_valid, result_ready, result_last;
  logic [31:0]                result_word;
  logic [10:0]                job_total;
  int                         op_stall = 0, sums_delay = 0, load_stall = 0;

  search_scheduler #(.ENGINES(ENGINES)) dut (
    .clk, .rst, .start,
    .start_buffer (cfg[0][0]),
    .start_slot   (cfg[1][0]),
    .start_sheet  (cfg[2][15:0]),
    .frame_width  (cfg[3][15:0]),
    .frame_height (cfg[4][15:0]),
    .half_state, .bad_lines, .abort, .abort_damaged(1'b0), .busy, .done, .bad_addr, .bad_data,
    .load_req_valid, .load_req_ready, .load_req, .sched_data_valid, .sched_data,
    .load_done_valid, .load_done_engine, .load_done_ctx,
    .rst_op({ENGINES{rst}}), .op_valid, .op_ready, .op, .sums_valid, .sums_ready, .sums, .ctx_busy,
    .result_valid, .result_ready, .result_word, .result_last, .job_total
  );

  tile_dist_model #(.ENGINES(ENGINES)) tiles (
    .clk, .rst, .load_req_valid, .load_req_ready, .load_req, .sched_data_valid, .sched_data,
    .load_done_valid, .load_done_engine, .load_done_ctx, .load_valid, .load,
    .stall (load_stall)
  );

  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    engine_model #(.ID(e)) engine (
      .clk, .rst,
      .load_valid (load_valid[e]),
      .load       (load[e]),
      .op_valid   (op_valid[e]),
      .op_ready   (op_ready[e]),
      .op         (op[e]),
      .sums_valid (sums_valid[e]),
      .sums_ready (sums_ready[e]),
      .sums       (sums[e]),
      .ctx_busy   (ctx_busy[e]),
      .op_stall   (op_stall),
      .sums_delay (sums_delay)
    );
  end

  // BAD-LINE MAP, ONE CYCLE LATE
  // The cases give G0 lines, so a G1 or G2 line is lost when a G0 line under it is.
  function automatic logic [31:0] level_word(input logic half, input logic [1:0] level, input logic [4:0] word);
    logic [31:0] result = '0;
    for (int b = 0; b < 32; b++)
      for (int line = (32 * word + b) << level; line < ((32 * word + b + 1) << level); line++)
        if (line < 1024 && bitmap[{half, 5'(line >> 5)}][line & 31]) result[b] = 1'b1;
    return result;
  endfunction

  always @(posedge clk) bad_data <= level_word(bad_addr[12], bad_addr[11:10], bad_addr[9:5]);

  // RESULT PORT
  always @(posedge clk) result_ready <= ($urandom % 100) >= 15;

  always @(posedge clk) begin
    if (!rst && result_valid && result_ready) begin
      if (n_received < MAX_RECORDS) received[n_received][word_index] = result_word;
      if (result_last != (word_index == 7)) begin
        $display("ERROR record %0d word %0d: result_last %b", n_received, word_index, result_last);
        errors++;
      end
      if (word_index == 7) begin
        word_index = 0;
        n_received++;
      end else begin
        word_index++;
      end
    end
  end

  // NO TRANSFER DURING RESET
  always @(posedge clk) begin
    if (rst && cycles > 2 && (sums_ready != '0 || op_valid != '0 || load_req_valid || result_valid)) begin
      $display("ERROR a port offers a transfer during reset");
      errors++;
    end
  end

  // HANDSHAKE STABILITY
  engine_op_t [ENGINES-1:0] op_last;
  logic [ENGINES-1:0]       op_held;
  load_req_t                req_last;
  logic                     req_held = 1'b0;
  always @(posedge clk) begin
    if (!rst) begin
      for (int e = 0; e < ENGINES; e++) begin
        if (op_held[e] && (!op_valid[e] || op[e] != op_last[e])) begin
          $display("ERROR engine %0d: operation changed before it was taken", e);
          errors++;
        end
        op_held[e] <= op_valid[e] && !op_ready[e];
        op_last[e] <= op[e];
      end
      if (req_held && (!load_req_valid || load_req != req_last)) begin
        $display("ERROR load request changed before it was taken");
        errors++;
      end
      req_held <= load_req_valid && !load_req_ready;
      req_last <= load_req;
    end else begin
      op_held  <= '0;
      req_held <= 1'b0;
    end
  end

  // ISSUE WAITS
  // A slot wants an operation while its step runs with no load outstanding,
  // and its engine wants one while a slot of it does and the engine's
  // operation register is empty. A pick shows as the rise of op_valid. The
  // issuer sees a want one cycle late and its pick reaches the register four
  // cycles after the pick, so an operation that arrives within PICK_LATENCY
  // cycles of a want was picked without it and is not counted as a pick
  // that the wait went through.
  localparam int PHASE_RUN      = 3;   // P_RUN of the scheduler's slot phase
  localparam int PICK_LATENCY   = 5;
  localparam int FAIR_PICKS     = 7;   // other engines' picks one want waits through at most
  localparam int FAIR_CYCLES    = 1 + FAIR_PICKS * 5 + 4;
  localparam int SIBLING_PICKS  = 1;   // picks of the other context one context waits through
  // A context waits through at most two engine waits, and through one more
  // sibling operation picked before the context was seen.
  localparam int CONTEXT_CYCLES = 2 * FAIR_CYCLES + PICK_LATENCY - 1;

  int fair_engines = 0;                // engines that must contend, 0 to only record
  logic [ENGINES-1:0] op_seen = '0;
  logic [ENGINES-1:0] engine_waiting = '0;
  logic [2*ENGINES-1:0] slot_waiting = '0;
  int engine_since [ENGINES], engine_others [ENGINES], engine_picks [ENGINES];
  int engine_longest [ENGINES], engine_longest_picks [ENGINES], engine_contended [ENGINES];
  int slot_since [2*ENGINES], slot_sibling [2*ENGINES], slot_empty [2*ENGINES];
  int slot_longest [2*ENGINES], slot_longest_empty [2*ENGINES], slot_longest_sibling [2*ENGINES];
  int slot_picks [2*ENGINES];
  int wanting_peak = 0, all_wanting_cycles = 0;

  initial
    for (int e = 0; e < ENGINES; e++) begin
      engine_picks[e] = 0; engine_longest[e] = 0; engine_longest_picks[e] = 0; engine_contended[e] = 0;
      for (int c = 0; c < 2; c++) begin
        slot_longest[2 * e + c] = 0; slot_longest_empty[2 * e + c] = 0; slot_longest_sibling[2 * e + c] = 0;
        slot_picks[2 * e + c] = 0;
      end
    end

  function automatic logic slot_wants(input int s);
    return dut.i_active[s] && !dut.abort_flag && dut.outstanding[s] == '0 && int'(dut.phase[s]) == PHASE_RUN;
  endfunction

  always @(posedge clk) begin
    if (rst) begin
      op_seen        <= '0;
      engine_waiting = '0;
      slot_waiting   = '0;
    end else begin
      logic [ENGINES-1:0] arrived;
      int wanting;
      arrived = op_valid & ~op_seen;
      op_seen <= op_valid;

      // picks
      for (int e = 0; e < ENGINES; e++) begin
        if (!arrived[e]) continue;
        engine_picks[e]++;
        slot_picks[2 * e + int'(op[e].ctx)]++;
        for (int f = 0; f < ENGINES; f++)
          if (f != e && engine_waiting[f] && cycles - engine_since[f] >= PICK_LATENCY) engine_others[f]++;
        if (engine_waiting[e]) begin
          engine_waiting[e] = 1'b0;
          if (cycles - engine_since[e] > engine_longest[e]) engine_longest[e] = cycles - engine_since[e];
          if (engine_others[e] > engine_longest_picks[e]) engine_longest_picks[e] = engine_others[e];
        end
        if (slot_waiting[2 * e] && slot_waiting[2 * e + 1]
            && cycles - slot_since[2 * e] >= PICK_LATENCY && cycles - slot_since[2 * e + 1] >= PICK_LATENCY)
          engine_contended[e]++;
        for (int c = 0; c < 2; c++) begin
          int s;
          s = 2 * e + c;
          if (!slot_waiting[s]) continue;
          if (int'(op[e].ctx) == c) begin
            slot_waiting[s] = 1'b0;
            if (cycles - slot_since[s] > slot_longest[s]) slot_longest[s] = cycles - slot_since[s];
            if (slot_empty[s] > slot_longest_empty[s]) slot_longest_empty[s] = slot_empty[s];
            if (slot_sibling[s] > slot_longest_sibling[s]) slot_longest_sibling[s] = slot_sibling[s];
          end else if (cycles - slot_since[s] >= PICK_LATENCY) begin
            slot_sibling[s]++;
          end
        end
      end

      // wants
      wanting = 0;
      for (int e = 0; e < ENGINES; e++) begin
        logic want;
        for (int c = 0; c < 2; c++) begin
          int s;
          s = 2 * e + c;
          if (!slot_wants(s)) slot_waiting[s] = 1'b0;
          else if (!slot_waiting[s]) begin
            slot_waiting[s] = 1'b1;
            slot_since[s]   = cycles;
            slot_sibling[s] = 0;
            slot_empty[s]   = 0;
          end
          if (slot_waiting[s] && !op_valid[e]) slot_empty[s]++;
        end
        want = !op_valid[e] && (slot_waiting[2 * e] || slot_waiting[2 * e + 1]);
        if (!want) engine_waiting[e] = 1'b0;
        else if (!engine_waiting[e]) begin
          engine_waiting[e] = 1'b1;
          engine_since[e]   = cycles;
          engine_others[e]  = 0;
        end
        if (want) wanting++;
      end
      if (wanting > wanting_peak) wanting_peak = wanting;
      if (wanting == ENGINES) all_wanting_cycles++;
    end
  end

  // Waits that end without a pick (an abort, a reset) are dropped.
  task automatic check_waits();
    int worst_cycles = 0, worst_picks = 0, worst_context = 0, worst_empty = 0, worst_sibling = 0;
    for (int e = 0; e < ENGINES; e++) begin
      $display("engine %0d: %0d picks, %0d with both contexts wanting, longest wait %0d cycles through %0d other picks",
               e, engine_picks[e], engine_contended[e], engine_longest[e], engine_longest_picks[e]);
      for (int c = 0; c < 2; c++)
        $display("engine %0d context %0d: %0d picks, longest wait %0d cycles (%0d with the register empty) through %0d sibling picks",
                 e, c, slot_picks[2 * e + c], slot_longest[2 * e + c], slot_longest_empty[2 * e + c],
                 slot_longest_sibling[2 * e + c]);
      if (engine_longest[e] > worst_cycles) worst_cycles = engine_longest[e];
      if (engine_longest_picks[e] > worst_picks) worst_picks = engine_longest_picks[e];
      for (int s = 2 * e; s < 2 * e + 2; s++) begin
        if (slot_longest[s] > worst_context) worst_context = slot_longest[s];
        if (slot_longest_empty[s] > worst_empty) worst_empty = slot_longest_empty[s];
        if (slot_longest_sibling[s] > worst_sibling) worst_sibling = slot_longest_sibling[s];
      end
    end
    $display("%s: issue waits: engine %0d cycles (bound %0d) through %0d other picks (bound %0d), context %0d cycles, %0d with the register empty (bound %0d), through %0d sibling picks (bound %0d); up to %0d engines wanting, all %0d for %0d cycles",
             case_name, worst_cycles, FAIR_CYCLES, worst_picks, FAIR_PICKS, worst_context, worst_empty,
             CONTEXT_CYCLES, worst_sibling, SIBLING_PICKS, wanting_peak, ENGINES, all_wanting_cycles);
    if (fair_engines == 0) return;

    for (int e = 0; e < ENGINES; e++) begin
      if (engine_longest[e] > FAIR_CYCLES || engine_longest_picks[e] > FAIR_PICKS) begin
        $display("ERROR engine %0d waited %0d cycles through %0d other picks, bound %0d cycles and %0d picks",
                 e, engine_longest[e], engine_longest_picks[e], FAIR_CYCLES, FAIR_PICKS);
        errors++;
      end
      for (int c = 0; c < 2; c++) begin
        int s;
        s = 2 * e + c;
        if (slot_longest_sibling[s] > SIBLING_PICKS || slot_longest_empty[s] > CONTEXT_CYCLES) begin
          $display("ERROR engine %0d context %0d waited through %0d picks of its other context and %0d cycles with the register empty, bound %0d and %0d",
                   e, c, slot_longest_sibling[s], slot_longest_empty[s], SIBLING_PICKS, CONTEXT_CYCLES);
          errors++;
        end
      end
      // The case must load the issuer: every engine of the case picked
      // often while both of its contexts wanted.
      if (e < fair_engines && engine_contended[e] < 20) begin
        $display("ERROR engine %0d was picked only %0d times with both contexts wanting", e, engine_contended[e]);
        errors++;
      end
    end
    if (wanting_peak < fair_engines) begin
      $display("ERROR at most %0d engines wanted at once, the case needs %0d", wanting_peak, fair_engines);
      errors++;
    end
  endtask

  // TRACE
  logic trace = 1'b0;
  initial trace = $test$plusargs("trace");
  always @(posedge clk) begin
    if (trace && dut.cmp_valid)
      $display("%0d compare slot %0d pos %h win %b cov %0d var %0d", cycles, dut.wb_slot,
               dut.wb_pos, dut.cmp_win, $signed(dut.cmp_cov), dut.cmp_var);
    if (trace && dut.walk_set)
      $display("%0d walker slot %0d phase %0d job %0d", cycles, dut.walk_set_slot, dut.walk_set_phase,
               dut.job_index);
    if (trace && dut.sq != dut.S_IDLE && dut.sq != dut.S_FETCH)
      $display("%0d seq state %0d slot %0d", cycles, dut.sq, dut.cur);
    if (trace && dut.sq == dut.S_STEP)
      $display("%0d step slot %0d level %0d steps %0d centre %0d %0d okx %h tile %0d %0d",
               cycles, dut.cur, dut.cur_level, dut.cur_steps, dut.cur_cx, dut.cur_cy, dut.okx,
               dut.s_tx0[dut.cur], dut.s_ty0[dut.cur]);
  end

  // FILES
  task automatic read_case();
    int fd, n;
    string path;
    path = {case_dir, "/config.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    for (int i = 0; i < 17; i++) begin
      int value;
      n = $fscanf(fd, "%h", value);
      if (n != 1) $fatal(1, "bad config %s", path);
      cfg[i] = value;
    end
    $fclose(fd);
    half_state = {cfg[6][7:0], cfg[5][7:0]};
    bad_lines  = {cfg[8][15:0], cfg[7][15:0]};
    n_expected = cfg[9];
    op_stall   = cfg[11];
    sums_delay = cfg[12];
    load_stall = cfg[13];
    fair_engines = cfg[16];

    path = {case_dir, "/bad.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    for (int i = 0; i < 64; i++) begin
      logic [3:0] h;
      logic [7:0] w;
      logic [31:0] d;
      n = $fscanf(fd, "%h %h %h\n", h, w, d);
      if (n != 3) $fatal(1, "bad line %0d in %s", i + 1, path);
      bitmap[{h[0], w[4:0]}] = d;
    end
    $fclose(fd);

    path = {case_dir, "/expected.txt"};
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    for (int i = 0; i <= n_expected; i++) begin
      logic [31:0] w0, w1, w2, w3, w4, w5, w6, w7;
      n = $fscanf(fd, "%h %h %h %h %h %h %h %h\n", w0, w1, w2, w3, w4, w5, w6, w7);
      if (n != 8) $fatal(1, "bad line %0d in %s", i + 1, path);
      expected[i][0] = w0; expected[i][1] = w1; expected[i][2] = w2; expected[i][3] = w3;
      expected[i][4] = w4; expected[i][5] = w5; expected[i][6] = w6; expected[i][7] = w7;
    end
    $fclose(fd);

    tiles.read_image({case_dir, "/mem.txt"});
  endtask

  // CHECKS
  task automatic check_records();
    int found [MAX_RECORDS];
    int aborted_seen = 0;
    logic [31:0] end_words [8];
    for (int i = 0; i < n_expected; i++) found[i] = 0;
    if (n_received != n_expected + 1) begin
      $display("ERROR %0d records received, %0d expected", n_received, n_expected + 1);
      errors++;
    end
    for (int r = 0; r < n_received - 1 && r < MAX_RECORDS; r++) begin
      int match = -1;
      for (int i = 0; i < n_expected; i++)
        if (expected[i][0][15:0] == received[r][0][15:0] && expected[i][0][31:30] == received[r][0][31:30])
          match = i;
      if (match < 0) begin
        $display("ERROR record %0d: job %h not in the table", r, received[r][0]);
        errors++;
        continue;
      end
      found[match]++;
      if (received[r][0][19:16] == STATUS_ABORTED) aborted_seen++;
      // After a mid-sheet abort a job may end ABORTED at any point, so only the
      // rules that hold at every point are checked: CURVED needs a search with
      // K that evaluates its first step, which the unaborted run shows.
      if (cfg[10] != 0 && received[r][0][19:16] == STATUS_ABORTED) begin
        if (received[r][0][16 + STATUS_CURVED_BIT] && !expected[match][0][16 + STATUS_CURVED_BIT]) begin
          $display("ERROR job %h: CURVED on an aborted record whose job never sets it",
                   received[r][0][15:0]);
          errors++;
        end
        continue;
      end
      for (int w = 0; w < 8; w++) begin
        if (received[r][w] !== expected[match][w]) begin
          $display("ERROR job %h word %0d: %h, expected %h", received[r][0][15:0], w,
                   received[r][w], expected[match][w]);
          errors++;
        end
      end
    end
    for (int i = 0; i < n_expected; i++) begin
      if (found[i] != 1) begin
        $display("ERROR job %h reported %0d times", expected[i][0][15:0], found[i]);
        errors++;
      end
    end
    for (int w = 0; w < 8; w++) end_words[w] = expected[n_expected][w];
    if (cfg[10] != 0) end_words[1][31:16] = 16'(aborted_seen);
    if (n_received > 0) begin
      for (int w = 0; w < 8; w++) begin
        if (received[n_received - 1][w] !== end_words[w]) begin
          $display("ERROR end-of-sheet word %0d: %h, expected %h", w,
                   received[n_received - 1][w], end_words[w]);
          errors++;
        end
      end
    end
    if (cfg[10] != 0 && aborted_seen == 0) begin
      $display("ERROR abort left no job aborted");
      errors++;
    end
    $display("%s: %0d records, %0d aborted", case_name, n_received, aborted_seen);
  endtask

  // RUN

  logic did_reset = 1'b0;

  initial begin
    logic seen_done;
    if (!$value$plusargs("case=%s", case_dir)) $fatal(1, "no +case=");
    if (!$value$plusargs("name=%s", case_name)) case_name = case_dir;
    read_case();

    repeat (10) @(posedge clk);
    rst <= 1'b0;
    repeat (5) @(posedge clk);
    // abort in the start cycle (1) or in the cycle before it (2)
    if (cfg[15] == 2) begin
      abort <= 1'b1;
      @(posedge clk);
      abort <= 1'b0;
    end
    start <= 1'b1;
    if (cfg[15] == 1) abort <= 1'b1;
    @(posedge clk);
    start <= 1'b0;
    abort <= 1'b0;

    seen_done = 1'b0;
    while (!seen_done && cycles < timeout_cycles) begin
      @(posedge clk);
      // reset in mid-sheet, then start again in the first cycle after it
      if (cfg[14] != 0 && n_received == cfg[14] && !did_reset) begin
        did_reset = 1'b1;
        rst <= 1'b1;
        repeat (4) @(posedge clk);
        n_received = 0;
        word_index = 0;
        rst   <= 1'b0;
        start <= 1'b1;
        @(posedge clk);
        start <= 1'b0;
      end
      if (cfg[10] != 0 && n_received == cfg[10] && !abort) begin
        abort <= 1'b1;
        @(posedge clk);
        abort <= 1'b0;
      end
      if (done) seen_done = 1'b1;
    end
    if (!seen_done) begin
      $display("ERROR no done within %0d cycles (%0d records)", timeout_cycles, n_received);
      errors++;
    end
    repeat (5) @(posedge clk);
    if (busy) begin
      $display("ERROR busy after done");
      errors++;
    end
    if (word_index != 0) begin
      $display("ERROR partial record at the end");
      errors++;
    end
    check_records();
    check_waits();
    errors += tiles.errors;
    errors += g_engine[0].engine.errors + g_engine[1].engine.errors + g_engine[2].engine.errors
              + g_engine[3].engine.errors + g_engine[4].engine.errors + g_engine[5].engine.errors
              + g_engine[6].engine.errors + g_engine[7].engine.errors;
    $display("%s: %0d cycles, %s (%0d errors)", case_name, cycles, errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end

endmodule
