// Shared widths, address map and interface records of the registration image.
package fg_pkg;

  // FRAME
  localparam int FULL_WIDTH  = 1600;
  localparam int FULL_HEIGHT = 1000;
  localparam logic [31:0] LINK_SYNC = 32'hA5C30FF0;   // bytes F0 0F C3 A5 on the wire
  localparam logic [7:0]  LINK_IDLE = 8'h5A;

  // PIXEL FIFO
  localparam logic [1:0] FIFO_KIND_PIXELS = 2'b00;
  localparam logic [1:0] FIFO_KIND_HEADER = 2'b01;
  localparam logic [1:0] VERDICT_GOOD      = 2'd0;
  localparam logic [1:0] VERDICT_CRC       = 2'd1;
  localparam logic [1:0] VERDICT_WIDTH     = 2'd2;

  // SDRAM ADDRESS MAP
  localparam int WORD_ADDR_BITS = 23;
  typedef logic [WORD_ADDR_BITS-1:0] word_addr_t;
  localparam word_addr_t G0_BASE     = 23'h000000;   // + 0x80000 * slot
  localparam word_addr_t G1_BASE     = 23'h100000;   // + 0x40000 * (2 half + slot)
  localparam word_addr_t G2_BASE     = 23'h200000;   // + 0x20000 * (2 half + slot)
  localparam word_addr_t POINTS_BASE = 23'h300000;
  localparam word_addr_t JOBS_BASE   = 23'h400000;   // + 0x20000 * buffer
  localparam word_addr_t RING_BASE   = 23'h480000;   // + 0x8000 * entry
  localparam int LINE_SLOT_WORDS = 512;

  // JOBS AND RESULTS
  localparam logic [1:0] JOB_SEARCH = 2'd0;
  localparam logic [1:0] JOB_REGION = 2'd1;
  localparam logic [1:0] RECORD_SEARCH    = 2'd0;
  localparam logic [1:0] RECORD_REGION    = 2'd1;
  localparam logic [1:0] RECORD_SHEET_END = 2'd2;
  localparam logic [3:0] STATUS_OK             = 4'd0;
  localparam logic [3:0] STATUS_NO_CANDIDATE   = 4'd1;
  localparam logic [3:0] STATUS_ABORTED        = 4'd2;
  localparam logic [3:0] STATUS_UNINSPECTED    = 4'd3;
  localparam logic [3:0] STATUS_TILE_TOO_LARGE = 4'd4;
  localparam logic [3:0] STATUS_BAD_JOB        = 4'd5;
  localparam int STATUS_DAMAGED_BIT = 4;
  localparam int STATUS_CURVED_BIT  = 5;
  localparam int MAX_JOBS = 1024;

  // ENGINE
  localparam int TILE_MAX_WIDTH  = 128;
  localparam int TILE_MAX_HEIGHT = 64;
  localparam int BANK_PITCH      = 64;
  localparam int PARAM_DEPTH     = 512;
  localparam int MAX_POINTS      = 256;
  localparam int SUM_BITS        = 48;

  typedef struct packed {
    logic               ctx;
    logic               clear;       // start new sums
    logic               emit;        // return sums when done
    logic [8:0]         base;        // first parameter set
    logic [8:0]         count;       // 1 to 256 points
    logic [7:0]         tile_width;  // 4 to 128
    logic [6:0]         tile_height; // 1 to 64
    logic signed [17:0] a00;         // s2.16
    logic signed [17:0] a01;
    logic signed [17:0] a10;
    logic signed [17:0] a11;
    logic signed [25:0] c00;         // s10.16, tile coordinates
    logic signed [25:0] c10;
    logic [9:0]         gain;        // u2.8
    logic signed [8:0]  offset;
    logic [7:0]         blank;
    logic signed [17:0] curve;       // K, 24 fraction bits, zero for regions
    logic [1:0]         level;       // shift of K tx^2
    logic [15:0]        tag;
  } engine_op_t;

  typedef struct packed {
    logic [15:0]         tag;
    logic                ctx;
    logic [SUM_BITS-1:0] sum_t;
    logic [SUM_BITS-1:0] sum_tt;
    logic [SUM_BITS-1:0] sum_tp0;
    logic [23:0]         points;
    logic [23:0]         blanked;
  } engine_sums_t;

  // Tile words carry four pixels of one tile row, word = x / 4.
  typedef struct packed {
    logic        ctx;
    logic        param;      // 1 parameter memory, 0 tile store
    logic [10:0] addr;       // tile {row[5:0], word[4:0]}, param [8:0]
    logic [31:0] data;
  } engine_load_t;

  // LOAD REQUESTS (scheduler to tile distribution)
  localparam logic [1:0] LOAD_TILE   = 2'd0;
  localparam logic [1:0] LOAD_PARAM  = 2'd1;
  localparam logic [1:0] LOAD_SCHED  = 2'd2;   // job table and descriptor words

  typedef struct packed {
    logic [1:0]  kind;
    logic [2:0]  engine;
    logic        ctx;
    logic        channel;
    word_addr_t  addr;       // first word; tile lines step by one line slot
    logic [6:0]  lines;      // 1 to 64
    logic [9:0]  words;      // per line, 1 to 512, never across a line slot
    logic [8:0]  dest;       // param: first parameter set
  } load_req_t;

  // MEMORY PORT COMMAND (sys_clk, one per port)
  typedef struct packed {
    logic        write;
    word_addr_t  addr;
    logic [9:0]  len;        // 1 to 512 words, within one line slot
  } mem_cmd_t;

endpackage
