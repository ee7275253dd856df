// Bad-line bitmaps per sheet slot, half and pyramid level, written in sys_clk and read by the scheduler.
module bad_line_map (
  input  logic        sys_clk,
  input  logic        sys_rst,
  input  logic [1:0]  clear,              // pulse per half, clears clear_slot
  input  logic [1:0]  clear_slot,
  input  logic [1:0]  mark_valid,         // per half, one G0 line per cycle at most
  input  logic [2:0]  mark_levels [2],    // bit k: the level-k line over mark_line was not built
  input  logic [9:0]  mark_line [2],      // G0 line, level k line is mark_line >> k
  input  logic [1:0]  mark_slot,
  input  logic [1:0]  close,              // per half, the bound frame's last line, queued behind its marks
  output logic [15:0] bad_count [2],      // G0 lines marked since the last clear
  output logic [1:0]  closed,             // pulse per half, closed_count holds every mark queued before the close
  output logic [15:0] closed_count [2],   // held from the closed pulse until the next one
  output logic [1:0]  overflow,           // sticky, a mark or close was lost

  input  logic        engine_clk,
  input  logic        read_slot,          // quasi-static while the scheduler runs, taken through a local flop
  input  logic [12:0] read_addr,          // {half, level, line of that level}
  output logic [31:0] read_data           // 32 lines of the level from read_addr rounded down
);

  localparam int LEVELS = 3;

  logic [31:0] chunk_word [2][LEVELS][4];   // engine copy, {half, level, slot and line bit 9}
  logic [31:0] read_level;                // the word of the chosen half and level

  function automatic logic [5:0] word_of(input logic slot, input logic [9:0] line, input int level);
    return {slot, 5'(line >> (level + 5))};
  endfunction

  function automatic logic [4:0] bit_of(input logic [9:0] line, input int level);
    return 5'(line >> level);
  endfunction

  for (genvar h = 0; h < 2; h++) begin : g_half
    // Every level has a word per 32 lines and slot at {slot, line[9:5]}. The
    // sys_clk copy is read back for the read-modify-write of one bit, and the
    // dual-clock copy mirrors every word written, so the scheduler never needs
    // a sys_clk read. One queue entry marks a G0 line and the G1 and G2 lines
    // above it in the same cycle. A clear takes 32 cycles, and marks that
    // arrive meanwhile wait in a short queue.
    //
    // The close of a frame takes a queue entry of its own, or rides on the
    // mark of the same cycle, and leaves the count stage behind every mark
    // queued before it, so closed_count is the count of the whole frame.
    //
    // The words, the count and a clear in progress describe the sheet's data,
    // which a sys_clk reset keeps, so none of them is reset. A clear taken
    // during a reset still runs to its last word. The queue and the stages
    // are reset, and the marks they held are lost with the close behind them,
    // so a frame cut by a reset never reports closed.
    logic [14:0] queue [32];             // {close, slot, levels, G0 line}
    logic [5:0]  queue_head, queue_tail;
    logic        queue_full, queue_write;
    logic        queue_empty;
    logic        take;
    logic [14:0] head_entry;
    logic        read_valid, stage_valid;
    logic        read_close, stage_close, count_close, mark_close, close_last;
    logic        read_slot_bit, stage_slot;
    logic [2:0]  read_levels, stage_levels;
    logic [9:0]  read_line, stage_line;
    logic        count_valid, newly_marked;
    logic [4:0]  count_bit;
    logic [31:0] count_word;                 // merged level 0 word, before the mark
    logic [LEVELS-1:0] write_valid;
    logic [31:0] stage_old [LEVELS];

    /* verilator lint_off PROCASSINIT */
    logic        clearing = 1'b0;
    logic [5:0]  clear_word = '0;
    logic [15:0] count = '0;
    logic [15:0] count_at_close = '0;
    /* verilator lint_on PROCASSINIT */

    assign queue_empty = queue_head == queue_tail;
    assign queue_full  = (queue_tail - queue_head) == 6'd32;
    assign queue_write = mark_valid[h] || close[h];
    assign head_entry  = queue[queue_head[4:0]];
    assign take        = !clearing && !queue_empty;

    always_ff @(posedge sys_clk) begin
      if (queue_write && !queue_full)
        queue[queue_tail[4:0]] <= {close[h], mark_slot[h], mark_valid[h] ? mark_levels[h] : 3'b000, mark_line[h]};
    end

    // CLEAR AND COUNT
    always_ff @(posedge sys_clk) begin
      if (clear[h]) begin
        clearing   <= 1'b1;
        clear_word <= {clear_slot[h], 5'd0};
        count      <= '0;
      end else begin
        if (clearing && !stage_valid) begin
          clear_word <= clear_word + 1'b1;
          if (clear_word[4:0] == 5'd31) clearing <= 1'b0;
        end
        if (newly_marked) count <= count + 1'b1;
      end

      if (close_last) count_at_close <= count;
    end

    assign bad_count[h]    = count;
    assign closed_count[h] = count_at_close;

    always_ff @(posedge sys_clk) begin
      if (sys_rst) begin
        queue_head   <= '0;
        queue_tail   <= '0;
        read_valid   <= 1'b0;
        stage_valid  <= 1'b0;
        read_close   <= 1'b0;
        stage_close  <= 1'b0;
        count_valid  <= 1'b0;
        count_close  <= 1'b0;
        newly_marked <= 1'b0;
        mark_close   <= 1'b0;
        close_last   <= 1'b0;
        closed[h]    <= 1'b0;
        overflow[h]  <= 1'b0;
      end else begin
        if (queue_write) begin
          if (!queue_full) queue_tail <= queue_tail + 1'b1;
          else             overflow[h] <= 1'b1;
        end

        // stage 1 reads the words, stage 2 registers them, stage 3 merges
        // the bits and writes, and the count follows two cycles later
        read_valid <= take;
        read_close <= take && head_entry[14];
        if (take) begin
          queue_head    <= queue_head + 1'b1;
          read_slot_bit <= head_entry[13];
          read_levels   <= head_entry[12:10];
          read_line     <= head_entry[9:0];
        end
        stage_valid  <= read_valid;
        stage_close  <= read_close;
        stage_slot   <= read_slot_bit;
        stage_levels <= read_levels;
        stage_line   <= read_line;

        // The merged word is registered before its bit is picked, so the
        // merge and the 32-way bit select fall in different cycles.
        count_valid  <= stage_valid && stage_levels[0];
        count_close  <= stage_close;
        count_bit    <= bit_of(stage_line, 0);
        count_word   <= stage_old[0];
        newly_marked <= count_valid && !count_word[count_bit];
        mark_close   <= count_close;
        close_last   <= mark_close;
        closed[h]    <= close_last;
      end
    end

    for (genvar k = 0; k < LEVELS; k++) begin : g_level
      logic [31:0] local_words [64];
      logic [5:0]  write_word;
      logic [31:0] write_data;
      logic [5:0]  stage_word;
      logic [31:0] local_read, read_data_q;
      logic        last_valid;
      logic [5:0]  last_word;
      logic [31:0] last_data, older_data;

      assign stage_word = word_of(stage_slot, stage_line, k);

      // The write port runs through a reset, so that a clear goes on.
      always_ff @(posedge sys_clk) begin
        write_valid[k] <= (stage_valid && stage_levels[k]) || (clearing && !stage_valid);
        if (stage_valid) begin
          write_word <= stage_word;
          write_data <= stage_old[k] | (32'd1 << bit_of(stage_line, k));
        end else begin
          write_word <= clear_word;
          write_data <= '0;
        end
      end

      // The registered RAM read misses the three writes still in flight, so a
      // merge takes the newest of them that holds the same word. The word
      // compares are made a stage early, against the writes as they will
      // stand when the entry reaches the merge, so the merge starts from flops.
      logic [5:0] read_word, next_write_word;
      logic       next_write_valid;
      logic       hit_write, hit_last, hit_older;

      assign read_word        = word_of(read_slot_bit, read_line, k);
      assign next_write_valid = (stage_valid && stage_levels[k]) || (clearing && !stage_valid);
      assign next_write_word  = stage_valid ? stage_word : clear_word;

      always_ff @(posedge sys_clk) begin
        hit_write <= next_write_valid && next_write_word == read_word;
        hit_last  <= write_valid[k] && write_word == read_word;
        hit_older <= last_valid && last_word == read_word;
      end

      always_ff @(posedge sys_clk) begin
        if (write_valid[k]) local_words[write_word] <= write_data;
        local_read  <= local_words[word_of(head_entry[13], head_entry[9:0], k)];
        read_data_q <= local_read;
        last_valid  <= write_valid[k];
        last_word   <= write_word;
        last_data   <= write_data;
        older_data  <= last_data;
      end

      always_comb begin
        if (hit_write)       stage_old[k] = write_data;
        else if (hit_last)   stage_old[k] = last_data;
        else if (hit_older)  stage_old[k] = older_data;
        else                 stage_old[k] = read_data_q;
      end

      // The engine copy is kept in four RAMs of 16 words, one per slot and
      // half of the line range, so that the engine read picks its RAM in the
      // same AND-OR as the half and the level.
      for (genvar c = 0; c < 4; c++) begin : g_chunk
        logic [31:0] shared_words [16];

        always_ff @(posedge sys_clk)
          if (write_valid[k] && write_word[5:4] == 2'(c)) shared_words[write_word[3:0]] <= write_data;

        assign chunk_word[h][k][c] = shared_words[read_addr[8:5]];
      end
    end
  end

  // ENGINE READ
  // The scheduler reads a slot only after both halves of its sheet closed,
  // and that slot is cleared again two sheets later. The half, level and RAM
  // are chosen ahead of the read register, so the scheduler's compare starts
  // at a flop. The choice is a one-hot AND-OR of 24 words behind a kept
  // decode, with the pairs kept as well, because synthesis made a
  // multiplexer tree on the address bits five LUT levels deep.
  //
  // The slot is taken through a flop of the map's own, placed beside the
  // select. The scheduler's copy of the slot also feeds the scheduler, and
  // its net to the select was the worst engine_clk path on all four seeds of
  // the release 2.1 run of 16d8640 (3.1 to 4.4 ns of routing, seed 1 at
  // 105.98 MHz against 112.5). The copy follows a cycle late. The slot
  // changes only with a start, the scheduler takes the start a cycle after
  // the slot, and its first map read is several states later, so every read
  // sees the new slot; the top level asserts this at every read register
  // load (READ SLOT).
  (* keep *) logic read_slot_q;
  always_ff @(posedge engine_clk) read_slot_q <= read_slot;

  (* keep *) logic [23:0]  read_select;       // {half, level, RAM}
  (* keep *) logic [31:0]  read_pair [12];
  logic [31:0] read_next;

  always_comb
    for (int h = 0; h < 2; h++)
      for (int k = 0; k < LEVELS; k++)
        for (int c = 0; c < 4; c++)
          read_select[12*h + 4*k + c] = read_addr[12] == 1'(h)
                                     && (k == 2 ? read_addr[11] : read_addr[11:10] == 2'(k))
                                     && {read_slot_q, read_addr[9]} == 2'(c);

  always_comb
    for (int p = 0; p < 12; p++)
      read_pair[p] = (chunk_word[p / 6][(p % 6) / 2][2 * (p % 2)]     & {32{read_select[2 * p]}})
                   | (chunk_word[p / 6][(p % 6) / 2][2 * (p % 2) + 1] & {32{read_select[2 * p + 1]}});

  always_comb begin
    read_next = '0;
    for (int p = 0; p < 12; p++) read_next |= read_pair[p];
  end

  always_ff @(posedge engine_clk) read_level <= read_next;

  assign read_data = read_level;

endmodule
