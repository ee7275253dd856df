// One SDRAM channel: port arbiter and command scheduler, up to the pad registers.
module sdram_channel
  import fg_pkg::*;
#(
  parameter int INIT_WAIT  = 12500,
  parameter int READ_DELAY = 7
) (
  input  logic              clk,
  input  logic              rst,           // arbiter reset
  input  logic              rst_ctrl,      // controller reset, an equal copy of rst
  input  logic              cold_rst,

  // PORTS: 0 own pyramid, 1 mirrored pyramid, 2 engine reads, 3 result ring, 4 host
  input  logic [4:0]        cmd_valid,
  output logic [4:0]        cmd_ready,
  input  mem_cmd_t          cmd [5],
  input  logic [4:0]        wr_valid,
  output logic [4:0]        wr_ready,
  input  logic [31:0]       wr_data [5],
  output logic [4:0]        rd_valid,
  output logic [4:0]        rd_last,
  output logic [31:0]       rd_data,

  // STATUS AND COUNTERS
  output logic              init_done,
  input  logic              window_start,
  input  logic              window_end,
  output logic [31:0]       port_words [5],
  output logic [31:0]       window_words [5],
  output logic [31:0]       window_cycles,
  output logic [15:0]       host_latency_window,
  output logic [15:0]       host_latency_max,

  // PHY
  output logic              sdram_cke,
  output logic              sdram_cs_n,
  output logic              sdram_ras_n,
  output logic              sdram_cas_n,
  output logic              sdram_we_n,
  output logic [1:0]        sdram_ba,
  output logic [11:0]       sdram_a,
  output logic [3:0]        sdram_dqm,
  output logic [31:0]       sdram_dq_out,
  output logic              sdram_dq_oe,
  input  logic [31:0]       sdram_dq_in
);

  logic        req_valid, req_ready, req_write;
  logic [2:0]  req_port, burst_port;
  logic [4:0]  burst_select, select_next;
  word_addr_t  req_addr;
  logic [9:0]  req_len;
  logic        burst_wr_valid, wr_take, wr_first;
  logic [31:0] burst_wr_data, ctrl_rd_data;
  logic [4:0]  ctrl_rd_valid, ctrl_rd_last;
  logic        ctrl_rd_first;

  sdram_arbiter arbiter (.*);

  sdram_ctrl #(.INIT_WAIT(INIT_WAIT), .READ_DELAY(READ_DELAY)) ctrl (
    .clk, .rst(rst_ctrl), .cold_rst,
    .req_valid, .req_ready, .req_port, .req_write, .req_addr, .req_len,
    .burst_port, .burst_select, .select_next, .wr_valid(burst_wr_valid), .wr_data(burst_wr_data), .wr_take, .wr_first,
    .rd_valid(ctrl_rd_valid), .rd_last(ctrl_rd_last), .rd_first(ctrl_rd_first), .rd_data(ctrl_rd_data),
    .init_done,
    .cke(sdram_cke), .cs_n(sdram_cs_n), .ras_n(sdram_ras_n), .cas_n(sdram_cas_n), .we_n(sdram_we_n),
    .ba(sdram_ba), .a(sdram_a), .dqm(sdram_dqm), .dq_out(sdram_dq_out), .dq_oe(sdram_dq_oe),
    .dq_in(sdram_dq_in));

endmodule
