// Camera pad side: edge clock, word clock and 1:4 gearing behind a delay line per lane.
module cam_phy (
  input  logic       clk_pad,         // forwarded clock, positive leg (LVDS)
  input  logic [1:0] lane_pad,        // positive legs (LVDS)

  input  logic [1:0] delay_load_n,
  input  logic [1:0] delay_move,
  input  logic [1:0] delay_direction,

  output logic       word_clk,
  output logic [3:0] lane0_bits,      // bit 3 earliest
  output logic [3:0] lane1_bits
);

  logic edge_clk;
  logic [1:0] lane_delayed;
  logic [3:0] lane_word [2];

  // CLOCKING
  // The divider is never reset and the sync pin is never stopped. One divider
  // feeds both lanes, so its phase after any clock restart only moves the word
  // boundary, which the receiver finds again by its bit-offset search.
  ECLKSYNCB edge_sync (.ECLKI(clk_pad), .STOP(1'b0), .ECLKO(edge_clk));

  CLKDIVF #(.DIV("2.0")) word_divider (
    .CLKI(edge_clk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(word_clk));

  // LANES
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(0)) delay (
      .A(lane_pad[lane]), .LOADN(delay_load_n[lane]), .MOVE(delay_move[lane]),
      .DIRECTION(delay_direction[lane]), .Z(lane_delayed[lane]),
      /* verilator lint_off PINCONNECTEMPTY */
      .CFLAG()
      /* verilator lint_on PINCONNECTEMPTY */
    );

    IDDRX2F gearing (
      .D(lane_delayed[lane]), .SCLK(word_clk), .ECLK(edge_clk), .RST(1'b0), .ALIGNWD(1'b0),
      .Q0(lane_word[lane][3]), .Q1(lane_word[lane][2]), .Q2(lane_word[lane][1]),
      .Q3(lane_word[lane][0]));
  end

  assign lane0_bits = lane_word[0];
  assign lane1_bits = lane_word[1];

endmodule
