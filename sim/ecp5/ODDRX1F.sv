// 2:1 DDR output register: D0 and D1 taken at a rising edge leave in the next cycle, D0 in its high half.

/* verilator lint_off PROCASSINIT */
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire SCLK,
  input  wire RST,
  input  wire D0,
  input  wire D1,
  output wire Q
);

  reg first_bit = 1'b0;
  reg second_bit = 1'b0;
  reg second_hold = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      first_bit  <= 1'b0;
      second_bit <= 1'b0;
    end else begin
      first_bit  <= D0;
      second_bit <= D1;
    end

  // Hold D1 across the high half so that it cannot overtake D0.
  always @(negedge SCLK or posedge RST)
    if (RST) second_hold <= 1'b0;
    else     second_hold <= second_bit;

  assign Q = SCLK ? first_bit : second_hold;

endmodule
/* verilator lint_on PROCASSINIT */
