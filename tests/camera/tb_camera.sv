`timescale 1ns/1ps
// Camera link testbench: transmitter model into cam_link, FIFO read back and checked.
module tb_camera;
  import fg_pkg::*;

  localparam int WIDTH = 128;
  localparam int LINE_BYTES = 12 + WIDTH + 4 + 4;

  // CLOCKS
  real ctrl_ppm = 0.0;
  logic ctrl_clk = 1'b0;
  logic sys_clk = 1'b0;

  initial begin
    real edge_time;
    edge_time = 0.0;
    forever begin
      edge_time = edge_time + 10.0 / (1.0 + ctrl_ppm * 1.0e-6);
      #(edge_time - $realtime);
      ctrl_clk = ~ctrl_clk;
    end
  end

  always #4 sys_clk = ~sys_clk;

  // DUT
  logic        global_rst = 1'b1;
  logic        ctrl_rst = 1'b1;
  logic        sys_rst = 1'b1;
  logic        link_reset_request = 1'b0;
  logic        fifo_valid, fifo_ready;
  logic [35:0] fifo_data;
  logic        reader_between_lines;
  logic        fifo_draining;
  logic        word_clk, trained, locked;
  logic [6:0]  lane0_tap, lane1_tap, lane0_eye, lane1_eye;
  logic [15:0] good_lines_gray, crc_errors_gray, sync_losses_gray, dropped_lines_gray;
  logic [15:0] width_errors_gray;
  logic        header_drop;
  logic [2:0]  lane0_offset, lane1_offset;
  logic        clock_ok, clock_lost, link_resetting;
  logic        cam_clk;
  logic [1:0]  cam_d;

  camera_tx tx (.clk_p(cam_clk), .d_p(cam_d));

  cam_link dut (
    .cam_clk, .cam_d, .global_rst, .ctrl_clk, .ctrl_rst, .sys_clk, .sys_rst,
    .cfg_width(11'(WIDTH)), .link_reset_request,
    .fifo_valid, .fifo_ready, .fifo_data, .reader_between_lines, .fifo_draining,
    .word_clk, .trained, .locked, .lane0_tap, .lane1_tap,
    .good_lines_gray, .crc_errors_gray, .sync_losses_gray, .dropped_lines_gray,
    .width_errors_gray, .lane0_offset, .lane1_offset, .lane0_eye, .lane1_eye, .frame_number(),
    .header_drop,
    .clock_ok, .clock_lost, .link_resetting);

  // CHECK BOOKKEEPING
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20)
      $display("%t ERROR %s", $realtime, message);
  endtask

  typedef struct packed {
    logic [15:0] frame;
    logic [15:0] line;
    logic [1:0]  verdict;
  } header_t;

  header_t seen [$];
  int      ready_percent = 100;
  bit      reader_stall = 1'b0;

  // READER
  // Parses the FIFO stream, checks pixel words of good lines against the
  // transmitter's pattern and keeps every header in order of arrival.
  int      words_left = 0;
  header_t current;
  int      word_index = 0;

  assign reader_between_lines = words_left == 0;

  // While the FIFO drains the reader offers no ready between lines, from
  // its own register of the announcement, as the builder does
  logic ready_draw, drain_seen;

  always @(posedge sys_clk) begin
    ready_draw <= !reader_stall && $urandom_range(99) < ready_percent;
    drain_seen <= fifo_draining;
  end

  assign fifo_ready = ready_draw && !(drain_seen && reader_between_lines);

  // The reader belongs to sys_clk and restarts with it
  always @(posedge sys_clk)
    if (sys_rst)
      words_left = 0;
    else if (fifo_valid && fifo_ready) begin
      if (words_left == 0) begin
        if (fifo_data[35:34] != FIFO_KIND_HEADER)
          fail($sformatf("expected a header, got %h", fifo_data));
        else begin
          current = '{frame: fifo_data[15:0], line: fifo_data[31:16], verdict: fifo_data[33:32]};
          seen.push_back(current);
          word_index = 0;
          words_left = fifo_data[33:32] == VERDICT_GOOD ? WIDTH / 4 : 0;
        end
      end else begin
        logic [31:0] want;
        for (int i = 0; i < 4; i++)
          want[8 * i +: 8] = tx.pattern(current.frame, current.line, word_index * 4 + i);
        if (fifo_data[35:34] != FIFO_KIND_PIXELS || fifo_data[31:0] != want)
          fail($sformatf("frame %0d line %0d word %0d: got %h want %h", current.frame,
                         current.line, word_index, fifo_data, want));
        word_index++;
        words_left--;
      end
    end

  // CLOCK LOSS WATCH
  // A loss may only be declared within 2.2 us of a stop of the transmitter.
  real stop_time = -1.0;
  real loss_time = -1.0;
  int  losses = 0;

  always @(posedge tx.stopped) stop_time = $realtime;

  always @(posedge ctrl_clk)
    if (clock_lost) begin
      losses++;
      loss_time = $realtime;
      if (stop_time < 0.0 || !tx.stopped)
        fail("clock loss declared with the clock running");
      else if ($realtime - stop_time > 2200.0)
        fail($sformatf("clock loss declared %0.0f ns after the stop", $realtime - stop_time));
    end

  int link_sequences = 0;
  always @(posedge link_resetting) link_sequences++;

  // LOCK AND ROOM WATCH
  logic header_drop_last;
  int   room_drops = 0;
  int   unlocked_words = 0;
  bit   watch_lock = 1'b0;

  always @(posedge word_clk) begin
    if (header_drop == !header_drop_last) room_drops++;
    header_drop_last <= header_drop;
    if (watch_lock && !locked) unlocked_words++;
  end

  // HELPERS
  // TRAINING SWEEP LENGTH
  // Each tap after the first takes 27 word clocks: two to move the DELAYF,
  // eight to settle, 16 sampled and one to judge. The sweep is timed from
  // the move to tap 1 until the centre is chosen after tap 127.
  localparam int TAP_WORDS = 2 + 8 + 16 + 1;
  localparam int SWEEP_WORDS = 127 * TAP_WORDS;

  int sweep_words = 0;
  int sweeps_timed = 0;
  bit sweep_on = 1'b0;

  // Sampled between edges, so the receiver's state is settled.
  always @(negedge word_clk) begin
    int state;
    state = int'(dut.receiver.train_state);
    if (state == 0) sweep_on = 1'b0;
    if (state == 3 && dut.receiver.sweep_tap == 7'd0) begin
      sweep_on = 1'b1;
      sweep_words = 0;
    end else if (sweep_on && state >= 1 && state <= 3) begin
      sweep_words++;
    end else if (sweep_on && state == 4) begin
      sweep_on = 1'b0;
      sweeps_timed++;
      $display("%t training sweep took %0d word clocks from tap 1 to the centre, expected %0d", $realtime,
               sweep_words, SWEEP_WORDS);
      if (sweep_words != SWEEP_WORDS)
        fail($sformatf("training sweep took %0d word clocks, expected %0d", sweep_words, SWEEP_WORDS));
    end
  end

  task automatic wait_us(input real us);
    #(us * 1000.0);
  endtask

  task automatic check_taps();
    real bit_ns, margin, band, x;
    int  tap;
    bit_ns = tx.BIT_NS;
    band = tx.jitter_ns;
    for (int lane = 0; lane < 2; lane++) begin
      tap = lane == 0 ? int'(lane0_tap) : int'(lane1_tap);
      if (tap != (lane == 0 ? dut.phy.g_lane[0].delay.tap : dut.phy.g_lane[1].delay.tap))
        fail($sformatf("lane %0d delay line is not at the tap the receiver reports", lane));
      x = bit_ns / 2.0 - tx.skew_bits[lane] * bit_ns - tap * 0.025;
      while (x < 0.0) x = x + bit_ns;
      while (x >= bit_ns) x = x - bit_ns;
      margin = x - band / 2.0;
      if (bit_ns - band / 2.0 - x < margin) margin = bit_ns - band / 2.0 - x;
      $display("lane %0d tap %0d, sampling %0.3f ns inside the eye", lane, tap, margin);
      if (margin < 0.3)
        fail($sformatf("lane %0d tap %0d leaves %0.3f ns margin", lane, tap, margin));
    end
  endtask

  task automatic compare_expect(input string path);
    int file, status, frame, line, verdict, index;
    file = $fopen(path, "r");
    if (file == 0) begin
      fail({"cannot open ", path});
      return;
    end
    index = 0;
    while (!$feof(file)) begin
      status = $fscanf(file, "%h %h %h\n", frame, line, verdict);
      if (status != 3) begin
        fail({"unparsed line in ", path});
        break;
      end
      if (index >= seen.size())
        fail($sformatf("header %0d (frame %0d line %0d) never arrived", index, frame, line));
      else if (seen[index] != header_t'{16'(frame), 16'(line), 2'(verdict)})
        fail($sformatf("header %0d: got frame %0d line %0d verdict %0d, want %0d %0d %0d",
                       index, seen[index].frame, seen[index].line, seen[index].verdict,
                       frame, line, verdict));
      index++;
    end
    $fclose(file);
    if (seen.size() != index)
      fail($sformatf("%0d headers seen, %0d expected", seen.size(), index));
  endtask

  function automatic int gray_value(input logic [15:0] gray);
    logic [15:0] value;
    value[15] = gray[15];
    for (int i = 14; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return int'(value);
  endfunction

  // Lines after a reset must be whole, in order and of one frame
  task automatic check_order(input int first, input int last_frame_lines);
    for (int i = first + 1; i < seen.size(); i++)
      if (seen[i].frame == seen[i-1].frame && seen[i].line <= seen[i-1].line)
        fail($sformatf("line %0d after line %0d", seen[i].line, seen[i-1].line));
    if (last_frame_lines > 0 && seen.size() > 0 && seen[seen.size()-1].line != 16'(last_frame_lines - 1))
      fail($sformatf("last line seen is %0d", seen[seen.size()-1].line));
  endtask

  task automatic pulse_reset(input string which);
    case (which)
      "link": begin
        @(posedge ctrl_clk) link_reset_request <= 1'b1;
        @(posedge ctrl_clk) link_reset_request <= 1'b0;
      end
      "sys": begin
        @(posedge sys_clk) sys_rst <= 1'b1;
        repeat (3) @(posedge sys_clk);
        sys_rst <= 1'b0;
      end
      default: begin
        @(posedge ctrl_clk) ctrl_rst <= 1'b1;
        repeat (3) @(posedge ctrl_clk);
        ctrl_rst <= 1'b0;
      end
    endcase
  endtask

  // SCENARIOS
  string scenario, case_file, expect_file, drop_cause;

  task automatic run_stream();
    int good;
    tx.load_hex(case_file);
    tx.wait_sent();
    wait_us(10.0);
    compare_expect(expect_file);
    check_taps();
    good = 0;
    foreach (seen[i]) good += seen[i].verdict == VERDICT_GOOD ? 1 : 0;
    if (gray_value(good_lines_gray) != good)
      fail($sformatf("good line counter %0d, %0d good lines seen", gray_value(good_lines_gray), good));
  endtask

  // Stop mid-line, restart and send the next frame after the release
  task automatic run_clock_loss(input bit resume_mid_frame);
    int complete, lines_before;
    real release_time;
    tx.push_frame(1, WIDTH, resume_mid_frame ? 128 : 32);
    wait (tx.bytes_sent >= 10 * LINE_BYTES + 70);
    complete = 10;
    tx.stop_clock(20000.0, 1'b1);
    wait (link_resetting);
    lines_before = seen.size();
    if (loss_time < 0.0)
      fail("no clock loss declared");
    else
      $display("clock loss declared %0.0f ns after the stop", loss_time - stop_time);
    if (resume_mid_frame)
      for (int line = 12; line < 128; line++)
        tx.push_line(1, line, WIDTH, line == 127);
    wait (!link_resetting);
    release_time = $realtime;
    $display("released %0.1f us after the restart", (release_time - stop_time) / 1000.0 - 20.0);
    if (release_time - stop_time < 20000.0 + 100000.0)
      fail("released lines_before the clock ran for 100 us");
    // The receiver trains again in the first idle stretch after the release
    if (resume_mid_frame)
      tx.wait_sent();
    wait (trained);
    $display("%t trained again, taps %0d and %0d", $realtime, lane0_tap, lane1_tap);
    wait_us(5.0);
    tx.push_frame(2, WIDTH, 32);
    tx.wait_sent();
    wait_us(10.0);
    if (lines_before != complete)
      fail($sformatf("%0d lines before the stop, want %0d", lines_before, complete));
    for (int i = 0; i < lines_before; i++)
      if (seen[i] != header_t'{16'd1, 16'(i), VERDICT_GOOD})
        fail($sformatf("line %0d before the stop is wrong", i));
    // The rest of a frame cut by the loss has no idle stretch to train in
    check_next_frame(lines_before);
  endtask

  // After a camera domain reset only the next frame arrives, and whole
  task automatic check_next_frame(input int lines_before);
    if (seen.size() != lines_before + 32)
      fail($sformatf("%0d lines after the reset, want the 32 of the next frame", seen.size() - lines_before));
    for (int i = lines_before; i < seen.size(); i++)
      if (seen[i] != header_t'{16'd2, 16'(i - lines_before), VERDICT_GOOD})
        fail($sformatf("line %0d after the reset is frame %0d line %0d verdict %0d, want frame 2 line %0d",
                       i - lines_before, seen[i].frame, seen[i].line, seen[i].verdict, i - lines_before));
  endtask

  // Stall the reader mid-line with lines queued, then reset one domain
  task automatic run_fifo_reset(input string which);
    int lines_before, lines_after, sequences, sweeps_before;
    tx.push_frame(1, WIDTH, 128);
    wait (tx.bytes_sent >= 4 * LINE_BYTES);
    wait (words_left > 5 && words_left < 20);
    reader_stall = 1'b1;
    wait_us(15.0);
    $display("FIFO holds %0d words at the reset", 11'(dut.receiver.wr_ptr - dut.fifo.rd_ptr));
    lines_before = seen.size();
    sequences = link_sequences;
    sweeps_before = sweeps_timed;
    pulse_reset(which);
    wait_us(3.0);
    reader_stall = 1'b0;
    wait (link_sequences > sequences && !link_resetting);
    tx.wait_sent();
    wait (trained);
    wait_us(5.0);
    lines_after = seen.size();
    $display("%0d lines before the reset, %0d of the frame after, %0d training sweeps", lines_before,
             lines_after - lines_before, sweeps_timed);
    check_order(0, 0);
    if (lines_after >= 128)
      fail("no line was dropped by the reset");
    // Only the resynchronization after a sys_clk reset keeps the taps, and
    // the link relocks inside the frame. A frame has no idle stretch to
    // train in, so after the other resets its rest is lost.
    if (which == "sys") begin
      if (lines_after - lines_before < 50)
        fail("too few lines after the reset");
      if (sweeps_timed != sweeps_before)
        fail("training sweep after a sys_clk reset");
    end else begin
      if (lines_after != lines_before)
        fail($sformatf("%0d lines of the frame after the reset, before a new sweep", lines_after - lines_before));
      if (sweeps_timed == sweeps_before)
        fail("no training sweep after the reset");
    end
    tx.push_frame(2, WIDTH, 32);
    tx.wait_sent();
    wait_us(10.0);
    check_next_frame(lines_after);
  endtask

  // PHASE MOVES
  // Both lanes come back half a bit (1.25 ns) later against the clock, so
  // the taps of the last sweep sample on the data edges. With a clock stop
  // the link is locked first and the clock stops for 5 us. Without one the
  // move comes after training and before any lock. The link then idles for
  // 200 us and sends a line every 30 us, and must be locked 320 us after the
  // move on taps from a new sweep.
  task automatic run_phase_move(input bit clock_stop);
    logic [6:0] shown [4];
    int  lines_before, sweeps_before, bad_shown, bad_offsets, bad_trained;
    real moved_at;
    if (clock_stop) begin
      tx.push_frame(1, WIDTH, 4);
      tx.wait_sent();
      wait_us(5.0);
      if (!locked) fail("not locked before the clock stop");
    end
    shown = '{lane0_tap, lane1_tap, lane0_eye, lane1_eye};
    sweeps_before = sweeps_timed;
    lines_before = seen.size();
    $display("%t before the move: taps %0d and %0d, eye widths %0d and %0d, offsets %0d and %0d", $realtime,
             shown[0], shown[1], shown[2], shown[3], lane0_offset, lane1_offset);
    if (clock_stop) begin
      fork
        tx.stop_clock(5000.0, 1'b1);
      join_none
      wait (tx.stopped);
    end
    tx.skew_bits[0] += 0.5;
    tx.skew_bits[1] += 0.5;
    if (clock_stop)
      wait (!tx.stopped);
    moved_at = $realtime;
    fork
      begin
        wait_us(200.0);
        for (int line = 0; line < 8; line++) begin
          tx.push_line(2, line, WIDTH, line == 7);
          wait_us(30.0);
        end
      end
    join_none

    // From the hold to the new sweep's centre, training reads not done, the
    // offsets read 0 and the taps and eye widths are those of the last sweep.
    bad_shown = 0;
    bad_offsets = 0;
    bad_trained = 0;
    if (clock_stop) begin
      wait (dut.link_rst);
      forever begin
        @(posedge ctrl_clk);
        if ($realtime >= moved_at + 320000.0 || !dut.link_rst && int'(dut.receiver.train_state) >= 4) break;
        if (trained) bad_trained++;
        if (dut.link_rst && (lane0_offset != 0 || lane1_offset != 0)) bad_offsets++;
        if ({lane0_tap, lane1_tap, lane0_eye, lane1_eye} != {shown[0], shown[1], shown[2], shown[3]}) bad_shown++;
      end
      if (bad_trained != 0)
        fail($sformatf("training done for %0d ctrl_clk cycles between the hold and the new sweep", bad_trained));
      if (bad_offsets != 0)
        fail($sformatf("lane offsets other than 0 for %0d ctrl_clk cycles in the hold", bad_offsets));
      if (bad_shown != 0)
        fail($sformatf("taps or eye widths changed for %0d ctrl_clk cycles before the new sweep's centre",
                       bad_shown));
    end

    wait ($realtime >= moved_at + 320000.0);
    $display("%t 320 us after the move: trained %0d, locked %0d, taps %0d and %0d, %0d lines, %0d sweeps",
             $realtime, trained, locked, lane0_tap, lane1_tap, seen.size() - lines_before,
             sweeps_timed - sweeps_before);
    if (!locked)
      fail("not locked 320 us after the move");
    if (sweeps_timed == sweeps_before)
      fail("no training sweep after the move");
    wait_us(100.0);
    tx.wait_sent();
    wait_us(10.0);
    if (seen.size() != lines_before + 8)
      fail($sformatf("%0d lines after the move, want 8", seen.size() - lines_before));
    for (int i = lines_before; i < seen.size(); i++)
      if (seen[i] != header_t'{16'd2, 16'(i - lines_before), VERDICT_GOOD})
        fail($sformatf("line %0d after the move is frame %0d line %0d verdict %0d", i - lines_before,
                       seen[i].frame, seen[i].line, seen[i].verdict));
    if (gray_value(sync_losses_gray) != 0)
      fail($sformatf("%0d sync losses", gray_value(sync_losses_gray)));
    check_taps();
  endtask

  task automatic run_overflow();
    int verdicts [4];
    reader_stall = 1'b1;
    tx.push_frame(1, WIDTH, 64);
    tx.wait_sent();
    wait_us(2.0);
    reader_stall = 1'b0;
    wait_us(20.0);
    tx.push_frame(2, WIDTH, 32);
    tx.wait_sent();
    wait_us(10.0);
    verdicts = '{0, 0, 0, 0};
    foreach (seen[i]) verdicts[seen[i].verdict]++;
    $display("overflow run: %0d good, %0d overflow, %0d headers", verdicts[0], verdicts[3],
             seen.size());
    if (verdicts[3] == 0)
      fail("no overflow verdict");
    if (verdicts[1] != 0 || verdicts[2] != 0)
      fail("unexpected CRC or width verdict");
    for (int i = seen.size() - 32; i < seen.size(); i++)
      if (i < 0 || seen[i] != header_t'{16'd2, 16'(i - (seen.size() - 32)), VERDICT_GOOD})
        fail("frame after the overflow is not complete");
  endtask

  // HUNT AFTER A DROP
  // The dropped packet is camera line 31 with header width 80, or the lines
  // that a stalled reader leaves no FIFO room for. Then the link idles for
  // 60 us, longer than 4,096 byte times, where only bytes other than idle
  // may count toward a loss of lock. With noise, bytes of 0x00 without a
  // sync word come first, and 4,096 of them must still cost the lock.
  task automatic run_drop(input string cause, input bit noise, input int noise_bytes);
    int losses_before, sweeps_before, drops_before, widths_before, lines_before;
    drops_before = room_drops;
    widths_before = gray_value(width_errors_gray);
    if (cause == "room") begin
      reader_stall = 1'b1;
      tx.push_frame(1, WIDTH, 64);
    end else begin
      for (int line = 0; line < 31; line++)
        tx.push_line(1, line, WIDTH, 1'b0);
      tx.push_line(1, 31, 80, 1'b1);
    end
    tx.wait_sent();
    wait_us(0.2);

    if (!locked)
      fail("not locked after the dropped packet");
    if (cause == "room" && room_drops == drops_before)
      fail("no packet dropped for want of FIFO room");
    if (cause == "width") begin
      if (gray_value(width_errors_gray) != widths_before + 1)
        fail($sformatf("%0d width errors, want %0d", gray_value(width_errors_gray), widths_before + 1));
      if (seen.size() != 32)
        fail($sformatf("%0d headers of frame 1, want 32", seen.size()));
      for (int i = 0; i < seen.size() && i < 32; i++)
        if (seen[i] != header_t'{16'd1, 16'(i), i == 31 ? VERDICT_WIDTH : VERDICT_GOOD})
          fail($sformatf("header %0d is frame %0d line %0d verdict %0d", i, seen[i].frame, seen[i].line,
                         seen[i].verdict));
    end

    losses_before = gray_value(sync_losses_gray);
    sweeps_before = sweeps_timed;
    unlocked_words = 0;
    watch_lock = 1'b1;
    if (noise) begin
      repeat (noise_bytes) tx.push(8'h00);
      tx.wait_sent();
    end
    wait_us(60.0);
    watch_lock = 1'b0;
    $display("%t after the drop: %0d sync losses, %0d word clocks unlocked, %0d training sweeps, %0d noise bytes",
             $realtime, gray_value(sync_losses_gray) - losses_before, unlocked_words,
             sweeps_timed - sweeps_before, noise ? noise_bytes : 0);
    if (noise) begin
      if (gray_value(sync_losses_gray) != losses_before + 1)
        fail($sformatf("%0d sync losses after %0d bytes of noise, want 1",
                       gray_value(sync_losses_gray) - losses_before, noise_bytes));
      if (unlocked_words == 0)
        fail("lock kept through the noise");
    end else begin
      if (gray_value(sync_losses_gray) != losses_before)
        fail($sformatf("%0d sync losses in idle after the drop", gray_value(sync_losses_gray) - losses_before));
      if (unlocked_words != 0)
        fail($sformatf("lock lost for %0d word clocks in idle after the drop", unlocked_words));
      if (sweeps_timed != sweeps_before)
        fail("training sweep in idle after the drop");
    end

    // The next frame arrives whole
    reader_stall = 1'b0;
    wait (trained);
    wait_us(20.0);
    lines_before = seen.size();
    tx.push_frame(2, WIDTH, 32);
    tx.wait_sent();
    wait_us(10.0);
    check_next_frame(lines_before);
  endtask

  initial begin
    real value;
    int  number;
    int  noise_bytes;
    if (!$value$plusargs("scenario=%s", scenario)) scenario = "errors";
    if (!$value$plusargs("case=%s", case_file)) case_file = "";
    if (!$value$plusargs("expect=%s", expect_file)) expect_file = "";
    if ($value$plusargs("ppm=%f", value)) tx.ppm = value;
    if ($value$plusargs("drift=%f", value)) tx.drift_ppm = value;
    if ($value$plusargs("ctrl_ppm=%f", value)) ctrl_ppm = value;
    if ($value$plusargs("skew0=%f", value)) tx.skew_bits[0] = value;
    if ($value$plusargs("skew1=%f", value)) tx.skew_bits[1] = value;
    if ($value$plusargs("jitter=%f", value)) tx.jitter_ns = value;
    else tx.jitter_ns = 0.3;
    if ($value$plusargs("lead=%d", number)) tx.lead_bits = number;
    if ($value$plusargs("ready=%d", number)) ready_percent = number;
    else ready_percent = 70;
    if ($value$plusargs("seed=%d", number)) void'($urandom(number));
    if (!$value$plusargs("noise=%d", noise_bytes)) noise_bytes = 4200;
    if (!$value$plusargs("drop=%s", drop_cause)) drop_cause = "width";

    #100 global_rst = 1'b0;
    @(posedge ctrl_clk) ctrl_rst <= 1'b0;
    @(posedge sys_clk) sys_rst <= 1'b0;

    wait (trained);
    wait (!link_resetting);
    $display("%t trained, taps %0d and %0d", $realtime, lane0_tap, lane1_tap);
    case (scenario)
      "stream": run_stream();
      "clockloss": run_clock_loss(1'b0);
      "relock": run_clock_loss(1'b1);
      "fifo_reset_link": run_fifo_reset("link");
      "fifo_reset_sys": run_fifo_reset("sys");
      "fifo_reset_ctrl": run_fifo_reset("ctrl");
      "overflow": run_overflow();
      "phase_stop": run_phase_move(1'b1);
      "phase_unlocked": run_phase_move(1'b0);
      "drop_idle": run_drop(drop_cause, 1'b0, 0);
      "drop_noise": run_drop(drop_cause, 1'b1, noise_bytes);
      default: fail({"unknown scenario ", scenario});
    endcase
    finish_test();
  end

  task automatic finish_test();
    $display("counters: %0d good, %0d CRC errors, %0d sync losses, %0d dropped",
             gray_value(good_lines_gray), gray_value(crc_errors_gray),
             gray_value(sync_losses_gray), gray_value(dropped_lines_gray));
    if (scenario != "clockloss" && scenario != "relock" && scenario != "phase_stop" && losses != 0)
      fail("clock loss without a stop");
    if (sweeps_timed == 0)
      fail("no training sweep was timed");
    if (lane0_eye < 7'd16 || lane1_eye < 7'd16)
      fail($sformatf("eye widths %0d and %0d taps, narrower than the 16 accepted", lane0_eye, lane1_eye));
    if (errors == 0)
      $display("PASS %s", scenario);
    else
      $display("FAIL %s (%0d errors)", scenario, errors);
    $finish;
  endtask

  initial begin
    wait_us(2000.0);
    fail("time-out");
    finish_test();
  end

endmodule
