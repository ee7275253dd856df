// One camera link: pads, receiver, pixel FIFO, clock monitor and their resets.
module cam_link #(
  parameter int STALL_CYCLES = 100,
  parameter int RUN_CYCLES   = 5000
) (
  input  logic        cam_clk,        // forwarded clock pad, positive leg
  input  logic [1:0]  cam_d,          // lane pads, positive legs

  input  logic        global_rst,     // asynchronous, clears training and counters
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,
  input  logic        sys_clk,
  input  logic        sys_rst,

  input  logic [10:0] cfg_width,      // width in use, taken at each frame start
  input  logic        link_reset_request,   // ctrl_clk pulse

  output logic        fifo_valid,
  input  logic        fifo_ready,
  output logic [35:0] fifo_data,
  input  logic        reader_between_lines,
  output logic        fifo_draining,

  output logic        word_clk,
  output logic        trained,        // word_clk levels
  output logic        locked,
  output logic [6:0]  lane0_tap,
  output logic [6:0]  lane1_tap,
  output logic [15:0] good_lines_gray,
  output logic [15:0] crc_errors_gray,
  output logic [15:0] sync_losses_gray,
  output logic [15:0] dropped_lines_gray,
  output logic [15:0] width_errors_gray,
  output logic [2:0]  lane0_offset,
  output logic [2:0]  lane1_offset,
  output logic [6:0]  lane0_eye,
  output logic [6:0]  lane1_eye,
  output logic [15:0] frame_number,
  output logic        header_drop,    // toggle

  output logic        clock_ok,       // ctrl_clk
  output logic        clock_lost,
  output logic        link_resetting
);

  logic [1:0]  delay_load_n, delay_move, delay_direction;
  logic [3:0]  lane0_bits, lane1_bits;
  logic        train_rst, link_rst, retrain_rst, hold;
  logic        run_again;
  logic        fifo_wr_en;
  logic [9:0]  fifo_wr_addr;
  logic [35:0] fifo_wr_data;
  logic [10:0] fifo_commit_ptr, fifo_rd_ptr;

  cam_phy phy (
    .clk_pad(cam_clk), .lane_pad(cam_d),
    .delay_load_n, .delay_move, .delay_direction,
    .word_clk, .lane0_bits, .lane1_bits);

  // WORD CLOCK RESETS
  // The hold is registered with the control reset, which follows the global
  // reset, so the link synchronizer sees one flop and not a gate.
  //
  // A hold begun by the clock monitor or by RESET_CTRL also restarts
  // training, because a clock that returns can bring its lanes at another
  // phase. The resynchronization after a sys_clk reset keeps the taps, since
  // the camera clock did not change.
  logic link_hold, retrain_hold, retrain_wanted;
  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) begin
      link_hold      <= 1'b1;
      retrain_hold   <= 1'b1;
      retrain_wanted <= 1'b1;
    end else begin
      link_hold    <= hold;
      retrain_hold <= hold && retrain_wanted;
      if (link_reset_request || !clock_ok) retrain_wanted <= 1'b1;
      else if (!link_resetting)            retrain_wanted <= 1'b0;
    end

  reset_sync train_reset (.clk(word_clk), .rst_in(global_rst), .rst_out(train_rst));
  reset_sync link_reset (.clk(word_clk), .rst_in(link_hold), .rst_out(link_rst));
  reset_sync retrain_reset (.clk(word_clk), .rst_in(retrain_hold), .rst_out(retrain_rst));

  cam_link_rx receiver (
    .clk(word_clk), .train_rst, .link_rst, .retrain_rst,
    .lane0_bits, .lane1_bits, .delay_load_n, .delay_move, .delay_direction,
    .cfg_width,
    .fifo_wr_en, .fifo_wr_addr, .fifo_wr_data, .fifo_commit_ptr, .fifo_rd_ptr,
    .trained, .locked, .lane0_tap, .lane1_tap,
    .good_lines_gray, .crc_errors_gray, .sync_losses_gray, .dropped_lines_gray,
    .width_errors_gray, .lane0_offset, .lane1_offset, .lane0_eye, .lane1_eye, .frame_number, .header_drop);

  pixel_fifo fifo (
    .wr_clk(word_clk), .wr_rst(link_rst),
    .wr_en(fifo_wr_en), .wr_addr(fifo_wr_addr), .wr_data(fifo_wr_data),
    .commit_ptr(fifo_commit_ptr), .rd_ptr_seen(fifo_rd_ptr),
    .rd_clk(sys_clk), .rd_rst(sys_rst),
    .rd_valid(fifo_valid), .rd_ready(fifo_ready), .rd_data(fifo_data),
    .rd_between_lines(reader_between_lines), .rd_draining(fifo_draining),
    .ctrl_clk, .ctrl_rst, .reset_request(link_reset_request), .clock_ok, .run_again,
    .hold, .resetting(link_resetting));

  cam_clock_monitor #(.STALL_CYCLES(STALL_CYCLES), .RUN_CYCLES(RUN_CYCLES)) monitor (
    .word_clk, .ctrl_clk, .ctrl_rst, .clock_ok, .loss_pulse(clock_lost), .run_again);

endmodule
