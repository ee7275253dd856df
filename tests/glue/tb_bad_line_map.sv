// Self-checking testbench of the bad-line bitmaps: levels, bursts, repeats, clears, closes, resets and overflow.
`timescale 1ns/1ps
module tb_bad_line_map;

  logic        sys_clk = 1'b0, engine_clk = 1'b0, sys_rst = 1'b1;
  logic [1:0]  clear = '0, clear_slot = '0, mark_valid = '0, mark_slot = '0;
  logic [2:0]  mark_levels [2];
  logic [9:0]  mark_line [2];
  logic [1:0]  close = '0, closed;
  logic [15:0] bad_count [2], closed_count [2];
  logic [1:0]  overflow;
  logic        read_slot = 1'b0;
  logic [12:0] read_addr = '0;
  logic [31:0] read_data;

  always #4    sys_clk = ~sys_clk;
  always #4.44 engine_clk = ~engine_clk;

  bad_line_map dut (.*);

  bit          expected [2][2][3][1024];   // half, slot, level, line of the level
  int          expected_count [2];         // G0 lines newly marked since the half's clear
  int          errors = 0;
  int          checks = 0;
  int          closes_sent [2] = '{0, 0};
  int          closes_seen [2] = '{0, 0};
  int          count_at_close [2];         // expected_count when the close was queued

  task automatic mark(input int half, input int slot, input int levels, input int line);
    mark_valid[half]  = 1'b1;
    mark_slot[half]   = 1'(slot);
    mark_levels[half] = 3'(levels);
    mark_line[half]   = 10'(line);
    if (levels[0] && !expected[half][slot][0][line]) expected_count[half]++;
    for (int k = 0; k < 3; k++)
      if (levels[k]) expected[half][slot][k][line >> k] = 1'b1;
  endtask

  // The builder's pattern for a missing G0 line: G1 on odd lines, G2 on every fourth.
  function automatic int gap_levels(input int line);
    return 1 | ((line & 1) << 1) | (((line & 3) == 3) << 2);
  endfunction

  // A mark driven without entering the expected map, for marks that a reset loses.
  task automatic mark_lost(input int half, input int slot, input int levels, input int line);
    mark_valid[half]  = 1'b1;
    mark_slot[half]   = 1'(slot);
    mark_levels[half] = 3'(levels);
    mark_line[half]   = 10'(line);
  endtask

  // The close of a half's frame, in the cycle of its last mark or later.
  task automatic frame_close(input int half);
    close[half] = 1'b1;
    closes_sent[half]++;
    count_at_close[half] = expected_count[half];
  endtask

  task automatic idle_cycle();
    @(posedge sys_clk);
    #1 mark_valid = '0;
    clear = '0;
    close = '0;
  endtask

  task automatic reset_for(input int cycles);
    sys_rst = 1'b1;
    repeat (cycles) @(posedge sys_clk);
    #1 sys_rst = 1'b0;
  endtask

  // Every closed pulse must carry the count of every mark queued up to its close.
  always @(posedge sys_clk)
    for (int h = 0; h < 2; h++)
      if (!sys_rst && closed[h]) begin
        closes_seen[h]++;
        checks++;
        if (closed_count[h] !== 16'(count_at_close[h])) begin
          errors++;
          $display("FAIL closed count of half %0d at %0t: got %0d want %0d",
                   h, $realtime, closed_count[h], count_at_close[h]);
        end
      end

  task automatic check_closes();
    for (int h = 0; h < 2; h++) begin
      checks++;
      if (closes_seen[h] != closes_sent[h]) begin
        errors++;
        $display("FAIL closes of half %0d: %0d closed pulses for %0d closes", h, closes_seen[h], closes_sent[h]);
      end
    end
  endtask

  task automatic check_counts(input string when);
    for (int h = 0; h < 2; h++) begin
      checks++;
      if (bad_count[h] !== 16'(expected_count[h])) begin
        errors++;
        $display("FAIL bad_count of half %0d %s: got %0d want %0d", h, when, bad_count[h], expected_count[h]);
      end
      checks++;
      if (closed_count[h] !== 16'(count_at_close[h])) begin
        errors++;
        $display("FAIL closed_count of half %0d %s: got %0d want %0d", h, when, closed_count[h], count_at_close[h]);
      end
    end
  endtask

  task automatic check_all();
    int shown = 0;
    repeat (80) @(posedge sys_clk);
    for (int slot = 0; slot < 2; slot++)
      for (int half = 0; half < 2; half++)
        for (int level = 0; level < 3; level++)
          for (int word = 0; word < (32 >> level); word++) begin
            logic [31:0] want;
            @(posedge engine_clk);
            #1 read_slot = 1'(slot);
            read_addr = {1'(half), 2'(level), 5'(word), 5'd0};
            repeat (3) @(posedge engine_clk);
            for (int b = 0; b < 32; b++) want[b] = expected[half][slot][level][word * 32 + b];
            checks++;
            if (read_data !== want) begin
              errors++;
              if (shown++ < 4)
                $display("MISMATCH half %0d slot %0d level G%0d word %0d: got %h want %h",
                         half, slot, level, word, read_data, want);
            end
          end
    for (int half = 0; half < 2; half++) begin
      checks++;
      if (bad_count[half] !== 16'(expected_count[half])) begin
        errors++;
        $display("bad_count of half %0d: got %0d want %0d", half, bad_count[half], expected_count[half]);
      end
    end
  endtask

  initial begin
    mark_line[0] = '0;
    mark_line[1] = '0;
    mark_levels[0] = '0;
    mark_levels[1] = '0;
    repeat (5) @(posedge sys_clk);
    #1 sys_rst = 1'b0;

    // clear all four slots after reset
    for (int slot = 0; slot < 2; slot++) begin
      clear = 2'b11; clear_slot = {1'(slot), 1'(slot)};
      expected_count = '{0, 0};
      idle_cycle();
      repeat (40) idle_cycle();
    end
    check_all();

    // G1 and G2 lines lost on their own, with good G0 lines under them
    mark(0, 0, 3'b010, 201);            // G1 100
    idle_cycle();
    mark(0, 0, 3'b100, 203);            // G2 50
    idle_cycle();
    mark(1, 1, 3'b110, 999);            // G1 499 and G2 249
    idle_cycle();
    mark(1, 0, 3'b010, 1);              // G1 0
    idle_cycle();
    check_all();

    // a gap of missing lines on both halves, one per cycle
    for (int line = 500; line < 540; line++) begin
      mark(0, 0, gap_levels(line), line);
      mark(1, 1, gap_levels(1023 - line), 1023 - line);
      idle_cycle();
    end
    // the same words marked in back-to-back cycles, with repeats
    for (int i = 0; i < 20; i++) begin
      mark(0, 1, (i % 3 == 0) ? 3'b111 : 3'b001, 64 + (i % 5));
      idle_cycle();
    end
    check_all();

    // random marks of any level set, with gaps and bursts
    for (int i = 0; i < 2000; i++) begin
      if ($urandom_range(0, 3) != 0) mark(0, 0, $urandom_range(1, 7), $urandom_range(0, 999));
      if ($urandom_range(0, 1) != 0) mark(1, $urandom_range(0, 1), $urandom_range(1, 7), $urandom_range(0, 999));
      idle_cycle();
      if ($urandom_range(0, 15) == 0) repeat ($urandom_range(1, 40)) idle_cycle();
    end
    check_all();

    // a clear of slot 0 of half 0 with marks of slot 1 arriving meanwhile
    clear = 2'b01; clear_slot = 2'b00;
    for (int level = 0; level < 3; level++)
      for (int line = 0; line < 1024; line++) expected[0][0][level][line] = 1'b0;
    expected_count[0] = 0;
    idle_cycle();
    for (int i = 0; i < 30; i++) begin
      mark(0, 1, gap_levels(900 + i), 900 + i);
      idle_cycle();
    end
    check_all();

    // CLOSE BEHIND THE LAST MARKS
    // Slot 1 is cleared for a new frame on both halves. Half 0's frame ends
    // on a bad line whose mark comes in the cycle of the close. Half 1's last
    // mark comes a cycle before its close. Both then close a second frame of
    // a burst of marks queued behind a clear, the close right behind them.
    clear = 2'b11; clear_slot = 2'b11;
    for (int level = 0; level < 3; level++)
      for (int line = 0; line < 1024; line++) begin
        expected[0][1][level][line] = 1'b0;
        expected[1][1][level][line] = 1'b0;
      end
    expected_count = '{0, 0};
    idle_cycle();
    repeat (40) idle_cycle();
    for (int line = 0; line < 30; line++) idle_cycle();
    mark(0, 1, 3'b001, 30);
    frame_close(0);
    mark(1, 1, gap_levels(31), 31);
    idle_cycle();
    frame_close(1);
    idle_cycle();
    repeat (20) idle_cycle();

    clear = 2'b11; clear_slot = 2'b11;
    for (int level = 0; level < 3; level++)
      for (int line = 0; line < 1024; line++) begin
        expected[0][1][level][line] = 1'b0;
        expected[1][1][level][line] = 1'b0;
      end
    expected_count = '{0, 0};
    idle_cycle();
    for (int line = 20; line < 47; line++) begin
      mark(0, 1, gap_levels(line), line);
      mark(1, 1, gap_levels(line), line);
      if (line == 46) frame_close(0);
      idle_cycle();
    end
    frame_close(1);
    idle_cycle();
    check_all();
    check_closes();

    // RESET BETWEEN THE MARKS AND THE HAND-OFF
    // Half 0 marks lines 5 and 17 and closes, half 1 closes without a mark,
    // and a sys_clk reset follows the closed pulses. The counts, the held
    // counts and the words survive it.
    clear = 2'b11; clear_slot = 2'b00;
    for (int level = 0; level < 3; level++)
      for (int line = 0; line < 1024; line++) begin
        expected[0][0][level][line] = 1'b0;
        expected[1][0][level][line] = 1'b0;
      end
    expected_count = '{0, 0};
    idle_cycle();
    repeat (40) idle_cycle();
    mark(0, 0, 3'b001, 5);
    idle_cycle();
    repeat (11) idle_cycle();
    mark(0, 0, 3'b111, 17);
    idle_cycle();
    frame_close(0);
    frame_close(1);
    idle_cycle();
    repeat (20) idle_cycle();
    reset_for(8);
    check_counts("after a sys_clk reset");
    check_all();
    check_closes();

    // RESET DURING A CLEAR
    // The clear of slot 0 for the next frame runs to its last word although
    // a reset comes in its sixth cycle.
    mark(0, 0, 3'b111, 991);
    idle_cycle();
    repeat (20) idle_cycle();
    clear = 2'b01; clear_slot = 2'b00;
    for (int level = 0; level < 3; level++)
      for (int line = 0; line < 1024; line++) expected[0][0][level][line] = 1'b0;
    expected_count[0] = 0;
    idle_cycle();
    repeat (5) idle_cycle();
    reset_for(10);
    check_all();

    // RESET WITH A CLOSE IN THE QUEUE
    // A mark and its close enter the queue in the cycle before a reset, so
    // both are lost and no closed pulse follows.
    mark(1, 0, 3'b001, 700);
    idle_cycle();
    repeat (10) idle_cycle();
    mark_lost(1, 0, 3'b001, 701);
    close[1] = 1'b1;
    idle_cycle();
    reset_for(4);
    repeat (20) idle_cycle();
    check_all();
    check_closes();

    if (overflow != 2'b00) begin
      errors++;
      $display("overflow flagged without cause: %b", overflow);
    end

    $display("bad_line_map: %0d checks, %0d errors", checks, errors);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

endmodule
