// Behavioural warp-correlation engine with random stalls, for the scheduler testbench.
module engine_model
  import fg_pkg::*;
#(
  parameter int ID = 0
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          load_valid,
  input  engine_load_t  load,
  input  logic          op_valid,
  output logic          op_ready,
  input  engine_op_t    op,
  output logic          sums_valid,
  input  logic          sums_ready,
  output engine_sums_t  sums,
  output logic [1:0]    ctx_busy,
  input  int            op_stall,       // percent of cycles with op_ready low
  input  int            sums_delay      // most cycles a result waits before valid
);

  localparam int QUEUE = 4;
  localparam int OUT   = 4;

  logic [7:0]  tile  [2*64*128];
  logic [31:0] param [2*512];

  engine_op_t   queue [QUEUE];
  int           q_head = 0, q_count = 0;
  engine_sums_t out [OUT];
  int           o_head = 0, o_count = 0;
  int           wait_cycles = 0;
  engine_op_t   running;
  int           remaining = 0;
  logic         stall = 1'b0;
  int           errors = 0;

  longint acc_t [2], acc_tt [2], acc_tp [2];
  int     acc_points [2], acc_blanked [2];

  assign op_ready   = !rst && q_count < QUEUE && !stall;
  assign sums_valid = !rst && o_count > 0 && wait_cycles == 0;
  assign sums       = out[o_head];

  always_comb begin
    ctx_busy = '0;
    if (remaining > 0) ctx_busy[running.ctx] = 1'b1;
    for (int i = 0; i < QUEUE; i++) begin
      engine_op_t queued;
      queued = queue[(q_head + i) % QUEUE];
      if (i < q_count) ctx_busy[queued.ctx] = 1'b1;
    end
  end

  // One operation, computed when it starts
  task automatic compute(input engine_op_t o);
    int c;
    longint a00, a01, a10, a11, c00, c10, curve, tx, sx, sy, xi, yi, fx, fy;
    longint pa, pb, pc, pd, top, bottom, v, p, g, t;
    logic [31:0] word;
    c   = int'(o.ctx);
    a00 = longint'($signed(o.a00));
    a01 = longint'($signed(o.a01));
    a10 = longint'($signed(o.a10));
    a11 = longint'($signed(o.a11));
    c00 = longint'($signed(o.c00));
    c10 = longint'($signed(o.c10));
    curve = longint'($signed(o.curve));
    if (o.clear) begin
      acc_t[c] = 0; acc_tt[c] = 0; acc_tp[c] = 0; acc_points[c] = 0; acc_blanked[c] = 0;
    end
    for (int i = 0; i < int'(o.count); i++) begin
      word = param[c * 512 + ((int'(o.base) + i) % 512)];
      tx = longint'(word[7:0]);
      sx = a00 * tx + a01 * longint'(word[15:8]) + c00;
      sy = a10 * tx + a11 * longint'(word[15:8]) + c10 + (((curve * tx * tx) <<< o.level) >>> 8);
      xi = sx >>> 16;
      yi = sy >>> 16;
      fx = (sx >>> 8) & 255;
      fy = (sy >>> 8) & 255;
      if (xi < 0 || yi < 0 || xi + 1 >= longint'(o.tile_width) || yi + 1 >= longint'(o.tile_height)) begin
        t = longint'(o.blank);
        acc_blanked[c]++;
      end else begin
        pa = longint'(tile[c * 8192 + int'(yi) * 128 + int'(xi)]);
        pb = longint'(tile[c * 8192 + int'(yi) * 128 + int'(xi) + 1]);
        pc = longint'(tile[c * 8192 + int'(yi + 1) * 128 + int'(xi)]);
        pd = longint'(tile[c * 8192 + int'(yi + 1) * 128 + int'(xi) + 1]);
        top    = 256 * pa + (pb - pa) * fx;
        bottom = 256 * pc + (pd - pc) * fx;
        v = 256 * top + (bottom - top) * fy;
        p = (v + 2048) >>> 12;
        g = p * longint'(o.gain);
        t = ((g + 2048) >>> 12) + longint'($signed(o.offset));
        if (t < 0)   t = 0;
        if (t > 255) t = 255;
      end
      acc_t[c]  += t;
      acc_tt[c] += t * t;
      acc_tp[c] += t * longint'(word[23:16]);
      acc_points[c]++;
    end
  endtask

  always @(posedge clk) begin
    if (rst) begin
      q_head = 0; q_count = 0; o_head = 0; o_count = 0; remaining = 0; wait_cycles = 0;
      stall <= 1'b0;
    end else begin
      // loads
      if (load_valid) begin
        logic [31:0] data;
        data = load.data;
        if (ctx_busy[load.ctx]) begin
          $display("ERROR engine %0d: load into busy context %0d", ID, load.ctx);
          errors++;
        end
        if (load.param) param[int'(load.ctx) * 512 + int'(load.addr[8:0])] = data;
        else for (int i = 0; i < 4; i++)
          tile[int'(load.ctx) * 8192 + int'(load.addr[10:5]) * 128 + 4 * int'(load.addr[4:0]) + i] = data[8*i +: 8];
      end

      // sums out
      if (sums_valid && sums_ready) begin
        o_head  = (o_head + 1) % OUT;
        o_count = o_count - 1;
        wait_cycles = sums_delay > 0 ? $urandom % (sums_delay + 1) : 0;
      end else if (wait_cycles > 0) begin
        wait_cycles = wait_cycles - 1;
      end

      // execution, one point per cycle
      if (remaining > 0) begin
        remaining = remaining - 1;
        if (remaining == 0 && running.emit) begin
          engine_sums_t s;
          s.tag     = running.tag;
          s.ctx     = running.ctx;
          s.sum_t   = 48'(acc_t[running.ctx]);
          s.sum_tt  = 48'(acc_tt[running.ctx]);
          s.sum_tp0 = 48'(acc_tp[running.ctx]);
          s.points  = 24'(acc_points[running.ctx]);
          s.blanked = 24'(acc_blanked[running.ctx]);
          out[(o_head + o_count) % OUT] = s;
          o_count = o_count + 1;
        end
      end
      if (remaining == 0 && q_count > 0 && o_count < OUT) begin
        running = queue[q_head];
        q_head  = (q_head + 1) % QUEUE;
        q_count = q_count - 1;
        compute(running);
        remaining = int'(running.count);
      end

      // operations in
      if (op_valid && op_ready) begin
        queue[(q_head + q_count) % QUEUE] = op;
        q_count = q_count + 1;
      end
      stall <= ($urandom % 100) < op_stall;
    end
  end

endmodule
