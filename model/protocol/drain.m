-- Babbitt-LAP replay drain, cycle by cycle, with any set of producer entries marked at any edge

const
  ENTRIES: 6;
  GROUP_SIZE: 2;
  GROUPS: ENTRIES / GROUP_SIZE;
  -- deeper than GROUPS, as 32 entries are deeper than four quarters
  REPLAY_DEPTH: 4;

type
  entry_t: 0..ENTRIES-1;
  group_t: 0..GROUPS-1;
  group_count_t: 0..GROUPS;
  replay_index_t: 0..REPLAY_DEPTH-1;
  replay_count_t: 0..REPLAY_DEPTH;
  -- a mark that is pending plus one per copy in the queue
  due_t: 0..REPLAY_DEPTH+1;
  -- bit e set when the broadcast of this cycle marks entry e
  mark_set_t: 0..(1 << ENTRIES)-1;

-- The queue holds producer entry numbers. Each entry names exactly one consumer, so the number stands for the
-- replayed slot.
var
  pending: array[entry_t] of boolean;
  fifo: array[replay_index_t] of entry_t;
  count: replay_count_t;
  replays_due: array[entry_t] of due_t;

function group(e: entry_t): group_t;
begin
  return e / GROUP_SIZE;
end;

function copies(e: entry_t): replay_count_t;
var n: replay_count_t;
begin
  n := 0;
  for i: replay_index_t do
    if i < count & fifo[i] = e then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure tidy();
begin
  for i: replay_index_t do
    if i >= count then
      undefine fifo[i];
    end;
  end;
end;

startstate "reset"
begin
  undefine fifo;
  for e: entry_t do
    pending[e] := false;
    replays_due[e] := 0;
  end;
  count := 0;
end;

ruleset marks: mark_set_t do
  rule "clock" true
  ==>
  var
    old_pending: array[entry_t] of boolean;
    marked: array[entry_t] of boolean;
    old_count: replay_count_t;
    room: replay_count_t;
    moved: group_count_t;
    picked: boolean;
    sent: entry_t;
  begin
    old_pending := pending;
    old_count := count;

    -- queue head leaves on rpl_slot
    if old_count > 0 then
      sent := fifo[0];
      assert replays_due[sent] > 0 "replay sent without a mark";
      replays_due[sent] := replays_due[sent] - 1;
      for i: replay_index_t do
        if i + 1 < old_count then
          fifo[i] := fifo[i + 1];
        end;
      end;
      count := count - 1;
    end;

    -- marks of the broadcast, a second mark of a pending entry merges
    for e: entry_t do
      marked[e] := ((marks >> e) & 1) = 1;
      if marked[e] then
        pending[e] := true;
        if !old_pending[e] then
          replays_due[e] := replays_due[e] + 1;
        end;
      end;
    end;

    -- lowest mark of each group, lower groups first
    -- The slot sent at this edge frees its entry for this edge's marks, so the queue can fill.
    room := REPLAY_DEPTH - old_count + (old_count > 0 ? 1 : 0);
    moved := 0;
    for g: group_t do
      picked := false;
      for e: entry_t do
        if group(e) = g & old_pending[e] then
          if !picked then
            picked := true;
            if moved < room then
              assert count < REPLAY_DEPTH "replay queue over-full";
              cover "a mark queues behind a slot of a higher group"
                exists i: replay_index_t do i < count & group(fifo[i]) > g end;
              fifo[count] := e;
              count := count + 1;
              pending[e] := marked[e];
              if marked[e] then
                cover "an entry is marked on the edge that moves its old mark" true;
                replays_due[e] := replays_due[e] + 1;
              end;
              moved := moved + 1;
            else
              assert count = REPLAY_DEPTH "a mark waits while the replay queue has room";
              cover "a mark waits for room" true;
            end;
          else
            cover "a mark waits behind a lower mark of its group" true;
          end;
        end;
      end;
    end;
    cover "two marks enter at one edge" moved = 2;
    cover "every group moves a mark at one edge" moved = GROUPS;
    cover "the replay queue is full" count = REPLAY_DEPTH;
    cover "a full replay queue takes a mark for the slot it sends" old_count = REPLAY_DEPTH & moved = 1;

    tidy();
  end;
end;

invariant "every mark is replayed once"
  forall e: entry_t do
    replays_due[e] = (pending[e] ? 1 : 0) + copies(e)
  end;

liveness "replays drain"
  count = 0 & forall e: entry_t do !pending[e] end;
