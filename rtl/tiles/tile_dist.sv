// Tile distribution: load requests to the SDRAM channels and words back to the engines.
module tile_dist
  import fg_pkg::*;
  import tile_pkg::*;
#(
  parameter int PENDING      = 8,          // requests held per channel for a replay
  parameter int RETURN_DEPTH = 512
) (
  // ENGINE SIDE
  input  logic              engine_clk,
  input  logic              engine_rst,
  input  logic              load_req_valid,
  output logic              load_req_ready,
  input  load_req_t         load_req,
  input  logic              cancel_valid,       // drop what is pending for one context
  input  logic [2:0]        cancel_engine,
  input  logic              cancel_ctx,
  output logic [7:0]        engine_load_valid,
  output engine_load_t      engine_load [8],
  output logic              sched_valid,
  output logic [31:0]       sched_data,
  output logic              load_done,
  output logic [2:0]        load_done_engine,
  output logic              load_done_ctx,

  // SDRAM SIDE, ONE ENGINE-READ PORT PER CHANNEL
  input  logic              sys_clk,
  input  logic              sys_rst,
  output logic [1:0]        mem_cmd_valid,
  input  logic [1:0]        mem_cmd_ready,
  output mem_cmd_t          mem_cmd [2],
  input  logic [1:0]        mem_rd_valid,
  input  logic [1:0]        mem_rd_last,
  input  logic [31:0]       mem_rd_data [2]
);

  // Requests of one channel are read in the order they were accepted, whatever
  // their engine, and their words come back in that order. A sys_clk reset
  // flushes both crossings of every channel. The engine side then replays the
  // requests it still holds, so a tile that was cut short is loaded again in
  // full and load_done comes once. An engine_clk reset advances every
  // generation, so a word of an earlier request can never reach a context.

  localparam int PENDING_BITS = $clog2(PENDING);
  localparam int ORDER = 8;                 // LOAD_SCHED requests in flight
  localparam int COUNT_BITS = $clog2(RETURN_DEPTH) + 1;

  // GENERATIONS
  // The generations have no reset, so that an engine_clk reset can advance
  // them, once, in the first cycle after its release (restarted). Index 16 is
  // the scheduler's own.
  gen_t gen [17];
  /* verilator lint_off PROCASSINIT */
  logic was_in_reset = 1'b0;
  /* verilator lint_on PROCASSINIT */
  logic in_reset;

  initial
    for (int i = 0; i < 17; i++) gen[i] = '0;

  always_ff @(posedge engine_clk or posedge engine_rst)
    if (engine_rst) in_reset <= 1'b1;
    else            in_reset <= 1'b0;

  wire restarted = was_in_reset && !in_reset;

  always_ff @(posedge engine_clk) begin
    was_in_reset <= in_reset;
    if (restarted) begin
      for (int i = 0; i < 17; i++) gen[i] <= gen[i] + 1'b1;
    end else if (cancel_valid && !in_reset) begin
      gen[{1'b0, cancel_engine, cancel_ctx}] <= gen[{1'b0, cancel_engine, cancel_ctx}] + 1'b1;
    end
  end

  function automatic logic [4:0] gen_index(input logic [1:0] kind, input logic [2:0] engine,
                                           input logic ctx);
    return kind == LOAD_SCHED ? 5'd16 : {1'b0, engine, ctx};
  endfunction

  // CROSSINGS
  logic [1:0]        req_wr_valid, req_wr_ready, req_wr_flush, req_rd_valid, req_rd_ready, req_rd_flush;
  fetch_req_t        req_wr_data [2], req_rd_data [2];
  logic [1:0]        ret_wr_valid, ret_wr_flush, ret_rd_valid, ret_rd_ready, ret_rd_flush;
  fetch_word_t       ret_wr_data [2], ret_rd_data [2];
  logic [COUNT_BITS-1:0] ret_count [2];

  for (genvar c = 0; c < 2; c++) begin : g_channel
    logic [4:0] unused_req_count;
    logic       unused_ret_ready;

    async_fifo #(.WIDTH($bits(fetch_req_t)), .DEPTH(16)) request_fifo (
      .wr_clk(engine_clk), .wr_rst(engine_rst), .wr_valid(req_wr_valid[c]),
      .wr_ready(req_wr_ready[c]), .wr_data(req_wr_data[c]), .wr_count(unused_req_count),
      .wr_flush(req_wr_flush[c]),
      .rd_clk(sys_clk), .rd_rst(sys_rst), .rd_valid(req_rd_valid[c]), .rd_ready(req_rd_ready[c]),
      .rd_data(req_rd_data[c]), .rd_flush(req_rd_flush[c]));

    async_fifo #(.WIDTH($bits(fetch_word_t)), .DEPTH(RETURN_DEPTH)) return_fifo (
      .wr_clk(sys_clk), .wr_rst(sys_rst), .wr_valid(ret_wr_valid[c]),
      .wr_ready(unused_ret_ready), .wr_data(ret_wr_data[c]), .wr_count(ret_count[c]),
      .wr_flush(ret_wr_flush[c]),
      .rd_clk(engine_clk), .rd_rst(engine_rst), .rd_valid(ret_rd_valid[c]),
      .rd_ready(ret_rd_ready[c]), .rd_data(ret_rd_data[c]), .rd_flush(ret_rd_flush[c]));

    tile_fetch #(.RETURN_DEPTH(RETURN_DEPTH)) fetch (
      .clk(sys_clk), .rst(sys_rst), .flush(req_rd_flush[c] || ret_wr_flush[c]),
      .req_valid(req_rd_valid[c]), .req_ready(req_rd_ready[c]), .req(req_rd_data[c]),
      .cmd_valid(mem_cmd_valid[c]), .cmd_ready(mem_cmd_ready[c]), .cmd(mem_cmd[c]),
      .rd_valid(mem_rd_valid[c]), .rd_last(mem_rd_last[c]), .rd_data(mem_rd_data[c]),
      .ret_valid(ret_wr_valid[c]), .ret(ret_wr_data[c]), .ret_count(ret_count[c]));
  end

  // PENDING REQUESTS
  // Each channel keeps its accepted requests until their last word is back,
  // for the replay after a sys_clk reset.
  fetch_req_t              pending [2][PENDING];
  logic [PENDING_BITS-1:0] pending_head [2], pending_tail [2], replay_next [2];
  logic [PENDING_BITS:0]   pending_count [2];
  logic [1:0]              req_flush_seen, ret_flush_seen, replaying;
  logic [1:0]              retire;
  logic [1:0]              ended;              // a last word was taken last cycle
  fetch_word_t [1:0]       ended_word;

  // LOAD_SCHED order across the two channels
  logic                    sched_take;
  logic [ORDER-1:0]        order_channel;      // front in bit 0
  logic [3:0]              order_count;

  // INTAKE
  wire        in_channel = load_req.channel;
  wire        blocked    = replaying[in_channel] || req_flush_seen[in_channel] ||
                           ret_flush_seen[in_channel];
  fetch_req_t incoming;

  assign incoming = {load_req.kind, load_req.engine, load_req.ctx,
                     gen[gen_index(load_req.kind, load_req.engine, load_req.ctx)],
                     load_req.addr, load_req.lines, load_req.words, load_req.dest};

  assign load_req_ready = !engine_rst && !blocked && req_wr_ready[in_channel] &&
                          pending_count[in_channel] != (PENDING_BITS+1)'(PENDING) &&
                          (load_req.kind != LOAD_SCHED || order_count != 4'(ORDER));

  wire accept = load_req_valid && load_req_ready;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      if (replaying[c]) begin
        req_wr_valid[c] = 1'b1;
        req_wr_data[c]  = pending[c][replay_next[c]];
      end else begin
        req_wr_valid[c] = accept && in_channel == 1'(c);
        req_wr_data[c]  = incoming;
      end
    end
  end

  always_ff @(posedge engine_clk or posedge engine_rst) begin
    if (engine_rst) begin
      req_flush_seen <= '0;
      ret_flush_seen <= '0;
      replaying      <= '0;
      order_channel  <= '0;
      order_count    <= '0;
      for (int c = 0; c < 2; c++) begin
        pending_head[c]  <= '0;
        pending_tail[c]  <= '0;
        pending_count[c] <= '0;
        replay_next[c]   <= '0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        if (accept && in_channel == 1'(c)) begin
          pending[c][pending_tail[c]] <= incoming;
          pending_tail[c] <= pending_tail[c] + 1'b1;
        end
        if (retire[c]) pending_head[c] <= pending_head[c] + 1'b1;
        pending_count[c] <= pending_count[c] + (PENDING_BITS+1)'(accept && in_channel == 1'(c)) -
                            (PENDING_BITS+1)'(retire[c]);

        // replay once both crossings of the channel have flushed
        if (req_wr_flush[c]) req_flush_seen[c] <= 1'b1;
        if (ret_rd_flush[c]) ret_flush_seen[c] <= 1'b1;
        if (req_flush_seen[c] && ret_flush_seen[c] && !req_wr_flush[c] && !ret_rd_flush[c] &&
            !replaying[c] && !ended[c]) begin
          req_flush_seen[c] <= 1'b0;
          ret_flush_seen[c] <= 1'b0;
          replaying[c]      <= pending_count[c] != 0;
          replay_next[c]    <= pending_head[c];
        end else if (replaying[c] && req_wr_ready[c]) begin
          replay_next[c] <= replay_next[c] + 1'b1;
          if (replay_next[c] + 1'b1 == pending_tail[c]) replaying[c] <= 1'b0;
        end
      end

      if (sched_take) order_channel <= order_channel >> 1;
      if (accept && load_req.kind == LOAD_SCHED)
        order_channel[3'(order_count - 4'(sched_take))] <= in_channel;
      order_count <= order_count + 4'(accept && load_req.kind == LOAD_SCHED) - 4'(sched_take);
    end
  end

  // RETURN STAGING
  // Behind each return FIFO sit a two-word skid (queue) and the delivery
  // register (head). The FIFO is read only when the skid can take a word
  // whatever happens this cycle, so its read enable is a register, and the
  // block RAM output only reaches the skid. The stale flag of a word is
  // computed as it moves from the skid to head. When a generation changes,
  // head waits one cycle (regen) while its flag is computed again.
  fetch_word_t [1:0] head;
  logic [1:0]        head_valid, head_stale, queue_ready;
  logic [1:0]        take, queue_busy;
  logic              regen;

  wire gen_change = restarted || (cancel_valid && !in_reset);

  function automatic logic is_stale(input logic [1:0] kind, input gen_t word_gen,
                                    input gen_t engine_gen, input gen_t sched_gen);
    return kind == LOAD_SCHED ? word_gen != sched_gen : word_gen != engine_gen;
  endfunction

  always_ff @(posedge engine_clk or posedge engine_rst)
    if (engine_rst) regen <= 1'b0;
    else            regen <= gen_change;

  for (genvar c = 0; c < 2; c++) begin : g_stage
    logic [1:0]  queue_count;
    fetch_word_t queue_first, queue_second;
    wire         arrive = ret_rd_valid[c] && ret_rd_ready[c];
    wire         move   = queue_count != 0 && (!head_valid[c] || take[c]) && !regen;
    wire [1:0]   count_next = queue_count + 2'(arrive) - 2'(move);

    always_ff @(posedge engine_clk or posedge engine_rst) begin
      if (engine_rst) begin
        queue_count    <= '0;
        head_valid[c]  <= 1'b0;
        head_stale[c]  <= 1'b0;
        queue_ready[c] <= 1'b0;
      end else if (ret_rd_flush[c]) begin
        queue_count    <= '0;
        head_valid[c]  <= 1'b0;
        queue_ready[c] <= 1'b0;
      end else begin
        queue_count    <= count_next;
        queue_ready[c] <= count_next <= 2'd1;

        if (move) begin
          queue_first <= queue_second;
        end
        if (arrive) begin
          if (queue_count == 2'd0 || (queue_count == 2'd1 && move)) queue_first <= ret_rd_data[c];
          else                                                       queue_second <= ret_rd_data[c];
        end

        if (move) begin
          head_valid[c] <= 1'b1;
          head[c]       <= queue_first;
          head_stale[c] <= is_stale(queue_first.kind, queue_first.gen,
                                    gen[{1'b0, queue_first.engine, queue_first.ctx}], gen[16]);
        end else begin
          if (take[c]) head_valid[c] <= 1'b0;
          if (regen) head_stale[c] <= is_stale(head[c].kind, head[c].gen,
                                               gen[{1'b0, head[c].engine, head[c].ctx}], gen[16]);
        end
      end
    end

    assign queue_busy[c] = queue_count != 0;
  end

  assign ret_rd_ready = queue_ready;

  // DELIVERY
  // One channel moves a word per cycle, the one whose turn it is. The turn
  // passes to the other channel whenever that one holds a word, so under load
  // each channel gets every other cycle, and alone every cycle. A stale word
  // is dropped. A LOAD_SCHED word also waits for its place in the order
  // across channels.
  logic              turn;
  fetch_req_t  [1:0] oldest;
  logic [1:0]        keep;

  assign oldest = {pending[1][pending_head[1]], pending[0][pending_head[0]]};

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      keep[c] = head_valid[c] && !head_stale[c] && !regen;
      take[c] = turn == 1'(c) && head_valid[c] && !regen &&
                (head_stale[c] || head[c].kind != LOAD_SCHED ||
                 (order_count != 0 && order_channel[0] == 1'(c)));
    end
    sched_take = (take[0] && keep[0] && head[0].kind == LOAD_SCHED && head[0].last) ||
                 (take[1] && keep[1] && head[1].kind == LOAD_SCHED && head[1].last);
  end

  always_ff @(posedge engine_clk or posedge engine_rst)
    if (engine_rst)                                   turn <= 1'b0;
    else if (head_valid[!turn] || queue_busy[!turn])  turn <= !turn;

  // A last word retires the oldest pending request when it belongs to it,
  // whether it was delivered or dropped. The check runs a cycle after the
  // word is taken (ended), and a replay never starts while one is waiting.
  always_ff @(posedge engine_clk or posedge engine_rst)
    if (engine_rst) begin
      ended <= '0;
    end else begin
      for (int c = 0; c < 2; c++) begin
        ended[c] <= take[c] && head[c].last;
        ended_word[c] <= head[c];
      end
    end

  always_comb
    for (int c = 0; c < 2; c++)
      retire[c] = ended[c] && pending_count[c] != 0 &&
                  oldest[c].engine == ended_word[c].engine && oldest[c].ctx == ended_word[c].ctx &&
                  oldest[c].gen == ended_word[c].gen;

  always_ff @(posedge engine_clk or posedge engine_rst) begin
    if (engine_rst) begin
      engine_load_valid <= '0;
      sched_valid       <= 1'b0;
      load_done         <= 1'b0;
    end else begin
      engine_load_valid <= '0;
      sched_valid       <= 1'b0;
      load_done         <= 1'b0;
      for (int c = 0; c < 2; c++) begin
        if (take[c] && keep[c]) begin
          if (head[c].kind == LOAD_SCHED) begin
            sched_valid <= 1'b1;
            sched_data  <= head[c].data;
          end else begin
            engine_load_valid[head[c].engine] <= 1'b1;
            engine_load[head[c].engine] <= {head[c].ctx, head[c].kind == LOAD_PARAM,
                                            head[c].addr, head[c].data};
          end
          if (head[c].last) begin
            load_done        <= 1'b1;
            load_done_engine <= head[c].engine;
            load_done_ctx    <= head[c].ctx;
          end
        end
      end
    end
  end

endmodule
