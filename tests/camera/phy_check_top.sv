// Pad-level wrapper of one camera link for the placement check of its I/O primitives.
module phy_check_top (
  input  logic       cam0_clk,
  input  logic [1:0] cam0_d,
  input  logic       clk25,
  input  logic       reset_n,
  output logic       status
);

  logic        fifo_valid, word_clk, trained, locked, clock_ok, clock_lost, link_resetting;
  logic [35:0] fifo_data;
  logic [6:0]  lane0_tap, lane1_tap;
  logic [15:0] good_lines, crc_errors, sync_losses, dropped_lines;
  logic        fold;

  cam_link link (
    .cam_clk(cam0_clk), .cam_d(cam0_d),
    .global_rst(!reset_n), .ctrl_clk(clk25), .ctrl_rst(!reset_n), .sys_clk(clk25), .sys_rst(!reset_n),
    .cfg_width(11'd1600), .link_reset_request(1'b0),
    .fifo_valid, .fifo_ready(1'b1), .fifo_data, .reader_between_lines(1'b1),
    .word_clk, .trained, .locked, .lane0_tap, .lane1_tap,
    .good_lines_gray(good_lines), .crc_errors_gray(crc_errors),
    .sync_losses_gray(sync_losses), .dropped_lines_gray(dropped_lines),
    .clock_ok, .clock_lost, .link_resetting);

  // Every output is folded into one pin so that nothing is trimmed
  always_ff @(posedge clk25)
    fold <= ^{fifo_valid, fifo_data, clock_ok, clock_lost, link_resetting};

  logic word_fold;
  always_ff @(posedge word_clk)
    word_fold <= ^{trained, locked, lane0_tap, lane1_tap, good_lines, crc_errors, sync_losses,
                   dropped_lines};

  assign status = fold ^ word_fold;

endmodule
