-- Babbitt-LAP hop protocol, message level

const
  SLOTS: 3;
  CHAINS: 2;
  TAGS: 4;
  WINDOW: 2;
  REPLAY_DEPTH: 2;
  RESET_ENABLED: true;

type
  slot_t: scalarset(SLOTS);
  chain_t: scalarset(CHAINS);
  tag_t: 0..TAGS-1;
  replay_index_t: 0..REPLAY_DEPTH-1;
  replay_count_t: 0..REPLAY_DEPTH;
  request_state_t: enum { IDLE, QUEUED, CANCELLED, SENT };
  owner_t: enum { OWNER_LIVE, OWNER_RETIRED, OWNER_GONE };

  -- core side of a load queue slot
  load_t: record
    issued: boolean;
    older: array[slot_t] of boolean;
    returned: boolean;
    agu_done: boolean;
    owes_replay: boolean;
  end;

  slot_state_t: record
    claimed: boolean;
    consumer: slot_t;
    returned: boolean;
    owed: boolean;
  end;

  consumer_map_t: record
    valid: boolean;
    producer: slot_t;
  end;

  entry_t: record
    live: boolean;
    chain: chain_t;
    tag: tag_t;
    consumer: slot_t;
    data_present: boolean;
    verified: boolean;
    hit_sent: boolean;
    owner: owner_t;
    doomed: boolean;
    ancestor: array[slot_t] of boolean;
  end;

  request_t: record
    state: request_state_t;
    tag: tag_t;
    stale: boolean;
  end;

  refutation_entry_t: record
    valid: boolean;
    tag: tag_t;
  end;

var
  load: array[slot_t] of load_t;
  slot_state: array[slot_t] of slot_state_t;
  consumer_map: array[slot_t] of consumer_map_t;
  entry: array[slot_t] of entry_t;
  request: array[slot_t] of request_t;
  refutation: array[chain_t] of refutation_entry_t;
  next_tag: array[chain_t] of tag_t;
  replay_pending: array[slot_t] of boolean;
  replay_fifo: array[replay_index_t] of slot_t;
  replay_count: replay_count_t;
  rpl_busy: boolean;
  squash_used: boolean;

-- tag arithmetic
function distance(t: tag_t; r: tag_t): tag_t;
begin
  return (t + TAGS - r) % TAGS;
end;

function at_or_after(t: tag_t; r: tag_t): boolean;
begin
  return distance(t, r) < WINDOW;
end;

-- chain and refutation queries
function chain_has_live(x: chain_t): boolean;
begin
  return exists e: slot_t do entry[e].live & entry[e].chain = x end;
end;

function chain_referenced(x: chain_t): boolean;
begin
  return chain_has_live(x) | refutation[x].valid;
end;

function covered(x: chain_t; t: tag_t): boolean;
begin
  return refutation[x].valid & at_or_after(t, refutation[x].tag);
end;

function fifo_holds(c: slot_t): boolean;
begin
  return exists i: replay_index_t do i < replay_count & replay_fifo[i] = c end;
end;

-- registering a refutation; two of one chain merge into the earlier tag
procedure register_refutation(x: chain_t; t: tag_t);
begin
  if refutation[x].valid then
    assert at_or_after(t, refutation[x].tag) | at_or_after(refutation[x].tag, t) "refutations of one chain outside the window";
    if !at_or_after(t, refutation[x].tag) then
      refutation[x].tag := t;
    end;
  else
    refutation[x].valid := true;
    refutation[x].tag := t;
  end;
  rpl_busy := true;
end;

-- ghost: every hop built on a refuted hop is doomed
procedure doom_descendants(p: slot_t);
begin
  for e: slot_t do
    if entry[e].live & entry[e].ancestor[p] then
      entry[e].doomed := true;
      if entry[e].hit_sent then
        assert entry[e].owner != OWNER_RETIRED "hop cancelled after its consumer retired";
        if entry[e].owner = OWNER_LIVE then
          load[entry[e].consumer].owes_replay := true;
        end;
      end;
    end;
  end;
end;

-- a hop leaves its entry
procedure end_entry(p: slot_t);
begin
  entry[p].live := false;
  if request[p].state = SENT then
    request[p].stale := true;
  end;
  if request[p].state = QUEUED then
    request[p].state := CANCELLED;
  end;
  for e: slot_t do
    if entry[e].live then
      entry[e].ancestor[p] := false;
    end;
  end;
end;

-- idle fields are undefined so that equal states compare equal
procedure tidy();
var keep: slot_t;
    base: tag_t;
begin
  for s: slot_t do
    if !load[s].issued then
      undefine load[s];
      load[s].issued := false;
    end;
  end;
  for e: slot_t do
    if !entry[e].live then
      if replay_pending[e] then
        keep := entry[e].consumer;
        undefine entry[e];
        entry[e].consumer := keep;
      else
        undefine entry[e];
      end;
      entry[e].live := false;
    elsif !entry[e].hit_sent then
      undefine entry[e].owner;
    end;
    -- a claim is spent once its producer has returned
    if slot_state[e].returned then
      slot_state[e].claimed := false;
    end;
    if !slot_state[e].claimed then
      undefine slot_state[e].consumer;
    end;
    -- a consumer map is spent once its consumer has returned and verified
    if consumer_map[e].valid then
      if !load[e].issued then
        consumer_map[e].valid := false;
      elsif load[e].returned & load[e].agu_done then
        consumer_map[e].valid := false;
      end;
    end;
    if !consumer_map[e].valid then
      undefine consumer_map[e].producer;
    end;
    -- a verified hop is never refuted, so nothing needs to know it as an ancestor
    if entry[e].live then
      if entry[e].verified then
        for a: slot_t do
          if entry[a].live then
            entry[a].ancestor[e] := false;
          end;
        end;
      end;
    end;
    if request[e].state = IDLE then
      undefine request[e];
      request[e].state := IDLE;
    end;
    if request[e].state != SENT then
      undefine request[e].stale;
    end;
    if request[e].state = CANCELLED | (request[e].state = SENT & request[e].stale) then
      undefine request[e].tag;
    end;
  end;
  for x: chain_t do
    if !refutation[x].valid then
      undefine refutation[x].tag;
    end;
  end;
  -- tags only matter relative to their chain, so each chain is rotated to next tag 0
  for x: chain_t do
    if !chain_referenced(x) then
      next_tag[x] := 0;
    elsif next_tag[x] != 0 then
      base := next_tag[x];
      for e: slot_t do
        if entry[e].live & entry[e].chain = x then
          entry[e].tag := distance(entry[e].tag, base);
          if request[e].state = QUEUED | (request[e].state = SENT & !request[e].stale) then
            request[e].tag := distance(request[e].tag, base);
          end;
        end;
      end;
      if refutation[x].valid then
        refutation[x].tag := distance(refutation[x].tag, base);
      end;
      next_tag[x] := 0;
    end;
  end;
  for i: replay_index_t do
    if i >= replay_count then
      undefine replay_fifo[i];
    end;
  end;

  -- rpl_busy falls once nothing is registered, marked or queued
  if rpl_busy
     & !(exists x: chain_t do refutation[x].valid end)
     & !(exists e: slot_t do replay_pending[e] end)
     & replay_count = 0 then
    rpl_busy := false;
  end;
end;

procedure reset_all();
begin
  for s: slot_t do
    load[s].issued := false;
    slot_state[s].claimed := false;
    slot_state[s].returned := false;
    slot_state[s].owed := false;
    consumer_map[s].valid := false;
    entry[s].live := false;
    request[s].state := IDLE;
    replay_pending[s] := false;
  end;
  for x: chain_t do
    refutation[x].valid := false;
  end;
  for x: chain_t do
    next_tag[x] := 0;
  end;
  replay_count := 0;
  rpl_busy := false;
  squash_used := false;
  tidy();
end;

startstate "reset"
begin
  undefine load;
  undefine slot_state;
  undefine consumer_map;
  undefine entry;
  undefine request;
  undefine refutation;
  undefine replay_fifo;
  reset_all();
end;

-- issue into a free slot, with or without a confident link to a producer
ruleset c: slot_t; p: slot_t; confident: boolean do
  rule "issue"
    !load[c].issued
    & (confident -> (p != c & load[p].issued))
    & (!confident -> p = c)
  ==>
  begin
    if entry[c].live then
      if !entry[c].verified then
        register_refutation(entry[c].chain, entry[c].tag);
        doom_descendants(c);
      end;
      end_entry(c);
    end;
    slot_state[c].claimed := false;
    slot_state[c].returned := false;
    consumer_map[c].valid := false;
    load[c].issued := true;
    for x: slot_t do
      load[c].older[x] := false;
      if load[x].issued & x != c then
        load[x].older[c] := false;
        load[c].older[x] := true;
      end;
    end;
    load[c].returned := false;
    load[c].agu_done := false;
    load[c].owes_replay := false;

    -- the claim of a confident link, first claim wins, none while a replay of the producer's entry is pending
    if confident & !slot_state[p].claimed & !slot_state[p].returned & !replay_pending[p] then
      slot_state[p].claimed := true;
      slot_state[p].consumer := c;
      consumer_map[c].valid := true;
      consumer_map[c].producer := p;
    end;
    tidy();
  end;
end;

-- in-order retire of a finished load, never while rpl_busy is high
ruleset c: slot_t do
  rule "retire"
    load[c].issued & load[c].returned & load[c].agu_done & !rpl_busy
    & !(exists x: slot_t do load[c].older[x] end)
  ==>
  begin
    assert !load[c].owes_replay "load retired with a hit on a cancelled hop";
    for e: slot_t do
      if entry[e].live & entry[e].consumer = c & entry[e].hit_sent & entry[e].owner = OWNER_LIVE then
        entry[e].owner := OWNER_RETIRED;
      end;
    end;
    load[c].issued := false;
    tidy();
  end;
end;

-- squash of a load and everything younger; the block is not told
-- One squash between core resets keeps the state count near 1.5 million.
ruleset c: slot_t do
  rule "squash"
    load[c].issued & !squash_used
  ==>
  begin
    squash_used := true;
    for x: slot_t do
      if load[x].issued & (x = c | load[x].older[c]) then
        for e: slot_t do
          if entry[e].live & entry[e].consumer = x & entry[e].hit_sent & entry[e].owner = OWNER_LIVE then
            entry[e].owner := OWNER_GONE;
          end;
        end;
        load[x].issued := false;
      end;
    end;
    tidy();
  end;
end;

-- L1D return of a load, which may make a hop
ruleset p: slot_t; canonical: boolean do
  rule "return"
    load[p].issued & !load[p].returned
  ==>
  var q: slot_t;
      x: chain_t;
      joined: boolean;
      found: boolean;
      made: boolean;
      t: tag_t;
  begin
    load[p].returned := true;
    slot_state[p].returned := true;
    if slot_state[p].claimed & canonical & !slot_state[p].owed & !entry[p].live then
      joined := false;
      found := false;
      made := false;
      if consumer_map[p].valid then
        q := consumer_map[p].producer;
        if entry[q].live & entry[q].consumer = p then
          joined := true;
          x := entry[q].chain;
        end;
      end;
      if joined then
        t := next_tag[x];
        made := !refutation[x].valid & forall e: slot_t do
          !(entry[e].live & entry[e].chain = x) | distance(t, entry[e].tag) < WINDOW & distance(t, entry[e].tag) != 0
        end;
      else
        for y: chain_t do
          if !found & !chain_has_live(y) & !refutation[y].valid then
            x := y;
            found := true;
          end;
        end;
        if found then
          t := next_tag[x];
          made := true;
        end;
      end;
      if made then
        assert request[p].state = IDLE "second hop request outstanding for one slot";
        undefine entry[p];
        entry[p].live := true;
        entry[p].chain := x;
        entry[p].tag := t;
        entry[p].consumer := slot_state[p].consumer;
        entry[p].data_present := false;
        entry[p].verified := false;
        entry[p].hit_sent := false;
        entry[p].doomed := joined & entry[q].doomed;
        for a: slot_t do
          entry[p].ancestor[a] := joined & (a = q | entry[q].ancestor[a]);
        end;
        next_tag[x] := (t + 1) % TAGS;
        slot_state[p].owed := true;
        request[p].state := QUEUED;
        request[p].tag := t;
      end;
    end;
    tidy();
  end;
end;

-- hop request taken by the L1D
ruleset s: slot_t do
  rule "hop request"
    request[s].state = QUEUED
  ==>
  begin
    request[s].state := SENT;
    request[s].stale := false;
    tidy();
  end;
end;

-- cancelled queue entry discarded at the head
ruleset s: slot_t do
  rule "hop discard"
    request[s].state = CANCELLED
  ==>
  begin
    request[s].state := IDLE;
    slot_state[s].owed := false;
    tidy();
  end;
end;

-- exactly one answer per taken request, with data or an error
ruleset s: slot_t; with_error: boolean do
  rule "hop data"
    request[s].state = SENT
  ==>
  begin
    if !slot_state[s].owed then
      error "hop data for a slot that owes none";
    end;
    slot_state[s].owed := false;
    if request[s].stale then
      assert !entry[s].live "hop data of an ended hop meets a new hop of its slot";
    elsif entry[s].live & entry[s].tag = request[s].tag then
      assert !entry[s].data_present "second hop data for one hop";
      -- an error answer leaves the hop without data, so its verify can only miss
      entry[s].data_present := !with_error;
    end;
    request[s].state := IDLE;
    tidy();
  end;
end;

-- verify of a consumer address: hit, plain miss or refuting miss
ruleset c: slot_t; equal: boolean do
  rule "verify"
    load[c].issued & !load[c].agu_done
  ==>
  var p: slot_t;
      hit: boolean;
  begin
    load[c].agu_done := true;
    if consumer_map[c].valid then
      p := consumer_map[c].producer;
      if entry[p].live & entry[p].consumer = c & !entry[p].verified then
        hit := equal & entry[p].data_present;
        entry[p].verified := true;
        entry[p].hit_sent := hit;
        if hit then
          entry[p].owner := OWNER_LIVE;
          if entry[p].doomed then
            load[c].owes_replay := true;
          end;
        end;
        if !equal then
          register_refutation(entry[p].chain, entry[p].tag);
          doom_descendants(p);
        end;
      end;
    end;
    tidy();
  end;
end;

-- broadcast of the refutation of one chain (C1)
ruleset x: chain_t do
  rule "cancel broadcast"
    refutation[x].valid
  ==>
  var t: tag_t;
  begin
    t := refutation[x].tag;
    for e: slot_t do
      if entry[e].live & entry[e].chain = x & at_or_after(entry[e].tag, t) then
        if entry[e].hit_sent then
          replay_pending[e] := true;
        end;
        end_entry(e);
      end;
    end;
    refutation[x].valid := false;
    rpl_busy := true;
    tidy();
  end;
end;

-- pending vector drains into the replay queue
ruleset e: slot_t do
  rule "replay drain"
    replay_pending[e] & replay_count < REPLAY_DEPTH
  ==>
  begin
    assert !isundefined(entry[e].consumer) "replay mark without a consumer";
    replay_fifo[replay_count] := entry[e].consumer;
    replay_count := replay_count + 1;
    replay_pending[e] := false;
    tidy();
  end;
end;

-- one replay leaves, and the core executes the load again
rule "replay"
  replay_count > 0
==>
var c: slot_t;
begin
  c := replay_fifo[0];
  for i: replay_index_t do
    if i + 1 < replay_count then
      replay_fifo[i] := replay_fifo[i + 1];
    end;
  end;
  replay_count := replay_count - 1;
  if load[c].issued then
    load[c].owes_replay := false;
  end;
  tidy();
end;

-- core reset at any time; the L1D drops the hop requests it has taken
rule "core reset"
  RESET_ENABLED
==>
begin
  reset_all();
end;

-- ownership
invariant "one request per slot"
  forall s: slot_t do (request[s].state != IDLE) = slot_state[s].owed end;

invariant "one claim holder per producer"
  forall p: slot_t do forall a: slot_t do forall b: slot_t do
    a = b
    | !(slot_state[p].claimed & consumer_map[a].valid & consumer_map[a].producer = p & slot_state[p].consumer = a
        & consumer_map[b].valid & consumer_map[b].producer = p & slot_state[p].consumer = b)
  end end end;

-- order
invariant "chain tags within the window"
  forall a: slot_t do forall b: slot_t do
    !(entry[a].live & entry[b].live & entry[a].chain = entry[b].chain)
    | distance(entry[a].tag, entry[b].tag) < WINDOW
    | distance(entry[b].tag, entry[a].tag) < WINDOW
  end end;

-- every hop built on a refuted hop is covered by a registered refutation
invariant "doomed hops are covered"
  forall e: slot_t do
    !(entry[e].live & entry[e].doomed) | covered(entry[e].chain, entry[e].tag)
  end;

-- replay completeness
invariant "owed replays are kept"
  forall c: slot_t do
    !(load[c].issued & load[c].owes_replay)
    | fifo_holds(c)
    | (exists e: slot_t do replay_pending[e] & entry[e].consumer = c end)
    | (exists e: slot_t do entry[e].live & entry[e].hit_sent & entry[e].doomed & entry[e].consumer = c end)
  end;

invariant "rpl_busy covers every owed replay"
  forall c: slot_t do !(load[c].issued & load[c].owes_replay) | rpl_busy end;

invariant "rpl_busy covers marks and queue"
  ((exists e: slot_t do replay_pending[e] end) | replay_count > 0) -> rpl_busy;

-- deadlock freedom
liveness "replays drain"
  !rpl_busy;

liveness "hop requests drain"
  forall s: slot_t do request[s].state = IDLE end;
