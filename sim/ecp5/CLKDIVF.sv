`timescale 1ns/1ps
// Clock divider by two (DIV "2.0" only) with asynchronous reset.

// Registers start at their power-up value, as the cell does after configuration
/* verilator lint_off PROCASSINIT */
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  wire CLKI,
  input  wire RST,
  input  wire ALIGNWD,
  output wire CDIVX
);

  reg divided = 1'b0;

  initial
    if (DIV != "2.0") begin
      $display("CLKDIVF model: only DIV \"2.0\" is modelled");
      $finish;
    end

  // ALIGNWD slips the output by one input cycle
  always @(posedge CLKI or posedge RST)
    if (RST)
      divided <= 1'b0;
    else if (!ALIGNWD)
      divided <= ~divided;

  assign CDIVX = divided;

endmodule
