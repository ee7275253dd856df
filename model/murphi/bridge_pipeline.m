-- Request pipeline of the host bridge, one rule firing per sys_clk cycle.

-- SIZES
const
  SEQUENCE_MODULUS : 4;
  FIFO_DEPTH : 2;
  ARRIVALS : 3;             -- requests written into the receive FIFO in a run
  SPONTANEOUS_RESETS : 1;

type
  session_t : 1..2;
  sequence_t : 0..SEQUENCE_MODULUS-1;
  arrival_t : 0..ARRIVALS-1;
  arrival_count_t : 0..ARRIVALS;
  fifo_index_t : 0..FIFO_DEPTH-1;
  fifo_count_t : 0..FIFO_DEPTH;
  epoch_t : 0..SPONTANEOUS_RESETS+ARRIVALS;

  opcode_t : enum { OPEN_SESSION, REG_WRITE, RESET_WRITE };
  status_t : enum { OK, INTERRUPTED };
  decision_t : enum { EXECUTE, REPLAY, ANSWER_BAD_SESSION, DROP };

  request_t : record
    session : session_t;
    sequence : sequence_t;
    opcode : opcode_t;
    origin : arrival_t;        -- first arrival with these fields
  end;

  stored_t : record
    session : session_t;
    sequence : sequence_t;
    opcode : opcode_t;
    status : status_t;
    origin : 0..ARRIVALS;      -- ARRIVALS marks the response of the start state
  end;

  -- Fields of an empty stage stay undefined.
  stage_t : record
    valid : boolean;
    request : request_t;
    cycles : 0..2;             -- X and T: cycles spent beyond the first
    decision : decision_t;     -- T: what the response answers
  end;

var
  -- KEPT UNTIL GLOBAL RESET
  session : session_t;
  last : sequence_t;
  stored : stored_t;
  epoch : epoch_t;

  -- CLEARED BY A DOMAIN RESET
  fifo : array [fifo_index_t] of request_t;
  fifo_count : fifo_count_t;
  parse : stage_t;
  commit : stage_t;
  execute : stage_t;
  finish : stage_t;
  transmit : stage_t;
  mac_drain : boolean;         -- last response still inside the MAC
  drain_carries_reset : boolean;
  reset_pending : boolean;
  in_reset : boolean;

  -- GHOSTS
  arrivals : arrival_count_t;
  arrived : array [arrival_t] of request_t;
  executions : array [arrival_t] of 0..2;
  reset_executions : arrival_count_t;
  requested_resets : arrival_count_t;
  spontaneous_resets : 0..SPONTANEOUS_RESETS;

-- REFERENCE DECISION
function decide(current : session_t; current_last : sequence_t;
                request : request_t) : decision_t;
begin
  if request.opcode = OPEN_SESSION & request.session != current then
    return EXECUTE;
  elsif request.session != current then
    return ANSWER_BAD_SESSION;
  elsif request.sequence = (current_last + 1) % SEQUENCE_MODULUS then
    return EXECUTE;
  elsif request.sequence = current_last then
    return REPLAY;
  else
    return DROP;
  end;
end;

procedure clear_stage(var stage : stage_t);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_domain();
begin
  undefine fifo;
  fifo_count := 0;
  clear_stage(parse);
  clear_stage(commit);
  clear_stage(execute);
  clear_stage(finish);
  clear_stage(transmit);
  mac_drain := false;
  drain_carries_reset := false;
  reset_pending := false;
  in_reset := true;
end;

-- The host waits a quiet time before it opens a new session, so no
-- request of session 1 arrives once session 2 has been heard.
function quiet_time_allows(request_session : session_t) : boolean;
begin
  for earlier : arrival_t do
    if earlier < arrivals then
      if arrived[earlier].session > request_session then return false; end;
    end;
  end;
  return true;
end;

function pipeline_busy() : boolean;
begin
  return commit.valid | execute.valid | finish.valid | transmit.valid
         | reset_pending;
end;

startstate
  session := 1;
  last := 0;
  stored.session := 1;
  stored.sequence := 0;
  stored.opcode := OPEN_SESSION;
  stored.status := OK;
  stored.origin := ARRIVALS;
  epoch := 0;
  clear_domain();
  in_reset := false;
  arrivals := 0;
  undefine arrived;
  for arrival : arrival_t do executions[arrival] := 0; end;
  reset_executions := 0;
  requested_resets := 0;
  spontaneous_resets := 0;
end;

-- RECEIVE FIFO
procedure arrive(request : request_t);
begin
  fifo[fifo_count] := request;
  fifo_count := fifo_count + 1;
  arrived[arrivals] := request;
  arrivals := arrivals + 1;
end;

ruleset request_session : session_t; request_sequence : sequence_t;
        request_opcode : opcode_t do
  rule "new request arrives"
    !in_reset & fifo_count < FIFO_DEPTH & arrivals < ARRIVALS
    & quiet_time_allows(request_session)
  ==>
  var request : request_t;
  begin
    request.session := request_session;
    request.sequence := request_sequence;
    request.opcode := request_opcode;
    request.origin := arrivals;
    for earlier : arrival_t do
      if earlier < arrivals then
        if arrived[earlier].session = request_session
           & arrived[earlier].sequence = request_sequence
           & arrived[earlier].opcode = request_opcode then
          request.origin := arrived[earlier].origin;
        end;
      end;
    end;
    arrive(request);
  end;
end;

ruleset earlier : arrival_t do
  rule "copy of an earlier request arrives"
    !in_reset & fifo_count < FIFO_DEPTH & arrivals < ARRIVALS & earlier < arrivals
    & quiet_time_allows(arrived[earlier].session)
  ==>
  begin
    arrive(arrived[earlier]);
  end;
end;

-- CLOCK
ruleset execute_more : boolean; transmit_more : boolean do
  rule "sys_clk cycle"
    (execute_more -> execute.valid & execute.cycles < 1)
    & (transmit_more -> transmit.valid & transmit.cycles < 2)
  ==>
  var read_session : session_t;
      read_last : sequence_t;
      busy : boolean;
      decision : decision_t;
      expected : decision_t;
      reference_session : session_t;
      reference_last : sequence_t;
      committing : stage_t;
  begin
    if in_reset then
      in_reset := false;
      epoch := epoch + 1;
    else
      -- Parse reads the registers as they stand at the start of the cycle.
      read_session := session;
      read_last := last;
      busy := pipeline_busy();
      committing := commit;

      -- MAC DRAIN
      if mac_drain then
        mac_drain := false;
        if reset_pending then
          assert drain_carries_reset "requested reset before its response left";
          requested_resets := requested_resets + 1;
          clear_domain();
          return;
        end;
      end;

      -- TRANSMIT
      -- Transmit reads the stored response on every cycle it sends.
      if transmit.valid then
        if transmit.decision != ANSWER_BAD_SESSION then
          assert stored.session = transmit.request.session
                 & stored.sequence = transmit.request.sequence
            "response sent for another request";
        end;
        if transmit.decision = EXECUTE then
          assert stored.origin = transmit.request.origin "stored response of another execution";
        end;
        if transmit_more then
          transmit.cycles := transmit.cycles + 1;
        else
          mac_drain := true;
          drain_carries_reset := transmit.decision = EXECUTE
                                 & transmit.request.opcode = RESET_WRITE;
          clear_stage(transmit);
        end;
      end;

      -- FINISH
      if finish.valid & !transmit.valid then
        stored.status := OK;
        if finish.request.opcode = RESET_WRITE then
          reset_pending := true;
          reset_executions := reset_executions + 1;
        end;
        transmit := finish;
        transmit.cycles := 0;
        clear_stage(finish);
      end;

      -- EXECUTE
      if execute.valid & !finish.valid then
        if execute_more then
          execute.cycles := execute.cycles + 1;
        else
          finish := execute;
          clear_stage(execute);
        end;
      end;

      -- COMMIT
      if commit.valid & !execute.valid then
        assert executions[commit.request.origin] = 0 "request executed twice";
        executions[commit.request.origin] := 1;
        session := commit.request.session;
        last := commit.request.sequence;
        stored.session := commit.request.session;
        stored.sequence := commit.request.sequence;
        stored.opcode := commit.request.opcode;
        stored.status := INTERRUPTED;
        stored.origin := commit.request.origin;
        execute := commit;
        execute.cycles := 0;
        clear_stage(commit);
      end;

      -- PARSE
      if parse.valid & !busy then
        reference_session := read_session;
        reference_last := read_last;
        if committing.valid then
          reference_session := committing.request.session;
          reference_last := committing.request.sequence;
        end;
        decision := decide(read_session, read_last, parse.request);
        expected := decide(reference_session, reference_last, parse.request);
        assert decision = expected "parse decided on stale sequence state";
        switch decision
        case EXECUTE:
          commit := parse;
          commit.decision := EXECUTE;
          clear_stage(parse);
        case REPLAY, ANSWER_BAD_SESSION:
          if !transmit.valid then
            transmit := parse;
            transmit.decision := decision;
            transmit.cycles := 0;
            clear_stage(parse);
          end;
        case DROP:
          clear_stage(parse);
        end;
      end;

      -- FIFO HEAD
      if !parse.valid & fifo_count > 0 then
        parse.valid := true;
        parse.request := fifo[0];
        for index : fifo_index_t do
          if index < FIFO_DEPTH - 1 then fifo[index] := fifo[index + 1]; end;
        end;
        undefine fifo[FIFO_DEPTH - 1];
        fifo_count := fifo_count - 1;
      end;
    end;
  end;
end;

-- DOMAIN RESET FROM ELSEWHERE
rule "sys_clk domain reset"
  !in_reset & spontaneous_resets < SPONTANEOUS_RESETS
==>
begin
  spontaneous_resets := spontaneous_resets + 1;
  clear_domain();
end;

-- PROPERTIES
invariant "a requested reset happens at most once per execution"
  requested_resets <= reset_executions;

liveness "the pipeline drains"
  !in_reset & fifo_count = 0 & !parse.valid & !pipeline_busy() & !mac_drain;
