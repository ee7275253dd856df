// Register file of the control domain; status words are assembled outside.
module regbank #(
  parameter logic [31:0] VERSION = 32'h0000_0100
) (
  input  logic        clk,
  input  logic        rst,

  // bus
  input  logic        bus_req,
  input  logic        bus_write,
  input  logic [15:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,

  // configuration
  output logic [10:0] frame_width,
  output logic [9:0]  frame_height,
  output logic [31:0] half_deadline,
  output logic [31:0] compute_deadline,
  output logic [31:0] gate_deadline,
  output logic [47:0] mac_address,
  output logic [31:0] ip_address,
  output logic [15:0] udp_port,
  output logic        phy_hold_reset,
  output logic [31:0] mdio_command,       // MDIO_CMD, start bit clear
  output logic        mdio_start,         // one-cycle pulse
  output logic [3:0]  reset_request,      // one-cycle pulses: cam A, cam B, sys, engine
  input  logic [20:0] size_in_use,        // FRAME_SIZE, {width, height}
  input  logic [15:0] table_refusals,     // TABLE_REFUSALS, from the bridge

  // status, one word per register
  input  logic [31:0] global_status,
  input  logic [31:0] reset_counts,
  input  logic [31:0] sequencer_status [4], // 0x114 to 0x120
  input  logic [31:0] camera_status [2][8],
  input  logic [31:0] sdram_status [2][13],
  input  logic [31:0] sched_status [13],
  input  logic [31:0] eth_status [5],       // 0x510 to 0x520
  input  logic [31:0] mdio_status,

  // sticky flags, one-cycle set pulses
  input  logic [1:0]  pyramid_overflow_set,  // SDRAM_STATUS bit 2 of channels A and B
  input  logic        rx_overflow_set        // ETH_STATUS bit 2
);

  localparam logic [15:0] DEFAULT_PORT = 16'd18247;

  logic [15:0] word_addr;
  assign word_addr = {bus_addr[15:2], 2'b00};

  logic [31:0] scratch;
  logic [1:0]  pyramid_overflow;
  logic        rx_overflow;

  // WRITES
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_width      <= 11'd1600;
      frame_height     <= 10'd1000;
      half_deadline    <= 32'd831500;
      compute_deadline <= 32'd800000;
      gate_deadline    <= 32'd1000000;
      mac_address      <= 48'h02_00_00_00_00_01;
      ip_address       <= 32'hC0A8_0132;
      udp_port         <= DEFAULT_PORT;
      phy_hold_reset   <= 1'b0;
      mdio_command     <= '0;
      mdio_start       <= 1'b0;
      scratch          <= '0;
      reset_request    <= '0;
    end else begin
      reset_request <= '0;
      mdio_start    <= 1'b0;
      if (bus_req && bus_write) begin
        case ({bus_addr[15:2], 2'b00})
          16'h000C: reset_request    <= bus_wdata[3:0];
          16'h0010: scratch          <= bus_wdata;
          // shadows, taken into use at the next trigger
          16'h0100: frame_width      <= bus_wdata[10:0];
          16'h0104: frame_height     <= bus_wdata[9:0];
          16'h0108: half_deadline    <= bus_wdata;
          16'h010C: compute_deadline <= bus_wdata;
          16'h0110: gate_deadline    <= bus_wdata;
          16'h0500: mac_address[47:32] <= bus_wdata[15:0];
          16'h0504: mac_address[31:0]  <= bus_wdata;
          16'h0508: ip_address       <= bus_wdata;
          16'h050C: udp_port         <= bus_wdata[15:0];
          // A command written while an access runs is dropped whole.
          16'h0524: if (!mdio_status[0]) begin
            mdio_command <= {bus_wdata[31:16], 5'd0, bus_wdata[10:0]};
            mdio_start   <= bus_wdata[11];
          end
          16'h052C: phy_hold_reset   <= bus_wdata[0];
          default: ;
        endcase
      end
    end
  end

  // WRITE-1-TO-CLEAR FLAGS
  // A set in the cycle of the clearing write wins, so no event is lost.
  logic [1:0] pyramid_overflow_clear;
  logic       rx_overflow_clear;

  assign pyramid_overflow_clear[0] = bus_req && bus_write && word_addr == 16'h0300 && bus_wdata[2];
  assign pyramid_overflow_clear[1] = bus_req && bus_write && word_addr == 16'h0340 && bus_wdata[2];
  assign rx_overflow_clear         = bus_req && bus_write && word_addr == 16'h0510 && bus_wdata[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      pyramid_overflow <= '0;
      rx_overflow      <= 1'b0;
    end else begin
      pyramid_overflow <= pyramid_overflow_set | (pyramid_overflow & ~pyramid_overflow_clear);
      rx_overflow      <= rx_overflow_set || (rx_overflow && !rx_overflow_clear);
    end
  end

  // READS
  logic [31:0] read_word;

  always_comb begin
    read_word = '0;
    case (word_addr)
      16'h0000: read_word = 32'h4654_4731;
      16'h0004: read_word = VERSION;
      16'h0008: read_word = global_status;
      16'h0010: read_word = scratch;
      16'h0014: read_word = reset_counts;
      16'h0300: read_word = sdram_status[0][0] | {29'd0, pyramid_overflow[0], 2'd0};
      16'h0340: read_word = sdram_status[1][0] | {29'd0, pyramid_overflow[1], 2'd0};
      16'h0510: read_word = eth_status[0] | {29'd0, rx_overflow, 2'd0};
      16'h0100: read_word = {21'd0, frame_width};
      16'h0104: read_word = {22'd0, frame_height};
      16'h0108: read_word = half_deadline;
      16'h010C: read_word = compute_deadline;
      16'h0110: read_word = gate_deadline;
      16'h0128: read_word = {6'd0, size_in_use[9:0], 5'd0, size_in_use[20:10]};
      16'h0500: read_word = {16'd0, mac_address[47:32]};
      16'h0504: read_word = mac_address[31:0];
      16'h0508: read_word = ip_address;
      16'h050C: read_word = {16'd0, udp_port};
      16'h0524: read_word = mdio_command;
      16'h0528: read_word = mdio_status;
      16'h052C: read_word = {31'd0, phy_hold_reset};
      16'h0530: read_word = {16'd0, table_refusals};
      default: begin
        if (word_addr >= 16'h0114 && word_addr <= 16'h0120)
          read_word = sequencer_status[2'(((word_addr - 16'h0114) >> 2))];
        else if (word_addr[15:7] == 9'b0000_0010_0 && word_addr[5] == 1'b0)
          read_word = camera_status[word_addr[6]][word_addr[4:2]];
        else if (word_addr[15:7] == 9'b0000_0011_0 && word_addr[5:2] <= 4'd12)
          read_word = sdram_status[word_addr[6]][word_addr[5:2]];
        else if (word_addr >= 16'h0400 && word_addr <= 16'h0430)
          read_word = sched_status[4'(word_addr[5:2])];
        else if (word_addr >= 16'h0510 && word_addr <= 16'h0520)
          read_word = eth_status[3'(((word_addr - 16'h0510) >> 2))];
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bus_ack   <= 1'b0;
      bus_rdata <= '0;
    end else begin
      bus_ack   <= bus_req;
      bus_rdata <= (bus_req && !bus_write) ? read_word : '0;
    end
  end

endmodule
