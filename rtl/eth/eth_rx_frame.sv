// Receive frame parser in sys_clk: filters ARP, ICMP echo and UDP frames into two buffer slots.
module eth_rx_frame
  import eth_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  // receive FIFO, always drained
  input  logic        in_valid,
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
  output logic [15:0] frame_checksum,  // ICMP checksum as received
  input  logic        frame_release,

  // buffer read, one cycle latency; byte f of a frame at {slot, f}
  input  logic [11:0] read_addr,
  output logic [7:0]  read_data,

  output logic [31:0] busy_drops
);

  // FRAME BUFFER
  logic [7:0] buffer [4096];
  logic       write_enable;
  logic [11:0] write_addr;

  always_ff @(posedge clk) begin
    if (write_enable) buffer[write_addr] <= in_word[7:0];
    read_data <= buffer[read_addr];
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

  wire        is_byte = in_valid && in_word[9:8] == RX_BYTE;
  wire        is_end  = in_valid && in_word[9:8] != RX_BYTE;
  wire [7:0]  data    = in_word[7:0];
  wire        is_udp  = protocol == 8'd17;

  wire [10:0] field_position = in_frame ? position : 11'd0;
  wire        frame_skip = in_frame ? skip : slot_full[write_slot];

  assign write_enable = is_byte && !frame_skip && field_position != 11'h7FF;
  assign write_addr   = {write_slot, field_position};

  // Bytes are summed as 16-bit words in place, the even byte high.
  wire [15:0] weighted = field_position[0] ? {8'h00, data} : {data, 8'h00};
  wire        in_ip_header = field_position >= 11'd14 && field_position < 11'd34;
  wire        in_l4 = {1'b0, field_position} >= 12'd34 && {1'b0, field_position} < ip_end;
  wire        in_pseudo = is_udp && field_position >= 11'd26 && field_position < 11'd34;
  wire        twice = is_udp && (field_position == 11'd38 || field_position == 11'd39);
  wire [15:0] l4_extra = twice ? weighted : (is_udp && field_position == 11'd34) ? 16'h0011 : 16'h0000;
  wire [17:0] ip_next = {2'b0, ip_sum} + {2'b0, weighted} + {16'd0, ip_carry};
  wire [17:0] l4_next = {2'b0, l4_sum} + {2'b0, weighted} + {2'b0, l4_extra} + {16'd0, l4_carry};

  always_ff @(posedge clk) begin
    if (rst) begin
      in_frame <= 1'b0;
      skip     <= 1'b0;
      position <= '0;
    end else if (is_byte) begin
      in_frame <= 1'b1;
      skip     <= frame_skip;
      if (field_position != 11'h7FF) position <= field_position + 11'd1;
    end else if (is_end) begin
      in_frame <= 1'b0;
      skip     <= 1'b0;
      position <= '0;
    end
  end

  // FIELDS AND SUMS
  always_ff @(posedge clk) begin
    if (is_byte) begin
      if (field_position == 11'd0) begin
        ip_sum   <= '0;
        ip_carry <= '0;
        l4_sum   <= '0;
        l4_carry <= '0;
        protocol <= '0;
        ip_end   <= '0;
      end

      if (field_position < 11'd6)  dst_shift <= {dst_shift[39:0], data};
      if (field_position == 11'd6) mac_ok <= dst_shift == mac_address || dst_shift == '1;

      // Ethernet source, replaced by the ARP sender hardware address
      if (field_position >= 11'd6 && field_position < 11'd12
          || ethertype == 16'h0806 && field_position >= 11'd22 && field_position < 11'd28)
        src_shift <= {src_shift[39:0], data};

      if (field_position == 11'd12 || field_position == 11'd13) ethertype <= {ethertype[7:0], data};
      if (field_position >= 11'd14 && field_position < 11'd22) arp_fixed <= {arp_fixed[55:0], data};
      if (field_position == 11'd14) version <= data;
      if (field_position == 11'd16 || field_position == 11'd17) total_length <= {total_length[7:0], data};
      if (field_position == 11'd18) ip_end <= 12'd14 + total_length[11:0];
      if (field_position == 11'd20 || field_position == 11'd21) fragment <= {fragment[7:0], data};
      if (field_position == 11'd23 && ethertype == 16'h0800) protocol <= data;

      // ARP sender and target protocol addresses, or IPv4 source and destination
      if (ethertype == 16'h0806) begin
        if (field_position >= 11'd28 && field_position < 11'd32) peer_ip <= {peer_ip[23:0], data};
        if (field_position >= 11'd38 && field_position < 11'd42) target_ip <= {target_ip[23:0], data};
      end else begin
        if (field_position >= 11'd26 && field_position < 11'd30) peer_ip <= {peer_ip[23:0], data};
        if (field_position >= 11'd30 && field_position < 11'd34) target_ip <= {target_ip[23:0], data};
      end

      if (field_position == 11'd34 || field_position == 11'd35) begin
        icmp_word <= {icmp_word[7:0], data};
        src_port  <= {src_port[7:0], data};
      end
      if (field_position == 11'd36 || field_position == 11'd37) begin
        icmp_checksum <= {icmp_checksum[7:0], data};
        dst_port      <= {dst_port[7:0], data};
      end
      if (field_position == 11'd38 || field_position == 11'd39) udp_length <= {udp_length[7:0], data};
      if (field_position == 11'd40 || field_position == 11'd41) udp_checksum <= {udp_checksum[7:0], data};

      if (field_position != 11'd0 && in_ip_header) {ip_carry, ip_sum} <= ip_next;
      if (field_position != 11'd0 && (in_l4 || in_pseudo)) {l4_carry, l4_sum} <= l4_next;
    end
  end

  // JUDGEMENT AT THE END WORD
  function automatic logic sum_ok(input logic [15:0] sum, input logic [1:0] carry);
    return (sum == 16'hFFFF && carry == 2'd0) || (sum == 16'hFFFE && carry == 2'd1)
        || (sum == 16'hFFFD && carry == 2'd2);
  endfunction

  wire [11:0] received = {1'b0, position};
  wire arp_ok  = ethertype == 16'h0806 && received >= 12'd42
              && arp_fixed == 64'h0001_0800_0604_0001 && target_ip == ip_address;
  wire ipv4_ok = ethertype == 16'h0800 && version == 8'h45 && received >= 12'd34
              && total_length >= 16'd28 && ip_end <= received && (fragment & 16'hBFFF) == 16'h0000
              && target_ip == ip_address && sum_ok(ip_sum, ip_carry);
  wire icmp_ok = protocol == 8'd1 && icmp_word == 16'h0800 && sum_ok(l4_sum, l4_carry)
              && total_length <= 16'(28 + ICMP_MAX_DATA);
  wire udp_ok  = is_udp && dst_port == udp_port && udp_length >= 16'd8
              && udp_length == total_length - 16'd20
              && (udp_checksum == 16'h0000 || sum_ok(l4_sum, l4_carry));

  descriptor_t captured;
  always_comb begin
    captured.kind     = arp_ok ? FRAME_ARP : (protocol == 8'd1) ? FRAME_ICMP : FRAME_UDP;
    captured.mac      = src_shift;
    captured.ip       = peer_ip;
    captured.port     = src_port;
    captured.length   = (protocol == 8'd1) ? 11'(ip_end - 12'd38) : 11'(ip_end - 12'd42);
    captured.checksum = icmp_checksum;
  end

  wire accept = is_end && in_word[9:8] == RX_END_GOOD && in_frame && !skip && mac_ok
             && (arp_ok || (ipv4_ok && (icmp_ok || udp_ok)));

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

  assign frame_valid    = slot_full[read_slot];
  assign frame_slot     = read_slot;
  assign frame_kind     = slots[read_slot].kind;
  assign frame_mac      = slots[read_slot].mac;
  assign frame_ip       = slots[read_slot].ip;
  assign frame_port     = slots[read_slot].port;
  assign frame_length   = slots[read_slot].length;
  assign frame_checksum = slots[read_slot].checksum;

endmodule
