// Corner cases of single rules at the top level, each on its own short input, included in tb_top.

// The tests read nets inside the RTL, which the netlist build does not have.
`ifndef NETLIST

  // REGISTERS
  localparam logic [15:0] CORNER_FRAME_HEIGHT = 16'h0104;
  localparam logic [15:0] CORNER_CAM_TAPS     = 16'h0004;     // offsets in a camera block
  localparam logic [15:0] CORNER_GOOD_LINES   = 16'h0008;
  localparam logic [15:0] CORNER_WIDTH_ERRORS = 16'h0010;
  localparam logic [15:0] CORNER_SYNC_LOSSES  = 16'h0014;
  localparam logic [15:0] CORNER_RX_FRAMES    = 16'h0514;
  localparam logic [15:0] CORNER_RX_ERRORS    = 16'h0518;
  localparam logic [15:0] CORNER_RX_DROPS     = 16'h051C;

  // HALF DEADLINE
  localparam real BUILDER_LAG_NS = 30000.0;                  // specification, section Sheet timeline
  localparam real CORNER_CAMERA_START_NS = 3000.0;
  localparam real CORNER_DEADLINE_MARGIN_NS = 100.0;
  localparam real CORNER_DEFAULT_HALF_NS = 16.6e6;           // 16.2 ms frame and 0.4 ms camera latency
  localparam int  CORNER_TAIL_IDLE = 16;                     // idle bytes after a vector frame's last packet

  // LATE HALF AND IDLE LINK
  localparam real CORNER_LATE_A_NS = 6000.0;                 // camera starts after the trigger pulse
  localparam real CORNER_LATE_B_NS = 3000.0;
  localparam real CORNER_IDLE_NS   = 50000.0;                // beyond 4,096 byte times (40.96 us)

  localparam int  CORNER_READ_ADDRESS = 32'h300200;
  localparam int  CORNER_LINE_WIDTH = 1600;                  // size in use before the first trigger

  // TESTS
  localparam int CORNER_NONE           = 0;
  localparam int CORNER_SDRAM_READ     = 1;
  localparam int CORNER_RELOCK         = 2;
  localparam int CORNER_BAD_LAST       = 3;
  localparam int CORNER_DEADLINE       = 4;
  localparam int CORNER_ECHO           = 5;
  localparam int CORNER_COUNT_LAST     = 6;
  localparam int CORNER_COUNT_RESET    = 7;
  localparam int CORNER_STATUS_NO_CLOCK = 8;
  localparam int CORNER_BAD_NUMBER     = 9;
  localparam int CORNER_ABOVE_HEIGHT   = 10;
  localparam int CORNER_WIDTH_IDLE     = 11;
  localparam int CORNER_LATE_HALF      = 12;
  localparam int CORNER_SIZE_DROP      = 13;

  int corner_case = CORNER_NONE;

  function automatic bit choose_corners(input string name);
    case (name)
      "top_sdram_read_window":      corner_case = CORNER_SDRAM_READ;
      "top_camera_relock_phase":    corner_case = CORNER_RELOCK;
      "top_bad_last_line":          corner_case = CORNER_BAD_LAST;
      "top_half_deadline_margin":   corner_case = CORNER_DEADLINE;
      "top_icmp_echo_sizes":        corner_case = CORNER_ECHO;
      "top_bad_count_last_line":    corner_case = CORNER_COUNT_LAST;
      "top_bad_count_sys_reset":    corner_case = CORNER_COUNT_RESET;
      "top_camera_status_no_clock": corner_case = CORNER_STATUS_NO_CLOCK;
      "top_bad_line_number":        corner_case = CORNER_BAD_NUMBER;
      "top_line_above_height":      corner_case = CORNER_ABOVE_HEIGHT;
      "top_idle_after_width_drop":  corner_case = CORNER_WIDTH_IDLE;
      "top_held_bitmap_late_half":  corner_case = CORNER_LATE_HALF;
      "top_drop_after_size_change": corner_case = CORNER_SIZE_DROP;
      default: return 1'b0;
    endcase
    custom_body = 1'b1;
    return 1'b1;
  endfunction

  // PROBES
  // Each half's close in the sequencer with its state, and the builder's
  // completion pulse, by sheet.
  realtime    corner_closed_at [2][int];
  logic [7:0] corner_close_state [2][int];
  realtime    corner_complete_at [2][int];
  realtime    corner_trigger_at [int];
  realtime    corner_last_byte_at [2][int];
  logic [1:0] corner_closed_last = 2'b00;

  always @(posedge dut.ctrl_clk)
    if (corner_case != CORNER_NONE) begin
      automatic int sheet = int'(dut.sequencer.acq_sheet);
      for (int h = 0; h < 2; h++) begin
        if (dut.sequencer.acq_closed[h] && !corner_closed_last[h]) begin
          corner_closed_at[h][sheet] = $realtime;
          corner_close_state[h][sheet] = dut.sequencer.acq_state[h];
        end
        if (dut.complete_ctrl[h] && !corner_complete_at[h].exists(sheet)) corner_complete_at[h][sheet] = $realtime;
      end
      corner_closed_last = dut.sequencer.acq_closed;
    end

  always @(posedge cam0_trig)
    if (corner_case != CORNER_NONE && trigger_time.size() != 0) corner_trigger_at[trigger_time.size() - 1] = $realtime;

  task automatic corner_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                               input string what);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) != expected)
      error($sformatf("%s reads %08h, expected %08h in the bits %08h", what, value, expected, mask));
  endtask

  // Half h of every sheet must have closed complete, when its frame was taken.
  task automatic corner_check_closed(input int h, input int count);
    for (int s = 0; s < count; s++)
      if (!corner_close_state[h].exists(s))
        error($sformatf("half %s of sheet %0d never closed", h == 0 ? "A" : "B", s));
      else if (corner_close_state[h][s] != 8'd0)
        error($sformatf("half %s of sheet %0d closed with state %0d %.3f us after its trigger (half deadline %.3f us), expected state 0 when its last line was taken",
                        h == 0 ? "A" : "B", s, corner_close_state[h][s], (corner_closed_at[h][s] - trigger_time[s]) / 1us,
                        half_ns / 1000.0));
  endtask

  // The end-of-sheet record must show both halves complete with the bad-line
  // counts given, and exactly the jobs listed must report DAMAGED, each OK.
  task automatic corner_check_bands(input int sheet, input int bad_a, input int bad_b, input int damaged [$]);
    logic [15:0] states;
    logic [31:0] counts;
    string got = "", wanted = "";

    if (!scoreboard.received_end_words.exists(sheet)) begin
      error($sformatf("no end-of-sheet record of sheet %0d to check", sheet));
      return;
    end
    states = scoreboard.received_end_words[sheet][2][15:0];
    counts = scoreboard.received_end_words[sheet][3];
    if (states != 16'd0)
      error($sformatf("sheet %0d closed half A with state %0d and half B with state %0d, expected both complete",
                      sheet, states[7:0], states[15:8]));
    if (counts[15:0] != 16'(bad_a) || counts[31:16] != 16'(bad_b))
      error($sformatf("sheet %0d counts %0d bad lines on half A and %0d on half B, expected %0d and %0d", sheet,
                      counts[15:0], counts[31:16], bad_a, bad_b));

    if (job_count == 0) error($sformatf("sheet %0d: no job in the table to check", sheet));
    foreach (damaged[i]) wanted = {wanted, $sformatf(" %0d", damaged[i])};
    for (int job = 0; job < job_count; job++) begin
      longint k = scoreboard.key(sheet, job);
      if (!scoreboard.received.exists(k)) begin
        error($sformatf("sheet %0d job %0d: no record to check", sheet, job));
        continue;
      end
      if (scoreboard.received[k][0][19:16] != 4'd0)
        error($sformatf("sheet %0d job %0d ended with status %0d, expected OK", sheet, job,
                        scoreboard.received[k][0][19:16]));
      if (scoreboard.received[k][0][20]) got = {got, $sformatf(" %0d", job)};
    end
    if (got != wanted)
      error($sformatf("sheet %0d: DAMAGED on jobs%s, expected on jobs%s", sheet, got == "" ? " none" : got,
                      wanted == "" ? " none" : wanted));
  endtask

  // SDRAM READ WINDOW
  // Every word must come back in its own place. A read taken a cycle early
  // returns each word in the place of the one after it.
  task automatic corner_sdram_read();
    logic [31:0] words [$];
    logic [31:0] back [$];
    int wrong, shifted;

    wait_ready();
    watchdog_at = $realtime + 1ms;
    for (int i = 0; i < 64; i++) words.push_back((32'(i) * 32'h9E37_79B9) ^ 32'h14AB_68CB);
    host.mem_write(2'b11, CORNER_READ_ADDRESS, words);
    if (host.last_failed) error("MEM_WRITE of 64 words to both channels failed");

    for (int c = 0; c < 2; c++) begin
      host.mem_read(8'(c), CORNER_READ_ADDRESS, 64, back);
      if (host.last_failed || back.size() != 64) begin
        error($sformatf("MEM_READ of 64 words from channel %0d failed", c));
        continue;
      end
      wrong = 0;
      shifted = 0;
      foreach (back[i])
        if (back[i] !== words[i]) begin
          wrong++;
          if (i > 0 && back[i] === words[i - 1]) shifted++;
          if (wrong <= 4)
            error($sformatf("channel %0d word %0d at %06h: expected %08h, got %08h", c, i, CORNER_READ_ADDRESS + i,
                            words[i], back[i]));
        end
      if (wrong != 0)
        error($sformatf("channel %0d: %0d of 64 words wrong, %0d of them holding the word before", c, wrong, shifted));
      else
        $display("%t channel %0d: 64 words read back as written", $realtime, c);
    end
  endtask

  // ECHO SIZES
  // Echo requests up to a 1,518-byte frame, each answered with its data.
  task automatic corner_echo_sizes();
    int sizes [$] = '{0, 512, 513, 1000, 1472};
    logic [31:0] frames_before, errors_before, drops_before, frames_after;

    wait_ready();
    watchdog_at = $realtime + 2ms;
    read_register(CORNER_RX_FRAMES, frames_before);
    read_register(CORNER_RX_ERRORS, errors_before);
    read_register(CORNER_RX_DROPS, drops_before);

    foreach (sizes[i])
      echo_case(host.phy.host_mac, host.phy.host_ip, 16'h5100 + 16'(i), 16'(i + 1), sizes[i],
                $sformatf("echo request of %0d data bytes", sizes[i]));

    #(5us);
    read_register(CORNER_RX_FRAMES, frames_after);
    if (frames_after < frames_before + 32'(sizes.size()))
      error($sformatf("RX_FRAMES rose from %0d to %0d over %0d echo requests", frames_before, frames_after,
                      sizes.size()));
    corner_expect(CORNER_RX_ERRORS, 32'hFFFF_FFFF, errors_before, "RX_ERRORS after the echo requests");
    corner_expect(CORNER_RX_DROPS, 32'hFFFF_FFFF, drops_before, "RX_DROPS after the echo requests");
  endtask

  // CAMERA LINKS
  // One line packet on each link, so that both lock after their training.
  task automatic corner_lock_links(input int frame);
    cam_a.push_line(frame, 0, CORNER_LINE_WIDTH, 1'b0);
    cam_b.push_line(frame, 0, CORNER_LINE_WIDTH, 1'b0);
    cam_a.wait_sent();
    cam_b.wait_sent();
    #(5us);
  endtask

  // Camera A's clock stops for 5 us and returns with both lanes half a bit
  // later, so the taps of the power-up sweep sample on the data edges. The
  // link is idle for 200 us and then sends a line packet every 30 us. By
  // 320 us after the return it must have trained again and locked.
  // Camera A's edges carry 1 ns of jitter from power-up on. A sweep whose
  // eye is cut by the end of the delay line can leave its tap a few tenths
  // of a nanosecond off the centre, and without jitter a sample that close
  // to an edge would still take the right bit.
  task automatic corner_relock();
    logic [31:0] status, taps_before, taps_after, good_before, good_after, resets_before, resets_after;
    realtime returned;
    int sent = 0;

    cam_a.jitter_ns = 1.0;
    wait_ready();
    watchdog_at = $realtime + 3ms;
    wait_cameras_trained();
    corner_lock_links(32'hF000);
    read_register(REG_CAM_A, status);
    if (!status[0]) error($sformatf("CAM_STATUS A reads %08h before the clock stop, expected locked", status));
    read_register(REG_CAM_A + CORNER_CAM_TAPS, taps_before);
    read_register(REG_RESET_COUNT, resets_before);

    fork
      cam_a.stop_clock(5000.0, 1'b0, 0.5);
    join_none
    wait (cam_a.stopped);
    wait (!cam_a.stopped);
    returned = $realtime;
    $display("%t camera A clock back, both lanes 0.5 bit later", $realtime);
    read_register(REG_CAM_A + CORNER_GOOD_LINES, good_before);

    #(returned + 200us - $realtime);
    while ($realtime < returned + 300us) begin
      cam_a.push_line(32'hF001, sent, CORNER_LINE_WIDTH, 1'b0);
      sent++;
      #(30us);
    end
    if ($realtime < returned + 320us) #(returned + 320us - $realtime);

    read_register(REG_CAM_A, status);
    read_register(REG_CAM_A + CORNER_CAM_TAPS, taps_after);
    read_register(REG_CAM_A + CORNER_GOOD_LINES, good_after);
    read_register(REG_RESET_COUNT, resets_after);
    $display("%t camera A: CAM_STATUS %08h, CAM_TAPS %08h (%08h after power-up), GOOD_LINES %0d (%0d before the packets)",
             $realtime, status, taps_after, taps_before, good_after, good_before);
    if (!status[0] || !status[3])
      error($sformatf("CAM_STATUS A reads %08h 320 us after its clock returned half a bit later, expected trained and locked",
                      status));
    for (int lane = 0; lane < 2; lane++) begin
      int moved;
      moved = int'(taps_after[8 * lane +: 7]) - int'(taps_before[8 * lane +: 7]);
      if (moved < 0) moved = -moved;
      // Half a bit is about 50 taps of 25 ps.
      if (moved < 25)
        error($sformatf("lane %0d tap of camera A moved by %0d taps (CAM_TAPS %08h, %08h after power-up), expected a new sweep to move it by about 50",
                        lane, moved, taps_after, taps_before));
    end
    if (good_after - good_before < 32'(sent - 1))
      error($sformatf("GOOD_LINES A rose by %0d for %0d line packets sent after the relock", good_after - good_before,
                      sent));
    if (resets_after != resets_before + 32'd1)
      error($sformatf("RESET_COUNT went from %08h to %08h, expected one camera A reset and nothing else", resets_before,
                      resets_after));
    corner_expect(REG_CAM_B, 32'h0000_000F, 32'h0000_000B, "CAM_STATUS B after camera A's relock");
  endtask

  // Camera B's clock stops for good. Its lane offsets must read 0 while the
  // monitor holds the domain in reset, and after a global reset CAM_STATUS B
  // and CAM_TAPS B read their reset values with only the reset bit set.
  task automatic corner_status_no_clock();
    logic [31:0] status;

    wait_ready();
    watchdog_at = $realtime + 2ms;
    wait_cameras_trained();
    corner_lock_links(32'hF001);
    read_register(REG_CAM_B, status);
    if (!status[0] || (status[14:12] == 3'd0 && status[10:8] == 3'd0))
      error($sformatf("CAM_STATUS B reads %08h before the clock stop, expected locked with a lane offset other than 0",
                      status));

    fork
      cam_b.stop_clock(1.0e6, 1'b1);
    join_none
    wait (cam_b.stopped);
    #(20us);
    read_register(REG_CAM_B, status);
    $display("%t CAM_STATUS B %08h, 20 us after its clock stopped", $realtime, status);
    if (!status[2] || status[0] || status[14:12] != 3'd0 || status[10:8] != 3'd0)
      error($sformatf("CAM_STATUS B reads %08h 20 us after its clock stopped, expected the domain in reset, not locked and lane offsets 0",
                      status));

    // The SDRAM refresh rule waits for the controller's new initialization.
    // It is suspended again once the oscillator has stopped, because a
    // refresh still issued as the PLLs lose lock would take it back.
    sdram_a.gap_reported = 1'b1;
    sdram_b.gap_reported = 1'b1;
    $display("%t oscillator stopped for 3 us", $realtime);
    clk25_stopped = 1'b1;
    #(3us);
    sdram_a.gap_reported = 1'b1;
    sdram_b.gap_reported = 1'b1;
    clk25_stopped = 1'b0;
    wait_ready();
    sdram_a.gap_reported = 1'b0;
    sdram_b.gap_reported = 1'b0;

    corner_expect(REG_CAM_B, 32'hFFFF_FFFF, 32'h0000_0004, "CAM_STATUS B after the global reset without its clock");
    corner_expect(REG_CAM_B + CORNER_CAM_TAPS, 32'hFFFF_FFFF, 32'h0, "CAM_TAPS B after the global reset without its clock");
  endtask

  // SHEETS
  // A frame of the scenario starting CORNER_CAMERA_START_NS after the rise
  // of the camera trigger at the latest, without the idle bytes ahead of
  // its first packet. Both trigger outputs rise in the same cycle. The
  // press is still high when the rise comes, so the rise is taken from the
  // probe and not waited for.
  task automatic corner_send_late(input int camera, input int sheet, input real start_ns = CORNER_CAMERA_START_NS);
    string path;
    path = $sformatf("%s/cam%0d_sheet%0d.hex", vector_dir, camera, sheet);
    wait (corner_trigger_at.exists(sheet));
    #(corner_trigger_at[sheet] + start_ns * 1ns - 10ns - $realtime);
    if (camera == 0) begin
      cam_a.load_hex(path);
      while (cam_a.bytes.size() != 0 && cam_a.bytes[0] == 8'h5A) void'(cam_a.bytes.pop_front());
      wait (cam_a.bytes.size() <= CORNER_TAIL_IDLE);
    end else begin
      cam_b.load_hex(path);
      while (cam_b.bytes.size() != 0 && cam_b.bytes[0] == 8'h5A) void'(cam_b.bytes.pop_front());
      wait (cam_b.bytes.size() <= CORNER_TAIL_IDLE);
    end
    corner_last_byte_at[camera][sheet] = $realtime + 10ns;
    if (camera == 0) cam_a.wait_sent();
    else             cam_b.wait_sent();
  endtask

  // The half deadline is the frame, the camera's start and 100 ns, plus the
  // builder's lag. Whole frames sent within that must complete both halves.
  task automatic corner_deadline();
    logic [31:0] value;
    real frame_ns;
    int least;

    wait_ready();
    read_register(REG_HALF_DEADLINE, value);
    least = $rtoi($ceil((CORNER_DEFAULT_HALF_NS + BUILDER_LAG_NS) / CTRL_NS));
    if (int'(value) < least)
      error($sformatf("HALF_DEADLINE defaults to %0d cycles, below the frame, the camera latency and the builder's lag (%0d)",
                      value, least));

    prepare("margin");
    frame_ns = frame_height * (frame_width + 20) * 10.0;
    half_ns = frame_ns + CORNER_CAMERA_START_NS + CORNER_DEADLINE_MARGIN_NS + BUILDER_LAG_NS;
    write_deadlines();
    $display("half deadline %0d cycles: frame %.3f us, camera start %.3f us, margin %.3f us, builder lag %.3f us",
             $rtoi(half_ns / CTRL_NS), frame_ns / 1000.0, CORNER_CAMERA_START_NS / 1000.0,
             CORNER_DEADLINE_MARGIN_NS / 1000.0, BUILDER_LAG_NS / 1000.0);
    expect_sheets(2);
    watchdog_at = watchdog_at + 1ms;

    wait_cameras_trained();
    for (int s = 0; s < 2; s++) begin
      realtime start = $realtime;
      press(s);
      fork
        corner_send_late(0, s);
        corner_send_late(1, s);
      join
      last_line[s] = $realtime;
      if (s == 0 && $realtime < start + period_ns * 1ns) #(start + period_ns * 1ns - $realtime);
    end
    for (int s = 0; s < 2; s++) wait_results(s);

    for (int s = 0; s < 2; s++)
      for (int h = 0; h < 2; h++) begin
        realtime trigger = corner_trigger_at.exists(s) ? corner_trigger_at[s] : trigger_time[s];
        $display("sheet %0d half %s: last byte %.3f us after the trigger pulse, closed at %.3f us with state %0d, builder's completion %s",
                 s, h == 0 ? "A" : "B", (corner_last_byte_at[h][s] - trigger) / 1us,
                 corner_closed_at[h].exists(s) ? (corner_closed_at[h][s] - trigger) / 1us : -1.0,
                 corner_close_state[h].exists(s) ? corner_close_state[h][s] : 8'hFF,
                 corner_complete_at[h].exists(s)
                   ? $sformatf("%.3f us after the last byte", (corner_complete_at[h][s] - corner_last_byte_at[h][s]) / 1us)
                   : "not seen");
      end
    corner_check_closed(0, 2);
    corner_check_closed(1, 2);
  endtask

  // Camera B sends no frame, so the sheet is handed off at B's half
  // deadline. A sys_clk reset is asked for 5 us after A's last line, after
  // half A closed.
  task automatic corner_count_reset();
    prepare("bad_count_reset");
    expect_sheets(1);
    scoreboard.mark_uninspected(0, 1, 8'd2);
    watchdog_at = watchdog_at + 1ms;

    wait_cameras_trained();
    press(0);
    send_frame(0, 0);
    #(5us);
    if (!dut.sequencer.acq_closed[0])
      error("half A of sheet 0 still open 5 us after its last line, so the sys_clk reset would cut its frame");
    host.reg_write(REG_RESET_CTRL, 32'h4);
    last_line[0] = trigger_time[0] + half_ns * 1ns;
    if ($realtime < last_line[0]) #(last_line[0] - $realtime);
    wait_results(0);

    corner_check_closed(0, 1);
    if (!scoreboard.received_end_words.exists(0))
      error("no end-of-sheet record of sheet 0 to check");
    else if (scoreboard.received_end_words[0][3][15:0] != 16'd2)
      error($sformatf("end-of-sheet record of sheet 0 counts %0d bad lines on half A after the sys_clk reset, expected 2 (lines 5 and 17)",
                      scoreboard.received_end_words[0][3][15:0]));
  endtask

  // The second sheet's frames are 48 lines high, written while the first
  // sheet is acquired, so they take effect at its trigger.
  task automatic corner_count_last();
    prepare("bad_count");
    expect_sheets(2);
    watchdog_at = watchdog_at + 1ms;
    fork
      run_sheets();
      begin
        wait (trigger_time.exists(0));
        host.reg_write(CORNER_FRAME_HEIGHT, 32'd48);
      end
    join
    corner_check_closed(0, 2);
  endtask

  task automatic corner_bad_last();
    prepare("bad_last");
    expect_sheets(2);
    watchdog_at = watchdog_at + 1ms;
    run_sheets();
    corner_check_closed(0, 2);
    corner_check_closed(1, 2);
  endtask

  // BAD LINE NUMBERS
  // Camera A's line 15, then line 23, has a CRC error and a line field
  // reading 31. The bad line costs its own line only, and the frame ends at
  // its good line 31, so half A must complete after that line was sent.
  task automatic corner_bad_number();
    prepare("bad_number");
    expect_sheets(2);
    watchdog_at = watchdog_at + 1ms;
    run_sheets();

    corner_check_closed(0, 2);
    corner_check_closed(1, 2);
    for (int s = 0; s < 2; s++)
      if (corner_complete_at[0].exists(s) && corner_complete_at[0][s] < last_line[s] - 1us)
        error($sformatf("half A of sheet %0d completed %.3f us before its frame's last line was sent", s,
                        (last_line[s] - corner_complete_at[0][s]) / 1us));
    corner_check_bands(0, 1, 0, '{1, 4, 6});
    corner_check_bands(1, 1, 0, '{2, 5, 7});
  endtask

  // A good packet of camera B's frame numbered 52 comes after a bad line 0,
  // then ahead of line 0. It must be dropped and open no frame.
  task automatic corner_above_height();
    int none [$];

    prepare("above_height");
    expect_sheets(2);
    watchdog_at = watchdog_at + 1ms;
    run_sheets();

    corner_check_closed(0, 2);
    corner_check_closed(1, 2);
    corner_check_bands(0, 0, 1, '{8, 12, 14});
    corner_check_bands(1, 0, 0, none);
  endtask

  // DROP AFTER A SIZE CHANGE
  // Builder h must hold frame 0xF000 + h open at the 400 words a line
  // copied at its begin. A width in use other than 0 is checked as well.
  task automatic corner_check_wide_frame(input int h, input int width_in_use, input string when);
    logic        open, done;
    logic [15:0] number;
    logic [8:0]  last_word;
    logic [10:2] width_word;
    string       held;

    if (h == 0) begin
      open = dut.g_half[0].builder.frame_open;
      done = dut.g_half[0].builder.frame_done;
      number = dut.g_half[0].builder.current_frame;
      last_word = dut.g_half[0].builder.g0_last;
      width_word = dut.g_half[0].builder.width_in;
    end else begin
      open = dut.g_half[1].builder.frame_open;
      done = dut.g_half[1].builder.frame_done;
      number = dut.g_half[1].builder.current_frame;
      last_word = dut.g_half[1].builder.g0_last;
      width_word = dut.g_half[1].builder.width_in;
    end
    if (!open)     held = "never begun";
    else if (done) held = "done";
    else           held = "open";
    $display("%t builder %s %s: frame %04h %s, last pixel word %0d, width in use %0d", $realtime, h == 0 ? "A" : "B",
             when, number, held, last_word, 4 * int'(width_word));
    if (!open || done || number != 16'hF000 + 16'(h) || int'(last_word) != CORNER_LINE_WIDTH / 4 - 1)
      error($sformatf("builder %s %s holds frame %04h %s with last pixel word %0d, expected frame %04h open at %0d pixels",
                      h == 0 ? "A" : "B", when, number, held, last_word, 16'hF000 + 16'(h), CORNER_LINE_WIDTH));
    if (width_in_use != 0 && 4 * int'(width_word) != width_in_use)
      error($sformatf("builder %s %s sees a width in use of %0d, expected %0d", h == 0 ? "A" : "B", when,
                      4 * int'(width_word), width_in_use));
  endtask

  // Each camera sends one line at the reset size before the host writes
  // 64 x 32, so each builder begins a 1,600-wide frame that stays open
  // across trigger 0. Camera B's good packet numbered 43, after a bad line 0
  // and then ahead of line 0, must be dropped by the 16 words that the
  // receiver committed for it.
  task automatic corner_size_drop();
    int none [$];

    wait_ready();
    watchdog_at = $realtime + 2ms;
    wait_cameras_trained();
    cam_a.push_line(32'hF000, 0, CORNER_LINE_WIDTH, 1'b0);
    cam_b.push_line(32'hF001, 0, CORNER_LINE_WIDTH, 1'b0);
    cam_a.wait_sent();
    cam_b.wait_sent();
    #(10us);
    corner_check_wide_frame(0, 0, "after its lock-up line");
    corner_check_wide_frame(1, 0, "after its lock-up line");

    prepare("size_drop");
    expect_sheets(2);
    watchdog_at = watchdog_at + 1ms;
    fork
      run_sheets();
      begin
        wait (trigger_time.exists(0));
        wait (cam_b.bytes.size() != 0);
        corner_check_wide_frame(0, frame_width, "as sheet 0's frames start");
        corner_check_wide_frame(1, frame_width, "as sheet 0's frames start");
      end
    join

    corner_check_closed(0, 2);
    corner_check_closed(1, 2);
    corner_check_bands(0, 0, 1, '{8, 12, 14});
    corner_check_bands(1, 0, 0, none);
  endtask

  // Camera A's line 31 has a header width of 80 in sheet 0, then the link
  // is idle until sheet 1. Idle bytes count toward no sync loss, so both
  // links must still be locked 50 us after the last line.
  task automatic corner_width_idle();
    logic [31:0] losses_before [2], losses_after [2], width_before, width_after;
    int none [$];

    prepare("width_drop");
    expect_sheets(2);
    watchdog_at = watchdog_at + 1ms;
    read_register(REG_CAM_A + CORNER_SYNC_LOSSES, losses_before[0]);
    read_register(REG_CAM_B + CORNER_SYNC_LOSSES, losses_before[1]);
    read_register(REG_CAM_A + CORNER_WIDTH_ERRORS, width_before);

    fork
      run_sheets();
      begin
        wait (last_line.exists(0));
        #(CORNER_IDLE_NS * 1ns);
        if (trigger_time.exists(1))
          error("sheet 1 was pressed within 50 us of sheet 0's last line, so the link was not idle throughout");
        read_register(REG_CAM_A + CORNER_SYNC_LOSSES, losses_after[0]);
        read_register(REG_CAM_B + CORNER_SYNC_LOSSES, losses_after[1]);
        read_register(REG_CAM_A + CORNER_WIDTH_ERRORS, width_after);
        $display("%t %.1f us after the last line: SYNC_LOSSES A %0d, B %0d, WIDTH_ERRORS A %0d (%0d, %0d and %0d before)",
                 $realtime, CORNER_IDLE_NS / 1000.0, losses_after[0], losses_after[1], width_after,
                 losses_before[0], losses_before[1], width_before);
        if (width_after != width_before + 32'd1)
          error($sformatf("WIDTH_ERRORS A went from %0d to %0d, expected the one packet of width 80", width_before,
                          width_after));
        for (int c = 0; c < 2; c++)
          if (losses_after[c] != losses_before[c])
            error($sformatf("SYNC_LOSSES %s went from %0d to %0d over idle after the last line, expected no loss",
                            c == 0 ? "A" : "B", losses_before[c], losses_after[c]));
        corner_expect(REG_CAM_A, 32'h0000_000F, 32'h0000_000B, "CAM_STATUS A 50 us after the last line");
        corner_expect(REG_CAM_B, 32'h0000_000F, 32'h0000_000B, "CAM_STATUS B 50 us after the last line");
      end
    join

    corner_check_closed(0, 2);
    corner_check_closed(1, 2);
    corner_check_bands(0, 1, 0, '{3, 5, 7});
    corner_check_bands(1, 0, 0, none);
  endtask

  // Camera B starts 3 us after its trigger pulse and camera A 6 us after,
  // with line 30 bad by its CRC, then by its width, then missing. Half A
  // completes last, so the scheduler starts right after its marks.
  task automatic corner_late_half();
    prepare("late_half");
    expect_sheets(3);
    watchdog_at = watchdog_at + 1ms;

    wait_cameras_trained();
    for (int s = 0; s < 3; s++) begin
      realtime start = $realtime;
      press(s);
      fork
        corner_send_late(0, s, CORNER_LATE_A_NS);
        corner_send_late(1, s, CORNER_LATE_B_NS);
      join
      last_line[s] = $realtime;
      if (s < 2 && $realtime < start + period_ns * 1ns) #(start + period_ns * 1ns - $realtime);
    end
    for (int s = 0; s < 3; s++) wait_results(s);

    for (int s = 0; s < 3; s++)
      if (!corner_complete_at[0].exists(s) || !corner_complete_at[1].exists(s))
        error($sformatf("completion of sheet %0d not seen on both halves", s));
      else if (corner_complete_at[0][s] <= corner_complete_at[1][s])
        error($sformatf("half A of sheet %0d completed %.3f us before half B, expected it last", s,
                        (corner_complete_at[1][s] - corner_complete_at[0][s]) / 1us));
    corner_check_closed(0, 3);
    corner_check_closed(1, 3);
    for (int s = 0; s < 3; s++) corner_check_bands(s, 1, 0, '{3, 5, 7});
  endtask

  task automatic body_corners(input string name);
    if (!choose_corners(name)) return;
    case (corner_case)
      CORNER_SDRAM_READ:      corner_sdram_read();
      CORNER_RELOCK:          corner_relock();
      CORNER_BAD_LAST:        corner_bad_last();
      CORNER_DEADLINE:        corner_deadline();
      CORNER_ECHO:            corner_echo_sizes();
      CORNER_COUNT_LAST:      corner_count_last();
      CORNER_COUNT_RESET:     corner_count_reset();
      CORNER_STATUS_NO_CLOCK: corner_status_no_clock();
      CORNER_BAD_NUMBER:      corner_bad_number();
      CORNER_ABOVE_HEIGHT:    corner_above_height();
      CORNER_WIDTH_IDLE:      corner_width_idle();
      CORNER_LATE_HALF:       corner_late_half();
      CORNER_SIZE_DROP:       corner_size_drop();
      default: ;
    endcase
  endtask

`else
  function automatic bit choose_corners(input string name);
    return 1'b0;
  endfunction
  task automatic body_corners(input string name);
  endtask
`endif
