// Formal harness for async_fifo alone, with free clocks and a reset of either side at any time.
module async_fifo_formal #(
  parameter bit OUTPUT_REG = 1'b0,
  parameter bit FLUSH_REG = 1'b0,
  parameter bit FULL_AHEAD = 1'b0
) (
  input logic wr_clk,
  input logic rd_clk,
  input logic wr_reset_free,
  input logic rd_reset_free,
  input logic wr_valid,
  input logic rd_ready
);

  localparam int DEPTH = 4;
  localparam int RESET_BITS = 4;
  localparam int SEQ_BITS = 6;

  typedef struct packed {
    logic [RESET_BITS-1:0] wr_resets;       // write-side resets begun before the word was taken
    logic [RESET_BITS-1:0] rd_resets;       // read-side resets begun before the word was taken
    logic [SEQ_BITS-1:0]   seq;             // words taken since power-up
  } tag_t;

  // POWER-UP
  // Both resets are held until each clock has had four edges, then each side
  // may be reset at any time, released through its own synchronizer.
  logic [3:0] wr_edges = '0, rd_edges = '0;
  always_ff @(posedge wr_clk) if (wr_edges != 4'd4) wr_edges <= wr_edges + 4'd1;
  always_ff @(posedge rd_clk) if (rd_edges != 4'd4) rd_edges <= rd_edges + 4'd1;

  wire power_up = wr_edges != 4'd4 || rd_edges != 4'd4;

  logic wr_rst, rd_rst;
  reset_sync wr_reset (.clk(wr_clk), .rst_in(power_up || wr_reset_free), .rst_out(wr_rst));
  reset_sync rd_reset (.clk(rd_clk), .rst_in(power_up || rd_reset_free), .rst_out(rd_rst));

  // DESIGN
  logic                 wr_ready, wr_flush, rd_valid, rd_flush;
  tag_t                 wr_data, rd_data;
  logic [$clog2(DEPTH):0] wr_count;

  async_fifo #(.WIDTH($bits(tag_t)), .DEPTH(DEPTH), .OUTPUT_REG(OUTPUT_REG), .FLUSH_REG(FLUSH_REG),
               .FULL_AHEAD(FULL_AHEAD)) dut (
    .wr_clk, .wr_rst, .wr_valid, .wr_ready, .wr_data, .wr_count, .wr_flush,
    .rd_clk, .rd_rst, .rd_valid, .rd_ready, .rd_data, .rd_flush);

  // WORD TAGS
  // Each reset is counted at its rise, so a word carries the number of resets
  // of each side that began before the write edge that took it.
  logic [RESET_BITS-1:0] wr_resets = '0, rd_resets = '0;
  logic [SEQ_BITS-1:0]   seq = '0;

  always_ff @(posedge wr_rst) wr_resets <= wr_resets + 1'b1;
  always_ff @(posedge rd_rst) rd_resets <= rd_resets + 1'b1;
  always_ff @(posedge wr_clk) if (wr_valid && wr_ready) seq <= seq + 1'b1;

  assign wr_data = '{wr_resets: wr_resets, rd_resets: rd_resets, seq: seq};

  always_comb begin
    assume (wr_resets != '1 && rd_resets != '1);
    assume (seq != '1);
  end

  // Set once the write side has left its flush after its latest reset.
  logic wr_reopened = 1'b0;
  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst)         wr_reopened <= 1'b0;
    else if (!wr_flush) wr_reopened <= 1'b1;

  // PORTS REFUSE IN RESET
  always_comb begin
    if (wr_rst) assert (!wr_ready);
    if (rd_rst) assert (!rd_valid);
  end

  // EVERY WORD READ
  logic  have_last = 1'b0;
  tag_t  last;
  wire   take = rd_valid && rd_ready;

  always_ff @(posedge rd_clk) begin
    if (take) begin
      // nothing from before a reset of the read side
      assert (rd_data.rd_resets == rd_resets);

      // nothing from before a write-side reset once that flush has ended
      if (wr_reopened) assert (rd_data.wr_resets == wr_resets);

      // only words that were written, in order, each once
      assert (rd_data.seq < seq);
      if (have_last) assert (rd_data.seq > last.seq);

      // no word lost while no reset has begun since the last one read
      if (have_last && last.wr_resets == wr_resets && last.rd_resets == rd_resets)
        assert (rd_data.seq == last.seq + 1'b1);

      have_last <= 1'b1;
      last <= rd_data;
    end
  end

  // REACHED
  always_ff @(posedge rd_clk) begin
    cover (take && rd_data.wr_resets >= 4'd3 && rd_data.rd_resets >= 4'd3);
    cover (take && rd_data.seq >= 6'd3 && rd_data.wr_resets >= 4'd2 && rd_data.rd_resets >= 4'd2);
  end

endmodule
