// Frame size and live job table tests at the top level, included in tb_top.

// The flow watches nets inside the RTL, which the netlist build does not have.
`ifndef NETLIST

  // REGISTERS
  localparam logic [15:0] SIZE_FRAME_WIDTH     = 16'h0100;
  localparam logic [15:0] SIZE_FRAME_HEIGHT    = 16'h0104;
  localparam logic [15:0] SIZE_SHEET_ERRORS    = 16'h011C;
  localparam logic [15:0] SIZE_OVERRUNS        = 16'h0120;
  localparam logic [15:0] SIZE_REFUSAL_COUNT   = 16'h0124;
  localparam logic [15:0] SIZE_IN_USE          = 16'h0128;
  localparam logic [15:0] SIZE_SDRAM_A_STATUS  = 16'h0300;
  localparam logic [15:0] SIZE_SDRAM_B_STATUS  = 16'h0340;
  localparam logic [15:0] SIZE_JOBS_DONE       = 16'h0408;
  localparam logic [15:0] SIZE_TABLE_REFUSALS  = 16'h0530;
  localparam logic [31:0] SIZE_IN_USE_RESET    = 32'h03E8_0640;
  localparam int          SIZE_JOB_TABLE       = 32'h400000;
  localparam int          SIZE_TABLE_BUFFER    = 32'h20000;
  localparam logic [7:0]  SIZE_STATUS_OK       = 8'h00;
  localparam logic [7:0]  SIZE_TABLE_LIVE_CODE = 8'h08;

  // camera counters, from the camera's base
  localparam logic [15:0] SIZE_GOOD_LINES      = 16'h0008;
  localparam logic [15:0] SIZE_CRC_ERRORS      = 16'h000C;
  localparam logic [15:0] SIZE_WIDTH_ERRORS    = 16'h0010;
  localparam logic [15:0] SIZE_LINES_DROPPED   = 16'h001C;

  // TESTS
  // Every test of this group runs through size_flow, because the Verilator
  // build inlines each call of a task with delays.
  localparam int SIZE_NONE       = 0;
  localparam int SIZE_SHADOW     = 1;       // writes during acquisition and between sheets
  localparam int SIZE_IN_FLIGHT  = 2;       // write after half A closed at its deadline mid-frame
  localparam int SIZE_RESTART    = 3;       // write in sheet 0, engine_clk reset after trigger 1
  localparam int SIZE_TABLE_LIVE = 4;       // job table writes while the sheet runs

  int    size_case = SIZE_NONE;
  string size_scenario;
  int    size_sheets = 2;

  function automatic bit choose_size(input string name);
    case (name)
      "top_size_shadow": begin
        size_case = SIZE_SHADOW;
        size_scenario = "size_shadow";
        size_sheets = 3;
      end
      "top_size_in_flight": begin
        size_case = SIZE_IN_FLIGHT;
        size_scenario = "size_down";
      end
      "top_size_restart_smaller": begin
        size_case = SIZE_RESTART;
        size_scenario = "size_down";
      end
      "top_size_restart_larger": begin
        size_case = SIZE_RESTART;
        size_scenario = "size_up";
      end
      "top_table_live": begin
        size_case = SIZE_TABLE_LIVE;
        size_scenario = "short";
      end
      default: return 1'b0;
    endcase
    custom_body = 1'b1;
    return 1'b1;
  endfunction

  // SIZE OF EACH SHEET
  // Taken from camera A's file: the width from the first packet's header,
  // the height from the number of packets.
  int size_width [int];
  int size_height [int];

  task automatic size_read_frames();
    for (int s = 0; s < size_sheets; s++) begin
      logic [7:0] stream [$];
      logic [7:0] value;
      int fd, at, lines, width;
      fd = $fopen($sformatf("%s/cam0_sheet%0d.hex", vector_dir, s), "r");
      if (fd == 0) begin
        error($sformatf("cannot open camera A's file of sheet %0d", s));
        continue;
      end
      while ($fscanf(fd, "%h", value) == 1) stream.push_back(value);
      $fclose(fd);
      at = 0;
      lines = 0;
      width = 0;
      while (at + 16 <= stream.size()) begin
        int packet_width;
        if (!(stream[at] == 8'hF0 && stream[at + 1] == 8'h0F && stream[at + 2] == 8'hC3 && stream[at + 3] == 8'hA5)) begin
          at++;
          continue;
        end
        packet_width = int'({stream[at + 9], stream[at + 8]});
        if (lines == 0) width = packet_width;
        else if (packet_width != width) error($sformatf("camera A's file of sheet %0d mixes widths", s));
        lines++;
        at += 16 + packet_width;
      end
      if (width == 0 || lines == 0) error($sformatf("no line packet in camera A's file of sheet %0d", s));
      size_width[s] = width;
      size_height[s] = lines;
      $display("sheet %0d: frames of %0d x %0d", s, width, lines);
    end
  endtask

  function automatic logic [31:0] size_word(input int sheet);
    return {6'd0, 10'(size_height[sheet]), 5'd0, 11'(size_width[sheet])};
  endfunction

  task automatic size_expect(input logic [15:0] address, input logic [31:0] expected, input string what,
                             input logic [31:0] mask = 32'hFFFF_FFFF);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) != expected)
      error($sformatf("%s reads %08h, expected %08h under mask %08h", what, value, expected, mask));
  endtask

  // SHEETS
  // Camera A's frame of sheet 0 can start late, so that the half deadline
  // closes half A in the middle of it.
  realtime size_camera_a_delay = 0;

  task automatic size_send_frame(input int camera, input int sheet);
    realtime give_up;
    give_up = $realtime + 20us;
    while ((camera == 0 ? cam0_trig : cam1_trig) !== 1'b1 && $realtime < give_up) #(20ns);
    if ((camera == 0 ? cam0_trig : cam1_trig) !== 1'b1) begin
      error($sformatf("camera %0d trigger of sheet %0d not seen", camera, sheet));
      return;
    end
    #(CAMERA_LATENCY * 1ns);
    if (camera == 0) begin
      if (sheet == 0) #(size_camera_a_delay);
      cam_a.load_hex($sformatf("%s/cam0_sheet%0d.hex", vector_dir, sheet));
      cam_a.wait_sent();
    end else begin
      cam_b.load_hex($sformatf("%s/cam1_sheet%0d.hex", vector_dir, sheet));
      cam_b.wait_sent();
    end
  endtask

  task automatic size_run_sheet(input int sheet);
    press(sheet);
    fork
      size_send_frame(0, sheet);
      size_send_frame(1, sheet);
    join
    last_line[sheet] = $realtime;
  endtask

  task automatic size_run_sheets();
    for (int s = 0; s < size_sheets; s++) begin
      realtime start;
      start = $realtime;
      size_run_sheet(s);
      if (s + 1 < size_sheets && $realtime < start + period_ns * 1ns) #(start + period_ns * 1ns - $realtime);
    end
  endtask

  // Acquisition is open while STATUS bit 11 is set.
  task automatic size_wait_closed(input realtime limit, input string what);
    logic [31:0] status;
    status = 32'h800;
    while (status[11] && $realtime < limit) read_register(REG_STATUS, status);
    if (status[11]) error($sformatf("acquisition still open %s, STATUS %08h", what, status));
  endtask

  // The scheduler's sheet, sampled in engine_clk, for the reset aim and the table writes.
  bit size_sched_busy = 1'b0;
  int size_sched_sheet = 0;

  always @(posedge dut.engine_clk)
    if (size_case != SIZE_NONE && !dut.rst_engine) begin
      size_sched_busy <= dut.sched_busy;
      size_sched_sheet <= int'(dut.sched_sheet);
    end

  task automatic size_wait_running(input int sheet, input realtime limit);
    while (!(size_sched_busy && size_sched_sheet == sheet) && $realtime < limit) #(100ns);
    if (!(size_sched_busy && size_sched_sheet == sheet))
      error($sformatf("the scheduler did not start sheet %0d by %.1f us", sheet, limit / 1us));
  endtask

  // SHADOW WRITES
  // +size_write_offset=N adds N pixels to every width written, while the
  // expected values stay those of the vectors, to see the checks fail.
  int size_write_offset = 0;

  task automatic size_shadow_events();
    logic [31:0] status;
    int frame_bytes;
    frame_bytes = size_height[0] * (size_width[0] + 20);

    // halfway through sheet 0's frame
    wait (cam_a.bytes.size() > frame_bytes / 4);
    wait (cam_a.bytes.size() < frame_bytes / 2);
    read_register(REG_STATUS, status);
    if (!status[11]) error($sformatf("STATUS %08h shows no acquisition in the middle of sheet 0's frame", status));
    host.reg_write(SIZE_FRAME_WIDTH, 32'(size_width[1] + size_write_offset));
    host.reg_write(SIZE_FRAME_HEIGHT, 32'(size_height[1]));
    read_register(REG_STATUS, status);
    if (!status[11]) error("acquisition of sheet 0 closed before both frame size writes were done");
    size_expect(SIZE_FRAME_WIDTH, 32'(size_width[1]), "FRAME_WIDTH written during sheet 0's acquisition");
    size_expect(SIZE_FRAME_HEIGHT, 32'(size_height[1]), "FRAME_HEIGHT written during sheet 0's acquisition");
    size_expect(SIZE_IN_USE, size_word(0), "FRAME_SIZE during sheet 0's acquisition");
    size_expect(SIZE_REFUSAL_COUNT, 32'd0, "SIZE_REFUSALS after writes during acquisition");

    wait (trigger_time.exists(1));
    #(2us);
    size_expect(SIZE_IN_USE, size_word(1), "FRAME_SIZE after trigger 1");

    // between sheets 1 and 2, only what differs
    wait (last_line.exists(1));
    size_wait_closed(trigger_time[1] + period_ns * 1ns, "when sheet 2 was due");
    if (size_width[2] != size_width[1])
      host.reg_write(SIZE_FRAME_WIDTH, 32'(size_width[2] + size_write_offset));
    if (size_height[2] != size_height[1]) host.reg_write(SIZE_FRAME_HEIGHT, 32'(size_height[2]));
    size_expect(SIZE_FRAME_WIDTH, 32'(size_width[2]), "FRAME_WIDTH between sheets 1 and 2");
    size_expect(SIZE_FRAME_HEIGHT, 32'(size_height[2]), "FRAME_HEIGHT between sheets 1 and 2");
    size_expect(SIZE_IN_USE, size_word(1), "FRAME_SIZE between sheets 1 and 2");
    if (trigger_time.exists(2)) error("the writes between sheets 1 and 2 were not done before sheet 2's trigger");

    wait (trigger_time.exists(2));
    #(2us);
    size_expect(SIZE_IN_USE, size_word(2), "FRAME_SIZE after trigger 2");
  endtask

  // WRITE WITH LINES IN FLIGHT
  // Camera A starts so late that two thirds of its frame of sheet 0 are
  // still to come at the half deadline. The size is written as soon as
  // acquisition has closed and sheet 1 is pressed at once, so the size in
  // use changes while lines of that frame are still on the link. They must
  // keep their own frame's size.
  logic [31:0] size_counts_before [2][4];
  int          size_bytes_at_trigger = 0;

  task automatic size_read_counts(output logic [31:0] counts [2][4]);
    logic [15:0] offsets [4] = '{SIZE_GOOD_LINES, SIZE_CRC_ERRORS, SIZE_WIDTH_ERRORS, SIZE_LINES_DROPPED};
    for (int c = 0; c < 2; c++)
      for (int i = 0; i < 4; i++) read_register((c == 0 ? REG_CAM_A : REG_CAM_B) + offsets[i], counts[c][i]);
  endtask

  task automatic size_in_flight_events();
    string fifo_state;
    wait (trigger_time.exists(0));
    if ($realtime < trigger_time[0] + half_ns * 1ns) #(trigger_time[0] + half_ns * 1ns - $realtime);
    size_wait_closed(trigger_time[0] + half_ns * 1ns + 20us, "20 us after sheet 0's half deadline");
    host.reg_write(SIZE_FRAME_WIDTH, 32'(size_width[1]));
    host.reg_write(SIZE_FRAME_HEIGHT, 32'(size_height[1]));
    size_expect(SIZE_IN_USE, size_word(0), "FRAME_SIZE after the close");

    fork
      size_run_sheet(1);
      begin
        wait (trigger_time.exists(1));
        size_bytes_at_trigger = cam_a.bytes.size();
        fifo_state = dut.fifo_valid[0] ? "offering a word" : "empty";
        $display("%t trigger 1 with %0d bytes of camera A's frame of sheet 0 still to send (%.1f lines), pixel FIFO A %s",
                 $realtime, size_bytes_at_trigger, real'(size_bytes_at_trigger) / (size_width[0] + 20), fifo_state);
        if (size_bytes_at_trigger < 2 * (size_width[0] + 20))
          error("fewer than two lines of camera A's frame of sheet 0 were still on the link at trigger 1");
        #(2us);
        size_expect(SIZE_FRAME_WIDTH, 32'(size_width[1]), "FRAME_WIDTH after trigger 1");
        size_expect(SIZE_FRAME_HEIGHT, 32'(size_height[1]), "FRAME_HEIGHT after trigger 1");
        size_expect(SIZE_IN_USE, size_word(1), "FRAME_SIZE after trigger 1");
      end
    join
  endtask

  task automatic size_in_flight_checks();
    logic [31:0] counts [2][4];
    string names [4] = '{"GOOD_LINES", "CRC_ERRORS", "WIDTH_ERRORS", "LINES_DROPPED"};
    size_read_counts(counts);
    for (int c = 0; c < 2; c++)
      for (int i = 0; i < 4; i++) begin
        logic [15:0] change, expected;
        change = 16'(counts[c][i] - size_counts_before[c][i]);
        expected = i == 0 ? 16'(size_height[0] + size_height[1]) : 16'd0;
        if (change != expected)
          error($sformatf("camera %s %s rose by %0d over both sheets, expected %0d", c == 0 ? "A" : "B", names[i],
                          change, expected));
      end
    size_expect(SIZE_SDRAM_A_STATUS, 32'h1, "SDRAM_STATUS A", 32'h7);
    size_expect(SIZE_SDRAM_B_STATUS, 32'h1, "SDRAM_STATUS B", 32'h7);
    size_expect(SIZE_SHEET_ERRORS, 32'd0, "SHEET_ERRORS");
    size_expect(SIZE_OVERRUNS, 32'd0, "TRIGGER_OVERRUNS");
  endtask

  // RESTART AFTER THE NEXT TRIGGER
  // The size of sheet 1 is written while the scheduler runs sheet 0, and
  // the engine_clk reset is requested right after trigger 1, so sheet 0
  // starts again after sheet 1 has opened acquisition with its own size.
  logic [31:0] size_resets_before;
  int          size_records_at_reset = 0;
  bit          size_running_at_reset = 1'b0;

  always @(posedge dut.rst_engine)
    if (size_case == SIZE_RESTART) begin
      size_running_at_reset = size_sched_busy && size_sched_sheet == 0;
      size_records_at_reset = records_entered(0, $realtime);
    end

  task automatic size_restart_events();
    size_wait_running(0, last_line[0] + 50us);
    host.reg_write(SIZE_FRAME_WIDTH, 32'(size_width[1]));
    host.reg_write(SIZE_FRAME_HEIGHT, 32'(size_height[1]));
    size_expect(SIZE_IN_USE, size_word(0), "FRAME_SIZE while sheet 0 runs");
    if (!(size_sched_busy && size_sched_sheet == 0)) error("sheet 0 ended before trigger 1");

    fork
      size_run_sheet(1);
      begin
        wait (trigger_time.exists(1));
        #(500ns);
        request_reset(DOMAIN_ENGINE);
        wait_domain_reset(DOMAIN_ENGINE);
      end
    join
    $display("engine_clk reset %.3f us after trigger 1, sheet 0 running %0d, %0d of its records in the result path before it",
             (domain_asserted[DOMAIN_ENGINE] - trigger_time[1]) / 1us, size_running_at_reset, size_records_at_reset);
    if (!size_running_at_reset) error("the scheduler was not running sheet 0 when the engine_clk reset began");
    if (domain_asserted[DOMAIN_ENGINE] < trigger_time[1] + 200ns)
      error("the engine_clk reset began before trigger 1 was taken");
    size_expect(SIZE_FRAME_WIDTH, 32'(size_width[1]), "FRAME_WIDTH written while sheet 0 ran");
    size_expect(SIZE_FRAME_HEIGHT, 32'(size_height[1]), "FRAME_HEIGHT written while sheet 0 ran");
    size_expect(SIZE_IN_USE, size_word(1), "FRAME_SIZE after trigger 1");
  endtask

  task automatic size_restart_checks();
    size_expect(REG_RESET_COUNT, size_resets_before + 32'h0100_0000, "RESET_COUNT after the engine_clk reset");
    // The job counters count from the reset: sheet 0 again and sheet 1.
    size_expect(SIZE_JOBS_DONE, 32'(2 * job_count), "JOBS_DONE");
    size_expect(SIZE_SHEET_ERRORS, 32'd0, "SHEET_ERRORS");
    check_alone(DOMAIN_ENGINE);
  endtask

  // JOB TABLE WRITES
  // The last job's record is written with one bit changed: refused while its
  // buffer is live, taken in the other buffer and after the sheet's end
  // record. A refusal of a write to channel B alone whose answer is lost is
  // asked again and replayed.
  logic [31:0] size_record [$];
  logic [31:0] size_changed [$];
  int          size_record_at;

  task automatic size_table_read_back(input int address, input logic [31:0] expected [$], input string what);
    logic [31:0] back [$];
    for (int c = 0; c < 2; c++) begin
      host.mem_read(8'(c), address, expected.size(), back);
      if (host.last_failed) error($sformatf("%s: MEM_READ of channel %0d failed", what, c));
      else
        foreach (expected[i])
          if (back[i] !== expected[i]) begin
            error($sformatf("%s: channel %0d word %06h reads %08h, expected %08h", what, c, address + i, back[i],
                            expected[i]));
            break;
          end
    end
  endtask

  task automatic size_table_write(input int buffer, input logic [1:0] channels, input logic [31:0] words [$],
                                  input bit refused, input string what);
    string reader;
    host.table_live_allowed = refused ? 1 : 0;
    host.mem_write(channels, size_record_at + buffer * SIZE_TABLE_BUFFER, words);
    reader = size_sched_busy && size_sched_sheet % 2 == buffer ? "in use by the running sheet" : "not in use by a running sheet";
    host.table_live_allowed = 0;
    $display("%t %s answered %02h %s, buffer %0d %s when the answer arrived", $realtime, what, host.last_status,
             host.status_name(host.last_status), buffer, reader);
    if (refused && host.last_status != SIZE_TABLE_LIVE_CODE)
      error($sformatf("%s answered %02h %s, expected 08 TABLE_LIVE", what, host.last_status,
                      host.status_name(host.last_status)));
    if (!refused && (host.last_failed || host.last_status != SIZE_STATUS_OK))
      error($sformatf("%s answered %02h %s, expected 00 OK", what, host.last_status, host.status_name(host.last_status)));
  endtask

  task automatic size_table_events();
    int retries_before;
    size_record_at = SIZE_JOB_TABLE + 8 + 8 * (job_count - 1);
    size_record.delete();
    size_changed.delete();
    for (int i = 0; i < 8; i++) size_record.push_back(image_word(size_record_at + i));
    size_changed = size_record;
    size_changed[1] = size_changed[1] ^ 32'h0000_0001;
    if (image_word(size_record_at + SIZE_TABLE_BUFFER + 1) != size_record[1])
      error("the two job table buffers of the vectors differ in the last job's record");

    // sheet 0 handed off and running
    size_wait_running(0, last_line.exists(0) ? last_line[0] + 50us : $realtime + period_ns * 1ns);
    if (host.end_index.exists(0)) error("sheet 0's end record arrived before the write into its buffer");
    size_table_write(0, 2'b11, size_changed, 1'b1, "MEM_WRITE into buffer 0 while sheet 0 runs");
    size_table_read_back(size_record_at, size_record, "buffer 0 after the refused write");
    size_table_write(1, 2'b11, size_record, 1'b0, "MEM_WRITE into buffer 1 while sheet 0 runs");
    size_table_read_back(size_record_at + SIZE_TABLE_BUFFER, size_record, "buffer 1 after its write");
    size_expect(SIZE_TABLE_REFUSALS, 32'd1, "TABLE_REFUSALS after one refused write");

    // after sheet 0's end record
    wait (host.end_index.exists(0));
    size_table_write(0, 2'b11, size_changed, 1'b0, "MEM_WRITE into buffer 0 after sheet 0's end record");
    size_table_read_back(size_record_at, size_changed, "buffer 0 after sheet 0's end record");

    // sheet 1 running, the first answer lost
    size_wait_running(1, trigger_time.exists(1) ? trigger_time[1] + half_ns * 1ns + 50us : $realtime + 2 * period_ns * 1ns);
    retries_before = host.retries;
    host.drop_responses = 1;
    size_table_write(1, 2'b10, size_changed, 1'b1, "MEM_WRITE of channel B into buffer 1 while sheet 1 runs, asked twice");
    if (host.retries != retries_before + 1)
      error($sformatf("%0d repeats of the write into buffer 1, expected one", host.retries - retries_before));
    size_table_read_back(size_record_at + SIZE_TABLE_BUFFER, size_record, "buffer 1 after the refused write");
    size_expect(SIZE_TABLE_REFUSALS, 32'd2, "TABLE_REFUSALS after a refused write and its replay");
  endtask

  // THE FLOW
  task automatic size_flow();
    prepare(size_scenario);
    size_read_frames();
    if (errors != 0) return;

    // deadlines for the largest frame of the scenario
    for (int s = 0; s < size_sheets; s++) begin
      if (size_width[s] > frame_width) frame_width = size_width[s];
      if (size_height[s] > frame_height) frame_height = size_height[s];
    end
    set_deadlines();
    write_deadlines();
    if (size_case == SIZE_TABLE_LIVE) host.reg_write(REG_COMPUTE_DEADLINE, 32'd1_200_000);
    void'($value$plusargs("size_write_offset=%d", size_write_offset));

    mark_domains();
    expect_sheets(size_sheets);
    watchdog_at = watchdog_at + 2ms;
    if (size_case == SIZE_IN_FLIGHT) begin
      scoreboard.mark_uninspected(0, 0, 8'd3);
      size_camera_a_delay = (half_ns - (size_height[0] * (size_width[0] + 20) * 10.0 + 320.0) / 3) * 1ns
                            - CAMERA_LATENCY * 1ns;
    end

    if (size_case == SIZE_TABLE_LIVE)
      size_expect(SIZE_TABLE_REFUSALS, 32'd0, "TABLE_REFUSALS before the first trigger");
    else begin
      size_expect(SIZE_FRAME_WIDTH, 32'(size_width[0]), "FRAME_WIDTH before the first trigger");
      size_expect(SIZE_FRAME_HEIGHT, 32'(size_height[0]), "FRAME_HEIGHT before the first trigger");
      size_expect(SIZE_IN_USE, SIZE_IN_USE_RESET, "FRAME_SIZE before the first trigger");
      size_expect(SIZE_REFUSAL_COUNT, 32'd0, "SIZE_REFUSALS before the first trigger");
    end
    size_read_counts(size_counts_before);
    read_register(REG_RESET_COUNT, size_resets_before);
    wait_cameras_trained();

    case (size_case)
      SIZE_SHADOW:
        fork
          size_run_sheets();
          size_shadow_events();
        join
      SIZE_IN_FLIGHT:
        fork
          size_run_sheet(0);
          size_in_flight_events();
        join
      SIZE_RESTART: begin
        size_run_sheet(0);
        size_restart_events();
      end
      SIZE_TABLE_LIVE:
        fork
          size_run_sheets();
          size_table_events();
        join
      default: ;
    endcase
    for (int s = 0; s < size_sheets; s++) wait_results(s);

    if (size_case != SIZE_TABLE_LIVE) size_expect(SIZE_REFUSAL_COUNT, 32'd0, "SIZE_REFUSALS after the sheets");
    case (size_case)
      SIZE_IN_FLIGHT:  size_in_flight_checks();
      SIZE_RESTART:    size_restart_checks();
      SIZE_TABLE_LIVE: size_expect(SIZE_TABLE_REFUSALS, 32'd2, "TABLE_REFUSALS after the sheets");
      default: ;
    endcase
  endtask

  task automatic body_size(input string name);
    if (choose_size(name)) size_flow();
  endtask

`else
  function automatic bit choose_size(input string name);
    return 1'b0;
  endfunction
  task automatic body_size(input string name);
  endtask
`endif
