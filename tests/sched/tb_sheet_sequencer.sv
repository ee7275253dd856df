// Sheet sequencer testbench: aborts, trigger overruns and refusals, waiting sheets and their fields.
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
  logic        engine_reset = 1'b0;
  logic        acquiring;
  logic [15:0] acquiring_sheet, sheet_count, computed_sheet;
  logic [7:0]  last_state_a, last_state_b;
  logic [15:0] abort_count, late_count, overrun_count, refusal_count;
  logic [10:0] frame_width = 11'd1600;
  logic [9:0]  frame_height = 10'd1000;
  logic [20:0] size_in_use, sched_size;
  logic [15:0] bad_lines [2];
  logic [15:0] sched_bad_a, sched_bad_b;
  logic        sched_abort_damaged;
  logic        start_busy;
  logic [1:0]  buffer_live;

  sheet_sequencer dut (
    .clk, .rst, .trigger, .cam_trig, .half_deadline, .compute_deadline, .gate_deadline,
    .frame_width, .frame_height, .size_in_use,
    .accept, .slot, .release_frame, .frame_bound, .frame_complete,
    .clock_ok(2'b11), .camera_reset(2'b00), .bad_lines,
    .sched_start, .sched_abort, .sched_sheet, .sched_buffer, .sched_state_a, .sched_state_b,
    .sched_bad_a, .sched_bad_b, .sched_size, .sched_abort_damaged, .sched_start_busy(start_busy),
    .sched_done, .engine_reset, .sched_restart, .buffer_live, .sheet_sent(1'b0),
    .acquiring, .acquiring_sheet, .sheet_count, .computed_sheet, .last_state_a, .last_state_b,
    .abort_count, .late_count, .overrun_count, .refusal_count
  );

  // START CROSSING
  // The start toggle is taken as busy for six cycles after each start, about
  // what the crossing into engine_clk and back takes. No start field may
  // change meanwhile.
  int busy_left = 0;
  logic [86:0] start_fields, start_fields_last;
  assign start_busy = busy_left != 0;
  assign start_fields = {sched_sheet, sched_buffer, sched_state_a, sched_state_b, sched_bad_a, sched_bad_b,
                         sched_size, sched_abort_damaged};

  always @(posedge clk) begin
    if (start_busy && start_fields != start_fields_last) begin
      $display("ERROR HELD START FIELDS: a start field changed at cycle %0d while the start was in flight", cycles);
      errors++;
    end
    start_fields_last <= start_fields;
    if (sched_start)        busy_left <= 6;
    else if (busy_left > 0) busy_left <= busy_left - 1;
  end

  // SCHEDULER SIDE
  // Every start and abort is logged with its cycle and sheet. Both are low in reset.
  int start_cycle [32], abort_cycle [32], start_state_a [32], start_state_b [32];
  int start_order [32], start_bad_a [32], start_bad_b [32], start_size [32], abort_damaged [32];
  int restart_cycle [32], restart_size [32];
  int starts = 0, aborts = 0, restarts = 0;
  logic [15:0] running = '0;

  task automatic clear_log();
    for (int i = 0; i < 32; i++) begin
      start_cycle[i] = -1;
      abort_cycle[i] = -1;
      start_order[i] = -1;
      abort_damaged[i] = -1;
      restart_cycle[i] = -1;
    end
    starts = 0;
    aborts = 0;
    restarts = 0;
  endtask

  initial clear_log();

  always @(posedge clk) begin
    if (sched_start && !sched_restart) begin
      if (start_cycle[sched_sheet[4:0]] >= 0) begin
        $display("ERROR sheet %0d started twice", sched_sheet);
        errors++;
      end
      start_cycle[sched_sheet[4:0]]   = cycles;
      start_state_a[sched_sheet[4:0]] = int'(sched_state_a);
      start_state_b[sched_sheet[4:0]] = int'(sched_state_b);
      start_order[starts[4:0]]        = int'(sched_sheet);
      start_bad_a[sched_sheet[4:0]]   = int'(sched_bad_a);
      start_bad_b[sched_sheet[4:0]]   = int'(sched_bad_b);
      start_size[sched_sheet[4:0]]    = int'(sched_size);
      running = sched_sheet;
      starts++;
    end
    if (sched_start && sched_restart) begin
      restart_cycle[sched_sheet[4:0]] = cycles;
      restart_size[sched_sheet[4:0]]  = int'(sched_size);
      restarts++;
    end
    // A restart may abort its sheet once more.
    if (sched_abort) begin
      if (abort_cycle[running[4:0]] >= 0 && restart_cycle[running[4:0]] < 0) begin
        $display("ERROR sheet %0d aborted twice", running);
        errors++;
      end
      abort_cycle[running[4:0]] = cycles;
      abort_damaged[running[4:0]] = int'(sched_abort_damaged);
      aborts++;
    end
  end

  // A trigger in the cycle in which both halves are first seen closed.
  int coincidences = 0;
  always @(posedge clk)
    if (dut.trigger_edge && dut.acq_open && dut.acq_closed == 2'b11) coincidences++;

  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic press();
    trigger <= 1'b1;
    wait_cycles(10);
    trigger <= 1'b0;
  endtask

  task automatic frames();
    partial_frames(2'b11, 2'b11);
  endtask

  // Halves outside complete never end. Halves outside bound never start.
  task automatic partial_frames(input logic [1:0] bound, input logic [1:0] complete);
    wait_cycles(20);
    frame_bound <= bound;
    @(posedge clk);
    frame_bound <= 2'b00;
    wait_cycles(980);
    frame_complete <= complete;
    @(posedge clk);
    frame_complete <= 2'b00;
  endtask

  // Both halves of the open sheet complete two cycles after the trigger rises,
  // so the sequencer sees them closed in the cycle in which it takes the edge.
  task automatic press_at_completion();
    trigger <= 1'b1;
    wait_cycles(2);
    frame_complete <= 2'b11;
    @(posedge clk);
    frame_complete <= 2'b00;
    wait_cycles(7);
    trigger <= 1'b0;
  endtask

  task automatic set_bad_lines(input int count_a, input int count_b);
    bad_lines[0] <= 16'(count_a);
    bad_lines[1] <= 16'(count_b);
  endtask

  initial set_bad_lines(0, 0);

  // The count of each completed half is offered with its completion and
  // moves on a cycle later.
  task automatic frames_with_counts(input logic [1:0] bound, input int count_a, input int count_b);
    wait_cycles(20);
    frame_bound <= bound;
    @(posedge clk);
    frame_bound <= 2'b00;
    wait_cycles(980);
    frame_complete <= bound;
    set_bad_lines(count_a, count_b);
    @(posedge clk);
    frame_complete <= 2'b00;
    set_bad_lines(99, 99);
  endtask

  task automatic restart_dut();
    rst <= 1'b1;
    wait_cycles(5);
    clear_log();
    coincidences = 0;
    half_deadline    <= 32'd1500;
    compute_deadline <= 32'd5000;
    engine_reset     <= 1'b0;
    frame_width      <= 11'd1600;
    frame_height     <= 10'd1000;
    set_bad_lines(0, 0);
    rst <= 1'b0;
    wait_cycles(10);
  endtask

  int done_at = 0;

  task automatic finish_sheet();
    done_at = cycles;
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

  task automatic expect_start(input int sheet, input int from, input int to, input int state_a,
                              input int state_b);
    if (start_cycle[sheet] < from || start_cycle[sheet] > to) begin
      $display("ERROR sheet %0d: start at cycle %0d, expected %0d to %0d", sheet, start_cycle[sheet],
               from, to);
      errors++;
    end else if (start_state_a[sheet] != state_a || start_state_b[sheet] != state_b) begin
      $display("ERROR sheet %0d: half states %0d and %0d, expected %0d and %0d", sheet,
               start_state_a[sheet], start_state_b[sheet], state_a, state_b);
      errors++;
    end
  endtask

  // Sheets started, in order. A -1 ends the list.
  task automatic expect_order(input int s0, input int s1, input int s2, input int s3, input int s4);
    int wanted [5];
    int count;
    wanted = '{s0, s1, s2, s3, s4};
    count = 0;
    while (count < 5 && wanted[count] >= 0) count++;
    for (int i = 0; i < count; i++)
      if (start_order[i] != wanted[i]) begin
        $display("ERROR start %0d is sheet %0d, expected sheet %0d", i, start_order[i], wanted[i]);
        errors++;
      end
    expect_value("starts", starts, count);
  endtask

  int section_errors = 0;

  task automatic report(input string name);
    $display("%s: %0d cycles, %0d starts, %0d aborts, %s (%0d errors)", name, cycles, starts, aborts,
             errors == section_errors ? "PASS" : "FAIL", errors - section_errors);
    section_errors = errors;
  endtask

  int trigger_at [8];
  int deadline_at;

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

    // Trigger 4 closed both halves of sheet 3 without a frame and handed it
    // off behind sheet 2. It is one behind trigger 4, so it runs.
    wait_cycles(10);
    expect_start(3, done_at + 1, done_at + 4, 2, 2);
    expect_value("sheet 3 aborted", abort_cycle[3], -1);
    finish_sheet();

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

    expect_value("starts", starts, 8);
    report("seq_slot_reuse_abort");

    // TRIGGER OVERRUN
    // The half deadline is above the period, so each trigger closes the halves
    // still open. Sheet 0 has half B bound without its end, and sheet 1 has
    // half A bound without its end and no frame in half B.
    restart_dut();
    half_deadline <= 32'd3000;
    trigger_at[0] = cycles;
    press();
    partial_frames(2'b11, 2'b01);
    wait_cycles(PERIOD - (cycles - trigger_at[0]));
    expect_value("sheet 0 held before trigger 1", start_cycle[0], -1);
    trigger_at[1] = cycles;
    press();
    expect_start(0, trigger_at[1] + 3, trigger_at[1] + 8, 0, 3);
    expect_value("TRIGGER_OVERRUNS after trigger 1", int'(overrun_count), 1);
    expect_value("SHEET_COUNT after trigger 1", int'(sheet_count), 1);
    expect_value("last half B after trigger 1", int'(last_state_b), 3);
    partial_frames(2'b01, 2'b00);
    finish_sheet();
    wait_cycles(PERIOD - (cycles - trigger_at[1]));
    trigger_at[2] = cycles;
    press();
    expect_start(1, trigger_at[2] + 3, trigger_at[2] + 8, 3, 2);
    expect_value("TRIGGER_OVERRUNS after trigger 2", int'(overrun_count), 2);
    partial_frames(2'b11, 2'b00);
    finish_sheet();

    // Both halves of sheet 2 end just as trigger 3 is taken. That is no
    // overrun, and sheet 2 is handed off complete.
    wait_cycles(PERIOD - 1 - (cycles - trigger_at[2]));
    trigger_at[3] = cycles;
    press_at_completion();
    expect_value("trigger in the hand-off cycle", coincidences, 1);
    expect_start(2, trigger_at[3] + 3, trigger_at[3] + 8, 0, 0);
    expect_value("TRIGGER_OVERRUNS after trigger 3", int'(overrun_count), 2);
    frames();
    finish_sheet();
    wait_cycles(600);
    expect_start(3, trigger_at[3] + 1000, trigger_at[3] + 1020, 0, 0);
    finish_sheet();
    wait_cycles(10);
    expect_order(0, 1, 2, 3, -1);
    expect_value("SHEET_COUNT", int'(sheet_count), 4);
    expect_value("SHEET_ERRORS", int'(abort_count), 0);
    report("seq_trigger_overrun");

    // WAITING SHEETS
    // With a short half deadline each sheet is handed off about 100 cycles
    // after its trigger. Sheet 0 is aborted at its compute deadline but ends
    // only after the hand-off of sheet 2, so sheets 1 and 2 wait together.
    // Each compute deadline still runs from its own hand-off.
    restart_dut();
    half_deadline    <= 32'd100;
    compute_deadline <= 32'd3000;
    for (int n = 0; n < 3; n++) begin
      trigger_at[n] = cycles;
      press();
      wait_cycles(n < 2 ? PERIOD - (cycles - trigger_at[n]) : 500);
    end
    expect_value("sheets started with two waiting", starts, 1);
    expect_abort_near(0, trigger_at[0] + 3100, trigger_at[0] + 3115);
    finish_sheet();
    wait_cycles(10);
    expect_start(1, done_at + 1, done_at + 4, 2, 2);
    wait_cycles(trigger_at[1] + 3200 - cycles);
    expect_abort_near(1, trigger_at[1] + 3100, trigger_at[1] + 3115);
    finish_sheet();
    wait_cycles(10);
    expect_start(2, done_at + 1, done_at + 4, 2, 2);
    trigger_at[3] = cycles;
    press();
    wait_cycles(trigger_at[2] + 3200 - cycles);
    expect_abort_near(2, trigger_at[2] + 3100, trigger_at[2] + 3115);
    finish_sheet();
    wait_cycles(10);
    expect_start(3, done_at + 1, done_at + 4, 2, 2);
    finish_sheet();
    wait_cycles(10);
    expect_order(0, 1, 2, 3, -1);
    expect_value("SHEET_ERRORS", int'(abort_count), 3);
    report("seq_waiting_sheets");

    // THIRD WAITING SHEET
    // Sheet 0 is aborted at trigger 2 but does not end before sheet 3 closes.
    // Sheets 1 and 2 are waiting then, so sheet 3 stays closed in acquisition
    // and is handed off when sheet 1 starts. Sheet 1 is two behind trigger 3
    // and ends ABORTED. Every sheet gets its start and its end.
    restart_dut();
    half_deadline    <= 32'd100;
    compute_deadline <= 32'd50000;
    for (int n = 0; n < 4; n++) begin
      trigger_at[n] = cycles;
      press();
      wait_cycles(PERIOD - (cycles - trigger_at[n]));
    end
    expect_abort_near(0, trigger_at[2] + 3, trigger_at[2] + 8);
    expect_value("SHEET_COUNT with sheet 3 held", int'(sheet_count), 3);
    expect_value("buffers live with sheets 0 to 2", int'(buffer_live), 3);
    expect_value("damaged at the running reuse abort", abort_damaged[0], 1);
    finish_sheet();
    wait_cycles(10);
    expect_start(1, done_at + 1, done_at + 4, 2, 2);
    expect_abort_near(1, start_cycle[1] + 1, start_cycle[1] + 1);
    expect_value("damaged of the reused waiting sheet", abort_damaged[1], 1);
    expect_value("SHEET_COUNT with sheet 3 handed off", int'(sheet_count), 4);
    finish_sheet();
    wait_cycles(10);
    expect_start(2, done_at + 1, done_at + 4, 2, 2);
    finish_sheet();
    wait_cycles(10);
    expect_start(3, done_at + 1, done_at + 4, 2, 2);
    expect_value("sheet 3 aborted", abort_cycle[3], -1);
    finish_sheet();
    wait_cycles(10);
    expect_value("buffers live with no sheet", int'(buffer_live), 0);
    trigger_at[4] = cycles;
    press();
    wait_cycles(200);
    expect_start(4, trigger_at[4] + 100, trigger_at[4] + 120, 2, 2);
    finish_sheet();
    wait_cycles(10);
    expect_order(0, 1, 2, 3, 4);
    expect_value("SHEET_ERRORS", int'(abort_count), 2);
    expect_value("TRIGGER_OVERRUNS 31:16", int'(refusal_count), 0);
    report("seq_third_waiting_sheet");

    // TRIGGER REFUSAL
    // As above, but trigger 4 comes while sheet 3 is still held: sheets 1 and
    // 2 wait behind sheet 0, which never ends by itself. Trigger 4 opens
    // nothing, sends no camera pulse and takes no number. The next trigger
    // after sheet 0 ends is sheet 4.
    restart_dut();
    half_deadline    <= 32'd100;
    compute_deadline <= 32'd50000;
    for (int n = 0; n < 4; n++) begin
      trigger_at[n] = cycles;
      press();
      wait_cycles(PERIOD - (cycles - trigger_at[n]));
    end
    expect_value("sheet 3 held closed", int'(dut.acq_held && !acquiring), 1);
    press();
    wait_cycles(5);
    expect_value("camera trigger of the refused trigger", int'(cam_trig), 0);
    expect_value("TRIGGER_OVERRUNS 31:16", int'(refusal_count), 1);
    expect_value("TRIGGER_OVERRUNS 15:0", int'(overrun_count), 0);
    expect_value("ACQ_SHEET after the refusal", int'(acquiring_sheet), 3);
    expect_value("acquiring after the refusal", int'(acquiring), 0);
    expect_value("SHEET_COUNT after the refusal", int'(sheet_count), 3);
    expect_value("waiting sheets kept", int'(dut.wait_valid), 3);
    wait_cycles(PERIOD - 15);
    finish_sheet();
    wait_cycles(10);
    expect_abort_near(1, start_cycle[1] + 1, start_cycle[1] + 1);
    finish_sheet();
    wait_cycles(10);
    finish_sheet();
    wait_cycles(10);
    trigger_at[5] = cycles;
    press();
    wait_cycles(20);
    expect_value("camera trigger after the refusal", int'(cam_trig), 3);
    expect_value("ACQ_SHEET after the next trigger", int'(acquiring_sheet), 4);
    expect_value("sheet 3 running at trigger 5", int'(running), 3);
    finish_sheet();
    wait_cycles(200);
    expect_start(4, trigger_at[5] + 100, trigger_at[5] + 120, 2, 2);
    finish_sheet();
    wait_cycles(10);
    expect_order(0, 1, 2, 3, 4);
    expect_value("SHEET_ERRORS", int'(abort_count), 2);
    report("seq_trigger_refusal");

    // REUSED WAITING SHEET
    // Sheet 0 is aborted at its compute deadline without the damaged flag,
    // which rises at trigger 2 while it drains, with no second abort. Sheet 1
    // waits past trigger 3 behind it and is started and aborted at once with
    // the flag, counted once in SHEET_ERRORS.
    restart_dut();
    half_deadline    <= 32'd100;
    compute_deadline <= 32'd3000;
    for (int n = 0; n < 4; n++) begin
      trigger_at[n] = cycles;
      press();
      wait_cycles(PERIOD - (cycles - trigger_at[n]));
    end
    expect_abort_near(0, trigger_at[0] + 3100, trigger_at[0] + 3115);
    expect_value("damaged of a compute deadline abort", abort_damaged[0], 0);
    expect_value("damaged of sheet 0 from trigger 2 on", int'(sched_abort_damaged), 1);
    expect_value("sheet 1 still waiting", start_cycle[1], -1);
    expect_value("sheet 1 marked reused", int'(dut.wait_reuse[0]), 1);
    finish_sheet();
    wait_cycles(10);
    expect_start(1, done_at + 1, done_at + 4, 2, 2);
    expect_abort_near(1, start_cycle[1] + 1, start_cycle[1] + 1);
    expect_value("damaged of the reused waiting sheet", abort_damaged[1], 1);
    expect_value("damaged held to done", int'(sched_abort_damaged), 1);
    expect_value("SHEET_ERRORS after sheet 1", int'(abort_count), 2);
    finish_sheet();
    wait_cycles(10);
    expect_start(2, done_at + 1, done_at + 4, 2, 2);
    expect_value("damaged cleared at the next start", int'(sched_abort_damaged), 0);
    finish_sheet();
    wait_cycles(10);
    finish_sheet();
    wait_cycles(10);
    expect_order(0, 1, 2, 3, -1);
    report("seq_reused_waiting_sheet");

    // SLOT REUSE JUST AFTER A START
    // Sheet 1 starts when sheet 0 ends, a few cycles before trigger 3 is
    // taken. Its abort waits for the start to cross, so the damaged flag
    // never changes under a start in flight.
    restart_dut();
    half_deadline    <= 32'd100;
    compute_deadline <= 32'd50000;
    for (int n = 0; n < 3; n++) begin
      trigger_at[n] = cycles;
      press();
      wait_cycles(PERIOD - (cycles - trigger_at[n]));
    end
    finish_sheet();
    trigger_at[3] = cycles;
    press();
    wait_cycles(20);
    expect_start(1, done_at + 1, done_at + 4, 2, 2);
    expect_value("trigger 3 taken while the start is in flight",
                 int'(trigger_at[3] + 5 < start_cycle[1] + 6), 1);
    expect_abort_near(1, start_cycle[1] + 6, start_cycle[1] + 8);
    expect_value("damaged of sheet 1", abort_damaged[1], 1);
    finish_sheet();
    wait_cycles(10);
    finish_sheet();
    wait_cycles(300);
    finish_sheet();
    wait_cycles(10);
    expect_order(0, 1, 2, 3, -1);
    report("seq_reuse_at_start");

    // RESTART PAST THE DEADLINE
    // Sheet 0 is interrupted by an engine_clk reset before its compute
    // deadline and runs again. Sheet 1 is held in reset past its deadline,
    // and sheet 2 until after its slot-reuse abort at trigger 4. Both are
    // restarted and aborted in the next cycle, counted once, and end with
    // their record. Sheet 3 waited through the reset and runs.
    restart_dut();
    half_deadline    <= 32'd100;
    compute_deadline <= 32'd1000;
    trigger_at[0] = cycles;
    press();
    wait_cycles(300);
    engine_reset <= 1'b1;
    wait_cycles(100);
    engine_reset <= 1'b0;
    wait_cycles(10);
    expect_value("sheet 0 restarts", int'(restart_cycle[0] > 0), 1);
    expect_value("sheet 0 not aborted", abort_cycle[0], -1);
    finish_sheet();
    wait_cycles(PERIOD - (cycles - trigger_at[0]));
    trigger_at[1] = cycles;
    press();
    wait_cycles(300);
    engine_reset <= 1'b1;
    wait_cycles(1500);
    expect_value("sheet 1 aborted at its deadline in reset", int'(abort_cycle[1] > 0), 1);
    engine_reset <= 1'b0;
    wait_cycles(10);
    expect_value("sheet 1 restarts", int'(restart_cycle[1] > 0), 1);
    expect_abort_near(1, restart_cycle[1] + 1, restart_cycle[1] + 1);
    expect_value("damaged of sheet 1", abort_damaged[1], 0);
    expect_value("SHEET_ERRORS after sheet 1", int'(abort_count), 1);
    finish_sheet();
    wait_cycles(PERIOD - (cycles - trigger_at[1]));
    compute_deadline <= 32'd50000;
    for (int n = 2; n < 4; n++) begin
      trigger_at[n] = cycles;
      press();
      wait_cycles(200);
      if (n == 2) engine_reset <= 1'b1;
      wait_cycles(PERIOD - (cycles - trigger_at[n]));
    end
    trigger_at[4] = cycles;
    press();
    wait_cycles(20);
    expect_abort_near(2, trigger_at[4] + 3, trigger_at[4] + 8);
    expect_value("damaged of sheet 2 in reset", abort_damaged[2], 1);
    engine_reset <= 1'b0;
    wait_cycles(10);
    expect_value("sheet 2 restarts", int'(restart_cycle[2] > 0), 1);
    expect_abort_near(2, restart_cycle[2] + 1, restart_cycle[2] + 1);
    expect_value("damaged of sheet 2 after the restart", abort_damaged[2], 1);
    expect_value("SHEET_ERRORS after sheet 2", int'(abort_count), 2);
    finish_sheet();
    wait_cycles(10);
    expect_start(3, done_at + 1, done_at + 4, 2, 2);
    expect_value("sheet 3 aborted", abort_cycle[3], -1);
    wait_cycles(300);
    finish_sheet();
    wait_cycles(10);
    expect_start(4, done_at + 1, done_at + 4, 2, 2);
    finish_sheet();
    wait_cycles(10);
    expect_order(0, 1, 2, 3, 4);
    expect_value("restarts", restarts, 3);
    expect_value("SHEET_ERRORS", int'(abort_count), 2);
    report("seq_restart_past_deadline");

    // SIZE WITH THE SHEET
    // The shadows are written during acquisition, while sheets wait and
    // between sheets. Each sheet starts and restarts with the size of its own
    // trigger, and FRAME_SIZE shows the size of the last opening trigger.
    restart_dut();
    half_deadline    <= 32'd100;
    compute_deadline <= 32'd50000;
    expect_value("FRAME_SIZE at reset", int'(size_in_use), int'({11'd1600, 10'd1000}));
    frame_width  <= 11'd800;
    frame_height <= 10'd600;
    wait_cycles(5);
    expect_value("FRAME_SIZE before the trigger", int'(size_in_use), int'({11'd1600, 10'd1000}));
    trigger_at[0] = cycles;
    press();
    wait_cycles(50);
    frame_width  <= 11'd1024;
    frame_height <= 10'd512;
    wait_cycles(5);
    expect_value("FRAME_SIZE of sheet 0", int'(size_in_use), int'({11'd800, 10'd600}));
    wait_cycles(PERIOD - (cycles - trigger_at[0]));
    trigger_at[1] = cycles;
    press();
    wait_cycles(50);
    frame_width  <= 11'd1600;
    frame_height <= 10'd1000;
    wait_cycles(PERIOD - (cycles - trigger_at[1]));
    trigger_at[2] = cycles;
    press();
    wait_cycles(200);
    expect_value("FRAME_SIZE of sheet 2", int'(size_in_use), int'({11'd1600, 10'd1000}));
    expect_value("size of sheet 0", start_size[0], int'({11'd800, 10'd600}));
    finish_sheet();
    wait_cycles(10);
    expect_value("size of sheet 1", start_size[1], int'({11'd1024, 10'd512}));
    engine_reset <= 1'b1;
    wait_cycles(50);
    engine_reset <= 1'b0;
    wait_cycles(10);
    expect_value("size of sheet 1 at its restart", restart_size[1], int'({11'd1024, 10'd512}));
    finish_sheet();
    wait_cycles(10);
    expect_value("size of sheet 2", start_size[2], int'({11'd1600, 10'd1000}));
    finish_sheet();
    wait_cycles(10);
    expect_order(0, 1, 2, -1, -1);
    report("seq_size_with_sheet");

    // BAD-LINE COUNTS AT HAND-OFF
    // A completed half takes the count offered with its completion, and the
    // offer moves on to 99 a cycle later, before the hand-off. Sheet 1 waits
    // behind sheet 0 while sheet 2's frames come. Sheet 2's half B has no
    // frame and closes at its half deadline, so it carries zero.
    restart_dut();
    compute_deadline <= 32'd50000;
    for (int n = 0; n < 3; n++) begin
      trigger_at[n] = cycles;
      press();
      frames_with_counts(n == 2 ? 2'b01 : 2'b11, 3 + 4 * n, n == 2 ? 5 : 4 + 5 * n);
      wait_cycles(PERIOD - (cycles - trigger_at[n]));
    end
    wait_cycles(200);
    expect_value("sheet 0 counts", start_bad_a[0] * 65536 + start_bad_b[0], 3 * 65536 + 4);
    finish_sheet();
    wait_cycles(10);
    expect_value("sheet 1 counts", start_bad_a[1] * 65536 + start_bad_b[1], 7 * 65536 + 9);
    finish_sheet();
    wait_cycles(10);
    expect_value("sheet 2 counts", start_bad_a[2] * 65536 + start_bad_b[2], 11 * 65536);
    expect_value("sheet 2 half B state", start_state_b[2], 2);
    finish_sheet();
    wait_cycles(10);
    expect_order(0, 1, 2, -1, -1);
    report("seq_bad_lines_handoff");

    $finish;
  end

endmodule
