// Two-flop synchronizer for quasi-static levels; bits are not sampled together.
module sync_bits #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in,
  output logic [WIDTH-1:0] out
);

  // Start at the configuration value so that a crossing without a reset
  // never shows an unknown level.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic [WIDTH-1:0] level_meta = '0;
  (* async_reg = "true" *) logic [WIDTH-1:0] level_sync = '0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    level_meta <= in;
    level_sync <= level_meta;
  end

  assign out = level_sync;

endmodule
