// Pixel-parity tile banks of both contexts and the registered 2 x 2 crossbar.
module warp_tile_store (
  input  logic             clk,

  input  logic             write_enable,
  input  logic             write_ctx,
  input  logic [5:0]       write_row,
  input  logic [4:0]       write_word,
  input  logic [31:0]      write_data,    // pixel 4w + i in byte i

  input  logic             read_ctx,
  input  logic [3:0][10:0] read_addr,     // per bank {row / 2, column / 2}
  input  logic             parity_x,      // xi mod 2, with read_addr
  input  logic             parity_y,

  output logic [7:0]       pixel_a,       // (xi, yi), three cycles after read_addr
  output logic [7:0]       pixel_b,       // (xi + 1, yi)
  output logic [7:0]       pixel_c,       // (xi, yi + 1)
  output logic [7:0]       pixel_d        // (xi + 1, yi + 1)
);

  logic [7:0] bank_pixel [4];
  logic [1:0] parity_ram, parity_bank;

  // BANKS
  // Bank k holds pixels with y mod 2 = k / 2 and x mod 2 = k mod 2. Each bank is
  // 4096 x 8 with the context as address MSB, so it maps to two DP16KD in 4096 x 4
  // mode and needs no context multiplexer on the read side. A tile word writes two
  // pixels into each bank of its row parity through the 18-bit write port.
  for (genvar k = 0; k < 4; k++) begin : g_bank
    localparam int ROW_PARITY = k / 2;
    localparam int COL_PARITY = k % 2;

    // Loads go only to a context that is not computing, so a read and a write
    // never meet on one address and the collision logic is left out.
    (* no_rw_check *) logic [7:0] memory [4096];
    logic [7:0] read_data;
    logic [7:0] bank_q;

    always_ff @(posedge clk) begin
      if (write_enable && write_row[0] == 1'(ROW_PARITY)) begin
        memory[{write_ctx, write_row[5:1], write_word, 1'b0}] <= write_data[8*COL_PARITY +: 8];
        memory[{write_ctx, write_row[5:1], write_word, 1'b1}] <= write_data[16 + 8*COL_PARITY +: 8];
      end
      read_data <= memory[{read_ctx, read_addr[k]}];
      bank_q <= read_data;
    end

    assign bank_pixel[k] = bank_q;
  end

  // CROSSBAR
  always_ff @(posedge clk) begin
    parity_ram <= {parity_y, parity_x};
    parity_bank <= parity_ram;
    pixel_a <= bank_pixel[parity_bank];
    pixel_b <= bank_pixel[parity_bank ^ 2'b01];
    pixel_c <= bank_pixel[parity_bank ^ 2'b10];
    pixel_d <= bank_pixel[parity_bank ^ 2'b11];
  end

endmodule
