// Periodic snapshot of a multi-bit value into another clock domain.
module value_snapshot #(
  parameter int             WIDTH = 32,
  parameter logic [WIDTH-1:0] INITIAL = '0
) (
  input  logic             src_clk,
  input  logic [WIDTH-1:0] src_value,

  input  logic             dst_clk,
  input  logic             dst_clear = 1'b0,   // copy reads INITIAL while asserted
  output logic [WIDTH-1:0] dst_value
);

  // The held copy changes only while its toggle is in flight and settles
  // before the echo returns, so the destination takes it under the enable of
  // the synchronized echo. A request every 64 destination cycles bounds the
  // age of the copy. The handshake flops are not reset, so a reset of either
  // side never shows a torn value.
  //
  // dst_clear puts the copy back to INITIAL. It is needed because the copy
  // is refreshed only while src_clk runs, and a source that is reset with
  // its clock stopped would otherwise keep its old value here. An answer
  // that lands during the clear is dropped. A clear shorter than the
  // answer's crossing (three dst_clk cycles) can still be followed by a value
  // sampled before it.
  /* verilator lint_off PROCASSINIT */
  logic             request = 1'b0;
  logic             answer = 1'b0;
  logic             answered = 1'b0;
  logic [WIDTH-1:0] held = INITIAL;
  logic [WIDTH-1:0] copy = INITIAL;
  logic [5:0]       age = '0;
  /* verilator lint_on PROCASSINIT */
  logic             request_src;
  logic             answer_dst;

  sync_bits request_cross (.clk(src_clk), .in(request), .out(request_src));

  always_ff @(posedge src_clk) begin
    if (request_src != answer) begin
      held   <= src_value;
      answer <= request_src;
    end
  end

  sync_bits answer_cross (.clk(dst_clk), .in(answer), .out(answer_dst));

  always_ff @(posedge dst_clk) begin
    answered <= answer_dst;
    age      <= age + 1'b1;
    if (dst_clear)
      copy <= INITIAL;
    else if (answer_dst != answered)
      copy <= held;
    if (age == 6'd63 && answer_dst == request)
      request <= ~request;
  end

  assign dst_value = copy;

endmodule
