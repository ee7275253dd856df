// Types shared by the top-level testbench modules.
package top_tb_pkg;

  typedef logic [7:0] octets_t [$];

  typedef logic [7:0][31:0] record_t;   // word 0 in [0]

  typedef struct {
    int      sheet;
    record_t words;
  } result_t;

endpackage
