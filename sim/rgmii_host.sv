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

  // ARP AND ICMP ECHO FROM ANY STATION
  // Requests from a given station, and the answers that RFC 826, RFC 792 and
  // RFC 791 require of the board, without padding and FCS. The IPv4 header of
  // an answer has identification 0, DF set and TTL 64, as the host protocol
  // note fixes the fields that RFC 791 leaves to the sender.
  function automatic octets_t arp_frame(input logic [15:0] opcode, input logic [47:0] sender_mac,
                                        input logic [31:0] sender_ip, input logic [47:0] target_mac,
                                        input logic [31:0] target_ip, input logic [47:0] dst_mac);
    octets_t frame;
    put48(frame, dst_mac);
    put48(frame, sender_mac);
    put16(frame, 16'h0806);
    put16(frame, 16'h0001);
    put16(frame, 16'h0800);
    put16(frame, 16'h0604);
    put16(frame, opcode);
    put48(frame, sender_mac);
    put32(frame, sender_ip);
    put48(frame, target_mac);
    put32(frame, target_ip);
    return frame;
  endfunction

  function automatic octets_t arp_request_from(input logic [47:0] sender_mac, input logic [31:0] sender_ip,
                                               input logic [31:0] target_ip);
    return finish_frame(arp_frame(16'h0001, sender_mac, sender_ip, 48'h0, target_ip, 48'hFFFF_FFFF_FFFF));
  endfunction

  function automatic octets_t arp_reply_expected(input logic [47:0] requester_mac, input logic [31:0] requester_ip);
    return arp_frame(16'h0002, board_mac, board_ip, requester_mac, requester_ip, requester_mac);
  endfunction

  function automatic octets_t ipv4_packet(input logic [47:0] src_mac, input logic [31:0] src_ip,
                                          input logic [47:0] dst_mac, input logic [31:0] dst_ip,
                                          input logic [15:0] identification, input logic [15:0] flags,
                                          input logic [7:0] protocol, input octets_t body);
    octets_t frame;
    logic [15:0] checksum;
    put48(frame, dst_mac);
    put48(frame, src_mac);
    put16(frame, 16'h0800);
    put16(frame, 16'h4500);
    put16(frame, 16'(20 + body.size()));
    put16(frame, identification);
    put16(frame, flags);
    frame.push_back(8'd64);
    frame.push_back(protocol);
    put16(frame, 16'h0000);
    put32(frame, src_ip);
    put32(frame, dst_ip);
    checksum = ~ones_sum(frame, 14, 20, 0);
    frame[24] = checksum[15:8];
    frame[25] = checksum[7:0];
    foreach (body[i]) frame.push_back(body[i]);
    return frame;
  endfunction

  function automatic octets_t icmp_message(input logic [7:0] icmp_type, input logic [15:0] identifier,
                                           input logic [15:0] echo_sequence, input octets_t data);
    octets_t body;
    logic [15:0] checksum;
    body.push_back(icmp_type);
    body.push_back(8'h00);
    put16(body, 16'h0000);
    put16(body, identifier);
    put16(body, echo_sequence);
    foreach (data[i]) body.push_back(data[i]);
    checksum = ~ones_sum(body, 0, body.size(), 0);
    body[2] = checksum[15:8];
    body[3] = checksum[7:0];
    return body;
  endfunction

  // The request carries no DF and the frame count as identification.
  function automatic octets_t echo_request_from(input logic [47:0] sender_mac, input logic [31:0] sender_ip,
                                                input logic [31:0] dst_ip, input logic [15:0] identifier,
                                                input logic [15:0] echo_sequence, input octets_t data);
    return finish_frame(ipv4_packet(sender_mac, sender_ip, board_mac, dst_ip, 16'(frames_sent), 16'h0000, 8'd1,
                                    icmp_message(8'd8, identifier, echo_sequence, data)));
  endfunction

  function automatic octets_t echo_reply_expected(input logic [47:0] requester_mac, input logic [31:0] requester_ip,
                                                  input logic [15:0] identifier, input logic [15:0] echo_sequence,
                                                  input octets_t data);
    return ipv4_packet(board_mac, board_ip, requester_mac, requester_ip, 16'h0000, 16'h4000, 8'd1,
                       icmp_message(8'd0, identifier, echo_sequence, data));
  endfunction

  // A frame from the board against the expected one. A frame is at least 60
  // bytes before the FCS, and bytes after the ARP message or the IPv4 total
  // length are padding, which no standard fixes, so they are not compared.
  // Returns the number of faults, each printed.
  function automatic int compare_frame(input octets_t got, input octets_t expected, input string what);
    int faults = 0;
    int length = expected.size() < 60 ? 60 : expected.size();
    if (got.size() < length) begin
      $display("%t rgmii_host: %s is %0d bytes without FCS, at least %0d expected", $realtime, what, got.size(),
               length);
      faults++;
    end else if (got.size() > length)
      $display("%t rgmii_host: %s has %0d bytes of padding after its %0d bytes", $realtime, what,
               got.size() - expected.size(), expected.size());
    foreach (expected[i])
      if (i >= got.size() || got[i] !== expected[i]) begin
        faults++;
        if (faults <= 8)
          $display("%t rgmii_host: %s byte %0d is %02h, expected %02h", $realtime, what, i,
                   i < got.size() ? got[i] : 8'hxx, expected[i]);
      end
    return faults;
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

  // HOST PROTOCOL
  // Sorting of the board's datagrams starts with start_protocol, so a
  // testbench that reads frames itself keeps them all.
  localparam logic [15:0] MAGIC = 16'h4647;
  localparam logic [7:0] OP_OPEN_SESSION  = 8'h01;
  localparam logic [7:0] OP_RESULT_RESEND = 8'h06;
  localparam logic [7:0] OP_RESULT_ACK    = 8'h07;
  localparam logic [7:0] OP_RESULT_DATA   = 8'h40;
  localparam logic [7:0] OP_RESULT_END    = 8'h41;

  int          response_timeout_ns = 100000;
  int          max_attempts = 4;
  int          retries = 0;
  int          drop_responses = 0;      // responses to lose before the next one is taken
  int          end_repeats = 0;
  logic [15:0] session = 16'd1;
  logic [15:0] next_sequence = 16'd1;
  logic [7:0]  epoch = 8'd0;
  bit          epoch_known = 1'b0;
  bit          raw_packets = 1'b0;      // send script packets without filling session and sequence
  string       out_dir = ".";

  octets_t     last_request;
  octets_t     last_response;
  logic [7:0]  response_bytes [$];
  int          response_lengths [$];
  logic [7:0]  other_bytes [$];
  int          other_lengths [$];
  logic [7:0]  packet_bytes [longint][$];  // result packets by {sheet, index}
  bit          packet_drops [longint];
  int          sheet_end_index [int];
  bit          drop_results = 1'b0;     // every result packet is lost
  int          responses_seen = 0;
  int          pushes_seen = 0;
  octets_t     first_response;

  typedef struct {
    logic [7:0]  opcode;
    logic [7:0]  flags;
    logic [15:0] sheet;
    logic [15:0] index;
    logic [15:0] count;
    logic [15:0] records;
  } push_t;
  push_t       push_log [$];

  // Requests to the testbench from "board" script lines, served by the testbench.
  string       board_request;
  bit          board_busy = 1'b0;

  function automatic longint packet_key(input int sheet, input int index);
    return (longint'(sheet) << 16) | longint'(index);
  endfunction

  function automatic void fail(input string message);
    errors++;
    $display("%t rgmii_host ERROR: %s", $realtime, message);
  endfunction

  task automatic start_protocol();
    fork
      forever begin
        octets_t frame;
        octets_t payload;
        next_frame(1000000, frame);
        if (frame.size() >= 42 && get16(frame, 12) == 16'h0800 && frame[23] == 8'd17
            && get16(frame, 36) == host_port) begin
          for (int i = 42; i < 34 + int'(get16(frame, 38)); i++) payload.push_back(frame[i]);
          if (payload.size() >= 16 && get16(payload, 0) == MAGIC
              && (payload[6] == OP_RESULT_DATA || payload[6] == OP_RESULT_END))
            take_result(payload);
          else begin
            foreach (payload[i]) response_bytes.push_back(payload[i]);
            response_lengths.push_back(payload.size());
            responses_seen++;
          end
        end else if (frame.size() != 0) begin
          foreach (frame[i]) other_bytes.push_back(frame[i]);
          other_lengths.push_back(frame.size());
        end
      end
    join_none
  endtask

  // Frames other than datagrams to the host port, once sorting has started.
  task automatic next_other_frame(input int timeout_ns, output octets_t frame);
    int waited = 0;
    frame = {};
    while (other_lengths.size() == 0 && waited < timeout_ns) begin
      #(100);
      waited += 100;
    end
    if (other_lengths.size() == 0) return;
    repeat (other_lengths.pop_front()) frame.push_back(other_bytes.pop_front());
  endtask

  // Result packets are kept by sheet and index, the first copy of each.
  function automatic void take_result(input octets_t payload);
    int sheet = int'(get16(payload, 4));
    int index = int'(get16(payload, 12));
    int count = int'(get16(payload, 8));
    longint key = packet_key(sheet, index);
    push_t push;
    if (drop_results) return;
    pushes_seen++;
    push.opcode  = payload[6];
    push.flags   = payload[7];
    push.sheet   = get16(payload, 4);
    push.index   = get16(payload, 12);
    push.count   = get16(payload, 14);
    push.records = get16(payload, 8);
    push_log.push_back(push);
    if (payload.size() != 16 + 32 * count) begin
      fail($sformatf("result packet sheet %0d index %0d: %0d records in %0d bytes", sheet, index,
                     count, payload.size()));
      return;
    end
    if (packet_drops.exists(key)) begin
      packet_drops.delete(key);
      $display("%t rgmii_host: result packet sheet %0d index %0d dropped", $realtime, sheet, index);
      return;
    end
    if (payload[6] == OP_RESULT_END) begin
      if (payload[7][0]) end_repeats++;
      if (get16(payload, 14) != 16'(index + 1))
        fail($sformatf("end packet of sheet %0d: index %0d, %0d packets", sheet, index, get16(payload, 14)));
      sheet_end_index[sheet] = index;
    end
    if (!packet_bytes.exists(key)) packet_bytes[key] = payload;
  endfunction

  // A request is sent, and repeated with the same sequence number until its
  // response arrives. Returns the response, or an empty one.
  task automatic transact(input octets_t request, output octets_t response);
    int attempts = 0;
    bit done = 1'b0;
    response = {};
    last_request = request;
    while (!done && attempts < max_attempts) begin
      realtime give_up;
      attempts++;
      if (attempts > 1) retries++;
      send_frame(udp_frame(request, 1'b1));
      give_up = $realtime + response_timeout_ns * 1.0;
      while (!done && $realtime < give_up) begin
        octets_t candidate;
        if (response_lengths.size() == 0) begin
          #(200);
          continue;
        end
        repeat (response_lengths.pop_front()) candidate.push_back(response_bytes.pop_front());
        if (!answers(request, candidate)) continue;
        if (drop_responses > 0) begin
          drop_responses--;
          $display("%t rgmii_host: response to sequence %0d dropped", $realtime, get16(request, 4));
          continue;
        end
        response = candidate;
        done = 1'b1;
      end
    end
    last_response = response;
    if (!done) begin
      fail($sformatf("no response to opcode %02h sequence %0d after %0d attempts", request[0],
                     get16(request, 4), attempts));
      return;
    end
    if (epoch_known && response[11] != epoch)
      $display("%t rgmii_host: reset epoch %0d, was %0d", $realtime, response[11], epoch);
    epoch = response[11];
    epoch_known = 1'b1;
  endtask

  // A response answers a request with the same session, sequence number and opcode.
  function automatic bit answers(input octets_t request, input octets_t response);
    return response.size() >= 16 && get16(response, 0) == MAGIC && get16(response, 2) == get16(request, 2)
        && get16(response, 4) == get16(request, 4) && response[6] == (request[6] | 8'h80);
  endfunction

  // Request with the 16-byte header of the host protocol.
  function automatic octets_t request_bytes(input logic [7:0] opcode, input logic [7:0] flags,
                                            input logic [15:0] length, input logic [31:0] address,
                                            input logic [31:0] words [$]);
    octets_t body;
    put16(body, MAGIC);
    put32(body, 32'h0);
    body.push_back(opcode);
    body.push_back(flags);
    put16(body, length);
    put16(body, 16'h0);
    put32(body, address);
    foreach (words[i]) put32(body, words[i]);
    return body;
  endfunction

  // Session and sequence are filled in, and the sequence moves on.
  function automatic octets_t stamp(input octets_t request);
    octets_t out = request;
    while (out.size() < 16) out.push_back(8'h00);
    out[2] = session[15:8];
    out[3] = session[7:0];
    out[4] = next_sequence[15:8];
    out[5] = next_sequence[7:0];
    next_sequence++;
    return out;
  endfunction

  task automatic request(input octets_t body, input logic [7:0] expect_status, output octets_t response);
    transact(stamp(body), response);
    if (response.size() != 0 && response[10] != expect_status)
      fail($sformatf("opcode %02h sequence %0d: status %02h, expected %02h", body[6],
                     get16(response, 4), response[10], expect_status));
  endtask

  task automatic open_session(input logic [15:0] new_session);
    octets_t body;
    octets_t response;
    session = new_session;
    body = request_bytes(OP_OPEN_SESSION, 8'h00, 16'd0, 32'h0, '{});
    request(body, 8'h00, response);
  endtask

  task automatic resend(input int sheet, input int index);
    octets_t body;
    octets_t response;
    body = request_bytes(OP_RESULT_RESEND, 8'h00, 16'd0, {16'(sheet), 16'(index)}, '{});
    request(body, 8'h00, response);
    if (response.size() > 16) begin
      octets_t packet;
      for (int i = 16; i < response.size(); i++) packet.push_back(response[i]);
      if (packet[7][0]) fail("resent packet has REPEAT set");
      take_result(packet);
    end
  endtask

  task automatic ack_sheet(input int sheet);
    octets_t body;
    octets_t response;
    body = request_bytes(OP_RESULT_ACK, 8'h00, 16'd0, {16'(sheet), 16'd0}, '{});
    request(body, 8'h00, response);
  endtask

  // RESULT FILES
  // Asks for every missing packet of the sheet, then writes its records in
  // the model's record file format and compares that file with the expected one.
  task automatic collect_sheet(input int sheet, input int timeout_us);
    realtime give_up = $realtime + timeout_us * 1000.0;
    while (!sheet_end_index.exists(sheet) && $realtime < give_up) #(1000);
    if (!sheet_end_index.exists(sheet)) begin
      fail($sformatf("no end packet of sheet %0d", sheet));
      return;
    end
    for (int index = 0; index <= sheet_end_index[sheet]; index++)
      if (!packet_bytes.exists(packet_key(sheet, index))) begin
        $display("%t rgmii_host: sheet %0d packet %0d missing, asking again", $realtime, sheet, index);
        resend(sheet, index);
      end
  endtask

  function automatic void write_records(input int sheet, input string path);
    int handle = $fopen(path, "w");
    if (handle == 0) begin
      fail($sformatf("cannot write %s", path));
      return;
    end
    for (int index = 0; sheet_end_index.exists(sheet) && index <= sheet_end_index[sheet]; index++) begin
      longint key = packet_key(sheet, index);
      if (!packet_bytes.exists(key)) begin
        $fdisplay(handle, "missing packet %0d", index);
        continue;
      end
      for (int r = 0; r < int'(get16(packet_bytes[key], 8)); r++) begin
        string line = "";
        for (int w = 0; w < 8; w++)
          line = {line, (w == 0) ? "" : " ", $sformatf("%08x", get32(packet_bytes[key], 16 + 32 * r + 4 * w))};
        $fdisplay(handle, "%s", line);
      end
    end
    $fclose(handle);
  endfunction

  function automatic void compare_files(input string actual, input string expected);
    int got = $fopen(actual, "r");
    int want = $fopen(expected, "r");
    string got_line, want_line;
    int line = 0;
    if (got == 0 || want == 0) begin
      fail($sformatf("cannot open %s or %s", actual, expected));
      return;
    end
    while (1) begin
      int got_count = $fgets(got_line, got);
      int want_count = $fgets(want_line, want);
      line++;
      if (got_count == 0 && want_count == 0) break;
      if (got_line != want_line) begin
        int column = 0;
        while (column < got_line.len() && column < want_line.len() && got_line[column] == want_line[column])
          column++;
        fail($sformatf("%s differs from %s at line %0d column %0d: got \"%s\", expected \"%s\"",
                       actual, expected, line, column + 1, strip(got_line), strip(want_line)));
        break;
      end
    end
    $fclose(got);
    $fclose(want);
  endfunction

  function automatic string strip(input string text);
    if (text.len() > 0 && text[text.len() - 1] == "\n") return text.substr(0, text.len() - 2);
    return text;
  endfunction

  // SCRIPT
  // Lines of hex bytes form a UDP payload, and "--" sends it. Directives:
  //   wait_response [STATUS]    wait for the last request's response, retrying on time-out
  //   expect_data HEX...        compare the response bytes after its 16-byte header
  //   drop_response             lose the next response to force a retry
  //   duplicate                 send the last request again at once
  //   drop_result SHEET INDEX   lose the first copy of that result packet
  //   expect_no_response US     no response may arrive for US microseconds
  //   session N | sequence N    set the session or the next sequence number
  //   raw on|off                send packets without filling session and sequence
  //   open_session N            open session N
  //   expect_results SHEET FILE collect the sheet, write its records and compare with FILE
  //   ack SHEET                 acknowledge the sheet
  //   wait_us N | wait_ms N
  //   expect_response KEY=VALUE...   take the next response and compare its fields
  //   expect_no_frame US        no response and no result packet for US microseconds
  //   expect_pushes US ; SPEC ; forbid SPEC   result packets seen or not seen
  //   drop_results on|off       lose every result packet
  //   board TEXT                hand TEXT to the testbench and wait until it is done
  task automatic run_script(input string path);
    int handle = $fopen(path, "r");
    string text;
    octets_t packet;
    octets_t response;
    int line_number = 0;
    bit pending = 1'b0;
    first_response = {};
    push_log = {};
    if (handle == 0) begin
      fail($sformatf("cannot open script %s", path));
      return;
    end
    while ($fgets(text, handle) != 0) begin
      string word;
      string argument;
      string argument2;
      int value;
      int value2;
      int count;
      line_number++;
      text = strip(text);
      if (text.len() == 0 || text[0] == "#") continue;
      count = $sscanf(text, "%s %s %s", word, argument, argument2);
      if (word == "--") begin
        if (pending) begin
          if (!raw_packets) packet = stamp(packet);
          last_request = packet;
          send_frame(udp_frame(packet, 1'b1));
        end
        packet = {};
        pending = 1'b0;
      end else if (word == "wait_response") begin
        logic [7:0] want = 8'h00;
        if (count > 1) void'($sscanf(argument, "%h", want));
        await_response(want);
      end else if (word == "expect_data") begin
        octets_t expected = parse_hex(text.substr(12, text.len() - 1));
        for (int i = 0; i < expected.size(); i++)
          if (16 + i >= last_response.size() || last_response[16 + i] != expected[i]) begin
            fail($sformatf("script line %0d: response byte %0d differs", line_number, 16 + i));
            break;
          end
      end else if (word == "drop_response") begin
        drop_responses++;
      end else if (word == "duplicate") begin
        send_frame(udp_frame(last_request, 1'b1));
      end else if (word == "drop_result") begin
        void'($sscanf(argument, "%d", value));
        void'($sscanf(argument2, "%d", value2));
        packet_drops[packet_key(value, value2)] = 1'b1;
      end else if (word == "expect_no_response") begin
        void'($sscanf(argument, "%d", value));
        #(value * 1000.0);
        if (response_lengths.size() != 0) begin
          fail($sformatf("script line %0d: unexpected response", line_number));
          response_lengths.delete();
          response_bytes.delete();
        end
      end else if (word == "session") begin
        void'($sscanf(argument, "%d", value));
        session = 16'(value);
      end else if (word == "sequence") begin
        void'($sscanf(argument, "%d", value));
        next_sequence = 16'(value);
      end else if (word == "raw") begin
        raw_packets = argument == "on";
      end else if (word == "open_session") begin
        void'($sscanf(argument, "%d", value));
        open_session(16'(value));
      end else if (word == "expect_results") begin
        void'($sscanf(argument, "%d", value));
        collect_sheet(value, 20000);
        write_records(value, $sformatf("%s/records_sheet%0d.out", out_dir, value));
        compare_files($sformatf("%s/records_sheet%0d.out", out_dir, value), argument2);
      end else if (word == "expect_response") begin
        expect_response(text, line_number);
      end else if (word == "expect_no_frame") begin
        int before_responses = responses_seen;
        int before_pushes = pushes_seen;
        void'($sscanf(argument, "%d", value));
        #(value * 1000.0);
        if (responses_seen != before_responses || pushes_seen != before_pushes)
          fail($sformatf("script line %0d: a frame arrived in %0d us", line_number, value));
      end else if (word == "expect_pushes") begin
        expect_pushes(text, line_number);
      end else if (word == "drop_results") begin
        drop_results = argument == "on";
      end else if (word == "back_to_back") begin
        // Requests are always sent with the minimum gap and without waiting.
      end else if (word == "board") begin
        board_request = text.substr(6, text.len() - 1);
        board_busy = 1'b1;
        while (board_busy) #(100);
      end else if (word == "ack") begin
        void'($sscanf(argument, "%d", value));
        ack_sheet(value);
      end else if (word == "wait_us" || word == "wait_ms") begin
        void'($sscanf(argument, "%d", value));
        #(value * (word == "wait_ms" ? 1000000.0 : 1000.0));
      end else begin
        octets_t bytes = parse_hex(text);
        if (bytes.size() == 0) fail($sformatf("script %s line %0d not understood: %s", path, line_number, text));
        foreach (bytes[i]) packet.push_back(bytes[i]);
        pending = 1'b1;
      end
    end
    $fclose(handle);
  endtask

  // Waits for the response to the last request, repeating the request on time-out.
  task automatic await_response(input logic [7:0] expect_status);
    octets_t request_copy = last_request;
    octets_t response;
    realtime give_up = $realtime + response_timeout_ns * 1.0;
    bit done = 1'b0;
    int attempts = 1;
    while (!done) begin
      octets_t candidate;
      if ($realtime >= give_up) begin
        if (attempts == max_attempts) break;
        attempts++;
        retries++;
        send_frame(udp_frame(request_copy, 1'b1));
        give_up = $realtime + response_timeout_ns * 1.0;
      end
      if (response_lengths.size() == 0) begin
        #(200);
        continue;
      end
      repeat (response_lengths.pop_front()) candidate.push_back(response_bytes.pop_front());
      if (!answers(request_copy, candidate)) continue;
      if (drop_responses > 0) begin
        drop_responses--;
        $display("%t rgmii_host: response to sequence %0d dropped", $realtime, get16(request_copy, 4));
        continue;
      end
      response = candidate;
      done = 1'b1;
    end
    last_response = response;
    if (!done) begin
      fail($sformatf("no response to sequence %0d after %0d attempts", get16(request_copy, 4), attempts));
      return;
    end
    if (response[10] != expect_status)
      fail($sformatf("sequence %0d: status %02h, expected %02h", get16(response, 4), response[10], expect_status));
    epoch = response[11];
    epoch_known = 1'b1;
  endtask

  function automatic void split(input string text, ref string tokens [$]);
    string token = "";
    tokens = {};
    for (int i = 0; i <= text.len(); i++) begin
      if (i == text.len() || text[i] == " ") begin
        if (token.len() != 0) tokens.push_back(token);
        token = "";
      end else begin
        token = {token, string'(text[i])};
      end
    end
  endfunction

  function automatic bit field(input string token, output string key, output string value);
    for (int i = 0; i < token.len(); i++)
      if (token[i] == "=") begin
        key = token.substr(0, i - 1);
        value = token.substr(i + 1, token.len() - 1);
        return 1'b1;
      end
    return 1'b0;
  endfunction

  function automatic int decimal(input string text);
    int value = 0;
    void'($sscanf(text, "%d", value));
    return value;
  endfunction

  function automatic int hex(input string text);
    int value = 0;
    void'($sscanf(text, "%h", value));
    return value;
  endfunction

  // Takes the next response and compares the fields named on the line.
  task automatic expect_response(input string text, input int line_number);
    string tokens [$];
    octets_t response;
    realtime give_up = $realtime + 2000000.0;
    while (response_lengths.size() == 0 && $realtime < give_up) #(200);
    if (response_lengths.size() == 0) begin
      fail($sformatf("script line %0d: no response", line_number));
      return;
    end
    repeat (response_lengths.pop_front()) response.push_back(response_bytes.pop_front());
    if (first_response.size() == 0) first_response = response;
    split(text, tokens);
    foreach (tokens[i]) begin
      string key, value;
      bit ok = 1'b1;
      if (!field(tokens[i], key, value)) continue;
      case (key)
        "session":  ok = get16(response, 2) == 16'(decimal(value));
        "sequence": ok = get16(response, 4) == 16'(decimal(value));
        "opcode":   ok = response[6] == 8'(hex(value));
        "status": begin
          string options [$];
          string option = "";
          ok = 1'b0;
          for (int c = 0; c <= value.len(); c++)
            if (c == value.len() || value[c] == "|") begin
              ok |= response[10] == 8'(hex(option));
              option = "";
            end else begin
              option = {option, string'(value[c])};
            end
        end
        "epoch":    ok = response[11] == 8'(decimal(value));
        "length":   ok = get16(response, 8) == 16'(decimal(value));
        "data":     ok = response.size() >= 20 && get32(response, 16) == 32'(hex(value));
        "data_not": ok = response.size() >= 20 && get32(response, 16) != 32'(hex(value));
        "same_as":  ok = response == first_response;
        "packet_opcode":  ok = response.size() >= 32 && response[22] == 8'(hex(value));
        "packet_sheet":   ok = response.size() >= 32 && get16(response, 20) == 16'(decimal(value));
        "packet_index":   ok = response.size() >= 32 && get16(response, 28) == 16'(decimal(value));
        "packet_count":   ok = response.size() >= 32 && get16(response, 30) == 16'(decimal(value));
        "packet_records": ok = response.size() >= 32 && get16(response, 24) == 16'(decimal(value))
                            && response.size() == 32 + 32 * decimal(value);
        "drop": ;
        default: fail($sformatf("script line %0d: unknown field %s", line_number, key));
      endcase
      if (!ok) fail($sformatf("script line %0d: %s differs in response %p", line_number, tokens[i], response));
    end
    epoch = response[11];
    push_log = {};
  endtask

  function automatic bit push_matches(input push_t push, input string tokens [$], input int first,
                                      input int last);
    for (int i = first; i <= last; i++) begin
      string key, value;
      if (!field(tokens[i], key, value)) continue;
      case (key)
        "opcode":  if (push.opcode != 8'(hex(value))) return 1'b0;
        "flags":   if (push.flags != 8'(hex(value))) return 1'b0;
        "sheet":   if (push.sheet != 16'(decimal(value))) return 1'b0;
        "index":   if (push.index != 16'(decimal(value))) return 1'b0;
        "count":   if (push.count != 16'(decimal(value))) return 1'b0;
        "records": if (push.records != 16'(decimal(value))) return 1'b0;
        default: ;
      endcase
    end
    return 1'b1;
  endfunction

  // expect_pushes US ; SPEC ; SPEC ; forbid SPEC: every SPEC arrives within US
  // microseconds, counting pushes since the last response was taken, and no
  // forbidden one arrives in that time.
  task automatic expect_pushes(input string text, input int line_number);
    string tokens [$];
    int starts [$];
    int window;
    bit any_forbid = 1'b0;
    realtime give_up;
    split(text, tokens);
    window = decimal(tokens[1]);
    give_up = $realtime + window * 1000.0;
    foreach (tokens[i]) if (tokens[i] == ";") starts.push_back(i + 1);
    foreach (starts[k]) if (tokens[starts[k]] == "forbid") any_forbid = 1'b1;
    while ($realtime < give_up) begin
      bit all_found = 1'b1;
      foreach (starts[k]) begin
        int last = (k + 1 < starts.size()) ? starts[k + 1] - 2 : tokens.size() - 1;
        bit found = 1'b0;
        if (tokens[starts[k]] == "forbid") continue;
        foreach (push_log[p]) found |= push_matches(push_log[p], tokens, starts[k], last);
        all_found &= found;
      end
      if (all_found && !any_forbid) break;
      #(1000);
    end
    foreach (starts[k]) begin
      int last = (k + 1 < starts.size()) ? starts[k + 1] - 2 : tokens.size() - 1;
      bit found = 1'b0;
      bit forbidden = tokens[starts[k]] == "forbid";
      foreach (push_log[p]) found |= push_matches(push_log[p], tokens, starts[k] + int'(forbidden), last);
      if (found == forbidden)
        fail($sformatf("script line %0d: push %s %s", line_number, forbidden ? "forbidden but seen:" : "missing:",
                       tokens[starts[k]]));
    end
    push_log = {};
  endtask

  function automatic octets_t parse_hex(input string text);
    octets_t bytes;
    int position = 0;
    while (position < text.len()) begin
      int value;
      while (position < text.len() && (text[position] == " " || text[position] == "\t")) position++;
      if (position >= text.len()) break;
      if (position + 1 >= text.len() || $sscanf(text.substr(position, position + 1), "%h", value) != 1) begin
        bytes = {};
        return bytes;
      end
      bytes.push_back(8'(value));
      position += 2;
    end
    return bytes;
  endfunction

endmodule
