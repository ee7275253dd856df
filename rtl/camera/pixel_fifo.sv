// Pixel FIFO toward sys_clk with a per-line committed pointer and a joint reset handshake.
module pixel_fifo (
  input  logic        wr_clk,
  input  logic        wr_rst,
  input  logic        wr_en,
  input  logic [9:0]  wr_addr,
  input  logic [35:0] wr_data,
  input  logic [10:0] commit_ptr,
  output logic [10:0] rd_ptr_seen,

  input  logic        rd_clk,
  input  logic        rd_rst,
  output logic        rd_valid,
  input  logic        rd_ready,
  output logic [35:0] rd_data,
  input  logic        rd_between_lines,

  input  logic        ctrl_clk,
  input  logic        ctrl_rst,
  input  logic        reset_request,
  input  logic        clock_ok,
  input  logic        run_again,
  output logic        hold,           // holds the word clock side in reset
  output logic        resetting
);

  function automatic logic [10:0] gray_to_bin(input logic [10:0] gray);
    logic [10:0] bin;
    bin[10] = gray[10];
    for (int i = 9; i >= 0; i--) bin[i] = bin[i+1] ^ gray[i];
    return bin;
  endfunction

  function automatic logic [10:0] bin_to_gray(input logic [10:0] bin);
    return bin ^ (bin >> 1);
  endfunction

  logic [35:0] mem [1024];

  // WRITE SIDE
  // The crossing pointer steps one count per clock toward the committed
  // value, because a Gray pointer that jumps can be caught half changed. Every
  // word below the committed value is already written, so the reader sees
  // only complete lines, the tail of a line at most 401 words late.
  logic [10:0] commit_seen, commit_gray;
  logic [10:0] rd_gray_seen;

  always_ff @(posedge wr_clk)
    if (wr_en)
      mem[wr_addr] <= wr_data;

  always_ff @(posedge wr_clk or posedge wr_rst)
    if (wr_rst) begin
      commit_seen <= '0;
      commit_gray <= '0;
    end else if (commit_seen != commit_ptr) begin
      commit_seen <= commit_seen + 11'd1;
      commit_gray <= bin_to_gray(commit_seen + 11'd1);
    end

  logic [10:0] rd_gray;
  sync_bits #(.WIDTH(11)) rd_ptr_sync (.clk(wr_clk), .in(rd_gray), .out(rd_gray_seen));
  assign rd_ptr_seen = gray_to_bin(rd_gray_seen);

  // READ SIDE
  // While frozen the reader finishes the lines it can already see. Once the
  // word clock side is held and the reader is between lines, the read pointer
  // goes to zero and the port stays closed until the control side releases
  // both sides together.
  typedef enum logic [1:0] {R_OPEN, R_FROZEN, R_FLUSHED} read_state_t;
  read_state_t read_state;

  logic        freeze_req, freeze_seen, hold_seen;
  logic        resync_pending;
  logic [10:0] wr_gray_seen, wr_visible, rd_ptr;
  logic        fetch, word_valid;
  logic [35:0] ram_q;

  sync_bits #(.WIDTH(11)) wr_ptr_sync (.clk(rd_clk), .in(commit_gray), .out(wr_gray_seen));
  sync_bits #(.WIDTH(2)) freeze_sync (
    .clk(rd_clk), .in({freeze_req, hold}), .out({freeze_seen, hold_seen}));

  assign fetch = read_state != R_FLUSHED && rd_ptr != wr_visible && (!word_valid || rd_ready);

  always_ff @(posedge rd_clk)
    if (fetch)
      ram_q <= mem[rd_ptr[9:0]];

  always_ff @(posedge rd_clk or posedge rd_rst)
    if (rd_rst) begin
      read_state <= R_FLUSHED;
      resync_pending <= 1'b1;
      rd_ptr <= '0;
      rd_gray <= '0;
      wr_visible <= '0;
      word_valid <= 1'b0;
    end else begin
      if (freeze_seen)
        resync_pending <= 1'b0;

      if (fetch) begin
        rd_ptr <= rd_ptr + 11'd1;
        rd_gray <= bin_to_gray(rd_ptr + 11'd1);
        word_valid <= 1'b1;
      end else if (rd_ready)
        word_valid <= 1'b0;

      case (read_state)
        R_OPEN: begin
          wr_visible <= gray_to_bin(wr_gray_seen);
          if (freeze_seen)
            read_state <= R_FROZEN;
        end
        // The crossing pointer steps one count a clock toward the last
        // commit, so it can sit inside a line's tail when the freeze
        // arrives. It keeps following until the reader has the whole line,
        // or the reader would wait in mid-line for ever. The flush also
        // waits out a cycle in which the reader takes a header, since it
        // would then expect the rest of that line.
        R_FROZEN: begin
          wr_visible <= gray_to_bin(wr_gray_seen);
          if (rd_between_lines && hold_seen && !(word_valid && rd_ready)) begin
            read_state <= R_FLUSHED;
            rd_ptr <= '0;
            rd_gray <= '0;
            wr_visible <= '0;
            word_valid <= 1'b0;
          end
        end
        default:
          if (!freeze_seen && !resync_pending)
            read_state <= R_OPEN;
      endcase
    end

  assign rd_valid = word_valid && read_state != R_FLUSHED;
  assign rd_data = ram_q;

  // CONTROL SIDE
  typedef enum logic [1:0] {C_RUN, C_FREEZE, C_HOLD, C_RELEASE} control_state_t;
  control_state_t control_state;

  logic frozen_seen, flushed_seen, resync_seen;

  sync_bits #(.WIDTH(3)) ack_sync (
    .clk(ctrl_clk),
    .in({read_state != R_OPEN, read_state == R_FLUSHED, resync_pending}),
    .out({frozen_seen, flushed_seen, resync_seen}));

  // A ctrl_clk reset starts a full sequence, because it loses track of the
  // state the two pointers are in.
  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) begin
      control_state <= C_FREEZE;
      freeze_req <= 1'b1;
      hold <= 1'b0;
    end else
      case (control_state)
        C_RUN:
          if (reset_request || !clock_ok || resync_seen) begin
            control_state <= C_FREEZE;
            freeze_req <= 1'b1;
          end
        C_FREEZE:
          if (frozen_seen) begin
            control_state <= C_HOLD;
            hold <= 1'b1;
          end
        // A read side that was reset alone asks for this sequence and must
        // see the freeze after its own reset ends, so the release waits for
        // its request to clear. Releasing while it was still in reset left
        // it closed for good.
        C_HOLD:
          if (flushed_seen && run_again && !resync_seen) begin
            control_state <= C_RELEASE;
            hold <= 1'b0;
            freeze_req <= 1'b0;
          end
        default:
          if (!frozen_seen)
            control_state <= C_RUN;
      endcase

  assign resetting = control_state != C_RUN;

endmodule
