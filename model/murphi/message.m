-- thistle-dir message model: one slice, its home agent and three caching agents

const
  NODES: 3;
  LINES: 2;
  PEND_DEPTH: 2;

  -- Grants, forwarded data and multicasts to one agent about one line arrive
  -- in the order they were sent when true; in any order when false.
  ORDERED_DELIVERY: true;

  -- Line 1 is requested by this agent only; it exists to make victims.
  VICTIM_NODE: 2;

  -- NCR and WRI, sent by one agent only
  IO_REQUESTS: true;
  IO_NODE: 2;

  -- A WBE from the destination of a counting forward is retried when true;
  -- when false it gets WB_OK, as behind an invalidation.
  RETRY_WBE_BEHIND_FORWARD: true;

  -- A WBE from a sharer of an SC line gets WB_OK and removes the sharer when
  -- true; when false it gets ERROR, as the table has no row for it.
  WBE_FROM_SHARER: true;

type
  node_t: 0..NODES-1;
  line_t: 0..LINES-1;
  pend_t: 0..PEND_DEPTH-1;
  group_t: 0..1;
  count_t: 0..NODES;
  set_t: array[node_t] of boolean;

  dir_state_t: enum {D_I, D_EC, D_SC, D_EM, D_SM};
  format_t: enum {F_POINTER, F_SPILLED, F_COARSE};
  holder_t: enum {P_FREE, P_OURS, P_OTHER};

  op_t: enum {R_NONE, R_RDS, R_RDO, R_UPG, R_WBE, R_EVC, R_NCR, R_WRI};
  grant_t: enum {G_NONE, G_DATA_SHARED, G_DATA_EXCL, G_DATA_MOD, G_DATA_AFTER,
                 G_UPGRADE, G_WB_OK, G_EVICT_OK, G_NC_DATA, G_WRITE_OK, G_FORWARDED};
  kind_t: enum {M_NONE, M_INVALIDATE, M_INVALIDATE_WB, M_FORWARD_SHARED, M_FORWARD_WB};
  ack_t: enum {A_NONE, A_DONE, A_WRITTEN, A_SENT, A_SENT_WRITTEN};
  order_t: enum {O_ANY, O_GRANT_FIRST, O_MULTICAST_FIRST};
  after_t: enum {H_NONE, H_DATA_AFTER, H_DATA_MOD, H_UPGRADE, H_WRITE_OK};

  -- caching agent, one line
  agent_state_t: enum {
    A_I, A_SC, A_EC, A_EM, A_SM,
    A_IS_D,      -- RDS sent, no copy
    A_IM_D,      -- RDO sent, or UPG whose copy was invalidated
    A_SC_U,      -- UPG sent from SC, copy kept
    A_SM_U,      -- UPG sent from SM, dirty copy kept
    A_S_EVC,     -- EVC sent from SC
    A_E_EVC,     -- EVC sent from EC, clean copy kept for forwards
    A_M_WB,      -- WBE sent, dirty copy kept for forwards
    A_NC_W,      -- NCR sent
    A_WR_W       -- WRI sent
  };

  -- data is a version number that is only ever compared with the latest
  -- write, so a copy is kept as current or stale
  agent_t: record
    state: agent_state_t;
    current: boolean;
    deferred: kind_t;
    deferred_requester: node_t;
    deferred_pending: pend_t;
  end;

  request_t: record
    op: op_t;
    current: boolean;
  end;

  grant_msg_t: record
    kind: grant_t;
    current: boolean;
  end;

  multicast_t: record
    kind: kind_t;
    requester: node_t;
    pending: pend_t;
  end;

  ack_msg_t: record
    kind: ack_t;
    pending: pend_t;
  end;

  entry_t: record
    state: dir_state_t;
    line: line_t;
    format: format_t;
    pointer: node_t;          -- pointers: the one slot; spilled: owner pointer
    added: node_t;            -- spilled: added-sharer slot, empty when equal to pointer
    groups: array[group_t] of boolean;
  end;

  pool_t: record
    holder: holder_t;
    vector: set_t;
  end;

  pending_entry_t: record
    valid: boolean;
    line: line_t;
    kind: kind_t;
    mask: set_t;
    count: count_t;
    counted: count_t;
    done: boolean;
    after: after_t;
    requester: node_t;
  end;

var
  agent: array[node_t] of array[line_t] of agent_t;
  request: array[node_t] of array[line_t] of request_t;
  grant: array[node_t] of array[line_t] of grant_msg_t;
  multicast: array[node_t] of array[line_t] of multicast_t;
  ack: array[node_t] of array[line_t] of ack_msg_t;
  order: array[node_t] of array[line_t] of order_t;
  memory: array[line_t] of boolean;
  entry: entry_t;
  pool: pool_t;
  pending: array[pend_t] of pending_entry_t;

-- sets

function count_of(s: set_t): count_t;
var n: count_t;
begin
  n := 0;
  for i: node_t do
    if s[i] then n := n + 1; endif;
  endfor;
  return n;
end;

-- an empty set gives node 0, which no caller then uses
function lowest(s: set_t): node_t;
begin
  for i: node_t do
    if s[i] then return i; endif;
  endfor;
  return 0;
end;

procedure clear_set(var s: set_t);
begin
  for i: node_t do s[i] := false; endfor;
end;

-- entry decode

function hit(l: line_t): boolean;
begin
  return entry.state != D_I & entry.line = l;
end;

procedure expand(var s: set_t);
begin
  clear_set(s);
  switch entry.format
  case F_POINTER:
    s[entry.pointer] := true;
  case F_SPILLED:
    assert pool.holder = P_OURS "spilled entry reads a vector it does not hold";
    s := pool.vector;
    s[entry.pointer] := true;
    s[entry.added] := true;
  case F_COARSE:
    -- groups of two nodes; node 3 of group 1 is absent and masked off
    for i: node_t do
      s[i] := entry.groups[i / 2];
    endfor;
  endswitch;
end;

function owner(): node_t;
begin
  assert entry.state = D_EC | entry.state = D_EM | entry.state = D_SM "owner of an unowned entry";
  return entry.pointer;
end;

-- entry encode
--
-- Pointers hold one sharer here, a spilled vector is used for two or more and
-- the coarse format when the pool is full, with one added-sharer slot.

procedure release_pool();
begin
  if entry.state != D_I & entry.format = F_SPILLED then
    pool.holder := P_FREE;
    undefine pool.vector;
  endif;
end;

procedure write_invalid();
begin
  release_pool();
  undefine entry;
  entry.state := D_I;
end;

procedure write_entry(l: line_t; state: dir_state_t; head: node_t; sharers: set_t;
                      flagged: boolean; added_by_rds: boolean; requester: node_t);
var old_spilled: boolean;
    old_head: node_t;
    old_added: node_t;
begin
  old_spilled := entry.state != D_I & entry.format = F_SPILLED;
  if old_spilled then
    old_head := entry.pointer;
    old_added := entry.added;
  endif;

  if state = D_I | count_of(sharers) = 0 then
    write_invalid();
    return;
  endif;

  -- one sharer
  if count_of(sharers) = 1 then
    release_pool();
    undefine entry;
    entry.state := state;
    entry.line := l;
    entry.format := F_POINTER;
    entry.pointer := lowest(sharers);
    return;
  endif;

  -- already spilled
  if old_spilled then
    assert flagged "spilled entry changed by a request that was not flagged";
    if added_by_rds & old_added = old_head & state = entry.state then
      entry.added := requester;
      return;
    endif;
    undefine entry;
    entry.state := state;
    entry.line := l;
    entry.format := F_SPILLED;
    entry.pointer := head;
    entry.added := head;
    pool.vector := sharers;
    return;
  endif;

  -- spill on a free vector
  if flagged & pool.holder = P_FREE then
    undefine entry;
    entry.state := state;
    entry.line := l;
    entry.format := F_SPILLED;
    entry.pointer := head;
    entry.added := head;
    pool.holder := P_OURS;
    pool.vector := sharers;
    return;
  endif;

  assert state = D_SC "coarse format for an owned line";
  undefine entry;
  entry.state := D_SC;
  entry.line := l;
  entry.format := F_COARSE;
  for g: group_t do entry.groups[g] := false; endfor;
  for i: node_t do
    if sharers[i] then entry.groups[i / 2] := true; endif;
  endfor;
end;

-- the encoding that a new sharer set would take, before the request is served
function needs_coarse(sharers: set_t; flagged: boolean): boolean;
begin
  if count_of(sharers) <= 1 then return false; endif;
  if entry.state != D_I & entry.format = F_SPILLED then return false; endif;
  if flagged & pool.holder = P_FREE then return false; endif;
  return true;
end;

-- pending table

function line_busy(l: line_t): boolean;
begin
  return exists p: pend_t do pending[p].valid & pending[p].line = l endexists;
end;

-- with one way, every valid pending entry holds the way of the set
function way_busy(): boolean;
begin
  return exists p: pend_t do pending[p].valid endexists;
end;

function pending_free(): boolean;
begin
  return exists p: pend_t do !pending[p].valid endexists;
end;

procedure allocate(l: line_t; kind: kind_t; mask: set_t; requester: node_t; after: after_t);
var p: pend_t;
    found: boolean;
begin
  found := false;
  for i: pend_t do
    if !found & !pending[i].valid then
      p := i;
      found := true;
    endif;
  endfor;
  assert found "allocation without a free pending entry";
  assert count_of(mask) > 0 "empty multicast";

  pending[p].valid := true;
  pending[p].line := l;
  pending[p].kind := kind;
  pending[p].mask := mask;
  pending[p].count := count_of(mask);
  pending[p].counted := 0;
  pending[p].done := false;
  pending[p].after := after;
  if after != H_NONE then
    pending[p].requester := requester;
  endif;

  -- multicast, one copy per destination in the fabric
  for i: node_t do
    if mask[i] then
      assert multicast[i][l].kind = M_NONE "second multicast to one agent and line";
      if ORDERED_DELIVERY & grant[i][l].kind != G_NONE then
        order[i][l] := O_GRANT_FIRST;
      endif;
      multicast[i][l].kind := kind;
      if kind = M_FORWARD_SHARED | kind = M_FORWARD_WB then
        multicast[i][l].requester := requester;
      endif;
      multicast[i][l].pending := p;
    endif;
  endfor;
end;

-- home agent

procedure send_grant(a: node_t; l: line_t; kind: grant_t);
begin
  assert grant[a][l].kind = G_NONE "second grant to one agent and line";
  if ORDERED_DELIVERY & multicast[a][l].kind != M_NONE then
    order[a][l] := O_MULTICAST_FIRST;
  endif;
  grant[a][l].kind := kind;
  switch kind
  case G_DATA_SHARED, G_DATA_EXCL, G_DATA_MOD, G_DATA_AFTER, G_NC_DATA:
    assert memory[l] "memory read returns a stale version";
    grant[a][l].current := memory[l];
  else
    undefine grant[a][l].current;
  endswitch;
end;

-- a new write makes every other copy of the line stale
procedure new_version(l: line_t; writer: node_t; by_agent: boolean);
begin
  memory[l] := !by_agent;
  for i: node_t do
    if !isundefined(agent[i][l].current) then
      agent[i][l].current := by_agent & i = writer;
    endif;
    if !isundefined(request[i][l].current) then
      request[i][l].current := false;
    endif;
    if !isundefined(grant[i][l].current) then
      grant[i][l].current := false;
    endif;
  endfor;
end;

function would_allocate(a: node_t; op: op_t; sharers: set_t): boolean;
var others: set_t;
begin
  others := sharers;
  others[a] := false;
  switch op
  case R_RDS:
    return entry.state != D_SC;
  case R_RDO, R_UPG:
    if entry.state = D_EC | entry.state = D_EM then
      return entry.pointer != a;
    endif;
    return count_of(others) > 0;
  case R_NCR:
    return entry.state != D_SC;
  case R_WRI:
    return true;
  else
    return false;
  endswitch;
end;

-- directory request
--
-- Serves one request atomically, as the pipeline does in order. RETRY leaves
-- the request in its channel, to be sent again.

procedure retry();
begin
end;

procedure refuse(a: node_t; l: line_t);
begin
  error "ERROR response to a well-behaved agent";
end;

procedure serve(a: node_t; l: line_t);
var op: op_t;
    sharers: set_t;
    others: set_t;
    new_sharers: set_t;
    h: node_t;
    flagged: boolean;
    is_hit: boolean;
    in_mask: boolean;
    behind_forward: boolean;
    victim_kind: kind_t;
begin
  op := request[a][l].op;
  is_hit := hit(l);
  if is_hit then
    expand(sharers);
  else
    clear_set(sharers);
  endif;

  -- busy line: only a write-back from a destination goes by
  if line_busy(l) then
    in_mask := false;
    behind_forward := false;
    for p: pend_t do
      if pending[p].valid & pending[p].line = l & pending[p].mask[a] then
        in_mask := true;
        behind_forward := pending[p].kind = M_FORWARD_SHARED | pending[p].kind = M_FORWARD_WB;
      endif;
    endfor;
    if op != R_WBE | !in_mask | (RETRY_WBE_BEHIND_FORWARD & behind_forward) then
      retry();
      return;
    endif;
    memory[l] := request[a][l].current;
    undefine request[a][l];
    request[a][l].op := R_NONE;
    send_grant(a, l, G_WB_OK);
    return;
  endif;

  -- way for a miss
  if !is_hit & (op = R_RDS | op = R_RDO | op = R_UPG) & entry.state != D_I then
    if way_busy() | !pending_free() then
      retry();
      return;
    endif;
  endif;

  -- pending entry for the request's own multicast
  if is_hit & would_allocate(a, op, sharers) & !pending_free() then
    retry();
    return;
  endif;

  -- victim's invalidation
  if !is_hit & (op = R_RDS | op = R_RDO | op = R_UPG) & entry.state != D_I then
    expand(others);
    if entry.state = D_SC then
      victim_kind := M_INVALIDATE;
    else
      victim_kind := M_INVALIDATE_WB;
    endif;
    allocate(entry.line, victim_kind, others, a, H_NONE);
    write_invalid();
  endif;

  if is_hit & entry.state != D_SC then
    h := owner();
  endif;

  flagged := is_hit & entry.format = F_SPILLED & (op = R_RDS | op = R_EVC | op = R_WBE);

  switch op
  case R_RDS:
    if !is_hit then
      clear_set(new_sharers);
      new_sharers[a] := true;
      write_entry(l, D_EC, a, new_sharers, false, false, a);
      send_grant(a, l, G_DATA_EXCL);
    elsif entry.state = D_SC then
      new_sharers := sharers;
      new_sharers[a] := true;
      flagged := flagged | (entry.format = F_POINTER & count_of(new_sharers) > 1);
      write_entry(l, D_SC, lowest(new_sharers), new_sharers, flagged, !sharers[a], a);
      send_grant(a, l, G_DATA_SHARED);
    elsif h = a then
      refuse(a, l);
    else
      new_sharers := sharers;
      new_sharers[a] := true;
      flagged := flagged | (entry.format = F_POINTER & count_of(new_sharers) > 1);
      clear_set(others);
      others[h] := true;
      if entry.state = D_EC | needs_coarse(new_sharers, flagged) then
        -- clean line, or an owned line that would need the coarse format
        allocate(l, M_FORWARD_WB, others, a, H_NONE);
        write_entry(l, D_SC, lowest(new_sharers), new_sharers, flagged, !sharers[a], a);
      else
        allocate(l, M_FORWARD_SHARED, others, a, H_NONE);
        write_entry(l, D_SM, h, new_sharers, flagged, !sharers[a], a);
      endif;
    endif;

  case R_RDO, R_UPG:
    clear_set(new_sharers);
    new_sharers[a] := true;
    others := sharers;
    others[a] := false;
    if !is_hit then
      write_entry(l, D_EM, a, new_sharers, false, false, a);
      send_grant(a, l, G_DATA_MOD);
    elsif (entry.state = D_EC | entry.state = D_EM) & h = a then
      if op = R_RDO then
        refuse(a, l);
      else
        write_entry(l, D_EM, a, new_sharers, false, false, a);
        send_grant(a, l, G_UPGRADE);
      endif;
    elsif entry.state = D_EC | entry.state = D_EM then
      allocate(l, M_INVALIDATE_WB, others, a, H_DATA_AFTER);
      write_entry(l, D_EM, a, new_sharers, false, false, a);
    elsif entry.state = D_SC then
      if count_of(others) > 0 then
        allocate(l, M_INVALIDATE, others, a, H_DATA_MOD);
      else
        send_grant(a, l, G_DATA_MOD);
      endif;
      write_entry(l, D_EM, a, new_sharers, false, false, a);
    elsif h != a then
      allocate(l, M_INVALIDATE_WB, others, a, H_DATA_AFTER);
      write_entry(l, D_EM, a, new_sharers, false, false, a);
    else
      if count_of(others) > 0 then
        allocate(l, M_INVALIDATE, others, a, H_UPGRADE);
      else
        send_grant(a, l, G_UPGRADE);
      endif;
      write_entry(l, D_EM, a, new_sharers, false, false, a);
    endif;

  case R_WBE:
    if is_hit & (entry.state = D_EC | entry.state = D_EM) & h = a then
      write_invalid();
    elsif is_hit & entry.state = D_SM & h = a then
      others := sharers;
      others[a] := false;
      if count_of(others) = 0 then
        write_invalid();
      else
        write_entry(l, D_SC, lowest(others), others, flagged, false, a);
      endif;
    elsif WBE_FROM_SHARER & is_hit & entry.state = D_SC & sharers[a] then
      -- a FORWARD_WB made the writer's line clean before its WBE was served
      if entry.format != F_COARSE then
        others := sharers;
        others[a] := false;
        write_entry(l, D_SC, lowest(others), others, flagged, false, a);
      endif;
    else
      -- not busy, so not in any pending mask
      refuse(a, l);
    endif;
    memory[l] := request[a][l].current;
    send_grant(a, l, G_WB_OK);

  case R_EVC:
    if !is_hit | entry.format = F_COARSE | !sharers[a] then
      -- nothing recorded
    elsif entry.state = D_EC & h = a then
      write_invalid();
    elsif entry.state = D_SC | (entry.state = D_SM & h != a) then
      others := sharers;
      others[a] := false;
      if entry.state = D_SC then
        write_entry(l, D_SC, lowest(others), others, flagged, false, a);
      else
        write_entry(l, D_SM, h, others, flagged, false, a);
      endif;
    else
      refuse(a, l);
    endif;
    send_grant(a, l, G_EVICT_OK);

  case R_NCR:
    if is_hit & entry.state != D_SC then
      if h = a then
        refuse(a, l);
      else
        clear_set(others);
        others[h] := true;
        allocate(l, M_FORWARD_SHARED, others, a, H_NONE);
      endif;
    else
      send_grant(a, l, G_NC_DATA);
    endif;

  case R_WRI:
    if is_hit then
      allocate(l, M_INVALIDATE, sharers, a, H_WRITE_OK);
      write_invalid();
    else
      new_version(l, a, false);
      send_grant(a, l, G_WRITE_OK);
    endif;

  else
    error "empty request served";
  endswitch;

  undefine request[a][l];
  request[a][l].op := R_NONE;
end;

-- agent side

function stable(s: agent_state_t): boolean;
begin
  return s = A_I | s = A_SC | s = A_EC | s = A_EM | s = A_SM;
end;

function readable(s: agent_state_t): boolean;
begin
  return s = A_SC | s = A_EC | s = A_EM | s = A_SM | s = A_SC_U | s = A_SM_U;
end;

-- each agent has one transaction in flight, on either line
function idle(a: node_t): boolean;
begin
  return forall k: line_t do stable(agent[a][k].state) endforall;
end;

function may_issue(a: node_t; l: line_t): boolean;
begin
  return idle(a) & (l = 0 | a = VICTIM_NODE);
end;

procedure issue(a: node_t; l: line_t; op: op_t; next: agent_state_t);
begin
  assert idle(a) "second transaction from one agent";
  assert request[a][l].op = R_NONE "second request from one agent and line";
  request[a][l].op := op;
  if op = R_WBE then
    request[a][l].current := agent[a][l].current;
  endif;
  agent[a][l].state := next;
end;

procedure send_ack(a: node_t; l: line_t; kind: ack_t; p: pend_t);
begin
  assert ack[a][l].kind = A_NONE "second acknowledgment from one agent and line";
  ack[a][l].kind := kind;
  ack[a][l].pending := p;
end;

procedure send_data(a: node_t; l: line_t; destination: node_t);
begin
  assert grant[destination][l].kind = G_NONE "forwarded data meets another grant";
  if ORDERED_DELIVERY & multicast[destination][l].kind != M_NONE then
    order[destination][l] := O_MULTICAST_FIRST;
  endif;
  assert agent[a][l].current "forward of a stale copy";
  grant[destination][l].kind := G_FORWARDED;
  grant[destination][l].current := agent[a][l].current;
end;

procedure drop_copy(a: node_t; l: line_t; next: agent_state_t);
begin
  agent[a][l].state := next;
  if next = A_I | next = A_IM_D | next = A_S_EVC then
    undefine agent[a][l].current;
  endif;
end;

-- one multicast at an agent that can act on it now
procedure act(a: node_t; l: line_t; kind: kind_t; destination: node_t; p: pend_t);
var s: agent_state_t;
begin
  s := agent[a][l].state;
  switch kind
  case M_INVALIDATE:
    switch s
    case A_I, A_S_EVC, A_NC_W, A_WR_W, A_IS_D, A_IM_D:
      send_ack(a, l, A_DONE, p);
    case A_SC, A_EC, A_EM, A_SM:
      drop_copy(a, l, A_I);
      send_ack(a, l, A_DONE, p);
    case A_E_EVC:
      drop_copy(a, l, A_S_EVC);
      send_ack(a, l, A_DONE, p);
    case A_SC_U, A_SM_U:
      drop_copy(a, l, A_IM_D);
      send_ack(a, l, A_DONE, p);
    else
      error "INVALIDATE in an unexpected state";
    endswitch;

  case M_INVALIDATE_WB:
    switch s
    case A_I, A_S_EVC, A_NC_W, A_WR_W, A_IS_D, A_IM_D:
      send_ack(a, l, A_DONE, p);
    case A_SC, A_EC:
      drop_copy(a, l, A_I);
      send_ack(a, l, A_DONE, p);
    case A_E_EVC:
      drop_copy(a, l, A_S_EVC);
      send_ack(a, l, A_DONE, p);
    case A_SC_U:
      drop_copy(a, l, A_IM_D);
      send_ack(a, l, A_DONE, p);
    case A_EM, A_SM:
      memory[l] := agent[a][l].current;
      drop_copy(a, l, A_I);
      send_ack(a, l, A_WRITTEN, p);
    case A_SM_U:
      memory[l] := agent[a][l].current;
      drop_copy(a, l, A_IM_D);
      send_ack(a, l, A_WRITTEN, p);
    else
      error "INVALIDATE_WB in an unexpected state";
    endswitch;

  case M_FORWARD_SHARED:
    switch s
    case A_EC, A_E_EVC, A_SM, A_SM_U, A_M_WB:
      send_data(a, l, destination);
      send_ack(a, l, A_SENT, p);
    case A_EM:
      send_data(a, l, destination);
      agent[a][l].state := A_SM;
      send_ack(a, l, A_SENT, p);
    else
      error "FORWARD_SHARED in an unexpected state";
    endswitch;

  case M_FORWARD_WB:
    switch s
    case A_EC, A_EM, A_SM:
      send_data(a, l, destination);
      memory[l] := agent[a][l].current;
      agent[a][l].state := A_SC;
      send_ack(a, l, A_SENT_WRITTEN, p);
    case A_SM_U:
      send_data(a, l, destination);
      memory[l] := agent[a][l].current;
      agent[a][l].state := A_SC_U;
      send_ack(a, l, A_SENT_WRITTEN, p);
    case A_E_EVC, A_M_WB:
      send_data(a, l, destination);
      memory[l] := agent[a][l].current;
      send_ack(a, l, A_SENT_WRITTEN, p);
    else
      error "FORWARD_WB in an unexpected state";
    endswitch;

  else
    error "empty multicast";
  endswitch;
end;

startstate
begin
  for a: node_t do
    for l: line_t do
      undefine agent[a][l];
      agent[a][l].state := A_I;
      agent[a][l].deferred := M_NONE;
      undefine request[a][l];
      request[a][l].op := R_NONE;
      undefine grant[a][l];
      grant[a][l].kind := G_NONE;
      undefine multicast[a][l];
      multicast[a][l].kind := M_NONE;
      undefine ack[a][l];
      ack[a][l].kind := A_NONE;
      order[a][l] := O_ANY;
    endfor;
  endfor;
  for l: line_t do memory[l] := true; endfor;
  undefine entry;
  entry.state := D_I;
  undefine pool;
  pool.holder := P_FREE;
  for p: pend_t do
    undefine pending[p];
    pending[p].valid := false;
  endfor;
end;

-- agent requests and local actions

ruleset a: node_t; l: line_t do

  rule "RDS from I"
    agent[a][l].state = A_I & agent[a][l].deferred = M_NONE & may_issue(a, l) ==>
  begin
    issue(a, l, R_RDS, A_IS_D);
  end;

  rule "RDO from I"
    agent[a][l].state = A_I & agent[a][l].deferred = M_NONE & may_issue(a, l) ==>
  begin
    issue(a, l, R_RDO, A_IM_D);
  end;

  rule "NCR from I"
    IO_REQUESTS & a = IO_NODE & agent[a][l].state = A_I & agent[a][l].deferred = M_NONE & may_issue(a, l) ==>
  begin
    issue(a, l, R_NCR, A_NC_W);
  end;

  rule "WRI from I"
    IO_REQUESTS & a = IO_NODE & agent[a][l].state = A_I & agent[a][l].deferred = M_NONE & may_issue(a, l) ==>
  begin
    issue(a, l, R_WRI, A_WR_W);
  end;

  rule "UPG from SC"
    agent[a][l].state = A_SC & agent[a][l].deferred = M_NONE & may_issue(a, l) ==>
  begin
    issue(a, l, R_UPG, A_SC_U);
  end;

  rule "EVC from SC"
    agent[a][l].state = A_SC & agent[a][l].deferred = M_NONE & may_issue(a, l) ==>
  begin
    issue(a, l, R_EVC, A_S_EVC);
    undefine agent[a][l].current;
  end;

  rule "silent EC to EM"
    agent[a][l].state = A_EC & agent[a][l].deferred = M_NONE ==>
  begin
    agent[a][l].state := A_EM;
  end;

  rule "EVC from EC"
    agent[a][l].state = A_EC & agent[a][l].deferred = M_NONE & may_issue(a, l) ==>
  begin
    issue(a, l, R_EVC, A_E_EVC);
  end;

  rule "write in EM"
    agent[a][l].state = A_EM ==>
  begin
    new_version(l, a, true);
  end;

  rule "WBE from EM"
    agent[a][l].state = A_EM & agent[a][l].deferred = M_NONE & may_issue(a, l) ==>
  begin
    issue(a, l, R_WBE, A_M_WB);
  end;

  rule "UPG from SM"
    agent[a][l].state = A_SM & agent[a][l].deferred = M_NONE & may_issue(a, l) ==>
  begin
    issue(a, l, R_UPG, A_SM_U);
  end;

  rule "WBE from SM"
    agent[a][l].state = A_SM & agent[a][l].deferred = M_NONE & may_issue(a, l) ==>
  begin
    issue(a, l, R_WBE, A_M_WB);
  end;

  -- directory and home agent

  rule "directory serves a request"
    request[a][l].op != R_NONE ==>
  begin
    serve(a, l);
  end;

  rule "directory takes an acknowledgment"
    ack[a][l].kind != A_NONE ==>
  var p: pend_t;
      allowed: boolean;
  begin
    p := ack[a][l].pending;
    switch pending[p].kind
    case M_INVALIDATE:
      allowed := ack[a][l].kind = A_DONE;
    case M_INVALIDATE_WB:
      allowed := ack[a][l].kind = A_DONE | ack[a][l].kind = A_WRITTEN;
    case M_FORWARD_SHARED:
      allowed := ack[a][l].kind = A_SENT;
    case M_FORWARD_WB:
      allowed := ack[a][l].kind = A_SENT_WRITTEN;
    else
      allowed := false;
    endswitch;
    assert pending[p].valid & pending[p].line = l & pending[p].mask[a] & allowed
      "acknowledgment dropped";
    pending[p].mask[a] := false;
    pending[p].counted := pending[p].counted + 1;
    if count_of(pending[p].mask) = 0 then
      pending[p].done := true;
    endif;
    undefine ack[a][l];
    ack[a][l].kind := A_NONE;
  end;

  -- agent receives

  rule "agent takes a grant"
    grant[a][l].kind != G_NONE & order[a][l] != O_MULTICAST_FIRST ==>
  var s: agent_state_t;
      g: grant_t;
      kept: boolean;
  begin
    s := agent[a][l].state;
    g := grant[a][l].kind;
    kept := false;
    switch s
    case A_IS_D:
      if g = G_DATA_SHARED | g = G_FORWARDED then
        agent[a][l].state := A_SC;
      elsif g = G_DATA_EXCL then
        agent[a][l].state := A_EC;
      else
        error "unexpected grant for RDS";
      endif;
      kept := true;
    case A_IM_D:
      if g = G_DATA_MOD | g = G_DATA_AFTER then
        agent[a][l].state := A_EM;
      else
        error "unexpected grant for RDO or for UPG without a copy";
      endif;
      kept := true;
    case A_SC_U, A_SM_U:
      if g = G_DATA_MOD | g = G_DATA_AFTER then
        kept := true;
      elsif g != G_UPGRADE then
        error "unexpected grant for UPG";
      endif;
      agent[a][l].state := A_EM;
    case A_S_EVC, A_E_EVC:
      if g != G_EVICT_OK then error "unexpected grant for EVC"; endif;
      drop_copy(a, l, A_I);
    case A_M_WB:
      if g != G_WB_OK then error "unexpected grant for WBE"; endif;
      drop_copy(a, l, A_I);
      -- a write-back crossed an invalidation, which is acknowledged now
      if agent[a][l].deferred = M_INVALIDATE_WB then
        send_ack(a, l, A_WRITTEN, agent[a][l].deferred_pending);
        agent[a][l].deferred := M_NONE;
        undefine agent[a][l].deferred_requester;
        undefine agent[a][l].deferred_pending;
      elsif agent[a][l].deferred = M_INVALIDATE then
        send_ack(a, l, A_DONE, agent[a][l].deferred_pending);
        agent[a][l].deferred := M_NONE;
        undefine agent[a][l].deferred_requester;
        undefine agent[a][l].deferred_pending;
      endif;
    case A_NC_W:
      if g != G_NC_DATA & g != G_FORWARDED then error "unexpected grant for NCR"; endif;
      agent[a][l].state := A_I;
    case A_WR_W:
      if g != G_WRITE_OK then error "unexpected grant for WRI"; endif;
      agent[a][l].state := A_I;
    else
      error "grant in a state that expects none";
    endswitch;
    if kept then
      assert grant[a][l].current "kept copy is stale";
      agent[a][l].current := grant[a][l].current;
    endif;
    undefine grant[a][l];
    grant[a][l].kind := G_NONE;
    order[a][l] := O_ANY;
  end;

  rule "agent takes a multicast"
    multicast[a][l].kind != M_NONE & order[a][l] != O_GRANT_FIRST ==>
  var m: multicast_t;
      s: agent_state_t;
  begin
    m := multicast[a][l];
    s := agent[a][l].state;
    undefine multicast[a][l];
    multicast[a][l].kind := M_NONE;
    order[a][l] := O_ANY;

    -- held until the data arrives, or until WB_OK for an invalidation
    if (!ORDERED_DELIVERY & (s = A_IS_D | s = A_IM_D))
       | (s = A_M_WB & (m.kind = M_INVALIDATE | m.kind = M_INVALIDATE_WB)) then
      assert agent[a][l].deferred = M_NONE "second held multicast";
      agent[a][l].deferred := m.kind;
      if !isundefined(m.requester) then
        agent[a][l].deferred_requester := m.requester;
      endif;
      agent[a][l].deferred_pending := m.pending;
    elsif isundefined(m.requester) then
      act(a, l, m.kind, 0, m.pending);
    else
      act(a, l, m.kind, m.requester, m.pending);
    endif;
  end;

  rule "agent acts on a held multicast"
    agent[a][l].deferred != M_NONE & stable(agent[a][l].state) ==>
  var destination: node_t;
  begin
    if isundefined(agent[a][l].deferred_requester) then
      destination := 0;
    else
      destination := agent[a][l].deferred_requester;
    endif;
    act(a, l, agent[a][l].deferred, destination, agent[a][l].deferred_pending);
    agent[a][l].deferred := M_NONE;
    undefine agent[a][l].deferred_requester;
    undefine agent[a][l].deferred_pending;
  end;

  liveness "every request is served"
    agent[a][l].state = A_I | agent[a][l].state = A_SC | agent[a][l].state = A_EC
    | agent[a][l].state = A_EM | agent[a][l].state = A_SM;

end;

-- home agent takes a completion

ruleset p: pend_t do
  rule "home takes a completion"
    pending[p].valid & pending[p].done ==>
  var r: node_t;
      l: line_t;
  begin
    assert pending[p].counted = pending[p].count "completion count differs from multicast";
    l := pending[p].line;
    if pending[p].after != H_NONE then
      r := pending[p].requester;
    endif;
    switch pending[p].after
    case H_DATA_AFTER:
      send_grant(r, l, G_DATA_AFTER);
    case H_DATA_MOD:
      send_grant(r, l, G_DATA_MOD);
    case H_UPGRADE:
      send_grant(r, l, G_UPGRADE);
    case H_WRITE_OK:
      new_version(l, r, false);
      send_grant(r, l, G_WRITE_OK);
    case H_NONE:
    endswitch;
    undefine pending[p];
    pending[p].valid := false;
  end;
end;

-- other sets of the slice take and free the one pool vector

rule "another set takes the pool vector"
  pool.holder = P_FREE ==>
begin
  pool.holder := P_OTHER;
end;

rule "another set frees the pool vector"
  pool.holder = P_OTHER ==>
begin
  pool.holder := P_FREE;
end;

-- ownership

invariant "one writable copy"
  forall l: line_t do
    forall a: node_t do
      (agent[a][l].state = A_EC | agent[a][l].state = A_EM) ->
        forall b: node_t do b = a | !readable(agent[b][l].state) endforall
    endforall
  endforall;

invariant "one owner"
  forall l: line_t do
    forall a: node_t do
      (agent[a][l].state = A_EM | agent[a][l].state = A_SM | agent[a][l].state = A_SM_U) ->
        forall b: node_t do
          b = a | !(agent[b][l].state = A_EM | agent[b][l].state = A_SM | agent[b][l].state = A_SM_U)
        endforall
    endforall
  endforall;

-- data

invariant "every readable copy is the latest version"
  forall l: line_t do
    forall a: node_t do
      readable(agent[a][l].state) -> agent[a][l].current
    endforall
  endforall;

-- directory covers every readable copy

invariant "every readable copy is recorded or being invalidated"
  forall l: line_t do
    forall a: node_t do
      readable(agent[a][l].state) ->
        ((hit(l) & (entry.format = F_COARSE
                    | (entry.format = F_POINTER & entry.pointer = a)
                    | (entry.format = F_SPILLED & (entry.pointer = a | entry.added = a
                                                   | pool.vector[a]))))
         | multicast[a][l].kind != M_NONE
         | agent[a][l].deferred != M_NONE)
    endforall
  endforall;

-- cases that the runs must reach

cover "RDO or UPG behind a spilled line"
  exists l: line_t do
    hit(l) & entry.format = F_SPILLED
    & exists a: node_t do request[a][l].op = R_RDO | request[a][l].op = R_UPG endexists
  endexists;

cover "write-back crossing an INVALIDATE_WB"
  exists a: node_t do exists l: line_t do
    agent[a][l].state = A_M_WB & agent[a][l].deferred = M_INVALIDATE_WB
  endexists endexists;

cover "RDO waiting behind a forward to the owner"
  exists l: line_t do
    (exists p: pend_t do
       pending[p].valid & pending[p].line = l
       & (pending[p].kind = M_FORWARD_SHARED | pending[p].kind = M_FORWARD_WB)
     endexists)
    & exists a: node_t do request[a][l].op = R_RDO endexists
  endexists;

cover "UPG whose copy was invalidated"
  exists a: node_t do exists l: line_t do
    agent[a][l].state = A_IM_D & request[a][l].op = R_UPG
  endexists endexists;
