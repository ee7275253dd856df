// Score compare against vectors with verdicts from exact integer arithmetic.
module tb_score_compare;

  logic clk = 1'b0;
  logic rst = 1'b1;
  always #5 clk = !clk;

  logic               in_valid = 1'b0;
  logic signed [33:0] in_cov, in_best_cov;
  logic [32:0]        in_var, in_best_var;
  logic               in_eligible, in_has_best;
  logic [15:0]        in_tag;
  logic               out_valid, out_win;
  logic signed [33:0] out_cov;
  logic [32:0]        out_var;
  logic [15:0]        out_tag;

  score_compare dut (.*);

  // VECTORS
  localparam int MAX_VECTORS = 8192;
  logic [33:0] v_cov_s [MAX_VECTORS];
  logic [32:0] v_var_s [MAX_VECTORS];
  logic [33:0] v_cov_b [MAX_VECTORS];
  logic [32:0] v_var_b [MAX_VECTORS];
  logic        v_el [MAX_VECTORS];
  logic        v_hb [MAX_VECTORS];
  logic        v_win [MAX_VECTORS];
  int count = 0;
  int checked = 0;
  int errors = 0;

  initial begin
    string path;
    int fd, n;
    logic [33:0] a, c;
    logic [32:0] b, d;
    logic e, h, w;
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors=");
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    while (!$feof(fd) && count < MAX_VECTORS) begin
      n = $fscanf(fd, "%h %h %h %h %h %h %h\n", a, b, e, h, c, d, w);
      if (n != 7) begin
        if (n > 0) $fatal(1, "bad vector line %0d", count + 1);
        break;
      end
      v_cov_s[count] = a; v_var_s[count] = b; v_el[count] = e; v_hb[count] = h;
      v_cov_b[count] = c; v_var_b[count] = d; v_win[count] = w;
      count++;
    end
    $fclose(fd);
    if (count == 0) $fatal(1, "no vectors in %s", path);
  end

  // DRIVE, EVERY OTHER CYCLE OR SLOWER
  initial begin
    int gap;
    repeat (4) @(posedge clk);
    rst <= 1'b0;
    for (int i = 0; i < count; i++) begin
      @(posedge clk);
      in_valid    <= 1'b1;
      in_cov      <= v_cov_s[i];
      in_var      <= v_var_s[i];
      in_eligible <= v_el[i];
      in_has_best <= v_hb[i];
      in_best_cov <= v_cov_b[i];
      in_best_var <= v_var_b[i];
      in_tag      <= 16'(i);
      @(posedge clk);
      in_valid    <= 1'b0;
      in_cov      <= 'x;
      in_best_cov <= 'x;
      gap = ($urandom % 4 == 0) ? $urandom % 3 : 0;
      repeat (gap) @(posedge clk);
    end
    repeat (40) @(posedge clk);
    if (checked != count) begin
      $display("score_compare: %0d of %0d results seen", checked, count);
      errors++;
    end
    $display("score_compare: %0d vectors, %0d errors", count, errors);
    $display("score_compare: %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  end

  // CHECK
  always @(posedge clk) begin
    if (out_valid) begin
      if (out_tag != 16'(checked)) begin
        $display("ERROR vector %0d: tag %0d out of order", checked, out_tag);
        errors++;
      end else if (out_win !== v_win[checked] || out_cov !== v_cov_s[checked]
                   || out_var !== v_var_s[checked]) begin
        if (errors < 20)
          $display("ERROR vector %0d: cov_s %h var_s %h cov_b %h var_b %h win %b expected %b",
                   checked, v_cov_s[checked], v_var_s[checked], v_cov_b[checked],
                   v_var_b[checked], out_win, v_win[checked]);
        errors++;
      end
      checked++;
    end
  end

endmodule
