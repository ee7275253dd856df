// Reset synchronizer, asserted asynchronously and released on the second clock edge.
module reset_sync #(
  parameter bit KEEP = 1'b0          // a copy that synthesis must not merge with its twins
) (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  // Both flops start asserted at configuration, so the reset holds from the
  // first instant even before the input shows an edge.
  /* verilator lint_off PROCASSINIT */
  (* async_reg = "true" *) logic rst_meta = 1'b1;
  (* async_reg = "true" *) logic rst_sync = 1'b1;
  /* verilator lint_on PROCASSINIT */

  if (KEEP) begin : g_kept
    (* keep *) always_ff @(posedge clk or posedge rst_in) begin
      if (rst_in) begin
        rst_meta <= 1'b1;
        rst_sync <= 1'b1;
      end else begin
        rst_meta <= 1'b0;
        rst_sync <= rst_meta;
      end
    end
  end else begin : g_plain
    always_ff @(posedge clk or posedge rst_in) begin
      if (rst_in) begin
        rst_meta <= 1'b1;
        rst_sync <= 1'b1;
      end else begin
        rst_meta <= 1'b0;
        rst_sync <= rst_meta;
      end
    end
  end

  assign rst_out = rst_sync;

endmodule
