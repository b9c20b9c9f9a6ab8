-- Bank and L2 link at message level: requests, misses, write-backs, fills, sweep and core reset

const
  LINE_COUNT: 2;
  WAY_COUNT: 1;
  ENTRY_COUNT: 1;
  QUEUE_DEPTH: 2;
  LINK_DEPTH: 3;
  BEAT_SLOTS: 4;
  REQUEST_LIMIT: 4;
  RESET_LIMIT: 1;
  SWEEP_LIMIT: 1;

  -- broken variants, all false in the checked model
  L2_KEEPS_RESPONSES: false;
  READS_PASS_WRITES: false;
  LOADS_PASS_STORES: false;
  MISS_RETRY_LOST: false;
  SWEEP_SKIPS_WAIT: false;

type
  Line: scalarset(LINE_COUNT);
  Half: scalarset(2);
  Way: 0..WAY_COUNT-1;
  Entry: 0..ENTRY_COUNT-1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  LinkIndex: 0..LINK_DEPTH-1;
  LinkCount: 0..LINK_DEPTH;
  BeatSlot: 0..BEAT_SLOTS-1;

  -- every store and atomic writes its own sequence number, so a lost or reordered write shows
  Value: 0..REQUEST_LIMIT;

  Op: enum { LOAD, STORE, ATOMIC };

  Request: record
    op: Op;
    line: Line;
    half: Half;
    value: Value;
    expect: Value;
    parked: boolean;    -- MISS_RETRY_LOST only
  end;

  CacheWay: record
    valid: boolean;
    line: Line;
    data: array [Half] of Value;
    dirty: array [Half] of boolean;
  end;

  MissEntry: record
    busy: boolean;
    line: Line;
    way: Way;
    got: array [Half] of boolean;
    epoch: boolean;
  end;

  LinkItem: record
    write: boolean;
    line: Line;
    half: Half;
    value: Value;
    entry: Entry;
    epoch: boolean;
  end;

  Beat: record
    valid: boolean;
    entry: Entry;
    half: Half;
    value: Value;
    line: Line;
    epoch: boolean;
  end;

  SweepState: enum { SWEEP_IDLE, SWEEP_WAIT, SWEEP_WALK, SWEEP_DRAIN };

var
  cache: array [Way] of CacheWay;
  misses: array [Entry] of MissEntry;
  queue: array [QueueIndex] of Request;
  queue_count: QueueCount;
  link: array [LinkIndex] of LinkItem;
  link_count: LinkCount;
  beats: array [BeatSlot] of Beat;
  l2: array [Line] of array [Half] of Value;

  sweep: SweepState;
  sweep_way: Way;
  sweep_invalidate: boolean;

  -- environment budget
  accepted: 0..REQUEST_LIMIT;
  resets: 0..RESET_LIMIT;
  sweeps: 0..SWEEP_LIMIT;

  -- ghost state for the checks; epoch flips at each core reset and tags every read and its beats
  reference: array [Line] of array [Half] of Value;
  completed: 0..REQUEST_LIMIT;
  epoch: boolean;
  finished: boolean;

-- lookups

function find_way(line: Line): Way;
begin
  for w: Way do
    if cache[w].valid & cache[w].line = line then
      return w;
    end;
  end;
  return 0;
end;

function present(line: Line): boolean;
begin
  return exists w: Way do cache[w].valid & cache[w].line = line end;
end;

function missing(line: Line): boolean;
begin
  return exists e: Entry do misses[e].busy & misses[e].line = line end;
end;

function fill_pending(w: Way): boolean;
begin
  return exists e: Entry do misses[e].busy & misses[e].way = w end;
end;

function victim_beats(w: Way): 0..2;
var count: 0..2;
begin
  count := 0;
  if cache[w].valid then
    for h: Half do
      if cache[w].dirty[h] then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function oldest_for_line(i: QueueIndex): boolean;
begin
  return forall j: QueueIndex do
    j >= i | queue[j].line != queue[i].line
  end;
end;

-- an older queued access to the same address; loads only count against stores and atomics
function queued_before(count: QueueCount; line: Line; half: Half; writes_only: boolean): boolean;
begin
  return exists j: QueueIndex do
    j < count & queue[j].line = line & queue[j].half = half
    & (!writes_only | queue[j].op != LOAD)
  end;
end;

function quiet(): boolean;
begin
  return queue_count = 0
       & link_count = 0
       & sweep = SWEEP_IDLE
       & (forall e: Entry do !misses[e].busy end)
       & (forall k: BeatSlot do !beats[k].valid end);
end;

-- queue and link upkeep

procedure remove_request(i: QueueIndex);
begin
  for j: QueueIndex do
    if j >= i & j + 1 < queue_count then
      queue[j] := queue[j + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure push_link(write: boolean; line: Line; half: Half; value: Value; entry: Entry);
begin
  assert link_count < LINK_DEPTH "link buffer overflow";
  link[link_count].write := write;
  link[link_count].line := line;
  if write then
    link[link_count].half := half;
    link[link_count].value := value;
  else
    link[link_count].entry := entry;
    link[link_count].epoch := epoch;
  end;
  link_count := link_count + 1;
end;

procedure pop_link(i: LinkIndex);
begin
  for j: LinkIndex do
    if j >= i & j + 1 < link_count then
      link[j] := link[j + 1];
    end;
  end;
  link_count := link_count - 1;
  undefine link[link_count];
end;

procedure add_beat(entry: Entry; half: Half; value: Value; line: Line);
var placed: boolean;
begin
  placed := false;
  for k: BeatSlot do
    if !placed & !beats[k].valid then
      beats[k].valid := true;
      beats[k].entry := entry;
      beats[k].half := half;
      beats[k].value := value;
      beats[k].line := line;
      beats[k].epoch := epoch;
      placed := true;
    end;
  end;
  assert placed "response slots overflow";
end;

-- performing an access

procedure perform(r: Request; older: QueueCount);
var w: Way;
begin
  assert !queued_before(older, r.line, r.half, r.op = LOAD)
    "access performed ahead of an older one to the same address";
  w := find_way(r.line);
  switch r.op
  case LOAD:
    assert cache[w].data[r.half] = r.expect "load returned a value other than the latest store";
  case STORE:
    cache[w].data[r.half] := r.value;
    cache[w].dirty[r.half] := true;
  case ATOMIC:
    assert cache[w].data[r.half] = r.expect "atomic returned a value other than the latest store";
    cache[w].data[r.half] := r.value;
    cache[w].dirty[r.half] := true;
  endswitch;
  completed := completed + 1;
end;

-- everything in the core domain goes back to its reset state

procedure clear_core();
begin
  for w: Way do
    undefine cache[w];
    cache[w].valid := false;
  end;
  for e: Entry do
    undefine misses[e];
    misses[e].busy := false;
  end;
  undefine queue;
  queue_count := 0;
  undefine link;
  link_count := 0;
  sweep := SWEEP_IDLE;
  undefine sweep_way;
  undefine sweep_invalidate;
end;

procedure clear_beats();
begin
  for k: BeatSlot do
    undefine beats[k];
    beats[k].valid := false;
  end;
end;

startstate "reset"
begin
  clear_core();
  clear_beats();
  for l: Line do
    for h: Half do
      l2[l][h] := 0;
      reference[l][h] := 0;
    end;
  end;
  accepted := 0;
  resets := 0;
  sweeps := 0;
  completed := 0;
  epoch := false;
  finished := false;
end;

-- port requests

ruleset op: Op; line: Line; half: Half do
  rule "accept request"
    sweep = SWEEP_IDLE & accepted < REQUEST_LIMIT & queue_count < QUEUE_DEPTH
  ==>
  var r: Request;
  begin
    accepted := accepted + 1;
    undefine r;
    r.op := op;
    r.line := line;
    r.half := half;
    if op != STORE then
      r.expect := reference[line][half];
    end;
    if op != LOAD then
      r.value := accepted;
      reference[line][half] := accepted;
    end;

    -- a load that hits is answered at once unless an older store or atomic to its address is queued
    if op = LOAD & present(line)
       & (LOADS_PASS_STORES | !queued_before(queue_count, line, half, true)) then
      perform(r, queue_count);
    else
      if MISS_RETRY_LOST then
        r.parked := forall e: Entry do misses[e].busy end;
      end;
      queue[queue_count] := r;
      queue_count := queue_count + 1;
    end;
  end;
end;

-- store queue

ruleset i: QueueIndex do
  rule "perform queued access"
    i < queue_count & oldest_for_line(i) & present(queue[i].line)
  ==>
  var r: Request;
  begin
    r := queue[i];
    perform(r, i);
    remove_request(i);
  end;

  ruleset victim: Way; e: Entry do
    rule "allocate miss"
      i < queue_count & oldest_for_line(i)
      & !present(queue[i].line) & !missing(queue[i].line)
      & (!MISS_RETRY_LOST | !queue[i].parked)
      & !misses[e].busy & (forall f: Entry do f >= e | misses[f].busy end)
      & !fill_pending(victim)
      & (!cache[victim].valid | forall w: Way do cache[w].valid | fill_pending(w) end)
      & link_count + victim_beats(victim) + 1 <= LINK_DEPTH
    ==>
    begin
      -- the victim is invalidated at once and its dirty halves go out ahead of the read
      if cache[victim].valid then
        for h: Half do
          if cache[victim].dirty[h] then
            push_link(true, cache[victim].line, h, cache[victim].data[h], e);
          end;
        end;
      end;
      undefine cache[victim];
      cache[victim].valid := false;

      misses[e].busy := true;
      misses[e].line := queue[i].line;
      misses[e].way := victim;
      for h: Half do
        misses[e].got[h] := false;
      end;
      misses[e].epoch := epoch;
      push_link(false, queue[i].line, queue[i].half, 0, e);
    end;
  end;
end;

-- L2 side, performing link requests in the order it accepts them

ruleset i: LinkIndex do
  rule "L2 accepts"
    i < link_count
    & (i = 0 | READS_PASS_WRITES & !link[i].write & forall j: LinkIndex do j >= i | link[j].write end)
  ==>
  var item: LinkItem;
  begin
    item := link[i];
    pop_link(i);
    if item.write then
      l2[item.line][item.half] := item.value;
    else
      for h: Half do
        add_beat(item.entry, h, l2[item.line][h], item.line);
      end;
    end;
  end;
end;

ruleset k: BeatSlot do
  rule "fill beat"
    beats[k].valid
  ==>
  var b: Beat;
  begin
    b := beats[k];
    for j: BeatSlot do
      if j >= k & j + 1 < BEAT_SLOTS then
        beats[j] := beats[j + 1];
      end;
    end;
    undefine beats[BEAT_SLOTS - 1];
    beats[BEAT_SLOTS - 1].valid := false;

    alias m: misses[b.entry] do
      assert m.busy & !m.got[b.half] "fill beat that no miss expects";
      assert m.epoch = b.epoch & m.line = b.line "line filled for another miss";
      cache[m.way].data[b.half] := b.value;
      m.got[b.half] := true;
      if forall h: Half do m.got[h] end then
        cache[m.way].valid := true;
        cache[m.way].line := m.line;
        for h: Half do
          cache[m.way].dirty[h] := false;
        end;
        undefine m;
        m.busy := false;
      end;
    end;
  end;
end;

-- write-back and invalidate engine

ruleset invalidate: boolean do
  rule "sweep command"
    sweep = SWEEP_IDLE & sweeps < SWEEP_LIMIT
  ==>
  begin
    sweeps := sweeps + 1;
    sweep := SWEEP_WAIT;
    sweep_invalidate := invalidate;
  end;
end;

rule "sweep starts"
  sweep = SWEEP_WAIT
  & (SWEEP_SKIPS_WAIT | queue_count = 0 & forall e: Entry do !misses[e].busy end)
==>
begin
  sweep := SWEEP_WALK;
  sweep_way := 0;
end;

rule "sweep line"
  sweep = SWEEP_WALK & link_count + 2 <= LINK_DEPTH
==>
begin
  alias c: cache[sweep_way] do
    if c.valid then
      for h: Half do
        if c.dirty[h] then
          push_link(true, c.line, h, c.data[h], 0);
          c.dirty[h] := false;
        end;
      end;
      if sweep_invalidate then
        undefine c;
        c.valid := false;
      end;
    end;
  end;
  if sweep_way = WAY_COUNT - 1 then
    sweep := SWEEP_DRAIN;
    undefine sweep_way;
  else
    sweep_way := sweep_way + 1;
  end;
end;

rule "sweep ends"
  sweep = SWEEP_DRAIN & link_count = 0
==>
begin
  for l: Line do
    for h: Half do
      assert l2[l][h] = reference[l][h] "sweep left a written byte out of L2";
    end;
  end;
  sweep := SWEEP_IDLE;
  undefine sweep_invalidate;
end;

-- core reset alone: the cache forgets everything and L2 drops its outstanding responses

rule "core reset"
  resets < RESET_LIMIT
==>
begin
  resets := resets + 1;
  clear_core();
  if !L2_KEEPS_RESPONSES then
    clear_beats();
  end;

  -- dirty data and returns in flight are lost, so the reference restarts from L2
  for l: Line do
    for h: Half do
      reference[l][h] := l2[l][h];
    end;
  end;
  completed := accepted;
  epoch := !epoch;
end;

-- once every budget is spent and the bank is quiet the run ends, so any other state
-- without a way forward is reported as a deadlock

rule "run ends"
  quiet() & accepted = REQUEST_LIMIT & resets = RESET_LIMIT & sweeps = SWEEP_LIMIT
==>
begin
  finished := !finished;
end;

-- checks

invariant "no accepted request is lost"
  quiet() -> completed = accepted;

invariant "the cache and L2 agree with the reference when quiet"
  quiet() ->
    forall l: Line do
      forall h: Half do
        (present(l) -> cache[find_way(l)].data[h] = reference[l][h]
                       & (cache[find_way(l)].dirty[h] | l2[l][h] = reference[l][h]))
        & (!present(l) -> l2[l][h] = reference[l][h])
      end
    end;

liveness "every accepted request completes"
  quiet();
