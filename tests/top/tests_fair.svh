// Issue fairness, tile request order and a held result path at the top level, included in tb_top.

// The probes read nets inside the RTL, which the netlist build lacks, and
// the release 1.0 RTL of the golden bench has the fixed-priority issuer.
`ifndef NETLIST
`ifndef GOLDEN_RTL

  bit fair_run = 1'b0;
  bit fair_waits = 1'b0;           // check the issue waits
  bit fair_order = 1'b0;           // check the tile requests' order on each channel
  bit fair_stall = 1'b0;           // hold the result path
  int fair_engines = 0;            // engines that must contend

  function automatic bit choose_fair(input string name);
    case (name)
      // Engines 0 and 1 each run two searches (design review, M3).
      "top_fair_two": begin
        scenario = "fair_two";
        fair_waits = 1'b1;
        fair_engines = 2;
      end
      // Every engine runs two searches.
      "top_fair_eight": begin
        scenario = "fair_eight";
        fair_waits = 1'b1;
        fair_engines = 8;
      end
      // Host reads through the compute windows hold the tile loads back, so
      // the requests of several engines queue on each channel.
      "top_fair_channel_order": begin
        scenario = "fair_eight";
        fair_order = 1'b1;
      end
      // The packer takes no word for a while, so the result FIFO fills and
      // the scheduler and its engines wait behind it.
      "top_result_stall": begin
        scenario = "result_stall";
        sheet_total = 1;
        fair_stall = 1'b1;
      end
      default: return 1'b0;
    endcase
    fair_run = 1'b1;
    custom_body = 1'b1;
    return 1'b1;
  endfunction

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

  int   fair_cycle = 0;
  logic [7:0]  op_seen = '0;
  logic [7:0]  engine_waiting = '0;
  logic [15:0] slot_waiting = '0;
  int engine_since [8], engine_others [8], engine_picks [8];
  int engine_longest [8], engine_longest_picks [8], engine_contended [8];
  int slot_since [16], slot_sibling [16], slot_empty [16];
  int slot_longest [16], slot_longest_empty [16], slot_longest_sibling [16], slot_picks [16];
  int wanting_peak = 0, all_wanting_cycles = 0;

  initial
    for (int e = 0; e < 8; e++) begin
      engine_picks[e] = 0; engine_longest[e] = 0; engine_longest_picks[e] = 0; engine_contended[e] = 0;
      for (int s = 2 * e; s < 2 * e + 2; s++) begin
        slot_longest[s] = 0; slot_longest_empty[s] = 0; slot_longest_sibling[s] = 0; slot_picks[s] = 0;
      end
    end

  function automatic logic slot_wants(input int s);
    return dut.scheduler.i_active[s] && !dut.scheduler.abort_flag && dut.scheduler.outstanding[s] == '0
           && int'(dut.scheduler.phase[s]) == PHASE_RUN;
  endfunction

  always @(posedge dut.engine_clk) begin
    fair_cycle++;
    if (!fair_waits || dut.rst_engine) begin
      op_seen        <= '0;
      engine_waiting = '0;
      slot_waiting   = '0;
    end else begin
      logic [7:0] arrived;
      int wanting;
      arrived = dut.op_valid & ~op_seen;
      op_seen <= dut.op_valid;

      // picks
      for (int e = 0; e < 8; e++) begin
        if (!arrived[e]) continue;
        engine_picks[e]++;
        slot_picks[2 * e + int'(dut.op[e].ctx)]++;
        for (int f = 0; f < 8; f++)
          if (f != e && engine_waiting[f] && fair_cycle - engine_since[f] >= PICK_LATENCY) engine_others[f]++;
        if (engine_waiting[e]) begin
          engine_waiting[e] = 1'b0;
          if (fair_cycle - engine_since[e] > engine_longest[e]) engine_longest[e] = fair_cycle - engine_since[e];
          if (engine_others[e] > engine_longest_picks[e]) engine_longest_picks[e] = engine_others[e];
        end
        if (slot_waiting[2 * e] && slot_waiting[2 * e + 1] && fair_cycle - slot_since[2 * e] >= PICK_LATENCY
            && fair_cycle - slot_since[2 * e + 1] >= PICK_LATENCY)
          engine_contended[e]++;
        for (int c = 0; c < 2; c++) begin
          logic [3:0] s;
          s = 4'(2 * e + c);
          if (!slot_waiting[s]) continue;
          if (int'(dut.op[e].ctx) == c) begin
            slot_waiting[s] = 1'b0;
            if (fair_cycle - slot_since[s] > slot_longest[s]) slot_longest[s] = fair_cycle - slot_since[s];
            if (slot_empty[s] > slot_longest_empty[s]) slot_longest_empty[s] = slot_empty[s];
            if (slot_sibling[s] > slot_longest_sibling[s]) slot_longest_sibling[s] = slot_sibling[s];
          end else if (fair_cycle - slot_since[s] >= PICK_LATENCY) begin
            slot_sibling[s]++;
          end
        end
      end

      // wants
      wanting = 0;
      for (int e = 0; e < 8; e++) begin
        logic want;
        for (int c = 0; c < 2; c++) begin
          int s;
          s = 2 * e + c;
          if (!slot_wants(s)) slot_waiting[s] = 1'b0;
          else if (!slot_waiting[s]) begin
            slot_waiting[s] = 1'b1;
            slot_since[s]   = fair_cycle;
            slot_sibling[s] = 0;
            slot_empty[s]   = 0;
          end
          if (slot_waiting[s] && !dut.op_valid[e]) slot_empty[s]++;
        end
        want = !dut.op_valid[e] && (slot_waiting[2 * e] || slot_waiting[2 * e + 1]);
        if (!want) engine_waiting[e] = 1'b0;
        else if (!engine_waiting[e]) begin
          engine_waiting[e] = 1'b1;
          engine_since[e]   = fair_cycle;
          engine_others[e]  = 0;
        end
        if (want) wanting++;
      end
      if (wanting > wanting_peak) wanting_peak = wanting;
      if (wanting == 8) all_wanting_cycles++;
    end
  end

  // Waits that end without a pick (an abort, a reset) are dropped.
  task automatic check_waits();
    int worst_cycles = 0, worst_picks = 0, worst_context = 0, worst_empty = 0, worst_sibling = 0;
    for (int e = 0; e < 8; e++) begin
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
    $display("issue waits: engine %0d cycles (bound %0d) through %0d other picks (bound %0d), context %0d cycles, %0d with the register empty (bound %0d), through %0d sibling picks (bound %0d); up to %0d engines wanting, all 8 for %0d cycles",
             worst_cycles, FAIR_CYCLES, worst_picks, FAIR_PICKS, worst_context, worst_empty, CONTEXT_CYCLES,
             worst_sibling, SIBLING_PICKS, wanting_peak, all_wanting_cycles);

    for (int e = 0; e < 8; e++) begin
      if (engine_longest[e] > FAIR_CYCLES || engine_longest_picks[e] > FAIR_PICKS)
        error($sformatf("engine %0d waited %0d cycles through %0d other picks, bound %0d cycles and %0d picks", e,
                        engine_longest[e], engine_longest_picks[e], FAIR_CYCLES, FAIR_PICKS));
      for (int s = 2 * e; s < 2 * e + 2; s++)
        if (slot_longest_sibling[s] > SIBLING_PICKS || slot_longest_empty[s] > CONTEXT_CYCLES)
          error($sformatf("engine %0d context %0d waited through %0d picks of its other context and %0d cycles with the register empty, bound %0d and %0d",
                          e, s & 1, slot_longest_sibling[s], slot_longest_empty[s], SIBLING_PICKS, CONTEXT_CYCLES));
      // The scenario must load the issuer: every engine of it picked often
      // while both of its contexts wanted.
      if (e < fair_engines && engine_contended[e] < 20)
        error($sformatf("engine %0d was picked only %0d times with both contexts wanting", e, engine_contended[e]));
    end
    if (wanting_peak < fair_engines)
      error($sformatf("at most %0d engines wanted at once, the scenario needs %0d", wanting_peak, fair_engines));
  endtask

  // TILE REQUEST ORDER
  // Each request accepted from the scheduler becomes one engine-read command
  // per line on its channel, and the commands must come in acceptance order.
  // +plant_order swaps the first two requests of different engines in the
  // expected order, to see the check fail.
  typedef struct {
    int         engine;
    int         ctx;
    logic [1:0] kind;
    logic [22:0] addr;
    logic [9:0] words;
    int         number;          // acceptance count on its channel
  } line_cmd_t;

  line_cmd_t order_expected [2][$];
  int order_accepted [2] = '{0, 0};
  int order_commands [2] = '{0, 0};
  int order_mixed [2] = '{0, 0};      // requests accepted while another engine's request was still queued
  bit order_engines [2][8];           // engines with a tile or list request on the channel
  int order_errors = 0;
  bit plant_order = 1'b0;
  bit order_planted [2] = '{1'b0, 1'b0};

  initial plant_order = $test$plusargs("plant_order");

  always @(posedge dut.engine_clk)
    if (fair_order && !dut.rst_engine && dut.load_req_valid && dut.load_req_ready) begin
      logic c;
      bit other;
      c = dut.load_req.channel;
      other = 1'b0;
      foreach (order_expected[c][i]) if (order_expected[c][i].engine != int'(dut.load_req.engine)) other = 1'b1;
      if (other) order_mixed[c]++;
      if (dut.load_req.kind != 2'd2) order_engines[c][int'(dut.load_req.engine)] = 1'b1;
      for (int l = 0; l < int'(dut.load_req.lines); l++) begin
        line_cmd_t line;
        line.engine = int'(dut.load_req.engine);
        line.ctx    = int'(dut.load_req.ctx);
        line.kind   = dut.load_req.kind;
        line.addr   = dut.load_req.addr + 23'(l * 512);
        line.words  = dut.load_req.words;
        line.number = order_accepted[c];
        order_expected[c].push_back(line);
      end
      // A planted swap puts this request's lines ahead of the queued ones.
      if (plant_order && !order_planted[c] && other) begin
        order_planted[c] = 1'b1;
        for (int l = 0; l < int'(dut.load_req.lines); l++) begin
          line_cmd_t line;
          line = order_expected[c].pop_back();
          order_expected[c].push_front(line);
        end
      end
      order_accepted[c]++;
    end

  for (genvar c = 0; c < 2; c++) begin : g_order_probe
    always @(posedge dut.sys_clk)
      if (fair_order && !dut.rst_tiles_sys && dut.tile_cmd_valid[c] && dut.tile_cmd_ready[c]) begin
        order_commands[c]++;
        if (order_expected[c].size() == 0) begin
          if (order_errors++ < 5)
            $display("%t ERROR: channel %0d engine-read command at %06h with no accepted request left", $realtime, c,
                     dut.tile_cmd[c].addr);
        end else begin
          line_cmd_t line;
          line = order_expected[c].pop_front();
          if (dut.tile_cmd[c].addr != line.addr || dut.tile_cmd[c].len != line.words) begin
            if (order_errors++ < 5)
              $display("%t ERROR: channel %0d command %06h of %0d words, expected %06h of %0d words (request %0d, engine %0d context %0d, kind %0d)",
                       $realtime, c, dut.tile_cmd[c].addr, dut.tile_cmd[c].len, line.addr, line.words, line.number,
                       line.engine, line.ctx, line.kind);
          end
        end
      end
  end

  // Reads of 256 words, channels in turn, from the first line to the last end packet.
  task automatic order_host_reads();
    logic [31:0] back [$];
    int reads;
    reads = 0;
    wait (last_line.exists(0));
    while (!host.end_index.exists(sheets - 1)) begin
      int first;
      first = image_start[reads % image_start.size()];
      host.mem_read(8'(reads % 2), first, 256, back);
      for (int w = 0; w < back.size(); w++)
        if (back[w] !== image_word(first + w)) begin
          error($sformatf("channel %0d read %06h during compute: expected %08h, got %08h", reads % 2, first + w,
                          image_word(first + w), back[w]));
          break;
        end
      reads++;
    end
    $display("%0d host reads of 256 words during the compute windows", reads);
  endtask

  task automatic check_order();
    for (int c = 0; c < 2; c++) begin
      int engines;
      engines = 0;
      for (int e = 0; e < 8; e++) engines += int'(order_engines[c][e]);
      $display("channel %0d: %0d requests of %0d engines accepted, %0d of them behind another engine's, %0d line commands, %0d left",
               c, order_accepted[c], engines, order_mixed[c], order_commands[c], order_expected[c].size());
      if (order_expected[c].size() != 0)
        error($sformatf("channel %0d: %0d lines of accepted requests never reached the channel", c,
                        order_expected[c].size()));
      if (engines != 8) error($sformatf("channel %0d: tile and list requests of only %0d engines", c, engines));
    end
    // Several engines must have queued on one channel at once.
    if (order_mixed[0] < 8 && order_mixed[1] < 8)
      error($sformatf("only %0d and %0d requests were accepted behind another engine's", order_mixed[0], order_mixed[1]));
    if (order_errors != 0) error($sformatf("%0d engine-read commands out of acceptance order", order_errors));
  endtask

  // HELD RESULT PATH
  // Once the sheet's first record is in the result FIFO the packer's stall
  // flop is held set, as a transmit path that takes nothing would leave it.
  // The result FIFO fills, then the scheduler's own record FIFO, and the hold
  // ends once the scheduler has had no room for a record for
  // stall_hold_cycles engine_clk cycles. A forced flop keeps its value after
  // the release until its next clock, which assigns it every cycle.
  int  stall_hold_cycles = 2000;         // +stall_hold_cycles= to change
  int  stall_full_cycles = 0;            // no room in the scheduler's record FIFO, while held
  int  stall_records_in = 0;             // records into the result FIFO
  int  stall_records_out = 0;            // and those still in the scheduler, at the release
  int  stall_records_inside = 0;
  bit  stall_holding = 1'b0;
  realtime stall_began = 0, stall_ended = 0;

  always @(posedge dut.engine_clk)
    if (fair_stall && !dut.rst_engine) begin
      if (dut.result_valid && dut.result_ready && dut.result_last) stall_records_in++;
      if (stall_holding && !dut.scheduler.fifo_room) stall_full_cycles++;
    end

  task automatic hold_results();
    void'($value$plusargs("stall_hold_cycles=%d", stall_hold_cycles));
    wait (stall_records_in != 0);
    @(posedge dut.sys_clk);
    force dut.bridge.core.results.stall = 1'b1;
    stall_holding = 1'b1;
    stall_began = $realtime;
    wait (stall_full_cycles >= stall_hold_cycles || host.end_index.exists(0));
    @(posedge dut.engine_clk);
    stall_records_out = stall_records_in;
    stall_records_inside = int'(dut.scheduler.fifo_count) / 8;
    @(posedge dut.sys_clk);
    #(1ns);
    release dut.bridge.core.results.stall;
    stall_holding = 1'b0;
    stall_ended = $realtime;
  endtask

  task automatic check_stall();
    logic [31:0] sheet_errors;
    int waiting;
    waiting = job_count + 1 - stall_records_out - stall_records_inside;
    $display("result path held %.3f us from %t: the scheduler had no room for a record for %0d cycles; at the release %0d records were in the result FIFO, %0d in the scheduler's and %0d of %0d not yet written",
             (stall_ended - stall_began) / 1us, stall_began, stall_full_cycles, stall_records_out,
             stall_records_inside, waiting, job_count + 1);
    if (stall_ended == 0) error("the result path was never held and let go");
    if (stall_full_cycles < stall_hold_cycles)
      error($sformatf("the scheduler had no room for a record for only %0d cycles", stall_full_cycles));
    if (waiting <= 0) error("every record was written before the release, so no job waited behind the result path");
    read_register(16'h011C, sheet_errors);
    if (sheet_errors != 0) error($sformatf("SHEET_ERRORS reads %08h after the held sheet", sheet_errors));
  endtask

  // FLOW
  task automatic body_fair(input string name);
    if (!fair_run) return;
    $display("%s: %0d sheets of scenario %s", name, sheet_total, scenario);
    prepare(scenario);
    expect_sheets(sheet_total);
    watchdog_at = watchdog_at + 1ms;
    fork
      run_sheets();
      if (fair_order) order_host_reads();
      if (fair_stall) hold_results();
    join
    if (fair_waits) check_waits();
    if (fair_order) check_order();
    if (fair_stall) check_stall();
  endtask

`else
  function automatic bit choose_fair(input string name);
    return 1'b0;
  endfunction
  task automatic body_fair(input string name);
  endtask
`endif
`else
  function automatic bit choose_fair(input string name);
    return 1'b0;
  endfunction
  task automatic body_fair(input string name);
  endtask
`endif
