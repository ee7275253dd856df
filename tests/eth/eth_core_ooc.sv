// Bridge core behind the result FIFO, as the image connects them, for out-of-context timing.
module eth_core_ooc
  import fg_pkg::*;
(
  input  logic        sys_clk,
  input  logic        rst,              // sys_clk domain reset
  input  logic        rst_protocol,     // copy of rst for the host protocol
  input  logic        rst_results,      // copy of rst for the result packer
  input  logic        rst_global,       // global reset only, in sys_clk
  input  logic        rx_rst,           // eth_rx_clk domain reset

  // RGMII bytes
  input  logic        eth_rx_clk,
  input  logic        rx_dv,
  input  logic        rx_er,
  input  logic [7:0]  rx_data,
  output logic        tx_en,
  output logic [7:0]  tx_data,

  // register port, sys_clk side of the register bus crossing
  output logic        reg_req_valid,
  input  logic        reg_req_ready,
  output logic        reg_req_write,
  output logic [15:0] reg_req_addr,
  output logic [31:0] reg_req_wdata,
  input  logic        reg_resp_valid,
  input  logic [31:0] reg_resp_rdata,

  // host memory ports, bit 0 channel A, bit 1 channel B
  output logic [1:0]  host_cmd_valid,
  input  logic [1:0]  host_cmd_ready,
  output mem_cmd_t    host_cmd,
  output logic [1:0]  host_wr_valid,
  input  logic [1:0]  host_wr_ready,
  output logic [31:0] host_wr_data,
  input  logic [1:0]  host_rd_valid,
  input  logic [1:0][31:0] host_rd_data,
  input  logic [1:0]  host_rd_last,
  input  logic [1:0]  table_live,

  // result ring port on channel A
  output logic        ring_cmd_valid,
  input  logic        ring_cmd_ready,
  output mem_cmd_t    ring_cmd,
  output logic        ring_wr_valid,
  input  logic        ring_wr_ready,
  output logic [31:0] ring_wr_data,

  // result records, engine_clk side of the result FIFO
  input  logic        engine_clk,
  input  logic        engine_rst,
  input  logic        result_valid,
  output logic        result_ready,
  input  logic [34:0] result_data,
  input  logic        sched_idle,         // scheduler idle, synchronized to sys_clk
  output logic        sheet_sent,         // end packet of a sheet first left the MAC

  // configuration, quasi-static in sys_clk
  input  logic [47:0] mac_address,
  input  logic [31:0] ip_address,
  input  logic [15:0] udp_port,

  // counters
  output logic [31:0] rx_frames,        // eth_rx_clk
  output logic [31:0] rx_errors,        // eth_rx_clk
  output logic [31:0] rx_drops,         // eth_rx_clk
  output logic        rx_overflow_seen, // eth_rx_clk, sticky
  output logic [31:0] tx_frames,
  output logic        rx_clock_present,
  output logic [31:0] busy_drops,
  output logic [31:0] records_sent,
  output logic [31:0] ring_writes,
  output logic [31:0] results_lost,
  output logic [15:0] table_refusals
);

  logic        res_valid, res_ready, res_last;
  logic [31:0] res_word;
  logic [1:0]  res_tag;
  logic        res_flush;

  async_fifo #(.WIDTH(35), .DEPTH(512), .OUTPUT_REG(1'b1)) result_fifo (
    .wr_clk(engine_clk), .wr_rst(engine_rst), .wr_valid(result_valid), .wr_ready(result_ready),
    .wr_data(result_data), .wr_count(), .wr_flush(),
    .rd_clk(sys_clk), .rd_rst(rst), .rd_valid(res_valid), .rd_ready(res_ready),
    .rd_data({res_tag, res_last, res_word}), .rd_flush(res_flush)
  );

  eth_core core (.*);

endmodule
