// Bad-line bitmap per sheet slot and half, written in sys_clk and read by the scheduler.
module bad_line_map (
  input  logic        sys_clk,
  input  logic        sys_rst,
  input  logic [1:0]  clear,              // pulse per half: a frame bound, clear its slot
  input  logic        clear_slot,
  input  logic [1:0]  mark_valid,         // per half
  input  logic [9:0]  mark_line [2],
  input  logic        mark_slot,
  output logic [15:0] bad_count [2],      // lines marked in the half's current frame

  input  logic        engine_clk,
  input  logic        read_slot,          // quasi-static while the scheduler runs
  input  logic [10:0] read_addr,          // {half, G0 line}
  output logic [31:0] read_data           // 32 lines from read_addr rounded down
);

  // Word address {slot, half, line[9:5]}. The sys_clk copy is read back for
  // the read-modify-write of one bit, and the dual-clock copy mirrors every
  // word written, so the scheduler never needs a sys_clk read.
  logic [31:0] local_words [128];
  logic [31:0] shared_words [128];

  typedef enum logic [1:0] {IDLE, CLEARING, READ, WRITE} state_t;
  state_t      state;
  logic [6:0]  word;
  logic [4:0]  clear_count;
  logic [1:0]  clear_pending;
  logic        clear_half;
  logic [1:0]  mark_pending;
  logic [9:0]  mark_hold [2];
  logic        serve_half;
  logic [31:0] old_word;
  logic [31:0] new_word;
  logic        write_enable;

  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      state         <= IDLE;
      clear_pending <= '0;
      mark_pending  <= '0;
      clear_count   <= '0;
      clear_half    <= 1'b0;
      serve_half    <= 1'b0;
      word          <= '0;
      write_enable  <= 1'b0;
      bad_count[0]  <= '0;
      bad_count[1]  <= '0;
    end else begin
      write_enable <= 1'b0;
      for (int h = 0; h < 2; h++) begin
        if (clear[h]) begin
          clear_pending[h] <= 1'b1;
          bad_count[h]     <= '0;
        end
        if (mark_valid[h]) begin
          mark_pending[h] <= 1'b1;
          mark_hold[h]    <= mark_line[h];
        end
      end

      case (state)
        IDLE: begin
          if (clear_pending != 0) begin
            clear_half  <= !clear_pending[0];
            clear_count <= '0;
            state       <= CLEARING;
          end else if (mark_pending != 0) begin
            serve_half <= !mark_pending[0];
            word       <= {mark_slot, !mark_pending[0], mark_hold[!mark_pending[0]][9:5]};
            state      <= READ;
          end
        end
        CLEARING: begin
          word         <= {clear_slot, clear_half, clear_count};
          new_word     <= '0;
          write_enable <= 1'b1;
          clear_count  <= clear_count + 1'b1;
          if (clear_count == 5'd31) begin
            clear_pending[clear_half] <= 1'b0;
            state <= IDLE;
          end
        end
        READ: state <= WRITE;
        WRITE: begin
          new_word     <= old_word | (32'd1 << mark_hold[serve_half][4:0]);
          write_enable <= 1'b1;
          mark_pending[serve_half] <= mark_valid[serve_half];
          if (!old_word[mark_hold[serve_half][4:0]])
            bad_count[serve_half] <= bad_count[serve_half] + 1'b1;
          state <= IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge sys_clk) begin
    old_word <= local_words[word];
    if (write_enable) begin
      local_words[word]  <= new_word;
      shared_words[word] <= new_word;
    end
  end

  // The scheduler reads only after both halves of its sheet closed, and the
  // slot it reads is written again only two sheets later.
  always_ff @(posedge engine_clk)
    read_data <= shared_words[{read_slot, read_addr[10], read_addr[9:5]}];

endmodule
