// Search and region scheduler: walks a sheet's job table over the engine contexts.
module search_scheduler
  import fg_pkg::*;
#(
  parameter int ENGINES = 8
) (
  input  logic                           clk,              // engine_clk
  input  logic                           rst,

  // SHEET
  input  logic                           start,
  input  logic                           start_buffer,     // job table buffer
  input  logic                           start_slot,       // sheet slot of the frames
  input  logic [15:0]                    start_sheet,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]                    frame_width,      // level 0, at most 4,095
  input  logic [15:0]                    frame_height,     // at most 2,047
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0][7:0]                half_state,
  input  logic [1:0][15:0]               bad_lines,
  /* verilator lint_off SYMRSVDWORD */
  input  logic                           abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic                           abort_damaged,    // with abort, held until done
  output logic                           busy,
  output logic                           done,

  // BAD-LINE MAP
  output logic [12:0]                    bad_addr,         // {half, level, line of the level}
  input  logic [31:0]                    bad_data,         // lines 32 (line / 32) and up

  // LOAD REQUESTS
  output logic                           load_req_valid,
  input  logic                           load_req_ready,
  output load_req_t                      load_req,
  input  logic                           sched_data_valid,
  input  logic [31:0]                    sched_data,
  input  logic                           load_done_valid,
  input  logic [2:0]                     load_done_engine,
  input  logic                           load_done_ctx,

  // ENGINES
  input  logic [ENGINES-1:0]             rst_op,        // copies of rst, one beside each engine
  output logic [ENGINES-1:0]             op_valid,
  input  logic [ENGINES-1:0]             op_ready,
  output engine_op_t [ENGINES-1:0]       op,
  input  logic [ENGINES-1:0]             sums_valid,
  output logic [ENGINES-1:0]             sums_ready,
  input  engine_sums_t [ENGINES-1:0]     sums,
  input  logic [ENGINES-1:0][1:0]        ctx_busy,

  // RESULTS
  output logic                           result_valid,
  input  logic                           result_ready,
  output logic [31:0]                    result_word,
  output logic                           result_last,

  // STATUS
  output logic [10:0]                    job_total         // job count of the running table
);

  localparam int SLOTS = 2 * ENGINES;
  localparam int SB    = $clog2(SLOTS);
  localparam int EB    = $clog2(ENGINES);
  typedef logic [SB-1:0] slot_t;

  // A slot is one engine context, {engine, ctx}, and runs one job at a time.
  typedef enum logic [2:0] {
    P_FREE, P_FETCH, P_READY, P_RUN, P_STEP, P_REGION
  } phase_t;

  // ===========================================================================
  // SHEET
  // ===========================================================================

  logic        run;
  logic        abort_flag;
  logic        abort_q;
  logic        abort_damaged_q;
  logic        buf_sel, frame_slot;
  logic [15:0] sheet;
  logic signed [2:0][17:0] last_x, last_y;   // last pixel of each level
  logic [1:0]  half_closed;
  logic [1:0][7:0]  half_code;
  logic        sheet_done;

  // An abort in the start cycle or the one before belongs to the sheet being
  // started, and every job of that sheet then ends ABORTED without running. The
  // sequencer sends an abort at least one ctrl_clk cycle after its start, but
  // the start crosses through one more register, so both can arrive together.
  // An abort left over from the previous sheet arrives at least four cycles
  // before the next start.
  always_ff @(posedge clk) begin
    abort_q         <= abort && !rst;
    abort_damaged_q <= abort_damaged;
    if (rst) begin
      run        <= 1'b0;
      abort_flag <= 1'b0;
    end else if (start && !run) begin
      run        <= 1'b1;
      abort_flag <= abort || abort_q;
    end else if (sheet_done) begin
      run        <= 1'b0;
    end else if (abort && run) begin
      abort_flag <= 1'b1;
    end
    if (start && !run) begin
      buf_sel     <= start_buffer;
      frame_slot  <= start_slot;
      sheet       <= start_sheet;
      for (int k = 0; k < 3; k++) begin
        last_x[k] <= 18'(frame_width[11:0] >> k) - 18'sd1;
        last_y[k] <= 18'(frame_height[10:0] >> k) - 18'sd1;
      end
      half_code   <= half_state;
      half_closed <= {half_state[1] != 8'd0, half_state[0] != 8'd0};
    end
  end
  assign busy = run;
  assign done = sheet_done;

  // ===========================================================================
  // PER-SLOT STATE
  // ===========================================================================

  phase_t [SLOTS-1:0] phase;
  logic [SLOTS-1:0][3:0] outstanding;  // load requests without load_done
  logic [SLOTS-1:0][6:0] pending;      // emitting operations without sums, 81 at most
  logic [SLOTS-1:0] inflight;          // candidate in the score pipeline
  logic [SLOTS-1:0] is_region;
  logic [SLOTS-1:0] has_best;

  logic [8:0]   s_points [SLOTS];      // list count of the level
  logic [15:0]  s_sump0 [SLOTS];
  logic [1:0]   s_level [SLOTS];
  logic [2:0]   s_steps [SLOTS];       // steps completed
  logic [15:0]  s_cx [SLOTS];          // step centre, level pixels or 1/8 G0 pixel
  logic [15:0]  s_cy [SLOTS];
  logic [31:0]  s_coarse [SLOTS];      // d2x, d2y, d1x, d1y
  logic [15:0]  s_posx [SLOTS];        // best of the last step, 1/8 G0 pixel
  logic [15:0]  s_posy [SLOTS];
  logic [11:0]  s_tx0 [SLOTS];
  logic [10:0]  s_ty0 [SLOTS];
  logic [SLOTS-1:0] s_damaged;

  // Shared between the sums intake and the score pipeline
  logic         search_take;           // search sums taken this cycle
  logic         cmp_valid;             // a compare result this cycle
  slot_t        wb_slot;               // its slot

  logic [33:0]  b_cov [SLOTS];
  logic [32:0]  b_var [SLOTS];
  logic [7:0]   b_pos [SLOTS];         // {iy, ix}

  // Operation template, written by the sequencer and read by the issuer
  logic [71:0]  t_a [SLOTS];           // a11, a10, a01, a00
  localparam logic [71:0] REGION_A = {18'h10000, 18'h0, 18'h0, 18'h10000};
  logic [33:0]  t_c00 [SLOTS];         // first position, 1/65536 tile pixel
  logic [33:0]  t_c10 [SLOTS];
  logic [10:0]  t_stepx [SLOTS];       // 1/8 level pixel
  logic [10:0]  t_stepy [SLOTS];
  logic [7:0]   t_nx [SLOTS];          // positions less one
  logic [7:0]   t_ny [SLOTS];
  logic [7:0]   t_width [SLOTS];
  logic [6:0]   t_height [SLOTS];
  logic [8:0]   t_count [SLOTS];
  logic [26:0]  t_pixel [SLOTS];       // blank, offset, gain
  logic [19:0]  t_shape [SLOTS];       // level, K, zero for regions
  logic [2:0]   t_step [SLOTS];

  // ===========================================================================
  // JOB STORE
  // ===========================================================================

  // Words 0 to 7 of a slot hold its job record, 8 to 19 its template descriptor.
  logic [31:0]   job_store [SLOTS*32];
  logic          js_we;
  logic [SB+4:0] js_waddr, js_raddr;
  logic [31:0]   js_wdata, js_rdata;

  always_ff @(posedge clk) begin
    if (js_we) job_store[js_waddr] <= js_wdata;
    js_rdata <= job_store[js_raddr];
  end

  // ===========================================================================
  // LOAD REQUEST PORT
  // ===========================================================================

  typedef struct packed {
    logic [1:0]  kind;
    slot_t       slot;
    logic        channel;
    word_addr_t  addr;
    logic [6:0]  lines;
    logic [9:0]  words;
    logic [8:0]  dest;
  } request_t;

  request_t seq_req, walk_req, split_req;

  function automatic request_t make_req(input logic [1:0] kind, input slot_t slot,
                                        input logic channel, input word_addr_t addr,
                                        input logic [6:0] lines, input logic [9:0] words);
    request_t r;
    r.kind = kind; r.slot = slot; r.channel = channel; r.addr = addr;
    r.lines = lines; r.words = words; r.dest = '0;
    return r;
  endfunction
  logic     seq_req_valid, walk_req_valid, split_busy;
  logic     seq_req_take, walk_req_take;
  logic signed [21:0] balance;         // words of channel 0 less channel 1 in this sheet
  logic     flex_channel;

  // Point lists, descriptors and coarse tiles go to the channel asked for less.
  assign flex_channel  = balance > 0;
  assign seq_req_take  = !split_busy && seq_req_valid;
  assign walk_req_take = !split_busy && !seq_req_valid && walk_req_valid;

  // A one-line request that crosses a line slot is sent as two pieces, so lists
  // and descriptors may sit at any word address.
  // No port offers or takes a transfer during reset, not even in its first cycle.
  logic        req_valid_q;
  assign load_req_valid = req_valid_q && !rst;

  logic [9:0]  room, piece, piece_q;
  logic        piece_accept, send, piece_ready, room_ready;
  logic [21:0] piece_weight;
  assign piece        = (split_req.lines == 7'd1 && split_req.words > room) ? room : split_req.words;
  assign piece_accept = req_valid_q && load_req_ready;
  assign send         = !req_valid_q && split_busy && piece_ready;
  assign piece_weight = load_req.lines == 7'd1 ? 22'(load_req.words) : 22'({load_req.lines, 5'b0});

  always_ff @(posedge clk) begin
    if (rst) begin
      split_busy     <= 1'b0;
      piece_ready    <= 1'b0;
      room_ready     <= 1'b0;
      req_valid_q    <= 1'b0;
      balance        <= '0;
    end else begin
      // The room in the line slot and then the piece length are settled, one cycle
      // each, before the piece is sent. A piece enters the output register only
      // when it is empty, so load_req_ready reaches no more than the valid flag,
      // the balance and the accept register. The splitter needs three cycles a
      // piece, so the empty cycle after an accept costs nothing.
      if (send) begin
        req_valid_q      <= 1'b1;
        load_req.kind    <= split_req.kind;
        load_req.engine  <= 3'(split_req.slot >> 1);
        load_req.ctx     <= split_req.slot[0];
        load_req.channel <= split_req.channel;
        load_req.addr    <= split_req.addr;
        load_req.lines   <= split_req.lines;
        load_req.words   <= piece_q;
        load_req.dest    <= split_req.dest;
        split_req.addr   <= split_req.addr + word_addr_t'(piece_q);
        split_req.dest   <= split_req.dest + 9'(piece_q);
        split_req.words  <= split_req.words - piece_q;
        piece_ready      <= 1'b0;
        if (piece_q == split_req.words) split_busy <= 1'b0;
      end else if (load_req_ready) begin
        req_valid_q <= 1'b0;
      end
      room <= 10'd512 - 10'(split_req.addr[8:0]);
      if (split_busy && !piece_ready && room_ready) begin
        piece_q     <= piece;
        piece_ready <= 1'b1;
      end
      room_ready <= split_busy && !piece_ready && !room_ready;
      if (seq_req_take) begin
        split_req   <= seq_req;
        split_busy  <= 1'b1;
        piece_ready <= 1'b0;
      end else if (walk_req_take) begin
        split_req   <= walk_req;
        split_busy  <= 1'b1;
        piece_ready <= 1'b0;
      end
      // A sheet reads about 2^20 words a channel, so the count cannot wrap.
      if (start && !run)      balance <= '0;
      else if (piece_accept)  balance <= load_req.channel ? balance - piece_weight : balance + piece_weight;
    end
  end

  // OUTSTANDING LOADS
  // The accept, load_done and the job table words are registered first,
  // because they come from the tile distribution. The count therefore lags the
  // accept by a cycle, and the sequencer's drain and the drain check wait for it.
  logic        accept_q, done_q, sched_word_valid;
  slot_t       accept_slot, done_slot;
  logic [31:0] sched_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      accept_q         <= 1'b0;
      done_q           <= 1'b0;
      sched_word_valid <= 1'b0;
    end else begin
      accept_q         <= piece_accept;
      done_q           <= load_done_valid;
      sched_word_valid <= sched_data_valid;
    end
    accept_slot <= slot_t'({load_req.engine, load_req.ctx});
    done_slot   <= slot_t'({load_done_engine, load_done_ctx});
    sched_word  <= sched_data;
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      logic up, down;
      up   = accept_q && accept_slot == slot_t'(s);
      down = done_q && done_slot == slot_t'(s);
      if (rst)             outstanding[s] <= '0;
      else if (up != down) outstanding[s] <= outstanding[s] + (down ? 4'hF : 4'h1);
    end
  end

  // ===========================================================================
  // JOB TABLE WALKER
  // ===========================================================================

  typedef enum logic [2:0] {
    W_IDLE, W_COUNT, W_SETTLE, W_NEXT, W_RECORD, W_DESC, W_DONE
  } walk_t;

  walk_t       walk;
  logic [10:0] job_count, job_index;
  logic        no_more;
  always_ff @(posedge clk) no_more <= job_index == job_count;
  assign job_total = job_count;
  slot_t       walk_slot;
  logic [4:0]  walk_word;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] walk_w0;                // only type and half are looked at
  /* verilator lint_on UNUSEDSIGNAL */
  logic [SLOTS-1:0] free_mask;
  slot_t       free_slot;
  logic        free_any;
  logic        walk_set, walk_set_q;
  slot_t       walk_set_slot;
  phase_t      walk_set_phase;

  // Only the walker takes a free slot, so a choice one cycle old is still free.
  // The lowest free slot is found in plain logic, as the issuer's pick is.
  logic [SLOTS-1:0] free_lowest;
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      free_lowest[s] = free_mask[s] && !seen;
      seen           = seen || free_mask[s];
    end
  end
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) free_mask[s] <= (phase[s] == P_FREE);
    free_slot <= encode_slot(free_lowest);
    free_any  <= free_mask != '0;
  end

  word_addr_t table_base;
  logic       needs_desc, walk_desc_ok;
  assign table_base = JOBS_BASE + (buf_sel ? word_addr_t'(23'h20000) : '0);
  assign needs_desc = walk_w0[17:16] == JOB_SEARCH && !abort_flag && !half_closed[walk_w0[18]]
                      && walk_desc_ok;

  // A descriptor or a list must lie inside the point-list area, 0x300000 to 0x3FFFFF.
  function automatic logic desc_in_area(input word_addr_t addr);
    return addr[22:20] == 3'd3 && addr[19:0] <= 20'hFFFF4;
  endfunction

  function automatic logic list_bad(input logic [31:0] word);
    return word[31:23] == '0 || word[31:23] > 9'd256 || word[22:20] != 3'd3
           || 21'(word[19:0]) + 21'(word[31:23]) > 21'h100000;
  endfunction

  always_ff @(posedge clk) begin
    walk_set   <= 1'b0;
    walk_set_q <= walk_set;
    js_we      <= 1'b0;
    if (rst) begin
      walk           <= W_IDLE;
      walk_req_valid <= 1'b0;
      job_count      <= '0;
    end else begin
      if (walk_req_take) walk_req_valid <= 1'b0;
      case (walk)
        W_IDLE: if (start && !run) begin
          walk_req_valid <= 1'b1;
          walk_req       <= make_req(LOAD_SCHED, '0, 1'b0,
                                     JOBS_BASE + (start_buffer ? word_addr_t'(23'h20000) : '0),
                                     7'd1, 10'd1);
          job_index      <= '0;
          walk           <= W_COUNT;
        end

        W_COUNT: if (sched_word_valid) begin
          job_count <= sched_word[15:0] > 16'(MAX_JOBS) ? 11'(MAX_JOBS) : sched_word[10:0];
          walk      <= W_SETTLE;
        end

        // no_more is registered. It is one cycle late after each job, which only
        // delays W_NEXT, and W_SETTLE covers the first job.
        W_SETTLE: walk <= W_NEXT;

        W_NEXT: if (no_more) begin
          walk <= W_DONE;
        end else if (free_any && !walk_set && !walk_set_q) begin
          walk_slot      <= free_slot;
          walk_set       <= 1'b1;
          walk_set_slot  <= free_slot;
          walk_set_phase <= P_FETCH;
          walk_req_valid <= 1'b1;
          walk_req       <= make_req(LOAD_SCHED, free_slot, flex_channel,
                                     table_base + word_addr_t'({job_index, 3'b000}) + word_addr_t'(8),
                                     7'd1, 10'd8);
          walk_word      <= '0;
          walk           <= W_RECORD;
        end

        W_RECORD: if (sched_word_valid) begin
          js_we     <= 1'b1;
          js_waddr  <= {walk_slot, walk_word};
          js_wdata  <= sched_word;
          walk_word <= walk_word + 1'b1;
          if (walk_word == 5'd0) walk_w0 <= sched_word;
          if (walk_word == 5'd1) begin
            walk_req.addr <= sched_word[22:0];
            walk_desc_ok  <= desc_in_area(sched_word[22:0]);
          end
          if (walk_word == 5'd7) begin
            if (needs_desc) begin
              walk_req_valid <= 1'b1;
              walk_req.words <= 10'd12;
              walk           <= W_DESC;
            end else begin
              walk_set       <= 1'b1;
              walk_set_slot  <= walk_slot;
              walk_set_phase <= P_READY;
              job_index      <= job_index + 1'b1;
              walk           <= W_NEXT;
            end
          end
        end

        W_DESC: if (sched_word_valid) begin
          js_we     <= 1'b1;
          js_waddr  <= {walk_slot, walk_word};
          js_wdata  <= sched_word;
          walk_word <= walk_word + 1'b1;
          if (walk_word == 5'd19) begin
            walk_set       <= 1'b1;
            walk_set_slot  <= walk_slot;
            walk_set_phase <= P_READY;
            job_index      <= job_index + 1'b1;
            walk           <= W_NEXT;
          end
        end

        W_DONE: if (!run) walk <= W_IDLE;

        default: walk <= W_IDLE;
      endcase
    end
  end

  // ===========================================================================
  // OPERATION ISSUER
  // ===========================================================================

  typedef enum logic [2:0] { I_PICK, I_READ, I_SUM, I_PUT, I_GAP } issue_t;

  issue_t       iss;
  slot_t        iss_slot;
  logic [SLOTS-1:0] i_active;
  logic [7:0]   i_ix [SLOTS];
  logic [7:0]   i_iy [SLOTS];
  logic [18:0]  i_ox [SLOTS];          // ix * step, 1/8 level pixel
  logic [18:0]  i_oy [SLOTS];
  logic         iss_start;             // from the sequencer
  slot_t        iss_start_slot;
  logic         iss_start_last_x, iss_start_last_y;
  logic [ENGINES-1:0] op_full;
  engine_op_t   op_new;
  logic         op_new_emit, op_new_last;
  logic [ENGINES-1:0] iss_want;       // engine has a slot to issue
  logic [ENGINES-1:0] iss_want_ctx;   // context that goes if the engine is picked
  logic [ENGINES-1:0] iss_turn;       // context that goes when both want
  logic [ENGINES-1:0] iss_after;      // engines after the one picked last
  logic [ENGINES-1:0] iss_grant, iss_after_next;
  slot_t        iss_pick;
  logic         iss_any;

  // iss_want is one cycle old; I_GAP keeps the slot just served from being seen
  // with its old counters and operation register. The context is chosen here,
  // so the pick itself works on engines alone.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      logic ready0, ready1;
      ready0 = i_active[2*e] && !abort_flag && outstanding[2*e] == '0
               && phase[2*e] == P_RUN && !op_full[e];
      ready1 = i_active[2*e+1] && !abort_flag && outstanding[2*e+1] == '0
               && phase[2*e+1] == P_RUN && !op_full[e];
      iss_want[e]     <= ready0 || ready1;
      iss_want_ctx[e] <= ready1 && (!ready0 || iss_turn[e]);
    end
  end

  // ROUND-ROBIN PICK
  // The engines after the last one picked come first, then the rest from engine
  // 0, as one 16-entry lowest-first search in plain logic. Written as x & -x it
  // becomes a carry chain, which the LUT mapper cannot fold into the encoder
  // behind it.
  always_comb begin
    logic [2*ENGINES-1:0] order;
    logic seen;
    order     = {iss_want, iss_want & iss_after};
    iss_grant = '0;
    seen      = 1'b0;
    for (int i = 0; i < 2 * ENGINES; i++) begin
      iss_grant[i % ENGINES] = iss_grant[i % ENGINES] || (order[i] && !seen);
      seen                   = seen || order[i];
    end
    seen = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      iss_after_next[e] = seen;
      seen              = seen || iss_grant[e];
    end
  end
  assign iss_any = iss_want != '0;

  function automatic slot_t encode_slot(input logic [SLOTS-1:0] onehot);
    slot_t index;
    index = '0;
    for (int s = 0; s < SLOTS; s++) if (onehot[s]) index = index | slot_t'(s);
    return index;
  endfunction
  assign iss_pick = slot_t'({encode_engine(iss_grant), (iss_grant & iss_want_ctx) != '0});

  // A started slot reads its position counters as zero until its first operation.
  // The first, last-column and last-row flags of the next position are kept per
  // slot, so that no compare lies between the slot read and the operation flags.
  logic [SLOTS-1:0] i_fresh, i_first, i_last_x, i_last_y;

  // CURVED: a search slot with K not zero that has put at least one operation.
  // Cleared when the walker gives the slot a job, so no earlier job's K counts.
  logic [SLOTS-1:0] curved;
  logic             op_new_curved;

  // Values of the slot read in I_READ
  logic [33:0] r_c00, r_c10;
  logic [18:0] r_ox, r_oy, r_ox_read, r_oy_read;
  logic [10:0] r_stepx, r_stepy;
  logic [7:0]  r_ix, r_iy, r_ix_read, r_iy_read;
  logic        r_fresh;
  assign r_ix = r_fresh ? '0 : r_ix_read;
  assign r_iy = r_fresh ? '0 : r_iy_read;
  assign r_ox = r_fresh ? '0 : r_ox_read;
  assign r_oy = r_fresh ? '0 : r_oy_read;
  logic [7:0]  r_nx, r_ny;
  logic        r_region, r_first, r_last_x, r_last_y;
  logic [2:0]  r_step;

  // Results of I_SUM
  logic [25:0] iss_c00, iss_c10;
  logic [7:0]  n_ix, n_iy;
  logic [18:0] n_ox, n_oy;
  logic        iss_ovf;
  engine_op_t  op_put;

  // A coefficient outside s9.16 cannot be sent; the position is then never eligible.
  // The check is made on the sums in I_SUM and the tag is registered with
  // them, so op_put is taken straight from flops into the engines' operation
  // registers across the die.

  // The offsets are kept in 1/8 level pixel and a fresh slot takes its first
  // position after the adders, so the carry chains start at the I_READ flops.
  wire [33:0] add_c00 = r_c00 + {2'b0, r_ox_read, 13'b0};
  wire [33:0] add_c10 = r_c10 + {2'b0, r_oy_read, 13'b0};
  wire [25:0] sum_c00 = r_fresh ? r_c00[25:0] : add_c00[25:0];
  wire [25:0] sum_c10 = r_fresh ? r_c10[25:0] : add_c10[25:0];
  wire ovf_add   = (add_c00[33:25] != {9{add_c00[25]}}) || (add_c10[33:25] != {9{add_c10[25]}});
  wire ovf_first = (r_c00[33:25] != {9{r_c00[25]}}) || (r_c10[33:25] != {9{r_c10[25]}});

  // Which check applies is settled in I_READ, so only an AND-OR follows the chains.
  logic r_check_add, r_check_first;
  assign iss_ovf = (r_check_add && ovf_add) || (r_check_first && ovf_first);

  logic [15:0] iss_tag;

  always_comb begin
    op_put     = op_new;
    op_put.c00 = iss_c00;
    op_put.c10 = iss_c10;
    op_put.tag = iss_tag;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      iss       <= I_PICK;
      iss_slot  <= '0;
      iss_turn  <= '0;
      iss_after <= '0;
      i_active  <= '0;
      i_fresh   <= '0;
      i_first   <= '0;
      i_last_x  <= '0;
      i_last_y  <= '0;
      curved    <= '0;
    end else begin
      if (walk_set) curved[walk_set_slot] <= 1'b0;

      case (iss)
        I_PICK: if (iss_any) begin
          iss_slot  <= iss_pick;
          iss_turn  <= iss_turn ^ iss_grant;
          iss_after <= iss_after_next;
          iss       <= I_READ;
        end

        I_READ: begin
          op_new.ctx         <= iss_slot[0];
          op_new.base        <= '0;
          op_new.c00         <= '0;             // placed by op_put
          op_new.c10         <= '0;
          op_new.tag         <= '0;
          op_new.count       <= t_count[iss_slot];
          op_new.tile_width  <= t_width[iss_slot];
          op_new.tile_height <= t_height[iss_slot];
          {op_new.a11, op_new.a10, op_new.a01, op_new.a00} <= t_a[iss_slot];
          {op_new.blank, op_new.offset, op_new.gain} <= t_pixel[iss_slot];
          {op_new.level, op_new.curve} <= t_shape[iss_slot];
          r_c00    <= t_c00[iss_slot];
          r_c10    <= t_c10[iss_slot];
          r_region <= is_region[iss_slot];
          r_stepx  <= t_stepx[iss_slot];
          r_stepy  <= t_stepy[iss_slot];
          r_step   <= t_step[iss_slot];
          r_ox_read <= i_ox[iss_slot];
          r_oy_read <= i_oy[iss_slot];
          r_ix_read <= i_ix[iss_slot];
          r_iy_read <= i_iy[iss_slot];
          r_fresh   <= i_fresh[iss_slot];
          r_check_add   <= !i_fresh[iss_slot] && !is_region[iss_slot];
          r_check_first <= i_fresh[iss_slot] && !is_region[iss_slot];
          r_first   <= i_first[iss_slot];
          r_last_x  <= i_last_x[iss_slot];
          r_last_y  <= i_last_y[iss_slot];
          r_nx     <= t_nx[iss_slot];
          r_ny     <= t_ny[iss_slot];
          iss      <= I_SUM;
        end

        I_SUM: begin
          iss_c00      <= sum_c00[25:0];
          iss_c10      <= sum_c10[25:0];
          iss_tag      <= {iss_ovf, r_last_x && r_last_y, 3'b0, r_step, r_iy[3:0], r_ix[3:0]};
          n_ix         <= r_last_x ? '0 : r_ix + 1'b1;
          n_ox         <= r_last_x ? '0 : r_ox + 19'(r_stepx);
          n_iy         <= r_last_x ? r_iy + 1'b1 : r_iy;
          n_oy         <= r_last_x ? r_oy + 19'(r_stepy) : r_oy;
          op_new.clear <= !r_region || r_first;
          op_new.emit  <= !r_region || (r_last_x && r_last_y);
          op_new_emit  <= !r_region || (r_last_x && r_last_y);
          op_new_last  <= r_last_x && r_last_y;
          op_new_curved <= !r_region && op_new.curve != '0;
          // A region's matrix is set here and not in its template, so the
          // matrix flops take it as a synchronous set or reset, with no LUT.
          if (r_region) {op_new.a11, op_new.a10, op_new.a01, op_new.a00} <= REGION_A;
          iss          <= I_PUT;
        end

        I_PUT: begin
          i_ix[iss_slot]    <= n_ix;
          i_iy[iss_slot]    <= n_iy;
          i_ox[iss_slot]    <= n_ox;
          i_oy[iss_slot]    <= n_oy;
          i_fresh[iss_slot] <= 1'b0;
          i_first[iss_slot] <= 1'b0;
          i_last_x[iss_slot] <= n_ix == r_nx;
          i_last_y[iss_slot] <= n_iy == r_ny;
          if (op_new_curved) curved[iss_slot] <= 1'b1;
          if (op_new_last) i_active[iss_slot] <= 1'b0;
          iss <= I_GAP;
        end

        I_GAP: iss <= I_PICK;

        default: iss <= I_PICK;
      endcase

      if (iss_start) begin
        i_active[iss_start_slot] <= 1'b1;
        i_fresh[iss_start_slot]  <= 1'b1;
        i_first[iss_start_slot]  <= 1'b1;
        i_last_x[iss_start_slot] <= iss_start_last_x;
        i_last_y[iss_start_slot] <= iss_start_last_y;
      end
    end
  end

  // FAIRNESS CHECKS
  // An engine that wants is passed over by at most seven picks of others, and
  // a context that can run is passed over by at most one pick of its
  // engine's other context. Both are judged on the wants as the pick sees
  // them, a cycle old. Neither want falls before its pick except at an abort,
  // which clears every want.
`ifdef VERILATOR
  logic [ENGINES-1:0][3:0] passed_engine;
  logic [SLOTS-1:0]        passed_context, can_run;
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++)
      can_run[s] <= i_active[s] && !abort_flag && outstanding[s] == '0 && phase[s] == P_RUN;
    for (int e = 0; e < ENGINES; e++) begin
      if (rst || !iss_want[e] || (iss == I_PICK && iss_grant[e])) begin
        passed_engine[e] <= '0;
      end else if (iss == I_PICK && iss_any) begin
        passed_engine[e] <= passed_engine[e] + 1'b1;
        if (passed_engine[e] == 4'd7) $error("engine %0d passed over by eight picks", e);
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      if (rst || !can_run[s] || (iss == I_PICK && iss_any && iss_pick == slot_t'(s))) begin
        passed_context[s] <= 1'b0;
      end else if (iss == I_PICK && iss_any && iss_pick == slot_t'(s ^ 1)) begin
        passed_context[s] <= 1'b1;
        if (passed_context[s]) $error("context %0d passed over by two picks of its engine", s);
      end
    end
  end
`endif

  // ENGINE OPERATION REGISTERS
  // The load enable of each engine's register is decoded in I_SUM and registered,
  // because it fans out to about 200 flip-flops. op_valid comes from a copy of
  // op_full that drives nothing else, so it can be placed by its engine, whose
  // push decode it feeds, while op_full serves the issuer and the drain check.
  logic [ENGINES-1:0] put_q, op_valid_q;
  for (genvar e = 0; e < ENGINES; e++) begin : g_op
    always_ff @(posedge clk) begin
      put_q[e] <= !rst && iss == I_SUM && iss_slot[SB-1:1] == EB'(e);
      if (rst) begin
        op_full[e]    <= 1'b0;
        op_valid_q[e] <= 1'b0;
      end else if (put_q[e]) begin
        op_full[e]    <= 1'b1;
        op_valid_q[e] <= 1'b1;
        op[e]         <= op_put;
      end else if (op_ready[e]) begin
        op_full[e]    <= 1'b0;
        op_valid_q[e] <= 1'b0;
      end
    end
    // The gate uses the engine's copy of the reset, which equals rst in every
    // cycle, so the path into the engine's intake starts beside the engine.
    assign op_valid[e] = op_valid_q[e] && !rst_op[e];
  end

  // ===========================================================================
  // SUMS INTAKE
  // ===========================================================================

  // The engine is chosen one cycle ahead and sums_ready comes from a register,
  // which is safe because valid never falls before its transfer. A choice is made
  // only in a cycle without a transfer, so transfers are at least two cycles apart,
  // the rate of the score pipeline. Region sums wait in one holding register.
  logic [ENGINES-1:0] sums_can, sums_can_q, take_q, sums_grant, sums_ctx;
  logic [SLOTS-1:0] take_ok;           // the slot can take sums in the next cycle
  logic [SLOTS-1:0] sums_hot;          // sums_slot, one-hot, for the per-slot flags
  logic          sums_any, sums_take, take_region;
  slot_t         sums_slot;
  /* verilator lint_off UNUSEDSIGNAL */
  engine_sums_t  sums_sel;             // sums of 256 points at most fit the low bits
  /* verilator lint_on UNUSEDSIGNAL */
  logic          region_full;
  slot_t         region_slot;
  logic [23:0]   region_blanked;
  logic [31:0]   region_t;
  logic [39:0]   region_tt, region_tp;
  logic          region_release;

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      engine_sums_t one;
      /* verilator lint_on UNUSEDSIGNAL */
      one = sums[e];
      sums_ctx[e] = one.ctx;
      sums_can[e] = sums_valid[e] && !take_q[e] && (one.ctx ? take_ok[2*e+1] : take_ok[2*e]);
    end
  end

  // take_ok holds the next values of inflight and region_full, so the registered
  // sums_can_q is exact for the cycle of the choice. The engines' valid and
  // context are a cycle old there, which is safe because they change only after
  // a transfer, and an engine is left out in the cycle after its transfer. The
  // lowest engine wins here. The issuer puts at most one operation every five
  // cycles and the intake can take sums every two, so lower engines hold off a
  // higher one only with the sums already in their buffers.
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      logic busy_next, full_next;
      busy_next = (search_take && sums_hot[s])
                  || (inflight[s] && !(cmp_valid && wb_slot == slot_t'(s)));
      full_next = (sums_take && take_region) || (region_full && !region_release);
      take_ok[s] = is_region[s] ? !full_next : !busy_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) sums_can_q <= '0;
    else     sums_can_q <= sums_can;
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int e = 0; e < ENGINES; e++) begin
      sums_grant[e] = sums_can_q[e] && !seen;
      seen          = seen || sums_can_q[e];
    end
  end
  assign sums_any   = sums_can_q != '0 && take_q == '0 && run;

  function automatic logic [EB-1:0] encode_engine(input logic [ENGINES-1:0] onehot);
    logic [EB-1:0] index;
    index = '0;
    for (int e = 0; e < ENGINES; e++) if (onehot[e]) index = index | EB'(e);
    return index;
  endfunction

  assign sums_ready  = rst ? '0 : take_q;
  assign sums_take   = take_q != '0;

  // take_q is one-hot, so the taken sums are an AND-OR over the engines and not
  // an 8-to-1 multiplexer on an encoded index, which took about a LUT more a bit.
  always_comb begin
    sums_sel = '0;
    for (int e = 0; e < ENGINES; e++) sums_sel = sums_sel | (take_q[e] ? sums[e] : '0);
  end

  // Whether each engine's waiting sums belong to a region job, registered. The
  // sums taken in a cycle are the ones that waited in the cycle before.
  logic [ENGINES-1:0] sums_region;
  always_ff @(posedge clk)
    for (int e = 0; e < ENGINES; e++) sums_region[e] <= sums_ctx[e] ? is_region[2*e+1] : is_region[2*e];
  assign take_region = (take_q & sums_region) != '0;

  // Sums are staged for a cycle, then go to the score terms or the region hold.
  logic         stage_valid, stage_region;
  slot_t        stage_slot;
  logic [23:0]  stage_blanked;
  logic [31:0]  stage_t;
  logic [39:0]  stage_tt, stage_tp;
  logic [9:0]   stage_tag;              // outside s9.16, last position, {iy, ix}

  always_ff @(posedge clk) begin
    if (rst) begin
      take_q      <= '0;
      region_full <= 1'b0;
      stage_valid <= 1'b0;
    end else begin
      take_q <= '0;
      if (sums_any) begin
        take_q      <= sums_grant;
        sums_slot   <= slot_t'({encode_engine(sums_grant), (sums_grant & sums_ctx) != '0});
        for (int e = 0; e < ENGINES; e++) begin
          sums_hot[2*e]   <= sums_grant[e] && !sums_ctx[e];
          sums_hot[2*e+1] <= sums_grant[e] && sums_ctx[e];
        end
      end
      stage_valid <= sums_take;
      if (sums_take) begin
        stage_region  <= take_region;
        stage_slot    <= sums_slot;
        stage_blanked <= sums_sel.blanked;
        stage_t       <= sums_sel.sum_t[31:0];
        stage_tt      <= sums_sel.sum_tt[39:0];
        stage_tp      <= sums_sel.sum_tp0[39:0];
        stage_tag     <= {sums_sel.tag[15:14], sums_sel.tag[7:0]};
      end
      // The hold is reserved at the transfer and filled from the stage a cycle later.
      if (sums_take && take_region) begin
        region_full <= 1'b1;
        region_slot <= sums_slot;
      end else if (region_release) begin
        region_full <= 1'b0;
      end
      if (stage_valid && stage_region) begin
        region_blanked <= stage_blanked;
        region_t       <= stage_t;
        region_tt      <= stage_tt;
        region_tp      <= stage_tp;
      end
    end
  end

  // ===========================================================================
  // SCORE TERMS
  // ===========================================================================

  // cov = n SumTP0 - SumT SumP0 and var = n SumTT - SumT^2 share three multipliers:
  // the cov operands go in one cycle and the var operands the next.
  logic [4:0]   tv;
  slot_t [4:0]  t_slot;
  logic [4:0][7:0] t_pos;
  logic [4:0]   t_elig, t_last;
  logic [8:0]   tn;
  logic [15:0]  tp0, tsum;
  logic [23:0]  ttt, ttp;
  logic [2:0][17:0] ma, mb;
  logic [2:0][35:0] mp;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] dsum;            // cov fits 34 bits and var 33
  /* verilator lint_on UNUSEDSIGNAL */
  logic [33:0]  cov_hold;

  // Operands go into the multiplier input registers after stage 0 (cov) and 1 (var).
  assign ma = {18'(tsum), 18'(tn), 18'(tn)};
  assign mb = tv[0] ? {18'(tp0), 18'(ttp[23:18]), ttp[17:0]}
                    : {18'(tsum), 18'(ttt[23:18]), ttt[17:0]};
  for (genvar i = 0; i < 3; i++) begin : g_terms
    sched_mult mult (.clk(clk), .a(ma[i]), .b(mb[i]), .p(mp[i]));
  end

  assign search_take = sums_take && !take_region;

  logic stage_search;
  assign stage_search = stage_valid && !stage_region;

  always_ff @(posedge clk) begin
    if (rst) tv <= '0;
    else     tv <= {tv[3:0], stage_search};
    if (stage_search) begin
      tn        <= s_points[stage_slot];
      tp0       <= s_sump0[stage_slot];
      tsum      <= stage_t[15:0];
      ttt       <= stage_tt[23:0];
      ttp       <= stage_tp[23:0];
      t_slot[0] <= stage_slot;
      t_pos[0]  <= stage_tag[7:0];
      t_last[0] <= stage_tag[8];
      t_elig[0] <= stage_blanked == '0 && !stage_tag[9];
    end
    for (int i = 1; i < 5; i++) begin
      t_slot[i] <= t_slot[i-1];
      t_pos[i]  <= t_pos[i-1];
    end
    t_elig[4:1] <= t_elig[3:0];
    t_last[4:1] <= t_last[3:0];

    dsum     <= 36'($signed({1'b0, mp[0]}) + $signed({1'b0, mp[1][17:0], 18'b0}) - $signed({1'b0, mp[2]}));
    cov_hold <= dsum[33:0];
  end

  // ===========================================================================
  // SCORE COMPARE AND BEST STORE
  // ===========================================================================

  logic        cmp_win;
  logic signed [33:0] cmp_cov;
  logic [32:0] cmp_var;
  logic [SB+8:0] cmp_tag;
  slot_t       cmp_slot;
  logic [7:0]  wb_pos;

  assign cmp_slot = t_slot[4];

  score_compare #(.TAG_BITS(SB + 9)) u_compare (
    .clk         (clk),
    .rst         (rst),
    .in_valid    (tv[4]),
    .in_cov      (cov_hold),
    .in_var      (dsum[32:0]),
    .in_eligible (t_elig[4]),
    .in_has_best (has_best[cmp_slot]),
    .in_best_cov (b_cov[cmp_slot]),
    .in_best_var (b_var[cmp_slot]),
    .in_tag      ({cmp_slot, t_last[4], t_pos[4]}),
    .out_valid   (cmp_valid),
    .out_win     (cmp_win),
    .out_cov     (cmp_cov),
    .out_var     (cmp_var),
    .out_tag     (cmp_tag)
  );

  assign wb_slot = cmp_tag[SB+8:9];
  assign wb_pos  = cmp_tag[7:0];

  always_ff @(posedge clk) begin
    if (cmp_valid && cmp_win) begin
      b_cov[wb_slot] <= cmp_cov;
      b_var[wb_slot] <= cmp_var;
      b_pos[wb_slot] <= wb_pos;
    end
  end

  logic  step_clear;                  // from the sequencer
  slot_t step_clear_slot;
  logic  wb_step_end;

  // Sums of a slot come back in scan order, so the last position ends the step.
  assign wb_step_end = cmp_valid && cmp_tag[8];

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        has_best[s] <= 1'b0;
        inflight[s] <= 1'b0;
      end else begin
        if (step_clear && step_clear_slot == slot_t'(s)) has_best[s] <= 1'b0;
        else if (cmp_valid && cmp_win && wb_slot == slot_t'(s)) has_best[s] <= 1'b1;
        if (search_take && sums_hot[s]) inflight[s] <= 1'b1;
        else if (cmp_valid && wb_slot == slot_t'(s)) inflight[s] <= 1'b0;
      end
    end
  end

  // PENDING SUMS
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      logic up, down;
      up   = iss == I_PUT && op_new_emit && iss_slot == slot_t'(s);
      down = sums_take && sums_hot[s];
      if (rst)             pending[s] <= '0;
      else if (up != down) pending[s] <= pending[s] + (down ? 7'h7F : 7'h01);
    end
  end

  // ===========================================================================
  // SLOT PHASES
  // ===========================================================================

  logic   seq_set;
  slot_t  seq_set_slot;
  phase_t seq_set_phase;

  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (rst) begin
        phase[s] <= P_FREE;
      end else begin
        if (walk_set && walk_set_slot == slot_t'(s)) phase[s] <= walk_set_phase;
        if (seq_set && seq_set_slot == slot_t'(s))   phase[s] <= seq_set_phase;
        if (wb_step_end && wb_slot == slot_t'(s) && phase[s] == P_RUN) phase[s] <= P_STEP;
        if (stage_valid && stage_region && stage_slot == slot_t'(s) && phase[s] == P_RUN)
          phase[s] <= P_REGION;
      end
    end
  end

  // An aborted slot is drained before its record: no load, operation or sums of
  // it may be left anywhere.
  // drained_q lags one cycle, which is safe: once aborted, nothing new reaches a slot.
  // ctx_busy is registered here as well, because it comes from across the device.
  // An engine raises it in the cycle after it accepts an operation, so the copy
  // rises two cycles after the accept, and the operation register counts for one
  // cycle after it empties (op_full_d with its context) to close the gap.
  logic [SLOTS-1:0] drained, drained_q;
  logic [SLOTS-1:0] ctx_busy_slot;
  logic [ENGINES-1:0] op_full_d, op_ctx_d;
  always_ff @(posedge clk) begin
    drained_q     <= drained;
    ctx_busy_slot <= ctx_busy;
    op_full_d     <= rst ? '0 : op_full;
    for (int e = 0; e < ENGINES; e++) op_ctx_d[e] <= op[e].ctx;
  end
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      /* verilator lint_off UNUSEDSIGNAL */
      engine_op_t queued;
      /* verilator lint_on UNUSEDSIGNAL */
      queued = op[s >> 1];
      drained[s] = outstanding[s] == '0 && !(accept_q && accept_slot == slot_t'(s))
                   && pending[s] == '0 && !inflight[s]
                   && !ctx_busy_slot[s]
                   && !(op_full[s >> 1] && queued.ctx == s[0])
                   && !(op_full_d[s >> 1] && op_ctx_d[s >> 1] == s[0])
                   && !(iss != I_PICK && iss_slot == slot_t'(s))
                   && !(region_full && region_slot == slot_t'(s));
    end
  end

  // ===========================================================================
  // RESULT RECORDS
  // ===========================================================================

  // Records are written one word per cycle by the sequencer in S_EMIT, straight
  // from the state of the slot, which stays still until the last word.
  logic [2:0]  rec_index;
  logic        emit_sheet;
  logic [31:0] rec_word;
  logic        result_valid_q;
  assign result_valid = result_valid_q && !rst;
  logic [32:0] fifo_mem [512];
  logic [8:0]  fifo_wp, fifo_rp;
  logic [9:0]  fifo_count;
  logic        fifo_write, fifo_read, fifo_room;

  // Registered, with one word of margin for the write still in flight.
  always_ff @(posedge clk) fifo_room <= fifo_count <= 10'd503;
  // The RAM's output register is followed by a fabric register, so the port
  // leaves a flip-flop and not the block RAM's 4.26 ns clock-to-out.
  logic [32:0] fifo_out;
  logic        fifo_out_valid, fifo_move;
  // A word moves into the port register only when it is empty, so
  // result_ready reaches the valid flag alone. Records leave at a word every
  // two cycles, far above what the searches produce.
  assign fifo_move = fifo_out_valid && !result_valid_q;
  assign fifo_read = fifo_count != '0 && (!fifo_out_valid || fifo_move);

  // Each record word is registered once before it is written.
  logic        fifo_write_q;
  logic [32:0] fifo_data_q;
  always_ff @(posedge clk) begin
    fifo_write_q <= fifo_write && !rst;
    fifo_data_q  <= {rec_index == 3'd7, rec_word};
    if (fifo_write_q) fifo_mem[fifo_wp] <= fifo_data_q;
    if (fifo_read) fifo_out <= fifo_mem[fifo_rp];
    if (fifo_move) {result_last, result_word} <= fifo_out;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fifo_wp      <= '0;
      fifo_rp      <= '0;
      fifo_count   <= '0;
      fifo_out_valid <= 1'b0;
      result_valid_q <= 1'b0;
    end else begin
      if (fifo_write_q) fifo_wp <= fifo_wp + 1'b1;
      if (fifo_read)    fifo_rp <= fifo_rp + 1'b1;
      fifo_count <= fifo_count + 10'(fifo_write_q) - 10'(fifo_read);
      if (fifo_read)      fifo_out_valid <= 1'b1;
      else if (fifo_move) fifo_out_valid <= 1'b0;
      if (fifo_move)         result_valid_q <= 1'b1;
      else if (result_ready) result_valid_q <= 1'b0;
    end
  end

  // ===========================================================================
  // SEQUENCER
  // ===========================================================================

  typedef enum logic [5:0] {
    S_IDLE, S_FETCH, S_DISPATCH, S_JOB, S_ORIGIN, S_ORIGIN2, S_LEVEL, S_LEVEL2,
    S_REGION0, S_REGION1, S_REGION1B, S_REGION2, S_REGION3, S_COMPARE, S_CLIP, S_ROUND, S_CHECK, S_LINES, S_DMG_ADDR,
    S_DMG_WAIT, S_DMG_READ, S_DMG_CHECK, S_LOAD_WAIT, S_REQ_PARAM, S_REQ_TILE, S_REQ_DRAIN,
    S_STEP, S_STEP2, S_STEP_END, S_STEP_END1, S_STEP_END2, S_COUNT0, S_COUNT1, S_COUNT2, S_COUNT3,
    S_FINISH,
    S_EMIT, S_RECORD, S_SHEET_END, S_SHEET_WAIT
  } seq_t;

  localparam logic [1:0] EV_START  = 2'd0;
  localparam logic [1:0] EV_STEP   = 2'd1;
  localparam logic [1:0] EV_REGION = 2'd2;
  localparam logic [1:0] EV_ABORT  = 2'd3;

  (* fsm_encoding = "one-hot" *)
  seq_t        sq;
  slot_t       cur;
  logic [1:0]  event_kind;
  logic [4:0]  fetch_index;
  logic        fetch_first;
  logic [19:0][31:0] cw;               // job record and descriptor words 0 to 11
  logic [7:0]  status;
  logic        level_start;            // a tile is loaded before the step
  logic [10:0] aborted_count;          // at most MAX_JOBS

  // Slot state while the sequencer works on it
  logic [1:0]  cur_level;
  logic [2:0]  cur_steps;
  logic signed [15:0] cur_cx, cur_cy;
  logic [31:0] cur_coarse;
  logic signed [15:0] cur_posx, cur_posy;
  logic        cur_damaged;
  logic        cur_region;
  logic        cur_curved;

  // Tile arithmetic
  logic signed [31:0] okx, oky;
  logic signed [32:0] orx, ory;        // O + 2^15
  logic signed [17:0] base_x, base_y;
  logic [33:0] from_x, from_y;         // Ok - tile origin
  logic [33:0] corner_x, corner_y;     // first offset of the step, same units
  logic signed [15:0] best_xq, best_yq;
  logic [31:0] dmg_mask_q;
  logic [31:0] bad_word;
  logic signed [17:0] x_lo, x_hi, y_lo, y_hi;
  logic signed [17:0] level_w, level_h;  // last pixel of the level
  logic [11:0] tx0, tw;
  logic [10:0] ty0, th;
  logic [15:0] ext_x, ext_y;
  logic [15:0] mul_a;                  // one multiplier, shared in time
  logic [8:0]  mul_b;
  logic [24:0] evaluations, mul_p;

  // The operands come from registers and the product leaves the multiplier's own
  // output register, ready one state after its operands.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [35:0] mul_product;
  /* verilator lint_on UNUSEDSIGNAL */
  sched_mult #(.INPUT_CLOCK("NONE")) shared_mult (
    .clk(clk), .a(18'(mul_a)), .b(18'(mul_b)), .p(mul_product));
  assign mul_p = mul_product[24:0];
  logic [10:0] line_first, line_last;
  logic        tile_empty, too_large;
  logic        over_x_lo, over_x_hi, over_y_lo, over_y_hi;
  logic [5:0]  dmg_word;

  // EVENTS
  logic [SLOTS-1:0] ev_any, ev_any_q;
  logic        seq_set_q;

  // The event vector and its lowest event are registered, two cycles in all. Only
  // the sequencer removes an event, with seq_set, so it waits three cycles after
  // seq_set before it picks again.
  logic [SLOTS-1:0] ev_grant;
  logic ev_some, ev_some_q, seq_set_q2;
  always_ff @(posedge clk) begin
    ev_any_q   <= ev_any;
    ev_grant   <= ev_any_q & (~ev_any_q + 1'b1);
    ev_some    <= ev_any != '0;
    ev_some_q  <= ev_some;
    seq_set_q  <= seq_set;
    seq_set_q2 <= seq_set_q;
  end
  logic [1:0]  ev_kind [SLOTS];
  slot_t       ev_slot;
  logic        all_free;

  always_comb begin
    all_free = 1'b1;
    for (int s = 0; s < SLOTS; s++) begin
      ev_any[s]  = 1'b1;
      ev_kind[s] = EV_START;
      case (phase[s])
        P_READY:  ev_kind[s] = EV_START;
        P_STEP:   ev_kind[s] = EV_STEP;
        P_REGION: ev_kind[s] = EV_REGION;
        P_RUN:    ev_kind[s] = EV_ABORT;
        default:  ev_any[s]  = 1'b0;
      endcase
      if (phase[s] == P_RUN && !(abort_flag && drained_q[s])) ev_any[s] = 1'b0;
      if (phase[s] != P_FREE) all_free = 1'b0;
    end
    ev_slot      = encode_slot(ev_grant);
  end

  // DESCRIPTOR WORDS OF THE LEVEL
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] lvl_list, lvl_box, lvl_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  always_comb begin
    case (cur_level)
      2'd0:    begin lvl_list = cw[8];  lvl_box = cw[9];  lvl_sum = cw[10]; end
      2'd1:    begin lvl_list = cw[11]; lvl_box = cw[12]; lvl_sum = cw[13]; end
      default: begin lvl_list = cw[14]; lvl_box = cw[15]; lvl_sum = cw[16]; end
    endcase
  end

  // Box of the level widened by the search radius. Registered, because cur_level
  // is set at least three states before S_LEVEL2 reads it.
  logic signed [17:0] box_x_lo, box_x_hi, box_y_lo, box_y_hi;
  always_ff @(posedge clk) begin
    logic signed [17:0] radius;
    radius = cur_level == 2'd2 ? 18'sd4 : 18'sd2;
    box_x_lo <= 18'($signed(lvl_box[7:0]))   - radius;
    box_x_hi <= 18'($signed(lvl_box[23:16])) + radius + 18'sd1;
    box_y_lo <= 18'($signed(lvl_box[15:8]))  - radius;
    box_y_hi <= 18'($signed(lvl_box[31:24])) + radius + 18'sd1;
  end

  // STEP GEOMETRY
  // Step 1 is 9 x 9 in G2, step 2 is 5 x 5 in G1, steps 3 to 6 are 3 x 3 in G0 at
  // 8, 4, 2 and 1 eighths of a pixel.
  logic [2:0]  step_next;
  logic [3:0]  step_radius, step_grid;
  logic [3:0]  step_space;
  logic [1:0]  step_shift;             // log2 of step_space
  // Registered from cur_steps, which stays still for many cycles before each use.
  assign step_next = cur_steps + 1'b1;
  always_ff @(posedge clk) begin
    case (step_next)
      3'd1:    begin step_radius <= 4'd4; step_grid <= 4'd9; step_space <= 4'd1; step_shift <= 2'd0; end
      3'd2:    begin step_radius <= 4'd2; step_grid <= 4'd5; step_space <= 4'd1; step_shift <= 2'd0; end
      3'd3:    begin step_radius <= 4'd1; step_grid <= 4'd3; step_space <= 4'd8; step_shift <= 2'd3; end
      3'd4:    begin step_radius <= 4'd1; step_grid <= 4'd3; step_space <= 4'd4; step_shift <= 2'd2; end
      3'd5:    begin step_radius <= 4'd1; step_grid <= 4'd3; step_space <= 4'd2; step_shift <= 2'd1; end
      default: begin step_radius <= 4'd1; step_grid <= 4'd3; step_space <= 4'd1; step_shift <= 2'd0; end
    endcase
  end

  // Best position of the finished step, in the step's offset units
  logic signed [15:0] best_x, best_y;
  logic [7:0]  best_pos;
  // Flags of the current slot, registered to keep slot selection out of decisions
  logic cur_has_best, cur_busy;
  always_ff @(posedge clk) begin
    best_pos     <= b_pos[cur];
    cur_has_best <= has_best[cur];
    cur_busy     <= ctx_busy_slot[cur];
  end
  logic [15:0] best_offx, best_offy;
  assign best_x = cur_cx + best_offx;
  assign best_y = cur_cy + best_offy;

  // Level base address of the tile
  word_addr_t level_base;
  logic       half;
  assign half = cw[0][18];
  always_comb begin
    case (cur_level)
      2'd0:    level_base = G0_BASE + (frame_slot ? word_addr_t'(23'h80000) : '0);
      2'd1:    level_base = G1_BASE + word_addr_t'({half, frame_slot, 18'b0});
      default: level_base = G2_BASE + word_addr_t'({half, frame_slot, 17'b0});
    endcase
  end

  // Damage mask of one bitmap word
  logic [31:0] dmg_mask;
  logic [4:0] dmg_lo, dmg_hi;            // first and last line within the word
  always_comb
    for (int b = 0; b < 32; b++) dmg_mask[b] = 5'(b) >= dmg_lo && 5'(b) <= dmg_hi;

  // The bitmap word is registered as it arrives and checked in S_DMG_CHECK, a
  // cycle after the map's read latency, so the map's flop meets a flop here.
  always_ff @(posedge clk) bad_word <= bad_data;

  // RECORD WORDS
  logic [33:0] cur_cov;
  logic [32:0] cur_var;
  assign fifo_write = sq == S_EMIT;

  // Sources of the record words, one-hot selected by rec_sel
  localparam int REC_SOURCES = 19;
  logic [REC_SOURCES-1:0] rec_sel;
  logic [REC_SOURCES-1:0][31:0] rec_source;
  always_comb begin
    rec_source[0]  = {RECORD_SHEET_END, 14'b0, sheet};
    rec_source[1]  = {5'b0, aborted_count, 5'b0, job_count};
    rec_source[2]  = {16'b0, half_code[1], half_code[0]};
    rec_source[3]  = {bad_lines[1], bad_lines[0]};
    rec_source[4]  = {cur_region ? RECORD_REGION : RECORD_SEARCH, 6'b0,
                      status | 8'(cur_curved) << STATUS_CURVED_BIT, cw[0][15:0]};
    rec_source[5]  = {7'b0, evaluations};
    rec_source[6]  = {8'b0, region_blanked};
    rec_source[7]  = region_t;
    rec_source[8]  = {region_tt[15:0], 16'b0};
    rec_source[9]  = {8'b0, region_tt[39:16]};
    rec_source[10] = region_tp[31:0];
    rec_source[11] = {24'b0, region_tp[39:32]};
    rec_source[12] = {cur_posy, cur_posx};
    rec_source[13] = cur_cov[31:0];
    rec_source[14] = {{30{cur_cov[33]}}, cur_cov[33:32]};
    rec_source[15] = cur_var[31:0];
    rec_source[16] = {31'b0, cur_var[32]};
    rec_source[17] = cur_coarse;
    rec_source[18] = {29'b0, cur_steps};
  end

  // Sheet end: words 0 to 3. Job: the header, then the region or search words,
  // which are zero unless the status is OK, except the search's step count.
  function automatic logic [REC_SOURCES-1:0] rec_select(input logic [2:0] index, input logic sheet_record,
                                                        input logic region, input logic ok);
    logic [REC_SOURCES-1:0] hot;
    hot = '0;
    if (sheet_record)       hot[int'(index)]      = index <= 3'd3;
    else if (index == 3'd0) hot[4]                = 1'b1;
    else if (region)        hot[4 + int'(index)]  = ok;
    else if (index == 3'd7) hot[18]               = 1'b1;
    else                    hot[11 + int'(index)] = ok;
    return hot;
  endfunction

  always_comb begin
    rec_word = '0;
    for (int i = 0; i < REC_SOURCES; i++) rec_word = rec_word | (rec_sel[i] ? rec_source[i] : '0);
  end

  // JOB CHECKS
  // Each check is registered on its own and the job kind picks them in S_JOB,
  // one state after the last word is shifted in, so no OR follows the adders.
  logic       job_bad, desc_bad_q, region_bad_q;
  logic [3:0] list_bad_q;                // words 1, 8, 11 and 14
  always_ff @(posedge clk) begin
    desc_bad_q   <= !desc_in_area(cw[1][22:0]);
    list_bad_q   <= {list_bad(cw[14]), list_bad(cw[11]), list_bad(cw[8]), list_bad(cw[1])};
    region_bad_q <= cw[0][20:19] == 2'd3 || cw[3][23:16] == '0 || cw[3][31:24] == '0;
  end
  always_comb begin
    case (cw[0][17:16])
      JOB_SEARCH: job_bad = desc_bad_q || list_bad_q[3:1] != '0;
      JOB_REGION: job_bad = list_bad_q[0] || region_bad_q;
      default:    job_bad = 1'b1;
    endcase
  end

  always_ff @(posedge clk) begin
    seq_set         <= 1'b0;
    iss_start       <= 1'b0;
    step_clear      <= 1'b0;
    region_release  <= 1'b0;
    sheet_done      <= 1'b0;

    // Flags of the first position, set in every cycle and read with iss_start.
    // Search grids have 3 to 9 positions a side, so only a region can start
    // on its last column or row. Set in the drain states, they took a reset
    // fed by the drain condition.
    iss_start_last_x <= cur_region && cw[3][23:16] == 8'd1;
    iss_start_last_y <= cur_region && cw[3][31:24] == 8'd1;

    if (rst) begin
      sq            <= S_IDLE;
      seq_req_valid <= 1'b0;
      aborted_count <= '0;
      is_region     <= '0;
      s_damaged     <= '0;
    end else begin
      case (sq)
        S_IDLE: begin
          if (start && !run) aborted_count <= '0;
          if (ev_some_q && !seq_set && !seq_set_q && !seq_set_q2) begin
            cur         <= ev_slot;
            js_raddr    <= {ev_slot, 5'd0};
            fetch_index <= '0;
            fetch_first <= 1'b1;
            sq          <= S_FETCH;
          end else if (run && !sheet_done && walk == W_DONE && all_free) begin
            sq <= S_SHEET_END;
          end
        end

        S_FETCH: begin
          fetch_first <= 1'b0;
          if (fetch_first) begin
            event_kind  <= ev_kind[cur];
            cur_level   <= s_level[cur];
            cur_steps   <= s_steps[cur];
            cur_cx      <= s_cx[cur];
            cur_cy      <= s_cy[cur];
            cur_coarse  <= s_coarse[cur];
            cur_posx    <= s_posx[cur];
            cur_posy    <= s_posy[cur];
            cur_damaged <= s_damaged[cur];
            cur_region  <= is_region[cur];
            cur_curved  <= curved[cur];
            cur_cov     <= b_cov[cur];
            cur_var     <= b_var[cur];
            tx0         <= s_tx0[cur];
            ty0         <= s_ty0[cur];
          end
          js_raddr    <= {cur, fetch_index + 5'd1};
          fetch_index <= fetch_index + 1'b1;
          if (fetch_index != '0) cw <= {js_rdata, cw[19:1]};
          if (fetch_index == 5'd20) sq <= S_DISPATCH;
        end

        S_DISPATCH: case (event_kind)
          EV_START:  sq <= S_JOB;
          EV_STEP:   sq <= S_STEP_END;
          EV_REGION: begin
            status <= {3'b0, cur_damaged, STATUS_OK};
            mul_a  <= 16'(cw[3][23:16]);
            mul_b  <= 9'(cw[3][31:24]);
            sq     <= S_COUNT0;
          end
          default:   begin status <= {3'b0, cur_damaged || abort_damaged_q, STATUS_ABORTED}; sq <= S_FINISH; end
        endcase

        // JOB START
        // The region operands are loaded whatever the checks decide, because
        // under the checks their zero high bits became a synchronous reset fed
        // by the whole check chain, the worst path out of context.
        S_JOB: begin
          mul_a       <= 16'(cw[3][23:16] - 1'b1);
          mul_b       <= 9'(cw[3][7:0]);
          cur_region  <= cw[0][17:16] == JOB_REGION;
          cur_damaged <= 1'b0;
          cur_steps   <= '0;
          cur_coarse  <= '0;
          cur_posx    <= '0;
          cur_posy    <= '0;
          cur_cx      <= '0;
          cur_cy      <= '0;
          if (half_closed[half]) begin
            status <= {4'b0, STATUS_UNINSPECTED};
            sq     <= S_FINISH;
          end else if (abort_flag) begin
            status <= {3'b0, abort_damaged_q, STATUS_ABORTED};
            sq     <= S_FINISH;
          end else if (job_bad) begin
            status <= {4'b0, STATUS_BAD_JOB};
            sq     <= S_FINISH;
          end else if (cw[0][17:16] == JOB_REGION) begin
            cur_level <= cw[0][20:19];
            sq        <= S_REGION0;
          end else begin
            cur_level   <= 2'd2;
            level_start <= 1'b1;
            sq          <= S_ORIGIN;
          end
        end

        // LEVEL ORIGIN
        // Ok = ((O + 2^15) >>> k) - 2^15
        S_ORIGIN: begin
          orx     <= $signed({cw[6][31], cw[6]}) + 33'sd32768;
          ory     <= $signed({cw[7][31], cw[7]}) + 33'sd32768;
          level_w <= last_x[cur_level];
          level_h <= last_y[cur_level];
          sq      <= S_ORIGIN2;
        end
        S_ORIGIN2: begin
          okx <= 32'(orx >>> cur_level) - 32'sd32768;
          oky <= 32'(ory >>> cur_level) - 32'sd32768;
          if (level_start) sq <= S_LEVEL;
          else             sq <= S_STEP;
        end

        // SEARCH TILE
        // The tile spans base + bx0 - R to base + bx1 + R + 1, base = floor(Ok + c).
        S_LEVEL: begin
          base_x <= 18'(okx >>> 16) + 18'(cur_level == 2'd0 ? 16'(cur_cx >>> 3) : cur_cx);
          base_y <= 18'(oky >>> 16) + 18'(cur_level == 2'd0 ? 16'(cur_cy >>> 3) : cur_cy);
          sq     <= S_LEVEL2;
        end
        S_LEVEL2: begin
          x_lo <= base_x + box_x_lo;
          x_hi <= base_x + box_x_hi;
          y_lo <= base_y + box_y_lo;
          y_hi <= base_y + box_y_hi;
          sq   <= S_COMPARE;
        end

        // REGION TILE
        S_REGION0: begin
          mul_a <= 16'(cw[3][31:24] - 1'b1);
          mul_b <= 9'(cw[3][15:8]);
          sq    <= S_REGION1;
        end
        S_REGION1: begin
          ext_x <= 16'(mul_p);
          sq    <= S_REGION1B;
        end
        S_REGION1B: begin
          ext_y <= 16'(mul_p);
          sq    <= S_REGION2;
        end
        S_REGION2: begin
          level_w <= last_x[cur_level];
          level_h <= last_y[cur_level];
          x_lo    <= 18'(cw[2][15:0])  + 18'(cw[6][7:0]);
          x_hi    <= 18'(cw[2][15:0])  + 18'(ext_x);
          y_lo    <= 18'(cw[2][31:16]) + 18'(cw[6][15:8]);
          y_hi    <= 18'(cw[2][31:16]) + 18'(ext_y);
          sq      <= S_REGION3;
        end
        S_REGION3: begin
          x_hi <= x_hi + 18'(cw[6][23:16]) + 18'sd1;
          y_hi <= y_hi + 18'(cw[6][31:24]) + 18'sd1;
          sq   <= S_COMPARE;
        end

        // CLIP, ROUND AND CHECK
        // Each decision below is taken one state after its comparison.
        S_COMPARE: begin
          over_x_lo <= x_lo > level_w;
          over_x_hi <= x_hi > level_w;
          over_y_lo <= y_lo > level_h;
          over_y_hi <= y_hi > level_h;
          sq        <= S_CLIP;
        end

        S_CLIP: begin
          tile_empty <= x_hi < 0 || over_x_lo || y_hi < 0 || over_y_lo;
          x_lo <= x_lo < 0 ? '0 : x_lo;
          x_hi <= over_x_hi ? level_w : x_hi;
          y_lo <= y_lo < 0 ? '0 : y_lo;
          y_hi <= over_y_hi ? level_h : y_hi;
          sq   <= S_ROUND;
        end

        S_ROUND: begin
          logic [11:0] left;
          left = {x_lo[11:2], 2'b00};
          tx0 <= left;
          tw  <= (12'(x_hi) - left + 12'd4) & 12'hFFC;
          ty0 <= 11'(y_lo);
          th  <= 11'(y_hi) - 11'(y_lo) + 11'd1;
          if (tile_empty) begin
            status <= {3'b0, cur_damaged, STATUS_NO_CANDIDATE};
            sq     <= S_FINISH;
          end else begin
            sq     <= S_CHECK;
          end
        end

        S_CHECK: begin
          too_large  <= tw > 12'd128 || th > 11'd64;
          line_first <= ty0;
          line_last  <= ty0 + th;
          sq         <= S_LINES;
        end
        S_LINES: begin
          line_last <= line_last - 1'b1;
          dmg_word  <= 6'(line_first >> 5);
          if (too_large) begin
            status <= {3'b0, cur_damaged, STATUS_TILE_TOO_LARGE};
            sq     <= S_FINISH;
          end else begin
            sq     <= S_DMG_ADDR;
          end
        end

        // DAMAGE CHECK, ONE 32-LINE WORD PER READ
        S_DMG_ADDR: begin
          bad_addr <= {half, cur_level, dmg_word[4:0], 5'b0};
          dmg_lo   <= dmg_word == line_first[10:5] ? line_first[4:0] : 5'd0;
          dmg_hi   <= dmg_word == line_last[10:5]  ? line_last[4:0]  : 5'd31;
          sq       <= S_DMG_WAIT;
        end
        S_DMG_WAIT: begin
          dmg_mask_q <= dmg_mask;
          sq         <= S_DMG_READ;
        end
        S_DMG_READ: sq <= S_DMG_CHECK;
        S_DMG_CHECK: begin
          if ((bad_word & dmg_mask_q) != '0) cur_damaged <= 1'b1;
          dmg_word <= dmg_word + 1'b1;
          if (dmg_word == line_last[10:5]) sq <= S_LOAD_WAIT;
          else                             sq <= S_DMG_ADDR;
        end

        // LOADS
        S_LOAD_WAIT: if (!cur_busy) begin
          seq_req_valid <= 1'b1;
          seq_req       <= make_req(LOAD_PARAM, cur, flex_channel,
                                    cur_region ? cw[1][22:0] : lvl_list[22:0], 7'd1,
                                    cur_region ? 10'(cw[1][31:23]) : 10'(lvl_list[31:23]));
          s_points[cur] <= cur_region ? cw[1][31:23] : lvl_list[31:23];
          s_sump0[cur]  <= lvl_sum[15:0];
          s_tx0[cur]    <= tx0;
          s_ty0[cur]    <= ty0;
          t_width[cur]  <= 8'(tw);
          t_height[cur] <= 7'(th);
          t_count[cur]  <= cur_region ? cw[1][31:23] : lvl_list[31:23];
          t_a[cur]      <= {cw[5][17:0], cw[4][17:0], cw[3][17:0], cw[2][17:0]};
          t_pixel[cur]  <= cur_region ? {cw[5][7:0], cw[4][24:16], cw[4][9:0]}
                                      : {cw[18][7:0], cw[17][24:16], cw[17][9:0]};
          t_shape[cur]  <= cur_region ? '0 : {cur_level, cw[19][17:0]};
          sq            <= S_REQ_PARAM;
        end

        S_REQ_PARAM: if (seq_req_take) begin
          seq_req <= make_req(LOAD_TILE, cur, cur_level == 2'd0 ? half : flex_channel,
                              level_base + word_addr_t'({ty0, 9'b0}) + word_addr_t'(tx0[11:2]),
                              7'(th), 10'(tw >> 2));
          sq      <= S_REQ_TILE;
        end

        S_REQ_TILE: if (seq_req_take) begin
          seq_req_valid <= 1'b0;
          sq            <= S_REQ_DRAIN;
        end

        // The issuer starts on outstanding == 0, so both requests must have left.
        S_REQ_DRAIN: if (!split_busy && !req_valid_q && !accept_q) begin
          if (cur_region) begin
            t_c00[cur]     <= 34'({cw[2][15:0], 16'b0}) - 34'({tx0, 16'b0});
            t_c10[cur]     <= 34'({cw[2][31:16], 16'b0}) - 34'({ty0, 16'b0});
            t_stepx[cur]   <= {cw[3][7:0], 3'b0};
            t_stepy[cur]   <= {cw[3][15:8], 3'b0};
            t_nx[cur]      <= cw[3][23:16] - 1'b1;
            t_ny[cur]      <= cw[3][31:24] - 1'b1;
            t_step[cur]    <= '0;
            is_region[cur] <= 1'b1;
            s_damaged[cur] <= cur_damaged;
            s_level[cur]   <= cur_level;
            seq_set        <= 1'b1;
            seq_set_slot   <= cur;
            seq_set_phase  <= P_RUN;
            iss_start      <= 1'b1;
            iss_start_slot <= cur;
            sq             <= S_IDLE;
          end else begin
            sq <= S_STEP;
          end
        end

        // STEP START
        // c = Ok - tile origin + (centre - radius spacing), in 1/65536 tile pixel.
        S_STEP: begin
          logic [33:0] corner_xs, corner_ys;
          corner_xs = 34'(cur_cx) - (34'(step_radius) << step_shift);
          corner_ys = 34'(cur_cy) - (34'(step_radius) << step_shift);
          corner_x  <= cur_level == 2'd0 ? corner_xs << 13 : corner_xs << 16;
          corner_y  <= cur_level == 2'd0 ? corner_ys << 13 : corner_ys << 16;
          from_x    <= 34'(okx) - 34'({tx0, 16'b0});
          from_y    <= 34'(oky) - 34'({ty0, 16'b0});
          sq        <= S_STEP2;
        end
        S_STEP2: begin
          t_c00[cur]       <= from_x + corner_x;
          t_c10[cur]       <= from_y + corner_y;
          t_stepx[cur]     <= cur_level == 2'd0 ? 11'(step_space) : {4'b0, step_space, 3'b0};
          t_stepy[cur]     <= cur_level == 2'd0 ? 11'(step_space) : {4'b0, step_space, 3'b0};
          t_nx[cur]        <= 8'(step_grid) - 1'b1;
          t_ny[cur]        <= 8'(step_grid) - 1'b1;
          t_step[cur]      <= step_next;
          is_region[cur]   <= 1'b0;
          s_level[cur]     <= cur_level;
          s_steps[cur]     <= cur_steps;
          s_cx[cur]        <= cur_cx;
          s_cy[cur]        <= cur_cy;
          s_coarse[cur]    <= cur_coarse;
          s_posx[cur]      <= cur_posx;
          s_posy[cur]      <= cur_posy;
          s_damaged[cur]   <= cur_damaged;
          step_clear       <= 1'b1;
          step_clear_slot  <= cur;
          seq_set          <= 1'b1;
          seq_set_slot     <= cur;
          seq_set_phase    <= P_RUN;
          iss_start        <= 1'b1;
          iss_start_slot   <= cur;
          sq               <= S_IDLE;
        end

        // STEP END
        S_STEP_END: begin
          best_offx <= (16'(best_pos[3:0]) - 16'(step_radius)) << step_shift;
          best_offy <= (16'(best_pos[7:4]) - 16'(step_radius)) << step_shift;
          sq        <= S_STEP_END1;
        end
        S_STEP_END1: begin
          best_xq <= best_x;
          best_yq <= best_y;
          sq      <= S_STEP_END2;
        end
        S_STEP_END2: begin
          if (abort_flag) begin
            status <= {3'b0, cur_damaged || abort_damaged_q, STATUS_ABORTED};
            sq     <= S_FINISH;
          end else if (!cur_has_best) begin
            status <= {3'b0, cur_damaged, STATUS_NO_CANDIDATE};
            sq     <= S_FINISH;
          end else begin
            cur_steps <= step_next;
            case (step_next)
              3'd1: begin
                cur_coarse[15:0] <= {best_yq[7:0], best_xq[7:0]};
                cur_posx    <= best_xq <<< 5;
                cur_posy    <= best_yq <<< 5;
                cur_cx      <= best_xq <<< 1;
                cur_cy      <= best_yq <<< 1;
                cur_level   <= 2'd1;
                level_start <= 1'b1;
                sq          <= S_ORIGIN;
              end
              3'd2: begin
                cur_coarse[31:16] <= {best_yq[7:0], best_xq[7:0]};
                cur_posx    <= best_xq <<< 4;
                cur_posy    <= best_yq <<< 4;
                cur_cx      <= best_xq <<< 4;
                cur_cy      <= best_yq <<< 4;
                cur_level   <= 2'd0;
                level_start <= 1'b1;
                sq          <= S_ORIGIN;
              end
              3'd6: begin
                cur_posx <= best_xq;
                cur_posy <= best_yq;
                status   <= {3'b0, cur_damaged, STATUS_OK};
                sq       <= S_FINISH;
              end
              default: begin
                cur_posx    <= best_xq;
                cur_posy    <= best_yq;
                cur_cx      <= best_xq;
                cur_cy      <= best_yq;
                level_start <= 1'b0;
                sq          <= S_ORIGIN;
              end
            endcase
          end
        end

        // REGION EVALUATIONS, n nx ny
        S_COUNT0: sq <= S_COUNT1;
        S_COUNT1: begin
          mul_a <= 16'(mul_p);
          mul_b <= cw[1][31:23];
          sq    <= S_COUNT2;
        end
        S_COUNT2: sq <= S_COUNT3;
        S_COUNT3: begin
          evaluations <= mul_p;
          sq          <= S_FINISH;
        end

        // RECORD
        // rec_sel is decoded a cycle ahead of rec_index, so no decode lies before the word mux.
        S_FINISH: if (fifo_room) begin
          rec_index  <= '0;
          rec_sel    <= rec_select(3'd0, 1'b0, cur_region, status[3:0] == STATUS_OK);
          emit_sheet <= 1'b0;
          sq         <= S_EMIT;
        end

        S_EMIT: begin
          rec_index <= rec_index + 1'b1;
          rec_sel   <= rec_select(rec_index + 1'b1, emit_sheet, cur_region, status[3:0] == STATUS_OK);
          if (rec_index == 3'd7) begin
            if (emit_sheet) begin
              sq <= S_SHEET_WAIT;
            end else begin
              if (event_kind == EV_REGION) region_release <= 1'b1;
              if (status[3:0] == STATUS_ABORTED) aborted_count <= aborted_count + 1'b1;
              is_region[cur] <= 1'b0;
              seq_set        <= 1'b1;
              seq_set_slot   <= cur;
              seq_set_phase  <= P_FREE;
              sq             <= S_RECORD;
            end
          end
        end

        S_RECORD: sq <= S_IDLE;

        // END OF SHEET
        S_SHEET_END: if (fifo_room) begin
          rec_index  <= '0;
          rec_sel    <= rec_select(3'd0, 1'b1, 1'b0, 1'b0);
          emit_sheet <= 1'b1;
          sq         <= S_EMIT;
        end

        S_SHEET_WAIT: if (!fifo_write_q && fifo_count == '0 && !fifo_out_valid && !result_valid_q) begin
          sheet_done <= 1'b1;
          sq         <= S_IDLE;
        end

        default: sq <= S_IDLE;
      endcase
    end
  end

endmodule
