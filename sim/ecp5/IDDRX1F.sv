`timescale 1ns/1ps
// 1:2 DDR input register; Q0 from the rising edge, Q1 from the falling edge after it.

// Registers start at their power-up value, as the cell does after configuration
/* verilator lint_off PROCASSINIT */
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0 = 1'b0,
  output reg  Q1 = 1'b0
);

  reg rise_bit = 1'b0;
  reg fall_bit = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_bit <= 1'b0;
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      rise_bit <= D;
      Q0 <= rise_bit;
      Q1 <= fall_bit;
    end

  always @(negedge SCLK or posedge RST)
    if (RST) fall_bit <= 1'b0;
    else     fall_bit <= D;

endmodule
