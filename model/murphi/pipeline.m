-- thistle-dir pipeline model: one bank of one set, cycle by cycle

const
  -- 0 lets two lines and other banks collide with up to three requests in
  -- flight; 1 sends a request every cycle to one line of the set.
  FULL_RATE: 0;

  LINES: 2 - FULL_RATE;
  PEND_DEPTH: 4 + 4 * FULL_RATE;
  WB_SLOTS: 2;
  SEQ_MAX: 3;
  RESPOND: 8;

  -- Select also takes a request that committed in the cycle before (now in
  -- respond) as a forwarding source when true.
  FORWARD_FROM_RESPOND: true;

  -- Cycles that the oldest write-buffer slot may wait while requests keep coming.
  DRAIN_LIMIT: 8;

  -- Requests of the modelled set that may be answered RETRY in a row while no
  -- pending entry is valid, so that nothing outside the slice holds them up.
  RETRY_LIMIT: 6;

  -- Requests between issue and commit; the handshake waits at this many.
  MAX_IN_FLIGHT: 3 + 4 * FULL_RATE;

type
  line_t: 0..LINES-1;
  seq_t: 0..SEQ_MAX;
  stage_t: 1..RESPOND;
  pend_t: 0..PEND_DEPTH-1;
  slot_t: 0..WB_SLOTS-1;
  fill_t: 0..WB_SLOTS;
  age_t: 0..DRAIN_LIMIT;
  run_t: 0..RETRY_LIMIT;

  -- OTHER stands for a request to another bank or set, which shares only
  -- the pool port and the pending table with the modelled set
  op_t: enum {RDS, RDO, OTHER};

  -- the directory word, reduced to what the checks need: the line it holds,
  -- an update count standing for the rest of the word, and the format
  entry_t: record
    valid: boolean;
    line: line_t;
    seq: seq_t;
    spilled: boolean;
  end;

  request_t: record
    present: boolean;
    line: line_t;
    op: op_t;
    grows: boolean;          -- RDS that adds a sharer beyond the pointers
    other: boolean;
    pool_reader: boolean;    -- OTHER on a spilled entry
    pool_writer: boolean;    -- OTHER that writes the pool
    format_known: boolean;
    retry: boolean;
    old: entry_t;
    forwarded: boolean;
    new: entry_t;
    allocates: boolean;
    alloc_line: line_t;
    flagged: boolean;
    pool_write: boolean;
  end;

  pending_t: record
    valid: boolean;
    line: line_t;
  end;

var
  stage: array[stage_t] of request_t;
  macro: entry_t;
  buffer: array[slot_t] of entry_t;   -- slot 0 is the oldest
  buffer_fill: fill_t;
  drain_wait: age_t;
  retry_run: run_t;
  pending: array[pend_t] of pending_t;
  req_ready: boolean;
  reference: entry_t;

procedure clear_request(var r: request_t);
begin
  undefine r;
  r.present := false;
end;

procedure set_entry(var e: entry_t; valid: boolean; l: line_t; seq: seq_t; spilled: boolean);
begin
  undefine e;
  e.valid := valid;
  if valid then
    e.line := l;
    e.seq := seq;
    e.spilled := spilled;
  endif;
end;

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  if a.valid != b.valid then return false; endif;
  if !a.valid then return true; endif;
  return a.line = b.line & a.seq = b.seq & a.spilled = b.spilled;
end;

function next_seq(s: seq_t): seq_t;
begin
  if s = SEQ_MAX then return 0; endif;
  return s + 1;
end;

-- requests between issue and commit that hold reservations
function reserved(bank_only: boolean): 0..RESPOND;
var n: 0..RESPOND;
begin
  n := 0;
  for k: stage_t do
    if k >= 2 & k <= 7 then
      if stage[k].present & !stage[k].retry & !(bank_only & stage[k].other) then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- an older request of the modelled set
function ours(k: stage_t): boolean;
begin
  return stage[k].present & !stage[k].retry & !stage[k].other;
end;

function free_pending(): 0..PEND_DEPTH;
var n: 0..PEND_DEPTH;
begin
  n := 0;
  for p: pend_t do
    if !pending[p].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function pending_on_line(l: line_t): boolean;
begin
  return exists p: pend_t do pending[p].valid & pending[p].line = l endexists;
end;

-- with one way, any valid pending entry holds the way
function pending_any(): boolean;
begin
  return exists p: pend_t do pending[p].valid endexists;
end;

function older_source(k: stage_t): boolean;
begin
  return (k >= 4 & k <= 7) | (FORWARD_FROM_RESPOND & k = RESPOND);
end;

function in_flight(): 0..RESPOND;
var n: 0..RESPOND;
begin
  n := 0;
  for k: stage_t do
    if stage[k].present & k < RESPOND - 1 then n := n + 1; endif;
  endfor;
  return n;
end;

procedure clock(valid_in: boolean; line_in: line_t; op_in: op_t; grows_in: boolean;
                reads_in: boolean; complete: 0..PEND_DEPTH);
var read: boolean;
    pool_read: boolean;
    pool_write: boolean;
    flag_now: boolean;
    drained: boolean;
    r: request_t;
    hit: boolean;
    found: boolean;
    busy: boolean;
    p_free: boolean;
    alloc_done: boolean;
    accept: boolean;
begin
  accept := req_ready & valid_in & in_flight() < MAX_IN_FLIGHT;
  read := false;
  pool_read := false;
  pool_write := false;
  flag_now := false;

  -- issue
  if stage[1].present then
    if free_pending() <= reserved(false)
       | (!stage[1].other & buffer_fill + reserved(true) >= WB_SLOTS) then
      stage[1].retry := true;
      undefine stage[1].line;
      undefine stage[1].op;
      undefine stage[1].grows;
      undefine stage[1].pool_reader;
      undefine stage[1].pool_writer;
    elsif !stage[1].other then
      read := true;
      stage[1].old := macro;
    endif;
  endif;

  -- read: a matching write-buffer word replaces the macro word
  if stage[2].present & !stage[2].retry & !stage[2].other & buffer_fill > 0 then
    stage[2].old := buffer[buffer_fill - 1];
  endif;

  -- select, another set
  if stage[3].present & !stage[3].retry & stage[3].other then
    pool_read := stage[3].pool_reader;
    stage[3].flagged := stage[3].pool_writer;
    stage[3].pool_write := stage[3].pool_writer;
    flag_now := stage[3].pool_writer;
    undefine stage[3].pool_reader;
    undefine stage[3].pool_writer;
  endif;

  -- select
  if stage[3].present & !stage[3].retry & !stage[3].other then
    r := stage[3];
    found := false;
    -- youngest older request first
    for k := 4 to RESPOND do
      if !found & older_source(k) & ours(k) then
        r.old := stage[k].new;
        r.forwarded := true;
        -- format and payload come after count, so from commit on
        r.format_known := k >= 7;
        found := true;
      endif;
    endfor;
    if !found then
      r.forwarded := false;
      r.format_known := true;
    endif;
    hit := r.old.valid & r.old.line = r.line;

    -- line and way busy checks
    busy := pending_on_line(r.line);
    for k := 4 to 7 do
      if ours(k) & stage[k].allocates & stage[k].alloc_line = r.line then
        busy := true;
      endif;
    endfor;
    if !hit then
      if pending_any() then busy := true; endif;
      for k := 4 to 7 do
        if ours(k) & stage[k].allocates then busy := true; endif;
      endfor;
    endif;

    if busy then
      r.retry := true;
    else
      r.allocates := false;
      r.pool_write := false;
      if !hit then
        set_entry(r.new, true, r.line, 0, false);
        if r.old.valid then
          r.allocates := true;
          r.alloc_line := r.old.line;
        endif;
      elsif r.op = RDO then
        set_entry(r.new, true, r.line, next_seq(r.old.seq), false);
        r.allocates := true;
        r.alloc_line := r.line;
      else
        set_entry(r.new, true, r.line, next_seq(r.old.seq), r.old.spilled | r.grows);
        r.pool_write := r.new.spilled;
      endif;
      if hit & r.old.spilled & !r.forwarded then
        pool_read := true;
      endif;

      -- pool writers
      r.flagged := false;
      if r.op = RDS & hit & r.format_known & (r.old.spilled | r.grows) then
        r.flagged := true;
      endif;
      for k := 4 to 7 do
        if r.op = RDS & ours(k) & stage[k].new.line = r.line then
          r.flagged := true;
        endif;
      endfor;
      if !r.allocates then undefine r.alloc_line; endif;
      flag_now := r.flagged;
    endif;
    undefine r.grows;
    undefine r.forwarded;
    undefine r.format_known;
    undefine r.pool_reader;
    undefine r.pool_writer;
    if r.retry then
      undefine r.line;
      undefine r.op;
      undefine r.old;
      undefine r.new;
      undefine r.forwarded;
      undefine r.allocates;
      undefine r.alloc_line;
      undefine r.flagged;
      undefine r.pool_write;
    endif;
    stage[3] := r;
  endif;

  -- commit
  alloc_done := false;
  if stage[7].present & !stage[7].retry & stage[7].other then
    if stage[7].pool_write then
      assert stage[7].flagged "pool written by a request that was not flagged";
      pool_write := true;
    endif;
  endif;
  if stage[7].present & !stage[7].retry & !stage[7].other then
    r := stage[7];
    assert same_entry(r.old, reference) "entry seen differs from the sequential reference";
    assert !pending_on_line(r.line) "line served while a pending entry counts on it";
    if r.allocates then
      assert !pending_any() | r.alloc_line = r.line "victim in a busy way";
      assert free_pending() > 0 "allocation without a free pending entry";
      assert !pending_on_line(r.alloc_line) "second pending entry on a line";
    endif;
    if r.pool_write then
      assert r.flagged "pool written by a request that was not flagged";
      pool_write := true;
    endif;
    reference := r.new;
    assert buffer_fill < WB_SLOTS "write buffer overflow";
    buffer[buffer_fill] := r.new;
    buffer_fill := buffer_fill + 1;
    alloc_done := r.allocates;
  endif;

  assert !(pool_read & pool_write) "pool read and written in one cycle";

  -- drain when the bank is not read
  drained := false;
  if !read & buffer_fill > 0 then
    macro := buffer[0];
    for i: slot_t do
      if i < WB_SLOTS - 1 then
        buffer[i] := buffer[i + 1];
      endif;
    endfor;
    undefine buffer[WB_SLOTS - 1];
    buffer_fill := buffer_fill - 1;
    drained := true;
  endif;
  if buffer_fill = 0 | drained then
    drain_wait := 0;
  elsif drain_wait < DRAIN_LIMIT then
    drain_wait := drain_wait + 1;
  else
    error "write buffer does not drain under traffic";
  endif;

  -- progress
  if stage[7].present & !stage[7].other then
    if !stage[7].retry | pending_any() then
      retry_run := 0;
    elsif retry_run < RETRY_LIMIT then
      retry_run := retry_run + 1;
    else
      error "requests retried without end while no pending entry is valid";
    endif;
  endif;

  -- pending table: completion taken, then allocation
  if complete < PEND_DEPTH then
    if pending[complete].valid then
      undefine pending[complete];
      pending[complete].valid := false;
    endif;
  endif;
  if alloc_done then
    p_free := false;
    for p: pend_t do
      if !p_free & !pending[p].valid then
        pending[p].valid := true;
        pending[p].line := stage[7].alloc_line;
        p_free := true;
      endif;
    endfor;
  endif;

  -- shift
  for k := RESPOND to 2 by -1 do
    stage[k] := stage[k - 1];
  endfor;
  if stage[RESPOND].present then
    undefine stage[RESPOND].old;
    undefine stage[RESPOND].allocates;
    undefine stage[RESPOND].alloc_line;
    undefine stage[RESPOND].flagged;
    undefine stage[RESPOND].pool_write;
    undefine stage[RESPOND].line;
    undefine stage[RESPOND].op;
    if !FORWARD_FROM_RESPOND then
      undefine stage[RESPOND].new;
    endif;
  endif;
  clear_request(stage[1]);
  if accept then
    stage[1].present := true;
    stage[1].line := line_in;
    stage[1].op := op_in;
    stage[1].other := op_in = OTHER;
    stage[1].retry := false;
    if op_in = OTHER then
      undefine stage[1].line;
      undefine stage[1].op;
      stage[1].pool_reader := reads_in;
      stage[1].pool_writer := grows_in;
    else
      stage[1].grows := op_in = RDS & grows_in;
    endif;
  endif;

  -- the pool bubble
  req_ready := !flag_now;
end;

startstate
begin
  for k: stage_t do clear_request(stage[k]); endfor;
  set_entry(macro, false, 0, 0, false);
  for i: slot_t do undefine buffer[i]; endfor;
  buffer_fill := 0;
  drain_wait := 0;
  retry_run := 0;
  for p: pend_t do
    undefine pending[p];
    pending[p].valid := false;
  endfor;
  req_ready := true;
  set_entry(reference, false, 0, 0, false);
end;

ruleset valid_in: boolean; line_in: line_t; op_in: op_t; grows_in: boolean;
        reads_in: boolean; complete: 0..PEND_DEPTH do
  rule "cycle"
    (valid_in | (line_in = 0 & op_in = RDS & !grows_in & !reads_in))
    & (op_in != RDO | !grows_in)
    & (op_in = OTHER | !reads_in)
    & (op_in != OTHER | line_in = 0)
    & (FULL_RATE = 0 | (op_in != OTHER & !grows_in))
    & (!valid_in | (req_ready & in_flight() < MAX_IN_FLIGHT))
    & (complete = PEND_DEPTH | pending[complete].valid) ==>
  begin
    clock(valid_in, line_in, op_in, grows_in, reads_in, complete);
  end;
end;

