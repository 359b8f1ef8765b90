-- Link messages between one rmg_port and its remote, at the smallest size at which requests collide.
--
-- The port is one process (tracker, transmit queue, receiver, link control), the two directions of the link
-- are FIFO channels, and the remote answers its requests in order. A read is one request flit and its response
-- is a header flit and one data flit, so a bad CRC can hit either. Credit pulses are counted in the response
-- channel in order with the flits, because the port must count exactly the pulses that follow the INIT_ACK it
-- accepts. Each read request carries a check bit that the remote copies into its response. The bit is cleared
-- in every message of an entry when the entry is given to a new read, so a response that reaches a read other
-- than its own shows as a cleared bit.
--
-- Sequence numbers are kept as a "latest" bit in each INIT, INIT_ACK, SYNC and SYNC_ACK, cleared when the port
-- takes a new number. This assumes that the 8-bit counters never wrap onto a message still in flight.
-- Left out: writes (they only take credits, as READ and SYNC do), beats and multi-flit requests, the clock
-- crossings (every step is atomic) and the timer values (timeouts and retries may fire at any time). Faults
-- (bad flits, resets) may happen any number of times until the rule "faults stop" fires. Deadlock freedom is
-- a liveness property: once faults have stopped, every state can still reach an idle link that is up.

const
  DEPTH: 2;
  GENERATIONS: 2;
  BUFFER: 2;
  TX_SIZE: 2;
  REQUEST_SIZE: 2;
  RESPONSE_SIZE: 3;
  PULSES: BUFFER + 2;

  -- Rules of the design, each of which gives a counterexample when set to false
  HOLD_TIMED_OUT_ENTRIES: true;
  TIME_OUT_READS: true;
  SYNC_THROUGH_TX_QUEUE: true;
  KEEP_SEQUENCE_OVER_RESET: true;
  CREDITS_IN_FLIT_ORDER: true;
  RECEIVER_DISCARDS_AFTER_FLUSH: true;

  -- A response that the port would drop as stale never arrives while timed-out entries are held, so it is an
  -- error here. Without the rule it is dropped as in the design, and the check bit shows where it leads.
  STALE_IS_ERROR: HOLD_TIMED_OUT_ENTRIES;

type
  entry_t: 0..DEPTH-1;
  generation_t: 0..GENERATIONS-1;
  pulses_t: 0..PULSES;

  result_t: enum { NO_RESULT, DATA_RESULT, ERROR_RESULT };

  request_kind_t: enum { READ, INIT, SYNC };
  response_kind_t: enum { RSP_HEADER, RSP_DATA, INIT_ACK, SYNC_ACK };

  request_t: record
    kind: request_kind_t;
    entry: entry_t;
    generation: generation_t;
    own: boolean;
    latest: boolean;
  end;

  response_t: record
    kind: response_kind_t;
    entry: entry_t;
    generation: generation_t;
    own: boolean;
    latest: boolean;
    credits_before: pulses_t;
  end;

  tracker_entry_t: record
    forward: boolean;
    awaiting: boolean;
    result: result_t;
    generation: generation_t;
    marked: boolean;
  end;

  receiver_t: enum { RX_IDLE, RX_DATA, RX_DISCARD };

var
  -- port
  link_up: boolean;
  init_pending: boolean;
  sync_outstanding: boolean;
  credits: 0..BUFFER;
  tracker: array [entry_t] of tracker_entry_t;
  issue_queue: array [0..DEPTH-1] of entry_t;
  issue_count: 0..DEPTH;
  tx_queue: array [0..TX_SIZE-1] of request_t;
  tx_count: 0..TX_SIZE;
  receiver: receiver_t;
  receiver_entry: entry_t;

  -- link, remote buffer included
  request_channel: array [0..REQUEST_SIZE-1] of request_t;
  request_count: 0..REQUEST_SIZE;
  response_channel: array [0..RESPONSE_SIZE-1] of response_t;
  response_count: 0..RESPONSE_SIZE;
  trailing_credits: pulses_t;

  -- top, as seen by the checks
  expected: array [0..DEPTH-1] of entry_t;
  expected_count: 0..DEPTH;
  faulty: boolean;

-- queue helpers

procedure push_request(message: request_t);
begin
  assert request_count < REQUEST_SIZE "request channel overflow";
  request_channel[request_count] := message;
  request_count := request_count + 1;
end;

procedure pop_request();
begin
  for i: 0..REQUEST_SIZE-2 do
    if i+1 < request_count then
      request_channel[i] := request_channel[i+1];
    else
      undefine request_channel[i];
    end;
  end;
  undefine request_channel[REQUEST_SIZE-1];
  request_count := request_count - 1;
end;

procedure push_response(message: response_t);
begin
  assert response_count < RESPONSE_SIZE "response channel overflow";
  response_channel[response_count] := message;
  response_channel[response_count].credits_before := trailing_credits;
  trailing_credits := 0;
  response_count := response_count + 1;
end;

procedure pop_response();
begin
  for i: 0..RESPONSE_SIZE-2 do
    if i+1 < response_count then
      response_channel[i] := response_channel[i+1];
    else
      undefine response_channel[i];
    end;
  end;
  undefine response_channel[RESPONSE_SIZE-1];
  response_count := response_count - 1;
end;

procedure push_credit();
begin
  assert trailing_credits < PULSES "too many credit pulses in flight";
  trailing_credits := trailing_credits + 1;
end;

procedure push_tx(message: request_t);
begin
  tx_queue[tx_count] := message;
  tx_count := tx_count + 1;
end;

procedure pop_tx();
begin
  for i: 0..TX_SIZE-2 do
    if i+1 < tx_count then
      tx_queue[i] := tx_queue[i+1];
    else
      undefine tx_queue[i];
    end;
  end;
  undefine tx_queue[TX_SIZE-1];
  tx_count := tx_count - 1;
end;

-- counts and tests

function credited_in_channel(): 0..REQUEST_SIZE;
var count: 0..REQUEST_SIZE;
begin
  count := 0;
  for i: 0..REQUEST_SIZE-1 do
    if i < request_count & request_channel[i].kind != INIT then
      count := count + 1;
    end;
  end;
  return count;
end;

function credits_in_flight(): 0..PULSES*(RESPONSE_SIZE+1);
var count: 0..PULSES*(RESPONSE_SIZE+1);
begin
  count := trailing_credits;
  for i: 0..RESPONSE_SIZE-1 do
    if i < response_count then
      count := count + response_channel[i].credits_before;
    end;
  end;
  return count;
end;

function latest_sync_queued(): boolean;
begin
  for i: 0..TX_SIZE-1 do
    if i < tx_count & tx_queue[i].kind = SYNC & tx_queue[i].latest then
      return true;
    end;
  end;
  return false;
end;

function held(e: entry_t): boolean;
begin
  return tracker[e].awaiting & tracker[e].result = ERROR_RESULT;
end;

function entry_free(e: entry_t): boolean;
begin
  return !tracker[e].forward & !tracker[e].awaiting;
end;

-- sequence numbers

procedure new_init_number();
begin
  for i: 0..REQUEST_SIZE-1 do
    if i < request_count & request_channel[i].kind = INIT then
      request_channel[i].latest := false;
    end;
  end;
  for i: 0..RESPONSE_SIZE-1 do
    if i < response_count & response_channel[i].kind = INIT_ACK then
      response_channel[i].latest := false;
    end;
  end;
end;

-- With the counter reset, the first INIT after any reset has the same number as the first INIT after the
-- previous reset, so any of those still on the link may match.
procedure reset_init_number();
begin
  if !KEEP_SEQUENCE_OVER_RESET then
    for i: 0..REQUEST_SIZE-1 do
      if i < request_count & request_channel[i].kind = INIT then
        request_channel[i].latest := true;
      end;
    end;
    for i: 0..RESPONSE_SIZE-1 do
      if i < response_count & response_channel[i].kind = INIT_ACK then
        response_channel[i].latest := true;
      end;
    end;
  end;
end;

procedure new_sync_number();
begin
  for i: 0..TX_SIZE-1 do
    if i < tx_count & tx_queue[i].kind = SYNC then
      tx_queue[i].latest := false;
    end;
  end;
  for i: 0..REQUEST_SIZE-1 do
    if i < request_count & request_channel[i].kind = SYNC then
      request_channel[i].latest := false;
    end;
  end;
  for i: 0..RESPONSE_SIZE-1 do
    if i < response_count & response_channel[i].kind = SYNC_ACK then
      response_channel[i].latest := false;
    end;
  end;
end;

-- port actions

procedure disown(e: entry_t);
begin
  for i: 0..TX_SIZE-1 do
    if i < tx_count & tx_queue[i].kind = READ & tx_queue[i].entry = e then
      tx_queue[i].own := false;
    end;
  end;
  for i: 0..REQUEST_SIZE-1 do
    if i < request_count & request_channel[i].kind = READ & request_channel[i].entry = e then
      request_channel[i].own := false;
    end;
  end;
  for i: 0..RESPONSE_SIZE-1 do
    if i < response_count & response_channel[i].kind = RSP_HEADER & response_channel[i].entry = e then
      response_channel[i].own := false;
    end;
  end;
end;

procedure release_entry(e: entry_t);
begin
  tracker[e].awaiting := false;
  tracker[e].marked := false;
  if !tracker[e].forward then
    undefine tracker[e].result;
  end;
end;

procedure link_down();
begin
  link_up := false;
  credits := 0;
  undefine tx_queue;
  tx_count := 0;
  if RECEIVER_DISCARDS_AFTER_FLUSH then
    receiver := RX_DISCARD;
  else
    receiver := RX_IDLE;
  end;
  undefine receiver_entry;

  -- outstanding reads complete with error in order, held entries are freed
  for e: entry_t do
    if tracker[e].awaiting then
      if tracker[e].result = NO_RESULT then
        tracker[e].result := ERROR_RESULT;
      end;
      release_entry(e);
    end;
  end;

  sync_outstanding := false;
  new_init_number();
  init_pending := true;
end;

procedure queue_sync();
var message: request_t;
begin
  new_sync_number();
  sync_outstanding := true;
  for e: entry_t do
    if held(e) then
      tracker[e].marked := true;
    end;
  end;
  undefine message;
  message.kind := SYNC;
  message.latest := true;
  if SYNC_THROUGH_TX_QUEUE then
    push_tx(message);
  else
    -- the transmitter puts SYNC ahead of the queued flits
    for i := TX_SIZE-1 to 1 by -1 do
      if i <= tx_count then
        tx_queue[i] := tx_queue[i-1];
      end;
    end;
    tx_queue[0] := message;
    tx_count := tx_count + 1;
  end;
end;

procedure complete_response(e: entry_t);
begin
  -- a late response finds the result already ERROR and only frees the held entry
  if tracker[e].result = NO_RESULT then
    tracker[e].result := DATA_RESULT;
  end;
  release_entry(e);
end;

startstate
begin
  undefine tracker;
  for e: entry_t do
    tracker[e].forward := false;
    tracker[e].awaiting := false;
    tracker[e].marked := false;
    tracker[e].generation := 0;
  end;
  undefine issue_queue;
  issue_count := 0;
  undefine tx_queue;
  tx_count := 0;
  undefine request_channel;
  request_count := 0;
  undefine response_channel;
  response_count := 0;
  trailing_credits := 0;
  undefine expected;
  expected_count := 0;
  faulty := true;

  link_up := false;
  credits := 0;
  sync_outstanding := false;
  init_pending := true;
  receiver := RX_DISCARD;
  undefine receiver_entry;
end;

-- top hands a read row to the port
ruleset e: entry_t do
  rule "issue read"
    entry_free(e) & expected_count < DEPTH & (!link_up | tx_count < TX_SIZE)
  ==>
  var message: request_t;
  begin
    disown(e);
    tracker[e].forward := true;
    tracker[e].generation := (tracker[e].generation + 1) % GENERATIONS;
    tracker[e].marked := false;
    if link_up then
      tracker[e].awaiting := true;
      tracker[e].result := NO_RESULT;
      undefine message;
      message.kind := READ;
      message.entry := e;
      message.generation := tracker[e].generation;
      message.own := true;
      push_tx(message);
    else
      tracker[e].awaiting := false;
      tracker[e].result := ERROR_RESULT;
    end;
    issue_queue[issue_count] := e;
    issue_count := issue_count + 1;
    expected[expected_count] := e;
    expected_count := expected_count + 1;
  end;
end;

-- responder forwards in issue order
rule "forward read"
  issue_count > 0 & tracker[issue_queue[0]].result != NO_RESULT
==>
var e: entry_t;
begin
  e := issue_queue[0];
  assert expected_count > 0 "response with no read outstanding";
  assert e = expected[0] "response out of issue order";

  for i: 0..DEPTH-2 do
    if i+1 < issue_count then
      issue_queue[i] := issue_queue[i+1];
      expected[i] := expected[i+1];
    else
      undefine issue_queue[i];
      undefine expected[i];
    end;
  end;
  undefine issue_queue[DEPTH-1];
  undefine expected[DEPTH-1];
  issue_count := issue_count - 1;
  expected_count := expected_count - 1;

  tracker[e].forward := false;
  if !tracker[e].awaiting then
    release_entry(e);
  end;
end;

ruleset e: entry_t do
  rule "read timeout"
    TIME_OUT_READS & tracker[e].awaiting & tracker[e].result = NO_RESULT
  ==>
  begin
    tracker[e].result := ERROR_RESULT;
    if !HOLD_TIMED_OUT_ENTRIES then
      release_entry(e);
    end;
  end;
end;

rule "send sync"
  link_up & !sync_outstanding & tx_count < TX_SIZE & exists e: entry_t do held(e) endexists
==>
begin
  queue_sync();
end;

rule "resend sync"
  link_up & sync_outstanding & !latest_sync_queued() & tx_count < TX_SIZE
==>
begin
  queue_sync();
end;

rule "all entries held"
  link_up & forall e: entry_t do held(e) endforall
==>
begin
  link_down();
end;

rule "credit timeout"
  link_up & credits = 0 & tx_count > 0
==>
begin
  link_down();
end;

rule "transmit"
  link_up & credits > 0 & tx_count > 0 & request_count < REQUEST_SIZE
==>
begin
  assert credited_in_channel() < BUFFER "remote buffer overflow";
  push_request(tx_queue[0]);
  pop_tx();
  credits := credits - 1;
end;

rule "send init"
  init_pending & request_count < REQUEST_SIZE
==>
var message: request_t;
begin
  undefine message;
  message.kind := INIT;
  message.latest := true;
  push_request(message);
  init_pending := false;
end;

rule "resend init"
  !link_up & !init_pending
==>
begin
  new_init_number();
  init_pending := true;
end;

-- port receiver
procedure count_credit();
begin
  if link_up then
    assert credits < BUFFER "credit count above the remote buffer";
    credits := credits + 1;
  end;
end;

rule "receive credit"
  response_count > 0 & response_channel[0].credits_before > 0 | response_count = 0 & trailing_credits > 0
==>
begin
  if response_count > 0 then
    response_channel[0].credits_before := response_channel[0].credits_before - 1;
  else
    trailing_credits := trailing_credits - 1;
  end;
  count_credit();
end;

-- a credit path longer than the flit path lets the flits overtake the pulses sent before them
rule "flit overtakes credits"
  !CREDITS_IN_FLIT_ORDER & response_count > 0 & response_channel[0].credits_before > 0
==>
begin
  if response_count > 1 then
    response_channel[1].credits_before := response_channel[1].credits_before + response_channel[0].credits_before;
  else
    trailing_credits := trailing_credits + response_channel[0].credits_before;
  end;
  response_channel[0].credits_before := 0;
end;

rule "receive flit"
  response_count > 0 & response_channel[0].credits_before = 0
==>
var message: response_t;
var e: entry_t;
begin
  message := response_channel[0];
  pop_response();

  switch message.kind
  case RSP_HEADER:
    if receiver = RX_DATA then
      error "header inside a response";
    end;
    e := message.entry;
    if !link_up then
      receiver := RX_DISCARD;
    elsif !tracker[e].awaiting | tracker[e].generation != message.generation then
      assert !STALE_IS_ERROR | tracker[e].awaiting "response for an entry that awaits none";
      assert !STALE_IS_ERROR "response with an old generation";
      receiver := RX_DISCARD;
    else
      assert message.own "response taken by a read other than its own";
      receiver := RX_DATA;
      receiver_entry := e;
    end;

  case RSP_DATA:
    if receiver = RX_IDLE then
      error "data flit outside a response";
    elsif receiver = RX_DATA then
      if tracker[receiver_entry].awaiting then
        complete_response(receiver_entry);
      else
        assert !STALE_IS_ERROR "entry freed inside its response";
      end;
      receiver := RX_IDLE;
      undefine receiver_entry;
    end;

  case INIT_ACK:
    if receiver = RX_DATA then
      error "INIT_ACK inside a response";
    end;
    receiver := RX_IDLE;
    if link_up then
      error "INIT_ACK while the link is up";
    elsif message.latest then
      assert !init_pending | !KEEP_SEQUENCE_OVER_RESET "INIT_ACK for an INIT not yet sent";
      link_up := true;
    end;

  case SYNC_ACK:
    if receiver = RX_DATA then
      error "SYNC_ACK inside a response";
    end;
    receiver := RX_IDLE;
    if link_up then
      if !sync_outstanding then
        error "SYNC_ACK with no SYNC outstanding";
      elsif message.latest then
        assert !latest_sync_queued() "SYNC_ACK for a SYNC not yet sent";
        sync_outstanding := false;
        for f: entry_t do
          if tracker[f].marked then
            assert held(f) "marked entry not held";
            release_entry(f);
          end;
        end;
      end;
    end;
  end;
end;

-- remote
function remote_room(request: request_t): boolean;
begin
  switch request.kind
  case READ:
    return response_count + 2 <= RESPONSE_SIZE & trailing_credits < PULSES;
  case SYNC:
    return response_count + 1 <= RESPONSE_SIZE & trailing_credits < PULSES;
  case INIT:
    return response_count + 1 <= RESPONSE_SIZE & trailing_credits + BUFFER <= PULSES;
  end;
end;

rule "remote serves"
  request_count > 0 & remote_room(request_channel[0])
==>
var request: request_t;
var message: response_t;
begin
  request := request_channel[0];
  pop_request();
  undefine message;
  switch request.kind
  case READ:
    message.kind := RSP_HEADER;
    message.entry := request.entry;
    message.generation := request.generation;
    message.own := request.own;
    push_response(message);
    undefine message;
    message.kind := RSP_DATA;
    push_response(message);
    push_credit();
  case SYNC:
    message.kind := SYNC_ACK;
    message.latest := request.latest;
    push_response(message);
    push_credit();
  case INIT:
    message.kind := INIT_ACK;
    message.latest := request.latest;
    push_response(message);
    for i := 1 to BUFFER do
      push_credit();
    end;
  end;
end;

-- faults
rule "bad request flit"
  faulty & request_count > 0 & trailing_credits < PULSES
==>
begin
  -- the remote cannot tell what a bad flit was, so it returns its credit
  pop_request();
  push_credit();
end;

rule "bad response flit"
  faulty & response_count > 0 & response_channel[0].credits_before = 0
==>
begin
  pop_response();
  undefine receiver_entry;
  receiver := RX_DISCARD;
end;

rule "remote reset"
  faulty & request_count > 0
==>
begin
  undefine request_channel;
  request_count := 0;
end;

rule "port link reset"
  faulty
==>
begin
  link_down();
  reset_init_number();
end;

rule "port core reset"
  faulty
==>
begin
  for e: entry_t do
    undefine tracker[e];
    tracker[e].forward := false;
    tracker[e].awaiting := false;
    tracker[e].marked := false;
    tracker[e].generation := 0;
  end;
  undefine issue_queue;
  issue_count := 0;
  undefine expected;
  expected_count := 0;
  link_down();
  reset_init_number();
end;

rule "faults stop"
  faulty
==>
begin
  faulty := false;
end;

-- checks
invariant "link down leaves no entry awaiting"
  !link_up -> forall e: entry_t do !tracker[e].awaiting endforall;

invariant "issue queue matches the tracker"
  issue_count = expected_count
  & forall i: 0..DEPTH-1 do
      i < issue_count -> (tracker[issue_queue[i]].forward & issue_queue[i] = expected[i])
    endforall;

invariant "credits within the remote buffer"
  link_up -> credits + credited_in_channel() + credits_in_flight() <= BUFFER;

liveness "reads complete and the link recovers once faults stop"
  !faulty & link_up & expected_count = 0 & tx_count = 0 & request_count = 0 & response_count = 0
  & forall e: entry_t do !tracker[e].awaiting endforall;
