// Sheet, frame and reset guards at the top level, included in tb_top.

// The flow reads and forces nets inside the RTL, which the netlist build does not have.
`ifndef NETLIST

  // REGISTERS
  localparam logic [15:0] GUARD_FRAME_HEIGHT  = 16'h0104;
  localparam logic [15:0] GUARD_SIZE_REFUSALS = 16'h0124;

  // TESTS
  // Every test of this group runs through guard_flow, because the Verilator
  // build inlines each call of a task with delays.
  localparam int GUARD_NONE         = 0;
  localparam int GUARD_CAMERA_TWICE = 1;    // second camera reset request while the first flush is acknowledged
  localparam int GUARD_CAMERA_LOSS  = 2;    // camera clock lost as the first reset releases
  localparam int GUARD_ABORT_N2     = 3;    // sheet N still running at trigger N + 2
  localparam int GUARD_ABORT_START  = 4;    // COMPUTE_DEADLINE 0
  localparam int GUARD_FRAME_SIZE   = 5;    // frame size written in and between sheets

  int    guard_case = GUARD_NONE;
  string guard_scenario = "short";
  int    guard_sheets = 2;
  bit    guard_silent [int];                // sheets without a frame from either camera

  function automatic bit choose_guards(input string name);
    case (name)
      "top_guard_camera_reset_twice": guard_case = GUARD_CAMERA_TWICE;
      "top_guard_camera_reset_loss":  guard_case = GUARD_CAMERA_LOSS;
      "top_guard_abort_trigger_n2": begin
        guard_case = GUARD_ABORT_N2;
        guard_scenario = "r10_short";
        guard_sheets = 3;
        guard_silent[1] = 1'b1;
      end
      "top_guard_abort_at_start":     guard_case = GUARD_ABORT_START;
      "top_guard_frame_size_write":   guard_case = GUARD_FRAME_SIZE;
      default: return 1'b0;
    endcase
    custom_body = 1'b1;
    return 1'b1;
  endfunction

  // VECTORS
  // A sheet without files of its own reuses those of the sheet two before it,
  // or of sheet 0. Its frame is renumbered to the sheet number plus one, as
  // the model numbers frames, so that it binds as a new frame.
  function automatic bit vector_file_exists(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0) return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  function automatic int guard_vector_sheet(input int sheet);
    if (vector_file_exists($sformatf("%s/records_sheet%0d.hex", vector_dir, sheet))) return sheet;
    if (vector_file_exists($sformatf("%s/records_sheet%0d.hex", vector_dir, sheet % 2))) return sheet % 2;
    return 0;
  endfunction

  task automatic guard_expect_sheets();
    sheets = guard_sheets;
    for (int s = 0; s < guard_sheets; s++) begin
      scoreboard.load(s, $sformatf("%s/records_sheet%0d.hex", vector_dir, guard_vector_sheet(s)));
      scoreboard.expected_end[s][0][15:0] = 16'(s);
      if (guard_silent.exists(s)) begin
        scoreboard.mark_uninspected(s, 0, 8'd2);
        scoreboard.mark_uninspected(s, 1, 8'd2);
      end
    end
  endtask

  // Frame number and CRC of every line packet in a byte stream.
  function automatic void renumber_frame(ref logic [7:0] stream [$], input int frame);
    int at;
    at = 0;
    while (at + 16 + frame_width <= stream.size()) begin
      logic [31:0] crc;
      if (!(stream[at] == 8'hF0 && stream[at + 1] == 8'h0F && stream[at + 2] == 8'hC3 && stream[at + 3] == 8'hA5)) begin
        at++;
        continue;
      end
      stream[at + 4] = 8'(frame);
      stream[at + 5] = 8'(frame >> 8);
      crc = 32'hFFFFFFFF;
      for (int i = at + 4; i < at + 12 + frame_width; i++) crc = cam_a.crc32(crc, stream[i]);
      crc = ~crc;
      for (int i = 0; i < 4; i++) stream[at + 12 + frame_width + i] = 8'(crc >> (8 * i));
      at += 16 + frame_width;
    end
  endfunction

  task automatic guard_send_frame(input int camera, input int sheet);
    logic [7:0] stream [$];
    logic [7:0] value;
    int fd, file_sheet;
    realtime give_up;
    if (guard_silent.exists(sheet)) return;
    file_sheet = guard_vector_sheet(sheet);
    fd = $fopen($sformatf("%s/cam%0d_sheet%0d.hex", vector_dir, camera, file_sheet), "r");
    if (fd == 0) begin
      error($sformatf("cannot open the camera %0d file of sheet %0d", camera, file_sheet));
      return;
    end
    while ($fscanf(fd, "%h", value) == 1) stream.push_back(value);
    $fclose(fd);
    if (file_sheet != sheet) renumber_frame(stream, sheet + 1);

    give_up = $realtime + 20us;
    while ((camera == 0 ? cam0_trig : cam1_trig) !== 1'b1 && $realtime < give_up) #(20ns);
    if ((camera == 0 ? cam0_trig : cam1_trig) !== 1'b1) begin
      error($sformatf("camera %0d trigger of sheet %0d not seen", camera, sheet));
      return;
    end
    #(CAMERA_LATENCY * 1ns);
    if (camera == 0) begin
      foreach (stream[i]) cam_a.bytes.push_back(stream[i]);
      cam_a.wait_sent();
    end else begin
      foreach (stream[i]) cam_b.bytes.push_back(stream[i]);
      cam_b.wait_sent();
    end
  endtask

  // Both links must train again after camera A's clock loss before sheet 1.
  task automatic guard_run_sheets();
    wait_cameras_trained();
    for (int s = 0; s < guard_sheets; s++) begin
      realtime start;
      if (s > 0 && guard_case == GUARD_CAMERA_LOSS) wait_cameras_trained();
      start = $realtime;
      press(s);
      fork
        guard_send_frame(0, s);
        guard_send_frame(1, s);
      join
      if (guard_silent.exists(s)) begin
        if ($realtime < trigger_time[s] + half_ns * 1ns) #(trigger_time[s] + half_ns * 1ns - $realtime);
        last_line[s] = trigger_time[s] + half_ns * 1ns;
      end else
        last_line[s] = $realtime;
      if (s + 1 < guard_sheets && $realtime < start + period_ns * 1ns) #(start + period_ns * 1ns - $realtime);
    end
    for (int s = 0; s < guard_sheets; s++) wait_results(s);
  endtask

  // PROBES
  // Engine operations and tile loads by the sheet that the scheduler runs.
  int guard_operations [int];
  int guard_engine_loads [int];

  always @(posedge dut.engine_clk)
    if (guard_case != GUARD_NONE && dut.sched_busy) begin
      for (int e = 0; e < 8; e++)
        if (dut.op_valid[e] && dut.op_ready[e]) guard_operations[int'(dut.sched_sheet)]++;
      if (|dut.engine_load_valid) guard_engine_loads[int'(dut.sched_sheet)]++;
    end

  // Line headers read from camera A's pixel FIFO, with their time.
  realtime guard_header_at [$];
  int      guard_header_key [$];

  always @(posedge dut.sys_clk)
    if (guard_case != GUARD_NONE && dut.fifo_valid[0] && dut.fifo_ready[0] && dut.fifo_data[0][35:34] == 2'b01) begin
      guard_header_at.push_back($realtime);
      guard_header_key.push_back(int'({dut.fifo_data[0][15:0], dut.fifo_data[0][31:16]}));
    end

  // Releases of camera A's domain from the test's first reset on.
  realtime guard_first_release = 0;
  bit      guard_reset_started = 1'b0;

  always @(negedge dut.cam_resetting[0])
    if (guard_reset_started && guard_first_release == 0) guard_first_release = $realtime;

  // EVENTS
  int      guard_lines_before_reset = -1;   // lines of sheet 0 that camera A had sent when its reset began
  realtime guard_second_at = 0;
  bit      guard_second_in_reset = 1'b0;
  bit      guard_size_written = 1'b0;
  bit      guard_deadline_restored = 1'b0;

  task automatic guard_camera_events();
    int frame_bytes;
    frame_bytes = frame_height * (frame_width + 20);
    wait (cam_a.bytes.size() > 1000);
    wait (cam_a.bytes.size() < frame_bytes * 3 / 4);
    guard_lines_before_reset = (frame_bytes + 32 - cam_a.bytes.size() - 16) / (frame_width + 20);
    guard_reset_started = 1'b1;
    request_reset(DOMAIN_CAMERA_A);

    // The first sequence drops its hold while its flush acknowledge is still
    // high in ctrl_clk. The second event comes right then.
    wait (dut.g_half[0].link.hold);
    wait (!dut.g_half[0].link.hold);
    guard_second_at = $realtime;
    if (guard_case == GUARD_CAMERA_TWICE) begin
      // RESET_CTRL's pulse is forced for exactly one ctrl_clk edge. A released
      // register keeps its forced value until its next assignment, so it is
      // forced low again right after that edge and released a half cycle later.
      @(negedge dut.ctrl_clk);
      force dut.register_reset_request = 4'b0001;
      @(posedge dut.ctrl_clk);
      guard_second_in_reset = dut.cam_resetting[0];
      #(1ps);
      force dut.register_reset_request = 4'b0000;
      @(negedge dut.ctrl_clk);
      release dut.register_reset_request;
      $display("%t second camera A reset request, %.3f us after the first sequence dropped its hold, domain %s",
               $realtime, ($realtime - guard_second_at) / 1000.0, guard_second_in_reset ? "still in reset" : "out of reset");
      if (!guard_second_in_reset) error("the second camera A reset request came after the domain had left reset");
    end else begin
      $display("%t camera A clock stopped as the first sequence dropped its hold", $realtime);
      cam_a.stop_clock(20000.0, 1'b1);
    end
  endtask

  task automatic guard_size_events();
    logic [31:0] status, value;
    int frame_bytes;
    frame_bytes = frame_height * (frame_width + 20);

    // in the frame of sheet 0
    wait (cam_a.bytes.size() > 1000);
    wait (cam_a.bytes.size() < frame_bytes / 2);
    read_register(REG_STATUS, status);
    if (!status[11]) error($sformatf("STATUS %08h shows no acquisition in the middle of sheet 0's frame", status));
    host.reg_write(ADDR_FRAME_WIDTH, 32'(frame_width / 2));
    host.reg_write(GUARD_FRAME_HEIGHT, 32'(frame_height / 2));
    read_register(REG_STATUS, status);
    if (!status[11]) error("acquisition of sheet 0 closed before both frame size writes were done");
    // The shadows take both writes, and sheet 0 keeps its size (its records).
    read_register(ADDR_FRAME_WIDTH, value);
    if (value != 32'(frame_width / 2)) error($sformatf("FRAME_WIDTH reads %0d after a write during the frame, expected %0d", value, frame_width / 2));
    read_register(GUARD_FRAME_HEIGHT, value);
    if (value != 32'(frame_height / 2)) error($sformatf("FRAME_HEIGHT reads %0d after a write during the frame, expected %0d", value, frame_height / 2));
    read_register(GUARD_SIZE_REFUSALS, value);
    if (value != 32'd0) error($sformatf("SIZE_REFUSALS reads %0d after two writes during the frame, expected 0", value));

    // between sheets 0 and 1
    wait (last_line.exists(0));
    status = 32'h800;
    while (status[11] && !trigger_time.exists(1)) read_register(REG_STATUS, status);
    host.reg_write(ADDR_FRAME_WIDTH, 32'(frame_width / 2));
    read_register(ADDR_FRAME_WIDTH, value);
    if (value != 32'(frame_width / 2)) error($sformatf("FRAME_WIDTH reads %0d after a write between sheets, expected %0d", value, frame_width / 2));
    host.reg_write(ADDR_FRAME_WIDTH, 32'(frame_width));
    read_register(ADDR_FRAME_WIDTH, value);
    if (value != 32'(frame_width)) error($sformatf("FRAME_WIDTH reads %0d after it was written back, expected %0d", value, frame_width));
    host.reg_write(GUARD_FRAME_HEIGHT, 32'(frame_height));
    read_register(GUARD_FRAME_HEIGHT, value);
    if (value != 32'(frame_height)) error($sformatf("FRAME_HEIGHT reads %0d after it was written back, expected %0d", value, frame_height));
    read_register(GUARD_SIZE_REFUSALS, value);
    if (value != 32'd0) error($sformatf("SIZE_REFUSALS reads %0d after the writes between sheets, expected 0", value));
    if (trigger_time.exists(1)) error("the writes between sheets 0 and 1 were not done before sheet 1's trigger");
    guard_size_written = 1'b1;
  endtask

  // The deadline is restored once sheet 0 has ended, before sheet 1's trigger.
  task automatic guard_start_events();
    wait (host.end_index.exists(0) || trigger_time.exists(1));
    host.reg_write(REG_COMPUTE_DEADLINE, 32'($rtoi(compute_ns / CTRL_NS)));
    if (trigger_time.exists(1)) error("sheet 0 had not ended by sheet 1's trigger, so its deadline stayed 0");
    else guard_deadline_restored = 1'b1;
  endtask

  task automatic guard_events();
    case (guard_case)
      GUARD_CAMERA_TWICE, GUARD_CAMERA_LOSS: guard_camera_events();
      GUARD_FRAME_SIZE:                      guard_size_events();
      GUARD_ABORT_START:                     guard_start_events();
      default: ;
    endcase
  endtask

  // EXPECTED OUTCOMES
  // An aborted record is compared in word 0 only, since the other words of
  // an ABORTED record are not specified. A slot-reuse abort sets DAMAGED too.
  function automatic void expect_aborted(input int sheet, input logic [7:0] status);
    int aborted = 0;
    foreach (scoreboard.expected[k])
      if (int'(k >> 16) == sheet) begin
        scoreboard.expected[k][0][23:16] = status;
        scoreboard.word_mask[k] = 8'h01;
        aborted++;
      end
    scoreboard.expected_end[sheet][1][31:16] = 16'(aborted);
  endfunction

  // CHECKS AFTER THE SHEETS
  logic [31:0] guard_counts_before;

  task automatic guard_read_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                                   input string name);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) != expected)
      error($sformatf("%s reads %08h, expected %08h under mask %08h", name, value, expected, mask));
  endtask

  task automatic guard_camera_checks();
    logic [31:0] counts;
    int stale;
    read_register(REG_RESET_COUNT, counts);
    // The second request comes while STATUS still shows camera A in reset, so
    // it is merged into the running reset. The clock loss is a reset of its own.
    if (counts != guard_counts_before + (guard_case == GUARD_CAMERA_LOSS ? 32'd2 : 32'd1))
      error($sformatf("RESET_COUNT %08h, expected camera A's count %0d above %08h", counts,
                      guard_case == GUARD_CAMERA_LOSS ? 2 : 1, guard_counts_before));
    check_alone(DOMAIN_CAMERA_A);
    guard_read_expect(REG_CAM_A + CAM_CLOCK_LOSSES, 32'hFFFF_FFFF, guard_case == GUARD_CAMERA_LOSS ? 32'd1 : 32'd0,
                      "camera A CLOCK_LOSSES");
    $display("camera A had sent %0d lines of sheet 0's frame when its reset began, first release %.3f us, last release %.3f us",
             guard_lines_before_reset, guard_first_release / 1000.0, domain_released[DOMAIN_CAMERA_A] / 1000.0);
    if (guard_first_release == 0) error("camera A's domain was never released after the reset");

    // No line that the camera had sent before the reset is read after it.
    stale = 0;
    foreach (guard_header_at[i])
      if (guard_header_at[i] > guard_first_release && (guard_header_key[i] >> 16) == 1
          && (guard_header_key[i] & 32'hFFFF) < guard_lines_before_reset) begin
        stale++;
        if (stale <= 3)
          $display("%t ERROR: line %0d of sheet 0's frame, sent before the reset, read from the pixel FIFO at %.3f us",
                   $realtime, guard_header_key[i] & 32'hFFFF, guard_header_at[i] / 1000.0);
      end
    if (stale != 0) error($sformatf("%0d stale lines read from camera A's pixel FIFO after its reset", stale));
    if (port_first_word_seen[2] && port_first_word[2][3:2] != 2'b01)
      error("the first word read from camera A's pixel FIFO after the last release is no line header");

    // Sheet 1's frame reaches builder A whole and good.
    for (int y = 0; y < frame_height; y++)
      if (!line_verdict[0].exists((2 << 16) | y) || line_verdict[0][(2 << 16) | y] != 0) begin
        error($sformatf("line %0d of sheet 1's frame did not reach builder A good", y));
        break;
      end
    check_ports(DOMAIN_CAMERA_A);
  endtask

  task automatic guard_abort_checks(input int aborted_sheet, input int aborted_jobs);
    guard_read_expect(REG_SHEET_ERRORS, 32'h0000_FFFF, 32'd1, "SHEET_ERRORS 15:0");
    guard_read_expect(REG_JOBS_ABORTED, 32'hFFFF_FFFF, 32'(aborted_jobs), "JOBS_ABORTED");
    guard_read_expect(REG_TRIGGER_OVERRUNS, 32'h0000_FFFF, 32'd0, "TRIGGER_OVERRUNS");
    if (guard_case == GUARD_ABORT_N2) begin
      // The abort must come from trigger N + 2, well before the compute deadline.
      if (!host.end_packet_at.exists(aborted_sheet) || host.end_packet_at[aborted_sheet] < trigger_time[aborted_sheet + 2]
          || host.end_packet_at[aborted_sheet] > trigger_time[aborted_sheet + 2] + 100us)
        error($sformatf("sheet %0d's end packet did not follow trigger %0d within 100 us", aborted_sheet,
                        aborted_sheet + 2));
      else
        $display("sheet %0d's end packet %.3f us after trigger %0d, %.3f us before its compute deadline", aborted_sheet,
                 (host.end_packet_at[aborted_sheet] - trigger_time[aborted_sheet + 2]) / 1000.0, aborted_sheet + 2,
                 (last_line[aborted_sheet] + compute_ns * 1ns - host.end_packet_at[aborted_sheet]) / 1000.0);
    end else begin
      // Nothing of the sheet ran.
      if (guard_operations.exists(aborted_sheet) || guard_engine_loads.exists(aborted_sheet))
        error($sformatf("sheet %0d with COMPUTE_DEADLINE 0 ran %0d engine operations and %0d engine load words",
                        aborted_sheet, guard_operations.exists(aborted_sheet) ? guard_operations[aborted_sheet] : 0,
                        guard_engine_loads.exists(aborted_sheet) ? guard_engine_loads[aborted_sheet] : 0));
      if (!guard_operations.exists(aborted_sheet + 1))
        error($sformatf("sheet %0d ran no engine operation", aborted_sheet + 1));
      if (!guard_deadline_restored) error("the compute deadline was not restored after sheet 0");
    end
  endtask

  // THE FLOW
  task automatic guard_flow();
    if (guard_case == GUARD_CAMERA_TWICE || guard_case == GUARD_CAMERA_LOSS) set_drift();
    prepare(guard_scenario);
    // Sheet 0 of r10_short computes for 2.9 ms. Triggers 160 us apart leave it
    // running at trigger 2, below its bench compute deadline of about 5.9 ms.
    if (guard_case == GUARD_ABORT_N2) period_ns = 160000.0;
    if (guard_case == GUARD_ABORT_START) host.reg_write(REG_COMPUTE_DEADLINE, 32'h0);
    mark_domains();
    guard_expect_sheets();
    watchdog_at = $realtime + guard_sheets * period_ns * 1ns + gate_ns * 1ns + 4ms;
    case (guard_case)
      GUARD_CAMERA_TWICE: scoreboard.mark_uninspected(0, 0, 8'd3);
      GUARD_CAMERA_LOSS:  scoreboard.mark_uninspected(0, 0, 8'd1);
      GUARD_ABORT_N2:     expect_aborted(0, 8'h12);
      GUARD_ABORT_START:  expect_aborted(0, 8'h02);
      default: ;
    endcase
    read_register(REG_RESET_COUNT, guard_counts_before);

    fork
      guard_run_sheets();
      guard_events();
    join

    case (guard_case)
      GUARD_CAMERA_TWICE, GUARD_CAMERA_LOSS: guard_camera_checks();
      GUARD_ABORT_N2:    guard_abort_checks(0, 1);
      GUARD_ABORT_START: guard_abort_checks(0, job_count);
      GUARD_FRAME_SIZE: begin
        if (!guard_size_written) error("the frame size writes between sheets were not done");
        guard_read_expect(GUARD_SIZE_REFUSALS, 32'hFFFF_FFFF, 32'd0, "SIZE_REFUSALS");
      end
      default: ;
    endcase
  endtask

  task automatic body_guards(input string name);
    if (choose_guards(name)) guard_flow();
  endtask

`else
  function automatic bit choose_guards(input string name);
    return 1'b0;
  endfunction
  task automatic body_guards(input string name);
  endtask
`endif
