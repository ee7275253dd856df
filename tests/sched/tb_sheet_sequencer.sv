// Sheet sequencer testbench: the abort at trigger N + 2 and at the compute deadline.
module tb_sheet_sequencer;

  localparam int PERIOD = 2000;         // ctrl_clk cycles between triggers

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #10 clk = !clk;

  int cycles = 0;
  int errors = 0;
  always @(negedge clk) cycles++;        // read at posedge without a race

  // DUT PORTS
  logic        trigger = 1'b0;
  logic [1:0]  cam_trig;
  logic [31:0] half_deadline = 32'd1500;
  logic [31:0] compute_deadline = 32'd5000;
  logic [31:0] gate_deadline = 32'd100000;
  logic [1:0]  accept, release_frame;
  logic        slot;
  logic [1:0]  frame_bound = '0, frame_complete = '0;
  logic        sched_start, sched_abort, sched_buffer, sched_restart;
  logic [15:0] sched_sheet;
  logic [7:0]  sched_state_a, sched_state_b;
  logic        sched_done = 1'b0;
  logic        acquiring;
  logic [15:0] acquiring_sheet, sheet_count, computed_sheet;
  logic [7:0]  last_state_a, last_state_b;
  logic [15:0] abort_count, late_count, overrun_count;

  sheet_sequencer dut (
    .clk, .rst, .trigger, .cam_trig, .half_deadline, .compute_deadline, .gate_deadline,
    .accept, .slot, .release_frame, .frame_bound, .frame_complete,
    .clock_ok(2'b11), .camera_reset(2'b00),
    .sched_start, .sched_abort, .sched_sheet, .sched_buffer, .sched_state_a, .sched_state_b,
    .sched_done, .engine_reset(1'b0), .sched_restart, .sheet_sent(1'b0),
    .acquiring, .acquiring_sheet, .sheet_count, .computed_sheet, .last_state_a, .last_state_b,
    .abort_count, .late_count, .overrun_count
  );

  // SCHEDULER SIDE
  // Every start and abort is logged with its cycle and sheet. Both are low in reset.
  int start_cycle [16], abort_cycle [16];
  int starts = 0, aborts = 0;
  logic [15:0] running = '0;
  initial for (int i = 0; i < 16; i++) begin start_cycle[i] = -1; abort_cycle[i] = -1; end

  always @(posedge clk) begin
    if (sched_start) begin
      start_cycle[sched_sheet[3:0]] = cycles;
      running = sched_sheet;
      starts++;
    end
    if (sched_abort) begin
      if (abort_cycle[running[3:0]] >= 0) begin
        $display("ERROR sheet %0d aborted twice", running);
        errors++;
      end
      abort_cycle[running[3:0]] = cycles;
      aborts++;
    end
  end

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic press();
    trigger <= 1'b1;
    wait_cycles(10);
    trigger <= 1'b0;
  endtask

  task automatic frames();
    wait_cycles(20);
    frame_bound <= 2'b11;
    @(posedge clk);
    frame_bound <= 2'b00;
    wait_cycles(980);
    frame_complete <= 2'b11;
    @(posedge clk);
    frame_complete <= 2'b00;
  endtask

  task automatic finish_sheet();
    sched_done <= 1'b1;
    @(posedge clk);
    sched_done <= 1'b0;
  endtask

  task automatic expect_value(input string what, input int value, input int wanted);
    if (value != wanted) begin
      $display("ERROR %s: %0d, expected %0d", what, value, wanted);
      errors++;
    end
  endtask

  // The abort follows its trigger by the edge filter and one register.
  task automatic expect_abort_near(input int sheet, input int from, input int to);
    if (abort_cycle[sheet] < from || abort_cycle[sheet] > to) begin
      $display("ERROR sheet %0d: abort at cycle %0d, expected %0d to %0d", sheet,
               abort_cycle[sheet], from, to);
      errors++;
    end
  endtask

  int trigger_at [8];

  initial begin
    wait_cycles(10);
    rst <= 1'b0;
    wait_cycles(10);

    // RUNNING SHEET AT TRIGGER N + 2
    // HALF_DEADLINE + COMPUTE_DEADLINE is above twice the period, and sheet 0
    // never ends by itself.
    for (int n = 0; n < 2; n++) begin
      trigger_at[n] = cycles;
      press();
      frames();
      wait_cycles(PERIOD - (cycles - trigger_at[n]));
    end
    trigger_at[2] = cycles;
    press();
    expect_value("sheet 0 start", int'(start_cycle[0] > 0), 1);
    expect_value("sheet 1 started at trigger 2", int'(start_cycle[1] > 0), 0);
    wait_cycles(10);
    expect_abort_near(0, trigger_at[2] + 3, trigger_at[2] + 8);
    expect_value("SHEET_ERRORS after trigger 2", int'(abort_count), 1);
    expect_value("sheet 1 kept at trigger 2", int'(abort_cycle[1]), -1);
    wait_cycles(40);
    finish_sheet();
    wait_cycles(10);
    expect_value("sheet 1 starts after sheet 0", int'(start_cycle[1] > trigger_at[2]), 1);
    frames();                                   // sheet 2

    // WAITING SHEET AT TRIGGER N + 2
    // Sheet 1 runs past trigger 4. Sheet 2 waits behind it, and sheet 3 gets no
    // frame and a half deadline above the period, so trigger 4 overruns it and
    // sheet 2 is still waiting then.
    wait_cycles(PERIOD - (cycles - trigger_at[2]));
    half_deadline <= 32'd2500;
    trigger_at[3] = cycles;
    press();
    wait_cycles(10);
    expect_abort_near(1, trigger_at[3] + 3, trigger_at[3] + 8);
    expect_value("SHEET_ERRORS after trigger 3", int'(abort_count), 2);
    expect_value("sheet 2 waiting at trigger 3", int'(start_cycle[2]), -1);
    wait_cycles(PERIOD - (cycles - trigger_at[3]));
    trigger_at[4] = cycles;
    press();
    wait_cycles(100);
    expect_value("TRIGGER_OVERRUNS", int'(overrun_count), 1);
    expect_value("sheet 2 not started before sheet 1 ends", int'(start_cycle[2]), -1);
    expect_value("no abort of a waiting sheet before its start", int'(abort_count), 2);
    finish_sheet();
    wait_cycles(10);
    if (start_cycle[2] < 0) begin
      $display("ERROR sheet 2 never started");
      errors++;
    end else begin
      expect_abort_near(2, start_cycle[2] + 1, start_cycle[2] + 1);
    end
    expect_value("SHEET_ERRORS after sheet 2", int'(abort_count), 3);
    wait_cycles(30);
    finish_sheet();
    half_deadline <= 32'd1500;

    // Sheet 4 had no frame and closes at its half deadline.
    wait_cycles(1600 - (cycles - trigger_at[4]));
    expect_value("sheet 4 start", int'(start_cycle[4] > trigger_at[4]), 1);
    expect_value("sheet 4 half A", int'(sched_state_a), 2);
    finish_sheet();

    // WITHIN THE BOUNDS
    // A sheet that ends before trigger N + 2 is never aborted.
    wait_cycles(PERIOD - (cycles - trigger_at[4]));
    trigger_at[5] = cycles;
    press();
    frames();
    wait_cycles(300);
    expect_value("sheet 5 start", int'(start_cycle[5] > trigger_at[5]), 1);
    finish_sheet();

    // COMPUTE DEADLINE
    // Sheet 6 is aborted at its compute deadline as before, counted once.
    compute_deadline <= 32'd800;
    wait_cycles(PERIOD - (cycles - trigger_at[5]));
    trigger_at[6] = cycles;
    press();
    frames();
    wait_cycles(PERIOD - (cycles - trigger_at[6]));
    expect_abort_near(6, start_cycle[6] + 797, start_cycle[6] + 801);
    finish_sheet();
    trigger_at[7] = cycles;
    press();
    wait_cycles(PERIOD);
    expect_value("sheet 5 aborted", int'(abort_cycle[5]), -1);
    expect_value("SHEET_ERRORS at the end", int'(abort_count), 4);
    expect_value("aborts", aborts, 4);

    $display("sheet_sequencer: %0d cycles, %0d starts, %0d aborts, %s (%0d errors)", cycles, starts,
             aborts, errors == 0 ? "PASS" : "FAIL", errors);
    $finish;
  end

endmodule
