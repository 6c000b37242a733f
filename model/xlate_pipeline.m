-- SIZES
const
  PAGES: 3;                  -- pages 0 and 2 share bank 0, page 1 is in bank 1
  ENTRIES: 2;                -- one miss entry per bank
  SLOTS: 2;
  RESULTS: 2;
  WRITES: 2;
  INVALS: 1;
  Q_RESETS: 1;
  STUBBORN: false;           -- controller answers nothing while an invalidation is open
  FAULT: 0;                  -- 0 is the design, other values break one rule

type
  page_t: 0..PAGES-1;
  entry_t: 0..ENTRIES-1;
  seq_t: 0..WRITES-1;
  next_t: 0..WRITES;
  version_t: 0..INVALS;
  gen_t: 0..Q_RESETS;

  piece_t: record
    valid: boolean;
    page: page_t;
    seq: seq_t;
    hit: boolean;
    entry: entry_t;          -- joined or allocated entry of a miss
    version: version_t;      -- mapping version of the translation used
    epoch: boolean;
    fresh: boolean;          -- translation from a completion taken after the active walk
  end;

  entry_state_t: enum { FREE, WAITING, REPLAYING, DRAINING };
  fill_stage_t: enum { F_IDLE, F_BUSY, F_READ, F_MERGE, F_WRITE };

  entry_rec_t: record
    state: entry_state_t;
    page: page_t;
    stale: boolean;
    count: 0..RESULTS;       -- joined pieces not yet parked
    version: version_t;
    fresh: boolean;
    replay_cmd: boolean;
    cancel_cmd: boolean;
    park_done: boolean;      -- registered report from staging
    idle: boolean;           -- registered report from staging
  end;

  -- The fill of a bank, dropped at its read or write when the entry of its
  -- bank is stale.
  fill_rec_t: record
    stage: fill_stage_t;
    page: page_t;
    version: version_t;
    fresh: boolean;
  end;

  mode_t: enum { S_IDLE, S_REPLAY, S_CANCEL };

  list_rec_t: record
    mode: mode_t;
    version: version_t;
    fresh: boolean;
    count: 0..SLOTS;
    item: array[0..SLOTS-1] of piece_t;
  end;

  line_t: record
    valid: boolean;
    version: version_t;
    fresh: boolean;
  end;

  inv_state_t: enum { I_IDLE, I_MARK, I_APPLY, I_WALK, I_CANCEL, I_DRAIN };

  inv_rec_t: record
    state: inv_state_t;
    all: boolean;
    page: page_t;
    ack: boolean;
    old: boolean;            -- epoch that the formatter cancels
    walk: page_t;
    marked: array[entry_t] of boolean;   -- compare result, written in I_APPLY
    wide: 0..2;              -- range widened by a q reset, 2 once the compares use it
  end;

  request_t: record
    valid: boolean;
    page: page_t;
    gen: gen_t;
  end;

  completion_t: record
    valid: boolean;
    entry: entry_t;
    version: version_t;
    gen: gen_t;
  end;

  -- QUEUED is in the invalidation queue of the block, TAKEN is being
  -- processed, LOST was dropped by a q reset and is taken as done when ats_up
  -- rises.
  ctl_inv_state_t: enum { NONE, QUEUED, TAKEN, LOST, DONE };

  ctl_inv_t: record
    state: ctl_inv_state_t;
    all: boolean;
    page: page_t;
    created: array[page_t] of version_t;
  end;

var
  -- ENVIRONMENT
  writes_left: 0..WRITES;
  invals_left: 0..INVALS;
  q_resets_left: 0..Q_RESETS;
  next_seq: array[page_t] of next_t;
  sent_seq: array[page_t] of next_t;       -- WRITES before the first piece
  mapping: array[page_t] of version_t;
  floor: array[page_t] of version_t;       -- older versions are revoked by an acknowledge
  ats_up: boolean;
  request: array[entry_t] of request_t;
  completion: completion_t;                -- core side of the crossing
  ctl_inv: ctl_inv_t;

  -- XLATE
  gen: gen_t;
  epoch: boolean;
  piece_queue: array[0..1] of piece_t;
  lookup: array[0..1] of piece_t;
  entry: array[entry_t] of entry_rec_t;
  line: array[page_t] of line_t;
  fill: array[entry_t] of fill_rec_t;
  slot_credit: 0..SLOTS;
  inv: inv_rec_t;
  internal: boolean;         -- invalidation of every page after a q reset
  clearing: boolean;         -- walk clear of clear_page lands at the end of this cycle
  clear_page: page_t;

  -- STAGE AND FORMATTER
  result: array[0..RESULTS-1] of piece_t;
  list: array[entry_t] of list_rec_t;
  slots_used: 0..SLOTS;
  slot_return: 0..SLOTS;
  hit_in: piece_t;
  replay_out: piece_t;
  formatter: piece_t;
  formatter_clear: boolean;  -- passed the check of the active invalidation
  round_robin: boolean;

-- FUNCTIONS
function bank(p: page_t): entry_t;
begin
  return p % 2;
end;

function in_range(p: page_t): boolean;
begin
  if inv.all then
    return true;
  end;
  return inv.page = p;
end;

-- The compares of the formatter use the widened range from the second cycle
-- after the q reset.
function in_check(p: page_t): boolean;
begin
  return in_range(p) | inv.wide = 2;
end;

-- The walk has compared the page, so no lookup may find its old translation.
function walked(p: page_t): boolean;
begin
  if inv.state = I_CANCEL | inv.state = I_DRAIN then
    return in_range(p);
  end;
  return inv.state = I_WALK & inv.all & p < inv.walk;
end;

function misses_in_flight(): 0..RESULTS;
var n: 0..RESULTS;
begin
  n := 0;
  for i := 0 to RESULTS - 1 do
    if result[i].valid & !result[i].hit then n := n + 1; end;
  end;
  return n;
end;

procedure clear_piece(var x: piece_t);
begin
  undefine x;
  x.valid := false;
end;

procedure clear_entry(e: entry_t);
begin
  undefine entry[e];
  entry[e].state := FREE;
  entry[e].count := 0;
  entry[e].stale := false;
  entry[e].replay_cmd := false;
  entry[e].cancel_cmd := false;
  entry[e].park_done := false;
  entry[e].idle := true;
end;

procedure apply_marks();
begin
  for f: entry_t do
    if inv.marked[f] then
      assert entry[f].state != FREE & in_range(entry[f].page)
        "stale mark on an entry that was not compared";
      entry[f].stale := true;
      if entry[f].state = REPLAYING then
        entry[f].state := DRAINING;
      end;
      entry[f].cancel_cmd := true;
    end;
  end;
  undefine inv.marked;
end;

-- Waiting entries ask again under the new generation, the others lose their
-- translation.
procedure reset_entries();
begin
  for f: entry_t do
    switch entry[f].state
    case WAITING:
      if entry[f].stale then
        entry[f].state := DRAINING;
      end;
    case REPLAYING:
      if FAULT != 16 then
        entry[f].stale := true;
        entry[f].state := DRAINING;
        entry[f].cancel_cmd := true;
        entry[f].replay_cmd := false;
      end;
    case DRAINING:
      entry[f].stale := true;
    end;
  end;
end;

function result_count(): 0..RESULTS;
var n: 0..RESULTS;
begin
  n := 0;
  for i := 0 to RESULTS - 1 do
    if result[i].valid then n := n + 1; end;
  end;
  return n;
end;

procedure push_result(x: piece_t);
var done: boolean;
begin
  done := false;
  for i := 0 to RESULTS - 1 do
    if !done & !result[i].valid then
      result[i] := x;
      done := true;
    end;
  end;
  assert done "result queue overflow";
end;

procedure pop_result();
begin
  for i := 0 to RESULTS - 2 do
    result[i] := result[i + 1];
  end;
  clear_piece(result[RESULTS - 1]);
end;

procedure pop_list(e: entry_t);
begin
  for i := 0 to SLOTS - 2 do
    list[e].item[i] := list[e].item[i + 1];
  end;
  clear_piece(list[e].item[SLOTS - 1]);
  list[e].count := list[e].count - 1;
  slots_used := slots_used - 1;
  slot_return := slot_return + 1;
end;

-- A piece of the old epoch that is still to enter the formatter. Misses get
-- their epoch again when their replay is read, so they do not count. Pieces
-- held at admission do not count either, because they are demoted at the end
-- of the walk.
function holds(x: piece_t; old: boolean): boolean;
begin
  return x.valid & x.hit & x.epoch = old;
end;

function holds_old(old: boolean): boolean;
begin
  return (exists i: 0..RESULTS-1 do holds(result[i], old) end)
       | holds(hit_in, old) | (replay_out.valid & replay_out.epoch = old)
       | (formatter.valid & !formatter_clear & formatter.epoch = old);
end;

-- A lookup compare takes out a walk clear that is still on its way to the
-- valid bits.
procedure read_tags(var x: piece_t);
var p: page_t;
begin
  p := x.page;
  x.hit := line[p].valid & !(FAULT != 11 & clearing & clear_page = p);
  if x.hit then
    assert !walked(p) | line[p].version >= mapping[p]
      "lookup after the walk of its page hits a revoked translation";
    x.version := line[p].version;
    x.fresh := line[p].fresh;
    x.epoch := epoch;
  else
    undefine x.version;
    undefine x.fresh;
    undefine x.epoch;
  end;
end;

procedure demote(var x: piece_t);
begin
  x.hit := false;
  undefine x.version;
  undefine x.fresh;
  undefine x.epoch;
end;

procedure clear_formatter();
begin
  clear_piece(formatter);
  formatter_clear := false;
end;

-- The invalidation ends, so no translation is newer than the next walk.
procedure clear_fresh();
begin
  for p: page_t do
    if line[p].valid then line[p].fresh := false; end;
  end;
  for e: entry_t do
    if entry[e].state != FREE & !isundefined(entry[e].fresh) then
      entry[e].fresh := false;
    end;
    if list[e].mode = S_REPLAY then list[e].fresh := false; end;
    if fill[e].stage != F_IDLE then fill[e].fresh := false; end;
  end;
  for i := 0 to 1 do
    if lookup[i].valid then lookup[i].fresh := false; end;
  end;
  for i := 0 to RESULTS - 1 do
    if result[i].valid then result[i].fresh := false; end;
  end;
  if hit_in.valid then hit_in.fresh := false; end;
  if replay_out.valid then replay_out.fresh := false; end;
  if formatter.valid then formatter.fresh := false; end;
end;

procedure retire_ctl_inv();
begin
  for p: page_t do
    if ctl_inv.all | ctl_inv.page = p then
      floor[p] := ctl_inv.created[p];
    end;
  end;
  ctl_inv.state := DONE;
end;

function ctl_inv_open(): boolean;
begin
  return ctl_inv.state = QUEUED | ctl_inv.state = TAKEN | ctl_inv.state = LOST;
end;

procedure raise_ats_up();
begin
  ats_up := true;
  if ctl_inv.state = LOST then
    retire_ctl_inv();
  end;
  for e: entry_t do
    if entry[e].state = WAITING then
      request[e].valid := true;
      request[e].page := entry[e].page;
      request[e].gen := gen;
    end;
  end;
end;

function quiet(): boolean;
begin
  return !piece_queue[0].valid & !lookup[0].valid & !lookup[1].valid
       & (forall i: 0..RESULTS-1 do !result[i].valid end)
       & !hit_in.valid & !replay_out.valid & !formatter.valid
       & (forall e: entry_t do entry[e].state = FREE & list[e].count = 0 & !request[e].valid end)
       & !completion.valid & inv.state = I_IDLE & !ctl_inv_open() & ats_up;
end;

-- START
startstate
begin
  writes_left := WRITES;
  invals_left := INVALS;
  q_resets_left := Q_RESETS;
  for p: page_t do
    next_seq[p] := 0;
    sent_seq[p] := WRITES;
    mapping[p] := 0;
    floor[p] := 0;
    undefine line[p];
    line[p].valid := false;
  end;
  ats_up := true;
  for e: entry_t do
    undefine request[e];
    request[e].valid := false;
    clear_entry(e);
    undefine fill[e];
    fill[e].stage := F_IDLE;
    undefine list[e];
    list[e].mode := S_IDLE;
    list[e].count := 0;
    for i := 0 to SLOTS - 1 do
      clear_piece(list[e].item[i]);
    end;
  end;
  undefine completion;
  completion.valid := false;
  undefine ctl_inv;
  ctl_inv.state := NONE;

  gen := 0;
  epoch := false;
  for i := 0 to 1 do
    clear_piece(piece_queue[i]);
    clear_piece(lookup[i]);
  end;
  slot_credit := SLOTS;
  undefine inv;
  inv.state := I_IDLE;
  internal := false;
  clearing := false;
  undefine clear_page;

  for i := 0 to RESULTS - 1 do
    clear_piece(result[i]);
  end;
  slots_used := 0;
  slot_return := 0;
  clear_piece(hit_in);
  clear_piece(replay_out);
  clear_piece(formatter);
  formatter_clear := false;
  round_robin := false;
end;

-- CYCLE
-- write: 0 none, 1 to 3 one piece on page write-1, 4 pages 0 and 1
-- action: 0 none, 1 and 2 answer entry action-1, 3 to 5 invalidate page action-3,
-- 6 invalidate every page, 7 q reset with the open invalidation sent again,
-- 8 q reset with the open invalidation taken as done
ruleset write: 0..4; arrive: boolean; credit: boolean; action: 0..8 do
rule "core cycle"
  (write = 0 | writes_left > 0)
  & (action = 0 | action >= 7 | ats_up)
  & (action != 1 | (request[0].valid & !completion.valid & !(STUBBORN & ctl_inv_open())))
  & (action != 2 | (request[1].valid & !completion.valid & !(STUBBORN & ctl_inv_open())))
  & (action < 3 | action > 6 | (invals_left > 0 & !ctl_inv_open()))
  & (action < 7 | q_resets_left > 0)
==>
var
  x: piece_t;
  e: entry_t;
  p: page_t;
  ok: boolean;
  misses: 0..2;
  target: array[0..1] of 0..3;   -- 0 hit, 1 join, 2 allocate
  count_start: array[entry_t] of 0..RESULTS;
  parked: array[entry_t] of boolean;
  issued: boolean;
  walking: array[entry_t] of boolean;
  pieces: 0..2;
  q_reset: boolean;
  read_now: array[0..1] of boolean;
  blocked: array[entry_t] of boolean;
  loaded: array[entry_t] of boolean;
  writing: array[entry_t] of boolean;
  taking: boolean;
  hold: boolean;
  walk_end: boolean;
begin
  for f: entry_t do
    parked[f] := false;
    walking[f] := false;
    loaded[f] := false;
  end;
  read_now[0] := false;
  read_now[1] := false;
  q_reset := action >= 7;
  walk_end := false;

  -- CONTROLLER
  if action = 1 | action = 2 then
    e := action - 1;
    completion.valid := true;
    completion.entry := e;
    completion.version := mapping[request[e].page];
    completion.gen := request[e].gen;
    undefine request[e];
    request[e].valid := false;
  end;

  -- The host changes the mapping first and then sends the invalidation.
  if action >= 3 & action <= 6 then
    invals_left := invals_left - 1;
    ctl_inv.state := QUEUED;
    ctl_inv.all := action = 6;
    if action = 6 then
      undefine ctl_inv.page;
    else
      ctl_inv.page := action - 3;
    end;
    for q: page_t do
      if action = 6 | q = action - 3 then
        mapping[q] := mapping[q] + 1;
      end;
      ctl_inv.created[q] := mapping[q];
    end;
  end;

  -- Q RESET
  -- The completion already in the core domain survives, with its old
  -- generation, and is discarded when it is taken.
  if q_reset then
    q_resets_left := q_resets_left - 1;
    gen := gen + 1;
    for f: entry_t do
      undefine request[f];
      request[f].valid := false;
    end;
    if ctl_inv_open() then
      if action = 7 then
        ctl_inv.state := QUEUED;
      else
        ctl_inv.state := LOST;
      end;
    end;
    ats_up := false;
    internal := true;
  end;

  -- STALE MARK COMPARE
  -- The entries are compared as they stand at the start of the cycle, so an
  -- allocation of this cycle is not marked. The internal invalidation leaves
  -- waiting entries alone, since they send their requests again.
  if inv.state = I_MARK then
    for f: entry_t do
      inv.marked[f] := entry[f].state != FREE & !entry[f].stale & in_range(entry[f].page)
                       & (inv.ack | entry[f].state != WAITING);
    end;
  end;

  -- HOST PORT
  -- A piece of the old epoch waits until it has passed the check.
  if formatter.valid & credit
     & (FAULT = 2 | FAULT = 12 | inv.state = I_IDLE | formatter_clear
        | formatter.epoch != inv.old)
  then
    p := formatter.page;
    assert inv.state = I_IDLE | !in_range(p) | formatter.epoch != inv.old
      "piece sent that the active invalidation matches";
    assert sent_seq[p] = WRITES | formatter.seq > sent_seq[p] "pieces of one page out of order";
    assert formatter.version >= floor[p] "piece sent with a revoked translation";
    sent_seq[p] := formatter.seq;
    clear_formatter();
  end;

  -- FORMATTER
  -- The range compare is registered, so the check starts in the second cycle
  -- of an invalidation and in the cycle after a piece enters. A piece that has
  -- not started on the host port is still checked, because the acknowledge
  -- cannot wait for host credits.
  if FAULT != 2 & formatter.valid & !formatter_clear & inv.state != I_IDLE
     & formatter.epoch = inv.old & (FAULT = 13 | inv.state != I_MARK)
  then
    if FAULT = 13 & inv.state = I_MARK then
      formatter_clear := true;
    elsif in_check(formatter.page) then
      assert !formatter.fresh "piece cancelled although translated after the walk";
      clear_formatter();
    else
      formatter_clear := true;
    end;
  end;
  if FAULT = 7 & formatter.valid then
    formatter_clear := true;
  end;

  -- FORMATTER ENTRY
  if !formatter.valid & (hit_in.valid | replay_out.valid) then
    if hit_in.valid & (!replay_out.valid | !round_robin) then
      x := hit_in;
      clear_piece(hit_in);
      round_robin := true;
    else
      x := replay_out;
      clear_piece(replay_out);
      round_robin := false;
    end;
    formatter := x;
    formatter_clear := FAULT = 14 & inv.state != I_IDLE & inv.state != I_MARK
                       & x.epoch = inv.old;
  end;

  -- STAGING LISTS
  for f: entry_t do
    if list[f].mode = S_CANCEL then
      while list[f].count > 0 do
        pop_list(f);
      end;
    end;
  end;
  issued := false;
  for f: entry_t do
    if !issued & !replay_out.valid & list[f].mode = S_REPLAY & list[f].count > 0 then
      x := list[f].item[0];
      x.version := list[f].version;
      x.epoch := epoch;
      x.fresh := list[f].fresh;
      replay_out := x;
      pop_list(f);
      issued := true;
    end;
  end;

  -- EAST END
  if arrive & result[0].valid then
    x := result[0];
    if x.hit then
      if !hit_in.valid then
        hit_in := x;
        pop_result();
      end;
    else
      e := x.entry;
      assert slots_used < SLOTS "park without a free slot";
      list[e].item[list[e].count] := x;
      list[e].count := list[e].count + 1;
      slots_used := slots_used + 1;
      parked[e] := true;
      pop_result();
      if list[e].mode = S_CANCEL then
        pop_list(e);
      end;
    end;
  end;

  -- PARK REPORTS
  for f: entry_t do
    if entry[f].park_done then
      entry[f].count := entry[f].count - 1;
      entry[f].park_done := false;
    end;
  end;

  -- ADMISSION
  for f: entry_t do
    count_start[f] := entry[f].count;
  end;
  -- Entries are read as they were at the start of the cycle, so an
  -- allocation is seen by the next cycle's match.
  if lookup[0].valid then
    ok := true;
    misses := 0;
    pieces := 0;
    for i := 0 to 1 do
      target[i] := 0;
      if lookup[i].valid then
        pieces := pieces + 1;
        x := lookup[i];
        e := bank(x.page);
        if entry[e].state != FREE & !entry[e].stale & entry[e].page = x.page then
          target[i] := 1;
          misses := misses + 1;
        elsif x.hit then
          target[i] := 0;
        elsif entry[e].state = FREE then
          target[i] := 2;
          misses := misses + 1;
        else
          ok := false;
        end;
      end;
    end;
    if FAULT != 3 & misses > slot_credit then ok := false; end;
    if result_count() + pieces > RESULTS then ok := false; end;
    if ok then
      for i := 0 to 1 do
        if lookup[i].valid then
          x := lookup[i];
          e := bank(x.page);
          if target[i] = 0 then
            push_result(x);
          else
            if target[i] = 2 then
              clear_entry(e);
              entry[e].state := WAITING;
              entry[e].page := x.page;
              entry[e].idle := true;
              if ats_up then
                request[e].valid := true;
                request[e].page := x.page;
                request[e].gen := gen;
              end;
            end;
            entry[e].count := entry[e].count + 1;
            x.hit := false;
            x.entry := e;
            undefine x.version;
            undefine x.epoch;
            undefine x.fresh;
            push_result(x);
          end;
        end;
      end;
      if misses <= slot_credit then
        slot_credit := slot_credit - misses;
      else
        slot_credit := 0;
      end;
      clear_piece(lookup[0]);
      clear_piece(lookup[1]);
    end;
  end;

  -- COMMANDS
  -- One command per cycle. CMD_FREE frees the entry as it is sent.
  issued := false;
  for f: entry_t do
    if !issued & entry[f].cancel_cmd then
      list[f].mode := S_CANCEL;
      undefine list[f].version;
      undefine list[f].fresh;
      undefine entry[f].version;
      undefine entry[f].fresh;
      entry[f].cancel_cmd := false;
      entry[f].replay_cmd := false;
      issued := true;
    end;
  end;
  for f: entry_t do
    if !issued & entry[f].replay_cmd then
      list[f].mode := S_REPLAY;
      list[f].version := entry[f].version;
      list[f].fresh := entry[f].fresh;
      undefine entry[f].version;
      undefine entry[f].fresh;
      entry[f].replay_cmd := false;
      issued := true;
    end;
  end;
  -- No entry is freed between the stale mark compare and its write.
  for f: entry_t do
    if !issued & (entry[f].state = REPLAYING | entry[f].state = DRAINING)
       & (FAULT = 1 | (FAULT = 4 & count_start[f] = 0) | (FAULT != 4 & entry[f].count = 0))
       & entry[f].idle & fill[f].stage = F_IDLE
       & !entry[f].cancel_cmd & !entry[f].replay_cmd
       & (FAULT = 10 | (inv.state != I_MARK & inv.state != I_APPLY)) & !q_reset
    then
      assert list[f].count = 0 & !parked[f] "entry freed with pieces in its list";
      assert !(exists i: 0..RESULTS-1 do result[i].valid & !result[i].hit & result[i].entry = f end)
        "entry freed with a joined piece in flight";
      assert !(replay_out.valid & replay_out.entry = f) "entry freed with a replay in flight";
      clear_entry(f);
      undefine list[f].version;
      undefine list[f].fresh;
      list[f].mode := S_IDLE;
      issued := true;
    end;
  end;

  -- COMPLETION
  -- It waits while the entries are marked, like the free, and one that will
  -- fill waits for the fill of its bank.
  if completion.valid then
    e := completion.entry;
    if inv.state != I_MARK & inv.state != I_APPLY
       & (completion.gen != gen | entry[e].stale | fill[e].stage = F_IDLE)
    then
      if completion.gen = gen then
        assert entry[e].state = WAITING "completion for an entry that is not waiting";
        if entry[e].stale then
          entry[e].state := DRAINING;
        else
          entry[e].state := REPLAYING;
          entry[e].version := completion.version;
          entry[e].fresh := inv.state = I_CANCEL | inv.state = I_DRAIN;
          entry[e].replay_cmd := true;
          fill[e].stage := F_BUSY;
          fill[e].page := entry[e].page;
          fill[e].version := completion.version;
          fill[e].fresh := entry[e].fresh;
          loaded[e] := true;
        end;
      end;
      undefine completion;
      completion.valid := false;
    end;
  end;

  -- LOOKUP
  -- A bank takes no lookup while it walks or in the three cycles of its fill.
  for f: entry_t do
    if inv.state = I_WALK then
      walking[f] := inv.all | bank(inv.page) = f;
    end;
    blocked[f] := walking[f] | fill[f].stage = F_READ | fill[f].stage = F_MERGE
                  | fill[f].stage = F_WRITE;
  end;
  if !lookup[0].valid & piece_queue[0].valid
     & !blocked[bank(piece_queue[0].page)]
     & !(piece_queue[1].valid & blocked[bank(piece_queue[1].page)])
  then
    for i := 0 to 1 do
      x := piece_queue[i];
      if x.valid then
        read_tags(x);
        read_now[i] := true;
      end;
      lookup[i] := x;
      clear_piece(piece_queue[i]);
    end;
  end;

  -- WALK CLEAR
  if clearing then
    undefine line[clear_page];
    line[clear_page].valid := false;
    clearing := false;
    undefine clear_page;
  end;

  -- FILL
  -- The read of a fill is not started from the take of an invalidation to the
  -- end of its walk reads, so the write lands before the first walk read. A
  -- fill whose entry has gone stale is dropped before its read or at its write.
  taking := inv.state = I_IDLE
            & ((internal & !q_reset) | (!internal & ats_up & ctl_inv.state = QUEUED));
  if FAULT = 18 then
    hold := taking | inv.state = I_WALK;
  else
    hold := taking | inv.state = I_MARK | inv.state = I_APPLY | inv.state = I_WALK;
  end;
  for f: entry_t do
    writing[f] := fill[f].stage = F_WRITE;
    if !loaded[f] then
      switch fill[f].stage
      case F_BUSY:
        if entry[f].stale then
          undefine fill[f];
          fill[f].stage := F_IDLE;
        elsif !hold then
          fill[f].stage := F_READ;
        end;
      case F_READ:
        fill[f].stage := F_MERGE;
      case F_MERGE:
        fill[f].stage := F_WRITE;
      case F_WRITE:
        if FAULT = 17 | !entry[f].stale then
          line[fill[f].page].valid := true;
          line[fill[f].page].version := fill[f].version;
          line[fill[f].page].fresh := fill[f].fresh;
        end;
        undefine fill[f];
        fill[f].stage := F_IDLE;
      end;
    end;
  end;

  -- INVALIDATION CONTROL
  -- A q reset abandons the walk. The epoch flips at once and the pieces of the
  -- old epoch drain without an acknowledge, against a range widened to every
  -- page. A q reset in the compare cycle drops its marks.
  if inv.state != I_IDLE & inv.wide = 1 then
    inv.wide := 2;
  end;
  if q_reset & inv.state != I_IDLE & FAULT = 8 then
    undefine inv;
    inv.state := I_IDLE;
    formatter_clear := false;
  elsif q_reset & inv.state != I_IDLE & inv.state != I_DRAIN then
    if inv.state = I_APPLY then
      apply_marks();
    end;
    undefine inv.marked;
    undefine inv.walk;
    epoch := !epoch;
    inv.state := I_DRAIN;
    inv.ack := false;
    inv.wide := 1;
  else
    if q_reset & inv.state = I_DRAIN then
      inv.ack := false;
      inv.wide := 1;
    end;
    switch inv.state
    case I_IDLE:
      if taking & internal then
        internal := false;
        clear_fresh();
        inv.state := I_MARK;
        inv.all := true;
        undefine inv.page;
        inv.ack := false;
        inv.old := epoch;
        inv.walk := 0;
        inv.wide := 0;
      elsif taking then
        ctl_inv.state := TAKEN;
        inv.state := I_MARK;
        inv.all := ctl_inv.all;
        if ctl_inv.all then
          undefine inv.page;
        else
          inv.page := ctl_inv.page;
        end;
        inv.ack := true;
        inv.old := epoch;
        inv.walk := 0;
        inv.wide := 0;
      end;
    case I_MARK:
      inv.state := I_APPLY;
    case I_APPLY:
      apply_marks();
      inv.state := I_WALK;
    case I_WALK:
      -- The clear lands in the next cycle. A fill write takes the macros from
      -- a walk read of its bank, and the walk goes on without that read.
      if inv.all then
        p := inv.walk;
      else
        p := inv.page;
      end;
      if !writing[bank(p)] then
        clearing := true;
        clear_page := p;
      end;
      if inv.all & p < PAGES - 1 then
        inv.walk := p + 1;
      else
        inv.state := I_CANCEL;
      end;
    case I_CANCEL:
      if !(exists f: entry_t do entry[f].cancel_cmd end) then
        epoch := !epoch;
        inv.state := I_DRAIN;
        walk_end := true;
      end;
    case I_DRAIN:
      if FAULT = 5 | !holds_old(inv.old) then
        if inv.ack then
          assert ctl_inv.state = TAKEN "acknowledge of an invalidation not taken";
          retire_ctl_inv();
        elsif !ats_up & !internal then
          raise_ats_up();
        end;
        -- A piece still in the formatter has been checked, so it takes the
        -- new epoch and is checked again by the next invalidation.
        if FAULT != 7 & formatter.valid then
          formatter.epoch := epoch;
          formatter_clear := false;
        end;
        clear_fresh();
        undefine inv;
        inv.state := I_IDLE;
      end;
    end;
  end;

  -- Q RESET OF THE ENTRIES AND THE CACHE
  -- The clear of every valid bit comes after a fill write of the same cycle.
  if q_reset then
    reset_entries();
    if FAULT != 15 then
      for q: page_t do
        undefine line[q];
        line[q].valid := false;
      end;
      clearing := false;
      undefine clear_page;
    end;
    if FAULT = 6 then
      raise_ats_up();
    end;
  end;

  -- DEMOTION
  -- A lookup result takes the epoch of the cycle after its read. A hit held
  -- at admission across the end of a walk or in a q reset is admitted as a
  -- miss. The read of the model is one cycle shorter than that of the RTL, and
  -- rst_q lasts two cycles or more, so a q reset also demotes a hit read in
  -- its cycle.
  for i := 0 to 1 do
    if lookup[i].valid & lookup[i].hit then
      if FAULT != 9 & ((walk_end & !read_now[i]) | (FAULT != 19 & q_reset)) then
        demote(lookup[i]);
      elsif read_now[i] then
        lookup[i].epoch := epoch;
      end;
    end;
  end;

  -- RECEIVE
  if write > 0 & !piece_queue[0].valid then
    writes_left := writes_left - 1;
    for i := 0 to 1 do
      if i = 0 | write >= 4 then
        undefine x;
        x.valid := true;
        if write <= 3 then
          p := write - 1;
        else
          p := write - 4 + i;
        end;
        x.page := p;
        x.seq := next_seq[p];
        next_seq[p] := next_seq[p] + 1;
        piece_queue[i] := x;
      end;
    end;
  end;

  -- REGISTERED REPORTS
  for f: entry_t do
    if parked[f] then entry[f].park_done := true; end;
    entry[f].idle := list[f].count = 0 & !(replay_out.valid & replay_out.entry = f);
  end;

  if slot_credit + slot_return <= SLOTS then
    slot_credit := slot_credit + slot_return;
  else
    slot_credit := SLOTS;
  end;
  slot_return := 0;
end;
end;

-- PROPERTIES
invariant "slot count"
  FAULT = 3
  | (slots_used = list[0].count + list[1].count
     & slot_credit + slots_used + misses_in_flight() = SLOTS);

invariant "no cached translation is revoked"
  forall p: page_t do line[p].valid -> line[p].version >= floor[p] end;

liveness "every piece and invalidation can finish"
  quiet();
