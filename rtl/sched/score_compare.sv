// Exact signed-NCC score compare of a candidate against the best of its search.
module score_compare #(
  parameter int TAG_BITS = 16
) (
  input  logic                clk,
  input  logic                rst,

  input  logic                in_valid,      // at most every other cycle
  input  logic signed [33:0]  in_cov,
  input  logic [32:0]         in_var,
  input  logic                in_eligible,
  input  logic                in_has_best,
  input  logic signed [33:0]  in_best_cov,
  input  logic [32:0]         in_best_var,
  input  logic [TAG_BITS-1:0] in_tag,

  output logic                out_valid,
  output logic                out_win,
  output logic signed [33:0]  out_cov,
  output logic [32:0]         out_var,
  output logic [TAG_BITS-1:0] out_tag
);

  // The candidate wins when cov_s |cov_s| var_b > cov_b |cov_b| var_s. Both sides
  // are formed as magnitudes L = cov_s^2 var_b and R = cov_b^2 var_s (below 2^100)
  // and the signs are applied in the final decision. Every multiplier is used on
  // two consecutive cycles (first for the candidate, then for the best), which is
  // why a new candidate may enter only every other cycle.

  localparam int LAT = 14;

  // CANDIDATE CARRIED ALONG THE PIPELINE
  logic [LAT-1:0][33:0]         cov_q;
  logic [LAT-1:0][32:0]         var_s_q;
  logic [6:0][32:0]             var_b_q;
  logic [LAT-1:0][TAG_BITS-1:0] tag_q;
  logic [LAT-1:0]      neg_s_q, neg_b_q, eligible_q, has_best_q;
  logic [LAT-1:0]      valid;
  logic signed [33:0]  best_cov_in;

  // STAGE 0 INPUT
  always_ff @(posedge clk) begin
    if (in_valid) begin
      cov_q[0]      <= in_cov;
      var_s_q[0]    <= in_var;
      var_b_q[0]    <= in_best_var;
      tag_q[0]      <= in_tag;
      neg_s_q[0]    <= in_cov[33];
      neg_b_q[0]    <= in_best_cov[33];
      eligible_q[0] <= in_eligible && (in_var != '0);
      has_best_q[0] <= in_has_best;
      best_cov_in   <= in_best_cov;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) valid <= '0;
    else     valid <= {valid[LAT-2:0], in_valid};
  end

  always_ff @(posedge clk) begin
    for (int i = 1; i < LAT; i++) begin
      cov_q[i]   <= cov_q[i-1];
      var_s_q[i] <= var_s_q[i-1];
      tag_q[i]   <= tag_q[i-1];
    end
    for (int i = 1; i < 7; i++) var_b_q[i] <= var_b_q[i-1];
    neg_s_q[LAT-1:1]    <= neg_s_q[LAT-2:0];
    neg_b_q[LAT-1:1]    <= neg_b_q[LAT-2:0];
    eligible_q[LAT-1:1] <= eligible_q[LAT-2:0];
    has_best_q[LAT-1:1] <= has_best_q[LAT-2:0];
  end

  // STAGE 1 MAGNITUDES
  logic [33:0] mag_s, mag_b, mag_b_hold;
  always_ff @(posedge clk) begin
    mag_s <= neg_s_q[0] ? 34'(-cov_q[0]) : 34'(cov_q[0]);
    mag_b <= neg_b_q[0] ? 34'(-best_cov_in) : 34'(best_cov_in);
  end

  // STAGE 2 TO 4 SQUARES
  // The square multipliers take the candidate magnitude after stage 1 and the
  // best magnitude one cycle later, into their input registers. Their products
  // leave the output registers in stages 3 and 4.
  logic [33:0]      mag_x;
  logic [2:0][17:0] sq_a, sq_b;
  logic [2:0][35:0] sq_p;
  always_ff @(posedge clk) mag_b_hold <= mag_b;
  assign mag_x = valid[1] ? mag_s : mag_b_hold;
  assign sq_a  = {18'(mag_x[33:18]), mag_x[17:0], mag_x[17:0]};
  assign sq_b  = {18'(mag_x[33:18]), 18'(mag_x[33:18]), mag_x[17:0]};

  for (genvar i = 0; i < 3; i++) begin : g_square
    sched_mult mult (.clk(clk), .a(sq_a[i]), .b(sq_b[i]), .p(sq_p[i]));
  end

  // STAGE 4 TO 6 SQUARE SUM
  logic [54:0] square_low;
  logic [35:0] square_high;
  logic [71:0] square, square_s;
  always_ff @(posedge clk) begin
    square_low  <= 55'(sq_p[0]) + (55'(sq_p[1]) << 19);
    square_high <= sq_p[2];
    square      <= 72'(square_low) + (72'(square_high) << 36);
    square_s    <= square;
  end

  // STAGE 7 TO 9 PARTIAL PRODUCTS
  // square_s holds the candidate square in stage 6 and the best square in stage 7,
  // so L is taken first and R one cycle later.
  logic [7:0][17:0] pa, pb;
  logic [7:0][35:0] pp;
  logic [32:0] var_x;
  assign var_x = valid[6] ? var_b_q[6] : var_s_q[7];

  for (genvar i = 0; i < 4; i++) begin : g_row
    for (genvar j = 0; j < 2; j++) begin : g_column
      assign pa[2*i+j] = square_s[18*i +: 18];
      assign pb[2*i+j] = j == 0 ? var_x[17:0] : 18'(var_x[32:18]);
      sched_mult mult (.clk(clk), .a(pa[2*i+j]), .b(pb[2*i+j]), .p(pp[2*i+j]));
    end
  end

  // STAGE 9 TO 11 ADDER TREE, L FIRST AND R ONE CYCLE LATER
  logic [3:0][54:0] half_sum;
  logic [1:0][90:0] row_sum;
  logic [99:0]  total, total_l;      // both sides stay below 2^100

  always_ff @(posedge clk) begin
    for (int j = 0; j < 2; j++) begin
      half_sum[2*j]   <= 55'(pp[j])     + (55'(pp[2+j]) << 18);
      half_sum[2*j+1] <= 55'(pp[4+j])   + (55'(pp[6+j]) << 18);
    end
    for (int j = 0; j < 2; j++)
      row_sum[j] <= 91'(half_sum[2*j]) + (91'(half_sum[2*j+1]) << 36);
    total   <= 100'(row_sum[0]) + (100'(row_sum[1]) << 18);
    total_l <= total;
  end

  // STAGE 12 MAGNITUDE COMPARE
  logic l_lt, l_eq, l_gt;
  always_ff @(posedge clk) begin
    l_lt <= total_l < total;
    l_eq <= total_l == total;
  end
  assign l_gt = !l_lt && !l_eq;

  // STAGE 13 DECISION
  logic beats;
  always_comb begin
    case ({neg_s_q[LAT-1], neg_b_q[LAT-1]})
      2'b00:   beats = l_gt;
      2'b01:   beats = 1'b1;           // R > 0, as var_s > 0 for an eligible candidate
      2'b10:   beats = 1'b0;
      default: beats = l_lt;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) out_valid <= 1'b0;
    else     out_valid <= valid[LAT-1];
    out_win <= eligible_q[LAT-1] && (!has_best_q[LAT-1] || beats);
    out_cov <= cov_q[LAT-1];
    out_var <= var_s_q[LAT-1];
    out_tag <= tag_q[LAT-1];
  end

endmodule
