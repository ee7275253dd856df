// Pyramid builder with its pixel FIFO on one SDRAM channel, for out-of-context timing only.
module pyramid_with_channel
  import fg_pkg::*;
(
  input  logic        word_clk,
  input  logic        wr_rst,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [35:0] wr_data,
  input  logic [10:0] commit_ptr,
  output logic [10:0] rd_ptr_seen,

  input  logic        ctrl_clk,
  input  logic        ctrl_rst,
  input  logic        reset_request,
  input  logic        clock_ok,
  input  logic        run_again,
  output logic        hold,
  output logic        resetting,

  input  logic        clk,            // sys_clk
  input  logic        rst,
  input  logic        cold_rst,
  input  logic [10:0] cfg_width,
  input  logic [10:0] cfg_height,
  input  logic        accept,
  input  logic        slot,
  input  logic        frame_close,
  output logic        frame_begin,
  output logic        last_line,
  output logic        bad_line_valid,
  output logic [9:0]  bad_line_number,

  // OTHER PORTS OF THE CHANNEL: 2 engine reads, 3 result ring, 4 host
  input  logic [2:0]  other_cmd_valid,
  output logic [2:0]  other_cmd_ready,
  input  mem_cmd_t    other_cmd [3],
  input  logic [2:0]  other_wr_valid,
  output logic [2:0]  other_wr_ready,
  input  logic [31:0] other_wr_data [3],
  output logic [4:0]  rd_valid,
  output logic [4:0]  rd_last,
  output logic [31:0] rd_data,

  input  logic        window_start,
  input  logic        window_end,
  output logic        init_done,
  output logic [31:0] port_words [5],
  output logic [31:0] window_words [5],
  output logic [31:0] window_cycles,
  output logic [15:0] host_latency_window,
  output logic [15:0] host_latency_max,

  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_a,
  output logic [3:0]  sdram_dqm,
  output logic [31:0] sdram_dq_out,
  output logic        sdram_dq_oe,
  input  logic [31:0] sdram_dq_in
);

  // The mirror port goes to port 1 of the same channel here, where the image
  // sends it to the other channel.
  logic [4:0]  cmd_valid, cmd_ready, wr_valid, wr_ready;
  mem_cmd_t    cmd [5];
  logic [31:0] wr_data_port [5];

  for (genvar p = 2; p < 5; p++) begin : g_other
    assign cmd_valid[p]       = other_cmd_valid[p - 2];
    assign cmd[p]             = other_cmd[p - 2];
    assign wr_valid[p]        = other_wr_valid[p - 2];
    assign wr_data_port[p]    = other_wr_data[p - 2];
    assign other_cmd_ready[p - 2] = cmd_ready[p];
    assign other_wr_ready[p - 2]  = wr_ready[p];
  end

  pyramid_with_fifo half (
    .word_clk, .wr_rst, .wr_en, .wr_addr, .wr_data, .commit_ptr, .rd_ptr_seen,
    .ctrl_clk, .ctrl_rst, .reset_request, .clock_ok, .run_again, .hold, .resetting,
    .clk, .rst, .cfg_width, .cfg_height, .accept, .slot, .frame_close,
    .frame_begin, .last_line, .bad_line_valid, .bad_line_number,
    .own_cmd_valid(cmd_valid[0]), .own_cmd_ready(cmd_ready[0]), .own_cmd(cmd[0]),
    .own_wd_valid(wr_valid[0]), .own_wd_ready(wr_ready[0]), .own_wd_data(wr_data_port[0]),
    .mirror_cmd_valid(cmd_valid[1]), .mirror_cmd_ready(cmd_ready[1]), .mirror_cmd(cmd[1]),
    .mirror_wd_valid(wr_valid[1]), .mirror_wd_ready(wr_ready[1]), .mirror_wd_data(wr_data_port[1]));

  sdram_channel channel (
    .clk, .rst, .rst_ctrl(rst), .cold_rst,
    .cmd_valid, .cmd_ready, .cmd, .wr_valid, .wr_ready, .wr_data(wr_data_port),
    .rd_valid, .rd_last, .rd_data,
    .init_done, .window_start, .window_end, .port_words, .window_words, .window_cycles,
    .host_latency_window, .host_latency_max,
    .sdram_cke, .sdram_cs_n, .sdram_ras_n, .sdram_cas_n, .sdram_we_n, .sdram_ba, .sdram_a,
    .sdram_dqm, .sdram_dq_out, .sdram_dq_oe, .sdram_dq_in);

endmodule
