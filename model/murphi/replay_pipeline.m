-- SIZES
const
  LANES: 2;
  ENTRIES: 2;
  PAGES: 3;                -- all in one bank and one set, so a third fill evicts
  WAYS: 2;
  WRITES: 3;               -- writes offered by lane 0
  WRITES_OTHER: 2;         -- writes offered by lane 1
  FIFO_DEPTH: 2;
  MAX_GRANTS: 2;           -- a second grant of one page is kept so that its damage is seen
  LEAVE_DELAY: 4;          -- edges a done entry stays live, counted as in the hub
  FILL_SPACING: 5;
  AW_STALLS: true;        -- AWREADY low at times; otherwise AW issues the cycle after it loads
  WALK_FAULTS: false;
  CHECK_PROGRESS: false;   -- liveness proof as well as the stuttering check

-- STEPPING B0
-- A lookup from a lane whose replay FIFO held more than BACKLOG_ABOVE words at the previous edge
-- wins over a due fill, and a fill loses at most FILL_WAIT_LIMIT due cycles. BACKLOG_ABOVE stands
-- for the RTL's 48 in a FIFO of two words.
  B0_ARBITER: false;
  BACKLOG_ABOVE: 0;
  FILL_WAIT_LIMIT: 4;

-- SEEDED FAULTS
-- 0: none
-- 1: no merge with the key allocated at the previous edge
-- 2: every waiting lane allocated in the same cycle
-- 3: reference counted at the append instead of at the decision
-- 4: replay only while the walk runs (own-lane reference ignored)
-- 5: append allowed during a drain
-- 6: a write waiting for an entry holds off its lane's drain
  FAULT_VARIANT: 0;

type
  lane_t: 0..LANES-1;
  entry_t: 0..ENTRIES-1;
  page_t: scalarset(PAGES);
  way_t: 0..WAYS-1;
  count_t: 0..WRITES;
  ppn_t: 0..MAX_GRANTS;    -- 0 is not present, g is the g-th page granted for the key
  ref_t: 0..FIFO_DEPTH+1;
  depth_t: 0..FIFO_DEPTH;
  slot_t: 0..FIFO_DEPTH-1;
  age_t: 0..LEAVE_DELAY;
  spacing_t: 0..FILL_SPACING-1;
  wait_t: 0..FILL_WAIT_LIMIT;
  walker_choice_t: 0..2*ENTRIES;  -- 0 idle, then advance entry, then fail entry

  entry_state_t: enum { FREE, WALK, GRANT, WRITE, FILL, COMPLETE, DRAIN, FAULT };
  mode_t: enum { RUN, FLUSH, DRAINING };
  decision_t: enum { EMPTY, DIRECT, REPLAY, ALLOC };

  write_t: record
    page: page_t;
    seq: count_t;
    ppn: ppn_t;
  end;

  word_t: record
    page: page_t;
    seq: count_t;
    index: entry_t;
  end;

  input_t: array[lane_t] of record
    go: boolean;
    page: page_t;
  end;

  lane_state_t: record
    mode: mode_t;
    offered: count_t;
    utlb: array[page_t] of ppn_t;        -- 0 when the page is not held

    -- input register and held miss
    s0_valid: boolean;
    s0_hit: boolean;                     -- micro-TLB hit
    s0_request: boolean;                 -- lookup not yet taken by the bank
    s0_response: boolean;                -- L2 response held until the decision register frees
    s0_l2_hit: boolean;
    s0: write_t;

    s1_valid: boolean;
    s1_decided: boolean;                 -- decided at its first cycle, waits for the register
    s1_replay: boolean;
    s1_index: entry_t;
    s1: write_t;

    decision: decision_t;
    d: write_t;
    d_index: entry_t;

    aw_valid: boolean;
    aw: write_t;

    -- pending check result, registered in the hub
    pend_match: boolean;
    pend_key: page_t;                    -- key it was computed for
    pend_index: entry_t;
    pend_state: entry_state_t;
    pend_ppn: ppn_t;

    refs: array[entry_t] of ref_t;       -- the lane's flag register is refs > 0

    fifo_count: depth_t;
    fifo: array[slot_t] of word_t;
  end;

  entry_record_t: record
    state: entry_state_t;
    page: page_t;
    ppn: ppn_t;
    age: age_t;
  end;

  system_t: record
    lane: array[lane_t] of lane_state_t;

    -- hub
    entry: array[entry_t] of entry_record_t;
    hub_ref: array[lane_t] of array[entry_t] of boolean;
    grant: array[lane_t] of record
      valid: boolean;
      index: entry_t;
    end;
    last_valid: boolean;                 -- allocation made at the previous edge
    last_page: page_t;
    last_index: entry_t;
    alloc_last: lane_t;

    -- L2 bank
    way: array[way_t] of record
      valid: boolean;
      page: page_t;
      ppn: ppn_t;
    end;
    fill_way: way_t;
    spacing: spacing_t;
    fill_wait: wait_t;                   -- due cycles the fill has lost (B0)
    backlog: array[lane_t] of boolean;   -- flag registered from the FIFO count (B0)
    lookup_last: lane_t;
    read_valid: boolean;                 -- SRAM address latched
    read_lane: lane_t;
    read_hit: boolean;
    read_ppn: ppn_t;
    compare_valid: boolean;              -- tag compare registered
    compare_lane: lane_t;
    compare_hit: boolean;
    compare_ppn: ppn_t;

    -- memory
    table: array[page_t] of ppn_t;
    granted: array[page_t] of ppn_t;

    -- scoreboard
    accepted: array[lane_t] of array[page_t] of count_t;
    retired: array[lane_t] of array[page_t] of count_t;
    next_issue: array[lane_t] of array[page_t] of count_t;
  end;

var
  s: system_t;
  finished: boolean;                     -- toggles once every write has left

-- CURRENT STATE
function done(e: entry_t): boolean;
begin
  return s.entry[e].state = DRAIN | s.entry[e].state = FAULT;
end;

function live(e: entry_t): boolean;
begin
  return s.entry[e].state != FREE;
end;

-- A faulted entry stays live for the replays that reference it, but it stops matching once it
-- has been done for LEAVE_DELAY edges, so a later write to its page walks again.
function matchable(e: entry_t): boolean;
begin
  return live(e) & !(s.entry[e].state = FAULT & s.entry[e].age = LEAVE_DELAY);
end;

function aw_free(l: lane_t): boolean;
begin
  return !s.lane[l].aw_valid | !AW_STALLS;
end;

function d_frees(l: lane_t): boolean;
begin
  switch s.lane[l].decision
  case EMPTY:
    return true;
  case DIRECT:
    return s.lane[l].mode != DRAINING & aw_free(l);
  case REPLAY:
    return s.lane[l].fifo_count < FIFO_DEPTH & (s.lane[l].mode != DRAINING | FAULT_VARIANT = 5);
  else
    return false;
  end;
end;

-- A micro-TLB hit is decided in its first S1 cycle, even when the decision register is busy.
function s1_fresh(l: lane_t): boolean;
begin
  return s.lane[l].s1_valid & !s.lane[l].s1_decided;
end;

function s1_discards(l: lane_t): boolean;
begin
  return s1_fresh(l) & s.lane[l].pend_match & s.lane[l].pend_state = FAULT;
end;

function s1_leaves(l: lane_t): boolean;
begin
  return s.lane[l].s1_valid & (s1_discards(l) | d_frees(l));
end;

function miss_decides(l: lane_t): boolean;
begin
  return !s.lane[l].s1_valid & s.lane[l].s0_valid & !s.lane[l].s0_hit
    & (s.lane[l].s0_response | (s.compare_valid & s.compare_lane = l))
    & d_frees(l);
end;

function s0_moves(l: lane_t): boolean;
begin
  return s.lane[l].s0_valid & s.lane[l].s0_hit & (!s.lane[l].s1_valid | s1_leaves(l));
end;

function budget(l: lane_t): count_t;
begin
  if l = 0 then
    return WRITES;
  else
    return WRITES_OTHER;
  end;
end;

-- Ready is low while a miss is held, during a flush or drain, and while the buffer is full.
function can_accept(l: lane_t): boolean;
begin
  return s.lane[l].mode = RUN & s.lane[l].fifo_count < FIFO_DEPTH
    & s.lane[l].decision != ALLOC & s.lane[l].offered < budget(l)
    & (!s.lane[l].s0_valid | s0_moves(l));
end;

function aw_choice(l: lane_t; ready: boolean): boolean;
begin
  if AW_STALLS then
    return !ready | s.lane[l].aw_valid;
  else
    return ready = s.lane[l].aw_valid;
  end;
end;

function walker_can(w: walker_choice_t): boolean;
var
  e: entry_t;
begin
  if w = 0 then
    return true;
  elsif w <= ENTRIES then
    e := w - 1;
    return s.entry[e].state = WALK | s.entry[e].state = GRANT | s.entry[e].state = WRITE;
  else
    e := w - ENTRIES - 1;
    return WALK_FAULTS & s.entry[e].state = WALK;
  end;
end;

function all_retired(): boolean;
begin
  for l: lane_t do
    for p: page_t do
      if s.accepted[l][p] != s.retired[l][p] then
        return false;
      end;
    end;
  end;
  return true;
end;

-- NEXT STATE
-- Discarded writes never reach memory, so only issued writes are held to arrival order.
procedure retire(var n: system_t; l: lane_t; p: page_t; seq: count_t; issued: boolean);
begin
  assert n.retired[l][p] < n.accepted[l][p] "write retired twice";
  n.retired[l][p] := n.retired[l][p] + 1;
  if issued then
    assert seq >= n.next_issue[l][p] "write issued out of order or twice";
    n.next_issue[l][p] := seq + 1;
  end;
end;

procedure count_reference(var n: system_t; l: lane_t; e: entry_t);
begin
  assert n.lane[l].refs[e] < FIFO_DEPTH + 1 "reference count overflow";
  n.lane[l].refs[e] := n.lane[l].refs[e] + 1;
end;

-- Classify one write by the pending result registered at the previous edge. A write with a
-- translation from the micro-TLB or the L2 passes it in have and ppn. EMPTY is a discard.
procedure classify(l: lane_t; w: write_t; have: boolean; ppn: ppn_t;
                   var kind: decision_t; var index: entry_t; var out: ppn_t);
var
  e: entry_t;
begin
  assert !isundefined(s.lane[l].pend_key) & s.lane[l].pend_key = w.page
    "pending result belongs to another write";
  index := 0;
  out := 0;
  if s.lane[l].pend_match then
    e := s.lane[l].pend_index;
    if s.lane[l].pend_state = FAULT then
      kind := EMPTY;
    elsif s.lane[l].pend_state != DRAIN | (FAULT_VARIANT != 4 & s.lane[l].refs[e] > 0) then
      kind := REPLAY;
      index := e;
    elsif have then
      kind := DIRECT;
      out := ppn;
    else
      kind := DIRECT;
      out := s.lane[l].pend_ppn;
    end;
  elsif have then
    kind := DIRECT;
    out := ppn;
  else
    kind := ALLOC;
  end;
end;

-- Load the decision register. A replay counts its reference here, at the decision.
procedure load_decision(var n: system_t; l: lane_t; w: write_t; kind: decision_t; index: entry_t;
                        ppn: ppn_t; count: boolean);
begin
  undefine n.lane[l].d;
  undefine n.lane[l].d_index;
  if kind = EMPTY then
    retire(n, l, w.page, w.seq, false);
    n.lane[l].decision := EMPTY;
    return;
  end;
  n.lane[l].decision := kind;
  n.lane[l].d.page := w.page;
  n.lane[l].d.seq := w.seq;
  if kind = REPLAY then
    n.lane[l].d_index := index;
    if count & FAULT_VARIANT != 3 then
      count_reference(n, l, index);
    end;
  elsif kind = DIRECT then
    n.lane[l].d.ppn := ppn;
  end;
end;

procedure allocate(var n: system_t; l: lane_t; fresh: boolean);
var
  p: page_t;
  found: boolean;
begin
  p := s.lane[l].d.page;
  if !fresh & FAULT_VARIANT != 1 & s.last_valid & s.last_page = p then
    n.grant[l].valid := true;
    n.grant[l].index := s.last_index;
    return;
  end;
  found := false;
  for e: entry_t do
    if !found & !live(e) & n.entry[e].state = FREE then
      found := true;
      n.entry[e].state := WALK;
      n.entry[e].page := p;
      n.grant[l].valid := true;
      n.grant[l].index := e;
      n.last_valid := true;
      n.last_page := p;
      n.last_index := e;
    end;
  end;
end;

procedure edge(input: input_t; w: walker_choice_t; issue: array[lane_t] of boolean);
var
  n: system_t;
  e: entry_t;
  p: page_t;
  head: word_t;
  drained: boolean;
  candidates: 0..LANES;
  pick: lane_t;
  hit: boolean;
  ppn: ppn_t;
  key_valid: boolean;
  key: page_t;
  kind: decision_t;
  index: entry_t;
  out: ppn_t;
  due: boolean;
  deferred: boolean;
begin
  n := s;

  -- AXI ISSUE
  for l: lane_t do
    if issue[l] then
      assert s.lane[l].aw.ppn != 0 & s.lane[l].aw.ppn = s.table[s.lane[l].aw.page]
        "write issued to a page the table does not map";
      retire(n, l, s.lane[l].aw.page, s.lane[l].aw.seq, true);
      undefine n.lane[l].aw;
      n.lane[l].aw_valid := false;
    end;
  end;

  for l: lane_t do
    -- DRAIN
    drained := false;
    if s.lane[l].mode = DRAINING then
      if s.lane[l].fifo_count = 0 then
        n.lane[l].mode := RUN;
      elsif !done(s.lane[l].fifo[0].index) then
        n.lane[l].mode := RUN;
      else
        head := s.lane[l].fifo[0];
        e := head.index;
        if s.entry[e].state = FAULT | aw_free(l) then
          assert s.entry[e].page = head.page "replay translated by an entry of another page";
          if s.entry[e].state = FAULT then
            retire(n, l, head.page, head.seq, false);
          else
            n.lane[l].aw_valid := true;
            n.lane[l].aw.page := head.page;
            n.lane[l].aw.seq := head.seq;
            n.lane[l].aw.ppn := s.entry[e].ppn;
          end;
          n.lane[l].refs[e] := n.lane[l].refs[e] - 1;
          for k: slot_t do
            if k + 1 < s.lane[l].fifo_count then
              n.lane[l].fifo[k] := s.lane[l].fifo[k + 1];
            end;
          end;
          n.lane[l].fifo_count := s.lane[l].fifo_count - 1;
          undefine n.lane[l].fifo[s.lane[l].fifo_count - 1];
          drained := true;
        end;
      end;
    end;

    -- DECISION REGISTER
    switch s.lane[l].decision
    case DIRECT:
      if d_frees(l) then
        n.lane[l].aw_valid := true;
        n.lane[l].aw := s.lane[l].d;
        n.lane[l].decision := EMPTY;
        undefine n.lane[l].d;
      end;
    case REPLAY:
      if d_frees(l) then
        assert !drained "replay buffer read and written in one cycle";
        if FAULT_VARIANT = 3 then
          count_reference(n, l, s.lane[l].d_index);
        end;
        n.lane[l].fifo[n.lane[l].fifo_count].page := s.lane[l].d.page;
        n.lane[l].fifo[n.lane[l].fifo_count].seq := s.lane[l].d.seq;
        n.lane[l].fifo[n.lane[l].fifo_count].index := s.lane[l].d_index;
        n.lane[l].fifo_count := n.lane[l].fifo_count + 1;
        n.lane[l].decision := EMPTY;
        undefine n.lane[l].d;
        undefine n.lane[l].d_index;
      end;
    case ALLOC:
      if s.grant[l].valid then
        n.lane[l].decision := REPLAY;
        n.lane[l].d_index := s.grant[l].index;
        if FAULT_VARIANT != 3 then
          count_reference(n, l, s.grant[l].index);
        end;
      elsif s.lane[l].pend_match then
        classify(l, s.lane[l].d, false, 0, kind, index, out);
        load_decision(n, l, s.lane[l].d, kind, index, out, true);
      end;
    else
    end;

    -- NEW DECISION
    if s1_fresh(l) then
      classify(l, s.lane[l].s1, true, s.lane[l].s1.ppn, kind, index, out);
      if kind = EMPTY | d_frees(l) then
        load_decision(n, l, s.lane[l].s1, kind, index, out, true);
        undefine n.lane[l].s1;
        n.lane[l].s1_valid := false;
      else
        n.lane[l].s1_decided := true;
        n.lane[l].s1_replay := kind = REPLAY;
        if kind = REPLAY then
          n.lane[l].s1_index := index;
          if FAULT_VARIANT != 3 then
            count_reference(n, l, index);
          end;
        end;
      end;
    elsif s.lane[l].s1_valid then
      if d_frees(l) then
        if s.lane[l].s1_replay then
          load_decision(n, l, s.lane[l].s1, REPLAY, s.lane[l].s1_index, 0, false);
        else
          load_decision(n, l, s.lane[l].s1, DIRECT, 0, s.lane[l].s1.ppn, false);
        end;
        undefine n.lane[l].s1;
        undefine n.lane[l].s1_replay;
        undefine n.lane[l].s1_index;
        n.lane[l].s1_valid := false;
        n.lane[l].s1_decided := false;
      end;
    elsif s.lane[l].s0_valid & !s.lane[l].s0_hit
          & (s.lane[l].s0_response | (s.compare_valid & s.compare_lane = l)) then
      if s.lane[l].s0_response then
        hit := s.lane[l].s0_l2_hit;
        if hit then
          ppn := s.lane[l].s0.ppn;
        end;
      else
        hit := s.compare_hit;
        if hit then
          ppn := s.compare_ppn;
          n.lane[l].utlb[s.lane[l].s0.page] := ppn;
        end;
      end;
      if miss_decides(l) then
        if hit then
          classify(l, s.lane[l].s0, true, ppn, kind, index, out);
        else
          classify(l, s.lane[l].s0, false, 0, kind, index, out);
        end;
        load_decision(n, l, s.lane[l].s0, kind, index, out, true);
        undefine n.lane[l].s0;
        n.lane[l].s0_valid := false;
        n.lane[l].s0_hit := false;
        n.lane[l].s0_request := false;
        n.lane[l].s0_response := false;
        n.lane[l].s0_l2_hit := false;
      else
        n.lane[l].s0_response := true;
        n.lane[l].s0_l2_hit := hit;
        if hit then
          n.lane[l].s0.ppn := ppn;
        end;
      end;
    end;

    -- INPUT REGISTER
    if s0_moves(l) then
      n.lane[l].s1_valid := true;
      n.lane[l].s1 := s.lane[l].s0;
      undefine n.lane[l].s0;
      n.lane[l].s0_valid := false;
      n.lane[l].s0_hit := false;
    end;
    if input[l].go then
      p := input[l].page;
      n.lane[l].s0_valid := true;
      n.lane[l].s0.page := p;
      n.lane[l].s0.seq := s.accepted[l][p];
      n.accepted[l][p] := s.accepted[l][p] + 1;
      n.lane[l].offered := s.lane[l].offered + 1;
      n.lane[l].s0_hit := s.lane[l].utlb[p] != 0;
      n.lane[l].s0_request := s.lane[l].utlb[p] = 0;
      n.lane[l].s0_response := false;
      n.lane[l].s0_l2_hit := false;
      if s.lane[l].utlb[p] != 0 then
        n.lane[l].s0.ppn := s.lane[l].utlb[p];
      end;
    end;

    -- LANE MODE
    switch s.lane[l].mode
    case RUN:
      if s.lane[l].fifo_count > 0 & done(s.lane[l].fifo[0].index)
         & (FAULT_VARIANT != 6 | s.lane[l].decision != ALLOC) then
        n.lane[l].mode := FLUSH;
      end;
    case FLUSH:
      -- A replay stuck behind a full buffer ends the flush, because nothing behind it can
      -- reach AW before the drain.
      if s.lane[l].decision != DIRECT & !s.grant[l].valid
         & ((!s.lane[l].s0_valid & !s.lane[l].s1_valid)
            | (s.lane[l].decision = REPLAY & s.lane[l].fifo_count = FIFO_DEPTH)) then
        n.lane[l].mode := DRAINING;
      end;
    else
    end;
  end;

  -- L2 BANK
  undefine n.compare_lane;
  undefine n.compare_hit;
  undefine n.compare_ppn;
  n.compare_valid := s.read_valid;
  if s.read_valid then
    n.compare_lane := s.read_lane;
    n.compare_hit := s.read_hit;
    if s.read_hit then
      n.compare_ppn := s.read_ppn;
    end;
  end;
  undefine n.read_lane;
  undefine n.read_hit;
  undefine n.read_ppn;
  n.read_valid := false;
  if s.spacing > 0 then
    n.spacing := s.spacing - 1;
  end;

  if B0_ARBITER then
    for l: lane_t do
      n.backlog[l] := s.lane[l].fifo_count > BACKLOG_ABOVE;
    end;
  end;

  candidates := 0;
  for f: entry_t do
    if candidates = 0 & s.entry[f].state = FILL then
      candidates := 1;
      e := f;
    end;
  end;
  due := candidates = 1 & s.spacing = 0;
  deferred := false;
  if B0_ARBITER & due & s.fill_wait < FILL_WAIT_LIMIT then
    for l: lane_t do
      if s.lane[l].s0_valid & s.lane[l].s0_request & s.backlog[l] then
        deferred := true;
      end;
    end;
  end;
  if due & !deferred then
    n.way[s.fill_way].valid := true;
    n.way[s.fill_way].page := s.entry[e].page;
    n.way[s.fill_way].ppn := s.entry[e].ppn;
    n.fill_way := WAYS - 1 - s.fill_way;
    n.spacing := FILL_SPACING - 1;
    n.entry[e].state := COMPLETE;
    if B0_ARBITER then
      n.fill_wait := 0;
    end;
  else
    if deferred then
      n.fill_wait := s.fill_wait + 1;
    end;
    candidates := 0;
    for l: lane_t do
      if s.lane[l].s0_valid & s.lane[l].s0_request & (!deferred | s.backlog[l]) then
        if candidates = 0 | l != s.lookup_last then
          pick := l;
        end;
        candidates := candidates + 1;
      end;
    end;
    if candidates > 0 then
      n.lane[pick].s0_request := false;
      n.lookup_last := pick;
      n.read_valid := true;
      n.read_lane := pick;
      n.read_hit := false;
      for v: way_t do
        if !n.read_hit & s.way[v].valid & s.way[v].page = s.lane[pick].s0.page then
          n.read_hit := true;
          n.read_ppn := s.way[v].ppn;
        end;
      end;
    end;
  end;

  -- WALKER
  for f: entry_t do
    if s.entry[f].state = COMPLETE then
      n.entry[f].state := DRAIN;
      n.entry[f].age := 0;
    end;
  end;
  if w > 0 & w <= ENTRIES then
    e := w - 1;
    p := s.entry[e].page;
    switch s.entry[e].state
    case WALK:
      if s.table[p] != 0 then
        n.entry[e].ppn := s.table[p];
        n.entry[e].state := FILL;
      else
        n.entry[e].state := GRANT;
      end;
    case GRANT:
      assert s.granted[p] < MAX_GRANTS "page granted too often";
      n.granted[p] := s.granted[p] + 1;
      n.entry[e].ppn := s.granted[p] + 1;
      n.entry[e].state := WRITE;
    case WRITE:
      n.table[p] := s.entry[e].ppn;
      n.entry[e].state := FILL;
    else
      error "walker step on an idle entry";
    end;
  elsif w > ENTRIES then
    e := w - ENTRIES - 1;
    n.entry[e].state := FAULT;
    n.entry[e].age := 0;
  end;

  -- HUB
  for f: entry_t do
    if done(f) then
      if s.entry[f].age >= LEAVE_DELAY & forall l: lane_t do !s.hub_ref[l][f] end then
        for l: lane_t do
          assert n.lane[l].refs[f] = 0 "entry leaves while a lane holds a reference to it";
        end;
        undefine n.entry[f];
        n.entry[f].state := FREE;
      elsif s.entry[f].age < LEAVE_DELAY then
        n.entry[f].age := s.entry[f].age + 1;
      end;
    end;
  end;

  for l: lane_t do
    for f: entry_t do
      n.hub_ref[l][f] := s.lane[l].refs[f] > 0;
    end;
  end;

  -- One allocation a cycle. A lane granted at the previous edge still shows its request.
  for l: lane_t do
    undefine n.grant[l];
    n.grant[l].valid := false;
  end;
  undefine n.last_page;
  undefine n.last_index;
  n.last_valid := false;
  candidates := 0;
  for l: lane_t do
    if s.lane[l].decision = ALLOC & s.lane[l].mode = RUN & !s.lane[l].pend_match
       & !s.grant[l].valid then
      if FAULT_VARIANT = 2 then
        allocate(n, l, true);
      elsif candidates = 0 | l != s.alloc_last then
        pick := l;
      end;
      candidates := candidates + 1;
    end;
  end;
  if FAULT_VARIANT != 2 & candidates > 0 then
    allocate(n, pick, false);
    if n.grant[pick].valid then
      n.alloc_last := pick;
    end;
  end;

  -- PENDING CHECK
  -- Each lane presents the key of its head, the write in S0 or the miss held for an entry.
  for l: lane_t do
    key_valid := true;
    if s.lane[l].s0_valid then
      key := s.lane[l].s0.page;
    elsif s.lane[l].decision = ALLOC then
      key := s.lane[l].d.page;
    else
      key_valid := false;
    end;
    undefine n.lane[l].pend_key;
    undefine n.lane[l].pend_index;
    undefine n.lane[l].pend_state;
    undefine n.lane[l].pend_ppn;
    n.lane[l].pend_match := false;
    if key_valid then
      n.lane[l].pend_key := key;
      for f: entry_t do
        if matchable(f) & s.entry[f].page = key then
          n.lane[l].pend_match := true;
          n.lane[l].pend_index := f;
          n.lane[l].pend_state := s.entry[f].state;
          if s.entry[f].state = DRAIN then
            n.lane[l].pend_ppn := s.entry[f].ppn;
          end;
        end;
      end;
    end;
  end;

  s := n;
end;

-- START
startstate
begin
  undefine s;
  finished := false;
  for l: lane_t do
    s.lane[l].mode := RUN;
    s.lane[l].offered := 0;
    for p: page_t do
      s.lane[l].utlb[p] := 0;
      s.accepted[l][p] := 0;
      s.retired[l][p] := 0;
      s.next_issue[l][p] := 0;
    end;
    s.lane[l].s0_valid := false;
    s.lane[l].s0_hit := false;
    s.lane[l].s0_request := false;
    s.lane[l].s0_response := false;
    s.lane[l].s0_l2_hit := false;
    s.lane[l].s1_valid := false;
    s.lane[l].s1_decided := false;
    s.lane[l].decision := EMPTY;
    s.lane[l].aw_valid := false;
    s.lane[l].pend_match := false;
    s.lane[l].fifo_count := 0;
    for e: entry_t do
      s.lane[l].refs[e] := 0;
      s.hub_ref[l][e] := false;
    end;
    s.grant[l].valid := false;
  end;
  for e: entry_t do
    s.entry[e].state := FREE;
  end;
  s.last_valid := false;
  s.alloc_last := 0;
  for v: way_t do
    s.way[v].valid := false;
  end;
  s.fill_way := 0;
  s.spacing := 0;
  s.fill_wait := 0;
  for l: lane_t do
    s.backlog[l] := false;
  end;
  s.lookup_last := 0;
  s.read_valid := false;
  s.compare_valid := false;
  for p: page_t do
    s.table[p] := 0;
    s.granted[p] := 0;
  end;
end;

-- CLOCK
-- Four rules by which lanes offer a write, so that an idle lane does not repeat the
-- same edge once per page.
ruleset w: walker_choice_t; a0: boolean; a1: boolean do

  ruleset p0: page_t; p1: page_t do
    rule "edge, both lanes offer"
      can_accept(0) & can_accept(1) & walker_can(w)
      & aw_choice(0, a0) & aw_choice(1, a1)
    ==>
    var
      input: input_t;
      out: array[lane_t] of boolean;
    begin
      input[0].go := true;
      input[0].page := p0;
      input[1].go := true;
      input[1].page := p1;
      out[0] := a0;
      out[1] := a1;
      edge(input, w, out);
    end;
  end;

  ruleset p: page_t; l: lane_t do
    rule "edge, one lane offers"
      can_accept(l) & walker_can(w)
      & aw_choice(0, a0) & aw_choice(1, a1)
    ==>
    var
      input: input_t;
      out: array[lane_t] of boolean;
    begin
      undefine input;
      input[0].go := false;
      input[1].go := false;
      input[l].go := true;
      input[l].page := p;
      out[0] := a0;
      out[1] := a1;
      edge(input, w, out);
    end;
  end;

  rule "edge, no lane offers"
    walker_can(w) & aw_choice(0, a0) & aw_choice(1, a1)
  ==>
  var
    input: input_t;
    out: array[lane_t] of boolean;
  begin
    undefine input;
    input[0].go := false;
    input[1].go := false;
    out[0] := a0;
    out[1] := a1;
    edge(input, w, out);
  end;
end;

-- A finished state toggles so that the stuttering check does not take it for a deadlock.
rule "every write has left"
  forall l: lane_t do s.lane[l].offered = budget(l) end & all_retired()
==>
begin
  finished := !finished;
end;

-- PROPERTIES
invariant "one matchable entry per page"
  forall a: entry_t do forall b: entry_t do
    (a != b & matchable(a) & matchable(b)) -> s.entry[a].page != s.entry[b].page
  end end;

liveness "every accepted write leaves"
  !CHECK_PROGRESS | all_retired();

-- CASES THAT MUST BE REACHED
cover "allocation merged with the key allocated at the previous edge"
  exists l: lane_t do exists m: lane_t do
    l != m & s.grant[l].valid & s.lane[m].refs[s.grant[l].index] > 0
  end end;

cover "both lanes wait for an entry while the miss queue is full"
  forall l: lane_t do s.lane[l].decision = ALLOC end
  & forall e: entry_t do live(e) end;

cover "both entries leave at one edge while both lanes wait"
  forall l: lane_t do s.lane[l].decision = ALLOC end
  & forall e: entry_t do
      done(e) & s.entry[e].age = LEAVE_DELAY & forall l: lane_t do !s.hub_ref[l][e] end
    end;

cover "decided replay waits behind a full buffer for a done entry"
  WRITES <= FIFO_DEPTH | exists l: lane_t do
    s.lane[l].decision = REPLAY & s.lane[l].fifo_count = FIFO_DEPTH & done(s.lane[l].d_index)
  end;

cover "L2 miss response for a page whose entry is already done"
  s.compare_valid & !s.compare_hit
  & exists e: entry_t do
      (s.entry[e].state = COMPLETE | s.entry[e].state = DRAIN)
      & s.entry[e].page = s.lane[s.compare_lane].s0.page
    end;

cover "lookup held off by the fill of its own page"
  exists e: entry_t do exists l: lane_t do
    s.entry[e].state = COMPLETE & s.lane[l].s0_valid & s.lane[l].s0_request
    & s.lane[l].s0.page = s.entry[e].page
  end end;

cover "due fill loses a cycle to a lookup from a lane with a backlog"
  !B0_ARBITER | s.fill_wait > 0;

cover "lookup of the page whose fill is held off"
  !B0_ARBITER | (s.fill_wait > 0 & s.read_valid
    & exists e: entry_t do
        s.entry[e].state = FILL & s.entry[e].page = s.lane[s.read_lane].s0.page
      end);

-- Two lanes hold off a fill for two cycles at most, so the forced write needs a limit of 1 or 2.
cover "fill due with a backlogged lookup after losing FILL_WAIT_LIMIT cycles"
  !B0_ARBITER | FILL_WAIT_LIMIT > 2 | (s.fill_wait = FILL_WAIT_LIMIT & s.spacing = 0
    & exists e: entry_t do s.entry[e].state = FILL end
    & exists l: lane_t do s.lane[l].s0_valid & s.lane[l].s0_request & s.backlog[l] end);

cover "walk of a page that is already mapped after the L2 lost it"
  exists e: entry_t do
    s.entry[e].state = WALK & s.table[s.entry[e].page] != 0
  end;

cover "micro-TLB hit replayed behind its own lane's references"
  exists l: lane_t do
    s.lane[l].decision = REPLAY & s.lane[l].s0_valid = false & done(s.lane[l].d_index)
    & s.lane[l].utlb[s.lane[l].d.page] != 0
  end;

cover "stream of one page fills the buffer during its walk"
  exists l: lane_t do
    s.lane[l].fifo_count = FIFO_DEPTH & s.lane[l].fifo[0].index = s.lane[l].fifo[1].index
    & !done(s.lane[l].fifo[0].index)
  end;

cover "drain head waits on another walk"
  exists l: lane_t do
    s.lane[l].fifo_count = FIFO_DEPTH & !done(s.lane[l].fifo[0].index) & done(s.lane[l].fifo[1].index)
  end;

cover "write held by a full miss queue while its lane drains"
  exists l: lane_t do
    s.lane[l].mode = DRAINING & s.lane[l].decision = ALLOC & forall e: entry_t do live(e) end
  end;

cover "replay discarded by a faulted entry"
  !WALK_FAULTS | exists l: lane_t do
    s.lane[l].mode = DRAINING & s.lane[l].fifo_count > 0
    & s.entry[s.lane[l].fifo[0].index].state = FAULT
  end;

cover "micro-TLB hit decided in S1 waits for the decision register"
  !AW_STALLS | exists l: lane_t do s.lane[l].s1_valid & s.lane[l].s1_decided end;

cover "write discarded by a match on a faulted entry"
  !WALK_FAULTS | exists l: lane_t do
    (s1_fresh(l) | miss_decides(l)) & s.lane[l].pend_match & s.lane[l].pend_state = FAULT
  end;

cover "page walked again while its faulted entry is still live"
  !WALK_FAULTS | exists a: entry_t do exists b: entry_t do
    s.entry[a].state = FAULT & s.entry[b].state = WALK & s.entry[b].page = s.entry[a].page
  end end;
