// Bad-line map with its inputs registered, as the builders and the scheduler drive them, for out-of-context timing.
module bad_line_map_ooc (
  input  logic        sys_clk,
  input  logic        sys_rst,
  input  logic [1:0]  clear,
  input  logic [1:0]  clear_slot,
  input  logic [1:0]  mark_valid,
  input  logic [2:0]  mark_levels [2],
  input  logic [9:0]  mark_line [2],
  input  logic [1:0]  mark_slot,
  output logic [15:0] bad_count [2],
  output logic [1:0]  overflow,

  input  logic        engine_clk,
  input  logic        read_slot,
  input  logic [12:0] read_addr,
  output logic [31:0] read_data
);

  logic        sys_rst_q;
  logic [1:0]  clear_q, clear_slot_q, mark_valid_q, mark_slot_q;
  logic [2:0]  mark_levels_q [2];
  logic [9:0]  mark_line_q [2];
  logic        read_slot_q;
  logic [12:0] read_addr_q;

  always_ff @(posedge sys_clk) begin
    sys_rst_q     <= sys_rst;
    clear_q       <= clear;
    clear_slot_q  <= clear_slot;
    mark_valid_q  <= mark_valid;
    mark_slot_q   <= mark_slot;
    mark_levels_q <= mark_levels;
    mark_line_q   <= mark_line;
  end

  always_ff @(posedge engine_clk) begin
    read_slot_q <= read_slot;
    read_addr_q <= read_addr;
  end

  bad_line_map map (
    .sys_clk, .sys_rst(sys_rst_q), .clear(clear_q), .clear_slot(clear_slot_q),
    .mark_valid(mark_valid_q), .mark_levels(mark_levels_q), .mark_line(mark_line_q), .mark_slot(mark_slot_q),
    .bad_count, .overflow,
    .engine_clk, .read_slot(read_slot_q), .read_addr(read_addr_q), .read_data
  );

endmodule
