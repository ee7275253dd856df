// Result packets: packs records 32 at a time, writes them to the result ring and pushes them to the host.
module eth_results
  import fg_pkg::*;
#(
  parameter int REPEAT_CYCLES = 250000,      // 2 ms at 125 MHz
  parameter int IDLE_CLOSE_CYCLES = 125000   // 1 ms at 125 MHz
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_global,

  // records from the scheduler, eight words each
  input  logic        res_valid,
  output logic        res_ready,
  input  logic [31:0] res_word,
  input  logic        res_last,
  input  logic [1:0]  res_tag,          // low bits of the record's sheet number
  input  logic        res_flush,        // the result FIFO's read side is flushing
  input  logic        sched_idle,       // scheduler idle, synchronized

  // result ring writes on channel 0
  output logic        ring_cmd_valid,
  input  logic        ring_cmd_ready,
  output mem_cmd_t    ring_cmd,
  output logic        ring_wr_valid,
  input  logic        ring_wr_ready,
  output logic [31:0] ring_wr_data,

  // result frames
  input  logic [15:0] session,
  input  logic [7:0]  epoch,
  output logic        packet_send,
  input  logic        packet_sent,
  output logic [10:0] packet_length,
  input  logic [3:0]  header_offset,    // payload byte within the 16-byte header
  input  logic [9:0]  body_offset,      // payload byte less 16
  input  logic        header_phase,     // payload byte below 16
  output logic [7:0]  payload_data,     // three cycles after the offset
  output logic        sheet_sent,       // end packet pushed for the first time

  // lookups from the host protocol
  input  logic        query_valid,
  input  logic        query_ack,
  input  logic [15:0] query_sheet,
  input  logic [15:0] query_index,
  output logic        query_done,
  output logic [7:0]  query_status,
  output word_addr_t  query_addr,
  output logic [5:0]  query_records,
  output logic [31:0] query_header [4],
  input  logic        query_release,

  output logic [31:0] records_sent,
  output logic [31:0] ring_writes,
  output logic [31:0] results_lost      // rebuilt end records (31:16), records lost (15:0)
);

  localparam logic [15:0] MAGIC = 16'h4647;
  localparam logic [7:0] OP_RESULT_DATA = 8'h40;
  localparam logic [7:0] OP_RESULT_END  = 8'h41;
  localparam int FLAG_REPEAT     = 0;
  localparam int FLAG_LOST       = 1;
  localparam int FLAG_RENUMBERED = 2;

  localparam logic [7:0] ST_OK          = 8'h00;
  localparam logic [7:0] ST_BAD_ADDRESS = 8'h04;
  localparam logic [7:0] ST_NO_SHEET    = 8'h06;
  localparam logic [7:0] ST_NOT_ENDED   = 8'h07;

  localparam int RING_RECORDS = 4096;    // 0x8000 words per entry

  // Base-4 digits are summed modulo 3 in a tree of small adders, which maps
  // to a few LUT levels where a divider would not.
  function automatic logic [1:0] add3(input logic [1:0] a, input logic [1:0] b);
    logic [2:0] sum = {1'b0, a} + {1'b0, b};
    return (sum >= 3'd3) ? 2'(sum - 3'd3) : sum[1:0];
  endfunction

  function automatic logic [1:0] mod3(input logic [15:0] value);
    logic [1:0] digits [8];
    for (int i = 0; i < 8; i++) digits[i] = (value[2*i +: 2] == 2'd3) ? 2'd0 : value[2*i +: 2];
    return add3(add3(add3(digits[0], digits[1]), add3(digits[2], digits[3])),
                add3(add3(digits[4], digits[5]), add3(digits[6], digits[7])));
  endfunction

  // RING BOOKKEEPING, KEPT UNTIL THE GLOBAL RESET
  logic [2:0]  entry_valid;
  logic [15:0] entry_sheet [3];
  logic [12:0] entry_written [3];        // records in the ring
  logic [2:0]  entry_ended;
  logic [2:0]  entry_acked;
  logic [2:0]  entry_lost;
  logic [2:0]  entry_renumbered;
  logic [15:0] sheet_count;
  logic        sheet_open;
  logic [1:0]  open_entry;
  logic [2:0]  entry_locked;             // a resend is reading the entry
  logic        claimed;                  // a claim, one cycle after its record word
  logic [1:0]  open_tag;                 // sheet tag of the open sheet
  logic [15:0] lost_count, rebuilt_count;

  // PACKET BUFFERS
  // Three packets of 32 records queue for the ring and the wire, so the
  // scheduler waits only when three sealed packets are still queued.
  // Each buffer is split into 16-bit halves of 1,024 words, one DP16KD each.
  // The packer writes only the buffer being filled and the drain reads only
  // sealed ones, so a read never meets a write to its word where the data
  // is used, and no_rw_check drops the collision bypass that would otherwise
  // sit behind the slow RAM output.
  (* no_rw_check *) logic [15:0] packets_high [1024];
  (* no_rw_check *) logic [15:0] packets_low [1024];
  logic [31:0] packet_read;
  logic [9:0]  packet_read_addr;

  // End store: the records of each entry's latest packet, for the repeats.
  // A claim waits while a repeat is pushed, so a repeat never reads a word
  // that the new sheet writes.
  (* no_rw_check *) logic [15:0] end_store_high [1024];
  (* no_rw_check *) logic [15:0] end_store_low [1024];
  logic [31:0] end_read;
  logic [9:0]  end_read_addr;

  typedef struct packed {
    logic [15:0] sheet;
    logic [1:0]  entry;
    logic [12:0] first;             // record index of the first record
    logic [5:0]  records;
    logic        sheet_end;
    logic        renumbered;
  } packet_t;

  packet_t    meta [3];
  logic [2:0] sealed;

  typedef enum logic [3:0] {
    D_IDLE, D_LOAD, D_RING, D_RING_READ, D_RING_WAIT, D_RING_OFFER, D_WRITTEN, D_PUSH, D_FREE,
    D_SETTLE, D_SETTLE_MORE, D_REPEAT
  } drain_t;
  drain_t      drain;
  logic [1:0]  drain_buffer;
  logic        drain_free;

  // PACKER
  logic [1:0]  fill_buffer;
  logic [5:0]  fill_records;
  logic [2:0]  fill_word;
  logic [12:0] fill_first;
  logic        fill_end;
  logic [15:0] end_sheet;
  logic [1:0]  end_entry;             // end_sheet mod 3

  // Decodes of the fill counters are kept as flags beside them, so take and
  // seal are formed from flops only.
  logic record_start;                  // fill_word is 0
  logic record_end;                    // fill_word is 7
  logic seal_armed;                    // fill_end, or fill_records is 31

  wire claim        = res_valid && record_start && !sheet_open;
  logic [1:0] claim_entry;             // sheet_count mod 3, kept with the count

  // Ready does not look at res_valid, to keep the input off the long paths.
  // The claim block is registered into the stall: a lookup compares two
  // cycles after it starts, by when a claim in its first cycle has reached
  // the table. The block reads sheet_open a cycle late, which only matters
  // after an end packet's last word, and that word stalls the next cycle.
  // A repeat holds every claim off from the cycle after its choice until its
  // frame has left. A claim of its entry that gets in before the hold drops
  // the repeat at D_REPEAT, since that sheet has left the ring.
  logic repeat_busy;
  wire claim_block = !sheet_open && (entry_locked[claim_entry] || query_valid || repeat_busy);

  // REBUILT END RECORD
  // A sheet whose own end-of-sheet record was lost in a sys_clk reset is
  // closed with one made here, when a record of another sheet tag waits or
  // when the scheduler has been idle with nothing queued for IDLE_CLOSE_CYCLES.
  // The packer then takes its eight words from here, one per cycle.
  logic        rebuilding;
  logic [16:0] idle_count;
  logic        idle_expired;
  logic [31:0] rebuilt_word;

  // The tag compares of a waiting word are registered, and each is valid for
  // the word still offered in the next cycle because that word was not taken.
  logic tag_match, tag_other;

  wire rebuild_start = !rst && !rebuilding && record_start && sheet_open && !sealed[fill_buffer] &&
                       (tag_other || idle_expired);

  always_comb
    rebuilt_word = record_start ? {RECORD_SHEET_END, 14'd0, sheet_count} : '0;

  always_ff @(posedge clk) begin
    if (rst || rebuilding || !sheet_open || !sched_idle || res_valid || !record_start) begin
      idle_count   <= '0;
      idle_expired <= 1'b0;
    end else if (!idle_expired) begin
      idle_count   <= idle_count + 17'd1;
      idle_expired <= idle_count == 17'(IDLE_CLOSE_CYCLES - 1);
    end
  end

  // No sheet is open only between records, so the claim block needs no
  // record_start term. The tag of a record's first word is compared and
  // registered before the word may be taken, which costs two cycles per
  // record. That hold, the claim block and the sealed buffer are kept as one
  // flop, so take is one LUT of four.
  logic stall;                         // buffer sealed, tag not yet compared, claim blocked or rebuilding
  assign res_ready = !rst && !stall;

  // Every condition is formed from the word and the flags first, and take
  // joins last, so ready is a single level ahead of the packer's enables.
  wire [31:0] in_word     = rebuilding ? rebuilt_word : res_word;
  wire        end_first   = record_start && in_word[31:30] == RECORD_SHEET_END;
  wire        word_last   = (res_last && !rebuilding) || record_end;
  wire        is_end      = fill_end || end_first;           // used only with take
  // A word can seal only as the record's eighth word or as a word marked
  // last, so the seal reads the FIFO's last flag, two word bits and one
  // armed flag besides take.
  wire        take        = (res_valid && res_ready) || rebuilding;
  // The seal and the end of the sheet are decided from flops apart from
  // take. The nets are kept so that synthesis does not fold them back into
  // the take cone, and take reaches the sheet's enables through one LUT.
  (* keep *) wire seal_due = (record_end && seal_armed) ||
                             (res_last && !rebuilding &&
                              (seal_armed || (record_start && res_word[31:30] == RECORD_SHEET_END)));
  (* keep *) wire end_due  = seal_due && is_end;
  (* keep *) wire open_due = claim || end_due;
  wire        seal        = take && seal_due;
  wire        record_done = take && word_last;
  wire        end_word    = take && end_first;
  logic [1:0] next_buffer;                                   // fill_buffer + 1 mod 3

  // STALL
  // A record's last word always stalls the next cycle, in which the sealed
  // bit of the buffer then being filled is read from the flops, so the seal
  // never reaches the stall.
  wire stall_base = rst ? !rst_global && sealed[fill_buffer] || sheet_open
                        : (sealed[fill_buffer] && !(drain_free && drain_buffer == fill_buffer))
                          || rebuild_start || rebuilding;
  wire stall_last = !rst && word_last;
  wire stall_wait = !rst && record_start && sheet_open && !tag_match;
  wire [1:0]  word_entry  = claim ? claim_entry : open_entry;
  wire [15:0] next_count  = end_sheet + 16'd1;

  // Word 4 of an end-of-sheet record is the lost count and flags. The job
  // count of word 1 and the record's index are registered, and the count is
  // formed two cycles before word 4 arrives.
  logic [15:0] end_jobs, end_index, end_lost;
  wire         lost_word = fill_end && fill_word == 3'd4;
  wire         lost_flag = rebuilding || end_lost != 16'd0;
  wire  [31:0] store_word = lost_word ? {rebuilding, lost_flag, 14'd0, end_lost} : in_word;

  always_ff @(posedge clk) begin
    if (take && fill_end && fill_word == 3'd1) begin
      end_jobs  <= in_word[15:0];
      end_index <= 16'(fill_first) + 16'(fill_records);
    end
    end_lost <= (end_jobs > end_index) ? end_jobs - end_index : 16'd0;
  end

  always_ff @(posedge clk) begin
    if (take) begin
      packets_high[{fill_buffer, fill_records[4:0], fill_word}]  <= store_word[31:16];
      packets_low[{fill_buffer, fill_records[4:0], fill_word}]   <= store_word[15:0];
      end_store_high[{word_entry, fill_records[4:0], fill_word}] <= store_word[31:16];
      end_store_low[{word_entry, fill_records[4:0], fill_word}]  <= store_word[15:0];
    end
    packet_read <= {packets_high[packet_read_addr], packets_low[packet_read_addr]};
    end_read    <= {end_store_high[end_read_addr], end_store_low[end_read_addr]};
  end

  always_ff @(posedge clk) begin
    stall     <= stall_base || claim_block || (take ? stall_last : stall_wait);
    tag_match <= res_valid && !take && res_tag == open_tag;
    tag_other <= res_valid && !take && res_tag != open_tag;
  end

  // Sealed packets survive a sys_clk reset and drain after it. The records
  // of the packet being filled are lost, and packing restarts at the same
  // record index, so the packet indices stay dense. The buffer registers
  // clear only in the global reset, which is kept ahead of the seal enable
  // so the flops' reset input does not wait for the seal. A sheet's first
  // record follows its predecessor's end packet, so that seal clears the
  // record index instead of the claim.
  always_ff @(posedge clk) begin
    if (rst && rst_global) begin
      fill_buffer <= '0;
      next_buffer <= 2'd1;
      fill_first  <= '0;
      sealed      <= '0;
    end else if (!rst) begin
      if (seal) begin
        meta[fill_buffer]   <= {sheet_count, open_entry, fill_first, fill_records + 6'd1, is_end,
                                is_end && end_sheet != sheet_count};
        sealed[fill_buffer] <= 1'b1;
        fill_buffer         <= next_buffer;
        next_buffer         <= ~(fill_buffer ^ next_buffer);   // the third buffer
        fill_first          <= is_end ? 13'd0 : fill_first + 13'(fill_records) + 13'd1;
      end
      if (drain_free) sealed[drain_buffer] <= 1'b0;
    end
  end

  logic res_flush_q;
  always_ff @(posedge clk) res_flush_q <= res_flush;

`ifndef SYNTHESIS
  always_ff @(posedge clk)
    if (!rst && res_flush_q && !record_start && !rebuilding && take)
      $error("PARTIAL RECORD: a word was taken in the cycle that drops a partial record");
`endif

  always_ff @(posedge clk) begin
    if (rst) begin
      fill_records <= '0;
      fill_word    <= '0;
      fill_end     <= 1'b0;
      rebuilding   <= 1'b0;
      record_start <= 1'b1;
      record_end   <= 1'b0;
      seal_armed   <= 1'b0;
    end else begin
      if (rebuild_start) rebuilding <= 1'b1;
      if (end_word || (record_done && fill_records == 6'd30)) seal_armed <= 1'b1;
      if (take) begin
        fill_word    <= fill_word + 3'd1;
        record_start <= 1'b0;
        record_end   <= fill_word == 3'd6;
        if (end_word) begin
          fill_end  <= 1'b1;
          end_sheet <= in_word[15:0];
          end_entry <= mod3(in_word[15:0]);
        end
        if (record_done) begin
          fill_word    <= '0;
          fill_records <= fill_records + 6'd1;
          record_start <= 1'b1;
          record_end   <= 1'b0;
        end
      end
      if (seal) begin
        fill_records <= '0;
        fill_end     <= 1'b0;
        seal_armed   <= 1'b0;
        rebuilding   <= 1'b0;
      end
      // PARTIAL RECORD
      // An engine_clk reset flushes the result FIFO, and the words of a
      // record that the packer had already taken then have no rest. The
      // record is dropped: packing goes back to its first word, so the
      // sheet's restart writes it again from there. The flush flag is taken
      // through a flop here, so it stays off the take paths; a flush lasts
      // several cycles and offers no word, so the rewind comes in a cycle
      // without a take (PARTIAL RECORD assertion below). A rebuilt end
      // record comes from the packer itself. An end record cut after its
      // first word also gives back the end flags that word set.
      if (res_flush_q && !record_start && !rebuilding) begin
        fill_word    <= '0;
        record_start <= 1'b1;
        record_end   <= 1'b0;
        if (fill_end) begin
          fill_end   <= 1'b0;
          seal_armed <= fill_records == 6'd31;
        end
      end
    end
  end

  // DRAIN
  logic [8:0]  ring_word;
  logic        repeat_tick;
  logic [17:0] repeat_timer;
  logic [2:0]  repeat_due;
  logic [1:0]  repeat_entry;
  logic        sending_repeat;
  packet_t     current;

  assign drain_free = drain == D_FREE;

  // The drained packet's fields are copied out, to keep the table read off the long paths.
  logic        in_ring;
  logic        ring_last;
  logic        still_owner;           // the entry still holds the packet's sheet
  logic [12:0] written_after;

  // A packet holds 1 to 32 records, so it fits its entry when it starts
  // before the last 32 records or its end in that last group is in range.
  // Only a 6-bit sum is left in front of the flag.
  wire [6:0] tail_end = {2'd0, current.first[4:0]} + {1'b0, current.records};

  always_ff @(posedge clk) begin
    if (drain == D_IDLE) current <= meta[drain_buffer];
    in_ring       <= current.first < 13'(RING_RECORDS - 32)
                  || current.first < 13'(RING_RECORDS) && tail_end <= 7'd32;
    ring_last     <= ring_word + 9'd1 == {current.records, 3'b000};
    still_owner   <= entry_sheet[current.entry] == current.sheet;
    written_after <= current.first + 13'(current.records);
  end

  // Oldest due entry first, by distance behind the sheet count. The ages are
  // registered, and the choice one cycle later, because repeats are not urgent.
  // The choice is taken only while the due set still equals the one it was
  // made from. Otherwise a tick that makes several entries due at once would
  // send entry 2 first, chosen from the empty set of the cycle before.
  logic [15:0] age [3];
  logic [1:0]  oldest;
  logic [2:0]  oldest_due;               // due set that oldest was chosen from

  wire repeat_chosen = repeat_due[oldest] && oldest_due == repeat_due;

  always_ff @(posedge clk) begin
    for (int e = 0; e < 3; e++) age[e] <= sheet_count - entry_sheet[e];
    oldest_due <= repeat_due;
    if (repeat_due[0] && (!repeat_due[1] || age[0] >= age[1]) && (!repeat_due[2] || age[0] >= age[2]))
      oldest <= 2'd0;
    else if (repeat_due[1] && (!repeat_due[2] || age[1] >= age[2]))
      oldest <= 2'd1;
    else
      oldest <= 2'd2;
  end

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
      if (rst_global) drain_buffer <= '0;
      packet_send    <= 1'b0;
      ring_cmd_valid <= 1'b0;
      ring_wr_valid  <= 1'b0;
      sheet_sent     <= 1'b0;
      repeat_due     <= '0;
      repeat_busy    <= 1'b0;
      sending_repeat <= 1'b0;
      records_sent   <= '0;
      ring_writes    <= '0;
    end else begin
      sheet_sent <= 1'b0;
      repeat_due <= (repeat_due | (repeat_tick ? entry_valid & entry_ended : 3'b000)) & entry_ended & ~entry_acked;

      case (drain)
        D_IDLE:
          if (sealed[drain_buffer]) begin
            sending_repeat <= 1'b0;
            drain          <= D_LOAD;
          end else if (repeat_chosen) begin
            repeat_entry             <= oldest;
            sending_repeat           <= 1'b1;
            repeat_due[oldest]       <= 1'b0;
            if (session != 16'd0) begin
              repeat_busy <= 1'b1;
              drain       <= D_SETTLE;
            end
          end

        D_LOAD: drain <= D_RING;

        D_RING:
          if (!in_ring) begin
            drain <= D_WRITTEN;
          end else begin
            ring_cmd_valid <= 1'b1;
            ring_cmd.write <= 1'b1;
            ring_cmd.addr  <= RING_BASE + {6'd0, current.entry, 15'd0} + {7'd0, current.first, 3'd0};
            ring_cmd.len   <= {1'b0, current.records, 3'b000};
            ring_word      <= '0;
            if (ring_cmd_valid && ring_cmd_ready) begin
              ring_cmd_valid <= 1'b0;
              drain          <= D_RING_READ;
            end
          end

        D_RING_READ: drain <= D_RING_WAIT;

        D_RING_WAIT: drain <= D_RING_OFFER;

        D_RING_OFFER: begin
          ring_wr_valid <= 1'b1;
          ring_wr_data  <= packet_read;
          if (ring_wr_valid && ring_wr_ready) begin
            ring_wr_valid <= 1'b0;
            ring_word     <= ring_word + 9'd1;
            if (ring_last) begin
              ring_writes <= ring_writes + 32'(current.records);
              drain       <= D_WRITTEN;
            end else begin
              drain <= D_RING_READ;
            end
          end
        end

        D_WRITTEN: drain <= drain_t'((session != 16'd0) ? D_PUSH : D_FREE);

        D_PUSH: begin
          packet_send <= 1'b1;
          if (packet_send && packet_sent) begin
            packet_send  <= 1'b0;
            records_sent <= records_sent + 32'(current.records);
            sheet_sent   <= current.sheet_end;
            drain        <= D_FREE;
          end
        end

        D_FREE: begin
          drain_buffer <= (drain_buffer == 2'd2) ? 2'd0 : drain_buffer + 2'd1;
          drain        <= D_IDLE;
        end

        D_SETTLE: drain <= D_SETTLE_MORE;

        D_SETTLE_MORE: drain <= D_REPEAT;

        // A claim taken up to the cycle after the choice has cleared the
        // entry's ended bit by now.
        D_REPEAT:
          if (!packet_send && !entry_ended[repeat_entry]) begin
            repeat_busy <= 1'b0;
            drain       <= D_IDLE;
          end else begin
            packet_send <= 1'b1;
            if (packet_send && packet_sent) begin
              packet_send <= 1'b0;
              repeat_busy <= 1'b0;
              drain       <= D_IDLE;
            end
          end

        default: drain <= D_IDLE;
      endcase
    end
  end

  // BOOKKEEPING
  // A new sheet opens at its claim and closes with its end packet's seal,
  // and the later wins when both fall on one word.
  always_ff @(posedge clk)
    if (rst_global)                    sheet_open <= 1'b0;
    else if (!rst && take && open_due) sheet_open <= !end_due;

  logic       query_stage;
  logic [1:0] query_entry;

  always_ff @(posedge clk) begin
    if (rst_global) begin
      entry_valid      <= '0;
      entry_ended      <= '0;
      entry_acked      <= '0;
      entry_lost       <= '0;
      entry_renumbered <= '0;
      sheet_count      <= '0;
      claim_entry      <= '0;
      claimed          <= 1'b0;
      open_entry       <= '0;
      open_tag         <= '0;
      lost_count       <= '0;
      rebuilt_count    <= '0;
      for (int e = 0; e < 3; e++) begin
        entry_sheet[e]   <= '0;
        entry_written[e] <= '0;
      end
    end else if (!rst) begin
      // The first record of a new sheet claims the entry. The table follows
      // one cycle later, which no reader can see: lookups hold claims off,
      // and the drain reaches the entry only after a whole record.
      claimed <= take && claim;
      if (take && claim) begin
        open_entry <= claim_entry;
        open_tag   <= res_tag;
      end
      if (take && lost_word) begin
        entry_lost[open_entry] <= lost_flag;
        lost_count             <= lost_count + end_lost;
        if (rebuilding) rebuilt_count <= rebuilt_count + 16'd1;
      end
      if (claimed) begin
        entry_valid[open_entry]      <= 1'b1;
        entry_sheet[open_entry]      <= sheet_count;
        entry_written[open_entry]    <= '0;
        entry_ended[open_entry]      <= 1'b0;
        entry_acked[open_entry]      <= 1'b0;
        entry_lost[open_entry]       <= 1'b0;
        entry_renumbered[open_entry] <= 1'b0;
      end
      if (take && end_due) begin
        sheet_count <= next_count;
        claim_entry <= add3(end_entry, 2'd1);
      end

      if (drain == D_WRITTEN && still_owner && in_ring) begin
        entry_written[current.entry] <= written_after;
        if (current.sheet_end) begin
          entry_ended[current.entry]      <= 1'b1;
          entry_renumbered[current.entry] <= current.renumbered;
        end
      end

      if (query_done && query_ack && query_status == ST_OK) entry_acked[query_entry] <= 1'b1;
    end
  end

  assign results_lost = {rebuilt_count, lost_count};

  // FRAME PAYLOAD
  // A 16-byte header, then the records, every word most significant byte first.
  logic [15:0] send_sheet;
  logic [15:0] send_index;
  logic [5:0]  send_records;
  logic        send_end;
  logic [7:0]  send_flags;
  logic [12:0] repeat_written;

  assign repeat_written = entry_written[repeat_entry];

  // Header fields are registered, steady while a packet is pushed.
  logic [15:0] send_packets;
  logic [7:0]  repeat_index;
  assign repeat_index = 8'((repeat_written - 13'd1) >> 5);

  always_ff @(posedge clk) begin
    if (sending_repeat) begin
      send_sheet   <= entry_sheet[repeat_entry];
      send_index   <= {8'd0, repeat_index};
      send_records <= 6'(repeat_written - {repeat_index, 5'd0});
      send_end     <= 1'b1;
      send_flags   <= {5'd0, entry_renumbered[repeat_entry], entry_lost[repeat_entry], 1'b1};
    end else begin
      send_sheet   <= current.sheet;
      send_index   <= 16'(current.first >> 5);
      send_records <= current.records;
      send_end     <= current.sheet_end;
      send_flags   <= {5'd0, current.sheet_end && current.renumbered,
                       current.sheet_end && entry_lost[current.entry], 1'b0};
    end
    send_packets <= send_end ? send_index + 16'd1 : 16'd0;
  end

  assign packet_length = 11'd16 + {send_records, 5'b00000};

  wire  [9:0]  record_offset = body_offset;
  logic [7:0]  header_byte;
  logic [7:0]  header_hold;
  logic        select_hold;
  logic [1:0]  lane_hold;

  always_comb
    case (header_offset)
      4'd0:  header_byte = MAGIC[15:8];
      4'd1:  header_byte = MAGIC[7:0];
      4'd2:  header_byte = session[15:8];
      4'd3:  header_byte = session[7:0];
      4'd4:  header_byte = send_sheet[15:8];
      4'd5:  header_byte = send_sheet[7:0];
      4'd6:  header_byte = send_end ? OP_RESULT_END : OP_RESULT_DATA;
      4'd7:  header_byte = send_flags;
      4'd8:  header_byte = 8'h00;
      4'd9:  header_byte = {2'b00, send_records};
      4'd10: header_byte = 8'h00;
      4'd11: header_byte = epoch;
      4'd12: header_byte = send_index[15:8];
      4'd13: header_byte = send_index[7:0];
      4'd14: header_byte = send_packets[15:8];
      default: header_byte = send_packets[7:0];
    endcase

  assign packet_read_addr = (drain == D_RING_READ || drain == D_RING_WAIT || drain == D_RING_OFFER)
                          ? {drain_buffer, ring_word[7:0]} : {drain_buffer, record_offset[9:2]};
  assign end_read_addr    = {repeat_entry, record_offset[9:2]};

  // Three stages: RAM read, RAM output register, byte select. The block RAM
  // output is slow, so nothing but a register follows it.
  logic [7:0]  header_late;
  logic        select_late;
  logic [1:0]  lane_late;
  logic [31:0] packet_late;
  logic [31:0] end_late;
  logic        repeat_late;

  always_ff @(posedge clk) begin
    header_hold  <= header_byte;
    select_hold  <= header_phase;
    lane_hold    <= ~record_offset[1:0];
    header_late  <= header_hold;
    select_late  <= select_hold;
    lane_late    <= lane_hold;
    packet_late  <= packet_read;
    end_late     <= end_read;
    repeat_late  <= sending_repeat;
    payload_data <= select_late ? header_late
                  : repeat_late ? end_late[{lane_late, 3'b000} +: 8] : packet_late[{lane_late, 3'b000} +: 8];
  end

  // LOOKUPS
  // A lookup takes three cycles: entry, compares, answer. Claims wait while
  // a lookup is pending, and the lock against a new claim is set with the
  // answer, so a resend never reads records of two sheets.
  logic        query_compare, sheet_match, full_packet, end_exact, started, ended_seen;
  logic [5:0]  remaining;

  // The packet's end record is summed in the entry stage, so the compares
  // start from registers.
  logic [21:0] packet_end;
  wire  [12:0] written = entry_written[query_entry];

  always_ff @(posedge clk) begin
    query_entry <= mod3(query_sheet);
    packet_end  <= {1'b0, query_index, 5'd0} + 22'd32;
    sheet_match <= entry_valid[query_entry] && entry_sheet[query_entry] == query_sheet;
    full_packet <= packet_end <= {9'd0, written};
    end_exact   <= packet_end == {9'd0, written};
    started     <= {1'b0, query_index, 5'd0} < {9'd0, written};
    ended_seen  <= entry_ended[query_entry];
    remaining   <= 6'(written - {query_index[7:0], 5'd0});
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      query_stage   <= 1'b0;
      query_compare <= 1'b0;
      query_done    <= 1'b0;
      entry_locked  <= '0;
    end else begin
      query_done    <= 1'b0;
      query_stage   <= query_valid && !query_stage && !query_compare && !query_done;
      query_compare <= query_stage;
      if (query_release) entry_locked <= '0;
      if (query_compare) begin
        query_done      <= 1'b1;
        query_addr      <= RING_BASE + {6'd0, query_entry, 15'd0} + {8'd0, query_index[6:0], 8'd0};
        query_records   <= 6'd32;
        query_header[0] <= {MAGIC, session};
        query_header[1] <= {entry_sheet[query_entry], OP_RESULT_DATA, 8'h00};
        query_header[2] <= {16'd32, 8'h00, epoch};
        query_header[3] <= {query_index, 16'd0};
        if (!sheet_match) begin
          query_status <= ST_NO_SHEET;
        end else if (query_ack) begin
          query_status <= ended_seen ? ST_OK : ST_NOT_ENDED;
        end else if (full_packet && !(ended_seen && end_exact)) begin
          query_status              <= ST_OK;
          entry_locked[query_entry] <= 1'b1;
        end else if (ended_seen && started) begin
          // The end packet: the records after the last full 32.
          query_status              <= ST_OK;
          entry_locked[query_entry] <= 1'b1;
          query_records   <= remaining;
          query_header[1] <= {entry_sheet[query_entry], OP_RESULT_END, 5'd0,
                              entry_renumbered[query_entry], entry_lost[query_entry], 1'b0};
          query_header[2] <= {10'd0, remaining, 8'h00, epoch};
          query_header[3] <= {query_index, query_index + 16'd1};
        end else begin
          query_status <= ended_seen ? ST_BAD_ADDRESS : ST_NOT_ENDED;
        end
      end
    end
  end

endmodule
