`timescale 1ns/1ps
// 1:4 DDR input gearing; Q0 holds the earliest bit of the word.

// Registers start at their power-up value, as the cell does after configuration
/* verilator lint_off PROCASSINIT */
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire ECLK,
  input  wire RST,
  input  wire ALIGNWD,
  output reg  Q0 = 1'b0,
  output reg  Q1 = 1'b0,
  output reg  Q2 = 1'b0,
  output reg  Q3 = 1'b0
);

  reg rise_last = 1'b0;
  reg rise_prev = 1'b0;
  reg fall_last = 1'b0;
  reg [3:0] word = 4'b0;

  initial begin
    #1;
    if (ALIGNWD !== 1'b0)
      $display("IDDRX2F model: ALIGNWD is not modelled and must be tied low");
  end

  always @(posedge ECLK or posedge RST)
    if (RST) {rise_prev, rise_last} <= 2'b0;
    else     {rise_prev, rise_last} <= {rise_last, D};

  // The word is taken on the falling ECLK edge half a cycle before the rising
  // SCLK edge, so SCLK never races the last bit captured.
  always @(negedge ECLK or posedge RST)
    if (RST) begin
      fall_last <= 1'b0;
      word <= 4'b0;
    end else begin
      fall_last <= D;
      if (!SCLK)
        word <= {rise_prev, fall_last, rise_last, D};
    end

  always @(posedge SCLK or posedge RST)
    if (RST) {Q0, Q1, Q2, Q3} <= 4'b0;
    else     {Q0, Q1, Q2, Q3} <= word;

endmodule
