-- Ordering pipeline of rmg_top, one rule firing per core cycle, at the smallest size at which requests collide.
--
-- Writes are single-beat. An AW takes two lookup cycles and then waits at the head of the write pipeline for
-- its W beat, a free record in its bank and an empty holding register. In the cycle it moves, its data row is
-- written and its control row is loaded into the holding register, which is written into the bank (the commit)
-- in the next cycle in which no data row is written to that bank. A read samples the accepted count at its AR
-- handshake, takes two lookup cycles, waits at the fence stage until the global committed count has reached
-- the sample, takes its destination's committed count as its fence and enters the destination's read queue.
-- The drain of each destination sends the head read once the sent count equals its fence, and otherwise the
-- next committed record. Ports return their reads in their own order, and the retire pointer frees tags in
-- order with RREADY high.
--
-- The counts are kept as differences: a read at the fence stage holds the number of commits it still needs,
-- and a queued read the number of records still to be sent before it. The design's counts are mod 256 and
-- compared by the sign of their difference, which is exact while fewer than 128 writes are accepted and not
-- committed. Each pending read also keeps, as a check, the number of writes that the rule (N = 1) puts ahead
-- of it and that have not yet left for its port. Left out: error bursts and windows, B responses, multi-beat
-- bursts, RREADY low, and the port side (a port takes a row or returns its oldest read whenever the model
-- chooses). A link down is an event between cycles that discards what is queued for the destination. To finish
-- in under five minutes the model has three tags, a W buffer of one beat, one read per port and one port action
-- per cycle.

const
  DESTS: 2;
  TAGS: 3;
  BANK: 2;
  WRITE_QUEUE: 2;
  W_BUFFER: 1;
  AR_QUEUE: 2;
  READ_QUEUE: 2;
  PORT_DEPTH: 1;
  LOOKUP: 2;

  -- Rules of the design, each of which gives a counterexample when set to false
  FENCE_WAITS_FOR_COMMITS: true;
  READ_FIRST_AT_DRAIN: true;
  RECORDS_PASS_WAITING_READS: true;

  -- Link down events. A link down completes every read queued for its destination, so the deadlock that
  -- RECORDS_PASS_WAITING_READS avoids shows only with this set to false
  LINK_DOWN_EVENTS: true;

type
  dest_t: 0..DESTS-1;
  tag_t: 0..TAGS-1;
  stage_t: 0..LOOKUP;
  commits_t: 0..WRITE_QUEUE+DESTS;
  records_t: -1..BANK;
  ahead_t: 0..WRITE_QUEUE+DESTS+BANK*DESTS;

  write_t: record
    dest: dest_t;
    stage: stage_t;
  end;

  read_t: record
    tag: tag_t;
    dest: dest_t;
    commits_needed: commits_t;
    stage: stage_t;
  end;

  queued_read_t: record
    tag: tag_t;
    records_needed: records_t;
  end;

  tag_state_t: enum { FREE, PENDING, DONE };

  -- AXI inputs of one cycle
  request_t: enum { NO_REQUEST, TO_DEST_0, TO_DEST_1 };
  port_input_t: enum { PORTS_IDLE, PORT_0_TAKES, PORT_1_TAKES, PORT_0_RETURNS, PORT_1_RETURNS };

var
  -- write side
  write_queue: array [0..WRITE_QUEUE-1] of write_t;
  write_count: 0..WRITE_QUEUE;
  w_beats: 0..W_BUFFER;
  holding: array [dest_t] of boolean;
  bank_records: array [dest_t] of 0..BANK;

  -- read side
  ar_queue: array [0..AR_QUEUE-1] of read_t;
  ar_count: 0..AR_QUEUE;
  read_queue: array [dest_t] of array [0..READ_QUEUE-1] of queued_read_t;
  read_count: array [dest_t] of 0..READ_QUEUE;
  port_queue: array [dest_t] of array [0..PORT_DEPTH-1] of tag_t;
  port_count: array [dest_t] of 0..PORT_DEPTH;

  -- reorder buffer
  tags_used: 0..TAGS;
  tag_state: array [tag_t] of tag_state_t;

  -- checks
  tag_dest: array [tag_t] of dest_t;
  writes_ahead: array [tag_t] of ahead_t;

function committed_unsent(d: dest_t): 0..BANK;
begin
  if holding[d] then
    return bank_records[d] - 1;
  else
    return bank_records[d];
  end;
end;

function holding_count(): 0..DESTS;
var count: 0..DESTS;
begin
  count := 0;
  for d: dest_t do
    if holding[d] then
      count := count + 1;
    end;
  end;
  return count;
end;

function dest_of(request: request_t): dest_t;
begin
  if request = TO_DEST_0 then
    return 0;
  else
    return 1;
  end;
end;

function min(a: 0..WRITE_QUEUE; b: 0..W_BUFFER): 0..WRITE_QUEUE;
begin
  if a < b then
    return a;
  else
    return b;
  end;
end;

-- A write is accepted once it has both its AW and its W beat. Beats pair with AWs in order.
function accepted_in_queue(): 0..WRITE_QUEUE;
begin
  return min(write_count, w_beats);
end;

-- accepted writes to d that have not left for the port
function unsent_writes(d: dest_t): ahead_t;
var count: ahead_t;
begin
  count := bank_records[d];
  for i: 0..WRITE_QUEUE-1 do
    if i < accepted_in_queue() & write_queue[i].dest = d then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure pop_write();
begin
  for i: 0..WRITE_QUEUE-2 do
    if i+1 < write_count then
      write_queue[i] := write_queue[i+1];
    else
      undefine write_queue[i];
    end;
  end;
  undefine write_queue[WRITE_QUEUE-1];
  write_count := write_count - 1;
end;

procedure pop_ar();
begin
  for i: 0..AR_QUEUE-2 do
    if i+1 < ar_count then
      ar_queue[i] := ar_queue[i+1];
    else
      undefine ar_queue[i];
    end;
  end;
  undefine ar_queue[AR_QUEUE-1];
  ar_count := ar_count - 1;
end;

procedure pop_read(d: dest_t);
begin
  for i: 0..READ_QUEUE-2 do
    if i+1 < read_count[d] then
      read_queue[d][i] := read_queue[d][i+1];
    else
      undefine read_queue[d][i];
    end;
  end;
  undefine read_queue[d][READ_QUEUE-1];
  read_count[d] := read_count[d] - 1;
end;

procedure pop_port(d: dest_t);
begin
  for i: 0..PORT_DEPTH-1 do
    if i+1 < port_count[d] then
      port_queue[d][i] := port_queue[d][i+1];
    else
      undefine port_queue[d][i];
    end;
  end;
  undefine port_queue[d][PORT_DEPTH-1];
  port_count[d] := port_count[d] - 1;
end;

-- a write to d has left (sent or discarded): one fewer ahead of every read to d that waits for writes
procedure write_gone(d: dest_t; count: ahead_t);
begin
  for t: tag_t do
    if tag_state[t] = PENDING & !isundefined(writes_ahead[t]) then
      if tag_dest[t] = d then
        if writes_ahead[t] >= count then
          writes_ahead[t] := writes_ahead[t] - count;
        else
          writes_ahead[t] := 0;
        end;
      end;
    end;
  end;
end;

procedure complete_read(t: tag_t);
begin
  assert tag_state[t] = PENDING "completion of a tag with no read";
  tag_state[t] := DONE;
  undefine writes_ahead[t];
end;

-- Tags are numbered from the retire pointer, so retiring renumbers every tag held in the pipeline.
procedure retire_oldest();
begin
  for t: 0..TAGS-2 do
    tag_state[t] := tag_state[t+1];
    if isundefined(tag_dest[t+1]) then
      undefine tag_dest[t];
    else
      tag_dest[t] := tag_dest[t+1];
    end;
    if isundefined(writes_ahead[t+1]) then
      undefine writes_ahead[t];
    else
      writes_ahead[t] := writes_ahead[t+1];
    end;
  end;
  tag_state[TAGS-1] := FREE;
  undefine tag_dest[TAGS-1];
  undefine writes_ahead[TAGS-1];
  tags_used := tags_used - 1;

  for i: 0..AR_QUEUE-1 do
    if i < ar_count then
      ar_queue[i].tag := ar_queue[i].tag - 1;
    end;
  end;
  for d: dest_t do
    for i: 0..READ_QUEUE-1 do
      if i < read_count[d] then
        read_queue[d][i].tag := read_queue[d][i].tag - 1;
      end;
    end;
    for i: 0..PORT_DEPTH-1 do
      if i < port_count[d] then
        port_queue[d][i] := port_queue[d][i] - 1;
      end;
    end;
  end;
end;

startstate
begin
  undefine write_queue;
  write_count := 0;
  w_beats := 0;
  undefine ar_queue;
  ar_count := 0;
  undefine read_queue;
  undefine port_queue;
  for d: dest_t do
    holding[d] := false;
    bank_records[d] := 0;
    read_count[d] := 0;
    port_count[d] := 0;
  end;
  tags_used := 0;
  for t: tag_t do
    tag_state[t] := FREE;
  end;
  undefine tag_dest;
  undefine writes_ahead;
end;

ruleset aw: request_t; w: boolean; ar: request_t; port: port_input_t do
  rule "cycle"
    (aw = NO_REQUEST | write_count < WRITE_QUEUE)
    & (!w | w_beats < W_BUFFER)
    & (ar = NO_REQUEST | tags_used < TAGS & ar_count < AR_QUEUE)
    & (port != PORT_0_RETURNS | port_count[0] > 0)
    & (port != PORT_1_RETURNS | port_count[1] > 0)
  ==>
  var old_holding: array [dest_t] of boolean;
  var old_unsent: array [dest_t] of ahead_t;
  var old_uncommitted: commits_t;
  var old_pairs: 0..WRITE_QUEUE;
  var record_sent: array [dest_t] of boolean;
  var data_row: array [dest_t] of boolean;
  var commits: 0..DESTS;
  var d: dest_t;
  var tag: tag_t;
  var moved: boolean;
  var entry: read_t;
  begin
    for e: dest_t do
      old_holding[e] := holding[e];
      old_unsent[e] := unsent_writes(e);
      record_sent[e] := false;
      data_row[e] := false;
    end;
    old_pairs := accepted_in_queue();
    old_uncommitted := old_pairs + holding_count();

    -- retire pointer
    if tags_used > 0 then
      if tag_state[0] = DONE then
        retire_oldest();
      end;
    end;

    -- ports return and take rows
    for e: dest_t do
      if e = 0 & port = PORT_0_RETURNS | e = 1 & port = PORT_1_RETURNS then
        complete_read(port_queue[e][0]);
        pop_port(e);
      end;

      if e = 0 & port = PORT_0_TAKES | e = 1 & port = PORT_1_TAKES then
        -- A read whose fence is reached goes before any record, even while the port has no free entry for it,
        -- so that the sent count never passes the fence of a queued read.
        if read_count[e] > 0 & read_queue[e][0].records_needed = 0
           & (READ_FIRST_AT_DRAIN | committed_unsent(e) = 0) then
          if port_count[e] < PORT_DEPTH then
            tag := read_queue[e][0].tag;
            assert writes_ahead[tag] = 0 "read passed a write that is ordered ahead of it";
            undefine writes_ahead[tag];
            undefine tag_dest[tag];
            port_queue[e][port_count[e]] := tag;
            port_count[e] := port_count[e] + 1;
            pop_read(e);
          end;
        elsif committed_unsent(e) > 0 & (RECORDS_PASS_WAITING_READS | read_count[e] = 0) then
          bank_records[e] := bank_records[e] - 1;
          record_sent[e] := true;
          write_gone(e, 1);
          for i: 0..READ_QUEUE-1 do
            if i < read_count[e] then
              read_queue[e][i].records_needed := read_queue[e][i].records_needed - 1;
              assert read_queue[e][i].records_needed >= 0 "sent count passed a queued read's fence";
            end;
          end;
        end;
      end;
    end;

    -- fence stage, on the counts registered before this cycle's commits
    if ar_count > 0 then
      if ar_queue[0].stage = 0 then
        d := ar_queue[0].dest;
        if (!FENCE_WAITS_FOR_COMMITS | ar_queue[0].commits_needed = 0) & read_count[d] < READ_QUEUE then
          read_queue[d][read_count[d]].tag := ar_queue[0].tag;
          read_queue[d][read_count[d]].records_needed := committed_unsent(d);
          read_count[d] := read_count[d] + 1;
          pop_ar();
        end;
      end;
    end;

    -- head of the write pipeline moves into its bank
    moved := false;
    if write_count > 0 & w_beats > 0 then
      d := write_queue[0].dest;
      if write_queue[0].stage = 0 & !old_holding[d] & bank_records[d] < BANK then
        data_row[d] := true;
        holding[d] := true;
        bank_records[d] := bank_records[d] + 1;
        w_beats := w_beats - 1;
        pop_write();
        moved := true;
      end;
    end;

    -- holding registers commit in a cycle with no data row
    commits := 0;
    for e: dest_t do
      if old_holding[e] & !data_row[e] then
        holding[e] := false;
        commits := commits + 1;
      end;
    end;
    for i: 0..AR_QUEUE-1 do
      if i < ar_count then
        if ar_queue[i].commits_needed >= commits then
          ar_queue[i].commits_needed := ar_queue[i].commits_needed - commits;
        else
          ar_queue[i].commits_needed := 0;
        end;
      end;
    end;

    -- lookup stages
    for i: 0..WRITE_QUEUE-1 do
      if i < write_count then
        if write_queue[i].stage > 0 then
          write_queue[i].stage := write_queue[i].stage - 1;
        end;
      end;
    end;
    for i: 0..AR_QUEUE-1 do
      if i < ar_count then
        if ar_queue[i].stage > 0 then
          ar_queue[i].stage := ar_queue[i].stage - 1;
        end;
      end;
    end;

    -- AXI handshakes, with the AR sampling the writes accepted before this cycle
    if aw != NO_REQUEST then
      write_queue[write_count].dest := dest_of(aw);
      write_queue[write_count].stage := LOOKUP;
      write_count := write_count + 1;
    end;
    if w then
      w_beats := w_beats + 1;
    end;

    if ar != NO_REQUEST then
      tag := tags_used;
      assert tag_state[tag] = FREE "tag given to a second read";
      tag_state[tag] := PENDING;
      d := dest_of(ar);
      tag_dest[tag] := d;
      if record_sent[d] then
        writes_ahead[tag] := old_unsent[d] - 1;
      else
        writes_ahead[tag] := old_unsent[d];
      end;
      undefine entry;
      entry.tag := tag;
      entry.dest := d;
      entry.commits_needed := old_uncommitted - commits;
      entry.stage := LOOKUP;
      ar_queue[ar_count] := entry;
      ar_count := ar_count + 1;
      tags_used := tags_used + 1;
    end;
  end;
end;

-- Link down: the records and reads queued for the destination are discarded, the reads complete with error in
-- order, and the port completes the reads it holds with error.
ruleset e: dest_t do
  rule "link down"
    LINK_DOWN_EVENTS & (committed_unsent(e) > 0 | read_count[e] > 0 | port_count[e] > 0)
  ==>
  begin
    write_gone(e, committed_unsent(e));
    if holding[e] then
      bank_records[e] := 1;
    else
      bank_records[e] := 0;
    end;
    while read_count[e] > 0 do
      complete_read(read_queue[e][0].tag);
      pop_read(e);
    end;
    while port_count[e] > 0 do
      complete_read(port_queue[e][0]);
      pop_port(e);
    end;
  end;
end;

-- checks
invariant "tags in use are those between the pointers"
  forall t: tag_t do (tag_state[t] != FREE) = (t < tags_used) endforall;

invariant "a fence stage read needs no more commits than the pipeline holds"
  forall i: 0..AR_QUEUE-1 do
    i < ar_count -> ar_queue[i].commits_needed <= accepted_in_queue() + holding_count()
  endforall;

liveness "every read and write completes"
  write_count = 0 & w_beats = 0 & ar_count = 0 & tags_used = 0
  & forall e: dest_t do !holding[e] & bank_records[e] = 0 & read_count[e] = 0 & port_count[e] = 0 endforall;

cover "a write stuck behind a full bank holds a read at the fence stage"
  write_count > 0 & w_beats > 0 & write_queue[0].stage = 0 & bank_records[write_queue[0].dest] = BANK
  & ar_count > 0 & ar_queue[0].stage = 0 & ar_queue[0].commits_needed > 0;

cover "reads return out of order across ports"
  tags_used > 1 & tag_state[0] = PENDING & tag_state[1] = DONE;
