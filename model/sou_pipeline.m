-- Window write and retire pipeline model

const
  STREAMS: 2;
  PORTS: 1;
  SKID_ENTRIES: 2;
  BANKS: 2;
  WINDOW_DEPTH: 4;
  SEQ_RANGE: 32;
  COMMIT_RECORDS: 2;
  LIMIT: 5;
  NORMALIZE: true;
  FAULT: 0;

  IDLE_INPUT: 2 * STREAMS * PORTS;
  NO_READ: STREAMS;

type
  stream_t: 0..STREAMS-1;
  port_t: 0..PORTS-1;
  seq_t: 0..SEQ_RANGE-1;
  slot_t: 0..WINDOW_DEPTH-1;
  bank_t: 0..BANKS-1;
  lane_t: 0..1;
  grant_count_t: 0..2;
  skid_index_t: 0..SKID_ENTRIES-1;
  skid_count_t: 0..SKID_ENTRIES;
  stage_t: 1..3;
  timer_t: 0..LIMIT;

  input_t: 0..IDLE_INPUT;
  schedule_t: 0..NO_READ;

  -- An empty place has an undefined write.
  write_t: record
    stream: stream_t;
    seq: seq_t;
  end;

  skid_t: record
    count: skid_count_t;
    entry: array [skid_index_t] of write_t;
  end;

  pair_t: array [lane_t] of write_t;
  grant_map_t: array [port_t] of array [skid_index_t] of boolean;

var
  -- writes accepted and not yet issued for reading, by slot
  accepted: array [stream_t] of array [slot_t] of boolean;

  -- window
  flag: array [stream_t] of array [slot_t] of boolean;
  data: array [stream_t] of array [slot_t] of seq_t;

  -- commit loop and retire scheduler
  head: array [stream_t] of seq_t;
  read: array [stream_t] of seq_t;
  read_stage: array [stage_t] of pair_t;
  mask: array [stream_t] of array [bank_t] of boolean;

  -- ingress
  skid: array [port_t] of skid_t;
  head_copy: array [stream_t] of seq_t;
  read_copy: array [stream_t] of seq_t;
  lane: pair_t;
  write_stage: pair_t;

  -- cycles towards the eligibility limit
  timer: array [stream_t] of timer_t;

function distance(origin: seq_t; target: seq_t): seq_t;
begin
  return (target + SEQ_RANGE - origin) % SEQ_RANGE;
end;

function slot_of(seq: seq_t): slot_t;
begin
  return seq % WINDOW_DEPTH;
end;

function bank_of(seq: seq_t): bank_t;
begin
  return seq % BANKS;
end;

function empty(w: write_t): boolean;
begin
  return isundefined(w.seq);
end;

function same(a: write_t; b: write_t): boolean;
begin
  return !empty(a) & !empty(b) & a.stream = b.stream & a.seq = b.seq;
end;

function same_bank(a: write_t; b: write_t): boolean;
begin
  return !empty(a) & !empty(b) & a.stream = b.stream & bank_of(a.seq) = bank_of(b.seq);
end;

-- Find a write that was accepted and has not reached its flags
function in_ingress(w: write_t): boolean;
begin
  for p: port_t do
    for i: skid_index_t do
      if i < skid[p].count & same(skid[p].entry[i], w) then
        return true;
      endif;
    end;
  end;
  for l: lane_t do
    if same(lane[l], w) | same(write_stage[l], w) then
      return true;
    endif;
  end;
  return false;
end;

function held(w: write_t): boolean;
begin
  return distance(read[w.stream], w.seq) < WINDOW_DEPTH & accepted[w.stream][slot_of(w.seq)];
end;

-- A front end presents a write of the window that it has not yet sent, by
-- the base it sees (the registered read pointer). Choice k takes the lowest
-- such write (k = 0) or the one after it (k = 1), which lets later writes
-- overtake a missing head.
function free_write(s: stream_t; k: 0..1): write_t;
var w: write_t;
    found: 0..2;
begin
  found := 0;
  w.stream := s;
  for d: 0..WINDOW_DEPTH-1 do
    w.seq := (read_copy[s] + d) % SEQ_RANGE;
    if distance(read[s], w.seq) < SEQ_RANGE / 2 & !held(w) then
      if found = k then
        return w;
      endif;
      found := found + 1;
    endif;
  end;
  undefine w;
  return w;
end;

-- Choice c offers one write at port c div (2 * STREAMS), or none.
function input_port(c: input_t): port_t;
begin
  return c / (2 * STREAMS);
end;

function input_write(c: input_t): write_t;
var w: write_t;
begin
  if c = IDLE_INPUT then
    undefine w;
    return w;
  endif;
  return free_write((c / 2) % STREAMS, c % 2);
end;

function input_ok(c: input_t): boolean;
begin
  return c = IDLE_INPUT
         | (skid[input_port(c)].count < SKID_ENTRIES & !empty(input_write(c)));
end;

function in_window(w: write_t): boolean;
begin
  return distance(read_copy[w.stream], w.seq) < WINDOW_DEPTH;
end;

function head_write(w: write_t): boolean;
begin
  return w.seq = head_copy[w.stream] & in_window(w);
end;

-- Read the bank mask of the cycle that this cycle's grants write
function masked(w: write_t): boolean;
begin
  if FAULT = 5 then
    for l: lane_t do
      if same_bank(read_stage[2][l], w) then
        return true;
      endif;
    end;
    return false;
  endif;
  return mask[w.stream][bank_of(w.seq)];
end;

function records(s: stream_t): seq_t;
begin
  return distance(read[s], head[s]);
end;

-- Grant head writes first, from either entry, and then entry 0 of each
-- port in turn from the first port, while grants and banks allow. The
-- first port stands for every outcome of the priority order.
procedure arbitrate(first_port: port_t;
                    var granted: grant_map_t;
                    var grants: pair_t;
                    var displace: boolean);
var count: grant_count_t;
    candidate: write_t;
    p: port_t;
    free: boolean;
begin
  for q: port_t do
    for i: skid_index_t do
      granted[q][i] := false;
    end;
  end;
  undefine grants;
  count := 0;
  displace := false;
  for q: port_t do
    for i: skid_index_t do
      if i < skid[q].count & (i = 0 | FAULT != 3) then
        if head_write(skid[q].entry[i]) & count < 2 then
          granted[q][i] := true;
          grants[count] := skid[q].entry[i];
          count := count + 1;
          if masked(skid[q].entry[i]) then
            displace := true;
          endif;
        endif;
      endif;
    end;
  end;
  for n: port_t do
    p := (first_port + n) % PORTS;
    if skid[p].count > 0 & !granted[p][0] & count < 2 then
      candidate := skid[p].entry[0];
      free := in_window(candidate) & !masked(candidate);
      for l: lane_t do
        if l < count & same_bank(grants[l], candidate) then
          free := false;
        endif;
      end;
      if free then
        granted[p][0] := true;
        grants[count] := candidate;
        count := count + 1;
      endif;
    endif;
  end;
end;

-- Pick up to two committed records, two of one stream where it can. The
-- preferred stream stands for every outcome of the round robin, and no
-- read at all for the read path withholding credit.
procedure schedule(preferred: schedule_t; var issued: pair_t);
var count: grant_count_t;
    s: stream_t;
    available: seq_t;
begin
  undefine issued;
  if preferred = NO_READ then
    return;
  endif;
  count := 0;
  for n: stream_t do
    s := (preferred + n) % STREAMS;
    available := records(s);
    for k: 0..1 do
      if count < 2 & k < available then
        issued[count].stream := s;
        issued[count].seq := (read[s] + k) % SEQ_RANGE;
        count := count + 1;
      endif;
    end;
  end;
end;

-- Shift a stream's sequence numbers down by a multiple of the bank count,
-- so that states that differ only in position are stored once. The shift
-- keeps every bank, and the window slots rotate with it.
procedure normalize(s: stream_t);
var oldest: seq_t;
    shift: seq_t;
    old_flag: array [slot_t] of boolean;
    old_accepted: array [slot_t] of boolean;
    old_data: array [slot_t] of seq_t;
begin
  oldest := read_copy[s];
  if distance(read[s], oldest) < SEQ_RANGE / 2 then
    oldest := read[s];
  endif;
  for t: stage_t do
    for l: lane_t do
      if !empty(read_stage[t][l]) then
        if read_stage[t][l].stream = s & distance(read_stage[t][l].seq, oldest) < SEQ_RANGE / 2 then
          oldest := read_stage[t][l].seq;
        endif;
      endif;
    end;
  end;
  shift := oldest - oldest % BANKS;
  if shift = 0 then
    return;
  endif;

  head[s] := distance(shift, head[s]);
  read[s] := distance(shift, read[s]);
  head_copy[s] := distance(shift, head_copy[s]);
  read_copy[s] := distance(shift, read_copy[s]);
  old_flag := flag[s];
  old_accepted := accepted[s];
  old_data := data[s];
  for i: slot_t do
    flag[s][i] := old_flag[(i + shift) % WINDOW_DEPTH];
    accepted[s][i] := old_accepted[(i + shift) % WINDOW_DEPTH];
    if isundefined(old_data[(i + shift) % WINDOW_DEPTH]) then
      undefine data[s][i];
    else
      data[s][i] := distance(shift, old_data[(i + shift) % WINDOW_DEPTH]);
    endif;
  end;
  for p: port_t do
    for i: skid_index_t do
      if i < skid[p].count then
        if skid[p].entry[i].stream = s then
          skid[p].entry[i].seq := distance(shift, skid[p].entry[i].seq);
        endif;
      endif;
    end;
  end;
  for l: lane_t do
    if !empty(lane[l]) then
      if lane[l].stream = s then
        lane[l].seq := distance(shift, lane[l].seq);
      endif;
    endif;
    if !empty(write_stage[l]) then
      if write_stage[l].stream = s then
        write_stage[l].seq := distance(shift, write_stage[l].seq);
      endif;
    endif;
    for t: stage_t do
      if !empty(read_stage[t][l]) then
        if read_stage[t][l].stream = s then
          read_stage[t][l].seq := distance(shift, read_stage[t][l].seq);
        endif;
      endif;
    end;
  end;
end;

startstate "reset"
begin
  for s: stream_t do
    for i: slot_t do
      flag[s][i] := false;
      accepted[s][i] := false;
    end;
    undefine data[s];
    head[s] := 0;
    read[s] := 0;
    head_copy[s] := 0;
    read_copy[s] := 0;
    for b: bank_t do
      mask[s][b] := false;
    end;
    undefine timer[s];
  end;
  undefine read_stage;
  for p: port_t do
    skid[p].count := 0;
    undefine skid[p].entry;
  end;
  undefine lane;
  undefine write_stage;
end;

ruleset offer: input_t; preferred: schedule_t; first_port: port_t do
rule "clock"
  input_ok(offer)
==>
var
  granted: grant_map_t;
  grants: pair_t;
  displace: boolean;
  issued: pair_t;
  next_flag: array [stream_t] of array [slot_t] of boolean;
  next_data: array [stream_t] of array [slot_t] of seq_t;
  next_head: array [stream_t] of seq_t;
  next_read: array [stream_t] of seq_t;
  next_skid: array [port_t] of skid_t;
  arrival: array [port_t] of write_t;
  h: seq_t;
  accesses: 0..4;
  places: 0..8;
  w: write_t;
begin
  undefine arrival;
  if offer != IDLE_INPUT then
    arrival[input_port(offer)] := input_write(offer);
  endif;
  next_flag := flag;
  next_data := data;
  next_head := head;
  next_read := read;

  -- Check every bank for one access
  for s: stream_t do
    for b: bank_t do
      accesses := 0;
      for l: lane_t do
        if !empty(write_stage[l]) then
          if write_stage[l].stream = s & bank_of(write_stage[l].seq) = b then
            accesses := accesses + 1;
          endif;
        endif;
        if !empty(read_stage[3][l]) then
          if read_stage[3][l].stream = s & bank_of(read_stage[3][l].seq) = b then
            accesses := accesses + 1;
          endif;
        endif;
      end;
      if accesses > 1 then
        error "two accesses to one bank in one cycle";
      endif;
    end;
  end;

  -- Read the banks for the read path
  for l: lane_t do
    w := read_stage[3][l];
    if !empty(w) then
      if isundefined(data[w.stream][slot_of(w.seq)]) then
        error "read finds no data in its slot";
      endif;
      if data[w.stream][slot_of(w.seq)] != w.seq then
        error "read returns the data of another write";
      endif;
      undefine next_data[w.stream][slot_of(w.seq)];
    endif;
  end;

  -- Write the banks and set the flags
  for l: lane_t do
    w := write_stage[l];
    if !empty(w) then
      if flag[w.stream][slot_of(w.seq)] then
        error "write lands on an entry that is still valid";
      endif;
      for t: stage_t do
        for m: lane_t do
          if !empty(read_stage[t][m]) then
            if read_stage[t][m].stream = w.stream & slot_of(read_stage[t][m].seq) = slot_of(w.seq) then
              error "write lands on an entry whose read is still in flight";
            endif;
          endif;
        end;
      end;
      next_data[w.stream][slot_of(w.seq)] := w.seq;
      next_flag[w.stream][slot_of(w.seq)] := true;
    endif;
  end;

  -- Commit up to two entries per stream
  for s: stream_t do
    h := head[s];
    if flag[s][slot_of(h)] & records(s) < COMMIT_RECORDS then
      h := (h + 1) % SEQ_RANGE;
      if flag[s][slot_of(h)] & records(s) + 1 < COMMIT_RECORDS then
        h := (h + 1) % SEQ_RANGE;
      endif;
    endif;
    next_head[s] := h;
  end;

  -- Arbitrate
  arbitrate(first_port, granted, grants, displace);
  cover "two head writes granted in one cycle, with two streams"
    STREAMS = 1
    | (!empty(grants[1])
       & grants[0].seq = head_copy[grants[0].stream]
       & grants[1].seq = head_copy[grants[1].stream]);
  if displace then
    cover "a head write displaces a scheduled read" true;
  endif;

  -- Issue reads unless a head write displaced one
  undefine issued;
  if !displace then
    schedule(preferred, issued);
  endif;
  for l: lane_t do
    w := issued[l];
    if !empty(w) then
      next_flag[w.stream][slot_of(w.seq)] := false;
      accepted[w.stream][slot_of(w.seq)] := false;
      next_read[w.stream] := (next_read[w.stream] + 1) % SEQ_RANGE;
    endif;
  end;

  -- Advance the read schedule, or hold it from the displaced read back
  if !displace then
    read_stage[3] := read_stage[2];
    read_stage[2] := read_stage[1];
    read_stage[1] := issued;
  elsif FAULT = 2 then
    undefine read_stage[3];
  else
    read_stage[3] := read_stage[2];
    undefine read_stage[2];
  endif;
  if !displace | FAULT = 1 then
    for s: stream_t do
      for b: bank_t do
        mask[s][b] := false;
      end;
    end;
    for l: lane_t do
      w := issued[l];
      if !empty(w) then
        mask[w.stream][bank_of(w.seq)] := true;
      endif;
    end;
  endif;

  -- Pop granted entries and accept new writes
  for p: port_t do
    next_skid[p].count := 0;
    undefine next_skid[p].entry;
    for i: skid_index_t do
      if i < skid[p].count & !granted[p][i] then
        next_skid[p].entry[next_skid[p].count] := skid[p].entry[i];
        next_skid[p].count := next_skid[p].count + 1;
      endif;
    end;
  end;
  for p: port_t do
    w := arrival[p];
    if !empty(w) then
      accepted[w.stream][slot_of(w.seq)] := true;
      next_skid[p].entry[next_skid[p].count] := w;
      next_skid[p].count := next_skid[p].count + 1;
    endif;
  end;

  -- Move the lanes and registers
  write_stage := lane;
  lane := grants;
  head_copy := head;
  if FAULT = 4 then
    read_copy := head;
  else
    read_copy := read;
  endif;
  flag := next_flag;
  data := next_data;
  head := next_head;
  read := next_read;
  skid := next_skid;

  -- Count cycles from the later of arrival and the predecessor's commit
  for s: stream_t do
    w.stream := s;
    w.seq := head[s];
    if flag[s][slot_of(head[s])] then
      undefine timer[s];
    elsif in_ingress(w) then
      if isundefined(timer[s]) | head[s] != head_copy[s] then
        timer[s] := 1;
      else
        if timer[s] + 1 >= LIMIT then
          error "head write not eligible within the limit";
        endif;
        timer[s] := timer[s] + 1;
        cover "a head write waits a cycle for its registered head copy" timer[s] = LIMIT - 1;
      endif;
    else
      undefine timer[s];
    endif;
  end;

  -- Find every accepted write in exactly one place
  for s: stream_t do
    for i: slot_t do
      w.stream := s;
      w.seq := (read[s] + (i + WINDOW_DEPTH - slot_of(read[s])) % WINDOW_DEPTH) % SEQ_RANGE;
      places := 0;
      if flag[s][i] then
        places := places + 1;
      endif;
      for p: port_t do
        for e: skid_index_t do
          if e < skid[p].count & same(skid[p].entry[e], w) then
            places := places + 1;
          endif;
        end;
      end;
      for l: lane_t do
        if same(lane[l], w) then
          places := places + 1;
        endif;
        if same(write_stage[l], w) then
          places := places + 1;
        endif;
      end;
      if places != (accepted[s][i] ? 1 : 0) then
        error "an accepted write is lost or held twice";
      endif;
    end;
  end;

  -- Store the state in its shifted form
  if NORMALIZE then
    for s: stream_t do
      normalize(s);
    end;
  endif;
end;
endruleset;
