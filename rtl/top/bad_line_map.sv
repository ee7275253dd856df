// Bad-line bitmap per sheet slot and half, written in sys_clk and read by the scheduler.
module bad_line_map (
  input  logic        sys_clk,
  input  logic        sys_rst,
  input  logic [1:0]  clear,              // pulse per half, clears clear_slot
  input  logic [1:0]  clear_slot,
  input  logic [1:0]  mark_valid,         // per half, one line per cycle at most
  input  logic [9:0]  mark_line [2],
  input  logic [1:0]  mark_slot,
  output logic [15:0] bad_count [2],      // lines marked since the last clear
  output logic [1:0]  overflow,           // sticky, a mark was lost

  input  logic        engine_clk,
  input  logic        read_slot,          // quasi-static while the scheduler runs
  input  logic [10:0] read_addr,          // {half, G0 line}
  output logic [31:0] read_data           // 32 lines from read_addr rounded down
);

  logic [31:0] shared_half [2][64];
  logic [31:0] read_half [2];

  for (genvar h = 0; h < 2; h++) begin : g_half
    // Word address {slot, line[9:5]}. The sys_clk copy is read back for the
    // read-modify-write of one bit, and the dual-clock copy mirrors every word
    // written, so the scheduler never needs a sys_clk read. A clear takes 32
    // cycles, and marks that arrive meanwhile wait in a short queue.
    logic [31:0] local_words [64];
    logic [10:0] queue [32];
    logic [5:0]  queue_head, queue_tail;
    logic        clearing;
    logic [5:0]  clear_word;
    logic        read_valid;
    logic [5:0]  read_word;
    logic [4:0]  read_bit;
    logic        stage_valid;
    logic [5:0]  stage_word;
    logic [4:0]  stage_bit;
    logic        newly_marked;
    logic [31:0] stage_old;
    logic        write_valid;
    logic [5:0]  write_word;
    logic [31:0] write_data;
    logic        queue_empty;
    logic        take;
    logic [10:0] head_entry;

    assign queue_empty = queue_head == queue_tail;
    assign head_entry  = queue[queue_head[4:0]];
    assign take        = !clearing && !queue_empty;

    always_ff @(posedge sys_clk) begin
      if (mark_valid[h] && (queue_tail - queue_head) != 6'd32)
        queue[queue_tail[4:0]] <= {mark_slot[h], mark_line[h]};
    end

    always_ff @(posedge sys_clk) begin
      if (sys_rst) begin
        queue_head   <= '0;
        queue_tail   <= '0;
        clearing     <= 1'b0;
        clear_word   <= '0;
        read_valid   <= 1'b0;
        stage_valid  <= 1'b0;
        write_valid  <= 1'b0;
        newly_marked <= 1'b0;
        bad_count[h] <= '0;
        overflow[h]  <= 1'b0;
      end else begin
        if (mark_valid[h]) begin
          if ((queue_tail - queue_head) != 6'd32) queue_tail <= queue_tail + 1'b1;
          else                                    overflow[h] <= 1'b1;
        end

        if (clear[h]) begin
          clearing     <= 1'b1;
          clear_word   <= {clear_slot[h], 5'd0};
          bad_count[h] <= '0;
        end else if (clearing && !stage_valid) begin
          clear_word <= clear_word + 1'b1;
          if (clear_word[4:0] == 5'd31) clearing <= 1'b0;
        end

        // stage 1 reads the word, stage 2 registers it, stage 3 merges the
        // bit and writes, and the count follows a cycle later
        read_valid <= take;
        if (take) begin
          queue_head <= queue_head + 1'b1;
          read_word  <= {head_entry[10], head_entry[9:5]};
          read_bit   <= head_entry[4:0];
        end
        stage_valid <= read_valid;
        stage_word  <= read_word;
        stage_bit   <= read_bit;

        write_valid <= clearing || stage_valid;
        if (stage_valid) begin
          write_word <= stage_word;
          write_data <= stage_old | (32'd1 << stage_bit);
        end else if (clearing) begin
          write_word <= clear_word;
          write_data <= '0;
        end

        newly_marked <= stage_valid && !stage_old[stage_bit];
        if (newly_marked && !clear[h]) bad_count[h] <= bad_count[h] + 1'b1;
      end
    end

    // The registered RAM read misses the three writes still in flight, so a
    // merge takes the newest of them that holds the same word.
    logic [31:0] local_read, read_data_q;
    logic        last_valid, older_valid;
    logic [5:0]  last_word, older_word;
    logic [31:0] last_data, older_data;

    always_ff @(posedge sys_clk) begin
      if (write_valid) local_words[write_word] <= write_data;
      local_read  <= local_words[{head_entry[10], head_entry[9:5]}];
      read_data_q <= local_read;
      last_valid  <= write_valid && !sys_rst;
      last_word   <= write_word;
      last_data   <= write_data;
      older_valid <= last_valid && !sys_rst;
      older_word  <= last_word;
      older_data  <= last_data;
    end

    always_comb begin
      if (write_valid && write_word == stage_word)       stage_old = write_data;
      else if (last_valid && last_word == stage_word)    stage_old = last_data;
      else if (older_valid && older_word == stage_word)  stage_old = older_data;
      else                                               stage_old = read_data_q;
    end

    always_ff @(posedge sys_clk) begin
      if (write_valid) shared_half[h][write_word] <= write_data;
    end

    // The scheduler reads a slot only after both halves of its sheet closed,
    // and that slot is cleared again two sheets later.
    always_ff @(posedge engine_clk)
      read_half[h] <= shared_half[h][{read_slot, read_addr[9:5]}];
  end

  logic read_select;
  always_ff @(posedge engine_clk) read_select <= read_addr[10];
  assign read_data = read_half[read_select];

endmodule
