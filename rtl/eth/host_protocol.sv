// Host protocol request pipeline: parse, commit, execute, finish and transmit, with the stored response.
module host_protocol
  import fg_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_global,

  // request datagram at the head of the receive buffer
  input  logic        request_valid,
  input  logic [47:0] request_mac,
  input  logic [31:0] request_ip,
  input  logic [15:0] request_port,
  input  logic [10:0] request_length,
  output logic        request_release,
  output logic [10:0] request_offset,   // frame byte, data two cycles later
  input  logic [7:0]  request_data,

  // current session and the host that opened it
  output logic [15:0] session,
  output logic [47:0] host_mac,
  output logic [31:0] host_ip,
  output logic [15:0] host_port,
  output logic [7:0]  epoch,

  // response frame
  output logic        response_send,
  input  logic        response_sent,
  output logic [47:0] response_mac,
  output logic [31:0] response_ip,
  output logic [15:0] response_port,
  output logic [10:0] response_length,
  input  logic [3:0]  header_offset,    // payload byte within the 16-byte header
  input  logic [10:0] body_offset,      // payload byte less 16
  input  logic        header_phase,     // payload byte below 16
  output logic [7:0]  payload_data,     // three cycles after the offset

  // register port
  output logic        reg_req_valid,
  input  logic        reg_req_ready,
  output logic        reg_req_write,
  output logic [15:0] reg_req_addr,
  output logic [31:0] reg_req_wdata,
  input  logic        reg_resp_valid,
  input  logic [31:0] reg_resp_rdata,

  // host memory ports, bit 0 channel 0
  output logic [1:0]  mem_cmd_valid,
  input  logic [1:0]  mem_cmd_ready,
  output mem_cmd_t    mem_cmd,
  output logic [1:0]  mem_wr_valid,
  input  logic [1:0]  mem_wr_ready,
  output logic [31:0] mem_wr_data,
  input  logic [1:0]  mem_rd_valid,
  input  logic [1:0][31:0] mem_rd_data,
  input  logic [1:0]  mem_rd_last,
  input  logic [1:0]  table_live,       // job table buffers in use by a sheet, synchronized
  output logic        table_refused,    // pulse per MEM_WRITE refused with TABLE_LIVE

  // result ring lookups
  output logic        query_valid,
  output logic        query_ack,        // 1 acknowledge the sheet, 0 find a packet
  output logic [15:0] query_sheet,
  output logic [15:0] query_index,
  input  logic        query_done,
  input  logic [7:0]  query_status,
  input  word_addr_t  query_addr,
  input  logic [5:0]  query_records,
  input  logic [31:0] query_header [4], // packet header words as pushed
  output logic        query_release,    // ring read finished

  output logic        busy
);

  // OPCODES AND STATUS
  localparam logic [15:0] MAGIC = 16'h4647;
  localparam logic [7:0] OP_OPEN_SESSION  = 8'h01;
  localparam logic [7:0] OP_REG_READ      = 8'h02;
  localparam logic [7:0] OP_REG_WRITE     = 8'h03;
  localparam logic [7:0] OP_MEM_WRITE     = 8'h04;
  localparam logic [7:0] OP_MEM_READ      = 8'h05;
  localparam logic [7:0] OP_RESULT_RESEND = 8'h06;
  localparam logic [7:0] OP_RESULT_ACK    = 8'h07;

  localparam logic [7:0] ST_OK          = 8'h00;
  localparam logic [7:0] ST_BAD_SESSION = 8'h01;
  localparam logic [7:0] ST_BAD_OPCODE  = 8'h02;
  localparam logic [7:0] ST_BAD_LENGTH  = 8'h03;
  localparam logic [7:0] ST_BAD_ADDRESS = 8'h04;
  localparam logic [7:0] ST_INTERRUPTED = 8'h05;
  localparam logic [7:0] ST_TABLE_LIVE  = 8'h08;

  localparam int HEADER_BYTES = 16;
  localparam int FETCH_BYTES  = 20;     // header and the first payload word

  // REPLAY STATE, KEPT UNTIL THE GLOBAL RESET
  logic [15:0] last_sequence;
  logic        stored_valid;
  logic [7:0]  stored_opcode;
  logic [7:0]  stored_flags;
  logic [31:0] stored_address;
  logic [7:0]  stored_status;
  logic [8:0]  stored_words;
  logic        rst_seen;
  logic        cold_tail;               // sys_clk reset still held from the global reset

  // REQUEST
  typedef enum logic [4:0] {
    IDLE, FETCH, DECIDE, COMMIT, EXECUTE, REG_ISSUE, REG_WAIT, MEM_ISSUE, MEM_FETCH, MEM_WAIT, MEM_OFFER,
    MEM_NEXT, READ_WAIT, QUERY, RING_HEADER, RING_ISSUE, FINISH, SEND, DEFER_ISSUE, DEFER_WAIT,
    WAIT_RESET, DROP
  } state_t;

  // One-hot, so each state's decode is a single flop in the wide enables.
  (* fsm_encoding = "one-hot" *) state_t state;

  logic [7:0]  head [FETCH_BYTES];
  logic [4:0]  fetch_count;
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [15:0] peer_port;
  logic [10:0] peer_length;

  wire [15:0] req_magic   = {head[0], head[1]};
  wire [15:0] req_session = {head[2], head[3]};
  wire [15:0] req_seq     = {head[4], head[5]};
  wire [7:0]  opcode      = head[6];
  wire [7:0]  flags       = head[7];
  wire [15:0] req_length  = {head[8], head[9]};
  wire [15:0] req_zero    = {head[10], head[11]};
  wire [31:0] req_address = {head[12], head[13], head[14], head[15]};
  wire [31:0] first_word  = {head[16], head[17], head[18], head[19]};

  // Registered: the last number moves only in commit, long before the next decide.
  logic [15:0] next_sequence;
  always_ff @(posedge clk) next_sequence <= last_sequence + 16'd1;

  // The decide conditions are registered. The header bytes they read are in
  // place several cycles before decide, and session and sequence state move
  // only in commit, which no decide follows within a fetch.
  logic decide_drop, decide_refuse, decide_commit, decide_replay;

  always_ff @(posedge clk) begin
    decide_drop   <= peer_length < 11'(HEADER_BYTES) || req_magic != MAGIC;
    decide_refuse <= req_session == 16'd0 || req_session != session && opcode != OP_OPEN_SESSION;
    decide_commit <= opcode == OP_OPEN_SESSION && req_session != session || req_seq == next_sequence;
    decide_replay <= req_seq == last_sequence && stored_valid;
  end

  // Registers that the bridge itself depends on are written after the response has left.
  wire deferred_register = req_address[15:0] == 16'h000C || req_address[15:0] == 16'h0500
                        || req_address[15:0] == 16'h0504 || req_address[15:0] == 16'h0508
                        || req_address[15:0] == 16'h050C;

  // CHECKS, first match of opcode, length and address
  logic [8:0]  payload_words;
  logic [8:0]  payload_words_held;
  logic [10:0] expected_length;        // registered, from the decide cycle on

  // Two registered steps, since the opcode and length bytes are in place
  // about ten cycles before decide. The memory span is summed ahead as well,
  // and a length over 256 fails the length check first, so the sum does not
  // wrap where it counts.
  logic span_ok;

  always_ff @(posedge clk) begin
    payload_words_held <= payload_words;
    expected_length    <= 11'(HEADER_BYTES) + {payload_words_held, 2'b00};
    span_ok            <= {1'b0, req_address[8:0]} + req_length[9:0] <= 10'd512;
  end

  logic       length_ok, address_ok;

  always_comb begin
    payload_words = '0;
    length_ok     = 1'b0;
    address_ok    = 1'b0;
    case (opcode)
      OP_OPEN_SESSION: begin
        length_ok  = req_length == 16'd0;
        address_ok = req_address == 32'd0 && flags == 8'd0;
      end
      OP_REG_READ, OP_REG_WRITE: begin
        payload_words = (opcode == OP_REG_WRITE) ? 9'd1 : 9'd0;
        length_ok     = req_length == 16'd1;
        address_ok    = req_address[31:16] == 16'd0 && req_address[1:0] == 2'd0 && flags == 8'd0;
      end
      OP_MEM_WRITE, OP_MEM_READ: begin
        payload_words = (opcode == OP_MEM_WRITE) ? req_length[8:0] : 9'd0;
        length_ok     = req_length != 16'd0 && req_length <= 16'd256;
        address_ok    = req_address[31:WORD_ADDR_BITS] == '0 && flags[7:2] == 6'd0
                     && (opcode == OP_MEM_WRITE ? flags[1:0] != 2'b00
                                                : flags[1:0] == 2'b01 || flags[1:0] == 2'b10)
                     && span_ok;
      end
      OP_RESULT_RESEND: begin
        length_ok  = req_length == 16'd0;
        address_ok = flags == 8'd0;
      end
      OP_RESULT_ACK: begin
        length_ok  = req_length == 16'd0;
        address_ok = req_address[15:0] == 16'd0 && flags == 8'd0;
      end
      default: ;
    endcase
    length_ok  = length_ok && peer_length == expected_length;
    address_ok = address_ok && req_zero == 16'd0;
  end

  wire opcode_ok = opcode >= OP_OPEN_SESSION && opcode <= OP_RESULT_ACK;

  // The header is steady from the decide cycle on, so the checks are taken
  // from registers in execute, two cycles later.
  logic opcode_good, length_good, address_good, deferred;
  logic is_reg_read, is_reg_write, is_mem_write, is_resend, is_ack;   // opcode decodes
  logic table_blocked;                  // the request's job table buffer is live
  logic table_buffer;

  // A request never crosses a 512-word line slot, so it lies in one job
  // table buffer or none: 0x400000 to 0x41FFFF is buffer 0, up to 0x43FFFF 1.
  // The live flag is taken with the decode, so execute reads one flop and the
  // flag's sample is a cycle older than execute.
  assign table_buffer = req_address[17];

  always_ff @(posedge clk) begin
    table_blocked <= req_address[WORD_ADDR_BITS-1:18] == 5'b10000 && table_live[table_buffer];
    opcode_good  <= opcode_ok;
    length_good  <= length_ok;
    address_good <= address_ok;
    deferred     <= deferred_register;
    is_reg_read  <= opcode == OP_REG_READ;
    is_reg_write <= opcode == OP_REG_WRITE;
    is_mem_write <= opcode == OP_MEM_WRITE;
    is_resend    <= opcode == OP_RESULT_RESEND;
    is_ack       <= opcode == OP_RESULT_ACK;
  end

  // STORED PAYLOAD
  // Up to 4 + 8 x 32 words, kept through a sys_clk reset. Words are written
  // in execute and read in transmit, never in the same cycle.
  (* no_rw_check *) logic [31:0] response_words [512];
  logic        word_write;
  logic [8:0]  word_addr;
  logic [31:0] word_data;
  logic [8:0]  word_read_addr;
  logic [31:0] word_read;

  always_ff @(posedge clk) begin
    if (word_write) response_words[word_addr] <= word_data;
    word_read <= response_words[word_read_addr];
  end

  // PIPELINE
  logic [1:0]  channel_left;
  logic        channel;
  logic [8:0]  word_count;
  logic [1:0]  byte_count;
  logic [23:0] word_build;
  logic [7:0]  status;
  logic        reply_stored;             // send the stored response, else a BAD_SESSION answer
  logic [31:0] packet_header [4];
  logic        last_word;              // the word in hand is the request's last
  logic        defer_pending;
  logic [15:0] defer_addr;
  logic [31:0] defer_data;

  // Commit writes every field in one edge from the registered COMMIT state,
  // and a sys_clk reset in that edge stops all of them.
  always_ff @(posedge clk) begin
    if (rst_global) begin
      session        <= '0;
      last_sequence  <= '0;
      stored_valid   <= 1'b0;
      stored_opcode  <= '0;
      stored_flags   <= '0;
      stored_address <= '0;
      stored_status  <= '0;
      stored_words   <= '0;
      host_mac       <= '0;
      host_ip        <= '0;
      host_port      <= '0;
    end else if (!rst && state == COMMIT) begin
      session        <= req_session;
      last_sequence  <= req_seq;
      stored_valid   <= 1'b1;
      stored_opcode  <= opcode;
      stored_flags   <= flags;
      stored_address <= req_address;
      stored_status  <= ST_INTERRUPTED;
      stored_words   <= '0;
      if (opcode == OP_OPEN_SESSION) begin
        host_mac  <= peer_mac;
        host_ip   <= peer_ip;
        host_port <= peer_port;
      end
    end else if (!rst && state == FINISH) begin
      stored_status <= status;
      stored_words  <= (status == ST_OK && !is_mem_write) ? word_count : 9'd0;
    end
  end

  // Every stored word goes to the current word count, so address and data
  // are loaded each cycle and only the write strobe is conditional.
  always_ff @(posedge clk) begin
    word_addr <= word_count;
    if (state == RING_HEADER)   word_data <= packet_header[word_count[1:0]];
    else if (state == REG_WAIT) word_data <= reg_resp_rdata;
    else                        word_data <= mem_rd_data[channel];
  end

  // WORD COUNT
  // The count is cleared by a state flop alone, not by a handshake, so no
  // ready of the arbiter or the register crossing reaches its reset. It is
  // cleared through MEM_ISSUE, where nothing reads it, and a memory write's
  // count is not stored, where the handshake used to clear it.
  wire word_step = (state == RING_HEADER)
                || (state == READ_WAIT && mem_rd_valid[channel])
                || (state == MEM_NEXT && |(mem_wr_valid & mem_wr_ready))
                || (state == REG_WAIT && reg_resp_valid && is_reg_read);

  always_ff @(posedge clk)
    if (!rst) begin
      if (state == DECIDE || state == MEM_ISSUE) word_count <= '0;
      else if (word_step)                        word_count <= word_count + 9'd1;
    end

  // Compared ahead, since a word is offered at least four cycles after the count moves.
  always_ff @(posedge clk) last_word <= word_count + 9'd1 == req_length[8:0];

  // The epoch moves in the first cycle after a sys_clk reset. The domain
  // reset can end a few cycles after the global one, so the end of the
  // reset that the global reset started is not counted.
  always_ff @(posedge clk) begin
    if (rst_global) begin
      epoch     <= '0;
      rst_seen  <= 1'b0;
      cold_tail <= 1'b1;
    end else begin
      rst_seen <= rst;
      if (!rst) cold_tail <= 1'b0;
      if (rst_seen && !rst && !cold_tail) epoch <= epoch + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= IDLE;
      request_release <= 1'b0;
      reg_req_valid   <= 1'b0;
      mem_cmd_valid   <= '0;
      mem_wr_valid    <= '0;
      query_valid     <= 1'b0;
      query_release   <= 1'b0;
      table_refused   <= 1'b0;
      response_send   <= 1'b0;
      defer_pending   <= 1'b0;
      word_write      <= 1'b0;
      fetch_count     <= '0;
    end else begin
      request_release <= 1'b0;
      query_release   <= 1'b0;
      word_write      <= 1'b0;
      table_refused   <= 1'b0;

      case (state)
        // PARSE
        IDLE:
          if (request_valid && !request_release) begin
            state       <= FETCH;
            fetch_count <= '0;
            peer_mac    <= request_mac;
            peer_ip     <= request_ip;
            peer_port   <= request_port;
            peer_length <= request_length;
          end

        FETCH: begin
          fetch_count <= fetch_count + 5'd1;
          if (fetch_count >= 5'd2) head[fetch_count - 5'd2] <= request_data;
          if (fetch_count == 5'(FETCH_BYTES + 1)) state <= DECIDE;
        end

        DECIDE: begin
          reply_stored <= 1'b1;
          if (decide_drop) begin
            state <= DROP;
          end else if (decide_refuse) begin
            reply_stored    <= 1'b0;
            request_release <= 1'b1;
            state           <= SEND;
          end else if (decide_commit) begin
            state <= COMMIT;
          end else if (decide_replay) begin
            request_release <= 1'b1;
            state           <= SEND;
          end else begin
            state <= DROP;
          end
        end

        COMMIT: state <= EXECUTE;

        // EXECUTE
        EXECUTE: begin
          request_release <= !is_mem_write || !opcode_good || !length_good || !address_good
                             || table_blocked;
          status          <= ST_OK;
          if (!opcode_good) begin
            status <= ST_BAD_OPCODE;
            state  <= FINISH;
          end else if (!length_good) begin
            status <= ST_BAD_LENGTH;
            state  <= FINISH;
          end else if (!address_good) begin
            status <= ST_BAD_ADDRESS;
            state  <= FINISH;
          end else if (is_mem_write && table_blocked) begin
            status        <= ST_TABLE_LIVE;
            table_refused <= 1'b1;
            state         <= FINISH;
          end else begin
            case (opcode)
              OP_REG_READ: state <= REG_ISSUE;
              OP_REG_WRITE:
                if (deferred) begin
                  defer_addr <= req_address[15:0];
                  defer_data <= first_word;
                  state      <= FINISH;
                end else begin
                  state <= REG_ISSUE;
                end
              OP_MEM_WRITE, OP_MEM_READ: begin
                channel_left <= flags[1:0];
                state        <= MEM_ISSUE;
              end
              OP_RESULT_RESEND, OP_RESULT_ACK: state <= QUERY;
              default: state <= FINISH;
            endcase
          end
        end

        REG_ISSUE: begin
          reg_req_valid <= 1'b1;
          reg_req_write <= is_reg_write;
          reg_req_addr  <= req_address[15:0];
          reg_req_wdata <= first_word;
          if (reg_req_valid && reg_req_ready) begin
            reg_req_valid <= 1'b0;
            state         <= REG_WAIT;
          end
        end

        REG_WAIT:
          if (reg_resp_valid) begin
            if (is_reg_read) word_write <= 1'b1;
            state <= FINISH;
          end

        // Channel 0 first when both are written.
        MEM_ISSUE: begin
          channel       <= !channel_left[0];
          mem_cmd.write <= is_mem_write;
          mem_cmd.addr  <= req_address[WORD_ADDR_BITS-1:0];
          mem_cmd.len   <= req_length[9:0];
          mem_cmd_valid <= channel_left[0] ? 2'b01 : 2'b10;
          if (|(mem_cmd_valid & mem_cmd_ready)) begin
            mem_cmd_valid <= '0;
            channel_left  <= channel_left & ~mem_cmd_valid;
            byte_count    <= '0;
            if (mem_cmd.write) state <= MEM_FETCH;
            else               state <= READ_WAIT;
          end
        end

        // Four payload bytes, most significant first, two cycles of read latency.
        MEM_FETCH: begin
          byte_count  <= byte_count + 2'd1;
          if (byte_count == 2'd3) state <= MEM_WAIT;
        end

        MEM_WAIT: state <= MEM_OFFER;

        MEM_OFFER: begin
          mem_wr_valid <= channel ? 2'b10 : 2'b01;
          mem_wr_data  <= {word_build, request_data};
          state        <= MEM_NEXT;
        end

        MEM_NEXT:
          if (|(mem_wr_valid & mem_wr_ready)) begin
            mem_wr_valid <= '0;
            if (last_word) begin
              if (channel_left != 2'b00) begin
                state <= MEM_ISSUE;
              end else begin
                request_release <= 1'b1;
                state           <= FINISH;
              end
            end else begin
              state <= MEM_FETCH;
            end
          end

        READ_WAIT:
          if (mem_rd_valid[channel]) begin
            word_write <= 1'b1;
            if (mem_rd_last[channel]) begin
              query_release <= is_resend;
              state         <= FINISH;
            end
          end

        // RESULT RING
        QUERY: begin
          query_valid <= 1'b1;
          query_ack   <= is_ack;
          query_sheet <= req_address[31:16];
          query_index <= req_address[15:0];
          if (query_valid && query_done) begin
            query_valid   <= 1'b0;
            status        <= query_status;
            for (int i = 0; i < 4; i++) packet_header[i] <= query_header[i];
            if (query_status != ST_OK || is_ack) begin
              state <= FINISH;
            end else begin
              mem_cmd.write <= 1'b0;
              mem_cmd.addr  <= query_addr;
              mem_cmd.len   <= {1'b0, query_records, 3'b000};
              channel       <= 1'b0;
              state         <= RING_HEADER;
            end
          end
        end

        // The packet header goes first, then the records read from the ring.
        RING_HEADER: begin
          word_write <= 1'b1;
          if (word_count == 9'd3) state <= RING_ISSUE;
        end

        RING_ISSUE: begin
          mem_cmd_valid <= 2'b01;
          if (mem_cmd_valid[0] && mem_cmd_ready[0]) begin
            mem_cmd_valid <= '0;
            state         <= READ_WAIT;
          end
        end

        FINISH: begin
          defer_pending <= is_reg_write && deferred && status == ST_OK;
          state         <= SEND;
        end

        // TRANSMIT
        SEND: begin
          response_send <= 1'b1;
          if (response_send && response_sent) begin
            response_send <= 1'b0;
            state         <= state_t'(defer_pending ? DEFER_ISSUE : IDLE);
          end
        end

        // Deferred register write, once the response has left.
        DEFER_ISSUE: begin
          reg_req_valid <= 1'b1;
          reg_req_write <= 1'b1;
          reg_req_addr  <= defer_addr;
          reg_req_wdata <= defer_data;
          if (reg_req_valid && reg_req_ready) begin
            reg_req_valid <= 1'b0;
            state         <= DEFER_WAIT;
          end
        end

        DEFER_WAIT:
          if (reg_resp_valid) begin
            defer_pending <= 1'b0;
            // Parse stays stalled until a requested sys_clk reset arrives.
            state <= state_t'((defer_addr == 16'h000C && defer_data[2]) ? WAIT_RESET : IDLE);
          end

        WAIT_RESET: ;

        DROP: begin
          request_release <= 1'b1;
          state           <= IDLE;
        end

        default: state <= IDLE;
      endcase

      if (state == MEM_FETCH && byte_count >= 2'd2 || state == MEM_WAIT)
        word_build <= {word_build[15:0], request_data};
    end
  end

  // Offsets count from the destination address; the UDP payload starts at byte 42.
  always_ff @(posedge clk)
    if (state == IDLE)
      request_offset <= 11'd42;
    else if (state == FETCH || state == MEM_FETCH)
      request_offset <= request_offset + 11'd1;
    else if (state == MEM_ISSUE && |(mem_cmd_valid & mem_cmd_ready))
      request_offset <= 11'd58;

  // RESPONSE FRAME
  // A BAD_SESSION answer is built from the request and never stored.
  wire [15:0] send_session  = reply_stored ? session : req_session;
  wire [15:0] send_sequence = reply_stored ? last_sequence : req_seq;
  wire [7:0]  send_opcode   = reply_stored ? stored_opcode : opcode;
  wire [7:0]  send_flags    = reply_stored ? stored_flags : flags;
  wire [8:0]  send_words    = reply_stored ? stored_words : 9'd0;
  wire [7:0]  send_status   = reply_stored ? stored_status : ST_BAD_SESSION;
  wire [31:0] send_address  = reply_stored ? stored_address : req_address;

  assign response_mac    = peer_mac;
  assign response_ip     = peer_ip;
  assign response_port   = peer_port;
  always_ff @(posedge clk) response_length <= 11'(HEADER_BYTES) + {send_words, 2'b00};

  logic [7:0]  header_byte;
  logic [7:0]  header_hold;
  logic        select_hold;
  logic [1:0]  lane_hold;              // byte lane, 3 is sent first
  wire  [10:0] data_offset = body_offset;

  always_comb begin
    case (header_offset)
      4'd0:  header_byte = MAGIC[15:8];
      4'd1:  header_byte = MAGIC[7:0];
      4'd2:  header_byte = send_session[15:8];
      4'd3:  header_byte = send_session[7:0];
      4'd4:  header_byte = send_sequence[15:8];
      4'd5:  header_byte = send_sequence[7:0];
      4'd6:  header_byte = send_opcode | 8'h80;
      4'd7:  header_byte = send_flags;
      4'd8:  header_byte = {7'd0, send_words[8]};
      4'd9:  header_byte = send_words[7:0];
      4'd10: header_byte = send_status;
      4'd11: header_byte = epoch;
      4'd12: header_byte = send_address[31:24];
      4'd13: header_byte = send_address[23:16];
      4'd14: header_byte = send_address[15:8];
      default: header_byte = send_address[7:0];
    endcase
  end

  assign word_read_addr = data_offset[10:2];

  // Three stages: RAM read, RAM output register, byte select.
  logic [7:0]  header_late;
  logic        select_late;
  logic [1:0]  lane_late;
  logic [31:0] word_late;

  always_ff @(posedge clk) begin
    header_hold  <= header_byte;
    select_hold  <= header_phase;
    lane_hold    <= ~data_offset[1:0];
    header_late  <= header_hold;
    select_late  <= select_hold;
    lane_late    <= lane_hold;
    word_late    <= word_read;
    payload_data <= select_late ? header_late : word_late[{lane_late, 3'b000} +: 8];
  end

  // The state compare is registered, so the bridge's address enables see one
  // flop in its place. It lags only on leaving IDLE, where request_valid is
  // still high, and on returning to IDLE, where it reads busy one cycle longer.
  logic state_busy;

  always_ff @(posedge clk) state_busy <= state != IDLE;

  assign busy = state_busy || request_valid;

endmodule
