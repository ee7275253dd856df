// Pyramid builder: places G0 lines by number and writes G1 and G2 to both channels.
module pyramid_builder
  import fg_pkg::*;
#(
  parameter bit HALF = 1'b0
) (
  input  logic        clk,            // sys_clk
  input  logic        rst,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0] cfg_width,      // static, multiple of 16, so bits 1:0 are zero
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [10:0] cfg_height,     // static, multiple of 4

  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  logic [35:0] fifo_data,
  output logic        between_lines,
  input  logic        fifo_draining,  // the FIFO drains from the next clock

  input  logic        accept,         // sampled with frame_begin
  input  logic        slot,
  input  logic        frame_close,    // closes the open frame, pulse
  output logic        frame_begin,
  output logic [15:0] frame_number,
  output logic        line_valid,
  output logic [15:0] line_number,
  output logic [1:0]  line_verdict,
  output logic        last_line,
  output logic        bad_line_valid,
  output logic [9:0]  bad_line_number,
  output logic        lost_valid,     // a line of some level was not built
  output logic [2:0]  lost_levels,    // bit k: the level-k line over lost_line
  output logic [9:0]  lost_line,      // G0 line

  output logic        own_cmd_valid,
  input  logic        own_cmd_ready,
  output mem_cmd_t    own_cmd,
  output logic        own_wd_valid,
  input  logic        own_wd_ready,
  output logic [31:0] own_wd_data,

  output logic        mirror_cmd_valid,
  input  logic        mirror_cmd_ready,
  output mem_cmd_t    mirror_cmd,
  output logic        mirror_wd_valid,
  input  logic        mirror_wd_ready,
  output logic [31:0] mirror_wd_data
);

  typedef enum logic [3:0] {
    S_HEADER, S_DECIDE, S_CLOSE, S_LAST, S_BEGIN, S_GAP, S_G0_CMD, S_PIXELS, S_DRAIN,
    S_G1_CMD, S_G1_DATA, S_G2_CMD, S_G2_DATA, S_DONE
  } state_t;
  state_t state;

  function automatic logic [7:0] average(input logic [7:0] a, b, c, d);
    return 8'(({2'b00, a} + {2'b00, b} + {2'b00, c} + {2'b00, d} + 10'd2) >> 2);
  endfunction

  // FRAME SIZE
  // The size inputs come from a crossing across the die, so they are
  // registered here first. The frame's copies, with its last word and line
  // numbers, are taken when a frame begins and kept until the next one, so
  // the lines of a frame closed early keep its size when the size changes.
  logic [8:0]  g0_words, g1_words, g2_words, g0_last;
  logic [10:0] height_copy, height_last;
  logic [10:2] width_in;
  logic [10:0] height_in;
  logic        size_take;

  always_ff @(posedge clk) begin
    width_in  <= cfg_width[10:2];
    height_in <= cfg_height;
    if (size_take) begin
      g0_words    <= width_in;
      height_copy <= height_in;
      g0_last     <= width_in - 9'd1;
      height_last <= height_in - 11'd1;
    end
  end

  assign g1_words = {1'b0, g0_words[8:1]};
  assign g2_words = {2'b00, g0_words[8:2]};

  // FRAME AND LINE BOOKKEEPING
  logic        frame_open, frame_done, frame_accepted, frame_slot;
  logic        line_placed;           // in order and inside the frame
  logic        line_write;
  logic [15:0] current_frame;
  logic [10:0] expected;              // next line number wanted in the frame
  logic [10:0] lines_taken;           // lines of the open frame, bad ones included
  logic [10:0] gap_last;              // last missing line of the gap
  logic        gap_more;              // a missing line is still owed, expected <= gap_last
  logic [15:0] header_frame;
  logic [10:0] header_line;
  logic [15:0] header_number;         // whole line field of a good header
  logic        header_bad;
  logic        bad_ends_frame;        // bad header that is the frame's H-th line
  logic        new_frame;             // good header of another frame, below the frame height
  logic        line_unplaced;         // good header behind, beyond or after the frame
  logic        close_pending;
  logic        close_begins;          // the close was made by a new frame's first line
  logic        even_ready;            // G0 line buffer holds the line before this one
  logic        g1_even_ready;         // G1 buffer holds the G1 line before this one
  logic [9:0]  g1_line;
  logic        make_g1, make_g2;
  logic [8:0]  word_count;
  logic [8:0]  line_last;             // last pixel word of the line in hand
  logic        line_other;            // good header of a frame other than the open one
  logic [2:0]  drain_count;

  assign size_take = state == S_BEGIN || !frame_open;

  // INPUT REGISTERS
  // The FIFO's words land in a two-word skid buffer, so the FIFO sees a
  // ready made from this unit's flops only. Words held here count as taken,
  // so the reader is between lines only when both are empty. While the FIFO
  // drains, the words past the end of the current line may be unwritten, so
  // only pixel words still owed to the line are taken, one at a time into an
  // empty buffer. In S_PIXELS at least one word is always still owed, so no
  // count is compared here. The drain is announced a clock ahead and
  // registered here to line up with the FIFO.
  logic        word_valid, held_valid, drain_seen, line_owed;
  logic        word_ready, word_take, arrive;
  logic [35:0] input_word, held_word;

  assign line_owed = state == S_PIXELS && !word_valid;
  assign fifo_ready = !held_valid && (!drain_seen || line_owed);
  assign arrive = fifo_valid && fifo_ready;
  assign word_take = word_valid && word_ready;

  always_ff @(posedge clk)
    if (!word_valid || word_take)
      input_word <= held_valid ? held_word : fifo_data;
    else if (!held_valid)
      held_word <= fifo_data;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      drain_seen <= 1'b0;
    else
      drain_seen <= fifo_draining;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      word_valid <= 1'b0;
      held_valid <= 1'b0;
    end else if (!word_valid || word_take) begin
      word_valid <= held_valid || arrive;
      held_valid <= 1'b0;
    end else if (arrive)
      held_valid <= 1'b1;

  logic        header_good;
  logic [15:0] incoming_frame;
  logic [15:0] incoming_line;
  assign incoming_frame = input_word[15:0];
  assign incoming_line = input_word[31:16];
  assign header_good = input_word[33:32] == VERDICT_GOOD;

  logic pixel_take;
  assign line_write = frame_accepted && line_placed;
  logic out_done;                     // burst reader finished
  logic [1:0] send_valid, send_room;  // toward the write port registers, 0 own and 1 mirror

  // BURST READER
  // Streams a G1 or G2 line from its buffer to both ports. Each port takes
  // the word in its own cycle, and the reader moves on once both have it.
  logic        out_start, out_from_g2;
  logic [8:0]  out_addr, out_left;
  logic        out_valid, out_advance, out_fetch;
  logic        out_base_high;
  logic        out_mirror;                // writing the mirror copy of the level line
  logic [31:0] g1_q, g2_q;

  // A level line goes to its own channel first and then, with a command of
  // its own, to the mirror channel. Feeding both in lockstep let two builders
  // each hold one channel while waiting for the other, so both stalled.
  // The buffer word is registered once more before the port register, one
  // register per buffer, because a block RAM output through the level and
  // port selects does not close at 167 MHz.
  logic        level_valid, level_take;
  logic [31:0] level_g1, level_g2, level_word;

  assign level_take = level_valid && send_room[out_mirror];
  assign out_advance = out_valid && (!level_valid || level_take);
  assign out_fetch = out_left != 0 && (!out_valid || out_advance);

  always_ff @(posedge clk)
    if (out_advance) begin
      level_g1 <= g1_q;
      level_g2 <= g2_q;
    end

  assign level_word = out_from_g2 ? level_g2 : level_g1;

  always_ff @(posedge clk or posedge rst)
    if (rst)
      level_valid <= 1'b0;
    else if (out_advance)
      level_valid <= 1'b1;
    else if (level_take)
      level_valid <= 1'b0;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      out_addr <= '0;
      out_left <= '0;
      out_valid <= 1'b0;
    end else if (out_start) begin
      out_addr <= out_from_g2 ? 9'd0 : {out_base_high, 8'd0};
      out_left <= out_from_g2 ? g2_words : g1_words;
      out_valid <= 1'b0;
    end else begin
      if (out_fetch) begin
        out_addr <= out_addr + 9'd1;
        out_left <= out_left - 9'd1;
      end
      if (out_fetch)
        out_valid <= 1'b1;
      else if (out_advance)
        out_valid <= 1'b0;
    end

  assign out_done = out_left == 0 && !out_valid && !level_valid;

  // LINE BUFFERS
  // G0 even lines, G1 lines (even ones from 0, odd ones from 256) and the G2 line
  // The G1 and G2 buffers are never read and written at one address in the
  // same clock, because the G2 pipeline reads the other half of the G1
  // buffer and the burst reader runs only after the drain. no_rw_check
  // keeps Yosys from adding its collision bypass, a LUT level after the
  // RAM's 4.26 ns output. The simulation check below guards the rule.
  logic [31:0] g0_buffer [512];
  (* no_rw_check *) logic [31:0] g1_buffer [512];
  (* no_rw_check *) logic [31:0] g2_buffer [128];

  logic        g0_write;
  logic [8:0]  g0_addr;
  logic [31:0] g0_q;
  logic        g1_write, g1_read;
  logic [8:0]  g1_write_addr, g1_read_addr;
  logic [31:0] g1_write_data;
  logic        g2_write, g2_read;
  logic [6:0]  g2_write_addr;
  logic [31:0] g2_write_data;

  always_ff @(posedge clk) begin
    if (g0_write)
      g0_buffer[g0_addr] <= input_word[31:0];
    else if (pixel_take)
      g0_q <= g0_buffer[g0_addr];
  end

  always_ff @(posedge clk) begin
    if (g1_write)
      g1_buffer[g1_write_addr] <= g1_write_data;
    if (g1_read)
      g1_q <= g1_buffer[g1_read_addr];
  end

  always_ff @(posedge clk) begin
    if (g2_write)
      g2_buffer[g2_write_addr] <= g2_write_data;
    if (g2_read)
      g2_q <= g2_buffer[out_addr[6:0]];
  end

`ifndef SYNTHESIS
  logic [8:0]  g0_words_last;
  logic [10:0] height_copy_last;
  logic        size_took;

  always_ff @(posedge clk) begin
    g0_words_last    <= g0_words;
    height_copy_last <= height_copy;
    size_took        <= size_take;
  end

  always_ff @(posedge clk) begin
    if (g1_write && g1_read && g1_write_addr == g1_read_addr)
      $error("BUFFER COLLISION: G1 buffer word %0d read and written in one clock", g1_read_addr);
    if (g2_write && g2_read && g2_write_addr == out_addr[6:0])
      $error("BUFFER COLLISION: G2 buffer word %0d read and written in one clock", g2_write_addr);
    if (frame_open && !size_took && (g0_words != g0_words_last || height_copy != height_copy_last))
      $error("FRAME SIZE: the frame size changed while a frame is open");
  end
`endif

  // PYRAMID PIPELINE
  // Stage 1 holds the odd G0 word while the even one is read from its
  // buffer, stage 2 holds both and forms the G1 word. Stages 3 and 4 do the
  // same from G1 to G2. The buffer outputs are registered once more before
  // the adders, because a block RAM read straight into an adder and another
  // RAM does not close at 125 MHz.
  logic        stage1_valid, stage2_valid, stage3_valid, stage4_valid;
  logic [31:0] stage1_word, stage2_word, stage2_even;
  logic [8:0]  stage1_index, stage2_index;
  logic [15:0] g1_low;
  logic [31:0] stage3_word, stage4_word, stage4_even;
  logic [7:0]  stage3_index, stage4_index;
  logic [15:0] g2_low;
  logic [7:0]  g1_pixel [2];
  logic [7:0]  g2_pixel [2];

  assign pixel_take = state == S_PIXELS && word_valid && word_ready;
  assign g0_addr = word_count;
  assign g0_write = pixel_take && line_placed && !header_line[0];

  always_comb
    for (int i = 0; i < 2; i++) begin
      g1_pixel[i] = average(stage2_even[16*i +: 8], stage2_even[16*i + 8 +: 8],
                            stage2_word[16*i +: 8], stage2_word[16*i + 8 +: 8]);
      g2_pixel[i] = average(stage4_even[16*i +: 8], stage4_even[16*i + 8 +: 8],
                            stage4_word[16*i +: 8], stage4_word[16*i + 8 +: 8]);
    end

  assign g1_write = stage2_valid && stage2_index[0];
  assign g1_write_addr = {g1_line[0], stage2_index[8:1]};
  assign g1_write_data = {g1_pixel[1], g1_pixel[0], g1_low};
  assign g2_write = stage4_valid && stage4_index[0];
  assign g2_write_addr = stage4_index[7:1];
  assign g2_write_data = {g2_pixel[1], g2_pixel[0], g2_low};

  // The G1 buffer read port serves the G2 pipeline during a line and the
  // burst reader after it.
  assign g1_read = (make_g2 && g1_write) || (!out_from_g2 && out_fetch);
  assign g1_read_addr = (make_g2 && g1_write) ? {1'b0, stage2_index[8:1]} : out_addr;
  assign g2_read = out_from_g2 && out_fetch;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      stage1_valid <= 1'b0;
      stage1_word <= '0;
      stage1_index <= '0;
      stage2_valid <= 1'b0;
      stage2_word <= '0;
      stage2_even <= '0;
      stage2_index <= '0;
      g1_low <= '0;
      stage3_valid <= 1'b0;
      stage3_word <= '0;
      stage3_index <= '0;
      stage4_valid <= 1'b0;
      stage4_word <= '0;
      stage4_even <= '0;
      stage4_index <= '0;
      g2_low <= '0;
    end else begin
      stage1_valid <= pixel_take && make_g1;
      if (pixel_take) begin
        stage1_word <= input_word[31:0];
        stage1_index <= word_count;
      end

      stage2_valid <= stage1_valid;
      if (stage1_valid) begin
        stage2_word <= stage1_word;
        stage2_even <= g0_q;
        stage2_index <= stage1_index;
      end
      if (stage2_valid && !stage2_index[0])
        g1_low <= {g1_pixel[1], g1_pixel[0]};

      stage3_valid <= make_g2 && g1_write;
      if (g1_write) begin
        stage3_word <= g1_write_data;
        stage3_index <= stage2_index[8:1];
      end

      stage4_valid <= stage3_valid;
      if (stage3_valid) begin
        stage4_word <= stage3_word;
        stage4_even <= g1_q;
        stage4_index <= stage3_index;
      end
      if (stage4_valid && !stage4_index[0])
        g2_low <= {g2_pixel[1], g2_pixel[0]};
    end

  // MEMORY PORTS
  logic [22:0] g0_address, g1_address, g2_address;
  logic [1:0]  level_slot;
  assign level_slot = {HALF, frame_slot};
  assign g0_address = G0_BASE | {3'd0, frame_slot, header_line[9:0], 9'd0};
  assign g1_address = G1_BASE | {3'd0, level_slot, 9'(g1_line), 9'd0};
  assign g2_address = G2_BASE | {4'd0, level_slot, 8'(g1_line[9:1]), 9'd0};

  mem_cmd_t    g0_cmd, level_cmd;
  logic [31:0] send_data [2];
  logic        cmd_sent;              // the state's command is in its port register

  assign g0_cmd = {1'b1, g0_address, 1'b0, g0_words};
  assign level_cmd = state == S_G2_CMD ? {1'b1, g2_address, 1'b0, g2_words}
                                       : {1'b1, g1_address, 1'b0, g1_words};

  always_comb begin
    send_valid = 2'b00;
    send_data[0] = level_word;
    send_data[1] = level_word;
    word_ready = 1'b0;
    case (state)
      S_HEADER:
        word_ready = 1'b1;
      S_PIXELS: begin
        send_valid[0] = line_write && word_valid;
        send_data[0] = input_word[31:0];
        word_ready = line_write ? send_room[0] : 1'b1;
      end
      S_G1_DATA, S_G2_DATA:
        send_valid = {level_valid && out_mirror, level_valid && !out_mirror};
      default: ;
    endcase
  end

  // WRITE PORT REGISTERS
  // Each write port is driven from a two-word skid register, so the word and
  // its valid leave from flops and the channel's ready reaches only this
  // register's own flops. The pixel take and the burst reader wait on the
  // register's room, which is a flop too.
  logic [1:0]  port_ready, main_valid, spare_valid, port_idle;
  logic [31:0] main_word [2], spare_word [2];
  logic [1:0]  main_load;

  assign port_ready = {mirror_wd_ready, own_wd_ready};
  assign main_load = ~main_valid | port_ready;
  assign send_room = ~spare_valid;
  assign port_idle = ~(main_valid | spare_valid);

  // An empty spare register follows the offered word, so that the ready
  // reaches only the main register's enable.
  always_ff @(posedge clk)
    for (int k = 0; k < 2; k++) begin
      if (main_load[k])
        main_word[k] <= spare_valid[k] ? spare_word[k] : send_data[k];
      if (!spare_valid[k])
        spare_word[k] <= send_data[k];
    end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      main_valid <= 2'b00;
      spare_valid <= 2'b00;
    end else
      for (int k = 0; k < 2; k++)
        if (main_load[k]) begin
          main_valid[k] <= spare_valid[k] || send_valid[k];
          spare_valid[k] <= 1'b0;
        end else if (send_valid[k] && send_room[k])
          spare_valid[k] <= 1'b1;

  assign own_wd_valid = main_valid[0];
  assign own_wd_data = main_word[0];
  assign mirror_wd_valid = main_valid[1];
  assign mirror_wd_data = main_word[1];

  assign between_lines = state == S_HEADER && !word_valid && !held_valid;

  // CONTROL
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      state <= S_HEADER;
      frame_open <= 1'b0;
      frame_done <= 1'b0;
      frame_accepted <= 1'b0;
      frame_slot <= 1'b0;
      line_placed <= 1'b0;
      current_frame <= '0;
      expected <= '0;
      lines_taken <= '0;
      gap_last <= '0;
      gap_more <= 1'b0;
      header_frame <= '0;
      header_line <= '0;
      header_number <= '0;
      header_bad <= 1'b0;
      bad_ends_frame <= 1'b0;
      new_frame <= 1'b0;
      line_unplaced <= 1'b0;
      close_pending <= 1'b0;
      close_begins <= 1'b0;
      even_ready <= 1'b0;
      g1_even_ready <= 1'b0;
      g1_line <= '0;
      make_g1 <= 1'b0;
      make_g2 <= 1'b0;
      word_count <= '0;
      line_last <= '0;
      line_other <= 1'b0;
      drain_count <= '0;
      out_mirror <= 1'b0;
      out_start <= 1'b0;
      out_from_g2 <= 1'b0;
      out_base_high <= 1'b0;
      frame_begin <= 1'b0;
      frame_number <= '0;
      line_valid <= 1'b0;
      line_number <= '0;
      line_verdict <= '0;
      last_line <= 1'b0;
      bad_line_valid <= 1'b0;
      bad_line_number <= '0;
      lost_valid <= 1'b0;
      lost_levels <= '0;
      lost_line <= '0;
      cmd_sent <= 1'b0;
      own_cmd_valid <= 1'b0;
      own_cmd <= '0;
      mirror_cmd_valid <= 1'b0;
      mirror_cmd <= '0;
    end else begin
      if (own_cmd_ready)
        own_cmd_valid <= 1'b0;
      if (mirror_cmd_ready)
        mirror_cmd_valid <= 1'b0;
      frame_begin <= 1'b0;
      line_valid <= 1'b0;
      last_line <= 1'b0;
      bad_line_valid <= 1'b0;
      lost_valid <= 1'b0;
      out_start <= 1'b0;
      if (frame_close)
        close_pending <= 1'b1;

      case (state)
        S_HEADER:
          if (word_valid && input_word[35:34] == FIFO_KIND_HEADER) begin
            header_frame <= incoming_frame;
            header_line <= incoming_line[10:0];
            header_bad <= !header_good;
            if (!header_good) begin
              // The number of a bad line is not trusted, so only gaps place
              // it. It counts as the next line of the frame, and the frame
              // ends at its H-th line counting bad ones.
              line_valid <= 1'b1;
              line_number <= incoming_line;
              line_verdict <= input_word[33:32];
              even_ready <= 1'b0;
              bad_ends_frame <= frame_open && !frame_done && lines_taken == height_last;
              if (frame_open && !frame_done)
                lines_taken <= lines_taken + 11'd1;
              state <= S_DECIDE;
            end else begin
              header_number <= incoming_line;
              line_other <= !frame_open || incoming_frame != current_frame;
              // A new frame takes the size in use at its begin, so its first
              // line is checked against that height and not the open frame's.
              new_frame <= (!frame_open || incoming_frame != current_frame) &&
                           incoming_line < {5'd0, height_in};
              line_unplaced <= !frame_open || frame_done || incoming_frame != current_frame ||
                               incoming_line[10:0] < expected || incoming_line >= {5'd0, height_copy};
              state <= S_DECIDE;
            end
          end else if (close_pending) begin
            close_pending <= 1'b0;
            if (frame_open && !frame_done) begin
              gap_last <= height_last;
              gap_more <= expected < height_copy;
              close_begins <= 1'b0;
              state <= S_CLOSE;
            end
          end

        // The header compares were registered in S_HEADER, so that the
        // pixel FIFO output feeds only flops and the decision starts afresh.
        // Nothing they read changes in between.
        S_DECIDE:
          if (header_bad) begin
            if (bad_ends_frame) begin
              gap_last <= height_last;
              gap_more <= expected < height_copy;
              close_begins <= 1'b0;
              state <= S_CLOSE;
            end else
              state <= S_HEADER;
          end else if (new_frame) begin
            gap_last <= height_last;
            gap_more <= expected < height_copy;
            close_begins <= 1'b1;
            if (frame_open && !frame_done)
              state <= S_CLOSE;
            else
              state <= S_BEGIN;
          end else if (line_unplaced) begin
            // The receiver committed a line of another frame at the width
            // in use, which differs from the open frame's after a change of
            // size, so the dropped line is read by that width.
            line_valid <= 1'b1;
            line_number <= header_number;
            line_verdict <= VERDICT_GOOD;
            word_count <= '0;
            line_last <= line_other ? width_in - 9'd1 : g0_last;
            make_g1 <= 1'b0;
            make_g2 <= 1'b0;
            line_placed <= 1'b0;
            state <= S_PIXELS;
          end else begin
            gap_last <= header_line - 11'd1;
            gap_more <= expected < header_line;
            state <= S_GAP;
          end

        // Lines the closing frame never delivered. The gap's compare is made a
        // cycle ahead into gap_more, because its carry chain in front of the
        // state's fan-out was the builder's longest path on its channel.
        S_CLOSE:
          if (gap_more) begin
            bad_line_valid <= 1'b1;
            bad_line_number <= expected[9:0];
            lost_valid <= 1'b1;
            lost_levels <= {expected[1:0] == 2'b11, expected[0], 1'b1};
            lost_line <= expected[9:0];
            expected <= expected + 11'd1;
            gap_more <= expected != gap_last;
          end else
            state <= S_LAST;

        S_LAST: begin
          last_line <= 1'b1;
          frame_done <= 1'b1;
          even_ready <= 1'b0;
          g1_even_ready <= 1'b0;
          if (close_begins)
            state <= S_BEGIN;
          else
            state <= S_HEADER;
        end

        S_BEGIN: begin
          frame_begin <= 1'b1;
          frame_number <= header_frame;
          current_frame <= header_frame;
          frame_open <= 1'b1;
          frame_done <= 1'b0;
          frame_accepted <= accept;
          frame_slot <= slot;
          expected <= '0;
          lines_taken <= '0;
          gap_last <= header_line - 11'd1;
          gap_more <= header_line != 11'd0;
          even_ready <= 1'b0;
          g1_even_ready <= 1'b0;
          state <= S_GAP;
        end

        S_GAP:
          if (gap_more) begin
            bad_line_valid <= 1'b1;
            bad_line_number <= expected[9:0];
            lost_valid <= 1'b1;
            lost_levels <= {expected[1:0] == 2'b11, expected[0], 1'b1};
            lost_line <= expected[9:0];
            expected <= expected + 11'd1;
            gap_more <= expected != gap_last;
            even_ready <= 1'b0;
            g1_even_ready <= 1'b0;
          end else begin
            line_valid <= 1'b1;
            line_number <= {5'd0, header_line};
            line_verdict <= VERDICT_GOOD;
            word_count <= '0;
            line_last <= g0_last;
            line_placed <= 1'b1;
            lost_valid <= header_line[0] && !(even_ready && (!header_line[1] || g1_even_ready));
            lost_levels <= {header_line[1:0] == 2'b11 && !(even_ready && g1_even_ready),
                            header_line[0] && !even_ready, 1'b0};
            lost_line <= header_line[9:0];
            g1_line <= header_line[10:1];
            make_g1 <= header_line[0] && even_ready;
            make_g2 <= header_line[0] && even_ready && header_line[1] && g1_even_ready;
            state <= S_G0_CMD;
          end

        // Each command waits until its port's register has sent the last
        // burst's words, and the state moves on once the channel holds it.
        S_G0_CMD:
          if (!line_write)
            state <= S_PIXELS;
          else if (!cmd_sent) begin
            if (port_idle[0]) begin
              own_cmd_valid <= 1'b1;
              own_cmd <= g0_cmd;
              cmd_sent <= 1'b1;
            end
          end else if (!own_cmd_valid) begin
            cmd_sent <= 1'b0;
            state <= S_PIXELS;
          end

        S_PIXELS:
          if (pixel_take) begin
            word_count <= word_count + 9'd1;
            if (word_count == line_last) begin
              drain_count <= '0;
              state <= S_DRAIN;
            end
          end

        S_DRAIN:
          if (drain_count != 3'd6)
            drain_count <= drain_count + 3'd1;
          else if (!line_placed)
            state <= S_DONE;
          else begin
            expected <= header_line + 11'd1;
            lines_taken <= header_line + 11'd1;
            even_ready <= !header_line[0];
            if (header_line[0])
              g1_even_ready <= make_g1 && !header_line[1];
            out_base_high <= header_line[1];
            if (make_g1 && frame_accepted)
              state <= S_G1_CMD;
            else
              state <= S_DONE;
          end

        S_G1_CMD, S_G2_CMD:
          if (!cmd_sent) begin
            if (port_idle[out_mirror]) begin
              if (out_mirror) begin
                mirror_cmd_valid <= 1'b1;
                mirror_cmd <= level_cmd;
              end else begin
                own_cmd_valid <= 1'b1;
                own_cmd <= level_cmd;
              end
              cmd_sent <= 1'b1;
            end
          end else if (!own_cmd_valid && !mirror_cmd_valid) begin
            cmd_sent <= 1'b0;
            out_start <= 1'b1;
            out_from_g2 <= state == S_G2_CMD;
            if (state == S_G1_CMD)
              state <= S_G1_DATA;
            else
              state <= S_G2_DATA;
          end

        S_G1_DATA:
          if (!out_start && out_done) begin
            out_mirror <= !out_mirror;
            if (!out_mirror)
              state <= S_G1_CMD;
            else if (make_g2)
              state <= S_G2_CMD;
            else
              state <= S_DONE;
          end

        S_G2_DATA:
          if (!out_start && out_done) begin
            out_mirror <= !out_mirror;
            if (!out_mirror)
              state <= S_G2_CMD;
            else
              state <= S_DONE;
          end

        default: begin
          out_from_g2 <= 1'b0;
          if (line_placed && header_line == height_last && !frame_done) begin
            close_begins <= 1'b0;
            state <= S_LAST;
          end else
            state <= S_HEADER;
        end
      endcase
    end

endmodule
