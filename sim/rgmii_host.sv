`timescale 1ns/1ps
// Host and PHY model on the RGMII pins: sends scripted frames and collects the board's frames.
module rgmii_host #(
  parameter real RX_DELAY_NS = 2.0,     // RXC delay that the PHY adds in RGMII-ID mode
  parameter real TX_DELAY_NS = 2.0,     // TXC delay inside the PHY
  parameter real PERIOD_NS   = 8.0
) (
  output logic       eth_rxc,
  output logic       eth_rx_ctl,
  output logic [3:0] eth_rxd,
  input  logic       eth_txc,
  input  logic       eth_tx_ctl,
  input  logic [3:0] eth_txd
);

  typedef logic [7:0] octets_t [$];

  // ADDRESSES
  logic [47:0] host_mac   = 48'h02_00_00_00_00_02;
  logic [31:0] host_ip    = 32'hC0A8_010A;
  logic [15:0] host_port  = 16'd50000;
  logic [47:0] board_mac  = 48'h02_00_00_00_00_01;
  logic [31:0] board_ip   = 32'hC0A8_0132;
  logic [15:0] board_port = 16'd18247;

  // COUNTS
  int frames_sent     = 0;
  int frames_received = 0;
  int fcs_errors      = 0;
  int gap_errors      = 0;
  int errors          = 0;

  // PHY CLOCK
  logic phy_clk = 1'b0;
  real  rx_delay = RX_DELAY_NS;
  real  tx_delay = TX_DELAY_NS;

  always #(PERIOD_NS / 2.0) phy_clk = ~phy_clk;
  always @(phy_clk) eth_rxc <= #(rx_delay) phy_clk;

  initial begin
    eth_rx_ctl = 1'b0;
    eth_rxd    = 4'h0;
  end

  // CRC AND CHECKSUM
  function automatic logic [31:0] crc32(input octets_t data);
    logic [31:0] crc = 32'hFFFFFFFF;
    foreach (data[i]) begin
      crc = crc ^ {24'd0, data[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hEDB88320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic logic [15:0] ones_sum(input octets_t data, input int first, input int count,
                                           input logic [31:0] start);
    logic [31:0] sum = start;
    for (int i = 0; i < count; i++)
      sum += (i % 2 == 0) ? {16'd0, data[first + i], 8'd0} : {24'd0, data[first + i]};
    while (sum[31:16] != 0) sum = {16'd0, sum[15:0]} + {16'd0, sum[31:16]};
    return sum[15:0];
  endfunction

  function automatic void put16(ref octets_t data, input logic [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref octets_t data, input logic [31:0] value);
    put16(data, value[31:16]);
    put16(data, value[15:0]);
  endfunction

  function automatic void put48(ref octets_t data, input logic [47:0] value);
    put16(data, value[47:32]);
    put32(data, value[31:0]);
  endfunction

  function automatic logic [15:0] get16(input octets_t data, input int at);
    return {data[at], data[at + 1]};
  endfunction

  function automatic logic [31:0] get32(input octets_t data, input int at);
    return {data[at], data[at + 1], data[at + 2], data[at + 3]};
  endfunction

  function automatic logic [47:0] get48(input octets_t data, input int at);
    return {get16(data, at), get32(data, at + 2)};
  endfunction

  // Pads to 60 bytes and appends the FCS.
  function automatic octets_t finish_frame(input octets_t frame);
    octets_t out = frame;
    logic [31:0] fcs;
    while (out.size() < 60) out.push_back(8'h00);
    fcs = crc32(out);
    for (int i = 0; i < 4; i++) out.push_back(fcs[8*i +: 8]);
    return out;
  endfunction

  function automatic octets_t ethernet_header(input logic [47:0] dst, input logic [15:0] ethertype);
    octets_t frame;
    put48(frame, dst);
    put48(frame, host_mac);
    put16(frame, ethertype);
    return frame;
  endfunction

  function automatic octets_t ipv4_frame(input logic [7:0] protocol, input octets_t body,
                                         input logic [31:0] dst_ip);
    octets_t frame = ethernet_header(board_mac, 16'h0800);
    logic [15:0] checksum;
    put16(frame, 16'h4500);
    put16(frame, 16'(20 + body.size()));
    put16(frame, 16'(frames_sent));
    put16(frame, 16'h4000);
    frame.push_back(8'd64);
    frame.push_back(protocol);
    put16(frame, 16'h0000);
    put32(frame, host_ip);
    put32(frame, dst_ip);
    checksum = ~ones_sum(frame, 14, 20, 0);
    frame[24] = checksum[15:8];
    frame[25] = checksum[7:0];
    foreach (body[i]) frame.push_back(body[i]);
    return frame;
  endfunction

  function automatic octets_t udp_frame(input octets_t payload, input bit with_checksum);
    octets_t segment;
    octets_t frame;
    logic [15:0] checksum;
    logic [31:0] pseudo;
    put16(segment, host_port);
    put16(segment, board_port);
    put16(segment, 16'(8 + payload.size()));
    put16(segment, 16'h0000);
    foreach (payload[i]) segment.push_back(payload[i]);
    if (with_checksum) begin
      pseudo = {16'd0, host_ip[31:16]} + {16'd0, host_ip[15:0]} + {16'd0, board_ip[31:16]}
             + {16'd0, board_ip[15:0]} + 32'd17 + 32'(segment.size());
      checksum = ~ones_sum(segment, 0, segment.size(), pseudo);
      if (checksum == 16'h0000) checksum = 16'hFFFF;
      segment[6] = checksum[15:8];
      segment[7] = checksum[7:0];
    end
    frame = ipv4_frame(8'd17, segment, board_ip);
    return finish_frame(frame);
  endfunction

  function automatic octets_t arp_request(input logic [31:0] target);
    octets_t frame = ethernet_header(48'hFFFF_FFFF_FFFF, 16'h0806);
    put16(frame, 16'h0001);
    put16(frame, 16'h0800);
    put16(frame, 16'h0604);
    put16(frame, 16'h0001);
    put48(frame, host_mac);
    put32(frame, host_ip);
    put48(frame, 48'h0);
    put32(frame, target);
    return finish_frame(frame);
  endfunction

  function automatic octets_t echo_request(input logic [15:0] identifier, input logic [15:0] echo_sequence,
                                           input int data_bytes);
    octets_t body;
    logic [15:0] checksum;
    put16(body, 16'h0800);
    put16(body, 16'h0000);
    put16(body, identifier);
    put16(body, echo_sequence);
    for (int i = 0; i < data_bytes; i++) body.push_back(8'(i * 7 + 3));
    checksum = ~ones_sum(body, 0, body.size(), 0);
    body[2] = checksum[15:8];
    body[3] = checksum[7:0];
    return finish_frame(ipv4_frame(8'd1, body, board_ip));
  endfunction

  // SEND
  // Drives one frame (with FCS, without preamble) and the gap after it.
  task automatic send_frame(input octets_t frame);
    octets_t wire_bytes;
    for (int i = 0; i < 7; i++) wire_bytes.push_back(8'h55);
    wire_bytes.push_back(8'hD5);
    foreach (frame[i]) wire_bytes.push_back(frame[i]);
    foreach (wire_bytes[i]) begin
      @(posedge phy_clk);
      eth_rx_ctl <= 1'b1;
      eth_rxd    <= wire_bytes[i][3:0];
      @(negedge phy_clk);
      eth_rx_ctl <= 1'b1;
      eth_rxd    <= wire_bytes[i][7:4];
    end
    @(posedge phy_clk);
    eth_rx_ctl <= 1'b0;
    eth_rxd    <= 4'h0;
    repeat (12) @(posedge phy_clk);
    frames_sent++;
  endtask

  // RECEIVE
  // Every good frame from the board is queued whole, without preamble and FCS.
  logic [7:0] received_bytes [$];
  int         received_lengths [$];
  logic [7:0] tx_byte_low;
  logic       tx_en_rise;
  logic       tx_active = 1'b0;
  octets_t    tx_current;
  int         tx_idle_bytes = 100;

  always @(posedge eth_txc) begin
    #(tx_delay);
    tx_byte_low = {4'h0, eth_txd};
    tx_en_rise  = eth_tx_ctl;
  end

  always @(negedge eth_txc) begin
    #(tx_delay);
    if (tx_en_rise) begin
      if (!tx_active && tx_idle_bytes < 12) begin
        $display("%t rgmii_host: gap of %0d bytes before a frame", $realtime, tx_idle_bytes);
        gap_errors++;
      end
      tx_active = 1'b1;
      tx_current.push_back({eth_txd, tx_byte_low[3:0]});
      tx_idle_bytes = 0;
    end else begin
      if (tx_active) take_frame(tx_current);
      tx_active = 1'b0;
      tx_current = {};
      tx_idle_bytes++;
    end
  end

  function automatic void take_frame(input octets_t wire_bytes);
    int start = 0;
    octets_t frame;
    logic [31:0] fcs;
    while (start < wire_bytes.size() && wire_bytes[start] == 8'h55) start++;
    if (start != 7 || start >= wire_bytes.size() || wire_bytes[start] != 8'hD5) begin
      $display("%t rgmii_host: bad preamble %p", $realtime, wire_bytes);
      fcs_errors++;
      return;
    end
    for (int i = start + 1; i < wire_bytes.size(); i++) frame.push_back(wire_bytes[i]);
    if (frame.size() < 64) begin
      $display("%t rgmii_host: runt of %0d bytes from the board", $realtime, frame.size());
      fcs_errors++;
      return;
    end
    for (int i = 0; i < 4; i++) fcs[8*i +: 8] = frame[frame.size() - 4 + i];
    repeat (4) void'(frame.pop_back());
    if (crc32(frame) != fcs) begin
      $display("%t rgmii_host: bad FCS from the board", $realtime);
      fcs_errors++;
      return;
    end
    foreach (frame[i]) received_bytes.push_back(frame[i]);
    received_lengths.push_back(frame.size());
    frames_received++;
  endfunction

  // Oldest received frame, or an empty queue after the time-out.
  task automatic next_frame(input int timeout_ns, output octets_t frame);
    int waited = 0;
    frame = {};
    while (received_lengths.size() == 0 && waited < timeout_ns) begin
      #(100);
      waited += 100;
    end
    if (received_lengths.size() == 0) return;
    repeat (received_lengths.pop_front()) frame.push_back(received_bytes.pop_front());
  endtask

endmodule
