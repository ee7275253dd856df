// Words that the tile distribution carries across its clock crossing.
package tile_pkg;
  import fg_pkg::*;

  localparam int GEN_BITS = 8;             // {epoch, cancel count}
  typedef logic [GEN_BITS-1:0] gen_t;

  // LOAD REQUEST WITH ITS GENERATION (engine_clk to sys_clk)
  typedef struct packed {
    logic [1:0]  kind;
    logic [2:0]  engine;
    logic        ctx;
    gen_t        gen;
    word_addr_t  addr;
    logic [6:0]  lines;
    logic [9:0]  words;
    logic [8:0]  dest;
  } fetch_req_t;

  // RETURNED WORD (sys_clk to engine_clk)
  typedef struct packed {
    logic        last;       // last word of the request
    logic [1:0]  kind;
    logic [2:0]  engine;
    logic        ctx;
    gen_t        gen;
    logic [10:0] addr;       // tile {row[5:0], word[4:0]}, param [8:0]
    logic [31:0] data;
  } fetch_word_t;

endpackage
