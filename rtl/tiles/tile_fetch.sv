// SDRAM side of the tile distribution for one channel: line bursts and tagged returns.
module tile_fetch
  import fg_pkg::*;
  import tile_pkg::*;
#(
  parameter int RETURN_DEPTH = 512,
  localparam int COUNT_BITS = $clog2(RETURN_DEPTH) + 1
) (
  input  logic                  clk,            // sys_clk
  input  logic                  rst,
  input  logic                  flush,          // a crossing FIFO is flushing

  // REQUESTS
  input  logic                  req_valid,
  output logic                  req_ready,
  input  fetch_req_t            req,

  // ENGINE-READ PORT
  output logic                  cmd_valid,
  input  logic                  cmd_ready,
  output mem_cmd_t              cmd,
  input  logic                  rd_valid,
  input  logic                  rd_last,
  input  logic [31:0]           rd_data,

  // RETURNS
  output logic                  ret_valid,
  output fetch_word_t           ret,
  input  logic [COUNT_BITS-1:0] ret_count       // words in the return FIFO
);

  // A burst is issued only when the return FIFO has room for it on top of
  // every word already promised, because the port cannot be stalled. After a
  // flush, bursts already granted still return their words, which are counted
  // and dropped.
  typedef struct packed {
    logic        last_line;
    logic [1:0]  kind;
    logic [2:0]  engine;
    logic        ctx;
    gen_t        gen;
    logic [5:0]  line;
    logic [8:0]  dest;
  } burst_tag_t;

  localparam int TAGS = 4;

  // CURRENT REQUEST
  logic        cur_valid;
  fetch_req_t  cur;
  logic [6:0]  cur_line;

  assign req_ready = !cur_valid && !flush;

  // BURST TAGS
  burst_tag_t        tags [TAGS];
  logic [TAGS-1:0]   discard;
  logic [1:0]        tag_head, tag_tail;
  logic [2:0]        tag_count;
  logic [COUNT_BITS:0] reserved;          // words promised to the return FIFO
  logic [9:0]        word;

  wire burst_end = rd_valid && rd_last;
  // The room check is registered. A burst is issued at most every other
  // cycle, and never in the cycle after a request is taken, so that the check
  // always sees the last issue in reserved and the current request's length.
  // The FIFO count is registered too, and a word leaves reserved a cycle
  // before it shows in that count, so two words of margin are kept.
  // A burst is issued only into an empty command register, so the port's
  // ready, which comes from across the die, reaches only cmd_valid. The
  // arbiter's holding register passes one command every other clock, so
  // this costs no command rate.
  localparam int ROOM_BITS = COUNT_BITS + 2;
  logic room, issued, taken;
  logic [COUNT_BITS-1:0] fifo_words;
  wire  issue = cur_valid && !flush && !issued && !taken && !cmd_valid && tag_count < 3'(TAGS) && room;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      room   <= 1'b0;
      issued <= 1'b0;
      fifo_words <= '0;
      taken  <= 1'b0;
    end else begin
      taken  <= req_valid && req_ready;
      fifo_words <= ret_count;
      room   <= ROOM_BITS'(fifo_words) + ROOM_BITS'(reserved) + ROOM_BITS'(cur.words) <=
                ROOM_BITS'(RETURN_DEPTH - 2);
      issued <= issue;
    end

  burst_tag_t head;
  assign head = tags[tag_head];

  // Both sums are formed ahead and the issue only selects, because the
  // issue comes late through the crossings' flush flags.
  wire [COUNT_BITS:0] reserved_left  = reserved - (COUNT_BITS+1)'(rd_valid);
  wire [COUNT_BITS:0] reserved_issue = reserved_left + (COUNT_BITS+1)'(cur.words);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cur_valid <= 1'b0;
      cmd_valid <= 1'b0;
      tag_head  <= '0;
      tag_tail  <= '0;
      tag_count <= '0;
      reserved  <= '0;
      word      <= '0;
      discard   <= '0;
    end else begin
      // requests
      if (req_valid && req_ready) begin
        cur_valid <= 1'b1;
        cur       <= req;
        cur_line  <= '0;
      end else if (flush || (issue && cur_line == cur.lines - 1'b1)) begin
        cur_valid <= 1'b0;
      end

      // commands
      if (issue) begin
        cmd_valid  <= 1'b1;
        cmd.write  <= 1'b0;
        cmd.addr   <= cur.addr + {7'd0, cur_line, 9'd0};
        cmd.len    <= cur.words;
        cur_line   <= cur_line + 1'b1;
        tags[tag_tail]    <= {cur_line == cur.lines - 1'b1, cur.kind, cur.engine, cur.ctx,
                              cur.gen, cur_line[5:0], cur.dest};
        discard[tag_tail] <= 1'b0;
        tag_tail   <= tag_tail + 1'b1;
      end else if (cmd_ready) begin
        cmd_valid <= 1'b0;
      end

      if (flush) discard <= '1;

      tag_count <= tag_count + (issue ? 3'd1 : 3'd0) - (burst_end ? 3'd1 : 3'd0);
      reserved  <= issue ? reserved_issue : reserved_left;

      // returns
      if (rd_valid) begin
        word <= burst_end ? '0 : word + 1'b1;
        if (burst_end) tag_head <= tag_head + 1'b1;
      end
    end
  end

  // RETURN WORDS
  always_comb begin
    ret.last   = head.last_line && rd_last;
    ret.kind   = head.kind;
    ret.engine = head.engine;
    ret.ctx    = head.ctx;
    ret.gen    = head.gen;
    ret.addr   = head.kind == LOAD_PARAM ? {2'b00, head.dest + word[8:0]} : {head.line, word[4:0]};
    ret.data   = rd_data;
  end

  assign ret_valid = rd_valid && !discard[tag_head] && !flush;

endmodule
