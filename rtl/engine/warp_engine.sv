// Warp-correlation engine: one curved affine bilinear evaluation and three sums per cycle.
module warp_engine
  import fg_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  input  logic         op_valid,
  output logic         op_ready,
  input  engine_op_t   op,

  input  logic         load_valid,
  input  engine_load_t load,

  output logic         sums_valid,
  input  logic         sums_ready,
  output engine_sums_t sums,

  output logic [1:0]   ctx_busy
);

  localparam int QUEUE_DEPTH = 16;
  localparam int SUMS_DEPTH  = 16;
  localparam int LAST_STAGE  = 24;

  // Control that travels with each point. Fields are filled at the stage that
  // knows them, and synthesis drops the copies after the last stage that reads them.
  typedef struct packed {
    logic               first;
    logic               last;
    logic               ctx;
    logic               clear;
    logic               emit;
    logic signed [17:0] a00;
    logic signed [17:0] a01;
    logic signed [17:0] a10;
    logic signed [17:0] a11;
    logic signed [25:0] c00;
    logic signed [25:0] c10;
    logic [7:0]         width_limit;    // tile_width - 1
    logic [6:0]         height_limit;   // tile_height - 1
    logic [9:0]         gain;
    logic signed [8:0]  offset;
    logic [7:0]         blank_value;
    logic signed [17:0] curve;          // read up to stage 4
    logic [1:0]         level;          // read up to stage 6
    logic [7:0]         p0;             // from stage 2
    logic [7:0]         fx;             // from stage 8
    logic [7:0]         fy;
    logic               blanked;
  } lane_t;

  typedef struct packed {
    logic [SUM_BITS-1:0] sum_t;
    logic [SUM_BITS-1:0] sum_tt;
    logic [SUM_BITS-1:0] sum_tp0;
    logic [23:0]         points;
    logic [23:0]         blanked;
  } totals_t;

  /* verilator lint_off UNUSEDSIGNAL */
  lane_t [LAST_STAGE:1] lane;
  /* verilator lint_on UNUSEDSIGNAL */
  logic  [LAST_STAGE:1] stage_valid;

  // LOCAL RESET
  // The engine's state is reset from its own copy of rst, one cycle later, so
  // the reset net starts beside the engine and stays out of the intake. The
  // flags behind the ports (ready_q, busy_q, in_busy, sums_valid_q) are also
  // cleared by rst, so every port is idle from the first cycle of rst until
  // the copy has released and is gated by rst alone.
  logic rst_local, port_off;

  (* keep *) always_ff @(posedge clk) rst_local <= rst;

  assign port_off = rst || rst_local;

  // OPERATION INTAKE
  // An offer that meets ready_q is written to the queue at once, at its own
  // write address. The offer and the ready flag are registered apart and
  // combined a cycle later into push, which updates the counts, so op_valid
  // reaches no counter. op_ready keeps two entries of slack for that cycle.
  // Neither the write enable nor write_address looks at the reset. A write in
  // the first cycle of rst lands in a free entry, and the pointers are cleared
  // after it.
  logic       in_offered, in_open, in_emit;
  logic [1:0] in_busy;                    // context of an operation accepted last cycle
  logic [8:0] in_count;
  logic [3:0] write_address;              // one ahead of queue_write until push
  logic       ready_q, accept;

  assign op_ready = ready_q && !rst;
  assign accept   = op_valid && ready_q;

  always_ff @(posedge clk) begin
    in_offered <= op_valid;
    in_open    <= ready_q;
    in_emit    <= op.emit;
    in_count   <= op.count;
    if (rst)
      in_busy <= 2'b00;
    else
      in_busy <= {accept && op.ctx, accept && !op.ctx};
    if (rst_local)
      write_address <= '0;
    else if (accept)
      write_address <= write_address + 1'b1;
  end

  // OPERATION QUEUE
  // The sequencer reads the queue at two places through a small copy of the
  // flags it needs (emit, one point, two points), at the front and one behind
  // it, and the whole entry only at the front. The flags are written at push
  // from the intake registers, so no compare sits on the op port.
  typedef struct packed {
    logic emit;
    logic single;
    logic pair;
  } flags_t;

  engine_op_t queue [QUEUE_DEPTH];
  flags_t     queue_flags [QUEUE_DEPTH];
  logic [4:0] queue_write, queue_read, queue_used;
  logic       queue_filled, queue_two, push, pop;

  (* keep *) logic [3:0] read_address;    // entry address, front
  (* keep *) logic [3:0] flags_front, flags_second;

  assign push       = in_offered && in_open;
  assign queue_used = queue_write - queue_read;

  always_ff @(posedge clk) begin
    if (accept)
      queue[write_address] <= op;
    if (push)
      queue_flags[queue_write[3:0]] <= {in_emit, in_count == 9'd1, in_count == 9'd2};
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      queue_write <= '0;
      queue_read <= '0;
      read_address <= '0;
      flags_front <= '0;
      flags_second <= 4'd1;
      queue_filled <= 1'b0;
      queue_two <= 1'b0;
    end else begin
      queue_write <= queue_write + 5'(push);
      queue_read <= queue_read + 5'(pop);
      read_address <= read_address + 4'(pop);
      flags_front <= flags_front + 4'(pop);
      flags_second <= flags_second + 4'(pop);
      // Flags follow from the old count, to keep an adder out of the take path.
      if (push && !pop) begin
        queue_filled <= 1'b1;
        queue_two <= queue_filled;
      end else if (pop && !push) begin
        queue_filled <= queue_two;
        queue_two <= queue_used > 5'd2;
      end
    end
  end

  // op_ready holds while the queue will have at most QUEUE_DEPTH - 2 entries.
  always_ff @(posedge clk) begin
    if (port_off)
      ready_q <= 1'b0;
    else if (push && !pop)
      ready_q <= queue_used < 5'(QUEUE_DEPTH - 2);
    else if (pop && !push)
      ready_q <= queue_used <= 5'(QUEUE_DEPTH - 1);
    else
      ready_q <= queue_used <= 5'(QUEUE_DEPTH - 2);
  end

  // SEQUENCER
  // The front entry is taken in the cycle that issues the last point of the
  // current operation, so operations follow each other without a bubble, and
  // an operation with emit only with a sums buffer entry reserved for it,
  // which lets the point pipeline run without a stall. take loads about 170
  // flip-flops and moves the queue, so it is decided a cycle ahead from the
  // state that the next cycle will have and leaves flip-flops: take for the
  // pointers and counters, take_copy for the slices of the current operation.
  // The next candidate is the front entry, or the one behind it while the
  // front is being taken, which only an operation of one point allows.
  localparam int TAKE_COPIES = 4;
  localparam int SLICE_BITS  = ($bits(engine_op_t) + TAKE_COPIES - 1) / TAKE_COPIES;

  /* verilator lint_off UNUSEDSIGNAL */
  engine_op_t current;                    // tag, base and count are read from the front
  engine_op_t front;
  /* verilator lint_on UNUSEDSIGNAL */
  logic       take, reserve, taken_single, taken_pair;
  logic [TAKE_COPIES-1:0] take_copy;
  flags_t     candidate;
  logic       candidate_ready, slot_free, room, go;
  logic       active, first_point, last_point, remaining_one;
  logic [8:0] remaining, param_index;
  logic       sums_room, sums_room_two;

  assign pop   = take;
  assign front = queue[read_address];

  assign candidate       = take ? queue_flags[flags_second] : queue_flags[flags_front];
  assign candidate_ready = take ? queue_two : queue_filled;
  assign slot_free       = take ? taken_single : !active || last_point || remaining_one;
  // Room is judged without this cycle's fetch, which can only free an entry.
  assign room            = reserve ? sums_room_two : sums_room;
  assign go              = candidate_ready && (!candidate.emit || room) && slot_free;

  always_ff @(posedge clk) begin
    if (rst_local) begin
      take <= 1'b0;
      reserve <= 1'b0;
    end else begin
      take <= go;
      reserve <= go && candidate.emit;
    end
    taken_single <= candidate.single;
    taken_pair <= candidate.pair;
  end

  for (genvar k = 0; k < TAKE_COPIES; k++) begin : g_current
    localparam int LOW  = k * SLICE_BITS;
    localparam int HIGH = (LOW + SLICE_BITS < $bits(engine_op_t) ? LOW + SLICE_BITS : $bits(engine_op_t)) - 1;

    (* keep *) always_ff @(posedge clk)
      take_copy[k] <= go && !rst_local;

    always_ff @(posedge clk) begin
      if (take_copy[k])
        current[HIGH:LOW] <= front[HIGH:LOW];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local)
      active <= 1'b0;
    else if (take)
      active <= 1'b1;
    else if (last_point)
      active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      remaining <= front.count - 9'd1;
      last_point <= taken_single;
      remaining_one <= taken_pair;
      param_index <= front.base;
      first_point <= 1'b1;
    end else begin
      remaining <= remaining - 9'd1;
      last_point <= remaining_one;
      remaining_one <= remaining == 9'd2;
      param_index <= param_index + 9'd1;
      first_point <= 1'b0;
    end
  end

  // LOAD PORT
  engine_load_t load_q;
  logic         load_q_valid;

  always_ff @(posedge clk) begin
    load_q_valid <= load_valid && !rst;
    load_q <= load;
  end

  // PARAMETER MEMORY
  (* no_rw_check *) logic [23:0] param_memory [1024];
  logic [23:0] param_word;
  logic [7:0]  point_x, point_y;

  always_ff @(posedge clk) begin
    if (load_q_valid && load_q.param)
      param_memory[{load_q.ctx, load_q.addr[8:0]}] <= load_q.data[23:0];
    param_word <= param_memory[{current.ctx, param_index}];
    point_x <= param_word[7:0];
    point_y <= param_word[15:8];
  end

  // ADDRESS GENERATION
  // Products are valid at stage 4, partial sums at 5, the affine sums at 6 and
  // sx, sy at 7. Only bits 29:8 of sx and sy are kept, because the format drops
  // the low eight fraction bits.
  logic signed [29:0] product_x0, product_x1, product_y0, product_y1;
  logic signed [29:0] partial_x, partial_y;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [29:0] sum_x, sum_y, affine_y, curved_y;
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [21:0] affine_x, sx, sy;

  engine_mult #(30) mult_x0 (.clk, .a(lane[2].a00), .b({10'd0, point_x}), .p(product_x0));
  engine_mult #(30) mult_x1 (.clk, .a(lane[2].a01), .b({10'd0, point_y}), .p(product_x1));
  engine_mult #(30) mult_y0 (.clk, .a(lane[2].a10), .b({10'd0, point_x}), .p(product_y0));
  engine_mult #(30) mult_y1 (.clk, .a(lane[2].a11), .b({10'd0, point_y}), .p(product_y1));

  assign sum_x = partial_x + 30'(lane[5].c00);
  assign sum_y = partial_y + 30'(lane[5].c10);

  always_ff @(posedge clk) begin
    partial_x <= product_x0 + product_x1;
    partial_y <= product_y0 + product_y1;
    affine_x <= sum_x[29:8];
    affine_y <= sum_y;
  end

  // CURVATURE TERM
  // tx^2 from 2-bit digits: the digit squares side by side, plus the doubled
  // cross products, at 3 and 4. The digit products are written out because
  // synth_ecp5 puts every product of two signals, even 2 by 2 bits, on a
  // MULT18X18D. K tx^2 is valid at 6 and enters sy at 7.
  function automatic logic [3:0] digit_product(input logic [1:0] a, input logic [1:0] b);
    return {a[1] & a[0] & b[1] & b[0], a[1] & b[1] & !(a[0] & b[0]),
            a[1] & b[0] ^ a[0] & b[1], a[0] & b[0]};
  endfunction

  logic [3:0][1:0]    digit;
  logic [1:0][15:0]   square_part;
  logic [15:0]        square;
  logic signed [33:0] product_curve;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [35:0] term_scaled;       // term = term_scaled[35:8]
  /* verilator lint_on UNUSEDSIGNAL */
  logic signed [27:0] term;              // 2^L K tx^2, 16 fraction bits

  assign digit = point_x;

  always_ff @(posedge clk) begin
    square_part[0] <= {digit_product(digit[3], digit[3]), digit_product(digit[2], digit[2]),
                       digit_product(digit[1], digit[1]), digit_product(digit[0], digit[0])}
                    + {5'd0, digit_product(digit[0], digit[3]), digit_product(digit[0], digit[1]), 3'd0};
    square_part[1] <= {3'd0, digit_product(digit[1], digit[3]), digit_product(digit[0], digit[2]), 5'd0}
                    + {1'd0, digit_product(digit[2], digit[3]), digit_product(digit[1], digit[2]), 7'd0};
    square <= square_part[0] + square_part[1];
  end

  engine_mult #(34) mult_curve (.clk, .a(lane[4].curve), .b({2'd0, square}), .p(product_curve));

  assign term_scaled = 36'(product_curve) <<< lane[6].level;
  assign term        = term_scaled[35:8];
  assign curved_y    = affine_y + 30'(term);

  always_ff @(posedge clk) begin
    sx <= affine_x;
    sy <= curved_y[29:8];
  end

  // SPLIT AND BLANKING
  // Bank (ry, rx) holds whichever of the two neighbour rows has parity ry, so the
  // even bank row is (yi >> 1) + (yi mod 2) and the odd one yi >> 1. Columns work
  // the same way. Out-of-tile addresses wrap, and those points are blanked anyway.
  logic [4:0]       row_even, row_odd;
  logic [5:0]       col_even, col_odd;
  logic [3:0][10:0] bank_addr;
  logic             parity_x, parity_y, blank_x, blank_y;
  logic signed [13:0] xi, yi;

  assign xi = sx[21:8];
  assign yi = sy[21:8];
  assign blank_x = xi[13] || xi[12:0] >= 13'(lane[7].width_limit);
  assign blank_y = yi[13] || yi[12:0] >= 13'(lane[7].height_limit);

  always_ff @(posedge clk) begin
    row_even <= yi[5:1] + 5'(yi[0]);
    row_odd <= yi[5:1];
    col_even <= xi[6:1] + 6'(xi[0]);
    col_odd <= xi[6:1];
    parity_x <= xi[0];
    parity_y <= yi[0];
  end

  assign bank_addr[0] = {row_even, col_even};
  assign bank_addr[1] = {row_even, col_odd};
  assign bank_addr[2] = {row_odd, col_even};
  assign bank_addr[3] = {row_odd, col_odd};

  // CONTROL PIPELINE
  always_ff @(posedge clk) begin
    lane[1].first <= first_point;
    lane[1].last <= last_point;
    lane[1].ctx <= current.ctx;
    lane[1].clear <= current.clear;
    lane[1].emit <= current.emit;
    lane[1].a00 <= current.a00;
    lane[1].a01 <= current.a01;
    lane[1].a10 <= current.a10;
    lane[1].a11 <= current.a11;
    lane[1].c00 <= current.c00;
    lane[1].c10 <= current.c10;
    lane[1].width_limit <= current.tile_width - 8'd1;
    lane[1].height_limit <= current.tile_height - 7'd1;
    lane[1].gain <= current.gain;
    lane[1].offset <= current.offset;
    lane[1].blank_value <= current.blank;
    lane[1].curve <= current.curve;
    lane[1].level <= current.level;
    lane[1].p0 <= '0;
    lane[1].fx <= '0;
    lane[1].fy <= '0;
    lane[1].blanked <= 1'b0;

    lane[LAST_STAGE:2] <= lane[LAST_STAGE-1:1];

    lane[2].p0 <= param_word[23:16];
    lane[8].fx <= sx[7:0];
    lane[8].fy <= sy[7:0];
    lane[8].blanked <= blank_x || blank_y;
  end

  always_ff @(posedge clk) begin
    if (rst_local)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[LAST_STAGE-1:1], active};
  end

  // TILE STORE
  // Read at stage 8, bank outputs registered at 10, crossbar output at 11.
  logic [7:0] pixel_a, pixel_b, pixel_c, pixel_d;

  warp_tile_store tile_store (
    .clk,
    .write_enable(load_q_valid && !load_q.param),
    .write_ctx   (load_q.ctx),
    .write_row   (load_q.addr[10:5]),
    .write_word  (load_q.addr[4:0]),
    .write_data  (load_q.data),
    .read_ctx    (lane[8].ctx),
    .read_addr   (bank_addr),
    .parity_x,
    .parity_y,
    .pixel_a,
    .pixel_b,
    .pixel_c,
    .pixel_d
  );

  // HORIZONTAL INTERPOLATION
  // Products at stage 13, top and bottom at 14.
  logic signed [17:0] product_top, product_bottom;
  logic [7:0]         pixel_a_12, pixel_a_13, pixel_c_12, pixel_c_13;
  logic signed [17:0] top, bottom;

  engine_mult #(18) mult_top (
    .clk, .a(18'(signed'({1'b0, pixel_b}) - signed'({1'b0, pixel_a}))),
    .b({10'd0, lane[11].fx}), .p(product_top));
  engine_mult #(18) mult_bottom (
    .clk, .a(18'(signed'({1'b0, pixel_d}) - signed'({1'b0, pixel_c}))),
    .b({10'd0, lane[11].fx}), .p(product_bottom));

  always_ff @(posedge clk) begin
    pixel_a_12 <= pixel_a;
    pixel_a_13 <= pixel_a_12;
    pixel_c_12 <= pixel_c;
    pixel_c_13 <= pixel_c_12;
    top <= {2'b00, pixel_a_13, 8'd0} + product_top;
    bottom <= {2'b00, pixel_c_13, 8'd0} + product_bottom;
  end

  // VERTICAL INTERPOLATION
  // The rounding constant 2048 is folded into top as + 8 before the shift by 8.
  // Product at stage 16, p at 17.
  logic signed [26:0] product_vertical;
  logic [16:0]        top_round_15, top_round_16;
  logic [11:0]        p;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [26:0]        v_round;            // p = v_round[23:12]
  /* verilator lint_on UNUSEDSIGNAL */

  engine_mult #(27) mult_vertical (
    .clk, .a(bottom - top), .b({10'd0, lane[14].fy}), .p(product_vertical));

  assign v_round = {2'b00, top_round_16, 8'd0} + product_vertical;

  always_ff @(posedge clk) begin
    top_round_15 <= top[16:0] + 17'd8;
    top_round_16 <= top_round_15;
    p <= v_round[23:12];
  end

  // GAIN, OFFSET AND SATURATION
  // The offset enters as offset * 4096 + 2048 before the shift by 12, which is
  // exact because the floor shift commutes with adding a multiple of 4096.
  logic signed [23:0] product_gain;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [23:0] scaled;             // t = scaled >>> 12, clamped
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]         t_21, t_22, t_23;

  engine_mult #(24) mult_gain (
    .clk, .a({6'd0, p}), .b({8'd0, lane[17].gain}), .p(product_gain));

  always_ff @(posedge clk) begin
    scaled <= product_gain + {{3{lane[19].offset[8]}}, lane[19].offset, 12'h800};
    if (lane[20].blanked)
      t_21 <= lane[20].blank_value;
    else if (scaled[23])
      t_21 <= 8'd0;
    else if (scaled[22:20] != 3'd0)
      t_21 <= 8'd255;
    else
      t_21 <= scaled[19:12];
    t_22 <= t_21;
    t_23 <= t_22;
  end

  // PRODUCTS FOR THE SUMS
  logic [15:0]        product_tt, product_tp0;      // unsigned, up to 65025

  engine_mult #(16) mult_tt  (.clk, .a({10'd0, t_21}), .b({10'd0, t_21}),       .p(product_tt));
  engine_mult #(16) mult_tp0 (.clk, .a({10'd0, t_21}), .b({10'd0, lane[21].p0}), .p(product_tp0));

  // ACCUMULATOR
  // Each context has its own sums, so an operation without clear continues the
  // sums of the previous operation of the same context. The clear and context
  // decode is registered one stage early to keep it off the 48-bit carry chains.
  // Reset zeroes both sets.
  for (genvar c = 0; c < 2; c++) begin : g_context
    totals_t running, next;
    logic    accumulate, keep;

    always_ff @(posedge clk) begin
      accumulate <= stage_valid[22] && lane[22].ctx == 1'(c);
      keep <= !(lane[22].first && lane[22].clear && lane[22].ctx == 1'(c));
    end

    always_comb begin
      next.sum_t   = (keep ? running.sum_t : '0) + SUM_BITS'(t_23);
      next.sum_tt  = (keep ? running.sum_tt : '0) + SUM_BITS'(product_tt);
      next.sum_tp0 = (keep ? running.sum_tp0 : '0) + SUM_BITS'(product_tp0);
      next.points  = (keep ? running.points : '0) + 24'd1;
      next.blanked = (keep ? running.blanked : '0) + 24'(lane[23].blanked);
    end

    always_ff @(posedge clk) begin
      if (rst_local)
        running <= '0;
      else if (accumulate)
        running <= next;
    end
  end

  // SUMS BUFFER
  // Tag and context are written when the operation is taken, the totals when its
  // last point has been added, both at the same entry in order.
  logic [16:0]   tag_memory [SUMS_DEPTH];
  totals_t       totals_memory [SUMS_DEPTH];
  logic [4:0]    reserve_pointer, done_pointer, read_pointer, reserved;
  logic          finish, done, fetch, fetch_next, sums_valid_q;
  engine_sums_t  sums_q, fetched;

  localparam int FETCH_COPIES = 4;
  localparam int FETCH_BITS   = ($bits(engine_sums_t) + FETCH_COPIES - 1) / FETCH_COPIES;

  logic [FETCH_COPIES-1:0] fetch_copy;

  assign finish     = stage_valid[LAST_STAGE] && lane[LAST_STAGE].last;
  assign done       = finish && lane[LAST_STAGE].emit;
  assign sums_valid = sums_valid_q && !rst;
  assign sums       = sums_q;
  assign fetched    = {tag_memory[read_pointer[3:0]], totals_memory[read_pointer[3:0]]};

  // An entry moves to the output register only while it is empty. The move is
  // decided a cycle ahead, from an entry stored or being stored and an output
  // register that is empty or being read, so fetch leaves flip-flops and
  // sums_ready, which comes from the scheduler, reaches only those.
  assign fetch_next = !fetch && (!sums_valid_q || sums_ready) && (done_pointer != read_pointer || done);

  always_ff @(posedge clk) begin
    if (reserve)
      tag_memory[reserve_pointer[3:0]] <= {front.tag, front.ctx};
    if (done)
      totals_memory[done_pointer[3:0]] <= lane[LAST_STAGE].ctx ? g_context[1].running
                                                                : g_context[0].running;
  end

  always_ff @(posedge clk)
    fetch <= fetch_next && !rst_local;

  for (genvar k = 0; k < FETCH_COPIES; k++) begin : g_sums
    localparam int LOW  = k * FETCH_BITS;
    localparam int HIGH = (LOW + FETCH_BITS < $bits(engine_sums_t) ? LOW + FETCH_BITS : $bits(engine_sums_t)) - 1;

    (* keep *) always_ff @(posedge clk)
      fetch_copy[k] <= fetch_next && !rst_local;

    always_ff @(posedge clk) begin
      if (fetch_copy[k])
        sums_q[HIGH:LOW] <= fetched[HIGH:LOW];
    end
  end

  always_ff @(posedge clk) begin
    if (rst_local) begin
      reserve_pointer <= '0;
      done_pointer <= '0;
      read_pointer <= '0;
      reserved <= '0;
      sums_room <= 1'b0;
      sums_room_two <= 1'b0;
    end else begin
      reserve_pointer <= reserve_pointer + 5'(reserve);
      done_pointer <= done_pointer + 5'(done);
      read_pointer <= read_pointer + 5'(fetch);
      reserved <= reserved + 5'(reserve) - 5'(fetch);
      // Room for one more (sums_room) and for two more (sums_room_two) is
      // decided from the old count, so the adder stays out of the take path.
      if (reserve) begin
        sums_room <= reserved != 5'(SUMS_DEPTH - 1) || fetch;
        sums_room_two <= reserved < 5'(SUMS_DEPTH - 2) || reserved == 5'(SUMS_DEPTH - 2) && fetch;
      end else begin
        sums_room <= reserved != 5'(SUMS_DEPTH) || fetch;
        sums_room_two <= reserved < 5'(SUMS_DEPTH - 1) || reserved == 5'(SUMS_DEPTH - 1) && fetch;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_off)
      sums_valid_q <= 1'b0;
    else if (fetch)
      sums_valid_q <= 1'b1;
    else if (sums_ready)
      sums_valid_q <= 1'b0;
  end

  // CONTEXT BUSY
  // A context stays busy from the cycle after its operation is accepted until the
  // last point of that operation has been added. The count takes the operation
  // from the intake register, which also keeps the context busy in between.
  logic [5:0] pending [2];
  logic [1:0] accepted, finished, busy_q;

  assign accepted = in_busy;
  assign finished = finish ? 2'b01 << lane[LAST_STAGE].ctx : 2'b00;

  // The next count is zero only without an accept and with the count equal to
  // the finish, so push reaches busy_q through one LUT and no adder.
  always_ff @(posedge clk) begin
    for (int c = 0; c < 2; c++) begin
      if (rst_local)
        pending[c] <= '0;
      else
        pending[c] <= pending[c] + 6'(accepted[c]) - 6'(finished[c]);
      if (port_off)
        busy_q[c] <= 1'b0;
      else
        busy_q[c] <= accepted[c] || pending[c] != 6'(finished[c]);
    end
  end

  assign ctx_busy = rst ? 2'b00 : busy_q | in_busy;

  // PROTOCOL CHECKS
`ifdef VERILATOR
  a_op_stable: assert property (@(posedge clk) disable iff (port_off)
    op_valid && !op_ready |=> op_valid && $stable(op))
    else $error("op changed or dropped before op_ready");

  a_sums_stable: assert property (@(posedge clk) disable iff (port_off)
    sums_valid && !sums_ready |=> sums_valid && $stable(sums))
    else $error("sums changed or dropped before sums_ready");

  a_load_idle: assert property (@(posedge clk) disable iff (port_off)
    load_valid |-> !ctx_busy[load.ctx])
    else $error("load into busy context %0d", load.ctx);

  a_op_fields: assert property (@(posedge clk) disable iff (port_off)
    op_valid |-> op.count >= 9'd1 && op.count <= 9'(MAX_POINTS)
                 && op.tile_width >= 8'd4 && op.tile_width <= 8'(TILE_MAX_WIDTH)
                 && op.tile_height >= 7'd1 && op.tile_height <= 7'(TILE_MAX_HEIGHT)
                 && op.level <= 2'd2)
    else $error("operation field out of range");

  a_sums_room: assert property (@(posedge clk) disable iff (port_off)
    reserved <= 5'(SUMS_DEPTH))
    else $error("sums buffer overbooked");

  a_take_ready: assert property (@(posedge clk) disable iff (port_off)
    take |-> queue_filled && (!active || last_point) && (!front.emit || sums_room))
    else $error("operation taken without an entry, a free slot or sums room");

  a_square: assert property (@(posedge clk) disable iff (port_off)
    square == 16'($past(point_x, 2)) * 16'($past(point_x, 2)))
    else $error("tx^2 wrong for tx %0d", $past(point_x, 2));

  a_take_flags: assert property (@(posedge clk) disable iff (port_off)
    take |-> reserve == front.emit && taken_single == (front.count == 9'd1)
             && taken_pair == (front.count == 9'd2))
    else $error("flags of the taken operation differ from its entry");
`endif

endmodule
