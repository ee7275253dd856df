// Asynchronous FIFO with Gray pointers, show-ahead output and a reset handshake.
module async_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16,                 // power of two, at least 4
  parameter bit OUTPUT_REG = 1'b0,          // a fabric register behind the RAM, one more read cycle
  parameter bit FLUSH_REG = 1'b0,           // write ready and flush flag straight from flops
  parameter bit FULL_AHEAD = 1'b0,          // full compare from a registered next pointer
  localparam int ADDR = $clog2(DEPTH)
) (
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  output logic             wr_ready,
  input  logic [WIDTH-1:0] wr_data,
  output logic [ADDR:0]    wr_count,        // words held, seen from the write side, never too low
  output logic             wr_flush,        // write side refusing during a flush

  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data,
  output logic             rd_flush
);

  // A reset of either side, or of both, flushes the FIFO. The side in reset
  // sets its request and raises its ask to the other side, the other side
  // clears its pointer and acknowledges, then the requesting side clears its
  // own. Each side clears its pointer only while the other side is refusing,
  // so neither synchronizer ever samples a pointer that jumps. Both clocks
  // must run for the flush to complete, and the power-up reset must last
  // until it has, because the pointers and hold flags have no reset of their
  // own.
  //
  // A new ask is raised only after the acknowledge of the previous one has
  // been seen low. A side reset again while that acknowledge is still high
  // would otherwise take it as the answer to the new request and end the
  // flush at once, while the other side has already left its hold. A reset
  // that comes while the ask is still high joins the running flush, since
  // the other side holds until it sees the ask fall.

  function automatic logic [ADDR:0] gray_to_bin(input logic [ADDR:0] gray);
    logic [ADDR:0] bin;
    bin[ADDR] = gray[ADDR];
    for (int i = ADDR - 1; i >= 0; i--) bin[i] = bin[i+1] ^ gray[i];
    return bin;
  endfunction

  logic [WIDTH-1:0] mem [DEPTH];

  logic [ADDR:0] wr_bin, wr_gray;
  logic [ADDR:0] rd_bin, rd_gray;
  logic [ADDR:0] wr_gray_sync, rd_gray_sync;

  logic wr_req, wr_hold, wr_cleared, wr_ack;
  logic rd_req, rd_hold, rd_cleared, rd_ack;
  /* verilator lint_off PROCASSINIT */
  logic wr_ask = 1'b0;                      // configuration value, so the first ask is never unknown
  logic rd_ask = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic wr_sees_rd_ask, wr_sees_rd_ack, rd_sees_wr_ask, rd_sees_wr_ack;

  // WRITE SIDE FLUSH
  sync_bits #(.WIDTH(2)) rd_flags_to_wr (
    .clk(wr_clk), .in({rd_ask, rd_ack}), .out({wr_sees_rd_ask, wr_sees_rd_ack}));

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst)                                       wr_req <= 1'b1;
    else if (wr_ask && wr_cleared && wr_sees_rd_ack)  wr_req <= 1'b0;

  always_ff @(posedge wr_clk) begin
    wr_ask     <= wr_ask ? wr_req : wr_req && !wr_sees_rd_ack;
    wr_hold    <= wr_sees_rd_ask || wr_sees_rd_ack;
    wr_cleared <= wr_hold && (wr_sees_rd_ask || wr_sees_rd_ack);
    wr_ack     <= wr_cleared && wr_sees_rd_ask;
  end

  // WRITE SIDE
  sync_bits #(.WIDTH(ADDR+1)) rd_gray_to_wr (.clk(wr_clk), .in(rd_gray), .out(rd_gray_sync));

  // Full is registered without looking at this cycle's write, so that the
  // write handshake stays off its path. It is set once a single slot is
  // left, which may leave that slot unused, and it compares against a read
  // pointer one cycle old, so it may stay set a cycle longer than needed.
  // With FULL_AHEAD the full compare reads a copy of the next pointer's Gray
  // code kept in a register of its own, so it starts from flops and not from
  // the increment. The pointer that crosses is still loaded from the Gray
  // code of its own increment, the form that the crossing check proves.
  logic [ADDR:0] wr_gray_ahead;
  wire  [ADDR:0] wr_bin_next  = wr_bin + 1'b1;
  wire  [ADDR:0] wr_gray_next = wr_bin_next ^ (wr_bin_next >> 1);
  wire  [ADDR:0] wr_bin_after = wr_bin + (ADDR+1)'(2);
  wire  [ADDR:0] full_at      = {~rd_gray_sync[ADDR:ADDR-1], rd_gray_sync[ADDR-2:0]};
  wire           full_if_push = (FULL_AHEAD ? wr_gray_ahead : wr_gray_next) == full_at;
  wire           full_if_hold = wr_gray == full_at;
  wire           full_next    = !wr_hold && (full_if_push || full_if_hold);

  // WRITE READY AND FLUSH FLAG
  // The other side's ask stops writes a cycle before the hold, which makes
  // up for the cycle that the ask takes to rise, so the write side reads as
  // full by the third edge after the other side's reset. With FLUSH_REG the
  // flush flag leaves a flop without that early term, so it rises a cycle
  // after the ready falls, and the ready is the same function of two flops.
  if (FLUSH_REG) begin : g_flush_reg
    wire  req_next  = wr_req && !(wr_ask && wr_cleared && wr_sees_rd_ack);
    wire  hold_next = wr_sees_rd_ask || wr_sees_rd_ack;
    logic flush_q, ready_q;

    // flush_q follows wr_req || wr_hold and is set by the reset as wr_req is
    always_ff @(posedge wr_clk or posedge wr_rst)
      if (wr_rst) begin
        flush_q <= 1'b1;
        ready_q <= 1'b0;
      end else begin
        flush_q <= req_next || hold_next;
        ready_q <= !full_next && !(req_next || hold_next);
      end

    assign wr_flush = flush_q;
    assign wr_ready = ready_q && !wr_sees_rd_ask;
  end else begin : g_flush_early
    logic wr_full;

    always_ff @(posedge wr_clk)
      wr_full <= full_next;

    assign wr_flush = wr_req || wr_hold || wr_sees_rd_ask;
    assign wr_ready = !wr_full && !wr_flush;
  end

  // The read pointer is decoded into a register, so the count lags by a cycle
  // and can only overstate the fill.
  logic [ADDR:0] rd_bin_seen;

  always_ff @(posedge wr_clk)
    rd_bin_seen <= wr_hold ? '0 : gray_to_bin(rd_gray_sync);

  assign wr_count = wr_bin - rd_bin_seen;

  always_ff @(posedge wr_clk) begin
    if (wr_hold) begin
      wr_bin        <= '0;
      wr_gray       <= '0;
      wr_gray_ahead <= (ADDR+1)'(1);
    end else if (wr_valid && wr_ready) begin
      wr_bin        <= wr_bin_next;
      wr_gray       <= wr_gray_next;
      wr_gray_ahead <= wr_bin_after ^ (wr_bin_after >> 1);
    end
  end

  always_ff @(posedge wr_clk)
    if (wr_valid && wr_ready) mem[wr_bin[ADDR-1:0]] <= wr_data;

  // READ SIDE FLUSH
  sync_bits #(.WIDTH(2)) wr_flags_to_rd (
    .clk(rd_clk), .in({wr_ask, wr_ack}), .out({rd_sees_wr_ask, rd_sees_wr_ack}));

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst)                                       rd_req <= 1'b1;
    else if (rd_ask && rd_cleared && rd_sees_wr_ack)  rd_req <= 1'b0;

  always_ff @(posedge rd_clk) begin
    rd_ask     <= rd_ask ? rd_req : rd_req && !rd_sees_wr_ack;
    rd_hold    <= rd_sees_wr_ask || rd_sees_wr_ack;
    rd_cleared <= rd_hold && (rd_sees_wr_ask || rd_sees_wr_ack);
    rd_ack     <= rd_cleared && rd_sees_wr_ask;
  end

  // Without the output register the ask stops reads as it stops writes. The
  // registered valid is computed a cycle ahead from the hold, which has no
  // such early term, so it keeps the hold's timing.
  assign rd_flush = rd_req || rd_hold || (!OUTPUT_REG && rd_sees_wr_ask);

  // READ SIDE
  sync_bits #(.WIDTH(ADDR+1)) wr_gray_to_rd (.clk(rd_clk), .in(wr_gray), .out(wr_gray_sync));

  logic out_valid;
  logic ram_valid;                          // a word waits in the RAM's read register
  logic [WIDTH-1:0] ram_data;
  wire  ram_empty = rd_gray == wr_gray_sync;
  wire  out_free  = !out_valid || rd_ready;
  wire  move      = OUTPUT_REG && ram_valid && out_free && !rd_flush;
  wire  load      = !ram_empty && (OUTPUT_REG ? (!ram_valid || move) : out_free) && !rd_flush;
  wire [ADDR:0] rd_bin_next = rd_bin + 1'b1;

  always_ff @(posedge rd_clk) begin
    if (rd_hold) begin
      rd_bin    <= '0;
      rd_gray   <= '0;
      ram_valid <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      if (load) begin
        rd_bin  <= rd_bin_next;
        rd_gray <= rd_bin_next ^ (rd_bin_next >> 1);
      end
      if (load)       ram_valid <= 1'b1;
      else if (move)  ram_valid <= 1'b0;
      if (OUTPUT_REG ? move : load)   out_valid <= 1'b1;
      else if (rd_valid && rd_ready)  out_valid <= 1'b0;
    end
  end

  always_ff @(posedge rd_clk)
    if (load) ram_data <= mem[rd_bin[ADDR-1:0]];

  // OUTPUT REGISTER
  // The block RAM's clock-to-out is about 4.3 ns, so a user with logic
  // behind rd_data can ask for a fabric register here. The RAM word then
  // moves on as soon as the register is free, and the FIFO still passes a
  // word every cycle.
  if (OUTPUT_REG) begin : g_output_reg
    always_ff @(posedge rd_clk)
      if (move) rd_data <= ram_data;

    // rd_valid leaves a flop as well. It is loaded with the next out_valid
    // without the next flush, and a reset of this side clears it at once,
    // as it clears rd_valid through rd_req without the register.
    logic valid_q;
    wire  req_next  = rd_req && !(rd_ask && rd_cleared && rd_sees_wr_ack);
    wire  hold_next = rd_sees_wr_ask || rd_sees_wr_ack;
    wire  out_next  = !rd_hold && (move || (out_valid && !(rd_valid && rd_ready)));

    always_ff @(posedge rd_clk or posedge rd_rst)
      if (rd_rst) valid_q <= 1'b0;
      else        valid_q <= out_next && !req_next && !hold_next;

    assign rd_valid = valid_q;
  end else begin : g_ram_output
    assign rd_data  = ram_data;
    assign rd_valid = out_valid && !rd_flush;
  end

endmodule
