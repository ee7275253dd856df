// Self-checking testbench that replays generated commands into warp_engine.
module warp_engine_tb;
  import fg_pkg::*;

  localparam int MAX_EXPECTED   = 4096;
  localparam int WATCHDOG_LIMIT = 20000;   // cycles without any transfer
  localparam int CYCLE_LIMIT    = 2000000;

  // The engine's depth as the bench expects it, kept apart from the RTL's own
  // constants. A point issued by the sequencer in cycle s ends its operation in
  // cycle s + PIPELINE_DEPTH, and the sums of an operation whose last point ends
  // in cycle f reach an idle port in cycle f + SUMS_DELAY.
  localparam int PIPELINE_DEPTH = 24;
  localparam int SUMS_DELAY     = 2;
  localparam int HISTORY        = 64;

  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic         op_valid = 1'b0;
  logic         op_ready;
  engine_op_t   op = '0;
  logic         load_valid = 1'b0;
  engine_load_t load = '0;
  logic         sums_valid;
  logic         sums_ready = 1'b0;
  engine_sums_t sums;
  logic [1:0]   ctx_busy;

  always #5 clk = ~clk;

  warp_engine dut (
    .clk, .rst, .op_valid, .op_ready, .op, .load_valid, .load,
    .sums_valid, .sums_ready, .sums, .ctx_busy
  );

  // EXPECTED SUMS
  engine_sums_t expected [MAX_EXPECTED];
  logic         reset_mark [MAX_EXPECTED];
  int           expected_count = 0;
  int           next_expected = 0;
  int           matched = 0;
  int           errors = 0;
  int           lost_to_reset = 0;
  int           op_waits = 0;        // cycles with op_valid and not op_ready
  int           sums_waits = 0;      // cycles with sums_valid and not sums_ready
  int           loads_beside = 0;    // loads while the other context is busy
  int           depth_errors = 0;

  task automatic read_expected(input string path);
    int fd, code, fields;
    logic [47:0] value [7];
    engine_sums_t entry;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    forever begin
      fields = $fscanf(fd, "%d", code);
      if (fields != 1) $fatal(1, "%s: unreadable line after entry %0d", path, expected_count);
      if (code == 0) break;
      if (expected_count == MAX_EXPECTED) $fatal(1, "%s: more than %0d entries", path, MAX_EXPECTED);
      if (code == 2) begin
        reset_mark[expected_count] = 1'b1;
        expected[expected_count] = '0;
      end else if (code == 1) begin
        fields = $fscanf(fd, "%h %h %h %h %h %h %h", value[0], value[1], value[2], value[3],
                         value[4], value[5], value[6]);
        if (fields != 7) $fatal(1, "%s: short sums entry %0d", path, expected_count);
        reset_mark[expected_count] = 1'b0;
        entry.tag     = value[0][15:0];
        entry.ctx     = value[1][0];
        entry.sum_t   = value[2];
        entry.sum_tt  = value[3];
        entry.sum_tp0 = value[4];
        entry.points  = value[5][23:0];
        entry.blanked = value[6][23:0];
        expected[expected_count] = entry;
      end else begin
        $fatal(1, "%s: unknown code %0d", path, code);
      end
      expected_count++;
    end
    $fclose(fd);
  endtask

  // SUMS PORT
  // Inputs change on the falling edge and outputs on the rising edge. The ports
  // are sampled 1 ns after the falling edge, once the driver has run, so a
  // transfer seen there happens at the next rising edge.
  int          ready_percent = 100;
  int          stall_cycles = 0;
  int unsigned ready_state = 32'h1234_5678;
  int          cycle = 0;
  int          quiet_cycles = 0;
  logic        in_reset = 1'b1;      // the first reset loses nothing
  engine_sums_t want;

  always @(negedge clk) begin
    cycle++;
    quiet_cycles++;
    ready_state = ready_state * 1103515245 + 12345;
    if (stall_cycles > 0) begin
      stall_cycles--;
      sums_ready = 1'b0;
    end else begin
      sums_ready = int'(32'(ready_state[30:16]) % 100) < ready_percent;
    end
    #1;

    if (rst) begin
      if (sums_valid || op_ready || ctx_busy != 2'b00) begin
        $display("ERROR cycle %0d: port not idle in reset", cycle);
        errors++;
      end
      if (!in_reset) begin
        while (next_expected < expected_count && !reset_mark[next_expected]) begin
          next_expected++;
          lost_to_reset++;
        end
        if (next_expected < expected_count)
          next_expected++;
      end
    end else if (sums_valid && sums_ready) begin
      quiet_cycles = 0;
      if (next_expected < expected_count && reset_mark[next_expected]) begin
        $display("ERROR cycle %0d: sums tag %h before the expected reset", cycle, sums.tag);
        errors++;
      end else if (next_expected >= expected_count) begin
        $display("ERROR cycle %0d: unexpected sums tag %h", cycle, sums.tag);
        errors++;
      end else if (sums !== expected[next_expected]) begin
        want = expected[next_expected];
        $display("ERROR cycle %0d: sums entry %0d", cycle, next_expected);
        $display("  got      tag %h ctx %0d t %h tt %h tp0 %h points %0d blanked %0d",
                 sums.tag, sums.ctx, sums.sum_t, sums.sum_tt, sums.sum_tp0, sums.points,
                 sums.blanked);
        $display("  expected tag %h ctx %0d t %h tt %h tp0 %h points %0d blanked %0d",
                 want.tag, want.ctx, want.sum_t, want.sum_tt, want.sum_tp0, want.points,
                 want.blanked);
        errors++;
        next_expected++;
      end else begin
        matched++;
        next_expected++;
      end
    end

    check_depth();
    in_reset = rst;
    if (op_valid && op_ready || load_valid)
      quiet_cycles = 0;
    if (!rst && op_valid && !op_ready)
      op_waits++;
    if (!rst && sums_valid && !sums_ready)
      sums_waits++;
    if (!rst && load_valid && ctx_busy[!load.ctx])
      loads_beside++;
    if (errors > 20) finish_run("too many errors");
    if (quiet_cycles > WATCHDOG_LIMIT) finish_run("watchdog, no transfer");
    if (cycle > CYCLE_LIMIT) finish_run("cycle limit");
  end

  // DEPTH CHECKS
  // The issue of each last point is read from the sequencer and delayed here by
  // PIPELINE_DEPTH. It gives the exact ctx_busy of every cycle and the cycle in
  // which sums must reach an idle port. held counts operations with emit that
  // were accepted and not yet returned.
  logic issued_last [HISTORY];
  logic issued_ctx [HISTORY];
  int   accepted_ops [2];
  int   finished_ops [2];
  int   finish_due [$];          // end cycles of emitting operations, in order
  int   last_transfer = 0;
  logic sums_seen = 1'b0;        // sums_valid already seen for the front entry
  int   held = 0;
  int   held_max = 0;             // since the last check command
  int   held_peak = 0;
  int   exact_sums = 0;          // sums seen at exactly f + SUMS_DELAY
  logic reset_before = 1'b1;

  task automatic depth_error(input string message);
    $display("ERROR cycle %0d: %s", cycle, message);
    errors++;
    depth_errors++;
  endtask

  task automatic check_depth();
    int due, slot, old_slot;
    logic expected_busy;

    if (rst || reset_before) begin
      for (int k = 0; k < HISTORY; k++) issued_last[k] = 1'b0;
      for (int c = 0; c < 2; c++) begin
        accepted_ops[c] = 0;
        finished_ops[c] = 0;
      end
      finish_due.delete();
      sums_seen = 1'b0;
      held = 0;
      reset_before = rst;
      return;
    end

    // context busy
    for (int c = 0; c < 2; c++) begin
      expected_busy = accepted_ops[c] > finished_ops[c];
      if (ctx_busy[c] !== expected_busy)
        depth_error($sformatf("ctx_busy[%0d] is %b, expected %b (%0d accepted, %0d ended)",
                              c, ctx_busy[c], expected_busy, accepted_ops[c], finished_ops[c]));
    end

    // sums latency
    if (sums_valid && !sums_seen) begin
      sums_seen = 1'b1;
      if (finish_due.size() == 0) begin
        depth_error("sums before any emitting operation ended");
      end else begin
        due = finish_due[0] + SUMS_DELAY;
        if (cycle < due)
          depth_error($sformatf("sums %0d cycles early", due - cycle));
        else if (last_transfer <= finish_due[0] && cycle != due)
          depth_error($sformatf("sums %0d cycles late at an idle port", cycle - due));
        if (cycle == due) exact_sums++;
      end
    end
    if (sums_valid && sums_ready) begin
      if (finish_due.size() != 0) void'(finish_due.pop_front());
      sums_seen = 1'b0;
      last_transfer = cycle;
      held--;
    end

    // events of this cycle
    if (op_valid && op_ready) begin
      accepted_ops[op.ctx]++;
      if (op.emit) held++;
      if (held > held_max) held_max = held;
      if (held > held_peak) held_peak = held;
    end
    old_slot = (cycle - PIPELINE_DEPTH) % HISTORY;
    if (issued_last[old_slot]) finished_ops[issued_ctx[old_slot]]++;
    slot = cycle % HISTORY;
    issued_last[slot] = dut.active && dut.last_point;
    issued_ctx[slot] = dut.current.ctx;
    if (dut.active && dut.last_point && dut.current.emit)
      finish_due.push_back(cycle + PIPELINE_DEPTH);
    reset_before = rst;
  endtask

  // DRIVER
  string case_name, command_path, expected_path;
  int    command_fd;

  task automatic finish_run(input string reason);
    if (reason != "") begin
      $display("ERROR cycle %0d: %s", cycle, reason);
      errors++;
    end
    if (next_expected != expected_count && reason == "") begin
      $display("ERROR: %0d of %0d expected entries not seen", expected_count - next_expected,
               expected_count);
      errors++;
    end
    if (matched == 0) begin
      $display("ERROR: no sums compared");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS %s: %0d sums matched, %0d lost to reset, %0d cycles, waits op %0d sums %0d, %0d loads beside a busy context, %0d sums at exact latency, %0d held at most",
               case_name, matched, lost_to_reset, cycle, op_waits, sums_waits, loads_beside,
               exact_sums, held_peak);
      $finish;
    end else begin
      $display("FAIL %s: %0d errors (%0d depth), %0d sums matched, %0d cycles", case_name, errors,
               depth_errors, matched, cycle);
      $fatal(1, "%s failed", case_name);
    end
  endtask

  // The driver also samples 1 ns after the falling edge, because op_ready and
  // ctx_busy follow rst, which the driver itself changes on that edge.
  task automatic wait_sample();
    @(negedge clk);
    #1;
  endtask

  task automatic send_load(input logic ctx, input logic param, input logic [10:0] addr,
                           input logic [31:0] data);
    #1;
    while (ctx_busy[ctx]) wait_sample();
    load_valid = 1'b1;
    load.ctx = ctx;
    load.param = param;
    load.addr = addr;
    load.data = data;
    @(negedge clk);
    load_valid = 1'b0;
    load = '0;
  endtask

  task automatic send_op(input engine_op_t next_op);
    op_valid = 1'b1;
    op = next_op;
    #1;
    while (!op_ready) wait_sample();
    @(negedge clk);
    op_valid = 1'b0;
    op = '0;
  endtask

  initial begin
    int code, fields, cycles, minimum;
    logic [31:0] value [19];
    engine_op_t next_op;

    if (!$value$plusargs("case=%s", case_name)) $fatal(1, "missing +case=NAME");
    if (!$value$plusargs("cases=%s", command_path)) $fatal(1, "missing +cases=FOLDER");
    expected_path = {command_path, "/", case_name, ".exp"};
    command_path = {command_path, "/", case_name, ".cmd"};
    read_expected(expected_path);
    command_fd = $fopen(command_path, "r");
    if (command_fd == 0) $fatal(1, "cannot open %s", command_path);

    repeat (4) @(negedge clk);
    rst = 1'b0;

    forever begin
      fields = $fscanf(command_fd, "%d", code);
      if (fields != 1) finish_run("unreadable command");
      case (code)
        0: break;
        1: begin
          fields = $fscanf(command_fd, "%h %h %h %h", value[0], value[1], value[2], value[3]);
          if (fields != 4) finish_run("short load command");
          send_load(value[0][0], value[1][0], value[2][10:0], value[3]);
        end
        2: begin
          fields = $fscanf(command_fd, "%h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h %h",
                           value[0], value[1], value[2], value[3], value[4], value[5],
                           value[6], value[7], value[8], value[9], value[10], value[11],
                           value[12], value[13], value[14], value[15], value[16], value[17],
                           value[18]);
          if (fields != 19) finish_run("short op command");
          next_op.ctx         = value[0][0];
          next_op.clear       = value[1][0];
          next_op.emit        = value[2][0];
          next_op.base        = value[3][8:0];
          next_op.count       = value[4][8:0];
          next_op.tile_width  = value[5][7:0];
          next_op.tile_height = value[6][6:0];
          next_op.a00         = value[7][17:0];
          next_op.a01         = value[8][17:0];
          next_op.a10         = value[9][17:0];
          next_op.a11         = value[10][17:0];
          next_op.c00         = value[11][25:0];
          next_op.c10         = value[12][25:0];
          next_op.gain        = value[13][9:0];
          next_op.offset      = value[14][8:0];
          next_op.blank       = value[15][7:0];
          next_op.curve       = value[16][17:0];
          next_op.level       = value[17][1:0];
          next_op.tag         = value[18][15:0];
          send_op(next_op);
        end
        3: begin
          fields = $fscanf(command_fd, "%h", cycles);
          repeat (cycles) @(negedge clk);
        end
        4: begin
          fields = $fscanf(command_fd, "%h", cycles);
          stall_cycles = cycles;
        end
        5: begin
          fields = $fscanf(command_fd, "%h", cycles);
          ready_percent = cycles;
        end
        6: begin
          #1;
          while (next_expected < expected_count && !reset_mark[next_expected]
                 || ctx_busy != 2'b00)
            wait_sample();
          @(negedge clk);
        end
        7: begin
          fields = $fscanf(command_fd, "%h", cycles);
          rst = 1'b1;
          repeat (cycles) @(negedge clk);
          rst = 1'b0;
        end
        8: begin
          fields = $fscanf(command_fd, "%h %h", cycles, minimum);
          if (fields != 2) finish_run("short check command");
          if (held_max != cycles)
            depth_error($sformatf("at most %0d operations held, expected %0d", held_max, cycles));
          if (exact_sums < minimum)
            depth_error($sformatf("%0d sums at exact latency, expected at least %0d", exact_sums,
                                  minimum));
          held_max = held;
        end
        default: finish_run("unknown command");
      endcase
    end

    while (next_expected < expected_count || ctx_busy != 2'b00) @(negedge clk);
    repeat (30) @(negedge clk);
    if (sums_valid) finish_run("sums left over after the last expected entry");
    finish_run("");
  end

endmodule
