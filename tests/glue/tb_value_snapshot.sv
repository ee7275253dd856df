// Self-checking testbench of the value snapshot's clear, with the source clock running and stopped.
`timescale 1ns/1ps
module tb_value_snapshot;

  localparam logic [19:0] INITIAL = 20'hF_FFFF;

  // CLOCKS
  // The source runs at 100 MHz like a camera word clock and can stop, the
  // destination at 50 MHz like ctrl_clk.
  logic src_clk = 1'b0, dst_clk = 1'b0;
  bit   src_running = 1'b1;

  always #5 if (src_running) src_clk = ~src_clk; else src_clk = 1'b0;
  always #10 dst_clk = ~dst_clk;

  // SOURCE
  // The value carries the number of source resets above a count of source
  // cycles, so a copy taken before a reset or a clear can be told apart.
  logic        src_rst = 1'b0;
  logic [3:0]  epoch = '0;
  logic [15:0] count;
  logic        dst_clear = 1'b0;
  logic [19:0] copy;

  always_ff @(posedge src_clk or posedge src_rst)
    if (src_rst) count <= '0;
    else         count <= count + 16'd1;

  value_snapshot #(.WIDTH(20), .INITIAL(INITIAL)) dut (
    .src_clk, .src_value({epoch, count}), .dst_clk, .dst_clear, .dst_value(copy));

  // CHECKS
  int errors = 0;
  int checks = 0;

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition) begin
      errors++;
      if (errors < 20) $display("%t ERROR %s", $realtime, message);
    end
  endtask

  task automatic dst_cycles(input int cycles);
    repeat (cycles) @(posedge dst_clk);
    #1;
  endtask

  // The copy must change within 64 requests' worth of cycles plus the crossings
  task automatic check_follows(input string when);
    logic [19:0] first;
    int waited;
    first = copy;
    waited = 0;
    while (copy == first && waited < 80) begin
      dst_cycles(1);
      waited++;
    end
    check(copy != first, $sformatf("%s: copy stuck at %h for 80 cycles", when, copy));
  endtask

  initial begin
    logic [15:0] count_at_clear;
    bit          stale, left_initial;

    // Start: the copy is INITIAL until the first answer, then follows
    check(copy == INITIAL, $sformatf("copy %h at start, want INITIAL", copy));
    dst_cycles(200);
    check(copy != INITIAL && copy[19:16] == 4'd0, $sformatf("copy %h after 200 cycles", copy));
    check_follows("running");

    // Clear in mid-traffic: INITIAL from the first edge of the clear, and
    // nothing sampled before the clear afterwards
    @(posedge dst_clk);
    #1 dst_clear = 1'b1;
    count_at_clear = count;
    dst_cycles(1);
    for (int i = 0; i < 8; i++) begin
      check(copy == INITIAL, $sformatf("copy %h in cycle %0d of a clear, want INITIAL", copy, i));
      dst_cycles(1);
    end
    dst_clear = 1'b0;
    stale = 1'b0;
    left_initial = 1'b0;
    for (int i = 0; i < 200; i++) begin
      dst_cycles(1);
      if (copy != INITIAL) begin
        left_initial = 1'b1;
        if (copy[15:0] < count_at_clear) stale = 1'b1;
      end
    end
    check(left_initial, "copy still INITIAL 200 cycles after a clear");
    check(!stale, $sformatf("copy took a value sampled before the clear (count below %0d)", count_at_clear));

    // Source reset with its clock stopped, as a camera domain whose clock
    // is lost: the copy clears with the destination and stays cleared
    dst_cycles(17);
    src_running = 1'b0;
    dst_cycles(5);
    src_rst = 1'b1;
    epoch = 4'd1;
    dst_cycles(3);
    dst_clear = 1'b1;
    dst_cycles(20);
    check(copy == INITIAL, $sformatf("copy %h in a clear with the source clock stopped", copy));
    dst_clear = 1'b0;
    stale = 1'b0;
    for (int i = 0; i < 500; i++) begin
      dst_cycles(1);
      if (copy != INITIAL) stale = 1'b1;
    end
    check(!stale, $sformatf("copy %h, not INITIAL, after the clear with the source clock stopped", copy));

    // The clock returns: the first copies taken are from after the reset
    src_running = 1'b1;
    dst_cycles(2);
    src_rst = 1'b0;
    stale = 1'b0;
    left_initial = 1'b0;
    for (int i = 0; i < 200; i++) begin
      dst_cycles(1);
      if (copy != INITIAL) begin
        left_initial = 1'b1;
        if (copy[19:16] != 4'd1) stale = 1'b1;
      end
    end
    check(left_initial, "copy still INITIAL 200 cycles after the source clock returned");
    check(!stale, "copy took a value from before the source reset");
    check_follows("after the source clock returned");

    $display("value_snapshot: %0d checks, %0d errors", checks, errors);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    $finish;
  end

  initial begin
    #1ms;
    $display("ERROR time-out");
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
