// Ethernet, UDP and register bridge: RGMII pin registers around the bridge logic.
module eth_bridge
  import fg_pkg::*;
(
  input  logic        sys_clk,
  input  logic        rst,              // sys_clk domain reset
  input  logic        rst_global,       // global reset only, in sys_clk
  input  logic        rx_rst,           // eth_rx_clk domain reset

  // RGMII
  input  logic        eth_rxc,
  input  logic        eth_rx_ctl,
  input  logic [3:0]  eth_rxd,
  output logic        eth_txc,
  output logic        eth_tx_ctl,
  output logic [3:0]  eth_txd,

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
  output logic [31:0] busy_drops
);

  logic       rx_dv, rx_er, tx_en;
  logic [7:0] rx_data, tx_data;

  rgmii_rx rgmii_receive (
    .rx_clk(eth_rxc), .rx_rst, .eth_rx_ctl, .eth_rxd, .rx_dv, .rx_er, .rx_data);

  eth_core core (
    .sys_clk, .rst, .rst_global, .rx_rst,
    .eth_rx_clk(eth_rxc), .rx_dv, .rx_er, .rx_data, .tx_en, .tx_data,
    .mac_address, .ip_address, .udp_port,
    .rx_frames, .rx_errors, .rx_drops, .rx_overflow_seen, .tx_frames, .rx_clock_present,
    .busy_drops);

  rgmii_tx rgmii_transmit (
    .clk(sys_clk), .rst, .tx_en, .tx_data, .eth_txc, .eth_tx_ctl, .eth_txd);

endmodule
