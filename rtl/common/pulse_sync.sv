// Toggle-based pulse crossing with a busy flag on the source side.
module pulse_sync (
  input  logic src_clk,
  input  logic src_rst,
  input  logic src_pulse,
  output logic src_busy,

  input  logic dst_clk,
  input  logic dst_rst,
  output logic dst_pulse
);

  // The toggle and its echo have no reset, so a reset of either side alone
  // never looks like an edge. Both start at their configuration value. A
  // transfer that reaches the destination while it is in reset is dropped.
  /* verilator lint_off PROCASSINIT */
  logic src_toggle = 1'b0;
  logic dst_level = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic src_echo;
  logic dst_seen;

  // SOURCE
  always_ff @(posedge src_clk)
    if (src_pulse && !src_busy)
      src_toggle <= ~src_toggle;

  sync_bits echo_sync (.clk(src_clk), .in(dst_level), .out(src_echo));

  assign src_busy = (src_toggle != src_echo) || src_rst;

  // DESTINATION
  sync_bits toggle_sync (.clk(dst_clk), .in(src_toggle), .out(dst_seen));

  always_ff @(posedge dst_clk)
    dst_level <= dst_seen;

  always_ff @(posedge dst_clk or posedge dst_rst)
    if (dst_rst) dst_pulse <= 1'b0;
    else         dst_pulse <= dst_seen != dst_level;

endmodule
