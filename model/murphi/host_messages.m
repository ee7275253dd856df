-- Host protocol at message level: host, lossy network and board.

-- SIZES
const
  SEQUENCE_MODULUS : 4;   -- see the lifetime rule in prune_requests
  REQUEST_SLOTS    : 2;
  REPLY_SLOTS      : 2;
  VALUES           : 2;
  SHEETS           : 2;
  RESULT_SHEETS    : 2;   -- sheets made in a run, 0 or SHEETS
  PACKETS          : 2;   -- most packets per sheet, the last is the end packet
  RING_ENTRIES     : 1;
  HOST_INSTANCES   : 2;
  REGISTER_REQUESTS : 2;  -- per host instance
  SPONTANEOUS_RESETS : 1;
  REQUESTED_RESETS   : 1;

type
  session_t : 0..HOST_INSTANCES;   -- 0 is no session, instance k uses session k
  instance_t : 1..HOST_INSTANCES;
  sequence_t : 0..SEQUENCE_MODULUS-1;
  value_t : 0..VALUES;
  sheet_t : 0..SHEETS-1;
  sheet_count_t : 0..SHEETS;
  index_t : 0..PACKETS-1;
  count_t : 0..PACKETS;
  entry_t : 0..RING_ENTRIES-1;
  epoch_t : 0..SPONTANEOUS_RESETS+REQUESTED_RESETS;
  request_slot_t : scalarset(REQUEST_SLOTS);
  reply_slot_t : scalarset(REPLY_SLOTS);

  opcode_t : enum { OPEN_SESSION, REG_READ, REG_WRITE, RESET_WRITE,
                    RESULT_RESEND, RESULT_ACK };
  status_t : enum { OK, BAD_SESSION, BAD_ADDRESS, INTERRUPTED, NO_SHEET,
                    NOT_ENDED };
  kind_t : enum { REQUEST, RESPONSE, RESULT_DATA, RESULT_END };

  -- Fields that a kind does not use stay undefined.
  message_t : record
    kind : kind_t;
    session : session_t;
    sequence : sequence_t;
    opcode : opcode_t;
    status : status_t;
    value : value_t;            -- REG_WRITE data, REG_READ data
    sheet : sheet_t;            -- RESULT_RESEND, RESULT_ACK, result packets
    index : index_t;
    count : count_t;            -- end packet only
    content_sheet : sheet_t;    -- what the packet really holds
    content_index : index_t;
  end;

  entry_state_t : record
    valid : boolean;
    sheet : sheet_t;
    sealed : count_t;
    ended : boolean;
    acked : boolean;
  end;

  held_packet_t : record
    content_sheet : sheet_t;
    content_index : index_t;
  end;

  host_sheet_t : record
    state : enum { COLLECTING, ACKNOWLEDGED, GONE };
    count : count_t;            -- 0 until the end packet is seen
    held : array [index_t] of held_packet_t;
  end;

  board_state_t : enum { BOARD_IDLE, BOARD_EXECUTING, BOARD_SENDING };
  host_state_t : enum { HOST_START, HOST_IDLE, HOST_WAITING };

var
  -- NETWORK
  to_board : array [request_slot_t] of message_t;
  to_host : array [reply_slot_t] of message_t;

  -- BOARD, KEPT UNTIL GLOBAL RESET
  board_session : session_t;
  board_last : sequence_t;
  board_stored : message_t;
  board_epoch : epoch_t;
  board_register : value_t;
  ring : array [entry_t] of entry_state_t;
  sheet_next : sheet_count_t;
  sheet_running : boolean;

  -- BOARD, CLEARED BY A DOMAIN RESET
  board_state : board_state_t;
  board_work : message_t;
  board_reply : message_t;
  reset_pending : boolean;

  -- HOST
  host_instance : instance_t;
  host_state : host_state_t;
  host_sequence : sequence_t;
  host_outstanding : message_t;
  host_value_known : boolean;
  host_value : value_t;
  host_sheets : array [sheet_t] of host_sheet_t;
  host_reset_requests : 0..REQUESTED_RESETS;
  host_register_requests : 0..REGISTER_REQUESTS;

  -- GHOSTS
  outstanding_executed : boolean;
  sheet_made : array [sheet_t] of count_t;
  spontaneous_resets : 0..SPONTANEOUS_RESETS;
  requested_resets_executed : 0..REQUESTED_RESETS;
  requested_resets_done : 0..REQUESTED_RESETS;

-- NETWORK HELPERS
function request_room() : boolean;
begin
  for slot : request_slot_t do
    if isundefined(to_board[slot].kind) then return true; end;
  end;
  return false;
end;

function reply_room() : boolean;
begin
  for slot : reply_slot_t do
    if isundefined(to_host[slot].kind) then return true; end;
  end;
  return false;
end;

procedure send_request(message : message_t);
var placed : boolean;
begin
  placed := false;
  for slot : request_slot_t do
    if !placed & isundefined(to_board[slot].kind) then
      to_board[slot] := message;
      placed := true;
    end;
  end;
end;

-- A full network loses the message, which is one more way of losing it.
procedure send_reply(message : message_t);
var placed : boolean;
begin
  placed := false;
  for slot : reply_slot_t do
    if !placed & isundefined(to_host[slot].kind) then
      to_host[slot] := message;
      placed := true;
    end;
  end;
end;

function host_requests_in_flight() : boolean;
begin
  for slot : request_slot_t do
    if !isundefined(to_board[slot].kind) then
      if to_board[slot].session = host_instance then return true; end;
    end;
  end;
  return false;
end;

-- Sequence numbers are modelled modulo 4. The hardware compares modulo
-- 2^16, and both drop every request 1 or more behind the last executed
-- number. Once a request is 3 behind it is removed here, which the model
-- already allows as a loss, so only aliasing copies are cut.
procedure prune_requests(session : session_t; sequence : sequence_t);
begin
  for slot : request_slot_t do
    if !isundefined(to_board[slot].kind) then
      if to_board[slot].session = session
         & to_board[slot].sequence = (sequence + 1) % SEQUENCE_MODULUS then
        undefine to_board[slot];
      end;
    end;
  end;
end;

procedure prune_responses(sequence : sequence_t);
begin
  for slot : reply_slot_t do
    if !isundefined(to_host[slot].kind) then
      if to_host[slot].kind = RESPONSE
         & to_host[slot].session = host_instance
         & to_host[slot].sequence = sequence then
        undefine to_host[slot];
      end;
    end;
  end;
end;

-- BOARD HELPERS
procedure domain_reset();
begin
  board_state := BOARD_IDLE;
  undefine board_work;
  undefine board_reply;
  reset_pending := false;
  board_epoch := board_epoch + 1;
end;

procedure push_packet(entry : entry_t; index : index_t; repeat_end : boolean);
var packet : message_t;
begin
  if board_session != 0 then
    undefine packet;
    if repeat_end | ring[entry].ended & index = ring[entry].sealed - 1 then
      packet.kind := RESULT_END;
      packet.count := ring[entry].sealed;
    else
      packet.kind := RESULT_DATA;
    end;
    packet.session := board_session;
    packet.sheet := ring[entry].sheet;
    packet.index := index;
    packet.content_sheet := ring[entry].sheet;
    packet.content_index := index;
    send_reply(packet);
  end;
end;

procedure commit(request : message_t);
begin
  if request.session = host_instance then
    assert host_state = HOST_WAITING & host_outstanding.sequence = request.sequence
           & host_outstanding.opcode = request.opcode & !outstanding_executed
      "request executed that is not the outstanding one, or executed twice";
    outstanding_executed := true;
  elsif board_session = host_instance then
    error "request of an earlier host instance executed in the new session";
  end;

  board_session := request.session;
  board_last := request.sequence;
  board_stored := request;
  board_stored.kind := RESPONSE;
  board_stored.status := INTERRUPTED;
  board_work := request;
  board_state := BOARD_EXECUTING;
  prune_requests(request.session, request.sequence);
end;

procedure answer(request : message_t; status : status_t);
begin
  board_reply := request;
  board_reply.kind := RESPONSE;
  board_reply.status := status;
  board_state := BOARD_SENDING;
end;

-- HOST HELPERS
procedure issue(request : message_t);
begin
  prune_responses(request.sequence);
  host_outstanding := request;
  host_sequence := request.sequence;
  outstanding_executed := false;
  host_state := HOST_WAITING;
  if request_room() then send_request(request); end;
end;

function new_request(opcode : opcode_t) : message_t;
var request : message_t;
begin
  undefine request;
  request.kind := REQUEST;
  request.session := host_instance;
  request.sequence := (host_sequence + 1) % SEQUENCE_MODULUS;
  request.opcode := opcode;
  return request;
end;

procedure take_packet(packet : message_t);
var sheet : sheet_t;
begin
  sheet := packet.sheet;
  if host_sheets[sheet].state = COLLECTING then
    if isundefined(host_sheets[sheet].held[packet.index].content_sheet) then
      host_sheets[sheet].held[packet.index].content_sheet := packet.content_sheet;
      host_sheets[sheet].held[packet.index].content_index := packet.content_index;
    end;
    if packet.kind = RESULT_END then
      if host_sheets[sheet].count = 0 then
        host_sheets[sheet].count := packet.count;
      else
        assert host_sheets[sheet].count = packet.count "end packets disagree on the count";
      end;
    end;
  end;
end;

function sheet_complete(sheet : sheet_t) : boolean;
begin
  if host_sheets[sheet].count = 0 then return false; end;
  for index : index_t do
    if index < host_sheets[sheet].count
       & isundefined(host_sheets[sheet].held[index].content_sheet) then
      return false;
    end;
  end;
  return true;
end;

procedure take_response(response : message_t);
var sheet : sheet_t;
    packet : message_t;
begin
  assert response.opcode = host_outstanding.opcode "response opcode differs from the outstanding request";
  switch response.status
  case BAD_SESSION:
    error "current host refused with BAD_SESSION";
  case INTERRUPTED:
    if host_outstanding.opcode = REG_WRITE then
      host_value_known := false;
      undefine host_value;
    end;
  case OK:
    switch host_outstanding.opcode
    case REG_READ:
      if host_value_known then
        assert response.value = host_value "read data differs from the last write";
      end;
    case REG_WRITE:
      host_value_known := true;
      host_value := host_outstanding.value;
    case RESULT_RESEND:
      packet := response;
      if isundefined(response.count) then
        packet.kind := RESULT_DATA;
      else
        packet.kind := RESULT_END;
      end;
      take_packet(packet);
    case RESULT_ACK:
      host_sheets[host_outstanding.sheet].state := ACKNOWLEDGED;
    else
    end;
  case NO_SHEET:
    assert host_outstanding.opcode = RESULT_RESEND | host_outstanding.opcode = RESULT_ACK
      "NO_SHEET for a request without a sheet";
    sheet := host_outstanding.sheet;
    if host_sheets[sheet].state = COLLECTING then
      host_sheets[sheet].state := GONE;
    end;
  else
    error "status that the host never provokes";
  end;
  host_state := HOST_IDLE;
  undefine host_outstanding;
end;

-- START
startstate
  undefine to_board;
  undefine to_host;
  board_session := 0;
  board_last := 0;
  undefine board_stored;
  board_epoch := 0;
  board_register := 0;
  for entry : entry_t do
    ring[entry].valid := false;
    undefine ring[entry].sheet;
    ring[entry].sealed := 0;
    ring[entry].ended := false;
    ring[entry].acked := false;
  end;
  sheet_next := 0;
  sheet_running := false;
  board_state := BOARD_IDLE;
  undefine board_work;
  undefine board_reply;
  reset_pending := false;
  host_instance := 1;
  host_state := HOST_START;
  host_sequence := 0;
  undefine host_outstanding;
  host_value_known := true;
  host_value := 0;
  for sheet : sheet_t do
    host_sheets[sheet].state := COLLECTING;
    host_sheets[sheet].count := 0;
    undefine host_sheets[sheet].held;
    sheet_made[sheet] := 0;
  end;
  host_reset_requests := 0;
  host_register_requests := 0;
  outstanding_executed := false;
  spontaneous_resets := 0;
  requested_resets_executed := 0;
  requested_resets_done := 0;
end;

-- HOST RULES
rule "host opens its session"
  host_state = HOST_START
==>
var request : message_t;
begin
  undefine request;
  request.kind := REQUEST;
  request.session := host_instance;
  request.sequence := 0;
  request.opcode := OPEN_SESSION;
  issue(request);
end;

rule "host reads the register"
  host_state = HOST_IDLE & host_register_requests < REGISTER_REQUESTS
==>
begin
  host_register_requests := host_register_requests + 1;
  issue(new_request(REG_READ));
end;

ruleset value : 1..VALUES do
  rule "host writes the register"
    host_state = HOST_IDLE & host_register_requests < REGISTER_REQUESTS
  ==>
  var request : message_t;
  begin
    host_register_requests := host_register_requests + 1;
    request := new_request(REG_WRITE);
    request.value := value;
    issue(request);
  end;
end;

rule "host requests a domain reset"
  host_state = HOST_IDLE & host_reset_requests < REQUESTED_RESETS
==>
begin
  host_reset_requests := host_reset_requests + 1;
  issue(new_request(RESET_WRITE));
end;

ruleset sheet : sheet_t; index : index_t do
  rule "host asks for a missing packet"
    host_state = HOST_IDLE & host_sheets[sheet].state = COLLECTING
    & index < host_sheets[sheet].count
    & isundefined(host_sheets[sheet].held[index].content_sheet)
  ==>
  var request : message_t;
  begin
    request := new_request(RESULT_RESEND);
    request.sheet := sheet;
    request.index := index;
    issue(request);
  end;
end;

ruleset sheet : sheet_t do
  rule "host acknowledges a complete sheet"
    host_state = HOST_IDLE & host_sheets[sheet].state = COLLECTING
    & sheet_complete(sheet)
  ==>
  var request : message_t;
  begin
    assert host_sheets[sheet].count = sheet_made[sheet] "sheet acknowledged with a wrong packet count";
    for index : index_t do
      if index < host_sheets[sheet].count then
        assert host_sheets[sheet].held[index].content_sheet = sheet
               & host_sheets[sheet].held[index].content_index = index
          "sheet acknowledged with a packet from elsewhere";
      end;
    end;
    request := new_request(RESULT_ACK);
    request.sheet := sheet;
    issue(request);
  end;
end;

rule "host resends its outstanding request"
  host_state = HOST_WAITING & request_room()
==>
begin
  send_request(host_outstanding);
end;

-- The host waits a quiet time before it opens again, longer than any
-- request can stay in the network, so no request of its earlier life
-- is left.
rule "host restarts"
  host_instance < HOST_INSTANCES & !host_requests_in_flight()
==>
begin
  host_instance := host_instance + 1;
  host_state := HOST_START;
  host_sequence := 0;
  undefine host_outstanding;
  host_register_requests := 0;
  host_value_known := false;
  undefine host_value;
  for sheet : sheet_t do
    host_sheets[sheet].state := COLLECTING;
    host_sheets[sheet].count := 0;
    undefine host_sheets[sheet].held;
  end;
  outstanding_executed := false;
end;

ruleset slot : reply_slot_t do
  rule "host takes a message"
    !isundefined(to_host[slot].kind)
  ==>
  var message : message_t;
  begin
    message := to_host[slot];
    undefine to_host[slot];
    if message.kind = RESPONSE then
      -- Stale and foreign responses are dropped by rule.
      if host_state = HOST_WAITING & message.session = host_instance
         & message.sequence = host_outstanding.sequence then
        take_response(message);
      end;
    else
      take_packet(message);
    end;
  end;
end;

-- NETWORK RULES
ruleset slot : request_slot_t do
  rule "network loses a request"
    !isundefined(to_board[slot].kind)
  ==>
  begin
    undefine to_board[slot];
  end;

  rule "network duplicates a request"
    !isundefined(to_board[slot].kind) & request_room()
  ==>
  begin
    send_request(to_board[slot]);
  end;
end;

ruleset slot : reply_slot_t do
  rule "network loses a reply"
    !isundefined(to_host[slot].kind)
  ==>
  begin
    undefine to_host[slot];
  end;

  rule "network duplicates a response"
    !isundefined(to_host[slot].kind) & reply_room()
    & to_host[slot].kind = RESPONSE
  ==>
  begin
    send_reply(to_host[slot]);
  end;
end;

-- BOARD REQUEST RULES
ruleset slot : request_slot_t do
  rule "board takes a request"
    board_state = BOARD_IDLE & !isundefined(to_board[slot].kind)
  ==>
  var request : message_t;
  begin
    request := to_board[slot];
    undefine to_board[slot];
    if request.session = 0 then
      answer(request, BAD_SESSION);
    elsif request.opcode = OPEN_SESSION & request.session != board_session then
      commit(request);
    elsif request.session != board_session then
      answer(request, BAD_SESSION);
    elsif request.sequence = (board_last + 1) % SEQUENCE_MODULUS then
      commit(request);
    elsif request.sequence = board_last then
      board_reply := board_stored;
      board_state := BOARD_SENDING;
    end;
  end;
end;

rule "board finishes a request"
  board_state = BOARD_EXECUTING
==>
var status : status_t;
    entry : entry_t;
begin
  status := OK;
  switch board_work.opcode
  case REG_READ:
    board_stored.value := board_register;
  case REG_WRITE:
    board_register := board_work.value;
  case RESET_WRITE:
    reset_pending := true;
    requested_resets_executed := requested_resets_executed + 1;
  case RESULT_RESEND:
    entry := board_work.sheet % RING_ENTRIES;
    if ring[entry].valid & ring[entry].sheet = board_work.sheet then
      if board_work.index < ring[entry].sealed then
        board_stored.content_sheet := ring[entry].sheet;
        board_stored.content_index := board_work.index;
        if ring[entry].ended & board_work.index = ring[entry].sealed - 1 then
          board_stored.count := ring[entry].sealed;
        end;
      elsif ring[entry].ended then
        status := BAD_ADDRESS;
      else
        status := NOT_ENDED;
      end;
    else
      status := NO_SHEET;
    end;
  case RESULT_ACK:
    entry := board_work.sheet % RING_ENTRIES;
    if ring[entry].sheet = board_work.sheet & ring[entry].valid then
      if ring[entry].ended then
        ring[entry].acked := true;
      else
        status := NOT_ENDED;
      end;
    else
      status := NO_SHEET;
    end;
  else
  end;
  board_stored.status := status;
  board_reply := board_stored;
  undefine board_work;
  board_state := BOARD_SENDING;
end;

-- A requested domain reset starts once its response has left.
rule "board sends a reply"
  board_state = BOARD_SENDING
==>
var reply : message_t;
begin
  reply := board_reply;
  send_reply(reply);
  undefine board_reply;
  board_state := BOARD_IDLE;
  if reset_pending then
    requested_resets_done := requested_resets_done + 1;
    domain_reset();
  end;
end;

ruleset applied : boolean do
  rule "sys_clk domain reset"
    spontaneous_resets < SPONTANEOUS_RESETS
    & (applied -> board_state = BOARD_EXECUTING & board_work.opcode = REG_WRITE)
  ==>
  begin
    if applied then board_register := board_work.value; end;
    spontaneous_resets := spontaneous_resets + 1;
    domain_reset();
  end;
end;

-- BOARD RESULT RULES
-- The first packet of a sheet claims the ring entry and evicts the
-- sheet that held it.
procedure seal_packet(ends : boolean);
var entry : entry_t;
begin
  entry := sheet_next % RING_ENTRIES;
  if !sheet_running then
    ring[entry].valid := true;
    ring[entry].sheet := sheet_next;
    ring[entry].sealed := 0;
    ring[entry].acked := false;
    sheet_running := true;
  end;
  ring[entry].sealed := ring[entry].sealed + 1;
  ring[entry].ended := ends;
  if ends then
    sheet_made[sheet_next] := ring[entry].sealed;
  end;
  push_packet(entry, ring[entry].sealed - 1, false);
  if ends then
    sheet_running := false;
    sheet_next := sheet_next + 1;
  end;
end;

rule "data packet sealed"
  sheet_next < RESULT_SHEETS
  & (!sheet_running | ring[sheet_next % RING_ENTRIES].sealed < PACKETS - 1)
==>
begin
  seal_packet(false);
end;

rule "end packet sealed"
  sheet_next < RESULT_SHEETS
==>
begin
  seal_packet(true);
end;

ruleset entry : entry_t do
  rule "end packet repeated"
    ring[entry].valid & ring[entry].ended & !ring[entry].acked
    & board_session != 0 & reply_room()
  ==>
  begin
    push_packet(entry, ring[entry].sealed - 1, true);
  end;
end;

-- END OF THE RUN
rule "all work settled"
  host_state = HOST_IDLE & !sheet_running & sheet_next = RESULT_SHEETS
  & forall entry : entry_t do !ring[entry].valid | ring[entry].acked end
==>
begin
end;

-- PROPERTIES
invariant "a requested reset happens at most once per execution"
  requested_resets_done <= requested_resets_executed;

invariant "a stored response belongs to the current session"
  board_session != 0 -> board_stored.session = board_session
                        & board_stored.sequence = board_last;

liveness "every sheet settles and the host goes idle"
  host_state = HOST_IDLE & !sheet_running & sheet_next = RESULT_SHEETS
  & forall entry : entry_t do !ring[entry].valid | ring[entry].acked end;
