// Bridge logic behind the RGMII pin registers: MACs, ARP, ICMP echo and the host protocol.
module eth_core
  import fg_pkg::*;
  import eth_pkg::*;
(
  input  logic        sys_clk,
  input  logic        rst,              // sys_clk domain reset
  input  logic        rst_global,       // global reset only, in sys_clk
  input  logic        rx_rst,           // eth_rx_clk domain reset

  // RGMII bytes
  input  logic        eth_rx_clk,
  input  logic        rx_dv,
  input  logic        rx_er,
  input  logic [7:0]  rx_data,
  output logic        tx_en,
  output logic [7:0]  tx_data,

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

  // RECEIVE, eth_rx_clk
  logic       rx_fifo_valid, rx_fifo_ready;
  logic [9:0] rx_fifo_word;

  mac_rx mac_receive (
    .clk(eth_rx_clk), .rst(rx_rst), .rx_dv, .rx_er, .rx_data,
    .fifo_valid(rx_fifo_valid), .fifo_ready(rx_fifo_ready), .fifo_word(rx_fifo_word),
    .good_frames(rx_frames), .error_frames(rx_errors), .dropped_frames(rx_drops),
    .overflow_seen(rx_overflow_seen));

  // RECEIVE CLOCK PRESENCE
  logic [3:0] rx_divider;
  logic       rx_toggle_sync, rx_toggle_seen;
  logic [7:0] rx_quiet;

  always_ff @(posedge eth_rx_clk or posedge rx_rst)
    if (rx_rst) rx_divider <= '0;
    else        rx_divider <= rx_divider + 4'd1;

  sync_bits rx_toggle_cross (.clk(sys_clk), .in(rx_divider[3]), .out(rx_toggle_sync));

  always_ff @(posedge sys_clk) begin
    rx_toggle_seen <= rx_toggle_sync;
    if (rst) begin
      rx_quiet         <= '1;
      rx_clock_present <= 1'b0;
    end else if (rx_toggle_sync != rx_toggle_seen) begin
      rx_quiet         <= '0;
      rx_clock_present <= 1'b1;
    end else if (rx_quiet != '1) begin
      rx_quiet <= rx_quiet + 8'd1;
    end else begin
      rx_clock_present <= 1'b0;
    end
  end

  // RECEIVE FIFO
  logic       frame_in_valid, frame_in_ready;
  logic [9:0] frame_in_word;

  async_fifo #(.WIDTH(10), .DEPTH(64)) rx_fifo (
    .wr_clk(eth_rx_clk), .wr_rst(rx_rst), .wr_valid(rx_fifo_valid), .wr_ready(rx_fifo_ready),
    .wr_data(rx_fifo_word), .wr_count(), .wr_flush(),
    .rd_clk(sys_clk), .rd_rst(rst), .rd_valid(frame_in_valid), .rd_ready(frame_in_ready),
    .rd_data(frame_in_word), .rd_flush());

  // ACTIVE ADDRESSES
  // New addresses are taken only while nothing is queued for transmission,
  // so a response always leaves with the addresses of its request.
  logic [47:0] active_mac;
  logic [31:0] active_ip;
  logic [15:0] active_port;
  logic        config_quiet;

  always_ff @(posedge sys_clk) begin
    if (rst) begin
      active_mac  <= mac_address;
      active_ip   <= ip_address;
      active_port <= udp_port;
    end else if (config_quiet) begin
      active_mac  <= mac_address;
      active_ip   <= ip_address;
      active_port <= udp_port;
    end
  end

  // FRAME PARSER
  logic        frame_valid, frame_slot, frame_release;
  frame_kind_t frame_kind;
  logic [47:0] frame_mac;
  logic [31:0] frame_ip;
  logic [15:0] frame_port;
  logic [10:0] frame_length;
  logic [15:0] frame_checksum;
  logic [11:0] buffer_addr;
  logic [7:0]  buffer_data;

  eth_rx_frame parser (
    .clk(sys_clk), .rst, .in_valid(frame_in_valid), .in_ready(frame_in_ready), .in_word(frame_in_word),
    .mac_address(active_mac), .ip_address(active_ip), .udp_port(active_port),
    .frame_valid, .frame_slot, .frame_kind, .frame_mac, .frame_ip, .frame_port,
    .frame_length, .frame_checksum, .frame_release,
    .read_addr(buffer_addr), .read_data(buffer_data), .busy_drops);

  // DISPATCH
  logic        arp_pending;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  logic        icmp_pending;

  wire head_arp  = frame_valid && frame_kind == FRAME_ARP;
  wire head_icmp = frame_valid && frame_kind == FRAME_ICMP;
  wire head_udp  = frame_valid && frame_kind == FRAME_UDP;

  // TRANSMIT ARBITER
  typedef enum logic [1:0] {GRANT_ARP, GRANT_ICMP} grant_t;
  grant_t      grant;
  logic        tx_start, tx_ready, tx_done, tx_busy;
  frame_kind_t tx_kind;
  logic [47:0] tx_mac;
  logic [31:0] tx_ip;
  logic [15:0] tx_port;
  logic [15:0] tx_checksum;
  logic [10:0] tx_length;
  logic [10:0] payload_offset;
  logic [7:0]  payload_data;

  always_ff @(posedge sys_clk) begin
    if (rst) begin
      arp_pending  <= 1'b0;
      icmp_pending <= 1'b0;
      tx_start     <= 1'b0;
      tx_busy      <= 1'b0;
      grant        <= GRANT_ARP;
    end else begin
      tx_start <= 1'b0;
      if (head_arp && !arp_pending) begin
        arp_pending <= 1'b1;
        arp_mac     <= frame_mac;
        arp_ip      <= frame_ip;
      end
      if (head_icmp) icmp_pending <= 1'b1;

      if (!tx_busy && tx_ready && !tx_start) begin
        if (arp_pending) begin
          grant    <= GRANT_ARP;
          tx_busy  <= 1'b1;
          tx_start <= 1'b1;
        end else if (icmp_pending) begin
          grant    <= GRANT_ICMP;
          tx_busy  <= 1'b1;
          tx_start <= 1'b1;
        end
      end

      if (tx_done) begin
        tx_busy <= 1'b0;
        if (grant == GRANT_ARP)  arp_pending  <= 1'b0;
        if (grant == GRANT_ICMP) icmp_pending <= 1'b0;
      end
    end
  end

  assign frame_release = (head_arp && !arp_pending) || (head_icmp && tx_done && grant == GRANT_ICMP)
                      || head_udp;
  assign config_quiet  = !tx_busy && !arp_pending && !icmp_pending && !frame_valid;

  always_comb begin
    tx_kind     = FRAME_ARP;
    tx_mac      = arp_mac;
    tx_ip       = arp_ip;
    tx_port     = '0;
    tx_checksum = '0;
    tx_length   = '0;
    if (grant == GRANT_ICMP) begin
      tx_kind     = FRAME_ICMP;
      tx_mac      = frame_mac;
      tx_ip       = frame_ip;
      tx_checksum = frame_checksum;
      tx_length   = frame_length;
    end
  end

  assign buffer_addr  = {frame_slot, payload_offset + 11'd38};
  assign payload_data = buffer_data;

  eth_tx transmit (
    .clk(sys_clk), .rst, .mac_address(active_mac), .ip_address(active_ip), .udp_port(active_port),
    .start(tx_start), .ready(tx_ready), .kind(tx_kind), .dst_mac(tx_mac), .dst_ip(tx_ip),
    .dst_port(tx_port), .icmp_checksum(tx_checksum), .payload_length(tx_length), .done(tx_done),
    .payload_offset, .payload_data, .tx_en, .tx_data, .frames_sent(tx_frames));

endmodule
