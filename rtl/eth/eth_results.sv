// Result packets: packs scheduler records, writes them to the result ring and sends them to the host.
module eth_results
  import fg_pkg::*;
#(
  parameter int TIMEOUT_CYCLES = 31250,   // 250 us at 125 MHz
  parameter int REPEAT_CYCLES  = 250000   // 2 ms at 125 MHz
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_global,

  // records from the scheduler, eight words each
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [31:0] res_word,
  input  logic        res_last,
  input  logic [15:0] res_sheet,

  // result ring writes on channel A
  output logic        ring_cmd_valid,
  input  logic        ring_cmd_ready,
  output mem_cmd_t    ring_cmd,
  output logic        ring_wr_valid,
  input  logic        ring_wr_ready,
  output logic [31:0] ring_wr_data,

  // result frames
  input  logic        host_known,
  output logic        packet_send,
  input  logic        packet_sent,
  output logic [10:0] packet_length,
  input  logic [10:0] payload_offset,
  output logic [7:0]  payload_data,     // two cycles after the offset
  output logic        sheet_sent,

  // lookups from the host protocol
  input  logic        query_valid,
  input  logic        query_ack,
  input  logic [15:0] query_sheet,
  input  logic [15:0] query_index,
  output logic        query_done,
  output logic [7:0]  query_status,
  output word_addr_t  query_addr,
  output logic [5:0]  query_records,
  output logic        query_end,

  output logic [31:0] records_sent,
  output logic [31:0] ring_writes
);

  localparam int PACKET_RECORDS = 32;
  localparam int RING_PACKETS   = 128;   // 256-word packet slots in a 0x8000-word entry

  localparam logic [7:0] ST_OK        = 8'd0;
  localparam logic [7:0] ST_NO_SHEET  = 8'd3;
  localparam logic [7:0] ST_NO_PACKET = 8'd4;
  localparam logic [7:0] ST_NOT_ENDED = 8'd5;

  function automatic logic [1:0] mod3(input logic [15:0] value);
    logic [4:0] digits = '0;
    for (int i = 0; i < 8; i++) digits += {3'd0, value[2*i +: 2]};
    return 2'(digits % 5'd3);
  endfunction

  function automatic word_addr_t slot_addr(input logic [1:0] entry, input logic [6:0] index);
    return RING_BASE + {6'd0, entry, 15'd0} + {8'd0, index, 8'd0};
  endfunction

  // PACKET BUFFER
  // Four packets of up to 32 records, so the scheduler waits only when three
  // sealed packets are still queued for the wire and the ring.
  logic [31:0] packets [1024];
  logic        buffer_write;
  logic [9:0]  buffer_write_addr;
  logic [31:0] buffer_write_data;
  logic [9:0]  buffer_read_addr;
  logic [31:0] buffer_read;

  always_ff @(posedge clk) begin
    if (buffer_write) packets[buffer_write_addr] <= buffer_write_data;
    buffer_read <= packets[buffer_read_addr];
  end

  typedef struct packed {
    logic [15:0] sheet;
    logic [1:0]  entry;
    logic [7:0]  index;            // 128 and above are sent but not kept
    logic [5:0]  records;
    logic        sheet_end;
  } packet_t;

  packet_t    meta [4];
  logic [3:0] sealed;

  // RING BOOKKEEPING, KEPT THROUGH A SYS_CLK RESET
  logic [2:0]  entry_valid;
  logic [15:0] entry_sheet [3];
  logic [7:0]  entry_written [3];     // packets whose records are all in the ring
  logic [2:0]  entry_ended;
  logic [2:0]  entry_acked;
  logic [7:0]  entry_end_index [3];
  logic [5:0]  slot_records [3][RING_PACKETS];
  logic [31:0] end_records [3][8];
  logic        sheet_open;
  logic [15:0] current_sheet;
  logic [1:0]  query_entry;
  logic [1:0]  current_entry;
  logic [7:0]  next_index;

  // PACKER
  logic [1:0]  fill_buffer;
  logic [5:0]  fill_records;
  logic [2:0]  fill_word;
  logic        fill_end;
  logic [15:0] timer;

  wire record_start = fill_word == 3'd0;
  wire is_end_word  = res_word[31:30] == RECORD_SHEET_END;
  wire new_sheet    = !sheet_open || res_sheet != current_sheet;
  wire fill_free    = !sealed[fill_buffer];

  // A packet is closed before a record of another sheet, before an end
  // record, when full, and after the time-out between records.
  wire seal_before  = res_valid && record_start && fill_records != 6'd0 && (new_sheet || is_end_word);
  wire seal_timeout = record_start && fill_records != 6'd0 && timer == 16'(TIMEOUT_CYCLES);
  wire take         = res_valid && res_ready;
  wire record_done  = take && (res_last || fill_word == 3'd7);
  wire seal_after   = record_done && (fill_end || fill_records == 6'(PACKET_RECORDS - 1));
  wire seal         = seal_before || seal_timeout && !res_valid || seal_after;

  assign res_ready = !rst && fill_free && !seal_before && !(seal_timeout && !res_valid);

  assign buffer_write      = take;
  assign buffer_write_addr = {fill_buffer, fill_records[4:0], fill_word};
  assign buffer_write_data = res_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_buffer  <= '0;
      fill_records <= '0;
      fill_word    <= '0;
      fill_end     <= 1'b0;
      timer        <= '0;
    end else begin
      if (fill_records == 6'd0 || !record_start || timer == 16'(TIMEOUT_CYCLES)) timer <= '0;
      else                                                                   timer <= timer + 16'd1;

      if (take) begin
        fill_word <= fill_word + 3'd1;
        if (record_start && is_end_word) fill_end <= 1'b1;
        if (record_done) begin
          fill_word    <= '0;
          fill_records <= fill_records + 6'd1;
        end
      end

      if (seal) begin
        fill_buffer  <= fill_buffer + 2'd1;
        fill_records <= '0;
        fill_word    <= '0;
        fill_end     <= 1'b0;
      end
    end
  end

  // SHEET AND ENTRY TRACKING
  typedef enum logic [2:0] {D_IDLE, D_SEND, D_RING, D_RING_READ, D_RING_OFFER, D_DONE, D_REPEAT} drain_t;
  drain_t     drain;
  logic [1:0] drain_buffer;
  packet_t    current;

  assign current = meta[drain_buffer];

  always_ff @(posedge clk) begin
    if (rst_global) begin
      sheet_open    <= 1'b0;
      current_sheet <= '0;
      current_entry <= '0;
      next_index    <= '0;
      entry_valid   <= '0;
      entry_ended   <= '0;
      entry_acked   <= '0;
      for (int e = 0; e < 3; e++) begin
        entry_sheet[e]     <= '0;
        entry_written[e]   <= '0;
        entry_end_index[e] <= '0;
      end
    end else if (!rst) begin
      // The entry changes hands with the first record of a new sheet.
      if (take && record_start && new_sheet) begin
        sheet_open                        <= 1'b1;
        current_sheet                     <= res_sheet;
        current_entry                     <= mod3(res_sheet);
        next_index                        <= '0;
        entry_valid[mod3(res_sheet)]      <= 1'b1;
        entry_sheet[mod3(res_sheet)]      <= res_sheet;
        entry_written[mod3(res_sheet)]    <= '0;
        entry_ended[mod3(res_sheet)]      <= 1'b0;
        entry_acked[mod3(res_sheet)]      <= 1'b0;
      end
      if (seal && next_index != 8'hFF) next_index <= next_index + 8'd1;

      if (drain == D_DONE && entry_sheet[current.entry] == current.sheet) begin
        if (!current.index[7]) entry_written[current.entry] <= current.index + 8'd1;
        if (current.sheet_end) begin
          entry_ended[current.entry]     <= 1'b1;
          entry_end_index[current.entry] <= current.index;
        end
      end

      if (query_done && query_ack && query_status == ST_OK) entry_acked[query_entry] <= 1'b1;
    end
  end

  // End records are kept apart for the repeats.
  wire [1:0] word_entry = (record_start && new_sheet) ? mod3(res_sheet) : current_entry;

  always_ff @(posedge clk)
    if (take && (fill_end || record_start && is_end_word))
      end_records[word_entry][fill_word] <= res_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      sealed <= '0;
    end else begin
      if (seal) begin
        meta[fill_buffer]   <= {current_sheet, current_entry, next_index,
                                fill_records + (record_done ? 6'd1 : 6'd0), fill_end};
        sealed[fill_buffer] <= 1'b1;
      end
      if (drain == D_DONE) sealed[drain_buffer] <= 1'b0;
    end
  end

  // DRAIN
  logic [8:0]  ring_word;
  logic        repeat_tick;
  logic [17:0] repeat_timer;
  logic [2:0]  repeat_due;
  logic [1:0]  repeat_entry;
  logic        sending_repeat;

  always_ff @(posedge clk) begin
    if (rst) begin
      repeat_timer <= '0;
      repeat_tick  <= 1'b0;
    end else begin
      repeat_tick  <= repeat_timer == 18'(REPEAT_CYCLES - 1);
      repeat_timer <= (repeat_timer == 18'(REPEAT_CYCLES - 1)) ? 18'd0 : repeat_timer + 18'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain          <= D_IDLE;
      drain_buffer   <= '0;
      packet_send    <= 1'b0;
      ring_cmd_valid <= 1'b0;
      ring_wr_valid  <= 1'b0;
      sheet_sent     <= 1'b0;
      repeat_due     <= '0;
      sending_repeat <= 1'b0;
      records_sent   <= '0;
      ring_writes    <= '0;
    end else begin
      sheet_sent <= 1'b0;
      repeat_due <= (repeat_due | (repeat_tick ? entry_valid & entry_ended : 3'b000)) & ~entry_acked;

      case (drain)
        D_IDLE:
          if (sealed[drain_buffer]) begin
            sending_repeat <= 1'b0;
            drain          <= drain_t'(host_known ? D_SEND : D_RING);
          end else if (repeat_due != 3'b000) begin
            repeat_entry   <= repeat_due[0] ? 2'd0 : repeat_due[1] ? 2'd1 : 2'd2;
            sending_repeat <= 1'b1;
            drain          <= drain_t'(host_known ? D_REPEAT : D_IDLE);
            if (!host_known) repeat_due <= '0;
          end

        D_SEND: begin
          packet_send <= 1'b1;
          if (packet_send && packet_sent) begin
            packet_send  <= 1'b0;
            records_sent <= records_sent + 32'(current.records);
            if (current.sheet_end) sheet_sent <= 1'b1;
            drain <= D_RING;
          end
        end

        D_RING:
          if (current.index[7]) begin
            drain <= D_DONE;
          end else begin
            ring_cmd_valid <= 1'b1;
            ring_cmd.write <= 1'b1;
            ring_cmd.addr  <= slot_addr(current.entry, current.index[6:0]);
            ring_cmd.len   <= {1'b0, current.records, 3'b000};
            ring_word      <= '0;
            if (ring_cmd_valid && ring_cmd_ready) begin
              ring_cmd_valid <= 1'b0;
              drain          <= D_RING_READ;
            end
          end

        D_RING_READ: drain <= D_RING_OFFER;

        D_RING_OFFER: begin
          ring_wr_valid <= 1'b1;
          ring_wr_data  <= buffer_read;
          if (ring_wr_valid && ring_wr_ready) begin
            ring_wr_valid <= 1'b0;
            ring_word     <= ring_word + 9'd1;
            drain         <= drain_t'((ring_word + 9'd1 == {current.records, 3'b000}) ? D_DONE : D_RING_READ);
            if (ring_word + 9'd1 == {current.records, 3'b000})
              ring_writes <= ring_writes + 32'(current.records);
          end
        end

        D_DONE: begin
          drain_buffer <= drain_buffer + 2'd1;
          drain        <= D_IDLE;
        end

        D_REPEAT: begin
          packet_send <= 1'b1;
          if (packet_send && packet_sent) begin
            packet_send              <= 1'b0;
            repeat_due[repeat_entry] <= 1'b0;
            drain                    <= D_IDLE;
          end
        end

        default: drain <= D_IDLE;
      endcase
    end
  end

  // The packet table entry is written with the drain, before the written count moves on.
  always_ff @(posedge clk)
    if (drain == D_DONE && !current.index[7])
      slot_records[current.entry][current.index[6:0]] <= current.records;

  // FRAME PAYLOAD
  // Eight header bytes, then the records with their words least significant byte first.
  logic [15:0] send_sheet;
  logic [7:0]  send_index;
  logic [5:0]  send_records;
  logic        send_end;

  always_comb begin
    if (sending_repeat) begin
      send_sheet   = entry_sheet[repeat_entry];
      send_index   = entry_end_index[repeat_entry];
      send_records = 6'd1;
      send_end     = 1'b1;
    end else begin
      send_sheet   = current.sheet;
      send_index   = current.index;
      send_records = current.records;
      send_end     = current.sheet_end;
    end
  end

  assign packet_length = 11'd8 + {send_records, 5'b00000};

  wire [9:0]  record_offset = 10'(payload_offset - 11'd8);
  logic [7:0] header_byte;
  logic [7:0] header_hold;
  logic       select_hold;
  logic [1:0] lane_hold;
  logic [31:0] end_hold;

  always_comb
    case (payload_offset[2:0])
      3'd0: header_byte = send_end ? 8'hC1 : 8'hC0;
      3'd1: header_byte = 8'h00;
      3'd2: header_byte = send_sheet[15:8];
      3'd3: header_byte = send_sheet[7:0];
      3'd4: header_byte = 8'h00;
      3'd5: header_byte = send_index;
      3'd6: header_byte = 8'h00;
      default: header_byte = {2'b00, send_records};
    endcase

  assign buffer_read_addr = (drain == D_RING_READ || drain == D_RING_OFFER)
                          ? {drain_buffer, ring_word[7:0]} : {drain_buffer, record_offset[9:2]};

  always_ff @(posedge clk) begin
    header_hold  <= header_byte;
    select_hold  <= payload_offset < 11'd8;
    lane_hold    <= record_offset[1:0];
    end_hold     <= end_records[repeat_entry][record_offset[4:2]];
    payload_data <= select_hold ? header_hold
                  : sending_repeat ? end_hold[{lane_hold, 3'b000} +: 8]
                  : buffer_read[{lane_hold, 3'b000} +: 8];
  end

  // LOOKUPS
  logic       query_stage;

  always_ff @(posedge clk) begin
    if (rst) begin
      query_stage <= 1'b0;
      query_done  <= 1'b0;
    end else begin
      query_done  <= 1'b0;
      query_stage <= query_valid && !query_stage && !query_done;
      query_entry <= mod3(query_sheet);
      if (query_stage) begin
        query_done    <= 1'b1;
        query_addr    <= slot_addr(query_entry, query_index[6:0]);
        query_records <= slot_records[query_entry][query_index[6:0]];
        query_end     <= entry_ended[query_entry] && query_index == {8'd0, entry_end_index[query_entry]};
        if (!entry_valid[query_entry] || entry_sheet[query_entry] != query_sheet)
          query_status <= ST_NO_SHEET;
        else if (query_ack)
          query_status <= entry_ended[query_entry] ? ST_OK : ST_NOT_ENDED;
        else if (query_index >= {8'd0, entry_written[query_entry]})
          query_status <= ST_NO_PACKET;
        else
          query_status <= ST_OK;
      end
    end
  end

endmodule
