// Formal harness that compares the tile distribution with a copy whose epoch never steps.
module tile_epoch_miter
  import fg_pkg::*;
  import tile_pkg::*;
(
  input logic        clk,
  input logic        engine_rst_free,
  input logic        sys_rst_free,
  input logic        load_req_valid,
  input load_req_t   load_req,
  input logic        cancel_valid,
  input logic [2:0]  cancel_engine,
  input logic        cancel_ctx,
  input logic [1:0]  cmd_ready_free,
  input logic [1:0]  data_go,
  input logic [31:0] data_free
);

  // POWER-UP
  // Both domains are reset for eight cycles, then either may be reset at any
  // time.
  logic [3:0] age = '0;
  always_ff @(posedge clk) if (age != 4'd15) age <= age + 4'd1;

  wire power_up   = age < 4'd8;
  wire engine_rst = power_up || engine_rst_free;
  wire sys_rst    = power_up || sys_rst_free;

  // DESIGN
  logic              load_req_ready;
  logic [7:0]        engine_load_valid;
  engine_load_t      engine_load [8];
  logic              sched_valid, load_done, load_done_ctx;
  logic [31:0]       sched_data;
  logic [2:0]        load_done_engine;
  logic [1:0]        mem_cmd_valid, mem_cmd_ready, mem_rd_valid, mem_rd_last;
  mem_cmd_t          mem_cmd [2];
  logic [31:0]       mem_rd_data [2];

  tile_dist #(.PENDING(4), .RETURN_DEPTH(8)) dut (
    .engine_clk(clk), .engine_rst, .load_req_valid, .load_req_ready, .load_req,
    .cancel_valid, .cancel_engine, .cancel_ctx, .engine_load_valid, .engine_load,
    .sched_valid, .sched_data, .load_done, .load_done_engine, .load_done_ctx,
    .sys_clk(clk), .sys_rst, .mem_cmd_valid, .mem_cmd_ready, .mem_cmd,
    .mem_rd_valid, .mem_rd_last, .mem_rd_data);

  // SHORT REQUESTS
  always_comb begin
    assume (load_req.kind != 2'd3);
    assume (load_req.lines == 7'd1 || load_req.lines == 7'd2);
    assume (load_req.words == 10'd1 || load_req.words == 10'd2);
  end

  // READ PORTS
  // Each port holds up to two commands and returns their words in order.
  for (genvar c = 0; c < 2; c++) begin : g_port
    logic [1:0] held = '0;
    logic [9:0] first_len, second_len;
    logic [9:0] word = '0;
    wire        take   = mem_cmd_valid[c] && mem_cmd_ready[c];
    wire        give   = held != 0 && data_go[c];
    wire        ending = give && word == first_len - 10'd1;

    assign mem_cmd_ready[c] = cmd_ready_free[c] && held != 2'd2;
    assign mem_rd_valid[c]  = give;
    assign mem_rd_last[c]   = ending;
    assign mem_rd_data[c]   = data_free;

    always_ff @(posedge clk)
      if (sys_rst) begin
        held <= '0;
        word <= '0;
      end else begin
        held <= held + 2'(take) - 2'(ending);
        if (give) word <= ending ? '0 : word + 10'd1;
        if (ending) first_len <= second_len;
        if (take) begin
          if (held == 0 || (held == 1 && ending)) first_len <= mem_cmd[c].len;
          else                                     second_len <= mem_cmd[c].len;
        end
      end
  end

  // COPY WITHOUT THE EPOCH STEP
  logic              fixed_load_req_ready, fixed_sched_valid, fixed_load_done, fixed_load_done_ctx;
  logic [7:0]        fixed_engine_load_valid;
  engine_load_t      fixed_engine_load [8];
  logic [31:0]       fixed_sched_data;
  logic [2:0]        fixed_load_done_engine;
  logic [1:0]        fixed_mem_cmd_valid;
  mem_cmd_t          fixed_mem_cmd [2];

  tile_dist_fixed_epoch #(.PENDING(4), .RETURN_DEPTH(8)) fixed (
    .engine_clk(clk), .engine_rst, .load_req_valid, .load_req_ready(fixed_load_req_ready), .load_req,
    .cancel_valid, .cancel_engine, .cancel_ctx, .engine_load_valid(fixed_engine_load_valid),
    .engine_load(fixed_engine_load), .sched_valid(fixed_sched_valid), .sched_data(fixed_sched_data),
    .load_done(fixed_load_done), .load_done_engine(fixed_load_done_engine), .load_done_ctx(fixed_load_done_ctx),
    .sys_clk(clk), .sys_rst, .mem_cmd_valid(fixed_mem_cmd_valid), .mem_cmd_ready, .mem_cmd(fixed_mem_cmd),
    .mem_rd_valid, .mem_rd_last, .mem_rd_data);

  // EQUAL OUTPUTS
  always_comb
    if (!power_up) begin
      assert (fixed_load_req_ready == load_req_ready);
      assert (fixed_engine_load_valid == engine_load_valid);
      assert (fixed_sched_valid == sched_valid);
      assert (fixed_load_done == load_done);
      assert (fixed_mem_cmd_valid == mem_cmd_valid);
      if (engine_load_valid != '0) assert (fixed_engine_load[0] == engine_load[0]);
      if (sched_valid) assert (fixed_sched_data == sched_data);
      if (load_done) assert (fixed_load_done_engine == load_done_engine && fixed_load_done_ctx == load_done_ctx);
      for (int c = 0; c < 2; c++)
        if (mem_cmd_valid[c]) assert (fixed_mem_cmd[c] == mem_cmd[c]);
    end

endmodule
