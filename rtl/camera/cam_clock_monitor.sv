// Camera clock monitor: a Gray count from the word clock watched in ctrl_clk.
module cam_clock_monitor #(
  parameter int STALL_CYCLES = 100,   // 2 us of ctrl_clk without a step
  parameter int RUN_CYCLES   = 5000   // 100 us of steady clock before release
) (
  input  logic word_clk,

  input  logic ctrl_clk,
  input  logic ctrl_rst,
  output logic clock_ok,
  output logic loss_pulse,
  output logic run_again
);

  // WORD CLOCK SIDE
  // No reset, so the count keeps running while the receiver is held. It steps
  // every eight word clocks, slower than ctrl_clk samples it, so a running
  // clock shows a new value within five samples at any offset and never aliases.
  /* verilator lint_off PROCASSINIT */
  logic [2:0] prescale = '0;
  logic [3:0] count = '0;
  logic [3:0] count_gray = '0;
  /* verilator lint_on PROCASSINIT */
  logic [3:0] count_next;

  assign count_next = count + 4'd1;

  always_ff @(posedge word_clk) begin
    prescale <= prescale + 3'd1;
    if (prescale == 3'd7) begin
      count <= count_next;
      count_gray <= count_next ^ (count_next >> 1);
    end
  end

  // CTRL SIDE
  logic [3:0]  gray_seen, gray_last;
  logic [6:0]  stall_count;
  logic [12:0] run_count;

  sync_bits #(.WIDTH(4)) gray_sync (.clk(ctrl_clk), .in(count_gray), .out(gray_seen));

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) begin
      gray_last <= '0;
      stall_count <= '0;
      run_count <= '0;
      clock_ok <= 1'b0;
      loss_pulse <= 1'b0;
      run_again <= 1'b0;
    end else begin
      gray_last <= gray_seen;
      loss_pulse <= 1'b0;
      if (gray_seen != gray_last) begin
        stall_count <= '0;
        clock_ok <= 1'b1;
      end else if (stall_count == 7'(STALL_CYCLES - 1)) begin
        loss_pulse <= clock_ok;
        clock_ok <= 1'b0;
      end else
        stall_count <= stall_count + 7'd1;

      if (!clock_ok) begin
        run_count <= '0;
        run_again <= 1'b0;
      end else if (run_count == 13'(RUN_CYCLES - 1))
        run_again <= 1'b1;
      else
        run_count <= run_count + 13'd1;
    end

endmodule
