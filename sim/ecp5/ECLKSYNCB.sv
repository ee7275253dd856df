`timescale 1ns/1ps
// Edge clock sync buffer; STOP holds the output low.

// Registers start at their power-up value, as the cell does after configuration
/* verilator lint_off PROCASSINIT */
module ECLKSYNCB (
  input  wire ECLKI,
  input  wire STOP,
  output wire ECLKO
);

  reg stopped = 1'b0;

  // STOP takes effect while the clock is low, so no runt pulse is produced
  always @(negedge ECLKI) stopped <= STOP;

  assign ECLKO = ECLKI & ~stopped;

endmodule
