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
  // full and load_done comes once. The scheduler takes LOAD_SCHED words in
  // order without an address, so the words of a cut LOAD_SCHED request that
  // it already has are dropped from the replay. An engine_clk reset advances
  // every generation, so a word of an earlier request can never reach a
  // context.

  localparam int PENDING_BITS = $clog2(PENDING);
  localparam int ORDER = 8;                 // LOAD_SCHED requests in flight
  localparam int COUNT_BITS = $clog2(RETURN_DEPTH) + 1;

  // GENERATIONS
  // A generation is {epoch, cancel count}. The epoch advances once in the
  // first cycle after an engine_clk reset ends (restarted), and each context
  // has its own cancel count. Neither has a reset, so that the reset can
  // advance them.
  /* verilator lint_off PROCASSINIT */
  logic [3:0] epoch = '0;
  logic       was_in_reset = 1'b0;
  logic [15:0][3:0] cancel_count = '0;
  /* verilator lint_on PROCASSINIT */
  logic       in_reset;

  always_ff @(posedge engine_clk or posedge engine_rst)
    if (engine_rst) in_reset <= 1'b1;
    else            in_reset <= 1'b0;

  wire restarted = was_in_reset && !in_reset;

  always_ff @(posedge engine_clk) begin
    was_in_reset <= in_reset;
    if (restarted) epoch <= epoch + 1'b1;
  end

  always_ff @(posedge engine_clk)
    if (cancel_valid && !in_reset)
      cancel_count[{cancel_engine, cancel_ctx}] <= cancel_count[{cancel_engine, cancel_ctx}] + 1'b1;

  function automatic gen_t current_gen(input logic [1:0] kind, input logic [3:0] count);
    return kind == LOAD_SCHED ? {epoch, 4'd0} : {epoch, count};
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

    // The ready and flush flag leave flops, because the ready feeds the
    // accept, which fans out to the intake queue and the pending tables.
    async_fifo #(.WIDTH($bits(fetch_req_t)), .DEPTH(16), .FLUSH_REG(1'b1), .FULL_AHEAD(1'b1)) request_fifo (
      .wr_clk(engine_clk), .wr_rst(engine_rst), .wr_valid(req_wr_valid[c]),
      .wr_ready(req_wr_ready[c]), .wr_data(req_wr_data[c]), .wr_count(unused_req_count),
      .wr_flush(req_wr_flush[c]),
      .rd_clk(sys_clk), .rd_rst(sys_rst), .rd_valid(req_rd_valid[c]), .rd_ready(req_rd_ready[c]),
      .rd_data(req_rd_data[c]), .rd_flush(req_rd_flush[c]));

    // Both FIFOs compare full against a registered next pointer, because the
    // return FIFO's increment and compare missed sys_clk out of context.
    async_fifo #(.WIDTH($bits(fetch_word_t)), .DEPTH(RETURN_DEPTH), .FULL_AHEAD(1'b1)) return_fifo (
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
  typedef struct packed {
    logic [2:0] engine;
    logic       ctx;
    gen_t       gen;
  } owner_t;

  owner_t      [1:0]       oldest;             // owner of the entry at pending_head
  fetch_req_t  [1:0]       replay_word;
  logic [PENDING_BITS-1:0] pending_head [2], pending_tail [2], replay_next [2];
  logic [1:0]              open_next;          // room and no flush or replay, for next cycle
  logic                    room_next;
  logic [PENDING_BITS:0]   pending_count [2];
  logic [1:0]              req_flush_seen, ret_flush_seen, replaying, replay_start;
  logic [1:0]              retire;
  logic [1:0]              ended;              // a last word was taken last cycle
  fetch_word_t [1:0]       ended_word;

  // LOAD_SCHED order across the two channels
  logic                    sched_take;
  logic [ORDER-1:0]        order_channel;      // front in bit 0
  logic [3:0]              order_count;
  logic [1:0]              order_turn;         // channel c holds the front

  // INTAKE
  // A request is registered as it arrives and waits in a short queue in front
  // of the pending table, so load_req_ready is a register and no path runs
  // from the FIFO flags back into the scheduler. Its generation is taken from
  // the cycle of the transfer, and a cancel in that same cycle is undone.
  localparam int STAGE = 4;
  localparam int STAGE_BITS = $clog2(STAGE + 1);

  typedef struct packed {
    logic       channel;
    fetch_req_t req;
  } staged_t;

  logic                  in_offered, in_open, in_valid;
  load_req_t             in_req;
  logic                  cancel_last;
  logic [3:0]            cancel_last_slot;
  staged_t [STAGE-1:0]   stage;
  logic [STAGE_BITS-1:0] stage_count;
  logic                  accept;
  logic [1:0]            go, accept_channel;
  logic                  room_if_accept, room_if_none;
  logic [STAGE:0]        at_count;          // stage_count == k

  // The offer and the flag are registered apart and combined a cycle later,
  // so load_req_valid goes straight into a flip-flop.
  always_ff @(posedge engine_clk or posedge engine_rst)
    if (engine_rst) begin
      in_offered     <= 1'b0;
      in_open        <= 1'b0;
      load_req_ready <= 1'b0;
    end else begin
      in_offered <= load_req_valid;
      in_open    <= load_req_ready;
      // Two entries of slack, one for the registered arrival and one for the
      // transfer of this cycle, which the flag does not see. Both outcomes of
      // the accept are compared ahead, so the accept only selects.
      load_req_ready <= !in_reset && (accept ? room_if_accept : room_if_none);
    end

  wire [STAGE_BITS:0] stage_filled = stage_count + (STAGE_BITS+1)'(in_valid);
  assign room_if_accept = stage_filled <= (STAGE_BITS+1)'(STAGE - 1);
  assign room_if_none   = stage_filled <= (STAGE_BITS+1)'(STAGE - 2);

  assign in_valid = in_offered && in_open;

  always_ff @(posedge engine_clk) begin
    in_req           <= load_req;
    cancel_last      <= cancel_valid && !in_reset;
    cancel_last_slot <= {cancel_engine, cancel_ctx};
  end

  wire [3:0] in_slot  = {in_req.engine, in_req.ctx};
  wire [3:0] in_count = cancel_count[in_slot] - 4'(cancel_last && cancel_last_slot == in_slot);

  staged_t arriving;
  assign arriving = {in_req.channel, in_req.kind, in_req.engine, in_req.ctx,
                     current_gen(in_req.kind, in_count),
                     in_req.addr, in_req.lines, in_req.words, in_req.dest};

  // QUEUE
  // Entry 0 is the front, so the request to send comes straight from a register.
  always_ff @(posedge engine_clk or posedge engine_rst)
    if (engine_rst) stage_count <= '0;
    else            stage_count <= stage_count + STAGE_BITS'(in_valid) - STAGE_BITS'(accept);

  // The arrival goes to entry stage_count, or one lower when the front
  // leaves. The count is decoded ahead, so the accept only selects.
  always_comb
    for (int k = 0; k <= STAGE; k++) at_count[k] = stage_count == STAGE_BITS'(k);

  always_ff @(posedge engine_clk)
    for (int k = 0; k < STAGE; k++) begin
      if (in_valid && (accept ? at_count[k + 1] : at_count[k])) stage[k] <= arriving;
      else if (accept && k < STAGE - 1)                         stage[k] <= stage[k + 1];
    end

  wire        in_channel = stage[0].channel;
  fetch_req_t incoming;

  assign incoming = stage[0].req;

  // The front is judged a cycle ahead against the next intake and order flags
  // and registered per channel (go), so only the FIFO's own ready is left in
  // front of the accept. A cycle with an accept is followed by one without,
  // which the scheduler's three cycles a piece never notice.
  always_ff @(posedge engine_clk or posedge engine_rst)
    if (engine_rst) go <= '0;
    else
      for (int c = 0; c < 2; c++)
        go[c] <= !accept && stage_count != 0 && in_channel == 1'(c) && open_next[c] &&
                 (incoming.kind != LOAD_SCHED || room_next);

  assign accept_channel = go & req_wr_ready;
  assign accept         = accept_channel != '0;

  for (genvar c = 0; c < 2; c++) begin : g_pending
    fetch_req_t table_entries [PENDING];
    /* verilator lint_off UNUSEDSIGNAL */
    fetch_req_t behind;                       // only its owner fields are read
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge engine_clk)
      if (accept_channel[c]) table_entries[pending_tail[c]] <= incoming;

    assign behind         = table_entries[pending_head[c] + 1'b1];
    assign replay_word[c] = table_entries[replay_next[c]];

    // OLDEST OWNER
    // The owner of the oldest entry is held in a register, so the retire
    // compare reads no table. It takes the accepted request when that
    // request becomes the oldest (the table is empty, or its one entry
    // retires), and otherwise the entry behind the one that retires. It is
    // only read while the table holds an entry.
    always_ff @(posedge engine_clk)
      if (accept_channel[c] && pending_count[c] == (PENDING_BITS+1)'(retire[c]))
        oldest[c] <= {incoming.engine, incoming.ctx, incoming.gen};
      else if (retire[c])
        oldest[c] <= {behind.engine, behind.ctx, behind.gen};
  end

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      if (replaying[c]) begin
        req_wr_valid[c] = 1'b1;
        req_wr_data[c]  = replay_word[c];
      end else begin
        req_wr_valid[c] = go[c];
        req_wr_data[c]  = incoming;
      end
    end
  end

  always_comb
    for (int c = 0; c < 2; c++)
      replay_start[c] = req_flush_seen[c] && ret_flush_seen[c] && !req_wr_flush[c] && !ret_rd_flush[c] &&
                        !replaying[c] && !ended[c];

  // The room check leaves out this cycle's accept and retire, so it keeps one
  // entry spare and may lag a retire by a cycle.
  always_comb begin
    for (int c = 0; c < 2; c++)
      open_next[c] = pending_count[c] < (PENDING_BITS+1)'(PENDING - 2) && !replaying[c] &&
                     !req_flush_seen[c] && !ret_flush_seen[c] && !req_wr_flush[c] && !ret_rd_flush[c];
    room_next = order_count < 4'(ORDER - 2);
  end

  always_ff @(posedge engine_clk or posedge engine_rst) begin
    if (engine_rst) begin
      req_flush_seen <= '0;
      ret_flush_seen <= '0;
      replaying      <= '0;
      order_channel  <= '0;
      order_count    <= '0;
      order_turn     <= '0;
      for (int c = 0; c < 2; c++) begin
        pending_head[c]  <= '0;
        pending_tail[c]  <= '0;
        pending_count[c] <= '0;
        replay_next[c]   <= '0;
      end
    end else begin
      for (int c = 0; c < 2; c++) begin
        logic [PENDING_BITS:0] count_next;
        count_next = pending_count[c] + (PENDING_BITS+1)'(accept_channel[c]) -
                     (PENDING_BITS+1)'(retire[c]);
        if (accept_channel[c]) pending_tail[c] <= pending_tail[c] + 1'b1;
        if (retire[c]) pending_head[c] <= pending_head[c] + 1'b1;
        pending_count[c] <= count_next;

        // replay once both crossings of the channel have flushed
        if (req_wr_flush[c]) req_flush_seen[c] <= 1'b1;
        if (ret_rd_flush[c]) ret_flush_seen[c] <= 1'b1;
        if (replay_start[c]) begin
          req_flush_seen[c] <= 1'b0;
          ret_flush_seen[c] <= 1'b0;
          replaying[c]      <= pending_count[c] != 0;
          replay_next[c]    <= pending_head[c];
        end else if (replaying[c] && req_wr_ready[c]) begin
          replay_next[c] <= replay_next[c] + 1'b1;
          if (replay_next[c] + 1'b1 == pending_tail[c]) replaying[c] <= 1'b0;
        end
      end

      begin
        logic [ORDER-1:0] channel_next;
        logic [3:0]       count_next;
        channel_next = sched_take ? order_channel >> 1 : order_channel;
        count_next   = order_count - 4'(sched_take);
        if (accept && incoming.kind == LOAD_SCHED) begin
          channel_next[count_next[2:0]] = in_channel;
          count_next = count_next + 1'b1;
        end
        order_channel <= channel_next;
        order_count   <= count_next;
      end

      // The front is registered from the order as it stood this cycle. After a
      // pop it reads empty for one cycle, until it has caught up.
      if (sched_take) order_turn <= 2'b00;
      else            order_turn <= {order_count != 0 && order_channel[0],
                                     order_count != 0 && !order_channel[0]};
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
  logic [1:0]        head_valid, head_stale, head_skip, queue_ready;
  logic [9:0]        sched_taken [2];   // words of the front LOAD_SCHED request taken, one line
  logic [1:0]        take, queue_busy;
  logic              regen;

  wire gen_change = restarted || (cancel_valid && !in_reset);

  function automatic logic is_stale(input logic [1:0] kind, input gen_t word_gen,
                                    input logic [3:0] count);
    return word_gen != current_gen(kind, count);
  endfunction

  always_ff @(posedge engine_clk or posedge engine_rst)
    if (engine_rst) regen <= 1'b0;
    else            regen <= gen_change;

  for (genvar c = 0; c < 2; c++) begin : g_stage
    logic [1:0]  queue_count;
    logic [9:0]  skip_left;
    fetch_word_t queue_first, queue_second;
    wire         arrive = ret_rd_valid[c] && ret_rd_ready[c];
    wire         move   = queue_count != 0 && (!head_valid[c] || take[c]) && !regen;
    wire [1:0]   count_next = queue_count + 2'(arrive) - 2'(move);

    wire stale_first = is_stale(queue_first.kind, queue_first.gen,
                                cancel_count[{queue_first.engine, queue_first.ctx}]);
    wire stale_head  = is_stale(head[c].kind, head[c].gen, cancel_count[{head[c].engine, head[c].ctx}]);

    // SKIP AFTER A REPLAY
    // The first words back after a replay starts belong to the front request
    // again, and as many of them as were taken before the flush are dropped.
    always_ff @(posedge engine_clk or posedge engine_rst)
      if (engine_rst) begin
        sched_taken[c] <= '0;
        skip_left      <= '0;
        head_skip[c]   <= 1'b0;
      end else begin
        if (replay_start[c])                            sched_taken[c] <= '0;
        else if (take[c] && head[c].kind == LOAD_SCHED) sched_taken[c] <= head[c].last ? '0 : sched_taken[c] + 1'b1;

        if (replay_start[c])             skip_left <= sched_taken[c];
        else if (move && skip_left != 0) skip_left <= skip_left - 1'b1;
        if (move) head_skip[c] <= skip_left != 0;
      end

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
          head_stale[c] <= stale_first;
        end else begin
          if (take[c]) head_valid[c] <= 1'b0;
          if (regen) head_stale[c] <= stale_head;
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
  logic [1:0]        keep;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      keep[c] = head_valid[c] && !head_stale[c] && !head_skip[c] && !regen;
      take[c] = turn == 1'(c) && head_valid[c] && !regen &&
                (head_stale[c] || head[c].kind != LOAD_SCHED || order_turn[c]);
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
                  oldest[c] == {ended_word[c].engine, ended_word[c].ctx, ended_word[c].gen};

  // OUTPUTS
  // Only the channel whose turn it is can deliver, so its head is the one
  // word that can leave this cycle. The payload register is shared by the
  // eight engine ports and the scheduler port, and only the valids differ.
  /* verilator lint_off UNUSEDSIGNAL */
  fetch_word_t  out_word;                   // its generation was checked on the way in
  /* verilator lint_on UNUSEDSIGNAL */
  engine_load_t load_word;
  wire          deliver = take[turn] && keep[turn];

  assign out_word = head[turn];

  always_ff @(posedge engine_clk) begin
    load_word        <= {out_word.ctx, out_word.kind == LOAD_PARAM, out_word.addr, out_word.data};
    load_done_engine <= out_word.engine;
    load_done_ctx    <= out_word.ctx;
  end

  always_ff @(posedge engine_clk or posedge engine_rst)
    if (engine_rst) begin
      engine_load_valid <= '0;
      sched_valid       <= 1'b0;
      load_done         <= 1'b0;
    end else begin
      for (int e = 0; e < 8; e++)
        engine_load_valid[e] <= deliver && out_word.kind != LOAD_SCHED && out_word.engine == 3'(e);
      sched_valid <= deliver && out_word.kind == LOAD_SCHED;
      load_done   <= deliver && out_word.last;
    end

  for (genvar e = 0; e < 8; e++) begin : g_engine
    assign engine_load[e] = load_word;
  end

  assign sched_data = load_word.data;

endmodule
