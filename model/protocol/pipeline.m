-- Babbitt-LAP hop buffer and chain control, cycle by cycle

const
  SLOTS: 3;
  NONE: SLOTS;
  CHAINS: 2;
  TAGS: 4;
  WINDOW: 2;
  PORTS: 2;
  QUEUE_DEPTH: 2;
  REPLAY_DEPTH: 2;
  -- producer entries per drain group: {0, 1} and {2}
  GROUP_SIZE: 2;
  GROUPS: (SLOTS + GROUP_SIZE - 1) / GROUP_SIZE;

type
  slot_t: 0..SLOTS-1;
  slot_input_t: 0..SLOTS;
  chain_t: 0..CHAINS-1;
  tag_t: 0..TAGS-1;
  port_t: 0..PORTS-1;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  replay_index_t: 0..REPLAY_DEPTH-1;
  replay_count_t: 0..REPLAY_DEPTH;
  group_t: 0..GROUPS-1;
  group_count_t: 0..GROUPS;
  -- a mark that is pending plus one per copy in the queue
  due_t: 0..REPLAY_DEPTH+1;
  -- one of: nothing, L1D return, issue, hop data
  event_t: 0..3 * SLOTS;

  entry_t: record
    live: boolean;
    chain: chain_t;
    tag: tag_t;
    data_present: boolean;
    verified: boolean;
    hit_sent: boolean;
    doomed: boolean;
    ancestor: array[slot_t] of boolean;
  end;

  -- a lookup in V1 or V2 that can still hit or refute
  lookup_t: record
    valid: boolean;
    consumer: slot_t;
    chain: chain_t;
    tag: tag_t;
    data_present: boolean;
    equal: boolean;
    cancelled: boolean;
    word_current: boolean;
    doomed: boolean;
  end;

  candidate_t: record
    valid: boolean;
    slot: slot_t;
    joined: boolean;
    chain: chain_t;
    doomed: boolean;
    ancestor: array[slot_t] of boolean;
  end;

  request_t: record
    valid: boolean;
    slot: slot_t;
    chain: chain_t;
    tag: tag_t;
    cancelled: boolean;
    doomed: boolean;
  end;

  outstanding_t: record
    valid: boolean;
    tag: tag_t;
  end;

  refutation_t: record
    valid: boolean;
    tag: tag_t;
  end;

var
  entry: array[slot_t] of entry_t;
  owed: array[slot_t] of boolean;
  v1: array[port_t] of lookup_t;
  v2: array[port_t] of lookup_t;
  r1: candidate_t;
  r2: candidate_t;
  hop_queue: array[queue_index_t] of request_t;
  queue_count: queue_count_t;
  r4: request_t;
  l1d: array[slot_t] of outstanding_t;
  c0: array[chain_t] of refutation_t;
  next_tag: array[chain_t] of tag_t;
  replay_pending: array[slot_t] of boolean;
  replay_fifo: array[replay_index_t] of slot_t;
  replay_count: replay_count_t;
  rpl_busy: boolean;
  owes_replay: array[slot_t] of boolean;
  replays_due: array[slot_t] of due_t;

-- a list walk: the hop of slot p is claimed by slot p+1
function producer(c: slot_t): slot_t;
begin
  return (c + SLOTS - 1) % SLOTS;
end;

function consumer(p: slot_t): slot_t;
begin
  return (p + 1) % SLOTS;
end;

function return_slot(v: event_t): slot_input_t;
begin
  return (v >= 1 & v <= SLOTS) ? v - 1 : NONE;
end;

function issue_slot(v: event_t): slot_input_t;
begin
  return (v >= SLOTS + 1 & v <= 2 * SLOTS) ? v - SLOTS - 1 : NONE;
end;

function answer_slot(v: event_t): slot_input_t;
begin
  return (v >= 2 * SLOTS + 1) ? v - 2 * SLOTS - 1 : NONE;
end;

function distance(t: tag_t; r: tag_t): tag_t;
begin
  return (t + TAGS - r) % TAGS;
end;

function at_or_after(t: tag_t; r: tag_t): boolean;
begin
  return distance(t, r) < WINDOW;
end;

function covered(x: chain_t; t: tag_t): boolean;
begin
  return c0[x].valid & at_or_after(t, c0[x].tag);
end;

function in_flight(c: slot_t): boolean;
begin
  return exists k: port_t do (v1[k].valid & v1[k].consumer = c) | (v2[k].valid & v2[k].consumer = c) end;
end;

function has_hop(s: slot_t): boolean;
begin
  return entry[s].live | (r1.valid & r1.slot = s) | (r2.valid & r2.slot = s);
end;

-- the core issues a slot again only after the load in it has verified
function verify_done(c: slot_t): boolean;
begin
  return !in_flight(c) & !(entry[producer(c)].live & !entry[producer(c)].verified);
end;

-- refutations of one chain in one cycle merge into the earlier tag
procedure register(var r: refutation_t; t: tag_t);
begin
  if r.valid then
    assert at_or_after(t, r.tag) | at_or_after(r.tag, t) "refutations of one chain outside the window";
    if !at_or_after(t, r.tag) then
      r.tag := t;
    end;
  else
    r.valid := true;
    r.tag := t;
  end;
end;

function fifo_holds(c: slot_t): boolean;
begin
  return exists i: replay_index_t do i < replay_count & replay_fifo[i] = c end;
end;

function fifo_copies(c: slot_t): replay_count_t;
var n: replay_count_t;
begin
  n := 0;
  for i: replay_index_t do
    if i < replay_count & replay_fifo[i] = c then
      n := n + 1;
    end;
  end;
  return n;
end;

function group(e: slot_t): group_t;
begin
  return e / GROUP_SIZE;
end;

function chain_referenced(x: chain_t): boolean;
begin
  return (exists e: slot_t do entry[e].live & entry[e].chain = x end)
       | c0[x].valid
       | (r1.valid & r1.joined & r1.chain = x)
       | (r2.valid & r2.joined & r2.chain = x)
       | (exists k: port_t do
            (v1[k].valid & !v1[k].cancelled & v1[k].chain = x) | (v2[k].valid & !v2[k].cancelled & v2[k].chain = x)
          end)
       | (exists i: queue_index_t do i < queue_count & hop_queue[i].chain = x end)
       | (r4.valid & r4.chain = x);
end;

procedure tidy();
var base: tag_t;
begin
  for e: slot_t do
    if !entry[e].live then
      undefine entry[e];
      entry[e].live := false;
    end;
    if !l1d[e].valid then
      undefine l1d[e];
      l1d[e].valid := false;
    end;
  end;
  for k: port_t do
    if !v1[k].valid then
      undefine v1[k];
      v1[k].valid := false;
    elsif v1[k].cancelled then
      undefine v1[k].chain;
      undefine v1[k].tag;
      undefine v1[k].data_present;
      undefine v1[k].equal;
      undefine v1[k].word_current;
      undefine v1[k].doomed;
    end;
    if !v2[k].valid then
      undefine v2[k];
      v2[k].valid := false;
    elsif v2[k].cancelled then
      undefine v2[k].chain;
      undefine v2[k].tag;
      undefine v2[k].data_present;
      undefine v2[k].equal;
      undefine v2[k].word_current;
      undefine v2[k].doomed;
    end;
  end;
  if !r1.valid then
    undefine r1;
    r1.valid := false;
  elsif !r1.joined then
    undefine r1.chain;
  end;
  if !r2.valid then
    undefine r2;
    r2.valid := false;
  elsif !r2.joined then
    undefine r2.chain;
  end;
  for i: queue_index_t do
    if i >= queue_count then
      undefine hop_queue[i];
    elsif hop_queue[i].cancelled then
      undefine hop_queue[i].doomed;
    end;
  end;
  if !r4.valid then
    undefine r4;
    r4.valid := false;
  end;
  for x: chain_t do
    if !c0[x].valid then
      undefine c0[x];
      c0[x].valid := false;
    end;
  end;
  for i: replay_index_t do
    if i >= replay_count then
      undefine replay_fifo[i];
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
          if l1d[e].valid then
            l1d[e].tag := distance(l1d[e].tag, base);
          end;
        end;
      end;
      for k: port_t do
        if v1[k].valid & !v1[k].cancelled & v1[k].chain = x then
          v1[k].tag := distance(v1[k].tag, base);
        end;
        if v2[k].valid & !v2[k].cancelled & v2[k].chain = x then
          v2[k].tag := distance(v2[k].tag, base);
        end;
      end;
      for i: queue_index_t do
        if i < queue_count & hop_queue[i].chain = x then
          hop_queue[i].tag := distance(hop_queue[i].tag, base);
        end;
      end;
      if r4.valid & r4.chain = x then
        r4.tag := distance(r4.tag, base);
      end;
      if c0[x].valid then
        c0[x].tag := distance(c0[x].tag, base);
      end;
      next_tag[x] := 0;
    end;
  end;
  for e: slot_t do
    if l1d[e].valid & !entry[e].live then
      undefine l1d[e].tag;
    end;
  end;
end;

startstate "reset"
begin
  undefine entry;
  undefine v1;
  undefine v2;
  undefine r1;
  undefine r2;
  undefine hop_queue;
  undefine r4;
  undefine l1d;
  undefine c0;
  undefine replay_fifo;
  for e: slot_t do
    entry[e].live := false;
    owed[e] := false;
    l1d[e].valid := false;
    replay_pending[e] := false;
    owes_replay[e] := false;
    replays_due[e] := 0;
  end;
  for k: port_t do
    v1[k].valid := false;
    v2[k].valid := false;
  end;
  r1.valid := false;
  r2.valid := false;
  queue_count := 0;
  r4.valid := false;
  for x: chain_t do
    c0[x].valid := false;
    next_tag[x] := 0;
  end;
  replay_count := 0;
  rpl_busy := false;
  tidy();
end;

-- one rising edge of clk with the inputs of the cycle before it
ruleset agu0: slot_input_t; equal0: boolean;
        agu1: slot_input_t; equal1: boolean;
        event: event_t; ready: boolean do
  rule "clock"
    (agu0 = NONE -> !equal0) & (agu1 = NONE -> !equal1)
    & (agu0 != NONE -> (entry[producer(agu0)].live & !entry[producer(agu0)].verified & !in_flight(agu0)))
    & (agu1 != NONE -> (entry[producer(agu1)].live & !entry[producer(agu1)].verified & !in_flight(agu1)))
    & (agu0 != NONE & agu1 != NONE -> agu0 != agu1)
    & (PORTS < 2 -> agu1 = NONE)
    & (answer_slot(event) != NONE -> l1d[answer_slot(event)].valid)
    & (issue_slot(event) != NONE -> verify_done(issue_slot(event)) & agu0 != issue_slot(event) & agu1 != issue_slot(event))
    -- inputs that change nothing are left out
    & (ready -> r4.valid)
    & (return_slot(event) != NONE -> !owed[return_slot(event)] & !entry[return_slot(event)].live)
    & (issue_slot(event) != NONE -> has_hop(issue_slot(event)))
  ==>
  var
    broadcast: array[chain_t] of refutation_t;
    old_entry: array[slot_t] of entry_t;
    old_owed: array[slot_t] of boolean;
    old_pending: array[slot_t] of boolean;
    new_c0: array[chain_t] of refutation_t;
    ended: array[slot_t] of boolean;
    marked: array[slot_t] of boolean;
    old_count: replay_count_t;
    room: replay_count_t;
    moved: group_count_t;
    picked: boolean;
    refuted: array[slot_t] of boolean;
    cancelled: boolean;
    hit: boolean;
    p: slot_t;
    c: slot_t;
    x: chain_t;
    t: tag_t;
    made: boolean;
    found: boolean;
    load_enable: boolean;
    pops: queue_count_t;
    head: request_t;
    offered: request_t;
    new_r1: candidate_t;
    new_r2: candidate_t;
    new_v1: array[port_t] of lookup_t;
    agu: slot_input_t;
    equal: boolean;
    ret: slot_input_t;
    issue: slot_input_t;
    answer: slot_input_t;
  begin
    ret := return_slot(event);
    issue := issue_slot(event);
    answer := answer_slot(event);

    -- state before the edge
    offered := r4;
    for x2: chain_t do
      broadcast[x2] := c0[x2];
      new_c0[x2].valid := false;
      undefine new_c0[x2].tag;
    end;
    for e: slot_t do
      old_entry[e] := entry[e];
      old_owed[e] := owed[e];
      old_pending[e] := replay_pending[e];
      ended[e] := false;
      refuted[e] := false;
      marked[e] := false;
    end;

    -- V3: verify answers
    for k: port_t do
      if v2[k].valid then
        c := v2[k].consumer;
        p := producer(c);
        cancelled := v2[k].cancelled
                   | (broadcast[v2[k].chain].valid & at_or_after(v2[k].tag, broadcast[v2[k].chain].tag));
        hit := !cancelled & v2[k].equal & v2[k].data_present;
        if hit then
          assert v2[k].word_current "verify hit returns a word written for another hop";
          if v2[k].doomed then
            owes_replay[c] := true;
          end;
        end;
        if !cancelled & old_entry[p].live then
          entry[p].verified := true;
          entry[p].hit_sent := hit;
        end;
        if !cancelled & !v2[k].equal then
          refuted[p] := true;
          register(new_c0[v2[k].chain], v2[k].tag);
        end;
      end;
    end;

    -- issue ends the hop of its slot, a refutation when unverified
    if issue != NONE then
      if old_entry[issue].live then
        ended[issue] := true;
        if !old_entry[issue].verified then
          refuted[issue] := true;
          register(new_c0[old_entry[issue].chain], old_entry[issue].tag);
        end;
      end;
    end;

    -- C1: cancel of every entry the broadcast covers
    for e: slot_t do
      if old_entry[e].live & broadcast[old_entry[e].chain].valid
         & at_or_after(old_entry[e].tag, broadcast[old_entry[e].chain].tag) then
        ended[e] := true;
        if old_entry[e].hit_sent then
          replay_pending[e] := true;
          marked[e] := true;
          if !old_pending[e] then
            replays_due[consumer(e)] := replays_due[consumer(e)] + 1;
          end;
        end;
      end;
    end;

    -- hop data answer
    if answer != NONE then
      owed[answer] := false;
      if old_entry[answer].live then
        assert old_entry[answer].tag = l1d[answer].tag "hop data of an ended hop meets a new hop of its slot";
        entry[answer].data_present := true;
      end;
      l1d[answer].valid := false;
    end;

    -- R3: hop creation from R2
    made := false;
    if r2.valid then
      made := issue != r2.slot
            & !(r2.joined & broadcast[r2.chain].valid)
            & queue_count < QUEUE_DEPTH;
      if made then
        if r2.joined then
          x := r2.chain;
          t := next_tag[x];
          made := forall e: slot_t do
            !(old_entry[e].live & old_entry[e].chain = x) | (distance(t, old_entry[e].tag) != 0 & distance(t, old_entry[e].tag) < WINDOW)
          end;
        else
          found := false;
          for y: chain_t do
            if !found & !(exists e: slot_t do old_entry[e].live & old_entry[e].chain = y end) then
              found := true;
              x := y;
            end;
          end;
          made := found;
          if found then
            t := next_tag[x];
          end;
        end;
      end;
      if made then
        p := r2.slot;
        assert !old_owed[p] "second hop made while the slot owes hop data";
        assert !old_entry[p].live "hop made over a live hop";
        undefine entry[p];
        entry[p].live := true;
        entry[p].chain := x;
        entry[p].tag := t;
        entry[p].data_present := false;
        entry[p].verified := false;
        entry[p].hit_sent := false;
        entry[p].doomed := r2.doomed;
        entry[p].ancestor := r2.ancestor;
        owed[p] := true;
        next_tag[x] := (t + 1) % TAGS;
      end;
    end;

    -- R2 from R1
    new_r2 := r1;
    if r1.valid then
      if issue = r1.slot | (r1.joined & broadcast[r1.chain].valid) then
        undefine new_r2;
        new_r2.valid := false;
      end;
    end;

    -- R1: candidate from the L1D return
    undefine new_r1;
    new_r1.valid := false;
    if ret != NONE then
      if !old_owed[ret] & !old_entry[ret].live & !(r1.valid & r1.slot = ret) & !(r2.valid & r2.slot = ret) then
        p := producer(ret);
        new_r1.valid := true;
        new_r1.slot := ret;
        new_r1.joined := old_entry[p].live;
        new_r1.doomed := false;
        for a: slot_t do
          new_r1.ancestor[a] := false;
        end;
        if old_entry[p].live then
          new_r1.chain := old_entry[p].chain;
          new_r1.doomed := old_entry[p].doomed;
          for a: slot_t do
            new_r1.ancestor[a] := a = p | old_entry[p].ancestor[a];
          end;
          if broadcast[old_entry[p].chain].valid then
            undefine new_r1;
            new_r1.valid := false;
          end;
        end;
      end;
    end;

    -- V1 and V2
    for k: port_t do
      new_v1[k].valid := false;
      agu := (k = 0) ? agu0 : agu1;
      equal := (k = 0) ? equal0 : equal1;
      if agu != NONE then
        c := agu;
        p := producer(c);
        new_v1[k].valid := true;
        new_v1[k].consumer := c;
        new_v1[k].chain := old_entry[p].chain;
        new_v1[k].tag := old_entry[p].tag;
        new_v1[k].data_present := old_entry[p].data_present;
        new_v1[k].equal := equal;
        -- the data copy read on this edge holds the word written before it
        new_v1[k].word_current := old_entry[p].data_present;
        new_v1[k].doomed := old_entry[p].doomed;
        new_v1[k].cancelled := covered(old_entry[p].chain, old_entry[p].tag);
      else
        undefine new_v1[k];
        new_v1[k].valid := false;
      end;
    end;
    for k: port_t do
      v2[k] := v1[k];
      if v2[k].valid & !v2[k].cancelled then
        if covered(v2[k].chain, v2[k].tag) then
          v2[k].cancelled := true;
        end;
      end;
      v1[k] := new_v1[k];
    end;

    -- request register and hop queue
    for i: queue_index_t do
      if i < queue_count then
        if covered(hop_queue[i].chain, hop_queue[i].tag) then
          hop_queue[i].cancelled := true;
        end;
      end;
    end;
    load_enable := !r4.valid | ready;
    if r4.valid then
      if ready then
        assert !l1d[r4.slot].valid "two hop requests outstanding for one slot";
        l1d[r4.slot].valid := true;
        l1d[r4.slot].tag := r4.tag;
        assert !(exists i: queue_index_t do
                   i < queue_count & hop_queue[i].slot = r4.slot & hop_queue[i].tag = r4.tag & !hop_queue[i].cancelled
                 end) "hop requested twice";
        r4.valid := false;
      end;
    end;
    pops := 0;
    if load_enable & queue_count > 0 then
      head := hop_queue[0];
      pops := 1;
      if head.cancelled then
        owed[head.slot] := false;
      else
        r4 := head;
      end;
    end;
    if pops = 1 then
      for i: queue_index_t do
        if i + 1 < queue_count then
          hop_queue[i] := hop_queue[i + 1];
        end;
      end;
      queue_count := queue_count - 1;
    end;
    -- a request that was not taken stays on the port, even when its hop was cancelled
    if offered.valid & !ready then
      assert r4.valid & r4.slot = offered.slot & r4.tag = offered.tag & r4.chain = offered.chain
        "an offered request changed before it was taken";
    end;
    if made then
      hop_queue[queue_count].valid := true;
      hop_queue[queue_count].slot := r2.slot;
      hop_queue[queue_count].chain := x;
      hop_queue[queue_count].tag := t;
      hop_queue[queue_count].cancelled := false;
      hop_queue[queue_count].doomed := r2.doomed;
      queue_count := queue_count + 1;
    end;
    r2 := new_r2;
    r1 := new_r1;

    -- replay queue and pending vector, no bypass between them
    old_count := replay_count;
    if old_count > 0 then
      c := replay_fifo[0];
      assert replays_due[c] > 0 "replay sent without a mark";
      replays_due[c] := replays_due[c] - 1;
      owes_replay[c] := false;
      for i: replay_index_t do
        if i + 1 < old_count then
          replay_fifo[i] := replay_fifo[i + 1];
        end;
      end;
      replay_count := replay_count - 1;
    end;

    -- lowest mark of each group, lower groups first
    -- The slot sent above frees its entry for this edge's marks, so the queue can fill.
    room := REPLAY_DEPTH - old_count + (old_count > 0 ? 1 : 0);
    moved := 0;
    for g: group_t do
      picked := false;
      for e: slot_t do
        if !picked & group(e) = g & old_pending[e] then
          picked := true;
          if moved < room then
            assert replay_count < REPLAY_DEPTH "replay queue over-full";
            replay_fifo[replay_count] := consumer(e);
            replay_count := replay_count + 1;
            replay_pending[e] := marked[e];
            -- a new mark at the edge that moves the old one is a second replay
            if marked[e] then
              replays_due[consumer(e)] := replays_due[consumer(e)] + 1;
            end;
            moved := moved + 1;
          else
            assert replay_count = REPLAY_DEPTH "a mark waits while the replay queue has room";
            cover "a mark waits for room" true;
          end;
        end;
      end;
    end;

    -- rpl_busy rises with every refutation that enters C0
    rpl_busy := (exists x2: chain_t do new_c0[x2].valid | broadcast[x2].valid end)
              | (exists e: slot_t do old_pending[e] end)
              | old_count > 0;

    -- C0 for the next cycle
    c0 := new_c0;

    -- ghost: every hop built on a refuted hop is doomed
    for h: slot_t do
      if refuted[h] then
        for e: slot_t do
          if (entry[e].live | ended[e]) & entry[e].ancestor[h] & !entry[e].doomed then
            entry[e].doomed := true;
            if entry[e].hit_sent then
              owes_replay[consumer(e)] := true;
            end;
          end;
        end;
        if r1.valid & r1.ancestor[h] then
          r1.doomed := true;
        end;
        if r2.valid & r2.ancestor[h] then
          r2.doomed := true;
        end;
      end;
    end;
    for e: slot_t do
      if (entry[e].live | ended[e]) & entry[e].doomed then
        for k: port_t do
          if v1[k].valid & !v1[k].cancelled & producer(v1[k].consumer) = e & v1[k].tag = entry[e].tag then
            v1[k].doomed := true;
          end;
          if v2[k].valid & !v2[k].cancelled & producer(v2[k].consumer) = e & v2[k].tag = entry[e].tag then
            v2[k].doomed := true;
          end;
        end;
        for i: queue_index_t do
          if i < queue_count & hop_queue[i].slot = e & hop_queue[i].tag = entry[e].tag then
            hop_queue[i].doomed := true;
          end;
        end;
        if r4.valid & r4.slot = e & r4.tag = entry[e].tag then
          r4.doomed := true;
        end;
      end;
    end;
    -- ended hops leave their entries
    for e: slot_t do
      if ended[e] then
        entry[e].live := false;
      end;
    end;
    for e: slot_t do
      if !entry[e].live then
        for a: slot_t do
          if entry[a].live then
            entry[a].ancestor[e] := false;
          end;
        end;
        if r1.valid then
          r1.ancestor[e] := false;
        end;
        if r2.valid then
          r2.ancestor[e] := false;
        end;
      end;
    end;
    tidy();
  end;
end;

-- ownership
invariant "owed matches the requests in flight"
  forall s: slot_t do
    owed[s] = ((exists i: queue_index_t do i < queue_count & hop_queue[i].slot = s end)
               | (r4.valid & r4.slot = s) | l1d[s].valid)
  end;

-- order
invariant "chain tags within the window"
  forall a: slot_t do forall b: slot_t do
    !(entry[a].live & entry[b].live & entry[a].chain = entry[b].chain)
    | distance(entry[a].tag, entry[b].tag) < WINDOW
    | distance(entry[b].tag, entry[a].tag) < WINDOW
  end end;

-- every stage that holds a hop built on a refuted hop is cancelled at the next edge
invariant "doomed entries are cancelled next"
  forall e: slot_t do
    !(entry[e].live & entry[e].doomed) | covered(entry[e].chain, entry[e].tag)
  end;

invariant "doomed lookups are cancelled next"
  forall k: port_t do
    (!(v1[k].valid & !v1[k].cancelled & v1[k].doomed) | covered(v1[k].chain, v1[k].tag))
    & (!(v2[k].valid & !v2[k].cancelled & v2[k].doomed) | covered(v2[k].chain, v2[k].tag))
  end;

invariant "doomed candidates are dropped next"
  (!(r1.valid & r1.doomed) | (r1.joined & c0[r1.chain].valid))
  & (!(r2.valid & r2.doomed) | (r2.joined & c0[r2.chain].valid));

invariant "doomed requests are cancelled next"
  forall i: queue_index_t do
    !(i < queue_count & !hop_queue[i].cancelled & hop_queue[i].doomed)
    | covered(hop_queue[i].chain, hop_queue[i].tag)
  end;

-- no hop request lost
invariant "every live hop is requested"
  forall s: slot_t do
    !entry[s].live
    | l1d[s].valid | entry[s].data_present
    | (exists i: queue_index_t do
         i < queue_count & hop_queue[i].slot = s & hop_queue[i].tag = entry[s].tag & !hop_queue[i].cancelled
       end)
    | (r4.valid & r4.slot = s & r4.tag = entry[s].tag)
    | covered(entry[s].chain, entry[s].tag)
  end;

-- replay completeness
invariant "owed replays are kept"
  forall c: slot_t do
    !owes_replay[c]
    | replay_pending[producer(c)]
    | fifo_holds(c)
    | (entry[producer(c)].live & entry[producer(c)].hit_sent
       & covered(entry[producer(c)].chain, entry[producer(c)].tag))
  end;

invariant "rpl_busy covers every owed replay"
  forall c: slot_t do !owes_replay[c] | rpl_busy end;

invariant "every mark is replayed once"
  forall c: slot_t do
    replays_due[c] = (replay_pending[producer(c)] ? 1 : 0) + fifo_copies(c)
  end;

-- deadlock freedom
liveness "pipeline drains"
  !rpl_busy & queue_count = 0 & !r4.valid & forall s: slot_t do !l1d[s].valid end;
