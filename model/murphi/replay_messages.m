-- SIZES
const
  LANES: 2;
  ENTRIES: 2;
  PAGES: 3;
  WRITES: 2;               -- writes offered by each lane
  FIFO_DEPTH: 2;
  MAX_GRANTS: 2;           -- a second grant of one page is kept so that its damage is seen
  WALK_FAULTS: true;

-- SEEDED FAULTS
-- 0: none
-- 1: reference counted at the append instead of at the match
-- 2: replay only while the walk runs (own-lane reference ignored)
-- 3: reference dropped when the PPN is read instead of at issue
-- 4: a write waiting for an entry stops its lane's drain
-- 5: a held miss allocates by the result of its first check
  FAULT_VARIANT: 0;
  CHECK_PROGRESS: false;   -- liveness proof as well as deadlock detection

type
  lane_t: scalarset(LANES);
  entry_t: scalarset(ENTRIES);
  page_t: scalarset(PAGES);
  count_t: 0..WRITES;
  ppn_t: 0..MAX_GRANTS;    -- 0 is not present, g is the g-th page granted for the key
  depth_t: 0..FIFO_DEPTH;
  slot_t: 0..FIFO_DEPTH-1;

  entry_state_t: enum { FREE, WALK, DRAIN, FAULT };
  walker_state_t: enum { W_IDLE, W_READ, W_WRITE, W_FILL };
  lane_state_t: enum { L_IDLE, L_CHECK, L_DIRECT, L_APPEND };
  buffer_state_t: enum { B_IDLE, B_DRAIN, B_ASK, B_ISSUE };

  kind_t: enum {
    NONE,
    CHECK,                 -- lane to hub: pending check with the L2 result
    DIRECT, REPLAY, DISCARD,
    WALK_START,            -- hub to walker
    COMPLETE, FAILED,      -- walker to hub
    PPN_READ, RELEASE, REFERENCE,
    PPN, FAULTED,
    APPEND,                -- lane to its replay buffer
    WRITE                  -- lane or replay buffer to the AXI manager
  };

  message_t: record
    kind: kind_t;
    page: page_t;
    seq: count_t;
    index: entry_t;
    ppn: ppn_t;
    hit: boolean;
    replay: boolean;
    stale: boolean;        -- the check was held while the miss queue was full
  end;

  word_t: record
    page: page_t;
    seq: count_t;
    index: entry_t;
  end;

var
  -- CHANNELS (one message each)
  lane_to_hub: array[lane_t] of message_t;
  hub_to_lane: array[lane_t] of message_t;
  lane_to_buffer: array[lane_t] of message_t;
  buffer_to_hub: array[lane_t] of message_t;
  hub_to_buffer: array[lane_t] of message_t;
  to_axi: array[lane_t] of message_t;
  hub_to_walker: array[entry_t] of message_t;
  walker_to_hub: array[entry_t] of message_t;

  -- LANES
  lane: array[lane_t] of record
    state: lane_state_t;
    page: page_t;
    seq: count_t;
    ppn: ppn_t;
    index: entry_t;
    offered: count_t;
  end;

  -- MISS QUEUE
  entry: array[entry_t] of record
    state: entry_state_t;
    page: page_t;
    ppn: ppn_t;
    expired: boolean;      -- a faulted entry past the leave delay, which no check matches
    refs: array[lane_t] of count_t;
  end;

  -- WALKER
  walker: array[entry_t] of record
    state: walker_state_t;
    page: page_t;
    ppn: ppn_t;
  end;

  -- REPLAY BUFFERS
  buffer: array[lane_t] of record
    state: buffer_state_t;
    count: depth_t;
    word: array[slot_t] of word_t;
    ppn: ppn_t;
  end;

  -- MEMORY AND TRANSLATION CACHE
  table: array[page_t] of ppn_t;        -- level-2 entry in memory
  granted: array[page_t] of ppn_t;
  cached: array[page_t] of ppn_t;       -- L2 and micro-TLB contents, 0 when absent

  -- SCOREBOARD
  accepted: array[lane_t] of array[page_t] of count_t;
  retired: array[lane_t] of array[page_t] of count_t;
  next_issue: array[lane_t] of array[page_t] of count_t;
  finished: boolean;                    -- toggles once every write has left

-- HELPERS
procedure consume(var m: message_t);
begin
  undefine m;
  m.kind := NONE;
end;

function empty(m: message_t): boolean;
begin
  return m.kind = NONE;
end;

function live(e: entry_t): boolean;
begin
  return entry[e].state != FREE;
end;

function done(e: entry_t): boolean;
begin
  return entry[e].state = DRAIN | entry[e].state = FAULT;
end;

function matchable(e: entry_t): boolean;
begin
  return live(e) & !(entry[e].state = FAULT & entry[e].expired);
end;

-- Discarded writes never reach memory, so only issued writes are held to arrival order.
procedure retire(l: lane_t; p: page_t; s: count_t; issued: boolean);
begin
  assert retired[l][p] < accepted[l][p] "write retired twice";
  retired[l][p] := retired[l][p] + 1;
  if issued then
    assert s >= next_issue[l][p] "write issued out of order or twice";
    next_issue[l][p] := s + 1;
  end;
end;

function all_retired(): boolean;
begin
  for l: lane_t do
    for p: page_t do
      if accepted[l][p] != retired[l][p] then
        return false;
      end;
    end;
  end;
  return true;
end;

procedure send_check(l: lane_t);
begin
  lane_to_hub[l].kind := CHECK;
  lane_to_hub[l].page := lane[l].page;
  lane_to_hub[l].hit := cached[lane[l].page] != 0;
  lane_to_hub[l].stale := false;
  if cached[lane[l].page] != 0 then
    lane_to_hub[l].ppn := cached[lane[l].page];
  end;
  lane[l].state := L_CHECK;
end;

-- START
startstate
begin
  for l: lane_t do
    consume(lane_to_hub[l]);
    consume(hub_to_lane[l]);
    consume(lane_to_buffer[l]);
    consume(buffer_to_hub[l]);
    consume(hub_to_buffer[l]);
    consume(to_axi[l]);
    undefine lane[l];
    lane[l].state := L_IDLE;
    lane[l].offered := 0;
    undefine buffer[l];
    buffer[l].state := B_IDLE;
    buffer[l].count := 0;
    for p: page_t do
      accepted[l][p] := 0;
      retired[l][p] := 0;
      next_issue[l][p] := 0;
    end;
  end;
  for e: entry_t do
    consume(hub_to_walker[e]);
    consume(walker_to_hub[e]);
    undefine entry[e];
    entry[e].state := FREE;
    undefine walker[e];
    walker[e].state := W_IDLE;
  end;
  for p: page_t do
    table[p] := 0;
    granted[p] := 0;
    cached[p] := 0;
  end;
  finished := false;
end;

-- LANE
ruleset l: lane_t; p: page_t do
  rule "lane accepts a write"
    lane[l].state = L_IDLE & lane[l].offered < WRITES & empty(lane_to_hub[l])
    & buffer[l].state = B_IDLE
  ==>
  begin
    lane[l].page := p;
    lane[l].seq := accepted[l][p];
    accepted[l][p] := accepted[l][p] + 1;
    lane[l].offered := lane[l].offered + 1;
    send_check(l);
  end;
end;

ruleset l: lane_t do
  rule "lane takes the hub answer"
    !empty(hub_to_lane[l])
  ==>
  begin
    if lane[l].state != L_CHECK then
      error "hub answer in a lane that asked nothing";
    end;
    switch hub_to_lane[l].kind
    case DIRECT:
      lane[l].ppn := hub_to_lane[l].ppn;
      lane[l].state := L_DIRECT;
    case REPLAY:
      lane[l].index := hub_to_lane[l].index;
      lane[l].state := L_APPEND;
    case DISCARD:
      retire(l, lane[l].page, lane[l].seq, false);
      undefine lane[l].page;
      undefine lane[l].seq;
      lane[l].state := L_IDLE;
    else
      error "unexpected message at a lane";
    end;
    consume(hub_to_lane[l]);
  end;

  rule "lane issues a direct write"
    lane[l].state = L_DIRECT & empty(to_axi[l])
  ==>
  begin
    to_axi[l].kind := WRITE;
    to_axi[l].page := lane[l].page;
    to_axi[l].seq := lane[l].seq;
    to_axi[l].ppn := lane[l].ppn;
    to_axi[l].replay := false;
    undefine lane[l].page;
    undefine lane[l].seq;
    undefine lane[l].ppn;
    lane[l].state := L_IDLE;
  end;

  rule "lane sends a replay to its buffer"
    lane[l].state = L_APPEND & empty(lane_to_buffer[l])
  ==>
  begin
    lane_to_buffer[l].kind := APPEND;
    lane_to_buffer[l].page := lane[l].page;
    lane_to_buffer[l].seq := lane[l].seq;
    lane_to_buffer[l].index := lane[l].index;
    undefine lane[l].page;
    undefine lane[l].seq;
    undefine lane[l].index;
    lane[l].state := L_IDLE;
  end;
end;

-- HUB
function match_of(p: page_t; var found: boolean; var match: entry_t): boolean;
begin
  found := false;
  for e: entry_t do
    if matchable(e) & entry[e].page = p then
      assert !found "two matchable entries for one page";
      found := true;
      match := e;
    end;
  end;
  return found;
end;

function needs_entry(l: lane_t): boolean;
var
  found: boolean;
  match: entry_t;
begin
  return lane_to_hub[l].kind = CHECK & !lane_to_hub[l].hit
    & ((FAULT_VARIANT = 5 & lane_to_hub[l].stale) | !match_of(lane_to_hub[l].page, found, match));
end;

-- A check that needs an entry while every entry is live stays in its channel, which holds
-- the lane as ready low does.
function held(l: lane_t): boolean;
begin
  return needs_entry(l) & forall e: entry_t do live(e) end;
end;

function drain_due(l: lane_t): boolean;
begin
  return buffer[l].count > 0 & done(buffer[l].word[0].index);
end;

ruleset l: lane_t do
  rule "hub answers a pending check"
    !empty(lane_to_hub[l]) & empty(hub_to_lane[l]) & !needs_entry(l) & buffer[l].state = B_IDLE
  ==>
  var
    found: boolean;
    match: entry_t;
  begin
    if lane_to_hub[l].kind != CHECK then
      error "unexpected message at the hub";
    end;
    if match_of(lane_to_hub[l].page, found, match) then
      if entry[match].state = FAULT then
        hub_to_lane[l].kind := DISCARD;
      elsif entry[match].state = WALK | (FAULT_VARIANT != 2 & entry[match].refs[l] > 0) then
        if FAULT_VARIANT != 1 then
          entry[match].refs[l] := entry[match].refs[l] + 1;
        end;
        hub_to_lane[l].kind := REPLAY;
        hub_to_lane[l].index := match;
      else
        hub_to_lane[l].kind := DIRECT;
        hub_to_lane[l].ppn := entry[match].ppn;
      end;
    elsif lane_to_hub[l].hit then
      hub_to_lane[l].kind := DIRECT;
      hub_to_lane[l].ppn := lane_to_hub[l].ppn;
    end;
    consume(lane_to_hub[l]);
  end;
end;

ruleset l: lane_t; e: entry_t do
  rule "hub allocates an entry"
    !empty(lane_to_hub[l]) & empty(hub_to_lane[l]) & needs_entry(l) & !live(e)
    & buffer[l].state = B_IDLE & !drain_due(l)
  ==>
  begin
    assert empty(hub_to_walker[e]) "walk start to a busy walk context";
    entry[e].state := WALK;
    entry[e].page := lane_to_hub[l].page;
    for k: lane_t do
      entry[e].refs[k] := 0;
    end;
    if FAULT_VARIANT != 1 then
      entry[e].refs[l] := 1;
    end;
    hub_to_walker[e].kind := WALK_START;
    hub_to_walker[e].page := lane_to_hub[l].page;
    hub_to_lane[l].kind := REPLAY;
    hub_to_lane[l].index := e;
    consume(lane_to_hub[l]);
  end;
end;

ruleset l: lane_t do
  rule "hub holds a check while the miss queue is full"
    FAULT_VARIANT = 5 & !empty(lane_to_hub[l]) & held(l) & !lane_to_hub[l].stale
  ==>
  begin
    lane_to_hub[l].stale := true;
  end;
end;

ruleset l: lane_t do
  -- A PPN read is answered once its entry is done, so the buffer never polls.
  rule "hub serves a replay buffer"
    !empty(buffer_to_hub[l]) & empty(hub_to_buffer[l])
    & (buffer_to_hub[l].kind != PPN_READ | isundefined(buffer_to_hub[l].index)
       | entry[buffer_to_hub[l].index].state != WALK)
  ==>
  var
    e: entry_t;
  begin
    e := buffer_to_hub[l].index;
    switch buffer_to_hub[l].kind
    case PPN_READ:
      if !live(e) then
        error "PPN read of a free entry";
      end;
      switch entry[e].state
      case DRAIN:
        hub_to_buffer[l].kind := PPN;
        hub_to_buffer[l].ppn := entry[e].ppn;
        hub_to_buffer[l].index := e;
        if FAULT_VARIANT = 3 then
          entry[e].refs[l] := entry[e].refs[l] - 1;
        end;
      case FAULT:
        hub_to_buffer[l].kind := FAULTED;
        hub_to_buffer[l].index := e;
      end;
    case RELEASE:
      if !live(e) | entry[e].refs[l] = 0 then
        error "release of an entry without a reference";
      end;
      entry[e].refs[l] := entry[e].refs[l] - 1;
    case REFERENCE:
      if !live(e) then
        error "reference to a free entry";
      end;
      entry[e].refs[l] := entry[e].refs[l] + 1;
    else
      error "unexpected message at the hub";
    end;
    consume(buffer_to_hub[l]);
  end;
end;

ruleset e: entry_t do
  rule "hub takes a walk result"
    !empty(walker_to_hub[e])
  ==>
  begin
    if entry[e].state != WALK then
      error "walk result for an entry that is not walking";
    end;
    switch walker_to_hub[e].kind
    case COMPLETE:
      entry[e].state := DRAIN;
      entry[e].ppn := walker_to_hub[e].ppn;
    case FAILED:
      entry[e].state := FAULT;
      entry[e].expired := false;
    else
      error "unexpected message at the hub";
    end;
    consume(walker_to_hub[e]);
  end;

  -- The leave delay is left out, so the window in which a check still matches a faulted entry
  -- ends at any point. The entry stays live while a replay references it.
  rule "faulted entry stops matching"
    entry[e].state = FAULT & !entry[e].expired
  ==>
  begin
    entry[e].expired := true;
  end;

  rule "entry leaves"
    done(e) & forall k: lane_t do entry[e].refs[k] = 0 end
  ==>
  begin
    undefine entry[e];
    entry[e].state := FREE;
  end;
end;

-- WALKER
ruleset e: entry_t do
  rule "walker starts"
    !empty(hub_to_walker[e])
  ==>
  begin
    if walker[e].state != W_IDLE | hub_to_walker[e].kind != WALK_START then
      error "unexpected message at the walker";
    end;
    walker[e].page := hub_to_walker[e].page;
    walker[e].state := W_READ;
    consume(hub_to_walker[e]);
  end;

  rule "walker reads the level-2 entry"
    walker[e].state = W_READ
  ==>
  var
    p: page_t;
  begin
    p := walker[e].page;
    if table[p] != 0 then
      walker[e].ppn := table[p];
      walker[e].state := W_FILL;
    else
      assert granted[p] < MAX_GRANTS "page granted too often";
      granted[p] := granted[p] + 1;
      walker[e].ppn := granted[p];
      walker[e].state := W_WRITE;
    end;
  end;

  rule "walker read fails"
    WALK_FAULTS & walker[e].state = W_READ & empty(walker_to_hub[e])
  ==>
  begin
    walker_to_hub[e].kind := FAILED;
    undefine walker[e];
    walker[e].state := W_IDLE;
  end;

  rule "entry write completes"
    walker[e].state = W_WRITE
  ==>
  begin
    table[walker[e].page] := walker[e].ppn;
    walker[e].state := W_FILL;
  end;

  -- The fill is written before the hub hears of the completion, as in the walker.
  rule "walker fills and completes"
    walker[e].state = W_FILL & empty(walker_to_hub[e])
  ==>
  begin
    cached[walker[e].page] := walker[e].ppn;
    walker_to_hub[e].kind := COMPLETE;
    walker_to_hub[e].ppn := walker[e].ppn;
    undefine walker[e];
    walker[e].state := W_IDLE;
  end;
end;

-- TRANSLATION CACHE
ruleset p: page_t do
  rule "L2 evicts a page"
    cached[p] != 0
  ==>
  begin
    cached[p] := 0;
  end;
end;

-- REPLAY BUFFERS
ruleset l: lane_t do
  rule "buffer appends"
    !empty(lane_to_buffer[l]) & buffer[l].count < FIFO_DEPTH
    & buffer[l].state = B_IDLE
    & (FAULT_VARIANT != 1 | empty(buffer_to_hub[l]))
  ==>
  begin
    if lane_to_buffer[l].kind != APPEND then
      error "unexpected message at a replay buffer";
    end;
    buffer[l].word[buffer[l].count].page := lane_to_buffer[l].page;
    buffer[l].word[buffer[l].count].seq := lane_to_buffer[l].seq;
    buffer[l].word[buffer[l].count].index := lane_to_buffer[l].index;
    buffer[l].count := buffer[l].count + 1;
    if FAULT_VARIANT = 1 then
      buffer_to_hub[l].kind := REFERENCE;
      buffer_to_hub[l].index := lane_to_buffer[l].index;
    end;
    consume(lane_to_buffer[l]);
  end;

  -- Accepted writes reach AXI or their decision first. A write held for an entry lets the
  -- drain run, and one decided for replay waits with its append.
  rule "buffer starts a drain"
    buffer[l].state = B_IDLE & drain_due(l)
    & (lane[l].state = L_IDLE | lane[l].state = L_APPEND | (lane[l].state = L_CHECK & needs_entry(l)))
    & (FAULT_VARIANT != 4 | !needs_entry(l))
  ==>
  begin
    buffer[l].state := B_DRAIN;
  end;

  rule "buffer stops its drain"
    buffer[l].state = B_DRAIN & !drain_due(l)
  ==>
  begin
    buffer[l].state := B_IDLE;
  end;

  rule "buffer asks for its head"
    buffer[l].state = B_DRAIN & drain_due(l) & empty(buffer_to_hub[l])
  ==>
  begin
    buffer_to_hub[l].kind := PPN_READ;
    buffer_to_hub[l].index := buffer[l].word[0].index;
    buffer[l].state := B_ASK;
  end;

  rule "buffer takes the hub answer"
    !empty(hub_to_buffer[l])
  ==>
  var
    head: word_t;
  begin
    if buffer[l].state != B_ASK then
      error "hub answer in a buffer that asked nothing";
    end;
    head := buffer[l].word[0];
    switch hub_to_buffer[l].kind
    case PPN:
      assert live(head.index) & entry[head.index].page = head.page
        "replay translated by an entry of another page";
      buffer[l].ppn := hub_to_buffer[l].ppn;
      buffer[l].state := B_ISSUE;
    case FAULTED:
      assert entry[head.index].page = head.page "discard by an entry of another page";
      buffer[l].state := B_ISSUE;
    else
      error "unexpected message at a replay buffer";
    end;
    consume(hub_to_buffer[l]);
  end;

  -- The reference is dropped once the replay holds the lane's AW register.
  rule "buffer issues or discards its head"
    buffer[l].state = B_ISSUE & empty(to_axi[l])
    & (empty(buffer_to_hub[l]) | (FAULT_VARIANT = 3 & !isundefined(buffer[l].ppn)))
  ==>
  var
    head: word_t;
  begin
    head := buffer[l].word[0];
    if isundefined(buffer[l].ppn) then
      retire(l, head.page, head.seq, false);
    else
      to_axi[l].kind := WRITE;
      to_axi[l].page := head.page;
      to_axi[l].seq := head.seq;
      to_axi[l].ppn := buffer[l].ppn;
      to_axi[l].replay := true;
    end;
    if FAULT_VARIANT != 3 | isundefined(buffer[l].ppn) then
      buffer_to_hub[l].kind := RELEASE;
      buffer_to_hub[l].index := head.index;
    end;
    for s: slot_t do
      if s + 1 < buffer[l].count then
        buffer[l].word[s] := buffer[l].word[s + 1];
      end;
    end;
    buffer[l].count := buffer[l].count - 1;
    undefine buffer[l].word[buffer[l].count];
    undefine buffer[l].ppn;
    buffer[l].state := B_DRAIN;
  end;
end;

-- AXI WRITE MANAGERS
ruleset l: lane_t do
  rule "AXI manager issues"
    !empty(to_axi[l])
  ==>
  begin
    if to_axi[l].kind != WRITE then
      error "unexpected message at an AXI manager";
    end;
    assert to_axi[l].ppn != 0 & to_axi[l].ppn = table[to_axi[l].page]
      "write issued to a page the table does not map";
    retire(l, to_axi[l].page, to_axi[l].seq, true);
    consume(to_axi[l]);
  end;
end;

-- Every rule but this one moves a write, a message or a walk forward, so the states before
-- the end form no cycle and deadlock detection alone proves that every write leaves. A
-- finished state toggles so that it is not taken for a deadlock.
rule "every write has left"
  forall l: lane_t do lane[l].offered = WRITES end & all_retired()
==>
begin
  finished := !finished;
end;

-- PROPERTIES
invariant "one matchable entry per page"
  forall a: entry_t do forall b: entry_t do
    (a != b & matchable(a) & matchable(b)) -> entry[a].page != entry[b].page
  end end;

liveness "every accepted write leaves"
  !CHECK_PROGRESS | all_retired();

-- CASES THAT MUST BE REACHED
cover "missing check held while the miss queue is full"
  exists l: lane_t do held(l) end;

cover "write waiting for an entry while its lane drains"
  exists l: lane_t do needs_entry(l) & buffer[l].state != B_IDLE end;

cover "missing check merges while the miss queue is full"
  exists l: lane_t do
    lane_to_hub[l].kind = CHECK & !lane_to_hub[l].hit
    & exists e: entry_t do live(e) & entry[e].page = lane_to_hub[l].page end
    & forall e: entry_t do live(e) end
  end;

cover "drain head waits on another walk"
  exists l: lane_t do
    buffer[l].count = FIFO_DEPTH & !done(buffer[l].word[0].index) & done(buffer[l].word[1].index)
  end;

cover "replay discarded by a faulted entry"
  !WALK_FAULTS | exists l: lane_t do
    buffer[l].state != B_IDLE & buffer[l].count > 0 & entry[buffer[l].word[0].index].state = FAULT
  end;

cover "write of a done page replayed behind its own lane's reference"
  exists l: lane_t do
    lane[l].state = L_APPEND & done(lane[l].index)
  end;

cover "page walked again while its faulted entry is still live"
  !WALK_FAULTS | exists a: entry_t do exists b: entry_t do
    entry[a].state = FAULT & entry[b].state = WALK & entry[b].page = entry[a].page
  end end;
