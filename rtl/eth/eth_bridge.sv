// Ethernet, UDP and register bridge: RGMII pin registers around the bridge logic.
module eth_bridge
  import fg_pkg::*;
#(
  parameter int RESULT_REPEAT = 250000,   // 2 ms
  parameter int RESULT_IDLE_CLOSE = 125000   // 1 ms
) (
  input  logic        sys_clk,
  input  logic        rst,              // sys_clk domain reset
  input  logic        rst_protocol,     // copy of rst for the host protocol
  input  logic        rst_results,      // copy of rst for the result packer
  input  logic        rst_global,       // global reset only, in sys_clk
  input  logic        rx_rst,           // eth_rx_clk domain reset

  // RGMII
  input  logic        eth_rxc,          // eth_rx_clk
  input  logic        eth_rx_ctl,
  input  logic [3:0]  eth_rxd,
  output logic        eth_txc,
  output logic        eth_tx_ctl,
  output logic [3:0]  eth_txd,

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
  input  logic [1:0]  table_live,         // job table buffers live, synchronized to sys_clk

  // result ring port on channel A
  output logic        ring_cmd_valid,
  input  logic        ring_cmd_ready,
  output mem_cmd_t    ring_cmd,
  output logic        ring_wr_valid,
  input  logic        ring_wr_ready,
  output logic [31:0] ring_wr_data,

  // result records from the scheduler
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [31:0] res_word,
  input  logic        res_last,
  input  logic [1:0]  res_tag,            // low bits of the record's sheet number
  input  logic        res_flush,          // the result FIFO's read side is flushing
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

  logic       rx_dv, rx_er, tx_en;
  logic [7:0] rx_data, tx_data;

  rgmii_rx rgmii_receive (
    .rx_clk(eth_rxc), .rx_rst, .eth_rx_ctl, .eth_rxd, .rx_dv, .rx_er, .rx_data);

  eth_core #(.RESULT_REPEAT(RESULT_REPEAT), .RESULT_IDLE_CLOSE(RESULT_IDLE_CLOSE)) core (
    .eth_rx_clk(eth_rxc), .rx_dv, .rx_er, .rx_data, .tx_en, .tx_data,
    .sys_clk, .rst, .rst_protocol, .rst_results, .rst_global, .rx_rst, .reg_req_valid, .reg_req_ready, .reg_req_write,
    .reg_req_addr, .reg_req_wdata, .reg_resp_valid, .reg_resp_rdata, .host_cmd_valid,
    .host_cmd_ready, .host_cmd, .host_wr_valid, .host_wr_ready, .host_wr_data, .host_rd_valid,
    .host_rd_data, .host_rd_last, .ring_cmd_valid, .ring_cmd_ready, .ring_cmd, .ring_wr_valid,
    .ring_wr_ready, .ring_wr_data, .res_valid, .res_ready, .res_word, .res_last, .res_tag, .res_flush,
    .sched_idle, .sheet_sent, .mac_address, .ip_address, .udp_port, .rx_frames, .rx_errors,
    .rx_drops, .rx_overflow_seen, .tx_frames, .rx_clock_present, .busy_drops, .records_sent,
    .ring_writes, .results_lost, .table_live, .table_refusals);

  rgmii_tx rgmii_transmit (
    .clk(sys_clk), .rst, .tx_en, .tx_data, .eth_txc, .eth_tx_ctl, .eth_txd);

endmodule
