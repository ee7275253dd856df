`timescale 1ns/1ps
// Bidirectional pad buffer for simulation, used only while sim/ecp5 has no model of it.
module BB (
  input  wire I,
  input  wire T,
  output wire O,
  inout  wire B
);

  assign B = T ? 1'bz : I;
  assign O = B;

endmodule
