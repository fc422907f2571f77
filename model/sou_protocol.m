-- Ordered-append protocol model

const
  WINDOW_DEPTH: 2;
  SEQ_RANGE: 4;
  STREAMS: 2;
  FRONT_ENDS: 2;
  SKID_ENTRIES: 2;
  COMMIT_RECORDS: 4;
  IN_FLIGHT: 3;
  NEW_JOB_WRITES: 1;
  OUTSTANDING: 1;
  STALL_STREAM: 0;
  PREEMPT: true;
  FAULT: 0;

type
  stream_t: 0..STREAMS-1;
  front_end_t: scalarset(FRONT_ENDS);
  seq_t: 0..SEQ_RANGE-1;
  slot_t: 0..WINDOW_DEPTH-1;
  skid_index_t: 0..SKID_ENTRIES-1;
  skid_count_t: 0..SKID_ENTRIES;
  outstanding_t: 0..OUTSTANDING;

  job_t: enum { JOB_A, JOB_B };
  phase_t: enum { RUN, ACCEPT, DRAIN, IMAGE };
  operation_t: enum { SAVE, RESUME };
  entry_state_t: enum { EMPTY, WRITTEN, COMMITTED };

  -- The data of a write is named by its job and sequence number.
  write_t: record
    stream: stream_t;
    seq: seq_t;
    job: job_t;
  end;

  entry_t: record
    state: entry_state_t;
    seq: seq_t;
    job: job_t;
  end;

  stream_state_t: record
    head: seq_t;
    read: seq_t;
    read_slot: slot_t;
    stalled: boolean;
    window: array [slot_t] of entry_t;
  end;

  skid_t: record
    count: skid_count_t;
    entry: array [skid_index_t] of write_t;
  end;

  -- Producer and checker state of one job, kept outside the unit
  job_state_t: record
    pending: array [front_end_t] of array [stream_t] of seq_t;
    next_seq: array [stream_t] of seq_t;
    expect: array [stream_t] of seq_t;
  end;

var
  -- unit
  stream: array [stream_t] of stream_state_t;
  skid: array [front_end_t] of skid_t;
  outstanding: array [stream_t] of outstanding_t;
  hold: boolean;
  closed: boolean;
  phase: phase_t;
  operation: operation_t;
  done_valid: boolean;

  -- memory
  write_responses: array [stream_t] of outstanding_t;
  save_response: boolean;
  resume_response: boolean;
  image_valid: boolean;
  image: array [stream_t] of stream_state_t;

  -- front ends and command processor
  valid: array [front_end_t] of boolean;
  presented: array [front_end_t] of write_t;
  hold_seen: array [front_end_t] of boolean;
  running: job_t;
  job: job_state_t;
  saved: job_state_t;

function distance(origin: seq_t; target: seq_t): seq_t;
begin
  return (target + SEQ_RANGE - origin) % SEQ_RANGE;
end;

function slot_of(s: stream_t; seq: seq_t): slot_t;
begin
  if FAULT = 1 then
    return seq % WINDOW_DEPTH;
  endif;
  return (stream[s].read_slot + distance(stream[s].read, seq)) % WINDOW_DEPTH;
end;

-- The window base is the oldest sequence number not yet read.
function window_base(s: stream_t): seq_t;
begin
  if FAULT = 2 then
    return stream[s].head;
  endif;
  return stream[s].read;
end;

function in_window(s: stream_t; seq: seq_t): boolean;
begin
  return distance(window_base(s), seq) < WINDOW_DEPTH;
end;

function head_slot(s: stream_t): slot_t;
begin
  return slot_of(s, stream[s].head);
end;

function stream_idle(s: stream_t): boolean;
begin
  return stream[s].window[head_slot(s)].state != WRITTEN | stream[s].stalled;
end;

-- The new job produces a few writes per stream, enough to show that it runs.
function may_produce(s: stream_t): boolean;
begin
  if running = JOB_B then
    return job.next_seq[s] < NEW_JOB_WRITES;
  endif;
  return distance(job.expect[s], job.next_seq[s]) < IN_FLIGHT;
end;

-- Take entry 0 of a port, or a head write from either entry
function may_grant(f: front_end_t; i: skid_index_t): boolean;
var w: write_t;
begin
  w := skid[f].entry[i];
  return (i = 0 | w.seq = stream[w.stream].head) & in_window(w.stream, w.seq);
end;

-- Count the running job's writes of a stream that are not yet in memory
function writes_held(s: stream_t): seq_t;
var count: 0..SEQ_RANGE * 4;
begin
  count := 0;
  for f: front_end_t do
    if !isundefined(job.pending[f][s]) then
      count := count + 1;
    endif;
    if valid[f] then
      if presented[f].stream = s & presented[f].job = running then
        count := count + 1;
      endif;
    endif;
    for i: skid_index_t do
      if i < skid[f].count then
        if skid[f].entry[i].stream = s & skid[f].entry[i].job = running then
          count := count + 1;
        endif;
      endif;
    end;
  end;
  for i: slot_t do
    if stream[s].window[i].state != EMPTY then
      if stream[s].window[i].job = running then
        count := count + 1;
      endif;
    endif;
  end;
  return count % SEQ_RANGE;
end;

procedure reset_stream(var state: stream_state_t);
begin
  state.head := 0;
  state.read := 0;
  state.read_slot := 0;
  state.stalled := false;
  for i: slot_t do
    state.window[i].state := EMPTY;
    undefine state.window[i].seq;
    undefine state.window[i].job;
  end;
end;

procedure start_job(var state: job_state_t);
begin
  undefine state.pending;
  for s: stream_t do
    state.next_seq[s] := 0;
    state.expect[s] := 0;
  end;
end;

startstate "reset"
begin
  for s: stream_t do
    reset_stream(stream[s]);
    outstanding[s] := 0;
    write_responses[s] := 0;
  end;
  for f: front_end_t do
    skid[f].count := 0;
    undefine skid[f].entry;
    valid[f] := false;
    undefine presented[f];
    hold_seen[f] := false;
  end;
  hold := false;
  closed := false;
  phase := RUN;
  undefine operation;
  done_valid := false;
  save_response := false;
  resume_response := false;
  image_valid := false;
  undefine image;
  running := JOB_A;
  start_job(job);
  undefine saved;
end;

-- Front ends

-- A front end holds one write per stream and may pass a write of another
-- stream. The base it compares with is the unit's current read sequence
-- number, which covers every later copy because the base never moves back
-- while hold is low.

ruleset f: front_end_t; s: stream_t do
  rule "front end takes the next write of a stream"
    !hold_seen[f]
    & isundefined(job.pending[f][s])
    & may_produce(s)
  ==>
  begin
    job.pending[f][s] := job.next_seq[s];
    job.next_seq[s] := (job.next_seq[s] + 1) % SEQ_RANGE;
  end;

  rule "front end presents a write"
    !valid[f]
    & !hold_seen[f]
    & !isundefined(job.pending[f][s])
    & (FAULT = 3 | in_window(s, job.pending[f][s]))
  ==>
  begin
    valid[f] := true;
    presented[f].stream := s;
    presented[f].seq := job.pending[f][s];
    presented[f].job := running;
    undefine job.pending[f][s];
  end;
endruleset;

ruleset f: front_end_t do
  rule "front end samples hold"
    hold_seen[f] != hold
  ==>
  begin
    hold_seen[f] := hold;
  end;
endruleset;

-- Ports

ruleset f: front_end_t do
  rule "port accepts a write"
    valid[f] & !closed & skid[f].count < SKID_ENTRIES
  ==>
  begin
    if presented[f].job != running then
      error "port accepts a write of another job";
    endif;
    skid[f].entry[skid[f].count] := presented[f];
    skid[f].count := skid[f].count + 1;
    valid[f] := false;
    undefine presented[f];
  end;
endruleset;

-- Arbiter

ruleset f: front_end_t; i: skid_index_t do
  rule "arbiter moves a write into its window"
    i < skid[f].count
    & may_grant(f, i)
  ==>
  var w: write_t;
  begin
    w := skid[f].entry[i];
    alias e: stream[w.stream].window[slot_of(w.stream, w.seq)] do
      if e.state != EMPTY then
        error "write lands on an entry that is not yet read";
      endif;
      e.state := WRITTEN;
      e.seq := w.seq;
      e.job := w.job;
    end;
    alias k: skid[f] do
      for j: skid_index_t do
        if j >= i & j + 1 < k.count then
          k.entry[j] := k.entry[j + 1];
        endif;
      end;
      k.count := k.count - 1;
      undefine k.entry[k.count];
    end;
  end;
endruleset;

-- Commit and read

ruleset s: stream_t do
  rule "stream commits its head entry"
    !stream[s].stalled
    & stream[s].window[head_slot(s)].state = WRITTEN
    & distance(stream[s].read, stream[s].head) < COMMIT_RECORDS
  ==>
  begin
    alias e: stream[s].window[head_slot(s)] do
      if e.seq != stream[s].head | e.job != running then
        error "commit out of sequence order";
      endif;
      e.state := COMMITTED;
    end;
    stream[s].head := (stream[s].head + 1) % SEQ_RANGE;
  end;

  rule "stream stalls at its buffer end"
    s = STALL_STREAM
    & !stream[s].stalled
    & stream[s].window[head_slot(s)].state = WRITTEN
  ==>
  begin
    stream[s].stalled := true;
  end;

  rule "read path sends the oldest committed entry to memory"
    stream[s].window[stream[s].read_slot].state = COMMITTED
    & outstanding[s] < OUTSTANDING
  ==>
  begin
    alias e: stream[s].window[stream[s].read_slot] do
      if e.job != running | e.seq != job.expect[s] then
        error "memory write is not the next write produced";
      endif;
      e.state := EMPTY;
      undefine e.seq;
      undefine e.job;
    end;
    job.expect[s] := (job.expect[s] + 1) % SEQ_RANGE;
    stream[s].read := (stream[s].read + 1) % SEQ_RANGE;
    stream[s].read_slot := (stream[s].read_slot + 1) % WINDOW_DEPTH;
    outstanding[s] := outstanding[s] + 1;
    write_responses[s] := write_responses[s] + 1;
  end;

  rule "memory returns a write response"
    write_responses[s] > 0
  ==>
  begin
    write_responses[s] := write_responses[s] - 1;
    if outstanding[s] = 0 then
      error "write response with no write outstanding";
    endif;
    outstanding[s] := outstanding[s] - 1;
  end;
endruleset;

-- Save and resume

ruleset o: operation_t do
  rule "command processor requests a save or resume"
    PREEMPT
    & phase = RUN
    & !done_valid
    & (o = SAVE -> !image_valid)
    & (o = RESUME -> image_valid)
  ==>
  begin
    hold := true;
    phase := ACCEPT;
    operation := o;
    if FAULT = 4 then
      closed := true;
      phase := DRAIN;
    endif;
  end;
endruleset;

rule "unit closes the ports"
  phase = ACCEPT
  & forall f: front_end_t do !valid[f] & hold_seen[f] end
==>
begin
  closed := true;
  phase := DRAIN;
end;

rule "unit finishes the drain"
  phase = DRAIN
  & (forall f: front_end_t do skid[f].count = 0 end)
  & (forall s: stream_t do
       stream_idle(s)
       & stream[s].read = stream[s].head
       & (outstanding[s] = 0 | FAULT = 5)
     end)
==>
begin
  phase := IMAGE;
  if operation = SAVE then
    image := stream;
    save_response := true;
  else
    for s: stream_t do
      for i: slot_t do
        stream[s].window[i].state := EMPTY;
        undefine stream[s].window[i].seq;
        undefine stream[s].window[i].job;
      end;
    end;
    resume_response := true;
  endif;
end;

rule "memory returns the save response"
  save_response
==>
begin
  save_response := false;
  if phase != IMAGE | operation != SAVE then
    error "save response outside a save";
  endif;
  image_valid := true;
  if FAULT != 6 then
    for s: stream_t do
      reset_stream(stream[s]);
      outstanding[s] := 0;
    end;
  endif;
  closed := false;
  hold := false;
  phase := RUN;
  undefine operation;
  done_valid := true;

  -- Switch the front ends to a new job
  saved := job;
  running := JOB_B;
  start_job(job);
end;

rule "memory returns the image"
  resume_response
==>
begin
  resume_response := false;
  if phase != IMAGE | operation != RESUME then
    error "image read outside a resume";
  endif;
  stream := image;
  undefine image;
  image_valid := false;
  closed := false;
  hold := false;
  phase := RUN;
  undefine operation;
  done_valid := true;

  -- Return the front ends to the saved job
  job := saved;
  undefine saved;
  running := JOB_A;
end;

rule "command processor takes the completion"
  done_valid
==>
begin
  done_valid := false;
end;

-- Properties

invariant "a saved image exists exactly while the new job runs"
  image_valid = (running = JOB_B);

invariant "every write produced and not yet in memory is held exactly once"
  (phase = IMAGE & operation = RESUME)
  | forall s: stream_t do writes_held(s) = distance(job.expect[s], job.next_seq[s]) end;

-- Liveness is checked without preemption. With preemption the model is
-- checked for states with no way out, which every unfinished save reaches.
liveness "stream 1 always drains"
  PREEMPT | job.next_seq[1] = job.expect[1];

liveness "stream 0 drains or stalls at its buffer end"
  PREEMPT | job.next_seq[0] = job.expect[0] | stream[0].stalled;

cover "a write waits at a port when hold rises"
  !PREEMPT | phase = ACCEPT & exists f: front_end_t do valid[f] & !hold_seen[f] end;

cover "a save with stream 0 stalled and written entries in its window"
  !PREEMPT
  | phase = IMAGE & operation = SAVE & stream[0].stalled
    & exists i: slot_t do stream[0].window[i].state = WRITTEN end;

cover "a save while a front end holds a write beyond the window"
  !PREEMPT
  | IN_FLIGHT <= WINDOW_DEPTH
  | phase = IMAGE & operation = SAVE
    & exists f: front_end_t do exists s: stream_t do
        !isundefined(job.pending[f][s])
        & distance(stream[s].read, job.pending[f][s]) >= WINDOW_DEPTH
      end end;

cover "the new job writes to memory"
  !PREEMPT | running = JOB_B & exists s: stream_t do job.expect[s] != 0 end;

cover "a resume restores a stall"
  !PREEMPT | running = JOB_A & done_valid & stream[0].stalled;

cover "a stream stalls while a front end holds a write beyond its window"
  IN_FLIGHT <= WINDOW_DEPTH
  | stream[0].stalled
    & exists f: front_end_t do
        !isundefined(job.pending[f][0])
        & distance(stream[0].read, job.pending[f][0]) >= WINDOW_DEPTH
      end;

cover "a window holds writes across the sequence wrap"
  exists s: stream_t do stream[s].head < stream[s].read end;
