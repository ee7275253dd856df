// Register fields at the top level, included in tb_top.

// The events are arranged through nets inside the RTL hierarchy, which the
// netlist build does not have.
`ifndef NETLIST

  // REGISTERS
  localparam logic [15:0] REG_FRAME_WIDTH    = 16'h0100;
  localparam logic [15:0] REG_FRAME_HEIGHT   = 16'h0104;
  localparam logic [15:0] REG_LAST_SHEET     = 16'h0118;
  localparam logic [15:0] REG_SIZE_REFUSALS  = 16'h0124;
  localparam logic [15:0] REG_CAM_B_STATUS   = 16'h0240;
  localparam logic [15:0] REG_SDRAM_A_STATUS = 16'h0300;
  localparam logic [15:0] REG_SDRAM_B_STATUS = 16'h0340;
  localparam logic [15:0] REG_SCHED_STATUS   = 16'h0400;
  localparam logic [15:0] REG_SCHED_SHEET    = 16'h0404;
  localparam logic [15:0] REG_ETH_STATUS     = 16'h0510;

  bit regs_run = 1'b0;

  function automatic bit choose_regs(input string name);
    if (name != "top_regs_fields") return 1'b0;
    custom_body = 1'b1;
    regs_run = 1'b1;
    return 1'b1;
  endfunction

  task automatic regs_expect(input logic [15:0] address, input logic [31:0] mask, input logic [31:0] expected,
                             input string what);
    logic [31:0] value;
    read_register(address, value);
    if ((value & mask) != expected)
      error($sformatf("%s: register %04h reads %08h, expected %08h under mask %08h", what, address, value,
                      expected, mask));
  endtask

  // Both SDRAM channels initialize again after a sys_clk reset.
  task automatic regs_wait_sdram();
    logic [31:0] value;
    realtime give_up;
    give_up = $realtime + 400us;
    value = '0;
    while ($realtime < give_up) begin
      host.reg_read(REG_STATUS, value);
      if (!host.last_failed && value[7:6] == 2'b11) break;
      #(10us);
    end
    if (value[7:6] != 2'b11) error($sformatf("SDRAM not ready again by %0t: STATUS %08h", give_up, value));
  endtask

  // RESET STATE WATCH
  // A sys_clk reset also resets the bridge, so its STATUS bits are seen at
  // the register file's input.
  bit regs_sys_bit_seen = 1'b0;
  bit regs_engine_bit_seen = 1'b0;

  always @(posedge dut.ctrl_clk)
    if (regs_run) begin
      if (dut.global_status[4]) regs_sys_bit_seen <= 1'b1;
      if (dut.global_status[5]) regs_engine_bit_seen <= 1'b1;
    end

  // DOMAIN RESETS
  // The engine_clk reset is held long enough for a host read, and RESET_CTRL
  // bit 3 is written twice inside it, so it counts once. Camera A's reset is
  // begun by its clock monitor and camera B's by RESET_CTRL.
  task automatic regs_resets();
    logic [31:0] value;

    wait_cameras_trained();
    regs_expect(REG_RESET_COUNT, 32'hFFFF_FFFF, 32'h0, "RESET_COUNT after power-up");
    regs_expect(REG_STATUS, 32'h0000_083F, 32'h0000_0003, "STATUS after power-up (PLLs locked, no reset, no sheet)");

    regs_sys_bit_seen = 1'b0;
    regs_engine_bit_seen = 1'b0;
    force dut.engine_reset_req = 1'b1;
    host.reg_write(REG_RESET_CTRL, 32'h8);
    host.reg_write(REG_RESET_CTRL, 32'h8);
    #(2us);
    regs_expect(REG_STATUS, 32'h0000_003C, 32'h0000_0020, "STATUS during an engine_clk reset");
    release dut.engine_reset_req;
    #(5us);
    regs_expect(REG_STATUS, 32'h0000_003C, 32'h0, "STATUS after the engine_clk reset");
    if (!regs_engine_bit_seen || regs_sys_bit_seen)
      error("the engine_clk reset did not show in STATUS bit 5 alone");

    regs_sys_bit_seen = 1'b0;
    regs_engine_bit_seen = 1'b0;
    host.reg_write(REG_RESET_CTRL, 32'h4);
    #(20us);
    if (!regs_sys_bit_seen || regs_engine_bit_seen)
      error("the sys_clk reset did not show in STATUS bit 4 alone");
    regs_wait_sdram();
    wait_cameras_trained();

    fork
      cam_a.stop_clock(20000.0, 1'b0);
      begin
        #(6us);
        regs_expect(REG_STATUS, 32'h0000_000C, 32'h0000_0004, "STATUS while camera A has no clock");
      end
    join
    host.reg_write(REG_RESET_CTRL, 32'h2);
    #(5us);
    wait_cameras_trained();
    check_clock_losses(REG_CAM_A, 32'd1);

    read_register(REG_RESET_COUNT, value);
    $display("%t RESET_COUNT %08h after the four domain resets", $realtime, value);
    if (value != 32'h0101_0101)
      error($sformatf("RESET_COUNT %08h, expected 01010101 (one reset of each domain)", value));
  endtask

  // RECEIVE OVERFLOW FLAG
  // The receive side's sticky flag is forced high. A clearing write must clear
  // the register's copy while the source is still high. The released flop
  // keeps the forced value until its next assignment, so it stays high.
  task automatic regs_rx_overflow();
    force dut.rx_overflow_seen = 1'b1;
    #(2us);
    regs_expect(REG_ETH_STATUS, 32'h4, 32'h4, "ETH_STATUS after a receive overflow");
    host.reg_write(REG_ETH_STATUS, 32'h3);
    regs_expect(REG_ETH_STATUS, 32'h4, 32'h4, "ETH_STATUS after a write of 0 to bit 2");
    host.reg_write(REG_ETH_STATUS, 32'h4);
    regs_expect(REG_ETH_STATUS, 32'h4, 32'h0, "ETH_STATUS after the write-1-to-clear");
    release dut.rx_overflow_seen;
    #(2us);
    regs_expect(REG_ETH_STATUS, 32'h4, 32'h0, "ETH_STATUS after the force is released");
  endtask

  // ONE SHEET
  // Bit 11 and LAST_SHEET are polled from the press to the last line, and
  // the scheduler fields while it runs.
  task automatic regs_sheet();
    bit acquiring_seen = 1'b0, contexts_seen = 1'b0, jobs_seen = 1'b0, sheet_closed = 1'b0;
    bit refusal_tried = 1'b0, refusal_open = 1'b0;
    logic [31:0] value;

    regs_expect(REG_LAST_SHEET, 32'hFFFF_0000, 32'hFFFF_0000, "LAST_SHEET before the first trigger");
    regs_expect(REG_SCHED_STATUS, 32'hFFFF_0003, 32'h0, "SCHED_STATUS before the first sheet");
    regs_expect(REG_SCHED_SHEET, 32'hFFFF_FFFF, 32'h0, "SCHED_SHEET before the first sheet");

    wait_cameras_trained();
    fork
      begin
        run_sheet(0);
        sheet_closed = 1'b1;
      end
      while (!sheet_closed) begin
        read_register(REG_STATUS, value);
        if (value[11]) begin
          acquiring_seen = 1'b1;
          regs_expect(REG_LAST_SHEET, 32'hFFFF_0000, 32'h0, "LAST_SHEET while sheet 0 is acquired");
          // A frame width written while the sheet is acquired goes into the shadow
          if (!refusal_tried) begin
            refusal_tried = 1'b1;
            host.reg_write(REG_FRAME_WIDTH, 32'(frame_width + 16));
            read_register(REG_STATUS, value);
            refusal_open = value[11];
          end
        end
      end
    join
    if (!refusal_tried) error("no frame size write was tried while sheet 0 was acquired");
    else if (!refusal_open) error("sheet 0 closed before the frame size write could be checked");
    regs_expect(REG_FRAME_WIDTH, 32'hFFFF_FFFF, 32'(frame_width + 16), "FRAME_WIDTH after a write while acquiring");
    regs_expect(REG_SIZE_REFUSALS, 32'hFFFF_FFFF, 32'd0, "SIZE_REFUSALS after a write while acquiring");
    host.reg_write(REG_FRAME_WIDTH, 32'(frame_width));
    regs_expect(REG_FRAME_WIDTH, 32'hFFFF_FFFF, 32'(frame_width), "FRAME_WIDTH written back");
    while (!host.end_index.exists(0) && $realtime < last_line[0] + gate_ns * 1ns) begin
      read_register(REG_SCHED_STATUS, value);
      if (value[0] && value[31:16] != 0) contexts_seen = 1'b1;
      read_register(REG_SCHED_SHEET, value);
      if (value[31:16] == 16'(job_count)) jobs_seen = 1'b1;
      else if (value[31:16] != 0)
        error($sformatf("SCHED_SHEET %08h, expected %0d jobs in 31:16", value, job_count));
    end
    wait_results(0);

    if (!acquiring_seen) error("STATUS bit 11 never read 1 while sheet 0 was acquired");
    if (!contexts_seen) error("SCHED_STATUS 31:16 never showed a busy context while the scheduler ran");
    if (!jobs_seen) error($sformatf("SCHED_SHEET 31:16 never showed the table's %0d jobs", job_count));
    #(5us);
    regs_expect(REG_STATUS, 32'h0000_0800, 32'h0, "STATUS bit 11 after sheet 0");
    regs_expect(REG_LAST_SHEET, 32'hFFFF_0000, 32'h0, "LAST_SHEET after sheet 0");
    regs_expect(REG_SCHED_STATUS, 32'hFFFF_0001, 32'h0, "SCHED_STATUS after sheet 0");
    regs_expect(REG_SCHED_SHEET, 32'hFFFF_FFFF, {16'(job_count), 16'd0}, "SCHED_SHEET after sheet 0");
  endtask

  // PYRAMID WRITE OVERFLOW
  // Builder A's input is held off while camera A sends a frame that binds to
  // no sheet, so the pixel FIFO fills and a line reaches the builder with
  // the overflow verdict once it is let go.
  task automatic regs_pyramid_overflow();
    int lines;
    lines = 2 * 1024 / (frame_width / 4 + 1) + 4;
    regs_expect(REG_SDRAM_A_STATUS, 32'h7, 32'h1, "SDRAM_STATUS A before the overflow");
    force dut.fifo_ready = 2'b00;
    force dut.g_half[0].builder.fifo_ready = 1'b0;
    cam_a.push_frame(100, frame_width, lines);
    cam_a.wait_sent();
    #(2us);
    release dut.g_half[0].builder.fifo_ready;
    release dut.fifo_ready;
    #(20us);
    regs_expect(REG_SDRAM_A_STATUS, 32'h7, 32'h5, "SDRAM_STATUS A after the overflow");
    regs_expect(REG_SDRAM_B_STATUS, 32'h7, 32'h1, "SDRAM_STATUS B after camera A's overflow");
    host.reg_write(REG_SDRAM_A_STATUS, 32'h3);
    regs_expect(REG_SDRAM_A_STATUS, 32'h7, 32'h5, "SDRAM_STATUS A after a write of 0 to bit 2");
    host.reg_write(REG_SDRAM_A_STATUS, 32'h4);
    regs_expect(REG_SDRAM_A_STATUS, 32'h7, 32'h1, "SDRAM_STATUS A after the write-1-to-clear");
  endtask

  // FRAME SIZE BETWEEN SHEETS
  // Written and read back at once, then restored before the next frame.
  task automatic regs_frame_size();
    regs_expect(REG_STATUS, 32'h0000_0800, 32'h0, "STATUS bit 11 before the frame size writes");
    host.reg_write(REG_FRAME_HEIGHT, 32'(frame_height + 4));
    regs_expect(REG_FRAME_HEIGHT, 32'hFFFF_FFFF, 32'(frame_height + 4), "FRAME_HEIGHT written between sheets");
    host.reg_write(REG_FRAME_HEIGHT, 32'(frame_height));
    regs_expect(REG_FRAME_HEIGHT, 32'hFFFF_FFFF, 32'(frame_height), "FRAME_HEIGHT restored");
    regs_expect(REG_SIZE_REFUSALS, 32'hFFFF_FFFF, 32'd0, "SIZE_REFUSALS after writes between sheets");
  endtask

  // CAMERA FIELDS
  // Offsets and eye widths are compared with the receiver's own flops and
  // the bounds of training. A frame of another width gives two width errors
  // and sets the frame number.
  task automatic regs_camera_fields();
    logic [31:0] value, dropped_before;
    int eye [2][2], offset [2][2];

    for (int h = 0; h < 2; h++) begin
      eye[h][0] = h == 0 ? int'(dut.g_half[0].link.receiver.eye[0]) : int'(dut.g_half[1].link.receiver.eye[0]);
      eye[h][1] = h == 0 ? int'(dut.g_half[0].link.receiver.eye[1]) : int'(dut.g_half[1].link.receiver.eye[1]);
      offset[h][0] = h == 0 ? int'(dut.g_half[0].link.receiver.depth[0]) : int'(dut.g_half[1].link.receiver.depth[0]);
      offset[h][1] = h == 0 ? int'(dut.g_half[0].link.receiver.depth[1]) : int'(dut.g_half[1].link.receiver.depth[1]);
      read_register(h == 0 ? REG_CAM_A : REG_CAM_B_STATUS, value);
      if (value[0] != 1'b1 || int'(value[10:8]) != offset[h][0] || int'(value[14:12]) != offset[h][1] ||
          value[7:5] != 3'd0 || value[11] || value[15])
        error($sformatf("CAM_STATUS %s reads %08h, expected locked with bit offsets %0d and %0d",
                        h == 0 ? "A" : "B", value, offset[h][0], offset[h][1]));
      read_register((h == 0 ? REG_CAM_A : REG_CAM_B_STATUS) + 16'h4, value);
      if (int'(value[22:16]) != eye[h][0] || int'(value[30:24]) != eye[h][1] || eye[h][0] < 16 || eye[h][1] < 16 ||
          value[23] || value[31])
        error($sformatf("CAM_TAPS %s reads %08h, expected eye widths %0d and %0d of at least 16 taps",
                        h == 0 ? "A" : "B", value, eye[h][0], eye[h][1]));
      $display("%t camera %s: bit offsets %0d and %0d, eye widths %0d and %0d taps", $realtime,
               h == 0 ? "A" : "B", offset[h][0], offset[h][1], eye[h][0], eye[h][1]);
    end

    regs_expect(REG_CAM_A + 16'h10, 32'hFFFF_FFFF, 32'd0, "WIDTH_ERRORS A before the wrong width");
    read_register(REG_CAM_A + 16'h1C, dropped_before);
    cam_a.push_frame(77, frame_width + 16, 2);
    cam_a.wait_sent();
    #(5us);
    regs_expect(REG_CAM_A + 16'h10, 32'hFFFF_FFFF, 32'd2, "WIDTH_ERRORS A after two lines of another width");
    regs_expect(REG_CAM_A + 16'h1C, 32'hFFFF_FFFF, dropped_before + 32'd2, "LINES_DROPPED A after the same lines");
    regs_expect(REG_CAM_A, 32'hFFFF_0000, 32'd77 << 16, "CAM_STATUS A frame number after frame 77");
    regs_expect(REG_CAM_B_STATUS + 16'h10, 32'hFFFF_FFFF, 32'd0, "WIDTH_ERRORS B after camera A's width errors");
  endtask

  // HEADER DROPS
  // With the overflow verdict's path held low, bit 2 can only come from
  // lines dropped whole because the full pixel FIFO had no room for a header.
  task automatic regs_header_drop();
    int lines;
    lines = 2 * 1024 / (frame_width / 4 + 1) + 8;
    regs_expect(REG_SDRAM_A_STATUS, 32'h4, 32'h0, "SDRAM_STATUS A before the header drops");
    force dut.pyramid_overflow_ctrl = 2'b00;
    force dut.fifo_ready = 2'b00;
    force dut.g_half[0].builder.fifo_ready = 1'b0;
    cam_a.push_frame(101, frame_width, lines);
    cam_a.wait_sent();
    #(2us);
    release dut.g_half[0].builder.fifo_ready;
    release dut.fifo_ready;
    #(20us);
    release dut.pyramid_overflow_ctrl;
    regs_expect(REG_SDRAM_A_STATUS, 32'h7, 32'h5, "SDRAM_STATUS A after lines dropped for want of header room");
    regs_expect(REG_SDRAM_B_STATUS, 32'h7, 32'h1, "SDRAM_STATUS B after camera A's header drops");
    host.reg_write(REG_SDRAM_A_STATUS, 32'h4);
    regs_expect(REG_SDRAM_A_STATUS, 32'h7, 32'h1, "SDRAM_STATUS A after the write-1-to-clear");
  endtask

  // The name is unused because top_regs_fields is the group's only test.
  /* verilator lint_off UNUSEDSIGNAL */
  task automatic body_regs(input string name);
  /* verilator lint_on UNUSEDSIGNAL */
    if (!regs_run) return;
    vector_dir = {scenario_root, "/short"};
    load_image({vector_dir, "/host_memory.hex"});
    read_job_table();
    foreach (job_half[j]) scoreboard.job_half[j] = job_half[j];
    watchdog_at = $realtime + 3ms;
    wait_ready();

    regs_resets();
    regs_rx_overflow();

    load_registers({vector_dir, "/registers.hex"});
    set_deadlines();
    write_deadlines();
    watchdog_at = $realtime + 1ms + image.size() * 200ns;
    load_memory();
    expect_sheets(1);
    watchdog_at = watchdog_at + 2ms;
    regs_sheet();
    regs_frame_size();
    regs_camera_fields();
    regs_pyramid_overflow();
    regs_header_drop();
  endtask

`else
  function automatic bit choose_regs(input string name);
    return 1'b0;
  endfunction
  task automatic body_regs(input string name);
  endtask
`endif
