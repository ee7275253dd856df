// Print-registration image: cameras, pyramids, SDRAM, engines, scheduler and host bridge.
module flufftail_top
  import fg_pkg::*;
#(
  parameter bit IMAGE = 1'b0,                // 0 golden, 1 upgrade
  parameter int FLASH_LOG_ENTRIES = 30720    // trial log entries, fewer only in simulation
) (
  input  logic        clk25,
  input  logic        press_trigger,
  output logic [3:0]  status_led,

  input  logic        cam0_clk,
  input  logic [1:0]  cam0_d,
  output logic        cam0_trig,
  input  logic        cam1_clk,
  input  logic [1:0]  cam1_d,
  output logic        cam1_trig,

  output logic        sdram0_clk,
  output logic        sdram0_cke,
  output logic        sdram0_cs_n,
  output logic        sdram0_ras_n,
  output logic        sdram0_cas_n,
  output logic        sdram0_we_n,
  output logic [1:0]  sdram0_ba,
  output logic [11:0] sdram0_a,
  output logic [3:0]  sdram0_dqm,
  inout  wire  [31:0] sdram0_dq,

  output logic        sdram1_clk,
  output logic        sdram1_cke,
  output logic        sdram1_cs_n,
  output logic        sdram1_ras_n,
  output logic        sdram1_cas_n,
  output logic        sdram1_we_n,
  output logic [1:0]  sdram1_ba,
  output logic [11:0] sdram1_a,
  output logic [3:0]  sdram1_dqm,
  inout  wire  [31:0] sdram1_dq,

  input  logic        eth_rxc,
  input  logic        eth_rx_ctl,
  input  logic [3:0]  eth_rxd,
  output logic        eth_txc,
  output logic        eth_tx_ctl,
  output logic [3:0]  eth_txd,
  output logic        eth_mdc,
  inout  wire         eth_mdio,
  output logic        eth_rst_n,
  input  logic        eth_int_n,

  output logic        flash_cs_n,
  inout  wire  [3:0]  flash_d,
  output logic        reconfig_n
);

  // The SDRAM clock lags sys_clk by 2.5 ns, 15 eighths of the 1.33 ns VCO period.
  localparam int SDRAM_PHASE_EIGHTHS = 15;

  // CLOCKS AND RESETS
  logic sys_clk, sdram_pad_clk, ctrl_clk, engine_clk;
  logic locked, global_rst;
  logic [1:0] pll_locked;
  logic rst_global_sys, rst_ctrl, rst_sys, rst_engine;
  logic sys_reset_req, engine_reset_req;

  clock_reset #(.SDRAM_PHASE_EIGHTHS(SDRAM_PHASE_EIGHTHS)) clocks (
    .clk25, .sys_clk, .sdram_pad_clk, .ctrl_clk, .engine_clk,
    .sys_reset_req, .engine_reset_req, .locked, .pll_locked, .global_rst,
    .rst_global_sys, .rst_global_engine(), .rst_ctrl, .rst_sys, .rst_engine
  );

  // RESET COPIES
  // Every large unit takes its own registered copy of its domain reset, so no
  // single reset net spans the device. The keep attribute stops synthesis
  // from merging the copies back into one flop.
  logic [7:0] rst_engine_unit;
  logic       rst_sched, rst_tiles_engine, rst_results_engine;
  logic [1:0] rst_channel, rst_channel_ctrl, rst_builder;
  logic       rst_tiles_sys, rst_bridge, rst_protocol, rst_packer, rst_results_sys;

  for (genvar e = 0; e < 8; e++) begin : g_engine_reset
    (* keep *) always_ff @(posedge engine_clk) rst_engine_unit[e] <= rst_engine;
  end
  (* keep *) always_ff @(posedge engine_clk) rst_sched <= rst_engine;
  (* keep *) always_ff @(posedge engine_clk) rst_tiles_engine <= rst_engine;
  (* keep *) always_ff @(posedge engine_clk) rst_results_engine <= rst_engine;
  for (genvar c = 0; c < 2; c++) begin : g_sys_reset
    // The channel's arbiter and controller take a copy each: the one copy
    // of both reached the controller's enables and resets across 5.9 to
    // 6.8 ns of routing on seeds 2 and 4 of the release 2.1 run of 16d8640.
    (* keep *) always_ff @(posedge sys_clk) rst_channel[c] <= rst_sys;
    (* keep *) always_ff @(posedge sys_clk) rst_channel_ctrl[c] <= rst_sys;
    (* keep *) always_ff @(posedge sys_clk) rst_builder[c] <= rst_sys;
  end
  (* keep *) always_ff @(posedge sys_clk) rst_tiles_sys <= rst_sys;
  // The bridge's copy also asserts at once, because its RGMII clock pin is
  // reset asynchronously and must stop before sys_clk's first edge after a
  // lost lock, when the other copies are still low.
  (* keep *) always_ff @(posedge sys_clk or posedge rst_sys)
    if (rst_sys) rst_bridge <= 1'b1;
    else         rst_bridge <= 1'b0;
  // The host protocol takes an equal copy, placed by it, because the one
  // flop's net to the whole bridge took 2.8 to 3.6 ns of a sys_clk period.
  (* keep *) always_ff @(posedge sys_clk or posedge rst_sys)
    if (rst_sys) rst_protocol <= 1'b1;
    else         rst_protocol <= 1'b0;
  // The result packer inside the bridge has a copy of its own, because its
  // ready reaches the packet enables in few levels.
  (* keep *) always_ff @(posedge sys_clk or posedge rst_sys)
    if (rst_sys) rst_packer <= 1'b1;
    else         rst_packer <= 1'b0;
  // The result FIFO's read side asserts with the bridge, or it would still
  // offer a word in the bridge's first reset cycle.
  (* keep *) always_ff @(posedge sys_clk or posedge rst_sys)
    if (rst_sys) rst_results_sys <= 1'b1;
    else         rst_results_sys <= 1'b0;

  // REGISTERS
  logic        bus_req, bus_write, bus_ack;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata, bus_rdata, register_rdata, flash_rdata;
  logic [10:0] frame_width;
  logic [9:0]  frame_height;
  logic [31:0] half_deadline, compute_deadline, gate_deadline;
  logic [47:0] mac_address;
  logic [31:0] ip_address;
  logic [15:0] udp_port;
  logic        phy_hold_reset;
  logic [31:0] mdio_command, mdio_status;
  logic        mdio_start;
  logic [3:0]  register_reset_request;
  logic [31:0] global_status, reset_counts;
  logic [31:0] sequencer_status [4];
  logic [31:0] camera_status [2][8];
  logic [31:0] sdram_status [2][13];
  logic [31:0] sched_status [13];
  logic [31:0] eth_status [5];
  logic [1:0]  pyramid_overflow_ctrl, header_drop_ctrl;
  logic        rx_overflow_ctrl;
  logic        acquiring_ctrl;
  logic [20:0] size_in_use;
  logic [15:0] table_refusals_ctrl;

  regbank #(.VERSION({14'd0, 1'b1, IMAGE, 16'h0204})) registers (
    .clk(ctrl_clk), .rst(rst_ctrl),
    .bus_req, .bus_write, .bus_addr, .bus_wdata, .bus_ack, .bus_rdata(register_rdata),
    .frame_width, .frame_height, .half_deadline, .compute_deadline, .gate_deadline,
    .mac_address, .ip_address, .udp_port, .phy_hold_reset, .mdio_command, .mdio_start,
    .reset_request(register_reset_request), .size_in_use, .table_refusals(table_refusals_ctrl),
    .global_status, .reset_counts, .sequencer_status, .camera_status,
    .sdram_status, .sched_status, .eth_status, .mdio_status,
    .pyramid_overflow_set(pyramid_overflow_ctrl | header_drop_ctrl), .rx_overflow_set(rx_overflow_ctrl)
  );

  // The flash unit answers 0x0600 to 0x08FF in the same cycle as the file.
  assign bus_rdata = register_rdata | flash_rdata;

  // Configuration crosses as quasi-static levels. The size in use changes
  // only at a trigger, and the receivers and builders keep the size of each
  // frame from its first line. The bridge takes its addresses between frames.
  logic [10:0] frame_width_sys;
  logic [9:0]  frame_height_sys;
  logic [47:0] mac_address_sys;
  logic [31:0] ip_address_sys;
  logic [15:0] udp_port_sys;

  value_snapshot #(.WIDTH(21), .INITIAL({11'd1600, 10'd1000})) size_to_sys (
    .src_clk(ctrl_clk), .src_value(size_in_use),
    .dst_clk(sys_clk), .dst_value({frame_width_sys, frame_height_sys})
  );
  value_snapshot #(.WIDTH(96), .INITIAL({48'h02_00_00_00_00_01, 32'hC0A8_0132, 16'd18247})) address_to_sys (
    .src_clk(ctrl_clk), .src_value({mac_address, ip_address, udp_port}),
    .dst_clk(sys_clk), .dst_value({mac_address_sys, ip_address_sys, udp_port_sys})
  );

  // DOMAIN RESETS
  // Requests come from RESET_CTRL, which the bridge writes only after the
  // response that carried it has left. The control domain holds each for 16
  // cycles, so it survives the reset of the domain that asked for it.
  logic [4:0] reset_hold [2];
  logic [1:0] camera_reset_pulse;

  always_ff @(posedge ctrl_clk) begin
    if (rst_ctrl) begin
      reset_hold[0] <= '0;
      reset_hold[1] <= '0;
    end else begin
      for (int d = 0; d < 2; d++) begin
        if (register_reset_request[d + 2]) reset_hold[d] <= 5'd16;
        else if (reset_hold[d] != 0) reset_hold[d] <= reset_hold[d] - 1'b1;
      end
    end
  end

  assign sys_reset_req      = reset_hold[0] != 0;
  assign engine_reset_req   = reset_hold[1] != 0;
  assign camera_reset_pulse = register_reset_request[1:0];

  // SHEET SEQUENCER
  logic        trigger_sync;
  logic [1:0]  accept_ctrl, release_ctrl, bound_ctrl, complete_ctrl, clock_ok;
  logic        slot_ctrl;
  logic        sched_start_ctrl, sched_abort_ctrl, sched_done_ctrl, sheet_sent_ctrl;
  logic [1:0]  rst_state_ctrl;
  logic [15:0] sched_sheet_ctrl;
  logic        sched_buffer_ctrl;
  logic [7:0]  sched_state_a, sched_state_b;
  logic [15:0] sched_bad_a, sched_bad_b;
  logic [20:0] sched_size_ctrl;
  logic        abort_damaged_ctrl, start_busy_ctrl;
  logic [1:0]  buffer_live_ctrl;
  logic [15:0] closed_count_sys [2];      // held, taken by the sequencer under complete_ctrl
  logic [15:0] sheet_count, computed_sheet, abort_count, late_count, overrun_count, refusal_count;
  logic [7:0]  last_state_a, last_state_b;
  logic [15:0] acquiring_sheet;

  sync_bits trigger_cross (.clk(ctrl_clk), .in(press_trigger), .out(trigger_sync));

  sheet_sequencer sequencer (
    .clk(ctrl_clk), .rst(rst_ctrl),
    .trigger(trigger_sync), .cam_trig({cam1_trig, cam0_trig}),
    .half_deadline, .compute_deadline, .gate_deadline, .frame_width, .frame_height, .size_in_use,
    .accept(accept_ctrl), .slot(slot_ctrl), .release_frame(release_ctrl),
    .frame_bound(bound_ctrl), .frame_complete(complete_ctrl), .clock_ok, .camera_reset(camera_reset_pulse),
    .bad_lines(closed_count_sys),
    .sched_start(sched_start_ctrl), .sched_abort(sched_abort_ctrl),
    .engine_reset(rst_state_ctrl[1]), .sched_restart(),
    .sched_sheet(sched_sheet_ctrl), .sched_buffer(sched_buffer_ctrl),
    .sched_state_a, .sched_state_b, .sched_bad_a, .sched_bad_b, .sched_size(sched_size_ctrl),
    .sched_abort_damaged(abort_damaged_ctrl), .sched_start_busy(start_busy_ctrl),
    .sched_done(sched_done_ctrl), .buffer_live(buffer_live_ctrl),
    .sheet_sent(sheet_sent_ctrl),
    .acquiring(acquiring_ctrl), .acquiring_sheet, .sheet_count, .computed_sheet, .last_state_a, .last_state_b,
    .abort_count, .late_count, .overrun_count, .refusal_count
  );

  assign sequencer_status[0] = {computed_sheet, sheet_count};
  assign sequencer_status[1] = {acquiring_sheet, last_state_b, last_state_a};
  assign sequencer_status[2] = {late_count, abort_count};
  assign sequencer_status[3] = {refusal_count, overrun_count};

  // CAMERAS AND PYRAMIDS
  logic [1:0]  cam_clk_pad;
  logic [1:0]  cam_d_pad [2];
  logic [1:0]  fifo_valid, fifo_ready, reader_between_lines, fifo_draining;
  logic [35:0] fifo_data [2];
  logic [1:0]  cam_trained, cam_locked, cam_clock_lost, cam_resetting;
  logic [6:0]  lane_tap [2][2];
  logic [15:0] good_lines_gray [2], crc_errors_gray [2], sync_losses_gray [2], dropped_lines_gray [2];
  logic [15:0] width_errors_gray [2], frame_number [2];
  logic [2:0]  lane_offset [2][2];
  logic [6:0]  lane_eye [2][2];
  logic [1:0]  header_drop;
  logic [1:0]  word_clk;

  assign cam_clk_pad  = {cam1_clk, cam0_clk};
  assign cam_d_pad[0] = cam0_d;
  assign cam_d_pad[1] = cam1_d;

  // pyramid write ports, per half: own channel and the other channel's mirror port
  mem_cmd_t    pyr_cmd [2][2];
  logic [1:0]  pyr_cmd_valid [2], pyr_cmd_ready [2];
  logic [31:0] pyr_wr_data [2][2];
  logic [1:0]  pyr_wr_valid [2], pyr_wr_ready [2];
  logic [1:0]  accept_sys, release_sys, slot_sys;
  logic [1:0]  frame_bound_sys, frame_complete_sys;
  logic [1:0]  lost_valid;
  logic [2:0]  lost_levels [2];
  logic [9:0]  lost_line [2];
  logic [15:0] bad_line_count [2];
  logic [1:0]  frame_closed_sys;
  logic [1:0]  bad_clear, bad_mark, bound_slot, mark_slot, accept_last, bad_overflow;

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [10:0] frame_width_word;
    value_snapshot #(.WIDTH(11), .INITIAL(11'd1600)) width_to_word (
      .src_clk(ctrl_clk), .src_value(size_in_use[20:10]), .dst_clk(word_clk[h]), .dst_value(frame_width_word)
    );

    cam_link link (
      .cam_clk(cam_clk_pad[h]), .cam_d(cam_d_pad[h]),
      .global_rst, .ctrl_clk, .ctrl_rst(rst_ctrl), .sys_clk, .sys_rst(rst_sys),
      .cfg_width(frame_width_word),
      .link_reset_request(camera_reset_pulse[h]),
      .fifo_valid(fifo_valid[h]), .fifo_ready(fifo_ready[h]), .fifo_data(fifo_data[h]),
      .reader_between_lines(reader_between_lines[h]), .fifo_draining(fifo_draining[h]),
      .word_clk(word_clk[h]), .trained(cam_trained[h]), .locked(cam_locked[h]),
      .lane0_tap(lane_tap[h][0]), .lane1_tap(lane_tap[h][1]),
      .good_lines_gray(good_lines_gray[h]), .crc_errors_gray(crc_errors_gray[h]),
      .sync_losses_gray(sync_losses_gray[h]), .dropped_lines_gray(dropped_lines_gray[h]),
      .width_errors_gray(width_errors_gray[h]),
      .lane0_offset(lane_offset[h][0]), .lane1_offset(lane_offset[h][1]),
      .lane0_eye(lane_eye[h][0]), .lane1_eye(lane_eye[h][1]),
      .frame_number(frame_number[h]), .header_drop(header_drop[h]),
      .clock_ok(clock_ok[h]), .clock_lost(cam_clock_lost[h]), .link_resetting(cam_resetting[h])
    );

    sync_bits accept_sync  (.clk(sys_clk), .in(accept_ctrl[h]),  .out(accept_sys[h]));
    sync_bits release_sync (.clk(sys_clk), .in(release_ctrl[h]), .out(release_sys[h]));
    sync_bits slot_sync    (.clk(sys_clk), .in(slot_ctrl),       .out(slot_sys[h]));

    pulse_sync bound_cross (
      .src_clk(sys_clk), .src_rst(rst_sys), .src_pulse(frame_bound_sys[h]), .src_busy(),
      .dst_clk(ctrl_clk), .dst_rst(rst_ctrl), .dst_pulse(bound_ctrl[h])
    );
    // The completion leaves through the bad-line map, behind the frame's
    // marks, so the count that it carries is final.
    pulse_sync complete_cross (
      .src_clk(sys_clk), .src_rst(rst_sys), .src_pulse(frame_closed_sys[h]), .src_busy(),
      .dst_clk(ctrl_clk), .dst_rst(rst_ctrl), .dst_pulse(complete_ctrl[h])
    );

    logic        frame_begin, last_line, line_seen;
    logic [1:0]  line_verdict;
    logic        bound, release_last;

    pyramid_builder #(.HALF(1'(h))) builder (
      .clk(sys_clk), .rst(rst_builder[h]),
      .cfg_width(frame_width_sys), .cfg_height({1'b0, frame_height_sys}),
      .fifo_valid(fifo_valid[h]), .fifo_ready(fifo_ready[h]), .fifo_data(fifo_data[h]),
      .between_lines(reader_between_lines[h]), .fifo_draining(fifo_draining[h]),
      .accept(accept_sys[h]), .slot(slot_sys[h]), .frame_close(release_sys[h] && !release_last),
      .frame_begin, .frame_number(), .line_valid(line_seen), .line_number(), .line_verdict, .last_line,
      .bad_line_valid(), .bad_line_number(),
      .lost_valid(lost_valid[h]), .lost_levels(lost_levels[h]), .lost_line(lost_line[h]),
      .own_cmd_valid(pyr_cmd_valid[h][0]), .own_cmd_ready(pyr_cmd_ready[h][0]), .own_cmd(pyr_cmd[h][0]),
      .own_wd_valid(pyr_wr_valid[h][0]), .own_wd_ready(pyr_wr_ready[h][0]), .own_wd_data(pyr_wr_data[h][0]),
      .mirror_cmd_valid(pyr_cmd_valid[h][1]), .mirror_cmd_ready(pyr_cmd_ready[h][1]), .mirror_cmd(pyr_cmd[h][1]),
      .mirror_wd_valid(pyr_wr_valid[h][1]), .mirror_wd_ready(pyr_wr_ready[h][1]), .mirror_wd_data(pyr_wr_data[h][1])
    );

    // A frame binds when it begins while the sequencer accepts one. Only the
    // bound frame reports completion and marks bad lines of the sheet.
    always_ff @(posedge sys_clk) begin
      release_last <= release_sys[h];
      if (rst_sys)          bound <= 1'b0;
      else if (frame_begin) bound <= accept_sys[h];
      else if (release_sys[h] && !release_last) bound <= 1'b0;
    end

    always_ff @(posedge sys_clk) begin
      if (frame_begin) bound_slot[h] <= slot_sys[h];
      accept_last[h] <= accept_sys[h];
    end

    assign frame_bound_sys[h]    = frame_begin && accept_sys[h];
    assign frame_complete_sys[h] = last_line && bound;
    assign bad_mark[h]           = lost_valid[h] && (bound || frame_bound_sys[h]);
    assign mark_slot[h]          = frame_begin ? slot_sys[h] : bound_slot[h];
    assign bad_clear[h]          = accept_sys[h] && !accept_last[h];

    // A line cut short by a full pixel FIFO reaches the builder with verdict 3.
    pulse_sync overflow_cross (
      .src_clk(sys_clk), .src_rst(rst_sys), .src_pulse(line_seen && line_verdict == 2'd3), .src_busy(),
      .dst_clk(ctrl_clk), .dst_rst(rst_ctrl), .dst_pulse(pyramid_overflow_ctrl[h])
    );
  end

  // BAD-LINE MAP
  logic [12:0] bad_addr;
  logic [31:0] bad_data;
  logic        sched_slot_engine;

  bad_line_map bad_lines (
    .sys_clk, .sys_rst(rst_sys),
    .clear(bad_clear), .clear_slot(slot_sys),
    .mark_valid(bad_mark), .mark_levels(lost_levels), .mark_line(lost_line), .mark_slot(mark_slot),
    .close(frame_complete_sys), .bad_count(bad_line_count),
    .closed(frame_closed_sys), .closed_count(closed_count_sys), .overflow(bad_overflow),
    .engine_clk, .read_slot(sched_slot_engine), .read_addr(bad_addr), .read_data(bad_data)
  );

  // SDRAM CHANNELS
  // Port 0 own pyramid, 1 the other half's mirror, 2 engine reads, 3 result ring, 4 host.
  logic [4:0]  mem_cmd_valid [2], mem_cmd_ready [2];
  mem_cmd_t    mem_cmd [2][5];
  logic [4:0]  mem_wr_valid [2], mem_wr_ready [2];
  logic [31:0] mem_wr_data [2][5];
  logic [4:0]  mem_rd_valid [2], mem_rd_last [2];
  logic [31:0] mem_rd_data [2];
  logic [1:0]  sdram_ready;
  logic [31:0] port_words [2][5], window_words [2][5], window_cycles [2];
  logic [15:0] host_latency_window [2], host_latency_max [2];
  logic        window_start_sys, window_end_sys;

  logic        ctl_cke [2], ctl_cs_n [2], ctl_ras_n [2], ctl_cas_n [2], ctl_we_n [2], ctl_dq_oe [2];
  logic [1:0]  ctl_ba [2];
  logic [11:0] ctl_a [2];
  logic [3:0]  ctl_dqm [2];
  logic [31:0] ctl_dq_out [2], ctl_dq_in [2];

  for (genvar c = 0; c < 2; c++) begin : g_channel
    assign mem_cmd_valid[c][0] = pyr_cmd_valid[c][0];
    assign mem_cmd[c][0]       = pyr_cmd[c][0];
    assign mem_wr_valid[c][0]  = pyr_wr_valid[c][0];
    assign mem_wr_data[c][0]   = pyr_wr_data[c][0];
    assign pyr_cmd_ready[c][0] = mem_cmd_ready[c][0];
    assign pyr_wr_ready[c][0]  = mem_wr_ready[c][0];

    assign mem_cmd_valid[c][1]   = pyr_cmd_valid[1 - c][1];
    assign mem_cmd[c][1]         = pyr_cmd[1 - c][1];
    assign mem_wr_valid[c][1]    = pyr_wr_valid[1 - c][1];
    assign mem_wr_data[c][1]     = pyr_wr_data[1 - c][1];
    assign pyr_cmd_ready[1 - c][1] = mem_cmd_ready[c][1];
    assign pyr_wr_ready[1 - c][1]  = mem_wr_ready[c][1];

    // Icarus cannot connect a row of a two-dimensional unpacked array to an
    // array port, so each channel gets its own arrays, copied element by element.
    mem_cmd_t    channel_cmd [5];
    logic [31:0] channel_wr_data [5];
    logic [31:0] channel_port_words [5], channel_window_words [5];

    for (genvar p = 0; p < 5; p++) begin : g_port
      assign channel_cmd[p]        = mem_cmd[c][p];
      assign channel_wr_data[p]    = mem_wr_data[c][p];
      assign port_words[c][p]      = channel_port_words[p];
      assign window_words[c][p]    = channel_window_words[p];
    end

    sdram_channel channel (
      .clk(sys_clk), .rst(rst_channel[c]), .rst_ctrl(rst_channel_ctrl[c]), .cold_rst(rst_global_sys),
      .cmd_valid(mem_cmd_valid[c]), .cmd_ready(mem_cmd_ready[c]), .cmd(channel_cmd),
      .wr_valid(mem_wr_valid[c]), .wr_ready(mem_wr_ready[c]), .wr_data(channel_wr_data),
      .rd_valid(mem_rd_valid[c]), .rd_last(mem_rd_last[c]), .rd_data(mem_rd_data[c]),
      .init_done(sdram_ready[c]), .window_start(window_start_sys), .window_end(window_end_sys),
      .port_words(channel_port_words), .window_words(channel_window_words), .window_cycles(window_cycles[c]),
      .host_latency_window(host_latency_window[c]), .host_latency_max(host_latency_max[c]),
      .sdram_cke(ctl_cke[c]), .sdram_cs_n(ctl_cs_n[c]), .sdram_ras_n(ctl_ras_n[c]),
      .sdram_cas_n(ctl_cas_n[c]), .sdram_we_n(ctl_we_n[c]), .sdram_ba(ctl_ba[c]), .sdram_a(ctl_a[c]),
      .sdram_dqm(ctl_dqm[c]), .sdram_dq_out(ctl_dq_out[c]), .sdram_dq_oe(ctl_dq_oe[c]),
      .sdram_dq_in(ctl_dq_in[c])
    );
  end

  // Each channel's pad registers take the global reset from a synchronizer of
  // their own, because the clock block's flop reached the far pads of channel
  // 1 in 7.6 to 8.3 ns, and sdram_phy copies it into a flop per pad. The pads
  // release one or two clocks after rst_global_sys, while the controller still waits
  // out the SDRAM power-up time with idle outputs.
  logic [1:0] rst_pads;

  reset_sync #(.KEEP(1'b1)) phy0_reset (.clk(sys_clk), .rst_in(global_rst), .rst_out(rst_pads[0]));
  reset_sync #(.KEEP(1'b1)) phy1_reset (.clk(sys_clk), .rst_in(global_rst), .rst_out(rst_pads[1]));

  sdram_phy phy0 (
    .clk(sys_clk), .pad_clk(sdram_pad_clk), .rst(rst_pads[0]),
    .cke(ctl_cke[0]), .cs_n(ctl_cs_n[0]), .ras_n(ctl_ras_n[0]), .cas_n(ctl_cas_n[0]), .we_n(ctl_we_n[0]),
    .ba(ctl_ba[0]), .a(ctl_a[0]), .dqm(ctl_dqm[0]), .dq_out(ctl_dq_out[0]), .dq_oe(ctl_dq_oe[0]),
    .dq_in(ctl_dq_in[0]),
    .sdram_clk(sdram0_clk), .sdram_cke(sdram0_cke), .sdram_cs_n(sdram0_cs_n), .sdram_ras_n(sdram0_ras_n),
    .sdram_cas_n(sdram0_cas_n), .sdram_we_n(sdram0_we_n), .sdram_ba(sdram0_ba), .sdram_a(sdram0_a),
    .sdram_dqm(sdram0_dqm), .sdram_dq(sdram0_dq)
  );

  sdram_phy phy1 (
    .clk(sys_clk), .pad_clk(sdram_pad_clk), .rst(rst_pads[1]),
    .cke(ctl_cke[1]), .cs_n(ctl_cs_n[1]), .ras_n(ctl_ras_n[1]), .cas_n(ctl_cas_n[1]), .we_n(ctl_we_n[1]),
    .ba(ctl_ba[1]), .a(ctl_a[1]), .dqm(ctl_dqm[1]), .dq_out(ctl_dq_out[1]), .dq_oe(ctl_dq_oe[1]),
    .dq_in(ctl_dq_in[1]),
    .sdram_clk(sdram1_clk), .sdram_cke(sdram1_cke), .sdram_cs_n(sdram1_cs_n), .sdram_ras_n(sdram1_ras_n),
    .sdram_cas_n(sdram1_cas_n), .sdram_we_n(sdram1_we_n), .sdram_ba(sdram1_ba), .sdram_a(sdram1_a),
    .sdram_dqm(sdram1_dqm), .sdram_dq(sdram1_dq)
  );

  // TILE DISTRIBUTION
  logic         load_req_valid, load_req_ready;
  load_req_t    load_req;
  logic         sched_data_valid;
  logic [31:0]  sched_data;
  logic         load_done_valid;
  logic [2:0]   load_done_engine;
  logic         load_done_ctx;
  logic [7:0]   engine_load_valid;
  engine_load_t engine_load [8];

  logic [1:0]  tile_cmd_valid, tile_cmd_ready, tile_rd_valid, tile_rd_last;
  mem_cmd_t    tile_cmd [2];

  tile_dist tiles (
    .engine_clk, .engine_rst(rst_tiles_engine),
    .load_req_valid, .load_req_ready, .load_req,
    .cancel_valid(1'b0), .cancel_engine(3'd0), .cancel_ctx(1'b0),
    .engine_load_valid, .engine_load,
    .sched_valid(sched_data_valid), .sched_data,
    .load_done(load_done_valid), .load_done_engine, .load_done_ctx,
    .sys_clk, .sys_rst(rst_tiles_sys),
    .mem_cmd_valid(tile_cmd_valid), .mem_cmd_ready(tile_cmd_ready), .mem_cmd(tile_cmd),
    .mem_rd_valid(tile_rd_valid), .mem_rd_last(tile_rd_last), .mem_rd_data(mem_rd_data)
  );

  for (genvar c = 0; c < 2; c++) begin : g_engine_port
    assign mem_cmd_valid[c][2] = tile_cmd_valid[c];
    assign mem_cmd[c][2]       = tile_cmd[c];
    assign tile_cmd_ready[c]   = mem_cmd_ready[c][2];
    assign tile_rd_valid[c]    = mem_rd_valid[c][2];
    assign tile_rd_last[c]     = mem_rd_last[c][2];
    assign mem_wr_valid[c][2] = 1'b0;
    assign mem_wr_data[c][2]  = '0;
  end

  // ENGINES
  logic [7:0]        op_valid, op_ready, sums_valid, sums_ready;
  engine_op_t [7:0]  op;
  engine_sums_t [7:0] sums;
  logic [7:0][1:0]   ctx_busy;

  for (genvar e = 0; e < 8; e++) begin : g_engine
    warp_engine engine (
      .clk(engine_clk), .rst(rst_engine_unit[e]),
      .op_valid(op_valid[e]), .op_ready(op_ready[e]), .op(op[e]),
      .load_valid(engine_load_valid[e]), .load(engine_load[e]),
      .sums_valid(sums_valid[e]), .sums_ready(sums_ready[e]), .sums(sums[e]),
      .ctx_busy(ctx_busy[e])
    );
  end

  // SCHEDULER
  logic        sched_start, sched_abort, sched_busy, sched_done;
  logic [15:0] sched_sheet;
  logic        sched_buffer;
  logic [10:0] job_total;
  logic [1:0][7:0]  half_state_engine;
  logic [1:0][15:0] bad_lines_engine;
  logic [10:0] frame_width_engine;
  logic [9:0]  frame_height_engine;
  logic        abort_damaged;
  logic        result_valid, result_ready, result_last, result_flush;
  logic [31:0] result_word;

  // The sheet fields are registered in ctrl_clk a cycle before the start
  // toggle leaves, so engine_clk takes them under the synchronized pulse and
  // starts the scheduler one cycle later.
  logic        start_seen;

  pulse_sync start_cross (
    .src_clk(ctrl_clk), .src_rst(rst_ctrl), .src_pulse(sched_start_ctrl), .src_busy(start_busy_ctrl),
    .dst_clk(engine_clk), .dst_rst(rst_engine), .dst_pulse(start_seen)
  );
  pulse_sync abort_cross (
    .src_clk(ctrl_clk), .src_rst(rst_ctrl), .src_pulse(sched_abort_ctrl), .src_busy(),
    .dst_clk(engine_clk), .dst_rst(rst_engine), .dst_pulse(sched_abort)
  );
  pulse_sync done_cross (
    .src_clk(engine_clk), .src_rst(rst_engine), .src_pulse(sched_done), .src_busy(),
    .dst_clk(ctrl_clk), .dst_rst(rst_ctrl), .dst_pulse(sched_done_ctrl)
  );

  always_ff @(posedge engine_clk) begin
    sched_start <= start_seen && !rst_engine;
    if (start_seen) begin
      sched_sheet          <= sched_sheet_ctrl;
      sched_buffer         <= sched_buffer_ctrl;
      half_state_engine[0] <= sched_state_a;
      half_state_engine[1] <= sched_state_b;
      bad_lines_engine[0]  <= sched_bad_a;
      bad_lines_engine[1]  <= sched_bad_b;
      {frame_width_engine, frame_height_engine} <= sched_size_ctrl;
    end
  end

  // abort_damaged rises with the abort in ctrl_clk, and the abort's toggle
  // leaves a ctrl_clk cycle later and passes three engine_clk flops, so the
  // level is settled here at least a cycle before the abort pulse.
  sync_bits damaged_sync (.clk(engine_clk), .in(abort_damaged_ctrl), .out(abort_damaged));

  assign sched_slot_engine = sched_sheet[0];

`ifndef SYNTHESIS
  // HELD START FIELDS
  // engine_clk takes these fields without a synchronizer, under start_seen,
  // so they must hold from the start toggle until its echo returns.
  // abort_damaged has its own synchronizer but is held by the same rule, so
  // that a start and an abort in flight together agree on it.
  logic [86:0] start_fields, start_fields_last;
  logic        start_busy_last;

  assign start_fields = {sched_sheet_ctrl, sched_buffer_ctrl, sched_state_a, sched_state_b,
                         sched_bad_a, sched_bad_b, sched_size_ctrl, abort_damaged_ctrl};

  always_ff @(posedge ctrl_clk) begin
    start_fields_last <= start_fields;
    start_busy_last   <= start_busy_ctrl && !rst_ctrl;
    if (start_busy_last && start_busy_ctrl && !rst_ctrl && start_fields != start_fields_last)
      $error("HELD START FIELDS: a start field changed while engine_clk samples it");
  end

  // BAD COUNT AT HAND-OFF
  // A half handed off complete carries the map's count, which must not move
  // again until the next sheet clears it. Any other half carries zero.
  /* verilator lint_off PROCASSINIT */
  int handoffs = 0;
  int handoffs_cleared [2] = '{0, 0};
  /* verilator lint_on PROCASSINIT */
  logic [15:0] bad_count_last [2];
  logic [1:0]  half_complete, handed_complete;
  logic [15:0] bad_count_expected [2];

  always_comb
    for (int h = 0; h < 2; h++) begin
      half_complete[h]      = sequencer.acq_closed[h] && sequencer.acq_state[h] == 8'd0;
      bad_count_expected[h] = half_complete[h] ? bad_line_count[h] : '0;
    end

  always_ff @(posedge ctrl_clk)
    if (!rst_ctrl && sequencer.acq_handoff) begin
      handoffs        <= handoffs + 1;
      handed_complete <= half_complete;
      for (int h = 0; h < 2; h++)
        if (sequencer.acq_bad[h] != bad_count_expected[h])
          $error("BAD COUNT AT HAND-OFF: half %0d of sheet %0d taken as %0d, the map counts %0d (expected %0d)",
                 h, sequencer.acq_sheet, sequencer.acq_bad[h], bad_line_count[h], bad_count_expected[h]);
    end

  always_ff @(posedge sys_clk)
    for (int h = 0; h < 2; h++) begin
      bad_count_last[h] <= bad_line_count[h];
      if (bad_clear[h])
        handoffs_cleared[h] <= handoffs;
      else if (handoffs_cleared[h] != handoffs && handed_complete[h] && bad_line_count[h] != bad_count_last[h])
        $error("BAD COUNT AT HAND-OFF: half %0d counted line %0d after its sheet was handed off",
               h, bad_line_count[h]);
    end

  // HELD BAD COUNT
  // The sequencer takes closed_count_sys without a synchronizer in the cycle
  // of complete_ctrl, so the count may not move from its closed pulse until
  // then.
  logic [15:0] closed_count_last [2];
  /* verilator lint_off PROCASSINIT */
  logic [1:0]  closed_count_moved = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge sys_clk)
    for (int h = 0; h < 2; h++) begin
      closed_count_last[h] <= closed_count_sys[h];
      if (frame_closed_sys[h])                                closed_count_moved[h] <= 1'b0;
      else if (closed_count_sys[h] != closed_count_last[h]) closed_count_moved[h] <= 1'b1;
    end

  always_ff @(posedge ctrl_clk)
    for (int h = 0; h < 2; h++)
      if (!rst_ctrl && complete_ctrl[h] && closed_count_moved[h])
        $error("HELD BAD COUNT: half %0d's count moved to %0d while its completion crossed",
               h, closed_count_sys[h]);

  // HELD BITMAP
  // engine_clk reads the bitmap of its slot without a synchronizer. No mark
  // or clear of that slot may enter the map or reach its RAM while the
  // scheduler runs, and the last write of the slot must reach the RAM at
  // least two sys_clk cycles before the start. The one exception is a sheet
  // aborted at trigger N + 2, whose slot sheet N + 2 clears while the aborted
  // sheet drains. Its records no longer read the map for their DAMAGED bit,
  // because abort_damaged sets it on every one that ends ABORTED.
  /* verilator lint_off PROCASSINIT */
  longint sys_cycle = 0;
  longint slot_written [2] = '{-1000, -1000};
  /* verilator lint_on PROCASSINIT */
  logic [5:0] map_write, map_write_slot;
  logic   bitmap_held;

  for (genvar h = 0; h < 2; h++) begin : g_map_half
    for (genvar k = 0; k < 3; k++) begin : g_map_level
      assign map_write[3 * h + k]      = bad_lines.g_half[h].write_valid[k];
      assign map_write_slot[3 * h + k] = bad_lines.g_half[h].g_level[k].write_word[5];
    end
  end

  assign bitmap_held = sched_busy && !rst_engine && !sequencer.run_reuse;

  always_ff @(posedge sys_clk) begin
    sys_cycle <= sys_cycle + 1;
    for (int h = 0; h < 2; h++)
      if (bitmap_held &&
          ((bad_mark[h] && mark_slot[h] == sched_slot_engine) || (bad_clear[h] && slot_sys[h] == sched_slot_engine)))
        $error("HELD BITMAP: slot %0d of the bad-line map entered while the scheduler reads it", sched_slot_engine);
    for (int w = 0; w < 6; w++)
      if (map_write[w]) begin
        slot_written[map_write_slot[w]] <= sys_cycle;
        if (bitmap_held && map_write_slot[w] == sched_slot_engine)
          $error("HELD BITMAP: slot %0d of the bad-line map written while the scheduler reads it", sched_slot_engine);
      end
  end

  // READ SLOT
  // The bad-line map selects its slot with a registered copy of the slot,
  // a cycle behind. Its read register loads at the end of the scheduler's
  // S_DMG_WAIT state, so there the copy must name the slot of the sheet
  // the scheduler runs.
  always_ff @(posedge engine_clk)
    if (!rst_engine && scheduler.sq == scheduler.S_DMG_WAIT && bad_lines.read_slot_q !== scheduler.frame_slot)
      $error("READ SLOT: the bad-line map reads slot %0d for a sheet of slot %0d",
             bad_lines.read_slot_q, scheduler.frame_slot);

  // sys_cycle has not yet counted a sys_clk edge that coincides with this one
  always_ff @(posedge engine_clk)
    if (sched_start && sys_cycle - slot_written[sched_slot_engine] - 1 < 2)
      $error("HELD BITMAP: slot %0d of the bad-line map written %0d sys_clk cycles before the start",
             sched_slot_engine, sys_cycle - slot_written[sched_slot_engine] - 1);
`endif

  search_scheduler #(.ENGINES(8)) scheduler (
    .clk(engine_clk), .rst(rst_sched),
    .start(sched_start), .start_buffer(sched_buffer), .start_slot(sched_sheet[0]), .start_sheet(sched_sheet),
    .frame_width({5'd0, frame_width_engine}), .frame_height({6'd0, frame_height_engine}),
    .half_state(half_state_engine), .bad_lines(bad_lines_engine),
    .abort(sched_abort), .abort_damaged, .busy(sched_busy), .done(sched_done),
    .bad_addr, .bad_data,
    .load_req_valid, .load_req_ready, .load_req,
    .sched_data_valid, .sched_data, .load_done_valid, .load_done_engine, .load_done_ctx,
    .rst_op(rst_engine_unit), .op_valid, .op_ready, .op, .sums_valid, .sums_ready, .sums, .ctx_busy,
    .result_valid, .result_ready, .result_word, .result_last, .job_total
  );

  // RESULTS TO SYS_CLK
  // Every word carries the sheet tag, the low bits of the sheet being run, so
  // the bridge can tell a sheet whose end-of-sheet record a sys_clk reset lost.
  logic        res_valid, res_ready, res_last;
  logic [31:0] res_word;
  logic [1:0]  res_tag;
  logic        result_open, result_cut, result_flush_q;
  logic        res_flush;

  // A flush loses the words of a record that had already entered, so the
  // rest of that record is dropped at the write side, at the FIFO's pace,
  // and the bridge counts the record as lost. The flush lasts far longer
  // than the cycle that result_cut takes to follow it.
  always_ff @(posedge engine_clk)
    if (rst_sched) begin
      result_open    <= 1'b0;
      result_cut     <= 1'b0;
      result_flush_q <= 1'b0;
    end else begin
      result_flush_q <= result_flush;
      if (result_valid && result_ready) result_open <= !result_last;
      if (result_valid && result_ready && result_last) result_cut <= 1'b0;
      else if (result_flush_q && result_open)          result_cut <= 1'b1;
    end

  async_fifo #(.WIDTH(35), .DEPTH(512), .OUTPUT_REG(1'b1)) result_fifo (
    .wr_clk(engine_clk), .wr_rst(rst_results_engine), .wr_valid(result_valid && !result_cut),
    .wr_ready(result_ready),
    .wr_data({sched_sheet[1:0], result_last, result_word}), .wr_count(), .wr_flush(result_flush),
    .rd_clk(sys_clk), .rd_rst(rst_results_sys), .rd_valid(res_valid), .rd_ready(res_ready),
    .rd_data({res_tag, res_last, res_word}), .rd_flush(res_flush)
  );

  // HOST BRIDGE
  logic        reg_req_valid, reg_req_ready, reg_req_write, reg_resp_valid;
  logic [15:0] reg_req_addr;
  logic [31:0] reg_req_wdata, reg_resp_rdata;
  logic        sheet_sent_sys;
  logic [31:0] rx_frames, rx_errors, rx_drops, tx_frames, busy_drops;
  logic        rx_overflow_seen, rx_clock_present;
  logic        rst_eth_rx;

  reset_sync eth_rx_reset (.clk(eth_rxc), .rst_in(rst_sys), .rst_out(rst_eth_rx));

  mem_cmd_t        host_cmd;
  logic [31:0]     host_wr_data;
  logic [1:0]      host_cmd_valid, host_cmd_ready, host_wr_valid, host_wr_ready;
  logic [1:0]      host_rd_valid, host_rd_last;
  logic [1:0][31:0] host_rd_data;
  logic [31:0]     records_sent, ring_writes, results_lost;
  logic            sched_busy_sys;

  for (genvar c = 0; c < 2; c++) begin : g_host_port
    assign mem_cmd_valid[c][4] = host_cmd_valid[c];
    assign mem_cmd[c][4]       = host_cmd;
    assign mem_wr_valid[c][4]  = host_wr_valid[c];
    assign mem_wr_data[c][4]   = host_wr_data;
    assign host_cmd_ready[c]   = mem_cmd_ready[c][4];
    assign host_wr_ready[c]    = mem_wr_ready[c][4];
    assign host_rd_valid[c]    = mem_rd_valid[c][4];
    assign host_rd_last[c]     = mem_rd_last[c][4];
    assign host_rd_data[c]     = mem_rd_data[c];
  end

  // A buffer turns live at its sheet's hand-off and free after the
  // scheduler's done. Each bit is a level of its own, so two flops suffice.
  // The end-of-sheet record that a host waits for follows done through the
  // result FIFO, the packer and the MAC, far longer than these two flops.
  logic [1:0]  buffer_live_sys;
  logic [15:0] table_refusals;

  for (genvar b = 0; b < 2; b++) begin : g_live
    sync_bits live_sync (.clk(sys_clk), .in(buffer_live_ctrl[b]), .out(buffer_live_sys[b]));
  end

  eth_bridge bridge (
    .sys_clk, .rst(rst_bridge), .rst_protocol, .rst_results(rst_packer), .rst_global(rst_global_sys), .rx_rst(rst_eth_rx),
    .eth_rxc, .eth_rx_ctl, .eth_rxd, .eth_txc, .eth_tx_ctl, .eth_txd,
    .reg_req_valid, .reg_req_ready, .reg_req_write, .reg_req_addr, .reg_req_wdata,
    .reg_resp_valid, .reg_resp_rdata,
    .host_cmd_valid, .host_cmd_ready, .host_cmd, .host_wr_valid, .host_wr_ready, .host_wr_data,
    .host_rd_valid, .host_rd_data, .host_rd_last,
    .ring_cmd_valid(mem_cmd_valid[0][3]), .ring_cmd_ready(mem_cmd_ready[0][3]), .ring_cmd(mem_cmd[0][3]),
    .ring_wr_valid(mem_wr_valid[0][3]), .ring_wr_ready(mem_wr_ready[0][3]), .ring_wr_data(mem_wr_data[0][3]),
    .res_valid, .res_ready, .res_word, .res_last, .res_tag, .res_flush, .sched_idle(!sched_busy_sys),
    .sheet_sent(sheet_sent_sys),
    .mac_address(mac_address_sys), .ip_address(ip_address_sys), .udp_port(udp_port_sys),
    .rx_frames, .rx_errors, .rx_drops, .rx_overflow_seen, .tx_frames, .rx_clock_present, .busy_drops,
    .records_sent, .ring_writes, .results_lost, .table_live(buffer_live_sys), .table_refusals
  );

  assign mem_cmd_valid[1][3] = 1'b0;
  assign mem_cmd[1][3]       = '0;
  assign mem_wr_valid[1][3]  = 1'b0;
  assign mem_wr_data[1][3]   = '0;

  reg_cdc register_cross (
    .sys_clk, .sys_rst(rst_sys),
    .req_valid(reg_req_valid), .req_ready(reg_req_ready), .req_write(reg_req_write),
    .req_addr(reg_req_addr), .req_wdata(reg_req_wdata),
    .resp_valid(reg_resp_valid), .resp_rdata(reg_resp_rdata),
    .ctrl_clk, .ctrl_rst(rst_ctrl),
    .bus_req, .bus_write, .bus_addr, .bus_wdata, .bus_ack, .bus_rdata
  );

  pulse_sync sent_cross (
    .src_clk(sys_clk), .src_rst(rst_sys), .src_pulse(sheet_sent_sys), .src_busy(),
    .dst_clk(ctrl_clk), .dst_rst(rst_ctrl), .dst_pulse(sheet_sent_ctrl)
  );

  // COMPUTE WINDOW
  // The SDRAM window counters follow the scheduler's busy level.
  logic sched_busy_sys_last;
  sync_bits busy_to_sys (.clk(sys_clk), .in(sched_busy), .out(sched_busy_sys));
  always_ff @(posedge sys_clk) sched_busy_sys_last <= sched_busy_sys;
  assign window_start_sys = sched_busy_sys && !sched_busy_sys_last;
  assign window_end_sys   = !sched_busy_sys && sched_busy_sys_last;

  // STATUS
  logic [1:0] sdram_ready_ctrl, cam_locked_ctrl, cam_trained_ctrl;
  logic       sched_busy_ctrl;

  logic locked_ctrl;
  logic [1:0] pll_locked_ctrl;
  sync_bits locked_to_ctrl (.clk(ctrl_clk), .in(locked), .out(locked_ctrl));
  sync_bits #(.WIDTH(2)) plls_to_ctrl (.clk(ctrl_clk), .in(pll_locked), .out(pll_locked_ctrl));

  // The channel's ready is a decode, so it crosses from a register.
  logic [1:0] sdram_ready_q;
  always_ff @(posedge sys_clk) sdram_ready_q <= sdram_ready;

  for (genvar c = 0; c < 2; c++) begin : g_status_to_ctrl
    sync_bits ready_sync   (.clk(ctrl_clk), .in(sdram_ready_q[c]), .out(sdram_ready_ctrl[c]));
    sync_bits locked_sync  (.clk(ctrl_clk), .in(cam_locked[c]),  .out(cam_locked_ctrl[c]));
    sync_bits trained_sync (.clk(ctrl_clk), .in(cam_trained[c]), .out(cam_trained_ctrl[c]));
  end
  sync_bits sys_reset_sync    (.clk(ctrl_clk), .in(rst_sys),    .out(rst_state_ctrl[0]));
  sync_bits engine_reset_sync (.clk(ctrl_clk), .in(rst_engine), .out(rst_state_ctrl[1]));
  sync_bits busy_sync         (.clk(ctrl_clk), .in(sched_busy), .out(sched_busy_ctrl));

  assign global_status = {20'd0, acquiring_ctrl, sched_busy_ctrl, cam_locked_ctrl, sdram_ready_ctrl,
                          rst_state_ctrl[1], rst_state_ctrl[0], cam_resetting, pll_locked_ctrl};

  // RESET COUNTS
  // Each domain counts the rising edges of its own reset state, so a request
  // merged into a running reset counts once. A camera counts only resets that
  // its request or its clock monitor began, because the resynchronization
  // after a sys_clk reset is that domain's reset.
  logic [3:0] domain_in_reset, domain_in_reset_last;
  logic [1:0] camera_cause_last;
  logic [7:0] reset_count [4];

  assign domain_in_reset = {rst_state_ctrl[1], rst_state_ctrl[0], cam_resetting};

  always_ff @(posedge ctrl_clk) begin
    if (rst_ctrl) begin
      domain_in_reset_last <= '1;
      camera_cause_last    <= '0;
      for (int d = 0; d < 4; d++) reset_count[d] <= '0;
    end else begin
      domain_in_reset_last <= domain_in_reset;
      camera_cause_last    <= camera_reset_pulse | ~clock_ok;
      for (int d = 0; d < 4; d++)
        if (domain_in_reset[d] && !domain_in_reset_last[d] && (d >= 2 || camera_cause_last[d % 2]))
          reset_count[d] <= reset_count[d] + 1'b1;
    end
  end

  assign reset_counts = {reset_count[3], reset_count[2], reset_count[1], reset_count[0]};

  // Camera counters arrive in Gray code, so each crosses on its own flops.
  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    for (int i = 15; i >= 0; i--)
      gray_to_binary[i] = ^(gray >> i);
  endfunction

  logic [15:0] camera_count_gray [2][5];
  logic [6:0]  lane_tap_ctrl [2][2];
  logic [6:0]  lane_eye_ctrl [2][2];
  logic [2:0]  lane_offset_ctrl [2][2];
  logic [15:0] frame_number_ctrl [2];
  logic [1:0]  header_drop_seen, header_drop_last;
  logic [15:0] clock_loss_count [2];
  logic [1:0]  bad_overflow_ctrl;

  for (genvar h = 0; h < 2; h++) begin : g_camera_status
    sync_bits #(.WIDTH(16)) good_to_ctrl (.clk(ctrl_clk), .in(good_lines_gray[h]), .out(camera_count_gray[h][0]));
    sync_bits #(.WIDTH(16)) crc_to_ctrl (.clk(ctrl_clk), .in(crc_errors_gray[h]), .out(camera_count_gray[h][1]));
    sync_bits #(.WIDTH(16)) loss_to_ctrl (.clk(ctrl_clk), .in(sync_losses_gray[h]), .out(camera_count_gray[h][2]));
    sync_bits #(.WIDTH(16)) drop_to_ctrl (.clk(ctrl_clk), .in(dropped_lines_gray[h]), .out(camera_count_gray[h][3]));
    sync_bits #(.WIDTH(16)) width_to_ctrl (.clk(ctrl_clk), .in(width_errors_gray[h]), .out(camera_count_gray[h][4]));
    sync_bits overflow_sync (.clk(ctrl_clk), .in(bad_overflow[h]), .out(bad_overflow_ctrl[h]));
    sync_bits header_drop_sync (.clk(ctrl_clk), .in(header_drop[h]), .out(header_drop_seen[h]));
    value_snapshot #(.WIDTH(44)) taps_to_ctrl (
      .src_clk(word_clk[h]),
      .src_value({frame_number[h], lane_eye[h][1], lane_eye[h][0], lane_tap[h][1], lane_tap[h][0]}),
      .dst_clk(ctrl_clk), .dst_clear(rst_ctrl),
      .dst_value({frame_number_ctrl[h], lane_eye_ctrl[h][1], lane_eye_ctrl[h][0], lane_tap_ctrl[h][1],
                  lane_tap_ctrl[h][0]})
    );
    // The offsets return to 0 with the camera domain, whose clock may have
    // stopped, so their copy is cleared for the whole reset sequence.
    value_snapshot #(.WIDTH(6)) offsets_to_ctrl (
      .src_clk(word_clk[h]), .src_value({lane_offset[h][1], lane_offset[h][0]}),
      .dst_clk(ctrl_clk), .dst_clear(rst_ctrl || cam_resetting[h]),
      .dst_value({lane_offset_ctrl[h][1], lane_offset_ctrl[h][0]})
    );

    assign camera_status[h][0] = {frame_number_ctrl[h], 1'b0, lane_offset_ctrl[h][1], 1'b0, lane_offset_ctrl[h][0],
                                  3'd0, bad_overflow_ctrl[h], cam_trained_ctrl[h], cam_resetting[h], clock_ok[h],
                                  cam_locked_ctrl[h]};
    assign camera_status[h][1] = {1'b0, lane_eye_ctrl[h][1], 1'b0, lane_eye_ctrl[h][0],
                                  1'b0, lane_tap_ctrl[h][1], 1'b0, lane_tap_ctrl[h][0]};
    assign camera_status[h][2] = {16'd0, gray_to_binary(camera_count_gray[h][0])};
    assign camera_status[h][3] = {16'd0, gray_to_binary(camera_count_gray[h][1])};
    assign camera_status[h][4] = {16'd0, gray_to_binary(camera_count_gray[h][4])};
    assign camera_status[h][5] = {16'd0, gray_to_binary(camera_count_gray[h][2])};
    assign camera_status[h][6] = {16'd0, clock_loss_count[h]};
    assign camera_status[h][7] = {16'd0, gray_to_binary(camera_count_gray[h][3])};
  end

  // A packet dropped for want of room for its header is a pyramid write
  // overflow as well, so each toggle sets SDRAM_STATUS bit 2 of its half.
  always_ff @(posedge ctrl_clk) header_drop_last <= header_drop_seen;

  assign header_drop_ctrl = header_drop_seen ^ header_drop_last;

  always_ff @(posedge ctrl_clk) begin
    if (rst_ctrl) begin
      clock_loss_count[0] <= '0;
      clock_loss_count[1] <= '0;
    end else begin
      for (int h = 0; h < 2; h++)
        if (cam_clock_lost[h]) clock_loss_count[h] <= clock_loss_count[h] + 1'b1;
    end
  end

  for (genvar c = 0; c < 2; c++) begin : g_sdram_status
    logic [31:0] sdram_words [13];
    assign sdram_words[0]  = '0;
    for (genvar p = 0; p < 5; p++) begin : g_port
      assign sdram_words[1 + p] = port_words[c][p];
      assign sdram_words[6 + p] = window_words[c][p];
    end
    assign sdram_words[11] = {host_latency_max[c], host_latency_window[c]};
    assign sdram_words[12] = window_cycles[c];

    assign sdram_status[c][0] = {30'd0, rst_state_ctrl[0], sdram_ready_ctrl[c]};
    for (genvar w = 1; w < 13; w++) begin : g_word
      value_snapshot snapshot (.src_clk(sys_clk), .src_value(sdram_words[w]),
                                .dst_clk(ctrl_clk), .dst_clear(rst_ctrl), .dst_value(sdram_status[c][w]));
    end
  end

  // RESULT COUNTERS
  // Counted in engine_clk where the records enter the result FIFO, from word 0
  // of each record, so an engine_clk reset clears them and a sys_clk reset does not.
  // The transfer is registered first, because the FIFO's full and flush flags
  // reached the enables of all ten counters across the device in one cycle.
  logic [2:0]  res_index;
  logic [31:0] result_counts [10];
  logic        count_take, count_last;
  logic [31:0] count_word;

  always_ff @(posedge engine_clk) begin
    count_take <= result_valid && result_ready && !rst_engine;
    count_last <= result_last;
    count_word <= result_word;
  end

  always_ff @(posedge engine_clk) begin
    if (rst_engine) begin
      res_index <= '0;
      for (int i = 0; i < 10; i++) result_counts[i] <= '0;
    end else if (count_take) begin
      res_index <= count_last ? 3'd0 : res_index + 1'b1;
      if (res_index == 3'd0 && count_word[31:30] != RECORD_SHEET_END) begin
        result_counts[0] <= result_counts[0] + 1'b1;
        case (count_word[19:16])
          STATUS_ABORTED:        result_counts[1] <= result_counts[1] + 1'b1;
          STATUS_OK:             result_counts[2] <= result_counts[2] + 1'b1;
          STATUS_NO_CANDIDATE:   result_counts[3] <= result_counts[3] + 1'b1;
          STATUS_UNINSPECTED:    result_counts[4] <= result_counts[4] + 1'b1;
          STATUS_TILE_TOO_LARGE: result_counts[5] <= result_counts[5] + 1'b1;
          STATUS_BAD_JOB:        result_counts[6] <= result_counts[6] + 1'b1;
          default: ;
        endcase
        if (count_word[16 + STATUS_DAMAGED_BIT]) result_counts[7] <= result_counts[7] + 1'b1;
      end
    end
  end

  logic [15:0] contexts_busy_ctrl;
  logic [10:0] job_total_ctrl;

  value_snapshot #(.WIDTH(16)) contexts_snapshot (.src_clk(engine_clk), .src_value(ctx_busy),
                                                  .dst_clk(ctrl_clk), .dst_clear(rst_ctrl),
                                                  .dst_value(contexts_busy_ctrl));
  value_snapshot #(.WIDTH(11)) jobs_snapshot (.src_clk(engine_clk), .src_value(job_total),
                                              .dst_clk(ctrl_clk), .dst_clear(rst_ctrl), .dst_value(job_total_ctrl));

  assign sched_status[0] = {contexts_busy_ctrl, 14'd0, rst_state_ctrl[1], sched_busy_ctrl};
  assign sched_status[1] = {5'd0, job_total_ctrl, sched_sheet_ctrl};
  for (genvar w = 0; w < 8; w++) begin : g_sched_status
    value_snapshot snapshot (.src_clk(engine_clk), .src_value(result_counts[w]),
                              .dst_clk(ctrl_clk), .dst_clear(rst_ctrl), .dst_value(sched_status[2 + w]));
  end
  value_snapshot sent_snapshot (.src_clk(sys_clk), .src_value(records_sent),
                                 .dst_clk(ctrl_clk), .dst_clear(rst_ctrl), .dst_value(sched_status[10]));
  value_snapshot ring_snapshot (.src_clk(sys_clk), .src_value(ring_writes),
                                 .dst_clk(ctrl_clk), .dst_clear(rst_ctrl), .dst_value(sched_status[11]));
  value_snapshot lost_snapshot (.src_clk(sys_clk), .src_value(results_lost),
                                 .dst_clk(ctrl_clk), .dst_clear(rst_ctrl), .dst_value(sched_status[12]));

  // ETHERNET STATUS
  logic [2:0] eth_flags;
  sync_bits overflow_sync  (.clk(ctrl_clk), .in(rx_overflow_seen), .out(eth_flags[2]));
  sync_bits interrupt_sync (.clk(ctrl_clk), .in(eth_int_n),        .out(eth_flags[1]));
  sync_bits present_sync   (.clk(ctrl_clk), .in(rx_clock_present), .out(eth_flags[0]));
  assign eth_status[0] = {29'd0, 1'b0, !eth_flags[1], eth_flags[0]};
  // The receive counters are reset with sys_clk while eth_rxc may be
  // stopped, and their copies are refreshed only while it runs, so the
  // copies are cleared for the length of the sys_clk reset.
  logic rx_counts_clear;
  assign rx_counts_clear = rst_ctrl || rst_state_ctrl[0];
  value_snapshot rx_frames_snapshot (.src_clk(eth_rxc), .src_value(rx_frames),
                                      .dst_clk(ctrl_clk), .dst_clear(rx_counts_clear), .dst_value(eth_status[1]));
  value_snapshot rx_errors_snapshot (.src_clk(eth_rxc), .src_value(rx_errors),
                                      .dst_clk(ctrl_clk), .dst_clear(rx_counts_clear), .dst_value(eth_status[2]));
  logic [31:0] rx_drops_ctrl, busy_drops_ctrl;
  value_snapshot rx_drops_snapshot (.src_clk(eth_rxc), .src_value(rx_drops),
                                    .dst_clk(ctrl_clk), .dst_clear(rx_counts_clear), .dst_value(rx_drops_ctrl));
  value_snapshot busy_drops_snapshot (.src_clk(sys_clk), .src_value(busy_drops),
                                      .dst_clk(ctrl_clk), .dst_clear(rst_ctrl), .dst_value(busy_drops_ctrl));
  assign eth_status[3] = rx_drops_ctrl + busy_drops_ctrl;
  value_snapshot tx_frames_snapshot (.src_clk(sys_clk), .src_value(tx_frames),
                                      .dst_clk(ctrl_clk), .dst_clear(rst_ctrl), .dst_value(eth_status[4]));
  value_snapshot #(.WIDTH(16)) refusals_snapshot (.src_clk(sys_clk), .src_value(table_refusals),
                                                 .dst_clk(ctrl_clk), .dst_clear(rst_ctrl),
                                                 .dst_value(table_refusals_ctrl));

  // RECEIVE OVERFLOW FLAG
  // The receive side's own flag is sticky until its reset, so the register's
  // write-1-to-clear copy is set by its rise and by every step of the drop
  // count. A count that a reset takes back to 0 sets nothing.
  logic        rx_overflow_last;
  logic [31:0] rx_drops_last;

  always_ff @(posedge ctrl_clk) begin
    rx_drops_last    <= rx_drops_ctrl;
    rx_overflow_last <= rst_ctrl || eth_flags[2];
  end

  assign rx_overflow_ctrl = !rst_ctrl && ((eth_flags[2] && !rx_overflow_last) ||
                                          (rx_drops_ctrl != rx_drops_last && rx_drops_ctrl != 0));

  // PHY MANAGEMENT
  logic        mdio_busy, mdio_out, mdio_oe, mdio_in;
  logic [15:0] mdio_read_data;

  mdio_master phy_management (
    .clk(ctrl_clk), .rst(rst_ctrl),
    .start(mdio_start), .write(mdio_command[10]), .phy_address(mdio_command[9:5]),
    .register_address(mdio_command[4:0]), .write_data(mdio_command[31:16]),
    .busy(mdio_busy), .read_data(mdio_read_data),
    .mdc(eth_mdc), .mdio_out, .mdio_oe, .mdio_in,
    .phy_hold_reset, .phy_reset_n(eth_rst_n));

  // Busy includes the start pulse, so a command right behind a start is dropped.
  assign mdio_status = {mdio_read_data, 15'd0, mdio_busy || mdio_start};

  BB mdio_pad (.I(mdio_out), .T(!mdio_oe), .O(mdio_in), .B(eth_mdio));

  // FLASH AND RECONFIGURATION
  logic        flash_clk, flash_reconfig_n, status_fallback, status_upgrade;
  logic [3:0]  flash_d_out, flash_d_oe;

  flash_unit #(.IMAGE(IMAGE), .LOG_ENTRIES(FLASH_LOG_ENTRIES)) flash (
    .ctrl_clk, .rst(rst_ctrl), .clk25, .config_rst(1'b0),
    .bus_req, .bus_write, .bus_addr, .bus_wdata, .bus_rdata(flash_rdata),
    .flash_clk, .flash_cs_n, .flash_d_out, .flash_d_oe, .flash_d_in(flash_d),
    .reconfig_n(flash_reconfig_n), .status_fallback, .status_upgrade
  );

  USRMCLK flash_clock (.USRMCLKI(flash_clk), .USRMCLKTS(1'b0));

  for (genvar b = 0; b < 4; b++) begin : g_flash_data
    assign flash_d[b] = flash_d_oe[b] ? flash_d_out[b] : 1'bz;
  end

  // PROGRAMN is an open-drain net on the board.
  assign reconfig_n = flash_reconfig_n ? 1'bz : 1'b0;

  // LEDS
  // An eighth of a second from ctrl_clk, so bit 0 of the count blinks at
  // 4 Hz and bit 2 at 1 Hz. The counters are reset asynchronously, so LED 0
  // goes off at once when the PLLs lose lock, even with ctrl_clk stopped.
  localparam int EIGHTH_CYCLES = 6_250_000;

  logic [22:0] blink_divider;
  logic [2:0]  blink;

  always_ff @(posedge ctrl_clk or posedge rst_ctrl) begin
    if (rst_ctrl) begin
      blink_divider <= '0;
      blink <= '0;
    end else if (blink_divider == 23'(EIGHTH_CYCLES - 1)) begin
      blink_divider <= '0;
      blink <= blink + 1'b1;
    end else
      blink_divider <= blink_divider + 1'b1;
  end

  assign status_led = {status_upgrade || (status_fallback && blink[0]), cam_locked_ctrl[1], cam_locked_ctrl[0],
                       locked_ctrl && blink[2]};

endmodule
