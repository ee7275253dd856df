`timescale 1ns/1ps
// Input register with clock enable and asynchronous clear.

// Registers start at their power-up value, as the cell does after configuration
/* verilator lint_off PROCASSINIT */
module IFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  wire D,
  input  wire SP,
  input  wire SCLK,
  input  wire CD,
  output reg  Q = 1'b0
);

  always @(posedge SCLK or posedge CD)
    if (CD)      Q <= 1'b0;
    else if (SP) Q <= D;

endmodule
