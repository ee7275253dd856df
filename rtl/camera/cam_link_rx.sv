// Camera link receiver: delay training, word alignment, line packets and pixel FIFO writes.
module cam_link_rx
  import fg_pkg::*;
#(
  parameter int IDLE_RUN    = 64,     // idle words that open a training sweep
  parameter int BUMP_PERIOD = 512,    // words before a lane without idle moves its tap
  parameter int BUMP_TAPS   = 40,
  parameter int SETTLE      = 8,      // words between a tap move and sampling
  parameter int SAMPLES     = 16,     // words judged per tap
  parameter int MIN_WINDOW  = 16,     // narrowest eye accepted, in taps
  parameter int LOSS_BYTES  = 4096    // non-idle bytes without a sync word that drop the lock
) (
  input  logic        clk,
  input  logic        train_rst,      // global reset, clears taps and counters
  input  logic        link_rst,       // link reset, keeps taps and counters
  input  logic        retrain_rst,    // restarts training, asserted with the global reset too

  input  logic [3:0]  lane0_bits,     // bit 3 earliest
  input  logic [3:0]  lane1_bits,
  output logic [1:0]  delay_load_n,
  output logic [1:0]  delay_move,
  output logic [1:0]  delay_direction,

  input  logic [10:0] cfg_width,

  output logic        fifo_wr_en,
  output logic [9:0]  fifo_wr_addr,
  output logic [35:0] fifo_wr_data,
  output logic [10:0] fifo_commit_ptr,
  input  logic [10:0] fifo_rd_ptr,    // read pointer as seen in this clock

  output logic        trained,
  /* verilator lint_off PROCASSINIT */
  output logic        locked = 1'b0,    // LED level while no camera clock runs
  /* verilator lint_on PROCASSINIT */
  output logic [6:0]  lane0_tap,      // taps of the last accepted sweep
  output logic [6:0]  lane1_tap,
  output logic [15:0] good_lines_gray,
  output logic [15:0] crc_errors_gray,
  output logic [15:0] sync_losses_gray,
  output logic [15:0] dropped_lines_gray,
  output logic [15:0] width_errors_gray,
  output logic [2:0]  lane0_offset,   // bit offsets taken at the last lock
  output logic [2:0]  lane1_offset,
  output logic [6:0]  lane0_eye,      // eye widths of the last accepted sweep, in taps
  output logic [6:0]  lane1_eye,
  output logic [15:0] frame_number,   // frame of the last line committed
  output logic        header_drop     // toggles at each packet dropped for want of header room
);

  // Overflow has no verdict code of its own in the FIFO header format
  localparam logic [1:0] VERDICT_OVERFLOW = 2'd3;

  // Per lane, two idle nibbles then the sync word, earliest bit first
  localparam logic [23:0] LANE1_PATTERN = 24'b0101_0101_1111_0000_1100_1010;
  localparam logic [23:0] LANE0_PATTERN = 24'b1010_1010_0000_1111_0011_0101;

  function automatic logic alternating(input logic [3:0] bits);
    return bits == 4'b0101 || bits == 4'b1010;
  endfunction

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] value;
    value = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      value = value[0] ? (value >> 1) ^ 32'hEDB88320 : value >> 1;
    return value;
  endfunction

  logic [3:0] lane_bits [2];
  assign lane_bits[0] = lane0_bits;
  assign lane_bits[1] = lane1_bits;

  logic retrain;

  // TAP CONTROL
  logic [6:0] tap [2];
  logic [6:0] tap_target [2];
  logic [6:0] eye [2];
  logic [1:0] tap_busy;

  for (genvar lane = 0; lane < 2; lane++) begin : g_tap
    always_ff @(posedge clk or posedge train_rst)
      if (train_rst) begin
        tap[lane] <= '0;
        delay_load_n[lane] <= 1'b0;
        delay_move[lane] <= 1'b0;
      end else begin
        delay_load_n[lane] <= 1'b1;
        delay_move[lane] <= 1'b0;
        if (!delay_move[lane] && delay_load_n[lane]) begin
          if (tap_target[lane] < tap[lane]) begin
            delay_load_n[lane] <= 1'b0;
            tap[lane] <= '0;
          end else if (tap_target[lane] > tap[lane]) begin
            delay_move[lane] <= 1'b1;
            tap[lane] <= tap[lane] + 7'd1;
          end
        end
      end

    assign tap_busy[lane] = tap[lane] != tap_target[lane] || delay_move[lane] ||
                            !delay_load_n[lane];
  end

  assign delay_direction = 2'b00;

  // TRAINING
  // The taps and eye widths of the last accepted sweep stay on the status
  // outputs through a restart until the next sweep is accepted.
  typedef enum logic [2:0] {T_WAIT, T_MOVE, T_SAMPLE, T_JUDGE, T_CENTER, T_DONE} train_state_t;
  train_state_t train_state;

  logic [6:0] idle_run [2];
  logic [1:0] idle_seen;
  logic [9:0] wait_count;
  logic [6:0] sweep_tap;
  logic [4:0] step_count;
  logic [3:0] first_bits [2], last_bits [2];
  logic [1:0] stable;
  logic [7:0] run_start [2], run_length [2];
  logic [7:0] best_start [2], best_length [2];
  logic [6:0] centre [2];
  logic [6:0] accepted_tap [2];
  logic       sweep_accepted;
  logic [12:0] unlocked_words;          // words other than idle, trained and not locked

  assign sweep_accepted = train_state == T_CENTER && best_length[0] >= 8'(MIN_WINDOW) &&
                          best_length[1] >= 8'(MIN_WINDOW);

  always_comb
    for (int lane = 0; lane < 2; lane++)
      centre[lane] = 7'(best_start[lane] + (best_length[lane] >> 1));

  always_ff @(posedge clk or posedge retrain_rst)
    if (retrain_rst) begin
      train_state <= T_WAIT;
      trained <= 1'b0;
      wait_count <= '0;
      sweep_tap <= '0;
      step_count <= '0;
      stable <= '0;
      idle_seen <= '0;
      unlocked_words <= '0;
      for (int lane = 0; lane < 2; lane++) begin
        tap_target[lane] <= '0;
        idle_run[lane] <= '0;
        first_bits[lane] <= '0;
        last_bits[lane] <= '0;
        run_start[lane] <= '0;
        run_length[lane] <= '0;
        best_start[lane] <= '0;
        best_length[lane] <= '0;
      end
    end else begin
      case (train_state)
        T_WAIT: begin
          // Sweep only inside a long idle stretch, that is between frames
          wait_count <= wait_count + 10'd1;
          for (int lane = 0; lane < 2; lane++) begin
            if (!alternating(lane_bits[lane]) || tap_busy[lane])
              idle_run[lane] <= '0;
            else if (idle_run[lane] != 7'(IDLE_RUN))
              idle_run[lane] <= idle_run[lane] + 7'd1;
            if (idle_run[lane] == 7'(IDLE_RUN))
              idle_seen[lane] <= 1'b1;
          end
          if (idle_run[0] == 7'(IDLE_RUN) && idle_run[1] == 7'(IDLE_RUN)) begin
            sweep_tap <= '0;
            step_count <= '0;
            for (int lane = 0; lane < 2; lane++) begin
              tap_target[lane] <= '0;
              run_length[lane] <= '0;
              best_length[lane] <= '0;
            end
            train_state <= T_MOVE;
          end else if (wait_count == 10'(BUMP_PERIOD - 1)) begin
            // A lane sampling inside its transition band never shows idle
            wait_count <= '0;
            idle_seen <= '0;
            for (int lane = 0; lane < 2; lane++)
              if (!idle_seen[lane])
                tap_target[lane] <= tap_target[lane] + 7'(BUMP_TAPS);
          end
        end

        T_MOVE:
          if (tap_busy != 2'b00)
            step_count <= '0;
          else if (step_count == 5'(SETTLE - 1)) begin
            step_count <= '0;
            train_state <= T_SAMPLE;
          end else
            step_count <= step_count + 5'd1;

        T_SAMPLE: begin
          for (int lane = 0; lane < 2; lane++)
            if (step_count == 0) begin
              first_bits[lane] <= lane_bits[lane];
              stable[lane] <= alternating(lane_bits[lane]);
            end else if (lane_bits[lane] != first_bits[lane])
              stable[lane] <= 1'b0;
          if (step_count == 5'(SAMPLES - 1)) begin
            step_count <= '0;
            train_state <= T_JUDGE;
          end else
            step_count <= step_count + 5'd1;
        end

        T_JUDGE: begin
          // A run also ends where the captured phase flips between two taps,
          // which is where a clean edge without jitter shows up.
          for (int lane = 0; lane < 2; lane++)
            if (stable[lane] && (run_length[lane] == 0 || first_bits[lane] == last_bits[lane])) begin
              run_length[lane] <= run_length[lane] + 8'd1;
              if (run_length[lane] == 0)
                run_start[lane] <= {1'b0, sweep_tap};
              if (run_length[lane] + 8'd1 > best_length[lane]) begin
                best_length[lane] <= run_length[lane] + 8'd1;
                best_start[lane] <= run_length[lane] == 0 ? {1'b0, sweep_tap} : run_start[lane];
              end
            end else if (stable[lane]) begin
              run_length[lane] <= 8'd1;
              run_start[lane] <= {1'b0, sweep_tap};
            end else
              run_length[lane] <= '0;
          last_bits[0] <= first_bits[0];
          last_bits[1] <= first_bits[1];
          if (sweep_tap == 7'd127)
            train_state <= T_CENTER;
          else begin
            sweep_tap <= sweep_tap + 7'd1;
            tap_target[0] <= sweep_tap + 7'd1;
            tap_target[1] <= sweep_tap + 7'd1;
            train_state <= T_MOVE;
          end
        end

        T_CENTER:
          if (!sweep_accepted) begin
            // A frame crossed the sweep; try again at the next gap
            wait_count <= '0;
            idle_seen <= '0;
            idle_run[0] <= '0;
            idle_run[1] <= '0;
            train_state <= T_WAIT;
          end else begin
            tap_target[0] <= centre[0];
            tap_target[1] <= centre[1];
            step_count <= '0;
            unlocked_words <= '0;
            train_state <= T_DONE;
          end

        T_DONE: begin
          // Taps that never lock are as stale as taps that lost their lock,
          // so the same count of words other than idle starts a new sweep.
          if (!trained || locked)
            unlocked_words <= '0;
          else if (!alternating(lane_bits[0]) || !alternating(lane_bits[1]))
            unlocked_words <= unlocked_words + 13'd1;

          if (retrain) begin
            trained <= 1'b0;
            wait_count <= '0;
            idle_seen <= '0;
            idle_run[0] <= '0;
            idle_run[1] <= '0;
            train_state <= T_WAIT;
          end else if (!trained) begin
            if (tap_busy != 2'b00)
              step_count <= '0;
            else if (step_count == 5'(SETTLE - 1))
              trained <= 1'b1;
            else
              step_count <= step_count + 5'd1;
          end
        end

        default:
          train_state <= T_WAIT;
      endcase
    end

  // Taps and eye widths shown
  always_ff @(posedge clk or posedge train_rst)
    if (train_rst) begin
      accepted_tap[0] <= '0;
      accepted_tap[1] <= '0;
      eye[0] <= '0;
      eye[1] <= '0;
    end else if (sweep_accepted)
      for (int lane = 0; lane < 2; lane++) begin
        accepted_tap[lane] <= centre[lane];
        eye[lane] <= best_length[lane] > 8'd127 ? 7'd127 : best_length[lane][6:0];
      end

  assign lane0_tap = accepted_tap[0];
  assign lane1_tap = accepted_tap[1];
  assign lane0_eye = eye[0];
  assign lane1_eye = eye[1];

  // WORD ALIGNMENT
  // History bit 0 is the newest. A lane matches at offset o when its pattern
  // ends at bit o. Matches are registered before the lock decision, so by then
  // the pattern sits four bits deeper, and a lane that matched one word
  // earlier sits eight bits deeper. Bytes are taken from the history shifted
  // by four, which keeps the depth within 0 to 7.
  logic [27:0] history [2];
  logic [1:0]  match_now, match_last, match_prev;
  logic [1:0]  offset_now [2], offset_last [2], offset_prev [2];
  logic [2:0]  depth [2];
  logic [3:0]  depth_low [2];
  logic [3:0]  skew;
  logic        lock_ok;
  logic        lock_event;
  logic [7:0]  rx_byte;
  logic        byte_valid;
  logic        sync_lost;

  always_comb
    for (int lane = 0; lane < 2; lane++) begin
      match_now[lane] = 1'b0;
      offset_now[lane] = '0;
      for (int offset = 3; offset >= 0; offset--)
        if (history[lane][offset +: 24] == (lane == 1 ? LANE1_PATTERN : LANE0_PATTERN)) begin
          match_now[lane] = 1'b1;
          offset_now[lane] = 2'(offset);
        end
    end

  always_comb begin
    lock_ok = 1'b0;
    depth_low[0] = {2'b00, offset_last[0]};
    depth_low[1] = {2'b00, offset_last[1]};
    if (match_last[0] && match_last[1])
      lock_ok = 1'b1;
    else if (match_last[1] && match_prev[0]) begin
      lock_ok = 1'b1;
      depth_low[0] = {2'b00, offset_prev[0]} + 4'd4;
    end else if (match_last[0] && match_prev[1]) begin
      lock_ok = 1'b1;
      depth_low[1] = {2'b00, offset_prev[1]} + 4'd4;
    end
    skew = depth_low[0] > depth_low[1] ? depth_low[0] - depth_low[1] : depth_low[1] - depth_low[0];
    if (skew > 4'd3)
      lock_ok = 1'b0;
  end

  assign lock_event = trained && !locked && lock_ok;

  always_ff @(posedge clk or posedge link_rst)
    if (link_rst) begin
      history[0] <= '0;
      history[1] <= '0;
      match_last <= '0;
      match_prev <= '0;
      offset_last[0] <= '0;
      offset_last[1] <= '0;
      offset_prev[0] <= '0;
      offset_prev[1] <= '0;
      depth[0] <= '0;
      depth[1] <= '0;
      locked <= 1'b0;
      byte_valid <= 1'b0;
    end else begin
      history[0] <= {history[0][23:0], lane0_bits};
      history[1] <= {history[1][23:0], lane1_bits};
      match_last <= match_now;
      match_prev <= match_last;
      offset_last[0] <= offset_now[0];
      offset_last[1] <= offset_now[1];
      offset_prev[0] <= offset_last[0];
      offset_prev[1] <= offset_last[1];
      if (!trained || sync_lost) begin
        locked <= 1'b0;
        byte_valid <= 1'b0;
      end else if (lock_event) begin
        locked <= 1'b1;
        byte_valid <= 1'b1;
        depth[0] <= depth_low[0][2:0];
        depth[1] <= depth_low[1][2:0];
      end
    end

  assign lane0_offset = depth[0];
  assign lane1_offset = depth[1];

  assign rx_byte = {history[1][{2'b00, depth[1]} + 5'd4 +: 4], history[0][{2'b00, depth[0]} + 5'd4 +: 4]};

  // LINE PACKETS
  // Bytes are registered once after the alignment mux to keep the sync
  // compare and the packet decisions in separate clocks.
  logic [7:0] packet_byte;
  logic       packet_valid, lock_seen;

  always_ff @(posedge clk or posedge link_rst)
    if (link_rst) begin
      packet_byte <= '0;
      packet_valid <= 1'b0;
      lock_seen <= 1'b0;
    end else begin
      packet_byte <= rx_byte;
      packet_valid <= byte_valid;
      lock_seen <= lock_event;
    end

  typedef enum logic [2:0] {P_HUNT, P_HEADER, P_PIXELS, P_CRC} packet_state_t;
  packet_state_t packet_state;

  logic [23:0] recent;
  logic        sync_seen;
  logic [2:0]  header_count;
  logic [63:0] header;
  logic [10:0] byte_count;
  logic [23:0] pixel_word;
  logic [31:0] crc;
  logic [23:0] crc_received;
  logic [12:0] hunt_count;
  logic        overflow;
  logic [10:0] wr_ptr, line_start;
  logic        has_space;
  logic [15:0] header_frame, header_line;

  assign sync_seen = packet_valid ? {packet_byte, recent} == LINK_SYNC : lock_seen;
  // The free-space test is registered, so it lags the write pointer by one
  // clock. Space is taken at most once in four clocks (a header slot or a
  // pixel word), so the lagging value is always up to date when it is used.
  always_ff @(posedge clk or posedge link_rst)
    if (link_rst) has_space <= 1'b1;
    else          has_space <= (wr_ptr - fifo_rd_ptr) != 11'd1024;

  assign header_frame = header[15:0];
  assign header_line  = header[31:16];

  // The header field completes with the current byte at the last header step
  logic [63:0] header_next;
  assign header_next = {packet_byte, header[63:8]};

  logic       count_good, count_crc, count_loss, count_drop, count_width, count_room, commit_frame;
  logic [1:0] commit_verdict;

  // FRAME WIDTH
  // The width is taken from cfg_width at the first header of each new frame
  // number and kept for the rest of that frame, so lines still on the link
  // when the size in use changes are checked and counted with their own.
  logic [15:0] width_frame;             // frame number the kept width belongs to
  logic        width_taken;
  logic [10:0] line_width;              // width of the packet in hand
  logic        frame_new, width_match;

  assign frame_new   = !width_taken || header_next[15:0] != width_frame;
  assign width_match = frame_new ? header_next[47:32] == {5'd0, cfg_width}
                                 : header_next[47:32] == {5'd0, line_width};

  always_ff @(posedge clk or posedge link_rst)
    if (link_rst) begin
      packet_state <= P_HUNT;
      width_frame <= '0;
      width_taken <= 1'b0;
      line_width <= '0;
      recent <= '0;
      header_count <= '0;
      header <= '0;
      byte_count <= '0;
      pixel_word <= '0;
      crc <= '1;
      crc_received <= '0;
      hunt_count <= '0;
      overflow <= 1'b0;
      wr_ptr <= '0;
      line_start <= '0;
      fifo_wr_en <= 1'b0;
      fifo_wr_addr <= '0;
      fifo_wr_data <= '0;
      fifo_commit_ptr <= '0;
      sync_lost <= 1'b0;
      count_good <= 1'b0;
      count_crc <= 1'b0;
      count_loss <= 1'b0;
      count_drop <= 1'b0;
      count_width <= 1'b0;
      count_room <= 1'b0;
      commit_frame <= 1'b0;
    end else begin
      fifo_wr_en <= 1'b0;
      sync_lost <= 1'b0;
      count_good <= 1'b0;
      count_crc <= 1'b0;
      count_loss <= 1'b0;
      count_drop <= 1'b0;
      count_width <= 1'b0;
      count_room <= 1'b0;
      commit_frame <= 1'b0;
      if (packet_valid)
        recent <= {packet_byte, recent[23:8]};

      if (!locked && !lock_seen) begin
        packet_state <= P_HUNT;
        hunt_count <= '0;
        wr_ptr <= fifo_commit_ptr;
      end else if (sync_seen && packet_state != P_PIXELS && packet_state != P_CRC) begin
        // Pixels and CRC run to the length of the configured width, so a sync
        // pattern in the pixel data never cuts a line. A sync inside a header
        // restarts the packet.
        if (packet_state == P_HEADER)
          count_drop <= 1'b1;
        packet_state <= P_HEADER;
        header_count <= '0;
        crc <= '1;
        hunt_count <= '0;
      end else if (packet_valid) begin
        case (packet_state)
          P_HUNT:
            if (packet_byte != LINK_IDLE) begin
              if (hunt_count == 13'(LOSS_BYTES - 1)) begin
                sync_lost <= 1'b1;
                count_loss <= 1'b1;
                hunt_count <= '0;
                packet_state <= P_HUNT;
              end else
                hunt_count <= hunt_count + 13'd1;
            end

          P_HEADER: begin
            header <= header_next;
            crc <= crc_byte(crc, packet_byte);
            header_count <= header_count + 3'd1;
            if (header_count == 3'd7) begin
              byte_count <= '0;
              overflow <= 1'b0;
              if (frame_new) begin
                width_frame <= header_next[15:0];
                width_taken <= 1'b1;
                line_width  <= cfg_width;
              end
              if (!has_space) begin
                count_drop <= 1'b1;
                count_room <= 1'b1;
                packet_state <= P_HUNT;
              end else if (!width_match) begin
                fifo_wr_en <= 1'b1;
                fifo_wr_addr <= wr_ptr[9:0];
                fifo_wr_data <= {FIFO_KIND_HEADER, VERDICT_WIDTH, header_next[31:16],
                                 header_next[15:0]};
                wr_ptr <= wr_ptr + 11'd1;
                fifo_commit_ptr <= wr_ptr + 11'd1;
                count_drop <= 1'b1;
                count_width <= 1'b1;
                commit_frame <= 1'b1;
                packet_state <= P_HUNT;
              end else begin
                line_start <= wr_ptr;
                wr_ptr <= wr_ptr + 11'd1;
                packet_state <= P_PIXELS;
              end
            end
          end

          P_PIXELS: begin
            crc <= crc_byte(crc, packet_byte);
            pixel_word <= {packet_byte, pixel_word[23:8]};
            byte_count <= byte_count + 11'd1;
            if (byte_count[1:0] == 2'd3) begin
              if (has_space && !overflow) begin
                fifo_wr_en <= 1'b1;
                fifo_wr_addr <= wr_ptr[9:0];
                fifo_wr_data <= {FIFO_KIND_PIXELS, 2'b00, packet_byte, pixel_word};
                wr_ptr <= wr_ptr + 11'd1;
              end else
                overflow <= 1'b1;
            end
            if (byte_count == line_width - 11'd1) begin
              header_count <= '0;
              packet_state <= P_CRC;
            end
          end

          P_CRC: begin
            crc_received <= {packet_byte, crc_received[23:8]};
            header_count <= header_count + 3'd1;
            if (header_count == 3'd3) begin
              fifo_wr_en <= 1'b1;
              fifo_wr_addr <= line_start[9:0];
              fifo_wr_data <= {FIFO_KIND_HEADER, commit_verdict, header_line, header_frame};
              commit_frame <= 1'b1;
              if (commit_verdict == VERDICT_GOOD) begin
                fifo_commit_ptr <= wr_ptr;
                count_good <= 1'b1;
              end else begin
                wr_ptr <= line_start + 11'd1;
                fifo_commit_ptr <= line_start + 11'd1;
                count_crc <= commit_verdict == VERDICT_CRC;
                count_drop <= commit_verdict != VERDICT_CRC;
              end
              packet_state <= P_HUNT;
            end
          end

          default:
            packet_state <= P_HUNT;
        endcase
      end
    end

  always_comb
    if (overflow)
      commit_verdict = VERDICT_OVERFLOW;
    else if ({packet_byte, crc_received} != ~crc)
      commit_verdict = VERDICT_CRC;
    else
      commit_verdict = VERDICT_GOOD;

  assign retrain = sync_lost || unlocked_words == 13'(LOSS_BYTES - 1);

  // STATUS COUNTERS
  // Gray coded so that a register read in another clock needs only two flops
  logic [15:0] event_count [5];
  logic [15:0] event_gray [5];
  logic [4:0]  event_pulse;

  assign event_pulse = {count_width, count_drop, count_loss, count_crc, count_good};

  for (genvar index = 0; index < 5; index++) begin : g_count
    logic [15:0] next_count;
    assign next_count = event_count[index] + 16'd1;
    always_ff @(posedge clk or posedge train_rst)
      if (train_rst) begin
        event_count[index] <= '0;
        event_gray[index] <= '0;
      end else if (event_pulse[index]) begin
        event_count[index] <= next_count;
        event_gray[index] <= next_count ^ (next_count >> 1);
      end
  end

  // The frame number and the drop toggle survive a link reset like the
  // counters, so a reset never shows as a drop.
  always_ff @(posedge clk or posedge train_rst)
    if (train_rst) begin
      frame_number <= '0;
      header_drop <= 1'b0;
    end else begin
      if (commit_frame) frame_number <= header[15:0];
      if (count_room)   header_drop <= !header_drop;
    end

  assign good_lines_gray    = event_gray[0];
  assign crc_errors_gray    = event_gray[1];
  assign sync_losses_gray   = event_gray[2];
  assign dropped_lines_gray = event_gray[3];
  assign width_errors_gray  = event_gray[4];

endmodule
