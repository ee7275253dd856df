// Receive frame parser in sys_clk: filters ARP, ICMP echo and UDP frames into two buffer slots.
module eth_rx_frame
  import eth_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // receive FIFO, drained at one word per cycle with one idle cycle per frame
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [9:0]  in_word,

  input  logic [47:0] mac_address,
  input  logic [31:0] ip_address,
  input  logic [15:0] udp_port,

  // oldest accepted frame
  output logic        frame_valid,
  output logic        frame_slot,
  output frame_kind_t frame_kind,
  output logic [47:0] frame_mac,       // sender
  output logic [31:0] frame_ip,
  output logic [15:0] frame_port,
  output logic [10:0] frame_length,    // ICMP bytes after the checksum, UDP payload bytes
  output logic [15:0] frame_checksum,  // ICMP echo reply checksum
  input  logic        frame_release,

  // buffer read, two cycles latency; byte f of a frame at {slot, f}
  input  logic [11:0] read_addr,
  output logic [7:0]  read_data,

  output logic [31:0] busy_drops
);

  logic       held_valid;
  logic [9:0] held_word;

  // FRAME BUFFER
  // Two 4-bit halves map to one DP16KD each (4K x 4). Bytes are written only
  // into a slot that is not full, and the head is read only while full, so
  // the collision bypass is not needed.
  (* no_rw_check *) logic [3:0] buffer_high [4096];
  (* no_rw_check *) logic [3:0] buffer_low [4096];
  logic       write_enable;
  logic [11:0] write_addr;

  // The RAM output is registered once more, because it is slow.
  logic [7:0] read_raw;

  always_ff @(posedge clk) begin
    if (write_enable) begin
      buffer_high[write_addr] <= held_word[7:4];
      buffer_low[write_addr]  <= held_word[3:0];
    end
    read_raw  <= {buffer_high[read_addr], buffer_low[read_addr]};
    read_data <= read_raw;
  end

  // CAPTURE
  typedef struct packed {
    frame_kind_t kind;
    logic [47:0] mac;
    logic [31:0] ip;
    logic [15:0] port;
    logic [10:0] length;
    logic [15:0] checksum;
  } descriptor_t;

  logic [10:0] position;
  logic        in_frame;
  logic        skip;
  logic        write_slot, read_slot;
  logic [1:0]  slot_full;
  descriptor_t slots [2];

  logic [47:0] dst_shift;
  logic [47:0] src_shift;
  logic [31:0] peer_ip;
  logic [31:0] target_ip;
  logic [15:0] ethertype;
  logic        arp_type;               // ethertype decodes, from byte 14 on
  logic        ip_type;
  logic [63:0] arp_fixed;
  logic [7:0]  version;
  logic [15:0] total_length;
  logic [15:0] fragment;
  logic [7:0]  protocol;
  logic [15:0] icmp_word;
  logic [15:0] icmp_checksum;
  logic [15:0] src_port;
  logic [15:0] dst_port;
  logic [15:0] udp_length;
  logic [15:0] udp_checksum;
  logic [11:0] ip_end;
  logic        mac_ok;

  logic [15:0] ip_sum, l4_sum;
  logic [1:0]  ip_carry, l4_carry;

  logic       judge;                  // end word in the sum stage
  logic       verdict;                // end word in the verdict stage

  // INPUT REGISTER
  // After an end word the input pauses for two cycles, while the sums settle
  // and the verdict is formed.

  assign in_ready = !(held_valid && held_word[9:8] != RX_BYTE) && !judge && !verdict;

  always_ff @(posedge clk) begin
    if (rst) held_valid <= 1'b0;
    else     held_valid <= in_valid && in_ready;
    held_word <= in_word;
  end

  wire        is_byte = held_valid && held_word[9:8] == RX_BYTE;
  wire        is_end  = held_valid && held_word[9:8] != RX_BYTE;
  wire [7:0]  data    = held_word[7:0];
  wire        is_udp  = protocol == 8'd17;

  // Position is the index of the byte in hand, and 0 outside a frame.
  wire frame_skip = in_frame ? skip : slot_full[write_slot];

  // POSITION DECODES
  // The byte ranges of the header fields are decoded one byte ahead into
  // flags, so no compare of the position sits in front of an enable.
  typedef struct packed {
    logic dst, src, etype, arp_fixed, total, fragment, arp_sender, arp_peer, arp_target;
    logic ip_peer, ip_target, bytes34, bytes36, bytes38, bytes40, ip_header, pseudo;
    logic at0, at6, at14, at18, at23, at33, at34, at42, last;
  } zone_t;

  zone_t zone;                       // decodes of the position in hand

  function automatic zone_t zone_start();
    zone_t z = '0;
    z.dst = 1'b1;
    z.at0 = 1'b1;
    return z;
  endfunction

  function automatic logic in_bytes(input logic [10:0] here, input logic [5:0] first, input logic [5:0] last);
    return here[10:6] == 5'd0 && here[5:0] >= first && here[5:0] <= last;
  endfunction

  // Decodes of the position after here, which saturates at 0x7FF.
  function automatic zone_t zone_after(input logic [10:0] here);
    zone_t z;
    z.dst        = in_bytes(here, 6'd0, 6'd4);
    z.src        = in_bytes(here, 6'd5, 6'd10);
    z.etype      = in_bytes(here, 6'd11, 6'd12);
    z.arp_fixed  = in_bytes(here, 6'd13, 6'd20);
    z.total      = in_bytes(here, 6'd15, 6'd16);
    z.fragment   = in_bytes(here, 6'd19, 6'd20);
    z.arp_sender = in_bytes(here, 6'd21, 6'd26);
    z.arp_peer   = in_bytes(here, 6'd27, 6'd30);
    z.arp_target = in_bytes(here, 6'd37, 6'd40);
    z.ip_peer    = in_bytes(here, 6'd25, 6'd28);
    z.ip_target  = in_bytes(here, 6'd29, 6'd32);
    z.bytes34    = in_bytes(here, 6'd33, 6'd34);
    z.bytes36    = in_bytes(here, 6'd35, 6'd36);
    z.bytes38    = in_bytes(here, 6'd37, 6'd38);
    z.bytes40    = in_bytes(here, 6'd39, 6'd40);
    z.ip_header  = in_bytes(here, 6'd13, 6'd32);
    z.pseudo     = in_bytes(here, 6'd25, 6'd32);
    z.at0        = 1'b0;
    z.at6        = in_bytes(here, 6'd5, 6'd5);
    z.at14       = in_bytes(here, 6'd13, 6'd13);
    z.at18       = in_bytes(here, 6'd17, 6'd17);
    z.at23       = in_bytes(here, 6'd22, 6'd22);
    z.at33       = in_bytes(here, 6'd32, 6'd32);
    z.at34       = in_bytes(here, 6'd33, 6'd33);
    z.at42       = in_bytes(here, 6'd41, 6'd41);
    z.last       = here[10:1] == 10'h3FF;
    return z;
  endfunction

  assign write_enable = is_byte && !frame_skip && !zone.last;
  assign write_addr   = {write_slot, position};

  logic [10:0] l4_left;              // datagram bytes after the IPv4 header still to come

  // Bytes are summed as 16-bit words in place, the even byte high.
  wire [15:0] weighted = position[0] ? {8'h00, data} : {data, 8'h00};
  wire        in_ip_header = zone.ip_header;
  wire        in_l4 = l4_left != 11'd0;
  wire        in_pseudo = is_udp && zone.pseudo;
  wire        twice = is_udp && zone.bytes38;
  wire [15:0] l4_extra = twice ? weighted : (is_udp && zone.at34) ? 16'h0011 : 16'h0000;

  // Sums run one stage behind the fields, so the compares stay out of the adders.
  logic        sum_clear, ip_add, l4_add, judge_good;
  logic [15:0] sum_weighted, sum_extra;

  always_ff @(posedge clk) begin
    if (rst) begin
      judge <= 1'b0;
    end else begin
      judge <= is_end;
    end
    sum_clear    <= is_byte && zone.at0;
    ip_add       <= is_byte && in_ip_header;
    l4_add       <= is_byte && (in_l4 || in_pseudo);
    sum_weighted <= weighted;
    sum_extra    <= l4_extra;
    judge_good   <= held_word[9:8] == RX_END_GOOD && in_frame && !skip;
  end

  wire [17:0] ip_next = {2'b0, ip_sum} + {2'b0, sum_weighted} + {16'd0, ip_carry};
  wire [17:0] l4_next = {2'b0, l4_sum} + {2'b0, sum_weighted} + {2'b0, sum_extra} + {16'd0, l4_carry};

  always_ff @(posedge clk) begin
    if (sum_clear) begin
      ip_sum   <= '0;
      ip_carry <= '0;
      l4_sum   <= '0;
      l4_carry <= '0;
    end else begin
      if (ip_add) {ip_carry, ip_sum} <= ip_next;
      if (l4_add) {l4_carry, l4_sum} <= l4_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      skip     <= 1'b0;
      position <= '0;
      zone     <= zone_start();
    end else if (is_byte) begin
      in_frame <= 1'b1;
      skip     <= frame_skip;
      if (!zone.last) position <= position + 11'd1;
      zone <= zone_after(position);
    end else if (is_end) begin
      in_frame <= 1'b0;
      skip     <= 1'b0;
      position <= '0;
      zone     <= zone_start();
    end
  end

  // FIELDS AND SUMS
  always_ff @(posedge clk) begin
    if (is_byte) begin
      if (zone.dst) dst_shift <= {dst_shift[39:0], data};
      if (zone.at6) mac_ok <= dst_shift == mac_address || dst_shift == '1;

      // Ethernet source, replaced by the ARP sender hardware address
      if (zone.src || arp_type && zone.arp_sender)
        src_shift <= {src_shift[39:0], data};

      if (zone.etype) ethertype <= {ethertype[7:0], data};
      if (zone.at14) begin
        arp_type <= ethertype == 16'h0806;
        ip_type  <= ethertype == 16'h0800;
      end
      if (zone.arp_fixed) arp_fixed <= {arp_fixed[55:0], data};
      if (zone.at14) version <= data;
      if (zone.total) total_length <= {total_length[7:0], data};
      if (zone.at18) ip_end <= 12'd14 + total_length[11:0];
      if (zone.fragment) fragment <= {fragment[7:0], data};
      if (zone.at23 && ip_type) protocol <= data;

      if (zone.at0)
        l4_left <= '0;
      else if (zone.at33)
        l4_left <= (total_length[15:11] == 5'd0 && total_length[10:0] >= 11'd20)
                 ? total_length[10:0] - 11'd20 : 11'd0;
      else if (in_l4)
        l4_left <= l4_left - 11'd1;

      // ARP sender and target protocol addresses, or IPv4 source and destination
      if (arp_type) begin
        if (zone.arp_peer) peer_ip <= {peer_ip[23:0], data};
        if (zone.arp_target) target_ip <= {target_ip[23:0], data};
      end else begin
        if (zone.ip_peer) peer_ip <= {peer_ip[23:0], data};
        if (zone.ip_target) target_ip <= {target_ip[23:0], data};
      end

      if (zone.bytes34) begin
        icmp_word <= {icmp_word[7:0], data};
        src_port  <= {src_port[7:0], data};
      end
      if (zone.bytes36) begin
        icmp_checksum <= {icmp_checksum[7:0], data};
        dst_port      <= {dst_port[7:0], data};
      end
      if (zone.bytes38) udp_length <= {udp_length[7:0], data};
      if (zone.bytes40) udp_checksum <= {udp_checksum[7:0], data};
    end
  end

  // FIELD CHECKS
  // Checks are registered as soon as their fields are in, so the end word only
  // combines flags. Every accepted frame is at least 60 bytes long, so the
  // checks at bytes 34 and 42 always run.
  logic ip_fields_ok, icmp_fields_ok, udp_fields_ok, arp_fields_ok, udp_unchecked;
  logic arp_long_enough, ip_long_enough;
  logic [15:0] udp_expected;            // total_length - 20, from byte 34
  logic        port_match;
  logic [15:0] reply_checksum;

  // Echo reply checksum by RFC 1624, for type 8 becoming type 0. The first
  // sum is registered, since the checksum is in place from byte 38 on.
  logic [16:0] reply_partial;
  always_ff @(posedge clk) reply_partial <= {1'b0, ~icmp_checksum} + 17'h0F7FF;

  always_ff @(posedge clk) begin
    if (is_byte && zone.at0) begin
      ip_fields_ok   <= 1'b0;
      icmp_fields_ok <= 1'b0;
      udp_fields_ok  <= 1'b0;
      arp_fields_ok  <= 1'b0;
    end
    if (is_byte && zone.at34) begin
      ip_fields_ok <= ip_type && version == 8'h45 && total_length >= 16'd28
                   && (fragment & 16'hBFFF) == 16'h0000 && target_ip == ip_address;
      udp_expected <= total_length - 16'd20;
    end
    if (is_byte && zone.bytes40) port_match <= dst_port == udp_port;
    if (is_byte && zone.at42) begin
      icmp_fields_ok <= protocol == 8'd1 && icmp_word == 16'h0800
                     && total_length <= 16'(28 + ICMP_MAX_DATA);
      udp_fields_ok  <= is_udp && port_match && udp_length >= 16'd8
                     && udp_length == udp_expected;
      udp_unchecked  <= udp_checksum == 16'h0000;
      reply_checksum <= ~(reply_partial[15:0] + {15'd0, reply_partial[16]});
      arp_fields_ok  <= arp_type && arp_fixed == 64'h0001_0800_0604_0001
                     && target_ip == ip_address;
    end
    if (is_end) begin
      arp_long_enough <= position >= 11'd42;
      ip_long_enough  <= position >= 11'd34 && ip_end <= {1'b0, position};
    end
  end

  // JUDGEMENT
  function automatic logic sum_ok(input logic [15:0] sum, input logic [1:0] carry);
    return (sum == 16'hFFFF && carry == 2'd0) || (sum == 16'hFFFE && carry == 2'd1)
        || (sum == 16'hFFFD && carry == 2'd2);
  endfunction

  logic        arp_ok, icmp_ok, udp_ok;
  descriptor_t captured;

  always_ff @(posedge clk) begin
    if (rst) verdict <= 1'b0;
    else     verdict <= judge;
    arp_ok  <= judge_good && mac_ok && arp_fields_ok && arp_long_enough;
    icmp_ok <= judge_good && mac_ok && ip_fields_ok && ip_long_enough && icmp_fields_ok
            && sum_ok(ip_sum, ip_carry) && sum_ok(l4_sum, l4_carry);
    udp_ok  <= judge_good && mac_ok && ip_fields_ok && ip_long_enough && udp_fields_ok
            && sum_ok(ip_sum, ip_carry) && (udp_unchecked || sum_ok(l4_sum, l4_carry));
    captured.kind     <= frame_kind_t'(arp_fields_ok ? FRAME_ARP : icmp_fields_ok ? FRAME_ICMP : FRAME_UDP);
    captured.mac      <= src_shift;
    captured.ip       <= peer_ip;
    captured.port     <= src_port;
    captured.length   <= icmp_fields_ok ? 11'(ip_end - 12'd38) : 11'(ip_end - 12'd42);
    captured.checksum <= reply_checksum;
  end

  wire accept = verdict && (arp_ok || icmp_ok || udp_ok);

  // SLOT QUEUE
  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
      slot_full  <= '0;
      busy_drops <= '0;
    end else begin
      if (accept) begin
        slots[write_slot]     <= captured;
        slot_full[write_slot] <= 1'b1;
        write_slot            <= ~write_slot;
      end
      if (is_end && in_frame && skip) busy_drops <= busy_drops + 1;
      if (frame_release && slot_full[read_slot]) begin
        slot_full[read_slot] <= 1'b0;
        read_slot            <= ~read_slot;
      end
    end
  end

  // HEAD REGISTER
  // The head is a registered copy of the oldest slot, so the kind decode
  // downstream starts at a flop. It reads as empty in the cycle after a
  // release, while the copy follows the new read slot.
  descriptor_t head;
  logic        head_valid;

  always_ff @(posedge clk) begin
    head <= slots[read_slot];
    if (rst) head_valid <= 1'b0;
    else     head_valid <= slot_full[read_slot] && !frame_release;
  end

  assign frame_valid    = head_valid;
  assign frame_slot     = read_slot;
  assign frame_kind     = head.kind;
  assign frame_mac      = head.mac;
  assign frame_ip       = head.ip;
  assign frame_port     = head.port;
  assign frame_length   = head.length;
  assign frame_checksum = head.checksum;

endmodule
