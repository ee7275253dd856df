// Ethernet constants and the CRC-32 and checksum helpers shared by the bridge.
package eth_pkg;

  // FRAME LIMITS, BYTES WITHOUT PREAMBLE
  localparam int MIN_FRAME   = 64;     // with FCS
  localparam int MAX_FRAME   = 1518;   // with FCS, no VLAN tag
  localparam int IFG_BYTES   = 12;
  localparam int ICMP_MAX_DATA = MAX_FRAME - 18 - 20 - 8;  // echo data of the largest frame

  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  // RECEIVE FIFO WORD KINDS
  localparam logic [1:0] RX_BYTE     = 2'd0;
  localparam logic [1:0] RX_END_GOOD = 2'd1;
  localparam logic [1:0] RX_END_BAD  = 2'd2;

  // FRAME KINDS
  // UDP is 0, so a kind register that has not been loaded (a simulator's
  // power-up value) runs the UDP branches and never counts ARP as reached.
  typedef enum logic [1:0] {
    FRAME_UDP  = 2'd0,
    FRAME_ICMP = 2'd1,
    FRAME_ARP  = 2'd2
  } frame_kind_t;

  // Reflected CRC-32 (IEEE 802.3), one byte, register not inverted.
  function automatic logic [31:0] crc32_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next = crc;
    for (int i = 0; i < 8; i++)
      next = (next[0] ^ data[i]) ? ((next >> 1) ^ 32'hEDB88320) : (next >> 1);
    return next;
  endfunction

  // Ones' complement fold of a 32-bit sum of 16-bit words.
  function automatic logic [15:0] fold16(input logic [31:0] sum);
    logic [16:0] partial = {1'b0, sum[15:0]} + {1'b0, sum[31:16]};
    logic [15:0] second  = partial[15:0] + {15'd0, partial[16]};
    return second;
  endfunction

endpackage
