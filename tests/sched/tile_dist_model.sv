// Behavioural tile distribution serving load requests from a memory image, in order.
module tile_dist_model
  import fg_pkg::*;
#(
  parameter int ENGINES = 8
) (
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     load_req_valid,
  output logic                     load_req_ready,
  input  load_req_t                load_req,
  output logic                     sched_data_valid,
  output logic [31:0]              sched_data,
  output logic                     load_done_valid,
  output logic [2:0]               load_done_engine,
  output logic                     load_done_ctx,
  output logic [ENGINES-1:0]       load_valid,
  output engine_load_t [ENGINES-1:0] load,
  input  int                       stall          // percent of cycles with ready low
);

  // The image keeps address bits 22:17 and 13:0, enough for frames of 64 lines.
  logic [31:0] mem [2 * (1 << 20)];
  int errors = 0;

  function automatic int key(input logic channel, input logic [22:0] addr);
    if (addr[16:14] != 3'b000) begin
      $error("tile distribution: address %h outside the test image", addr);
      errors++;
    end
    return int'({channel, addr[22:17], addr[13:0]});
  endfunction

  task automatic read_image(input string path);
    int fd, n, count;
    logic [3:0]  channel;
    logic [23:0] addr;
    logic [31:0] data;
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "cannot open %s", path);
    count = 0;
    for (int i = 0; i < 2 * (1 << 20); i++) mem[i] = '0;
    while (!$feof(fd)) begin
      n = $fscanf(fd, "%h %h %h\n", channel, addr, data);
      if (n != 3) begin
        if (n > 0) $fatal(1, "bad line %0d in %s", count + 1, path);
        break;
      end
      mem[key(channel[0], addr[22:0])] = data;
      count++;
    end
    $fclose(fd);
    if (count == 0) $fatal(1, "empty image %s", path);
  endtask

  // REQUEST QUEUE
  localparam int DEPTH = 4;
  load_req_t queue [DEPTH];
  int  head = 0, count = 0;
  logic stalled = 1'b0;
  load_req_t  cur;
  int  latency = 0, line = 0, word = 0;
  logic active = 1'b0;

  assign load_req_ready = !rst && count < DEPTH && !stalled;

  always @(posedge clk) begin
    load_valid       <= '0;
    sched_data_valid <= 1'b0;
    load_done_valid  <= 1'b0;
    if (rst) begin
      head = 0; count = 0; active = 1'b0;
      stalled <= 1'b0;
    end else begin
      if (active) begin
        if (latency > 0) begin
          latency--;
        end else begin
          logic [31:0] data;
          data = mem[key(cur.channel, cur.addr + 23'(line * 512 + word))];
          case (cur.kind)
            LOAD_SCHED: begin
              sched_data_valid <= 1'b1;
              sched_data       <= data;
            end
            LOAD_PARAM: begin
              load_valid[cur.engine] <= 1'b1;
              load[cur.engine]       <= {cur.ctx, 1'b1, 11'(cur.dest + 9'(word)), data};
            end
            default: begin
              load_valid[cur.engine] <= 1'b1;
              load[cur.engine]       <= {cur.ctx, 1'b0, 6'(line), 5'(word), data};
            end
          endcase
          word++;
          if (word == int'(cur.words)) begin
            word = 0;
            line++;
            if (line == int'(cur.lines)) begin
              active = 1'b0;
              load_done_valid  <= 1'b1;
              load_done_engine <= cur.engine;
              load_done_ctx    <= cur.ctx;
            end
          end
        end
      end else if (count > 0) begin
        cur     = queue[head];
        head    = (head + 1) % DEPTH;
        count   = count - 1;
        active  = 1'b1;
        line    = 0;
        word    = 0;
        latency = 3 + $urandom % 12;
        if (cur.kind == LOAD_TILE && (cur.words > 10'd32 || cur.lines > 7'd64)) begin
          $error("tile distribution: tile request of %0d x %0d words", cur.lines, cur.words);
          errors++;
        end
        if (cur.lines == 7'd1 && 32'(cur.addr[8:0]) + 32'(cur.words) > 512) begin
          $error("tile distribution: request crosses a line slot at %h", cur.addr);
          errors++;
        end
      end
      if (load_req_valid && load_req_ready) begin
        queue[(head + count) % DEPTH] = load_req;
        count = count + 1;
      end
      stalled <= ($urandom % 100) < stall;
    end
  end

endmodule
