// Bridge logic behind the RGMII pin registers: MACs, ARP, ICMP echo and the host protocol.
module eth_core
  import fg_pkg::*;
  import eth_pkg::*;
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

  // GLOBAL RESET COPIES
  // The protocol and the result packer each take their own copy of the
  // global reset, so its wide fan-out starts beside them and not at the
  // clock block. A copy asserts with the global reset and releases a cycle
  // after it. The domain reset passes through ctrl_clk first and ends many
  // cycles later, so both units still see the global reset only inside rst.
  /* verilator lint_off PROCASSINIT */
  logic rst_global_protocol = 1'b1;
  logic rst_global_results = 1'b1;
  /* verilator lint_on PROCASSINIT */

  (* keep *) always_ff @(posedge sys_clk or posedge rst_global)
    if (rst_global) rst_global_protocol <= 1'b1;
    else            rst_global_protocol <= 1'b0;

  (* keep *) always_ff @(posedge sys_clk or posedge rst_global)
    if (rst_global) rst_global_results <= 1'b1;
    else            rst_global_results <= 1'b0;

`ifndef SYNTHESIS
  logic rst_last;

  always_ff @(posedge sys_clk) begin
    rst_last <= rst;
    if (rst_last && !rst && (rst_global_protocol || rst_global_results))
      $error("GLOBAL RESET COPY: the domain reset ended before a copy of the global reset");
  end
`endif

  // HOST PROTOCOL
  logic        request_release;
  logic [10:0] request_offset;
  logic [15:0] session;
  logic [7:0]  epoch;
  logic [47:0] host_mac;
  logic [31:0] host_ip;
  logic [15:0] host_port;
  logic        response_send, response_sent;
  logic [47:0] response_mac;
  logic [31:0] response_ip;
  logic [15:0] response_port;
  logic [10:0] response_length;
  logic [7:0]  response_data;
  logic        query_valid, query_ack, query_done, query_release;
  logic [15:0] query_sheet, query_index;
  logic [7:0]  query_status;
  word_addr_t  query_addr;
  logic [5:0]  query_records;
  logic [31:0] query_header [4];
  logic        protocol_busy;
  logic [3:0]  header_offset;
  logic [10:0] body_offset;
  logic        header_phase;

  wire head_arp  = frame_valid && frame_kind == FRAME_ARP;
  wire head_icmp = frame_valid && frame_kind == FRAME_ICMP;
  wire head_udp  = frame_valid && frame_kind == FRAME_UDP;

  logic table_refused;

  always_ff @(posedge sys_clk)
    if (rst)                table_refusals <= '0;
    else if (table_refused) table_refusals <= table_refusals + 1'b1;

  host_protocol protocol (
    .clk(sys_clk), .rst(rst_protocol), .rst_global(rst_global_protocol),
    .request_valid(head_udp), .request_mac(frame_mac), .request_ip(frame_ip),
    .request_port(frame_port), .request_length(frame_length), .request_release,
    .request_offset, .request_data(buffer_data),
    .session, .host_mac, .host_ip, .host_port, .epoch,
    .response_send, .response_sent, .response_mac, .response_ip, .response_port,
    .response_length, .header_offset, .body_offset, .header_phase,
    .payload_data(response_data),
    .reg_req_valid, .reg_req_ready, .reg_req_write, .reg_req_addr, .reg_req_wdata,
    .reg_resp_valid, .reg_resp_rdata,
    .mem_cmd_valid(host_cmd_valid), .mem_cmd_ready(host_cmd_ready), .mem_cmd(host_cmd),
    .mem_wr_valid(host_wr_valid), .mem_wr_ready(host_wr_ready), .mem_wr_data(host_wr_data),
    .mem_rd_valid(host_rd_valid), .mem_rd_data(host_rd_data), .mem_rd_last(host_rd_last),
    .table_live, .table_refused,
    .query_valid, .query_ack, .query_sheet, .query_index, .query_done, .query_status,
    .query_addr, .query_records, .query_header, .query_release,
    .busy(protocol_busy));

  // RESULTS
  logic        packet_send, packet_sent;
  logic [10:0] packet_length;
  logic [7:0]  packet_data;

  eth_results #(.REPEAT_CYCLES(RESULT_REPEAT), .IDLE_CLOSE_CYCLES(RESULT_IDLE_CLOSE)) results (
    .clk(sys_clk), .rst(rst_results), .rst_global(rst_global_results),
    .res_valid, .res_ready, .res_word, .res_last, .res_tag, .res_flush, .sched_idle,
    .ring_cmd_valid, .ring_cmd_ready, .ring_cmd, .ring_wr_valid, .ring_wr_ready, .ring_wr_data,
    .session, .epoch, .packet_send, .packet_sent, .packet_length,
    .header_offset, .body_offset(body_offset[9:0]), .header_phase,
    .payload_data(packet_data), .sheet_sent,
    .query_valid, .query_ack, .query_sheet, .query_index, .query_done, .query_status,
    .query_addr, .query_records, .query_header, .query_release,
    .records_sent, .ring_writes, .results_lost);

  // ARP AND ECHO
  logic        arp_pending;
  logic [47:0] arp_mac;
  logic [31:0] arp_ip;
  logic        icmp_pending;

  // TRANSMIT ARBITER
  // Responses first, then result packets, ARP replies and echo replies.
  // The grant rests on responses, the default of the field mux, so the ARP
  // branch below is entered only for an ARP reply.
  typedef enum logic [1:0] {GRANT_RESPONSE, GRANT_RESULT, GRANT_ARP, GRANT_ICMP} grant_t;
  grant_t      grant;
  logic        tx_start, tx_ready, tx_done, tx_busy;
  frame_kind_t tx_kind;
  logic [47:0] tx_mac;
  logic [31:0] tx_ip;
  logic [15:0] tx_port;
  logic [15:0] tx_checksum;
  logic [10:0] tx_length;
  logic [7:0]  payload_data;
  logic [7:0]  echo_data;

  always_ff @(posedge sys_clk) begin
    if (rst) begin
      arp_pending  <= 1'b0;
      icmp_pending <= 1'b0;
      tx_start     <= 1'b0;
      tx_busy      <= 1'b0;
      grant        <= GRANT_RESPONSE;
    end else begin
      tx_start <= 1'b0;
      if (head_arp && !arp_pending) begin
        arp_pending <= 1'b1;
        arp_mac     <= frame_mac;
        arp_ip      <= frame_ip;
      end
      if (head_icmp) icmp_pending <= 1'b1;

      if (!tx_busy && tx_ready && !tx_start) begin
        tx_busy  <= response_send || packet_send || arp_pending || icmp_pending;
        tx_start <= response_send || packet_send || arp_pending || icmp_pending;
        if (response_send)     grant <= GRANT_RESPONSE;
        else if (packet_send)  grant <= GRANT_RESULT;
        else if (arp_pending)  grant <= GRANT_ARP;
        else if (icmp_pending) grant <= GRANT_ICMP;
      end

      if (tx_done) begin
        tx_busy <= 1'b0;
        if (grant == GRANT_ARP)  arp_pending  <= 1'b0;
        if (grant == GRANT_ICMP) icmp_pending <= 1'b0;
      end
    end
  end

  assign response_sent = tx_done && grant == GRANT_RESPONSE;
  assign packet_sent   = tx_done && grant == GRANT_RESULT;
  assign frame_release = (head_arp && !arp_pending) || (head_icmp && tx_done && grant == GRANT_ICMP)
                      || (head_udp && request_release);
  assign config_quiet  = !tx_busy && !arp_pending && !icmp_pending && !protocol_busy;

  always_comb begin
    tx_kind      = FRAME_UDP;
    tx_mac       = response_mac;
    tx_ip        = response_ip;
    tx_port      = response_port;
    tx_checksum  = '0;
    tx_length    = response_length;
    payload_data = response_data;
    case (grant)
      GRANT_RESULT: begin
        tx_mac       = host_mac;
        tx_ip        = host_ip;
        tx_port      = host_port;
        tx_length    = packet_length;
        payload_data = packet_data;
      end
      GRANT_ARP: begin
        tx_kind = FRAME_ARP;
        tx_mac  = arp_mac;
        tx_ip   = arp_ip;
      end
      GRANT_ICMP: begin
        tx_kind      = FRAME_ICMP;
        tx_mac       = frame_mac;
        tx_ip        = frame_ip;
        tx_checksum  = frame_checksum;
        tx_length    = frame_length;
        payload_data = echo_data;
      end
      default: ;
    endcase
  end

  // The protocol reads the head datagram, and echo replies read their request.
  logic        echo_reading;
  logic [10:0] frame_offset;

  always_ff @(posedge sys_clk) echo_reading <= grant == GRANT_ICMP && tx_busy;

  assign buffer_addr = {frame_slot, echo_reading ? frame_offset : request_offset};

  always_ff @(posedge sys_clk) echo_data <= buffer_data;

  eth_tx transmit (
    .clk(sys_clk), .rst, .mac_address(active_mac), .ip_address(active_ip), .udp_port(active_port),
    .start(tx_start), .ready(tx_ready), .kind(tx_kind), .dst_mac(tx_mac), .dst_ip(tx_ip),
    .dst_port(tx_port), .icmp_checksum(tx_checksum), .payload_length(tx_length), .done(tx_done),
    .header_offset, .body_offset, .header_phase, .frame_offset, .payload_data, .tx_en, .tx_data,
    .frames_sent(tx_frames));

endmodule
