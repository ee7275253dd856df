// Host protocol engine: sessions, sequence numbers, stored responses and request execution.
module host_protocol
  import fg_pkg::*;
  import eth_pkg::*;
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
  output logic [10:0] request_offset,   // payload byte, data one cycle later
  input  logic [7:0]  request_data,

  // learned host
  output logic        host_known,
  output logic [47:0] host_mac,
  output logic [31:0] host_ip,
  output logic [15:0] host_port,

  // response frame
  output logic        response_send,
  input  logic        response_sent,
  output logic [47:0] response_mac,
  output logic [31:0] response_ip,
  output logic [15:0] response_port,
  output logic [10:0] response_length,
  input  logic [10:0] payload_offset,
  output logic [7:0]  payload_data,     // two cycles after the offset

  // register port
  output logic        reg_req_valid,
  input  logic        reg_req_ready,
  output logic        reg_req_write,
  output logic [15:0] reg_req_addr,
  output logic [31:0] reg_req_wdata,
  input  logic        reg_resp_valid,
  input  logic [31:0] reg_resp_rdata,

  // host memory ports, one per channel
  output logic [1:0]  mem_cmd_valid,
  input  logic [1:0]  mem_cmd_ready,
  output mem_cmd_t    mem_cmd,
  output logic [1:0]  mem_wr_valid,
  input  logic [1:0]  mem_wr_ready,
  output logic [31:0] mem_wr_data,
  input  logic [1:0]  mem_rd_valid,
  input  logic [1:0][31:0] mem_rd_data,
  input  logic [1:0]  mem_rd_last,

  // result ring lookups
  output logic        query_valid,
  output logic        query_ack,        // 1 acknowledge the sheet, 0 find a packet
  output logic [15:0] query_sheet,
  output logic [15:0] query_index,
  input  logic        query_done,
  input  logic [7:0]  query_status,
  input  word_addr_t  query_addr,
  input  logic [5:0]  query_records,
  input  logic        query_end,

  output logic [3:0]  reset_request,    // pulses: camera A, camera B, sys_clk, engine_clk
  output logic [15:0] epoch,
  output logic        busy
);

  // OPCODES AND STATUS
  localparam logic [7:0] OP_OPEN_SESSION  = 8'h01;
  localparam logic [7:0] OP_REG_READ      = 8'h02;
  localparam logic [7:0] OP_REG_WRITE     = 8'h03;
  localparam logic [7:0] OP_MEM_WRITE     = 8'h04;
  localparam logic [7:0] OP_MEM_READ      = 8'h05;
  localparam logic [7:0] OP_RESULT_RESEND = 8'h06;
  localparam logic [7:0] OP_RESULT_ACK    = 8'h07;
  localparam logic [7:0] RESPONSE_FLAG    = 8'h80;

  localparam logic [7:0] ST_OK          = 8'd0;
  localparam logic [7:0] ST_BAD_SESSION = 8'd1;
  localparam logic [7:0] ST_INTERRUPTED = 8'd2;
  localparam logic [7:0] ST_BAD_REQUEST = 8'd6;

  localparam logic [15:0] RESET_CTRL = 16'h000C;
  localparam int HEADER_BYTES = 14;
  localparam int RESPONSE_HEADER = 10;
  localparam int MEM_WORDS_MAX = 256;

  // REPLAY STATE, CLEARED ONLY BY THE GLOBAL RESET
  logic [15:0] session;
  logic [15:0] last_sequence;
  logic        stored_valid;
  logic [7:0]  stored_opcode;
  logic [7:0]  stored_status;
  logic [8:0]  stored_words;
  logic        rst_seen;

  // REQUEST FIELDS
  typedef enum logic [4:0] {
    IDLE, FETCH, DECIDE, REG_ISSUE, REG_WAIT, MEM_ISSUE, MEM_FETCH, MEM_OFFER, MEM_NEXT,
    READ_WAIT, QUERY, RING_ISSUE, FINISH, SEND, DROP
  } state_t;
  state_t state;

  logic [7:0]  head [HEADER_BYTES];
  logic [4:0]  fetch_count;
  logic [47:0] peer_mac;
  logic [31:0] peer_ip;
  logic [15:0] peer_port;
  logic [10:0] peer_length;

  wire [7:0]  opcode      = head[0];
  wire [15:0] req_session = {head[2], head[3]};
  wire [15:0] req_seq     = {head[4], head[5]};
  wire [15:0] reg_addr    = {head[6], head[7]};
  wire [31:0] reg_value   = {head[10], head[11], head[12], head[13]};
  wire [1:0]  mem_select  = head[6][1:0];
  wire [15:0] mem_count   = {head[8], head[9]};
  wire [31:0] mem_addr    = {head[10], head[11], head[12], head[13]};
  wire [15:0] ring_sheet  = {head[6], head[7]};
  wire [15:0] ring_index  = {head[8], head[9]};

  // Memory requests stay inside one line slot and within the response buffer.
  wire mem_shape_ok = mem_count != 16'd0 && mem_count <= 16'(MEM_WORDS_MAX)
                   && mem_addr[31:WORD_ADDR_BITS] == '0
                   && {1'b0, mem_addr[8:0]} + mem_count[9:0] <= 10'd512;

  // RESPONSE BUFFER
  // Data words of the stored response, kept through a sys_clk reset.
  logic [31:0] response_words [512];
  logic        word_write;
  logic [8:0]  word_addr;
  logic [31:0] word_data;
  logic [8:0]  word_read_addr;
  logic [31:0] word_read;

  always_ff @(posedge clk) begin
    if (word_write) response_words[word_addr] <= word_data;
    word_read <= response_words[word_read_addr];
  end

  // EXECUTION
  logic [1:0]  channel_left;
  logic        channel;
  logic [8:0]  word_count;
  logic [1:0]  byte_count;
  logic [23:0] word_build;
  logic [10:0] byte_offset;
  logic [7:0]  status;
  logic [3:0]  reset_pending;
  logic        reply_stored;          // send the stored response, else a bare status
  logic [7:0]  reply_status;

  wire [15:0] next_sequence = last_sequence + 16'd1;

  function automatic logic [31:0] byte_swap(input logic [31:0] word);
    return {word[7:0], word[15:8], word[23:16], word[31:24]};
  endfunction

  always_ff @(posedge clk) begin
    if (rst_global) begin
      session       <= '0;
      last_sequence <= '0;
      stored_valid  <= 1'b0;
      stored_opcode <= '0;
      stored_status <= '0;
      stored_words  <= '0;
      host_known    <= 1'b0;
      host_mac      <= '0;
      host_ip       <= '0;
      host_port     <= '0;
    end else if (!rst && state == DECIDE && peer_length >= 11'd6 && req_session != 16'd0
                 && (opcode == OP_OPEN_SESSION && req_session != session
                     || req_session == session && req_seq == next_sequence)) begin
      // Commit: from here the request counts as executed, even if a reset cuts it short.
      session       <= req_session;
      last_sequence <= req_seq;
      stored_valid  <= 1'b1;
      stored_opcode <= opcode;
      stored_status <= ST_INTERRUPTED;
      stored_words  <= '0;
      host_known    <= 1'b1;
      host_mac      <= peer_mac;
      host_ip       <= peer_ip;
      host_port     <= peer_port;
    end else if (!rst && state == FINISH) begin
      stored_status <= status;
      stored_words  <= word_count;
    end
  end

  // The epoch counts every sys_clk reset since the global reset.
  always_ff @(posedge clk) begin
    if (rst_global) begin
      epoch    <= '0;
      rst_seen <= 1'b1;
    end else begin
      rst_seen <= rst;
      if (rst && !rst_seen) epoch <= epoch + 16'd1;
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
      response_send   <= 1'b0;
      reset_pending   <= '0;
      word_write      <= 1'b0;
      fetch_count     <= '0;
    end else begin
      request_release <= 1'b0;
      word_write      <= 1'b0;

      case (state)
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
          if (fetch_count != 5'd0) head[4'(fetch_count - 5'd1)] <= request_data;
          if (fetch_count == 5'(HEADER_BYTES)) state <= DECIDE;
        end

        DECIDE: begin
          word_count   <= '0;
          status       <= ST_OK;
          reply_stored <= 1'b1;
          if (peer_length < 11'd6) begin
            state <= DROP;
          end else if (req_session == 16'd0
                       || req_session != session && opcode != OP_OPEN_SESSION) begin
            reply_stored    <= 1'b0;
            reply_status    <= ST_BAD_SESSION;
            request_release <= 1'b1;
            state           <= SEND;
          end else if (opcode == OP_OPEN_SESSION && req_session != session
                       || req_seq == next_sequence) begin
            request_release <= opcode != OP_MEM_WRITE;
            case (opcode)
              OP_OPEN_SESSION: state <= FINISH;
              OP_REG_READ, OP_REG_WRITE:
                if (peer_length < 11'((opcode == OP_REG_WRITE) ? 14 : 10)) begin
                  status <= ST_BAD_REQUEST;
                  state  <= FINISH;
                end else if (opcode == OP_REG_WRITE && reg_addr[15:2] == RESET_CTRL[15:2]) begin
                  // A domain reset waits until its response has left.
                  reset_pending <= reg_value[3:0];
                  state         <= FINISH;
                end else begin
                  state <= REG_ISSUE;
                end
              OP_MEM_WRITE, OP_MEM_READ: begin
                channel_left <= (opcode == OP_MEM_WRITE) ? mem_select : {mem_select[0], ~mem_select[0]};
                if (peer_length < 11'(HEADER_BYTES) || !mem_shape_ok
                    || opcode == OP_MEM_WRITE && (mem_select == 2'b00
                        || peer_length < 11'(HEADER_BYTES) + {mem_count[8:0], 2'b00})
                    || opcode == OP_MEM_READ && head[6][7:1] != 7'd0) begin
                  status          <= ST_BAD_REQUEST;
                  request_release <= 1'b1;
                  state           <= FINISH;
                end else begin
                  state <= MEM_ISSUE;
                end
              end
              OP_RESULT_RESEND, OP_RESULT_ACK:
                if (peer_length < 11'((opcode == OP_RESULT_ACK) ? 8 : 10)) begin
                  status <= ST_BAD_REQUEST;
                  state  <= FINISH;
                end else begin
                  state <= QUERY;
                end
              default: begin
                status <= ST_BAD_REQUEST;
                state  <= FINISH;
              end
            endcase
          end else if (req_seq == last_sequence && stored_valid) begin
            request_release <= 1'b1;
            state           <= SEND;
          end else begin
            state <= DROP;
          end
        end

        // REGISTER ACCESS
        REG_ISSUE: begin
          reg_req_valid <= 1'b1;
          reg_req_write <= opcode == OP_REG_WRITE;
          reg_req_addr  <= reg_addr;
          reg_req_wdata <= reg_value;
          if (reg_req_valid && reg_req_ready) begin
            reg_req_valid <= 1'b0;
            state         <= REG_WAIT;
          end
        end

        REG_WAIT:
          if (reg_resp_valid) begin
            if (opcode == OP_REG_READ) begin
              word_write <= 1'b1;
              word_addr  <= '0;
              word_data  <= reg_resp_rdata;
              word_count <= 9'd1;
            end
            state <= FINISH;
          end

        // MEMORY ACCESS
        MEM_ISSUE: begin
          channel          <= channel_left[0] ? 1'b0 : 1'b1;
          mem_cmd.write    <= opcode == OP_MEM_WRITE;
          mem_cmd.addr     <= mem_addr[WORD_ADDR_BITS-1:0];
          mem_cmd.len      <= mem_count[9:0];
          mem_cmd_valid    <= channel_left[0] ? 2'b01 : 2'b10;
          if (|(mem_cmd_valid & mem_cmd_ready)) begin
            mem_cmd_valid <= '0;
            channel_left  <= channel_left & ~mem_cmd_valid;
            word_count    <= '0;
            byte_count    <= '0;
            byte_offset   <= 11'(HEADER_BYTES);
            state         <= state_t'(mem_cmd.write ? MEM_FETCH : READ_WAIT);
          end
        end

        MEM_FETCH: begin
          // Four payload bytes, most significant first, one cycle of read latency.
          byte_offset <= byte_offset + 11'd1;
          byte_count  <= byte_count + 2'd1;
          if (byte_count == 2'd3) state <= MEM_OFFER;
        end

        MEM_OFFER: begin
          mem_wr_valid <= channel ? 2'b10 : 2'b01;
          mem_wr_data  <= {word_build, request_data};
          state        <= MEM_NEXT;
        end

        MEM_NEXT:
          if (|(mem_wr_valid & mem_wr_ready)) begin
            mem_wr_valid <= '0;
            word_count   <= word_count + 9'd1;
            if (word_count + 9'd1 == mem_count[8:0]) begin
              if (channel_left != 2'b00) begin
                state <= MEM_ISSUE;
              end else begin
                request_release <= 1'b1;
                word_count      <= '0;
                state           <= FINISH;
              end
            end else begin
              state <= MEM_FETCH;
            end
          end

        // Ring records are stored byte-swapped, so that every response word
        // leaves most significant byte first while records stay little-endian.
        READ_WAIT:
          if (mem_rd_valid[channel]) begin
            word_write <= 1'b1;
            word_addr  <= word_count;
            word_data  <= (opcode == OP_RESULT_RESEND) ? byte_swap(mem_rd_data[channel]) : mem_rd_data[channel];
            word_count <= word_count + 9'd1;
            if (mem_rd_last[channel]) state <= FINISH;
          end

        // RESULT RING
        QUERY: begin
          query_valid <= 1'b1;
          query_ack   <= opcode == OP_RESULT_ACK;
          query_sheet <= ring_sheet;
          query_index <= ring_index;
          if (query_valid && query_done) begin
            query_valid <= 1'b0;
            status      <= query_status;
            if (query_status != ST_OK || opcode == OP_RESULT_ACK) begin
              state <= FINISH;
            end else begin
              // Packet header first, then the records as they were sent.
              word_write    <= 1'b1;
              word_addr     <= '0;
              word_data     <= {query_end ? 8'hC1 : 8'hC0, 8'h00, ring_sheet};
              word_count    <= 9'd1;
              mem_cmd.write <= 1'b0;
              mem_cmd.addr  <= query_addr;
              mem_cmd.len   <= {1'b0, query_records, 3'b000};
              channel       <= 1'b0;
              state         <= RING_ISSUE;
            end
          end
        end

        RING_ISSUE: begin
          if (word_count == 9'd1) begin
            word_write <= 1'b1;
            word_addr  <= 9'd1;
            word_data  <= {ring_index, 10'd0, query_records};
            word_count <= 9'd2;
          end
          mem_cmd_valid <= 2'b01;
          if (mem_cmd_valid[0] && mem_cmd_ready[0]) begin
            mem_cmd_valid <= '0;
            state         <= READ_WAIT;
          end
        end

        FINISH: state <= SEND;

        // RESPONSE
        SEND: begin
          response_send <= 1'b1;
          if (response_send && response_sent) begin
            response_send <= 1'b0;
            reset_pending <= '0;
            state         <= IDLE;
          end
        end

        DROP: begin
          request_release <= 1'b1;
          state           <= IDLE;
        end

        default: state <= IDLE;
      endcase

      // Byte assembly for memory writes
      if (state == MEM_FETCH && byte_count != 2'd0)
        word_build <= {word_build[15:0], request_data};
    end
  end

  assign request_offset = (state == MEM_FETCH) ? byte_offset : 11'(fetch_count);

  // RESET REQUEST
  // Held in the global reset domain, so the pulse is whole even when it
  // resets sys_clk itself.
  always_ff @(posedge clk) begin
    if (rst_global) reset_request <= '0;
    else            reset_request <= (state == SEND && response_send && response_sent && !rst)
                                     ? reset_pending : 4'd0;
  end

  // RESPONSE FRAME
  wire [7:0]  send_opcode = reply_stored ? stored_opcode : opcode;
  wire [7:0]  send_status = reply_stored ? stored_status : reply_status;
  wire [8:0]  send_words  = reply_stored ? stored_words : 9'd0;
  wire [15:0] send_session = reply_stored ? session : req_session;
  wire [15:0] send_sequence = reply_stored ? last_sequence : req_seq;

  assign response_mac    = peer_mac;
  assign response_ip     = peer_ip;
  assign response_port   = peer_port;
  assign response_length = 11'(RESPONSE_HEADER) + {send_words, 2'b00};

  logic [7:0]  header_byte;
  logic [7:0]  header_hold;
  logic        select_hold;
  logic [1:0]  lane_hold;              // byte lane, 3 is sent first
  wire  [10:0] data_offset = payload_offset - 11'(RESPONSE_HEADER);

  always_comb begin
    case (payload_offset[3:0])
      4'd0: header_byte = send_opcode | RESPONSE_FLAG;
      4'd1: header_byte = send_status;
      4'd2: header_byte = send_session[15:8];
      4'd3: header_byte = send_session[7:0];
      4'd4: header_byte = send_sequence[15:8];
      4'd5: header_byte = send_sequence[7:0];
      4'd6: header_byte = epoch[15:8];
      4'd7: header_byte = epoch[7:0];
      4'd8: header_byte = {7'd0, send_words[8]};
      default: header_byte = send_words[7:0];
    endcase
  end

  assign word_read_addr = data_offset[10:2];

  always_ff @(posedge clk) begin
    header_hold  <= header_byte;
    select_hold  <= payload_offset < 11'(RESPONSE_HEADER);
    lane_hold    <= ~data_offset[1:0];
    payload_data <= select_hold ? header_hold : word_read[{lane_hold, 3'b000} +: 8];
  end

  assign busy = state != IDLE || request_valid;

endmodule
