`timescale 1ns/1ps
// User access to the configuration clock pin; a testbench reads the pin as CCLK inside this cell.
module USRMCLK (
  input wire USRMCLKI,
  input wire USRMCLKTS
);

  wire CCLK;

  assign CCLK = USRMCLKTS ? 1'bz : USRMCLKI;

endmodule
