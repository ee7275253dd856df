// Formal harness that holds the engine's address stages to the formats note for every operation and point.
module curve_formal
  import fg_pkg::*;
(
  input logic         clk,
  input logic         rst,
  input logic         op_valid,
  input engine_op_t   op,
  input logic         load_valid,
  input engine_load_t load,
  input logic         sums_ready
);

  // DESIGN
  logic         op_ready, sums_valid;
  engine_sums_t sums;
  logic [1:0]   ctx_busy;

  warp_engine dut (.clk, .rst, .op_valid, .op_ready, .op, .load_valid, .load,
                   .sums_valid, .sums_ready, .sums, .ctx_busy);

  // LEVEL RANGE
  // The formats note allows levels 0 to 2, and a_op_fields holds the port to it.
  always_comb assume (dut.current.level <= 2'd2);

  // HISTORY
  // The point whose sx and sy are registered in cycle n was read from the
  // parameter memory in cycle n - 6 under the operation register of cycle n - 7.
  engine_op_t         op_history [7];
  logic [23:0]        word_history [6];
  logic [3:0][17:0]   operand_a_history [5], operand_b_history [5];
  logic [17:0]        curve_a_history [3], curve_b_history [3];
  logic [15:0]        square_history [3];
  logic [3:0][29:0]   product_history [3];
  logic signed [33:0] curve_product;
  logic [2:0]         age = '0;

  always_ff @(posedge clk) begin
    op_history[0] <= dut.current;
    word_history[0] <= dut.param_word;
    operand_a_history[0] <= {dut.mult_y1.a, dut.mult_y0.a, dut.mult_x1.a, dut.mult_x0.a};
    operand_b_history[0] <= {dut.mult_y1.b, dut.mult_y0.b, dut.mult_x1.b, dut.mult_x0.b};
    curve_a_history[0] <= dut.mult_curve.a;
    curve_b_history[0] <= dut.mult_curve.b;
    square_history[0] <= dut.square;
    product_history[0] <= {dut.product_y1, dut.product_y0, dut.product_x1, dut.product_x0};
    curve_product <= dut.product_curve;

    for (int k = 1; k < 7; k++) op_history[k] <= op_history[k-1];
    for (int k = 1; k < 6; k++) word_history[k] <= word_history[k-1];
    for (int k = 1; k < 5; k++) operand_a_history[k] <= operand_a_history[k-1];
    for (int k = 1; k < 5; k++) operand_b_history[k] <= operand_b_history[k-1];
    for (int k = 1; k < 3; k++) begin
      curve_a_history[k] <= curve_a_history[k-1];
      curve_b_history[k] <= curve_b_history[k-1];
      square_history[k] <= square_history[k-1];
      product_history[k] <= product_history[k-1];
    end

    if (age != 3'd7) age <= age + 3'd1;
  end

  engine_op_t  op_then;
  logic [7:0]  tx, ty;

  assign op_then = op_history[6];
  assign tx      = word_history[5][7:0];
  assign ty      = word_history[5][15:8];

  // FORMATS NOTE
  // The products are taken from the multipliers, whose operands and full
  // 36-bit results are checked below. Sums are widened to 48 bits.
  logic signed [47:0] term, exact_x, exact_y;

  always_comb begin
    term    = (48'(curve_product) <<< op_then.level) >>> 8;
    exact_x = 48'($signed(product_history[2][0])) + 48'($signed(product_history[2][1]))
            + 48'(op_then.c00);
    exact_y = 48'($signed(product_history[2][2])) + 48'($signed(product_history[2][3]))
            + 48'(op_then.c10) + term;
  end

  // CHECKS
  // Only the harness starts from a known state. Every flip-flop and memory of
  // the engine is free in step 0, so the checks in step 7 stand for every
  // cycle of every run from the eighth on. They are immediate because a
  // clocked assertion is only evaluated a step later.
  always_comb begin
    if (age == 3'd7) begin
      assert (operand_a_history[4] == {op_then.a11, op_then.a10, op_then.a01, op_then.a00});
      assert (operand_b_history[4] == {{10'd0, ty}, {10'd0, tx}, {10'd0, ty}, {10'd0, tx}});
      assert (square_history[2] == 16'(tx) * 16'(tx));
      assert (curve_a_history[2] == op_then.curve);
      assert (curve_b_history[2] == {2'd0, square_history[2]});
      assert (36'(dut.product_x0) == dut.mult_x0.product && 36'(dut.product_x1) == dut.mult_x1.product);
      assert (36'(dut.product_y0) == dut.mult_y0.product && 36'(dut.product_y1) == dut.mult_y1.product);
      assert (36'(dut.product_curve) == dut.mult_curve.product);
      assert (48'(dut.sx) == exact_x >>> 8);
      assert (48'(dut.sy) == exact_y >>> 8);
    end
  end

endmodule
