`timescale 1ns/1ps
// 2:1 DDR output register; D0 leaves in the high half and D1 in the low half, one cycle later.

// Registers start at their power-up value, as the cell does after configuration
/* verilator lint_off PROCASSINIT */
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output wire Q
);

  reg high_bit = 1'b0;
  reg low_bit = 1'b0;
  reg high_out = 1'b0;
  reg low_out = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      {high_bit, low_bit, high_out} <= 3'b0;
    end else begin
      high_out <= high_bit;
      high_bit <= D0;
      low_bit <= D1;
    end

  always @(negedge SCLK or posedge RST)
    if (RST) begin
      low_out <= 1'b0;
    end else begin
      low_out <= low_bit;
    end

  assign Q = SCLK ? high_out : low_out;

endmodule
