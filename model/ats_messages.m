-- SIZES
const
  PAGES: 2;                  -- both in one bank, so they compete for its entries
  ENTRIES: 2;
  GENERATIONS: 16;
  Q_RESETS: 2;
  CORE_RESETS: 1;
  INVALS: 2;                 -- invalidations the controller may create
  CHOICES: 4;                -- 2 ^ INVALS
  QUEUE_MAX: 2;
  REQ_DEPTH: 2;              -- request queue, block to controller
  CPL_DEPTH: 2;              -- completion queue after the split
  INV_DEPTH: 1;              -- invalidation queue after the split
  FAULT: 0;                  -- 0 is the design, other values break one rule

type
  page_t: scalarset(PAGES);
  entry_t: scalarset(ENTRIES);
  gen_t: 0..GENERATIONS-1;
  version_t: 0..INVALS;
  itag_t: 0..INVALS-1;

  kind_t: enum { REQUEST, ACK, COMPLETION, INVALIDATION, OTHER };

  -- A PPN stands for a mapping version of its page, so a translation of one
  -- page can never be mistaken for one of another.
  message_t: record
    kind: kind_t;
    gen: gen_t;
    entry: entry_t;
    page: page_t;
    all: boolean;
    fault: boolean;
    version: version_t;
    itag: itag_t;
  end;

  queue_t: record
    count: 0..QUEUE_MAX;
    item: array[0..QUEUE_MAX-1] of message_t;
  end;

  entry_state_t: enum { FREE, WAITING, TRANSLATED };

  entry_rec_t: record
    state: entry_state_t;
    page: page_t;
    sent: boolean;           -- request issued under the current generation
    stale: boolean;
    version: version_t;
  end;

  line_t: record
    valid: boolean;
    version: version_t;
  end;

  inv_state_t: enum { INV_IDLE, INV_ACTIVE, INV_ACK };

  held_t: record
    valid: boolean;
    gen: gen_t;
    page: page_t;
  end;

  -- LOST is an invalidation that ats_up falling took away and that the
  -- controller takes as done when ats_up rises again.
  inval_state_t: enum { NOT_CREATED, UNSENT, SENT, LOST, DONE };

  inval_t: record
    state: inval_state_t;
    all: boolean;
    page: page_t;
    created: array[page_t] of version_t;
  end;

var
  -- BLOCK
  ats_up: boolean;
  q_in_reset: boolean;
  core_in_reset: boolean;
  q_resets: 0..Q_RESETS;
  core_resets: 0..CORE_RESETS;
  gen: gen_t;
  entry: array[entry_t] of entry_rec_t;
  cache: array[page_t] of line_t;
  req_q: queue_t;
  cpl_q: queue_t;
  inv_q: queue_t;
  cpl_reg_valid: boolean;    -- core side of the completion crossing
  cpl_reg: message_t;
  inv_state: inv_state_t;
  inv_cur: message_t;
  sweep_pending: boolean;    -- invalidation of every page after a q reset

  -- CONTROLLER
  ctrl_up: boolean;          -- ats_up as the controller last saw it
  held: array[entry_t] of held_t;      -- one request per entry at most
  out_valid: boolean;
  out_msg: message_t;
  mapping: array[page_t] of version_t;
  floor: array[page_t] of version_t;   -- older versions are revoked by an acknowledge
  created: 0..INVALS;
  inval: array[itag_t] of inval_t;

-- QUEUES
procedure push(var q: queue_t; m: message_t; depth: 0..QUEUE_MAX);
begin
  assert q.count < depth "push into a full queue";
  q.item[q.count] := m;
  q.count := q.count + 1;
end;

procedure pop(var q: queue_t);
begin
  for i := 0 to QUEUE_MAX - 2 do
    q.item[i] := q.item[i + 1];
  end;
  undefine q.item[QUEUE_MAX - 1];
  q.count := q.count - 1;
end;

procedure clear_queue(var q: queue_t);
begin
  undefine q;
  q.count := 0;
end;

-- FUNCTIONS
function covers(m: message_t; p: page_t): boolean;
begin
  return m.all | m.page = p;
end;

function live_entry_for(p: page_t): boolean;
begin
  return exists e: entry_t do
    entry[e].state != FREE & entry[e].page = p & !entry[e].stale
  end;
end;

function oldest_open(): 0..INVALS;
var i: 0..INVALS;
begin
  i := 0;
  while i < INVALS & (inval[i].state = DONE | inval[i].state = NOT_CREATED) do
    if inval[i].state = NOT_CREATED then
      return INVALS;
    end;
    i := i + 1;
  end;
  return i;
end;

procedure clear_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].state := FREE;
end;

procedure clear_block();
begin
  for e: entry_t do
    clear_entry(e);
  end;
  for p: page_t do
    undefine cache[p];
    cache[p].valid := false;
  end;
  clear_queue(req_q);
  clear_queue(cpl_q);
  clear_queue(inv_q);
  cpl_reg_valid := false;
  undefine cpl_reg;
  inv_state := INV_IDLE;
  undefine inv_cur;
  sweep_pending := false;
end;

procedure retire(i: itag_t);
begin
  inval[i].state := DONE;
  for p: page_t do
    if inval[i].all | inval[i].page = p then
      floor[p] := inval[i].created[p];
    end;
  end;
end;

function chosen(choice: 0..CHOICES-1; i: itag_t): boolean;
var c: 0..CHOICES-1;
begin
  c := choice;
  for j := 1 to i do
    c := c / 2;
  end;
  return c % 2 = 1;
end;

startstate
begin
  ats_up := true;
  q_in_reset := false;
  core_in_reset := false;
  q_resets := 0;
  core_resets := 0;
  gen := 0;
  clear_block();

  ctrl_up := true;
  for e: entry_t do
    undefine held[e];
    held[e].valid := false;
  end;
  out_valid := false;
  undefine out_msg;
  for p: page_t do
    mapping[p] := 0;
    floor[p] := 0;
  end;
  created := 0;
  for i: itag_t do
    undefine inval[i];
    inval[i].state := NOT_CREATED;
  end;
end;

-- BLOCK: MISS ENTRIES
ruleset e: entry_t; p: page_t do
  rule "miss allocates an entry"
    !core_in_reset & entry[e].state = FREE & !live_entry_for(p) & !cache[p].valid
  ==>
  begin
    entry[e].state := WAITING;
    entry[e].page := p;
    entry[e].sent := false;
    entry[e].stale := false;
  end;
end;

ruleset e: entry_t do
  rule "entry issues its request"
    !core_in_reset & ats_up & entry[e].state = WAITING & !entry[e].sent
    & req_q.count < REQ_DEPTH
  ==>
  var m: message_t;
  begin
    undefine m;
    m.kind := REQUEST;
    m.gen := gen;
    m.entry := e;
    m.page := entry[e].page;
    push(req_q, m, REQ_DEPTH);
    entry[e].sent := true;
  end;

  -- Replay of the list or its cancellation, then CMD_FREE.
  rule "translated entry is freed"
    !core_in_reset & entry[e].state = TRANSLATED
  ==>
  begin
    clear_entry(e);
  end;

end;

-- BLOCK: COMPLETIONS
rule "completion crosses to the core"
  !core_in_reset & !q_in_reset & cpl_q.count > 0 & !cpl_reg_valid
==>
begin
  cpl_reg := cpl_q.item[0];
  cpl_reg_valid := true;
  pop(cpl_q);
end;

rule "completion is taken"
  !core_in_reset & cpl_reg_valid
==>
var e: entry_t;
begin
  e := cpl_reg.entry;
  if cpl_reg.gen != gen then
    -- STALE_COMPLETIONS
  elsif entry[e].state = WAITING & entry[e].sent then
    assert cpl_reg.page = entry[e].page "completion installed under another page";
    if entry[e].stale | cpl_reg.fault then
      clear_entry(e);
    else
      assert cpl_reg.version >= floor[entry[e].page]
        "completion installed for an invalidated page";
      entry[e].state := TRANSLATED;
      entry[e].version := cpl_reg.version;
      cache[entry[e].page].valid := true;
      cache[entry[e].page].version := cpl_reg.version;
    end;
  else
    error "completion of the current generation for no waiting request";
  end;
  cpl_reg_valid := false;
  undefine cpl_reg;
end;

-- BLOCK: INVALIDATIONS
rule "invalidation is taken"
  !core_in_reset & !q_in_reset & inv_state = INV_IDLE & !sweep_pending & inv_q.count > 0
==>
begin
  inv_cur := inv_q.item[0];
  pop(inv_q);
  inv_state := INV_ACTIVE;
end;

-- Stale marking, walk and drain, which the pipeline model splits into cycles.
rule "invalidation walks"
  !core_in_reset & inv_state = INV_ACTIVE
==>
begin
  for e: entry_t do
    if entry[e].state != FREE & covers(inv_cur, entry[e].page) then
      entry[e].stale := true;
    end;
  end;
  for p: page_t do
    if covers(inv_cur, p) then
      undefine cache[p];
      cache[p].valid := false;
    end;
  end;
  inv_state := INV_ACK;
end;

rule "acknowledge is queued"
  !core_in_reset & ats_up & req_q.count < REQ_DEPTH
  & (inv_state = INV_ACK | (FAULT = 3 & inv_state = INV_ACTIVE))
==>
var m: message_t;
begin
  undefine m;
  m.kind := ACK;
  m.itag := inv_cur.itag;
  push(req_q, m, REQ_DEPTH);
  inv_state := INV_IDLE;
  undefine inv_cur;
end;

rule "q reset sweeps every page"
  !core_in_reset & !q_in_reset & sweep_pending & inv_state = INV_IDLE
==>
begin
  for e: entry_t do
    if entry[e].state = TRANSLATED then
      entry[e].stale := true;
    end;
  end;
  if FAULT != 4 then
    for p: page_t do
      undefine cache[p];
      cache[p].valid := false;
    end;
  end;
  sweep_pending := false;
  ats_up := true;
end;

-- BLOCK: RESETS
rule "q reset asserts"
  !core_in_reset & !q_in_reset & q_resets < Q_RESETS
==>
begin
  q_in_reset := true;
  q_resets := q_resets + 1;
  ats_up := false;
  if FAULT != 2 then
    gen := (gen + 1) % GENERATIONS;
  end;
  clear_queue(req_q);
  clear_queue(cpl_q);
  clear_queue(inv_q);
  inv_state := INV_IDLE;
  undefine inv_cur;
  sweep_pending := false;
  for e: entry_t do
    if entry[e].state = WAITING then
      entry[e].sent := false;
    end;
  end;
end;

-- The minimum length keeps ats_up low until the controller has seen it.
rule "q reset releases"
  q_in_reset & !ctrl_up
==>
begin
  q_in_reset := false;
  sweep_pending := true;
end;

rule "core reset asserts"
  !core_in_reset & core_resets < CORE_RESETS
==>
begin
  core_in_reset := true;
  core_resets := core_resets + 1;
  q_in_reset := false;
  if FAULT != 1 then
    ats_up := false;
  end;
  gen := 0;
  clear_block();
end;

rule "core reset releases"
  core_in_reset & (FAULT = 1 | !ctrl_up)
==>
begin
  core_in_reset := false;
  ats_up := true;
end;

-- ATS PORT: RESPONSES
procedure split(m: message_t);
begin
  switch m.kind
  case COMPLETION:
    push(cpl_q, m, CPL_DEPTH);
  case INVALIDATION:
    push(inv_q, m, INV_DEPTH);
  case OTHER:
    -- BAD_MESSAGES
  else
    error "request-side message on the response port";
  end;
end;

rule "response port moves a message"
  out_valid & ats_up & ctrl_up
  & (out_msg.kind != COMPLETION | cpl_q.count < CPL_DEPTH)
  & (out_msg.kind != INVALIDATION | inv_q.count < INV_DEPTH)
==>
begin
  split(out_msg);
  out_valid := false;
  undefine out_msg;
end;

-- An unknown message changes no state, so it is taken in one step.
rule "response port drops an unknown message"
  ctrl_up & ats_up & !out_valid
==>
var m: message_t;
begin
  undefine m;
  m.kind := OTHER;
  split(m);
end;

-- ATS PORT: REQUESTS
rule "request port moves a message"
  req_q.count > 0 & ats_up & ctrl_up
==>
var m: message_t;
    i: 0..INVALS;
begin
  m := req_q.item[0];
  pop(req_q);
  switch m.kind
  case REQUEST:
    assert !held[m.entry].valid "request tag reused while outstanding";
    held[m.entry].valid := true;
    held[m.entry].gen := m.gen;
    held[m.entry].page := m.page;
  case ACK:
    i := oldest_open();
    assert i < INVALS & i = m.itag "acknowledge out of order or never requested";
    assert inval[i].state = SENT "acknowledge of an invalidation not sent";
    retire(i);
  else
    error "response-side message on the request port";
  end;
end;

-- CONTROLLER
ruleset h: entry_t; fault: boolean do
  rule "controller answers a request"
    ctrl_up & held[h].valid & !out_valid
  ==>
  begin
    undefine out_msg;
    out_msg.kind := COMPLETION;
    out_msg.gen := held[h].gen;
    out_msg.entry := h;
    out_msg.page := held[h].page;
    out_msg.fault := fault;
    out_msg.version := mapping[held[h].page];
    out_valid := true;
    undefine held[h];
    held[h].valid := false;
  end;
end;

-- The host changes the mapping first and then invalidates it.
ruleset p: page_t; all: boolean do
  rule "host remaps and creates an invalidation"
    created < INVALS
  ==>
  begin
    inval[created].state := UNSENT;
    inval[created].all := all;
    if all then
      undefine inval[created].page;
    else
      inval[created].page := p;
    end;
    for q: page_t do
      if all | q = p then
        mapping[q] := mapping[q] + 1;
        inval[created].created[q] := mapping[q];
      end;
    end;
    created := created + 1;
  end;
end;

rule "controller sends the next invalidation"
  ctrl_up & !out_valid
  & exists i: itag_t do
      inval[i].state = UNSENT
      & forall j: itag_t do j < i -> (inval[j].state = SENT | inval[j].state = DONE) end
    end
==>
begin
  for i: itag_t do
    if !out_valid & inval[i].state = UNSENT
       & forall j: itag_t do j < i -> (inval[j].state = SENT | inval[j].state = DONE) end
    then
      undefine out_msg;
      out_msg.kind := INVALIDATION;
      out_msg.itag := i;
      out_msg.all := inval[i].all;
      if !inval[i].all then
        out_msg.page := inval[i].page;
      end;
      inval[i].state := SENT;
      out_valid := true;
    end;
  end;
end;

-- Requests are forgotten. Each unacknowledged invalidation is either sent
-- again or taken as done when ats_up rises, as the controller chooses.
ruleset choice: 0..CHOICES-1 do
rule "controller sees ats_up fall"
  ctrl_up & !ats_up
==>
begin
  ctrl_up := false;
  for e: entry_t do
    undefine held[e];
    held[e].valid := false;
  end;
  out_valid := false;
  undefine out_msg;
  for i: itag_t do
    if inval[i].state = SENT then
      if chosen(choice, i) then
        inval[i].state := LOST;
      else
        inval[i].state := UNSENT;
      end;
    end;
  end;
end;
end;

rule "controller sees ats_up rise"
  !ctrl_up & ats_up
==>
begin
  ctrl_up := true;
  for i: itag_t do
    if inval[i].state = LOST then
      retire(i);
    end;
  end;
end;

-- PROPERTIES
-- Hits and replays may use any cached line and any translated entry that is
-- not stale, at any time.
invariant "no hit on a revoked translation"
  forall p: page_t do
    cache[p].valid -> cache[p].version >= floor[p]
  end;

invariant "no replay with a revoked translation"
  forall e: entry_t do
    (entry[e].state = TRANSLATED & !entry[e].stale)
    -> entry[e].version >= floor[entry[e].page]
  end;

invariant "a waiting entry has no cached translation of its page"
  forall e: entry_t do
    (entry[e].state = WAITING & !entry[e].stale) -> !cache[entry[e].page].valid
  end;

invariant "one live entry per page"
  forall e: entry_t do forall f: entry_t do
    (e != f & entry[e].state != FREE & entry[f].state != FREE
     & !entry[e].stale & !entry[f].stale)
    -> entry[e].page != entry[f].page
  end end;

liveness "every request and invalidation can finish"
  !q_in_reset & !core_in_reset & ats_up & ctrl_up & !out_valid
  & req_q.count = 0 & cpl_q.count = 0 & inv_q.count = 0 & !cpl_reg_valid
  & inv_state = INV_IDLE & !sweep_pending
  & (forall e: entry_t do entry[e].state = FREE end)
  & (forall e: entry_t do !held[e].valid end)
  & (forall i: itag_t do inval[i].state = DONE | inval[i].state = NOT_CREATED end);
