// Request, response and result packet layouts of the host protocol note, included in host_agent.

  // OPCODES AND STATUS
  localparam logic [15:0] MAGIC           = 16'h4647;
  localparam logic [7:0] OP_OPEN_SESSION  = 8'h01;
  localparam logic [7:0] OP_REG_READ      = 8'h02;
  localparam logic [7:0] OP_REG_WRITE     = 8'h03;
  localparam logic [7:0] OP_MEM_WRITE     = 8'h04;
  localparam logic [7:0] OP_MEM_READ      = 8'h05;
  localparam logic [7:0] OP_RESULT_RESEND = 8'h06;
  localparam logic [7:0] OP_RESULT_ACK    = 8'h07;
  localparam logic [7:0] OP_RESPONSE      = 8'h80;
  localparam logic [7:0] OP_RESULT_DATA   = 8'h40;
  localparam logic [7:0] OP_RESULT_END    = 8'h41;
  localparam logic [7:0] STATUS_OK        = 8'h00;
  localparam logic [7:0] STATUS_TABLE_LIVE = 8'h08;
  localparam int HEADER_BYTES  = 16;
  localparam int MEM_WORDS_MAX = 256;

  function automatic void put8(ref octets_t data, input logic [7:0] value);
    data.push_back(value);
  endfunction

  function automatic void put16(ref octets_t data, input logic [15:0] value);
    data.push_back(value[15:8]);
    data.push_back(value[7:0]);
  endfunction

  function automatic void put32(ref octets_t data, input logic [31:0] value);
    put16(data, value[31:16]);
    put16(data, value[15:0]);
  endfunction

  function automatic logic [15:0] get16(input octets_t data, input int at);
    return {data[at], data[at + 1]};
  endfunction

  function automatic logic [31:0] get32(input octets_t data, input int at);
    return {data[at], data[at + 1], data[at + 2], data[at + 3]};
  endfunction

  function automatic octets_t request_header(input logic [7:0] opcode, input logic [7:0] flags,
                                             input logic [15:0] length, input logic [31:0] address);
    octets_t data;
    put16(data, MAGIC);
    put16(data, session);
    put16(data, sequence_number);
    put8(data, opcode);
    put8(data, flags);
    put16(data, length);
    put16(data, 16'h0000);
    put32(data, address);
    return data;
  endfunction

  // A response answers the outstanding request when session, sequence number
  // and opcode match. Anything else is stale.
  function automatic bit answers(input octets_t request, input octets_t response);
    if (response.size() < HEADER_BYTES || get16(response, 0) != MAGIC) return 1'b0;
    return get16(response, 2) == get16(request, 2) && get16(response, 4) == get16(request, 4)
        && response[6] == (request[6] | OP_RESPONSE);
  endfunction

  function automatic bit is_result(input octets_t payload);
    return payload.size() >= HEADER_BYTES && get16(payload, 0) == MAGIC
        && (payload[6] == OP_RESULT_DATA || payload[6] == OP_RESULT_END);
  endfunction

  function automatic string status_name(input logic [7:0] status);
    case (status)
      8'h00:   return "OK";
      8'h01:   return "BAD_SESSION";
      8'h02:   return "BAD_OPCODE";
      8'h03:   return "BAD_LENGTH";
      8'h04:   return "BAD_ADDRESS";
      8'h05:   return "INTERRUPTED";
      8'h06:   return "NO_SHEET";
      8'h07:   return "NOT_ENDED";
      8'h08:   return "TABLE_LIVE";
      default: return "unknown";
    endcase
  endfunction

  // A test that writes into a live job table buffer on purpose raises
  // table_live_allowed, and each TABLE_LIVE answer then fails the request
  // without counting an error. last_status keeps the answer for the test.
  logic [7:0] last_status = STATUS_OK;
  int         table_live_allowed = 0;

  function automatic bit response_ok(input octets_t response);
    if (epoch_known && response[11] != epoch)
      $display("%t host: reset epoch changed from %0d to %0d", $realtime, epoch, response[11]);
    epoch = response[11];
    epoch_known = 1'b1;
    last_status = response[10];
    if (response[10] == STATUS_TABLE_LIVE && table_live_allowed > 0) begin
      table_live_allowed--;
      $display("%t host: response to opcode %02h sequence %0d has status %02h TABLE_LIVE", $realtime,
               response[6] & 8'h7F, get16(response, 4), response[10]);
      return 1'b0;
    end
    if (response[10] != STATUS_OK) begin
      errors++;
      $display("%t host ERROR: response to opcode %02h sequence %0d has status %02h %s", $realtime,
               response[6] & 8'h7F, get16(response, 4), response[10], status_name(response[10]));
      return 1'b0;
    end
    if (response.size() != HEADER_BYTES + 4 * int'(get16(response, 8))) begin
      errors++;
      $display("%t host ERROR: response of %0d bytes announces %0d words", $realtime, response.size(),
               get16(response, 8));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // RESULT PACKETS
  // The end packet of a sheet repeats until it is acknowledged, so every
  // packet is taken once by sheet and index.
  bit seen_packet [longint];
  bit drop_packet [longint];            // first copy is lost on the way
  int end_index [int];
  int end_copies [int];
  realtime first_packet_at [int];       // first copy of any packet, lost or not
  realtime end_packet_at [int];
  int lost_flags = 0;

  function automatic longint packet_key(input int sheet, input int index);
    return (longint'(sheet) << 16) | longint'(index);
  endfunction

  task automatic take_result(input octets_t payload);
    int sheet, index, count;
    result_t result;
    sheet = int'(get16(payload, 4));
    count = int'(get16(payload, 8));
    index = int'(get16(payload, 12));
    if (count < 1 || count > 32 || payload.size() != HEADER_BYTES + 32 * count) begin
      error($sformatf("result packet sheet %0d index %0d: %0d records in %0d bytes", sheet, index, count,
                      payload.size()));
      return;
    end
    if (!first_packet_at.exists(sheet)) first_packet_at[sheet] = $realtime;
    if (payload[6] == OP_RESULT_END && !end_packet_at.exists(sheet)) end_packet_at[sheet] = $realtime;
    if (payload[6] == OP_RESULT_END) begin
      end_index[sheet] = index;
      end_copies[sheet] = end_copies.exists(sheet) ? end_copies[sheet] + 1 : 1;
      if (payload[7][1]) begin
        lost_flags++;
        $display("%t host: end packet of sheet %0d has LOST set", $realtime, sheet);
      end
      if (payload[7][2]) $display("%t host: end packet of sheet %0d has RENUMBERED set", $realtime, sheet);
      if (int'(get16(payload, 14)) != index + 1)
        error($sformatf("end packet of sheet %0d is index %0d but counts %0d packets", sheet, index,
                        get16(payload, 14)));
    end
    if (drop_packet.exists(packet_key(sheet, index))) begin
      drop_packet.delete(packet_key(sheet, index));
      $display("%t host: result packet %0d of sheet %0d dropped", $realtime, index, sheet);
      return;
    end
    if (seen_packet.exists(packet_key(sheet, index))) return;
    seen_packet[packet_key(sheet, index)] = 1'b1;
    for (int r = 0; r < count; r++) begin
      result.sheet = sheet;
      for (int w = 0; w < 8; w++) result.words[w] = get32(payload, HEADER_BYTES + 32 * r + 4 * w);
      records.push_back(result);
    end
  endtask

  // REQUESTS
  // A new session ID differs from the last one used.
  task automatic open_session();
    octets_t request, response;
    bit ok;
    acquire();
    session = session + 16'd1;
    if (session == 16'd0) session = 16'd1;
    request = request_header(OP_OPEN_SESSION, 8'h00, 16'd0, 32'h0);
    transact(request, response, ok);
    last_failed = !(ok && response_ok(response));
    busy = 1'b0;
  endtask

  task automatic reg_write(input logic [15:0] address, input logic [31:0] value);
    octets_t request, response;
    bit ok;
    acquire();
    request = request_header(OP_REG_WRITE, 8'h00, 16'd1, {16'h0000, address});
    put32(request, value);
    transact(request, response, ok);
    last_failed = !(ok && response_ok(response));
    busy = 1'b0;
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [31:0] value);
    octets_t request, response;
    bit ok;
    acquire();
    request = request_header(OP_REG_READ, 8'h00, 16'd1, {16'h0000, address});
    transact(request, response, ok);
    last_failed = !(ok && response_ok(response) && response.size() == HEADER_BYTES + 4);
    value = last_failed ? 32'h0 : get32(response, HEADER_BYTES);
    busy = 1'b0;
  endtask

  // Long runs are split so that no request crosses a line slot.
  task automatic mem_write(input logic [1:0] channels, input int address, input logic [31:0] words [$]);
    int done = 0;
    while (done < words.size()) begin
      octets_t request, response;
      bit ok;
      int count;
      count = words.size() - done;
      if (count > MEM_WORDS_MAX) count = MEM_WORDS_MAX;
      if (((address + done) % 512) + count > 512) count = 512 - ((address + done) % 512);
      acquire();
      request = request_header(OP_MEM_WRITE, {6'd0, channels}, 16'(count), 32'(address + done));
      for (int i = 0; i < count; i++) put32(request, words[done + i]);
      transact(request, response, ok);
      last_failed = !(ok && response_ok(response));
      busy = 1'b0;
      done += count;
    end
  endtask

  task automatic mem_read(input logic [7:0] channel, input int address, input int count,
                          output logic [31:0] words [$]);
    octets_t request, response;
    bit ok;
    words = {};
    acquire();
    request = request_header(OP_MEM_READ, channel == 8'd0 ? 8'h01 : 8'h02, 16'(count), 32'(address));
    transact(request, response, ok);
    last_failed = !(ok && response_ok(response));
    if (!last_failed && int'(get16(response, 8)) != count)
      error($sformatf("MEM_READ of %0d words answered with %0d", count, get16(response, 8)));
    if (!last_failed)
      for (int i = 0; i < int'(get16(response, 8)); i++) words.push_back(get32(response, HEADER_BYTES + 4 * i));
    busy = 1'b0;
  endtask

  // Asks the ring again for every packet of the sheet not yet taken.
  task automatic recover_sheet(input logic [15:0] sheet);
    if (!end_index.exists(int'(sheet))) begin
      error($sformatf("no end packet of sheet %0d, nothing to recover", sheet));
      return;
    end
    for (int index = 0; index <= end_index[int'(sheet)]; index++)
      if (!seen_packet.exists(packet_key(int'(sheet), index))) begin
        $display("%t host: asking again for packet %0d of sheet %0d", $realtime, index, sheet);
        resend(sheet, 16'(index));
      end
  endtask

  task automatic resend(input logic [15:0] sheet, input logic [15:0] index);
    octets_t request, response, packet;
    bit ok;
    acquire();
    request = request_header(OP_RESULT_RESEND, 8'h00, 16'd0, {sheet, index});
    transact(request, response, ok);
    last_failed = !(ok && response_ok(response));
    busy = 1'b0;
    if (last_failed) return;
    for (int i = HEADER_BYTES; i < response.size(); i++) packet.push_back(response[i]);
    if (!is_result(packet)) error($sformatf("resend of sheet %0d packet %0d returned no packet", sheet, index));
    else if (packet[7][0]) error($sformatf("resent packet %0d of sheet %0d has REPEAT set", index, sheet));
    else take_result(packet);
  endtask

  task automatic ack_sheet(input logic [15:0] sheet);
    octets_t request, response;
    bit ok;
    acquire();
    request = request_header(OP_RESULT_ACK, 8'h00, 16'd0, {sheet, 16'h0000});
    transact(request, response, ok);
    last_failed = !(ok && response_ok(response));
    busy = 1'b0;
  endtask
