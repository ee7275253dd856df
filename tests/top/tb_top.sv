`timescale 1ns/1ps
// Self-checking top-level testbench: cameras, SDRAMs, host and press around the image.
module tb_top #(
  parameter bit IMAGE = 1'b1                 // 0 golden, 1 upgrade
);

  // REGISTER ADDRESSES
  localparam logic [15:0] REG_ID               = 16'h0000;
  localparam logic [15:0] REG_STATUS           = 16'h0008;
  localparam logic [15:0] REG_RESET_CTRL       = 16'h000C;
  localparam logic [15:0] REG_SCRATCH          = 16'h0010;
  localparam logic [15:0] REG_RESET_COUNT      = 16'h0014;
  localparam logic [15:0] REG_HALF_DEADLINE    = 16'h0108;
  localparam logic [15:0] REG_COMPUTE_DEADLINE = 16'h010C;
  localparam logic [15:0] REG_GATE_DEADLINE    = 16'h0110;
  localparam logic [15:0] REG_CAM_A            = 16'h0200;
  localparam logic [15:0] REG_CAM_B            = 16'h0240;
  localparam logic [15:0] CAM_CLOCK_LOSSES     = 16'h0018;
  localparam logic [31:0] ID_VALUE             = 32'h46544731;

  localparam real CTRL_NS        = 20.0;
  localparam real ENGINE_NS      = 1000.0 / 112.5;
  localparam real CAMERA_LATENCY = 2000.0;     // camera start after its trigger pulse

  // PINS
  logic        clk25 = 1'b0;
  logic        press_trigger = 1'b0;
  logic [3:0]  status_led;
  logic        cam0_clk, cam1_clk, cam0_trig, cam1_trig;
  logic [1:0]  cam0_d, cam1_d;
  logic        sdram0_clk, sdram0_cke, sdram0_cs_n, sdram0_ras_n, sdram0_cas_n, sdram0_we_n;
  logic [1:0]  sdram0_ba;
  logic [11:0] sdram0_a;
  logic [3:0]  sdram0_dqm;
  wire  [31:0] sdram0_dq;
  logic        sdram1_clk, sdram1_cke, sdram1_cs_n, sdram1_ras_n, sdram1_cas_n, sdram1_we_n;
  logic [1:0]  sdram1_ba;
  logic [11:0] sdram1_a;
  logic [3:0]  sdram1_dqm;
  wire  [31:0] sdram1_dq;
  logic        eth_rxc, eth_rx_ctl, eth_txc, eth_tx_ctl;
  logic [3:0]  eth_rxd, eth_txd;
  logic        eth_mdc, eth_rst_n;
  wire         eth_mdio;
  logic        eth_int_n = 1'b1;
  logic        flash_cs_n;
  wire  [3:0]  flash_d;
  wire         reconfig_n;                 // open drain to PROGRAMN

  pullup (eth_mdio);
  pullup (flash_d[0]);
  pullup (flash_d[1]);
  pullup (flash_d[2]);
  pullup (flash_d[3]);
  pullup (reconfig_n);

  // A stopped oscillator drops the lock of both PLLs, which is the global reset.
  bit clk25_stopped = 1'b0;
  always #20 clk25 = clk25_stopped ? 1'b0 : ~clk25;

  // DESIGN
  // A 16-entry trial log keeps each boot record read to 52 flash bytes. The
  // synthesized netlist has no parameters and keeps the full-size log.
`ifdef NETLIST
  flufftail_top dut (.*);
`else
  flufftail_top #(.IMAGE(IMAGE), .FLASH_LOG_ENTRIES(16)) dut (.*);
`endif

  // MODELS
  camera_tx cam_a (.clk_p(cam0_clk), .d_p(cam0_d));
  camera_tx cam_b (.clk_p(cam1_clk), .d_p(cam1_d));

  sdram_model #(.NAME("sdram0")) sdram_a (
    .clk(sdram0_clk), .cke(sdram0_cke), .cs_n(sdram0_cs_n), .ras_n(sdram0_ras_n), .cas_n(sdram0_cas_n),
    .we_n(sdram0_we_n), .ba(sdram0_ba), .a(sdram0_a), .dqm(sdram0_dqm), .dq(sdram0_dq));
  sdram_model #(.NAME("sdram1")) sdram_b (
    .clk(sdram1_clk), .cke(sdram1_cke), .cs_n(sdram1_cs_n), .ras_n(sdram1_ras_n), .cas_n(sdram1_cas_n),
    .we_n(sdram1_we_n), .ba(sdram1_ba), .a(sdram1_a), .dqm(sdram1_dqm), .dq(sdram1_dq));

  host_agent host (.eth_rxc, .eth_rx_ctl, .eth_rxd, .eth_txc, .eth_tx_ctl, .eth_txd);

  // The flash clock is the configuration clock pin, seen inside USRMCLK.
  // Program and erase take a thousandth of the assumed times, so a block
  // erase is 150 us.
  logic flash_power = 1'b1;
  qspi_flash #(.NAME("flash"), .WATCH_END(32'h7F0000), .T_PP(700.0), .T_SE(45000.0), .T_BE(150000.0)) flash (
    .sck(dut.flash_clock.CCLK), .cs_n(flash_cs_n), .dq(flash_d), .power_good(flash_power));

  // The station's pad enable is an RTL probe, so the netlist build has no PHY model.
`ifndef NETLIST
  mdio_phy ethernet_phy (.mdc(eth_mdc), .mdio(eth_mdio), .reset_n(eth_rst_n), .station_drives(!dut.mdio_pad.T));
`endif

  top_scoreboard scoreboard ();

  // TEST STATE
  string   test_name;
  string   vector_dir;
  int      errors = 0;
  int      sheets = 0;
  realtime last_line [int];
  realtime trigger_time [int];
  int      frame_width, frame_height;
  real     half_ns, compute_ns, gate_ns, period_ns;
  int      job_limit = 0;              // 0 runs the whole table
  int      job_half [int];
  int      job_count = 0;

  task automatic error(input string message);
    errors++;
    $display("%t ERROR: %s", $realtime, message);
  endtask

  // HOST MEMORY IMAGE
  // host_memory.hex in $readmemh form, one run per @ line.
  int          image_start [$];
  int          image_length [$];
  logic [31:0] image [int];

  task automatic load_image(input string path);
    int fd, address, value;
    string token;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("cannot open %s", path));
      return;
    end
    address = 0;
    while ($fscanf(fd, "%s", token) == 1) begin
      if (token[0] == "@") begin
        void'($sscanf(token.substr(1, token.len() - 1), "%h", address));
        image_start.push_back(address);
        image_length.push_back(0);
      end else if ($sscanf(token, "%h", value) == 1 && image_start.size() != 0) begin
        image[address] = value;
        address++;
        image_length[image_length.size() - 1]++;
      end else
        error($sformatf("%s: unparsed token '%s'", path, token));
    end
    $fclose(fd);
  endtask

  function automatic logic [31:0] image_word(input int address);
    return image.exists(address) ? image[address] : 32'h0;
  endfunction

  // WORK OF THE JOB TABLE
  // Evaluations of every job in buffer 0, which the model writes the same as
  // buffer 1. A search is 81 n2 + 25 n1 + 36 n0, a region n nx ny.
  longint job_work [$];

  task automatic read_job_table();
    int base, count;
    base = 32'h400000;
    count = int'(image_word(base) & 32'hFFFF);
    job_count = count;
    job_work.delete();
    for (int i = 0; i < count; i++) begin
      logic [18:0] w0;
      logic [31:0] w1;
      logic [15:0] region_size;
      longint work;
      w0 = image_word(base + 8 + 8 * i)[18:0];
      w1 = image_word(base + 9 + 8 * i);
      region_size = image_word(base + 11 + 8 * i)[31:16];
      job_half[int'(w0[15:0])] = int'(w0[18]);
      if (w0[17:16] == 2'd1)
        work = longint'(w1[31:23]) * longint'(region_size[7:0]) * longint'(region_size[15:8]);
      else begin
        int descriptor = int'(w1[22:0]);
        work = 36 * longint'(image_word(descriptor)[31:23]) + 25 * longint'(image_word(descriptor + 3)[31:23])
             + 81 * longint'(image_word(descriptor + 6)[31:23]);
      end
      job_work.push_back(work);
    end
  endtask

  // DEADLINES FOR SHORT FRAMES
  // The half deadline is the frame time plus a quarter and 20 us, for the
  // camera start, the pixel FIFO commit and the builder's last writes.
  // The compute deadline is twice the engine time of the larger of the longest
  // job and the table's work shared by eight engines, plus the load of three
  // 128 x 64 tiles per job at 70% of one channel, plus 50 us. The gate leaves
  // a quarter of that (at least 100 us) for the records, and the press period
  // is at least the gate, as in the specification's sheet timeline.
  task automatic set_deadlines();
    longint longest = 0, total = 0;
    real line_ns, frame_ns, work_ns, load_ns;
    int active;
    active = (job_limit != 0 && job_limit < job_work.size()) ? job_limit : job_work.size();
    for (int i = 0; i < active; i++) begin
      total += job_work[i];
      if (job_work[i] > longest) longest = job_work[i];
    end
    line_ns  = (frame_width + 20) * 10.0;
    frame_ns = frame_height * line_ns + 320.0;
    half_ns  = 1.25 * frame_ns + 20000.0;
    work_ns  = (longest > total / 8 ? longest : total / 8) * ENGINE_NS;
    load_ns  = active * 3 * 2048 * 8.0 / 0.7 / 2;
    compute_ns = 2.0 * work_ns + load_ns + 50000.0;
    gate_ns  = compute_ns + (compute_ns / 4 > 100000.0 ? compute_ns / 4 : 100000.0);
    period_ns = half_ns + 20000.0 > gate_ns ? half_ns + 20000.0 : gate_ns;
    $display("deadlines: frame %.1f us, work %0d evaluations (longest job %0d), half %.1f us, compute %.1f us, gate %.1f us, press period %.1f us",
             frame_ns / 1000.0, total, longest, half_ns / 1000.0, compute_ns / 1000.0, gate_ns / 1000.0,
             period_ns / 1000.0);
  endtask

  // BRING-UP
  task automatic wait_ready();
    logic [31:0] value;
    realtime give_up;
    // The bridge answers once the PLLs lock, the SDRAM after its 100 us wait.
    #(20us);
    host.open_session();
    give_up = $realtime + 400us;
    value = '0;
    while ($realtime < give_up) begin
      host.reg_read(REG_STATUS, value);
      if (!host.last_failed && value[1:0] == 2'b11 && value[7:6] == 2'b11) break;
      #(10us);
    end
    if (host.last_failed || value[1:0] != 2'b11 || value[7:6] != 2'b11)
      error($sformatf("board not ready by %0t: STATUS %08h", give_up, value));
    host.reg_read(REG_ID, value);
    if (value !== ID_VALUE) error($sformatf("ID reads %08h, expected %08h", value, ID_VALUE));
  endtask

  task automatic load_registers(input string path);
    int fd, count;
    logic [31:0] address, value;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0) begin
      error($sformatf("cannot open %s", path));
      return;
    end
    while ($fgets(text, fd) != 0) begin
      if (text.len() < 2) continue;
      count = $sscanf(text, "%h %h", address, value);
      if (count != 2) begin
        error($sformatf("%s: unparsed line '%s'", path, text));
        continue;
      end
      if (address == 32'h0100) frame_width = int'(value);
      if (address == 32'h0104) frame_height = int'(value);
      host.reg_write(16'(address), value);
    end
    $fclose(fd);
  endtask

  task automatic write_deadlines();
    host.reg_write(REG_HALF_DEADLINE, 32'($rtoi(half_ns / CTRL_NS)));
    host.reg_write(REG_COMPUTE_DEADLINE, 32'($rtoi(compute_ns / CTRL_NS)));
    host.reg_write(REG_GATE_DEADLINE, 32'($rtoi(gate_ns / CTRL_NS)));
  endtask

  // Every run of the image goes to both channels, then a sample is read back.
  task automatic load_memory();
    logic [31:0] words [$];
    logic [31:0] back [$];
    int job_base = 32'h400000;
    for (int r = 0; r < image_start.size(); r++) begin
      words.delete();
      for (int i = 0; i < image_length[r]; i++) words.push_back(image_word(image_start[r] + i));
      if (image_start[r] == job_base && job_limit != 0 && job_limit < job_count)
        words[0] = {words[0][31:16], 16'(job_limit)};
      if (image_start[r] == job_base + 32'h20000 && job_limit != 0 && job_limit < job_count)
        words[0] = {words[0][31:16], 16'(job_limit)};
      host.mem_write(2'b11, image_start[r], words);
    end
    for (int c = 0; c < 2; c++) begin
      int first = image_start[0];
      host.mem_read(8'(c), first, 16, back);
      if (back.size() != 16) error($sformatf("channel %0d read-back returned %0d words", c, back.size()));
      foreach (back[i])
        if (back[i] !== image_word(first + i))
          error($sformatf("channel %0d read-back word %06h: expected %08h, got %08h", c, first + i,
                          image_word(first + i), back[i]));
    end
  endtask

  // CAMERAS
  task automatic set_drift();
    cam_a.ppm = 50.0;
    cam_a.drift_ppm = 30.0;
    cam_a.drift_period_us = 170.0;
    cam_b.ppm = -80.0;
    cam_b.drift_ppm = 40.0;
    cam_b.drift_period_us = 230.0;
  endtask

  // Frames start CAMERA_LATENCY after the board's camera trigger pulse.
  task automatic send_frame(input int camera, input int sheet);
    string path;
    realtime give_up;
    path = $sformatf("%s/cam%0d_sheet%0d.hex", vector_dir, camera, sheet);
    give_up = $realtime + 20us;
    while ((camera == 0 ? cam0_trig : cam1_trig) !== 1'b1 && $realtime < give_up) #(20ns);
    if ((camera == 0 ? cam0_trig : cam1_trig) !== 1'b1) begin
      error($sformatf("camera %0d trigger of sheet %0d not seen", camera, sheet));
      return;
    end
    #(CAMERA_LATENCY * 1ns);
    if (camera == 0) begin
      cam_a.load_hex(path);
      cam_a.wait_sent();
    end else begin
      cam_b.load_hex(path);
      cam_b.wait_sent();
    end
  endtask

  task automatic press(input int sheet);
    trigger_time[sheet] = $realtime;
    press_trigger = 1'b1;
    #(200ns);
    press_trigger = 1'b0;
  endtask

  // Camera A can lose its clock halfway through one sheet's frame, the rest
  // of that frame being lost, and camera B between two sheets.
  int midframe_stop_sheet = -1;
  int gap_stop_sheet = -1;

  task automatic run_sheet(input int sheet);
    press(sheet);
    fork
      send_frame(0, sheet);
      send_frame(1, sheet);
      if (sheet == midframe_stop_sheet) begin
        wait (cam_a.bytes.size() != 0);
        wait (cam_a.bytes.size() < (frame_height / 2) * (frame_width + 20));
        cam_a.stop_clock(30000.0, 1'b1);
      end
    join
    last_line[sheet] = $realtime;
    // The gap stop waits until the last line has been committed and built.
    if (sheet == gap_stop_sheet) begin
      #(20us);
      cam_b.stop_clock(20000.0, 1'b0);
    end
  endtask

  // RESULTS
  // Records go to the scoreboard as the host agent decodes them.
  initial forever begin
    wait (host.records.size() != 0);
    while (host.records.size() != 0) begin
      top_tb_pkg::result_t result;
      result = host.records.pop_front();
      scoreboard.take(result.sheet, result.words);
    end
  end

  // The end packet of each sheet is acknowledged once it has arrived. With
  // recovery on, packets lost on the way are asked for again from the ring
  // first, and a late acknowledgement waits for the second copy of the end
  // packet, after which no further copy may come.
  bit recover_packets = 1'b0;
  bit late_ack = 1'b0;

  task automatic wait_results(input int sheet);
    realtime give_up;
    int copies;
    give_up = last_line[sheet] + gate_ns * 1ns + 50us;
    while (!host.end_index.exists(sheet) && $realtime < give_up) #(1us);
    if (!host.end_index.exists(sheet)) return;
    if (recover_packets) host.recover_sheet(16'(sheet));
    if (late_ack) begin
      give_up = $realtime + 6ms;
      while (host.end_copies[sheet] < 2 && $realtime < give_up) #(10us);
      if (host.end_copies[sheet] < 2) error($sformatf("end packet of sheet %0d not repeated within 6 ms", sheet));
    end
    host.ack_sheet(16'(sheet));
    // A repeat that the acknowledgement did not stop comes within one 2 ms
    // period, so 2.5 ms of quiet shows that the repeats have stopped.
    if (late_ack) begin
      copies = host.end_copies[sheet];
      #(2.5ms);
      if (host.end_copies[sheet] != copies)
        error($sformatf("end packet of sheet %0d repeated after its acknowledgement", sheet));
    end
  endtask

  // Times are those of the first copy of each packet on the host's pins,
  // also when the test then drops it.
  task automatic check_times();
    for (int s = 0; s < sheets; s++) begin
      real first_us, end_us;
      if (!last_line.exists(s) || !host.first_packet_at.exists(s)) continue;
      first_us = (host.first_packet_at[s] - last_line[s]) / 1000.0;
      end_us = host.end_packet_at.exists(s) ? (host.end_packet_at[s] - last_line[s]) / 1000.0 : -1.0;
      $display("sheet %0d: from the last line, first result packet %.1f us, end packet %.1f us (compute %.1f us, gate %.1f us)",
               s, first_us, end_us, compute_ns / 1000.0, gate_ns / 1000.0);
      if (first_us > compute_ns / 1000.0) error($sformatf("sheet %0d: first result packet after the compute deadline", s));
      if (end_us < 0.0 || end_us > gate_ns / 1000.0)
        error($sformatf("sheet %0d: end packet not within the gate deadline", s));
    end
  endtask

  // UNKNOWN OUTPUTS
  // Meaningful only in a four-state simulator. Verilator has no X, so there
  // the four-state run of tb_xprop carries this check.
  logic outputs_known = 1'b1;
  always @(posedge clk25)
    if ($realtime > 30us && $isunknown({status_led, cam0_trig, cam1_trig, sdram0_cke, sdram0_cs_n, sdram1_cke,
                                        sdram1_cs_n, eth_txc, eth_tx_ctl, eth_mdc, eth_rst_n, flash_cs_n,
                                        reconfig_n})) begin
      if (outputs_known) error("unknown value on a control output");
      outputs_known = 1'b0;
    end

  // WATCHDOG
  // Simulated-time limit, moved on by each phase of a test from its own
  // figures. +timeout_us caps the whole run.
  realtime watchdog_at = 3ms;
  real     timeout_us = 0.0;

  initial begin
    #(1ns);
    if (!$value$plusargs("timeout_us=%f", timeout_us)) timeout_us = 400000.0;
    while ($realtime < watchdog_at && $realtime < timeout_us * 1us) #(5us);
    error($sformatf("simulation-time watchdog at %.1f us", $realtime / 1us));
    finish_test();
  end

  // STATUS ON FAILURE
  // A failing run ends with the board's own view of the sheets, cameras,
  // scheduler and bridge, read through the host protocol.
  task automatic dump_status();
    logic [15:0] addresses [$] = '{16'h0008, 16'h0014, 16'h0114, 16'h0118, 16'h011C, 16'h0120,
                                   16'h0200, 16'h0208, 16'h020C, 16'h0210, 16'h0214, 16'h0218, 16'h021C,
                                   16'h0240, 16'h0248, 16'h024C, 16'h0250, 16'h0254, 16'h0258, 16'h025C,
                                   16'h0400, 16'h0404, 16'h0408, 16'h040C, 16'h0410, 16'h0418, 16'h0424,
                                   16'h0428, 16'h042C, 16'h0514, 16'h0518, 16'h0520};
    string names [$] = '{"STATUS", "RESET_COUNT", "SHEET_COUNT", "LAST_SHEET", "SHEET_ERRORS",
                         "TRIGGER_OVERRUNS", "A CAM_STATUS", "A GOOD_LINES", "A CRC_ERRORS", "A WIDTH_ERRORS",
                         "A SYNC_LOSSES", "A CLOCK_LOSSES", "A LINES_DROPPED", "B CAM_STATUS", "B GOOD_LINES",
                         "B CRC_ERRORS", "B WIDTH_ERRORS", "B SYNC_LOSSES", "B CLOCK_LOSSES", "B LINES_DROPPED",
                         "SCHED_STATUS", "SCHED_SHEET", "JOBS_DONE", "JOBS_ABORTED", "RESULTS_OK",
                         "RESULTS_UNINSPECTED", "RESULTS_DAMAGED", "RECORDS_SENT", "RING_WRITES", "RX_FRAMES",
                         "RX_ERRORS", "TX_FRAMES"};
    logic [31:0] value;
    host.max_attempts = 2;
    foreach (addresses[i]) begin
      host.reg_read(addresses[i], value);
      if (host.last_failed) begin
        $display("status: %s (%04h) not read", names[i], addresses[i]);
        break;
      end
      $display("status: %-20s %h %h", names[i], addresses[i], value);
    end
  endtask

  // VERDICT
  task automatic finish_test();
    int total;
    scoreboard.finish(sheets);
    check_times();
    if (sdram_a.fail_count != 0) error($sformatf("sdram0 reported %0d violations", sdram_a.fail_count));
    if (sdram_b.fail_count != 0) error($sformatf("sdram1 reported %0d violations", sdram_b.fail_count));
    if (host.errors != 0) error($sformatf("host agent reported %0d errors", host.errors));
    if (host.phy.fcs_errors != 0 || host.phy.gap_errors != 0)
      error($sformatf("frames from the board: %0d with a bad preamble, FCS or length, %0d after a short gap",
                      host.phy.fcs_errors, host.phy.gap_errors));
    report_port_probes();
    check_curved();
    total = errors + scoreboard.errors;
    if (total != 0 && host.session != 16'd0) dump_status();
    $display("records taken %0d, scoreboard errors %0d, testbench errors %0d", scoreboard.records_taken,
             scoreboard.errors, errors);
    if (total == 0) $display("PASS: %s", test_name);
    else            $display("FAIL: %s", test_name);
    $finish;
  endtask

  // SCENARIO RUN
  bit default_deadlines = 1'b0;

  task automatic prepare(input string scenario);
    vector_dir = {scenario_root, "/", scenario};
    load_image({vector_dir, "/host_memory.hex"});
    read_job_table();
    foreach (job_half[j]) scoreboard.job_half[j] = job_half[j];
    wait_ready();
    load_registers({vector_dir, "/registers.hex"});
    if (default_deadlines) begin
      half_ns = 16.63e6;
      compute_ns = 16.0e6;
      gate_ns = 20.0e6;
      period_ns = 20.0e6;
    end else
      set_deadlines();
    write_deadlines();
    watchdog_at = $realtime + 1ms + image.size() * 200ns;
    load_memory();
  endtask

  task automatic expect_sheets(input int count);
    sheets = count;
    watchdog_at = $realtime + count * period_ns * 1ns + gate_ns * 1ns + 1ms;
    for (int s = 0; s < count; s++) begin
      scoreboard.load(s, $sformatf("%s/records_sheet%0d.hex", vector_dir, s));
      if (job_limit != 0) scoreboard.limit_jobs(s, job_limit);
    end
  endtask

  // Both links must have finished their training sweep before the first
  // press, after power-up and after a reset of a camera or of sys_clk. They
  // lock on the first sync word, so lock itself cannot be waited for.
  task automatic wait_cameras_trained();
    logic [31:0] camera_a, camera_b;
    realtime give_up;
    give_up = $realtime + 1ms;
    camera_a = '0;
    camera_b = '0;
    while ($realtime < give_up) begin
      host.reg_read(REG_CAM_A, camera_a);
      host.reg_read(REG_CAM_B, camera_b);
      if (camera_a[3] && camera_b[3]) break;
      #(10us);
    end
    if (!camera_a[3] || !camera_b[3])
      error($sformatf("camera training not done by %.1f us: CAM_STATUS A %08h, B %08h", give_up / 1us, camera_a,
                      camera_b));
  endtask

  // Sheets are pressed one period apart while the results of the one before
  // are still arriving.
  task automatic run_sheets();
    wait_cameras_trained();
    for (int s = 0; s < sheets; s++) begin
      realtime start = $realtime;
      run_sheet(s);
      if (s + 1 < sheets && $realtime < start + period_ns * 1ns) #(start + period_ns * 1ns - $realtime);
    end
    for (int s = 0; s < sheets; s++) wait_results(s);
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] value);
    host.reg_read(address, value);
    if (host.last_failed) error($sformatf("register read %04h failed", address));
  endtask

  // TESTS
  // Each test chooses its scenario and settings, then every test runs the
  // same preparation and sheets, with its own checks before and after.
  string scenario_root;
  string scenario;
  int    sheet_total;
  bit    host_traffic = 1'b0;

  // Host reads compete with the engines for the SDRAM during the compute
  // window, so tile loads wait behind them.
  task automatic host_traffic_during_compute();
    logic [31:0] back [$];
    wait (last_line.exists(0));
    for (int i = 0; i < 24; i++) begin
      int first = image_start[i % image_start.size()];
      host.mem_read(8'(i % 2), first, 64, back);
      for (int w = 0; w < back.size(); w++)
        if (back[w] !== image_word(first + w)) begin
          error($sformatf("channel %0d read %06h during compute: expected %08h, got %08h", i % 2, first + w,
                          image_word(first + w), back[w]));
          break;
        end
    end
  endtask

  // Every test runs the cameras slightly off nominal, as real oscillators
  // are. top_r5_zero_offset runs both at exactly 200 MHz.
  task automatic choose(input string name);
    scenario = "short";
    sheet_total = 2;
    cam_a.ppm = 20.0;
    cam_b.ppm = -30.0;
    case (name)
      "top_short": begin
        set_drift();
        host_traffic = 1'b1;
      end
      "top_r5_zero_offset": begin
        cam_a.ppm = 0.0;
        cam_b.ppm = 0.0;
      end
      "top_r3_sync_crc": begin
        set_drift();
        scenario = "r3";
      end
      // The field-limit region of r10 (256 points at 255 x 255 translations)
      // takes 16.6 M evaluations, about 150 ms of simulated time, so
      // top_r10_region lowers the table's job count to 1 and expects the
      // end-of-sheet record to say so. The CI runs the field-limit region
      // at 255 x 5 translations instead (scenario r10_short).
      "top_r10_region": begin
        scenario = "r10";
        sheet_total = 1;
        job_limit = 1;
      end
      "top_r10_field_limit": begin
        scenario = "r10";
        sheet_total = 1;
      end
      "top_r10_short_region": begin
        scenario = "r10_short";
        sheet_total = 1;
      end
      // Camera B's clock stops for 20 us between the two sheets and comes
      // back well before the next frame. No sheet is charged with it.
      "top_r4_gap_clock_loss": gap_stop_sheet = 0;
      // Camera A's clock stops halfway through sheet 0's frame. Half A closes
      // with state 1, its jobs report UNINSPECTED, and the link relocks for
      // sheet 1, which must match the model exactly.
      "top_r4_midframe_relock": midframe_stop_sheet = 0;
      "top_r8_lost_reset_response": sheet_total = 1;
      // Result packets are lost on the way and the end packets acknowledged
      // late. Every record must come back from the result ring.
      "top_r9_late_ack": begin
        set_drift();
        recover_packets = 1'b1;
        late_ack = 1'b1;
        for (int sheet = 0; sheet < 2; sheet++) host.drop_packet[longint'(sheet) << 16] = 1'b1;
      end
      "top_e_host_restart": sheet_total = 1;
      "top_full": begin
        scenario = "full";
        sheet_total = 1;
        default_deadlines = 1'b1;
      end
      default:
        if (!choose_resets(name) && !choose_review(name) && !choose_rates(name) && !choose_boot(name)
            && !choose_phy(name) && !choose_regs(name) && !choose_curved(name) && !choose_guards(name)
            && !choose_host(name) && !choose_size(name)
            && !choose_fair(name) && !choose_sheets(name) && !choose_corners(name)
            && !choose_upgrade_boot(name))
          error($sformatf("unknown test %s", name));
    endcase
  endtask

  // TEST GROUPS
  // A group's choose function sets the scenario and settings of its tests
  // and returns 1 for a name it knows. A test that sets custom_body runs its
  // group's body task in place of the standard preparation and sheets.
  bit custom_body = 1'b0;

  // The flow of tests_resets.svh runs a reset or review test by name. A test
  // of another group can run the flow of one of those on its own scenario.
  string flow_name;

  // The reset and review groups probe nets inside the RTL hierarchy, which a
  // flattened netlist does not have, so the netlist build leaves them out.
`ifndef NETLIST
  `include "tests_resets.svh"
  `include "tests_review.svh"
`else
  function automatic bit choose_resets(input string name);
    return 1'b0;
  endfunction
  function automatic bit choose_review(input string name);
    return 1'b0;
  endfunction
  task automatic body_resets(input string name);
  endtask
  task automatic body_review(input string name);
  endtask
  function automatic void report_port_probes();
  endfunction
`endif
  `include "tests_rates.svh"
  `include "tests_boot.svh"
  `include "tests_upgrade_boot.svh"
  `include "tests_phy.svh"
  // The golden image bench is built from the release 1.0 RTL, which lacks
  // the nets and fields that these groups probe.
`ifndef GOLDEN_RTL
  `include "tests_regs.svh"
  `include "tests_curved.svh"
  `include "tests_guards.svh"
  `include "tests_host.svh"
  `include "tests_size.svh"
  `include "tests_sheets.svh"
  `include "tests_corners.svh"
`else
  function automatic bit choose_regs(input string name);
    return 1'b0;
  endfunction
  task automatic body_regs(input string name);
  endtask
  function automatic bit choose_curved(input string name);
    return 1'b0;
  endfunction
  function automatic bit choose_guards(input string name);
    return 1'b0;
  endfunction
  function automatic bit choose_host(input string name);
    return 1'b0;
  endfunction
  task automatic body_curved(input string name);
  endtask
  task automatic body_guards(input string name);
  endtask
  task automatic body_host(input string name);
  endtask
  function automatic bit choose_size(input string name);
    return 1'b0;
  endfunction
  task automatic body_size(input string name);
  endtask
  function automatic bit choose_sheets(input string name);
    return 1'b0;
  endfunction
  task automatic body_sheets(input string name);
  endtask
  function automatic bit choose_corners(input string name);
    return 1'b0;
  endfunction
  task automatic body_corners(input string name);
  endtask
  function automatic void check_curved();
  endfunction
`endif
  `include "tests_fair.svh"

  // The response to a sys_clk reset request is lost. The retry must get the
  // stored response with the next epoch, and the domain must be reset
  // exactly once.
  task automatic lost_reset_response();
    logic [31:0] resets_before, resets_after;
    logic [7:0]  epoch_before;
    read_register(REG_RESET_COUNT, resets_before);
    epoch_before = host.epoch;
    host.drop_responses = 1;
    host.reg_write(REG_RESET_CTRL, 32'h4);
    if (host.retries == 0) error("the reset response was not dropped, so no retry ran");
    if (host.epoch != epoch_before + 8'd1)
      error($sformatf("epoch %0d after the retried reset request, expected %0d", host.epoch, epoch_before + 8'd1));
    #(20us);
    read_register(REG_RESET_COUNT, resets_after);
    if (resets_after != resets_before + 32'h0001_0000)
      error($sformatf("sys_clk reset count went from %0d to %0d, expected one reset (RESET_COUNT %08h, then %08h)",
                      resets_before[23:16], resets_after[23:16], resets_before, resets_after));
  endtask

  // A restarted host loses its sequence numbers and opens a new session.
  task automatic host_restart();
    logic [31:0] value;
    host.reg_write(REG_SCRATCH, 32'h1234_5678);
    host.restart();
    host.open_session();
    host.reg_write(REG_SCRATCH, 32'h0BAD_CAFE);
    read_register(REG_SCRATCH, value);
    if (value != 32'h0BAD_CAFE) error($sformatf("SCRATCH reads %08h after the new session", value));
  endtask

  task automatic check_clock_losses(input logic [15:0] camera, input logic [31:0] expected);
    logic [31:0] losses;
    read_register(camera + CAM_CLOCK_LOSSES, losses);
    if (losses != expected)
      error($sformatf("camera %s CLOCK_LOSSES reads %0d, expected %0d", camera == REG_CAM_A ? "A" : "B", losses,
                      expected));
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "top_short";
    if (!$value$plusargs("vectors=%s", scenario_root)) scenario_root = "build/model/tb";
    $timeformat(-6, 3, " us", 14);
    $display("test %s, vectors from %s", test_name, scenario_root);
    flow_name = test_name;
    choose(test_name);
    if (errors == 0 && custom_body) begin
      body_resets(flow_name);
      body_review(test_name);
      body_rates(test_name);
      body_boot(test_name);
      body_phy(test_name);
      body_regs(test_name);
      body_curved(test_name);
      body_guards(test_name);
      body_host(test_name);
      body_size(test_name);
      body_fair(test_name);
      body_sheets(test_name);
      body_corners(test_name);
      body_upgrade_boot(test_name);
    end else if (errors == 0) begin
      prepare(scenario);
      expect_sheets(sheet_total);
      if (midframe_stop_sheet >= 0) scoreboard.mark_uninspected(midframe_stop_sheet, 0, 8'd1);
      if (test_name == "top_r8_lost_reset_response") lost_reset_response();
      if (test_name == "top_e_host_restart") host_restart();
      watchdog_at = watchdog_at + 1ms;
      if (late_ack) watchdog_at = watchdog_at + sheets * 12ms;
      fork
        run_sheets();
        if (host_traffic) host_traffic_during_compute();
      join
      if (gap_stop_sheet >= 0) check_clock_losses(REG_CAM_B, 32'd1);
      if (midframe_stop_sheet >= 0) check_clock_losses(REG_CAM_A, 32'd1);
    end
    finish_test();
  end

endmodule
