-- Bank pipeline cycle by cycle: store queue, paired read-modify-write, miss queue, fills and late beats

const
  LINE_COUNT: 2;
  WAY_COUNT: 1;
  ENTRY_COUNT: 1;
  QUEUE_DEPTH: 2;
  SKID_DEPTH: 2;
  WB_DEPTH: 5;
  BEAT_SLOTS: 2;
  REQUEST_LIMIT: 3;
  SWEEP_LIMIT: 1;

  -- victim choice also skips a way whose line is between its read and its write
  VICTIM_SKIPS_RMW: true;

  -- broken variants, all false in the checked model
  NO_FORWARDING: false;
  ISSUE_YOUNGEST_FIRST: false;
  LOADS_PASS_STORES: false;
  VICTIM_IGNORES_FILLS: false;
  PAIR_WAITS_FOR_PARTNER: false;

type
  Port: scalarset(2);
  Line: scalarset(LINE_COUNT);
  Half: scalarset(2);
  Word: scalarset(2);
  Way: 0..WAY_COUNT-1;
  Entry: 0..ENTRY_COUNT-1;
  QueueIndex: 0..QUEUE_DEPTH-1;
  QueueCount: 0..QUEUE_DEPTH;
  SkidIndex: 0..SKID_DEPTH-1;
  SkidCount: 0..SKID_DEPTH;
  WbIndex: 0..WB_DEPTH-1;
  WbCount: 0..WB_DEPTH;
  BeatSlot: 0..BEAT_SLOTS-1;
  Stage: 0..1;

  -- every store and atomic writes its own sequence number
  Value: 0..REQUEST_LIMIT;
  Row: array [Word] of Value;
  Mask: array [Word] of boolean;

  Op: enum { LOAD, STORE, ATOMIC };
  Kind: enum { EMPTY, REQUEST, FILL, SWEEP, GRANT };
  Reader: enum { NO_READ, HIT_LOAD, REPLAY_LOAD, EVICT_READ, SWEEP_READ };
  Progress: enum { QUEUED, READ_OUT, READ_REG, MERGED };
  SweepState: enum { SWEEP_IDLE, SWEEP_WALK, SWEEP_DRAIN };

  -- one S2 or S3 slot
  Slot: record
    kind: Kind;
    port: Port;
    op: Op;
    line: Line;
    half: Half;
    word: Word;
    value: Value;
    expect: Value;
    entry: Entry;
    row: Row;
    beat_line: Line;
    way: Way;
    invalidate: boolean;
  end;

  -- store queue entry, which also carries its read-modify-write once issued
  Access: record
    op: Op;
    port: Port;
    line: Line;
    half: Half;
    word: Word;
    value: Value;
    expect: Value;
    progress: Progress;
    way: Way;
    row: Row;
  end;

  -- a data macro read on its way from launch to S6
  Read: record
    reader: Reader;
    way: Way;
    row: Row;
    port: Port;
    word: Word;
    expect: Value;
    entry: Entry;
    line: Line;
    mask: Mask;
  end;

  CacheWay: record
    valid: boolean;
    line: Line;
    dirty: array [Half] of Mask;
  end;

  MissEntry: record
    busy: boolean;
    line: Line;
    way: Way;
    got: array [Half] of boolean;
    victim_line: Line;
    victim_mask: array [Half] of Mask;
    evict_left: array [Half] of boolean;
    read_sent: boolean;
  end;

  WbItem: record
    write: boolean;
    line: Line;
    half: Half;
    row: Row;
    mask: Mask;
    entry: Entry;
  end;

  Beat: record
    valid: boolean;
    entry: Entry;
    half: Half;
    row: Row;
    line: Line;
  end;

  LateBeat: record
    port: Port;
    value: Value;
    expect: Value;
  end;

var
  -- top side
  s2: Slot;
  ready: boolean;
  sweep: SweepState;
  sweep_way: Way;
  sweep_invalidate: boolean;

  -- bank
  s3: Slot;
  grant: array [Stage] of Slot;
  pipe: array [Half] of array [Stage] of Read;
  macro: array [Way] of array [Half] of Row;
  cache: array [Way] of CacheWay;
  queue: array [QueueIndex] of Access;
  queue_count: QueueCount;
  misses: array [Entry] of MissEntry;
  skid: array [SkidIndex] of LateBeat;
  skid_count: SkidCount;
  wb: array [WbIndex] of WbItem;
  wb_count: WbCount;

  -- L2
  l2: array [Line] of array [Half] of Row;
  beats: array [BeatSlot] of Beat;

  -- environment budget and ghost state
  accepted: 0..REQUEST_LIMIT;
  completed: 0..REQUEST_LIMIT;
  sweeps: 0..SWEEP_LIMIT;
  finished: boolean;
  reference: array [Line] of array [Half] of Row;

-- lookups

function hit_way(line: Line): Way;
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

function rmw_in_flight(w: Way): boolean;
begin
  return exists i: QueueIndex do
    i < queue_count & queue[i].progress != QUEUED & queue[i].way = w
  end;
end;

function store_queued(line: Line; half: Half; word: Word; count: QueueCount): boolean;
begin
  return exists i: QueueIndex do
    i < count & queue[i].op != LOAD
    & queue[i].line = line & queue[i].half = half & queue[i].word = word
  end;
end;

function dirty_any(m: Mask): boolean;
begin
  return exists x: Word do m[x] end;
end;

function rmw_count(): QueueCount;
var count: QueueCount;
begin
  count := 0;
  for i: QueueIndex do
    if i < queue_count & queue[i].progress != QUEUED then
      count := count + 1;
    end;
  end;
  return count;
end;

-- late beats being produced: replayed loads in the read pipe and atomics not yet merged
function late_in_flight(): 0..4;
var count: 0..4;
begin
  count := 0;
  for h: Half do
    for s: Stage do
      if pipe[h][s].reader = REPLAY_LOAD then
        count := count + 1;
      end;
    end;
  end;
  for i: QueueIndex do
    if i < queue_count & queue[i].op = ATOMIC
       & (queue[i].progress = READ_OUT | queue[i].progress = READ_REG) then
      count := count + 1;
    end;
  end;
  return count;
end;

function wb_in_flight(): 0..4;
var count: 0..4;
begin
  count := 0;
  for h: Half do
    for s: Stage do
      if pipe[h][s].reader = EVICT_READ | pipe[h][s].reader = SWEEP_READ then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function bank_idle(): boolean;
begin
  return s3.kind = EMPTY
       & (forall s: Stage do grant[s].kind = EMPTY end)
       & (forall h: Half do forall s: Stage do pipe[h][s].reader = NO_READ end end)
       & queue_count = 0
       & skid_count = 0
       & wb_count = 0
       & (forall e: Entry do !misses[e].busy end);
end;

function quiet(): boolean;
begin
  return bank_idle()
       & s2.kind = EMPTY
       & sweep = SWEEP_IDLE
       & (forall k: BeatSlot do !beats[k].valid end);
end;

-- Row forwarding. A read launched while a merged row of its {way, half} waits for its write gets
-- that row, and a merge patches the reads of its row already in flight, since they left the macro
-- before the write could land.

function read_row(w: Way; h: Half): Row;
var row: Row;
begin
  row := macro[w][h];
  if !NO_FORWARDING then
    for i: QueueIndex do
      if i < queue_count & queue[i].progress = MERGED & queue[i].way = w & queue[i].half = h then
        row := queue[i].row;
      end;
    end;
  end;
  return row;
end;

procedure forward_merge(w: Way; h: Half; row: Row);
begin
  if !NO_FORWARDING then
    for s: Stage do
      if pipe[h][s].reader != NO_READ & pipe[h][s].way = w then
        pipe[h][s].row := row;
      end;
    end;
    for i: QueueIndex do
      if i < queue_count & queue[i].progress = READ_OUT & queue[i].way = w & queue[i].half = h then
        queue[i].row := row;
      end;
    end;
  end;
end;

-- queue upkeep

procedure remove_access(i: QueueIndex);
begin
  for j: QueueIndex do
    if j >= i & j + 1 < queue_count then
      queue[j] := queue[j + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure push_skid(port: Port; value: Value; expect: Value);
begin
  assert skid_count < SKID_DEPTH "late beat skid overflow";
  skid[skid_count].port := port;
  skid[skid_count].value := value;
  skid[skid_count].expect := expect;
  skid_count := skid_count + 1;
end;

procedure push_write(line: Line; h: Half; row: Row; mask: Mask);
begin
  assert wb_count < WB_DEPTH "write-back buffer overflow";
  wb[wb_count].write := true;
  wb[wb_count].line := line;
  wb[wb_count].half := h;
  for x: Word do
    if mask[x] then
      wb[wb_count].row[x] := row[x];
    end;
  end;
  wb[wb_count].mask := mask;
  wb_count := wb_count + 1;
end;

procedure clear_slot(var slot: Slot);
begin
  undefine slot;
  slot.kind := EMPTY;
end;

procedure clear_read(var r: Read);
begin
  undefine r;
  r.reader := NO_READ;
end;

procedure free_miss(e: Entry);
begin
  undefine misses[e];
  misses[e].busy := false;
end;

-- one clock edge of the bank, with the top's choice for S2; every rule below fires exactly one

procedure clock(next: Slot; victim: Way);
var
  used: array [Half] of boolean;
  written: array [QueueIndex] of boolean;
  pick: QueueIndex;
  returned: boolean;
  issued: boolean;
  allocated: boolean;
  found: boolean;
  w: Way;
  e: Entry;
  r: Read;
  old: Value;
  sweep_slots: 0..2;
  port_slots: 0..2;
begin
  for h: Half do
    used[h] := false;
  end;
  returned := false;

  -- S6: load returns, late beats, write-back data
  for h: Half do
    alias p: pipe[h][1] do
      switch p.reader
      case HIT_LOAD:
        assert !returned "two beats on the response port in one cycle";
        returned := true;
        assert p.row[p.word] = p.expect "load returned a value other than the latest store";
        completed := completed + 1;
      case REPLAY_LOAD:
        push_skid(p.port, p.row[p.word], p.expect);
      case EVICT_READ:
        push_write(misses[p.entry].victim_line, h, p.row, p.mask);
      case SWEEP_READ:
        push_write(p.line, h, p.row, p.mask);
      else
      endswitch;
    end;
  end;

  -- S6: a grant takes the oldest late beat of its port
  if grant[1].kind = GRANT then
    found := false;
    for k: SkidIndex do
      if !found & k < skid_count & skid[k].port = grant[1].port then
        found := true;
        assert !returned "two beats on the response port in one cycle";
        returned := true;
        assert skid[k].value = skid[k].expect "late beat returned a value other than the latest store";
        completed := completed + 1;
        for j: SkidIndex do
          if j >= k & j + 1 < skid_count then
            skid[j] := skid[j + 1];
          end;
        end;
        skid_count := skid_count - 1;
        undefine skid[skid_count];
      end;
    end;
  end;

  -- S6: merge of the read-modify-write whose row sits in the read register
  for i: QueueIndex do
    if i < queue_count & queue[i].progress = READ_REG then
      alias a: queue[i] do
        old := a.row[a.word];
        a.row[a.word] := a.value;
        a.progress := MERGED;
        if a.op = ATOMIC then
          push_skid(a.port, old, a.expect);
        end;
        forward_merge(a.way, a.half, a.row);
      end;
    end;
  end;

  -- advance the read pipe by one stage
  for h: Half do
    pipe[h][1] := pipe[h][0];
    clear_read(pipe[h][0]);
  end;
  for i: QueueIndex do
    if i < queue_count & queue[i].progress = READ_OUT then
      queue[i].progress := READ_REG;
    end;
  end;
  grant[1] := grant[0];
  clear_slot(grant[0]);

  -- S4: the slot from S3 owns its macro in this cycle
  switch s3.kind
  case REQUEST:
    if s3.op = LOAD & present(s3.line)
       & (LOADS_PASS_STORES | !store_queued(s3.line, s3.half, s3.word, queue_count)) then
      w := hit_way(s3.line);
      used[s3.half] := true;
      undefine r;
      r.reader := HIT_LOAD;
      r.way := w;
      r.row := read_row(w, s3.half);
      r.port := s3.port;
      r.word := s3.word;
      r.expect := s3.expect;
      pipe[s3.half][0] := r;
    else
      assert queue_count < QUEUE_DEPTH "store queue cannot absorb a launched request";
      alias a: queue[queue_count] do
        a.op := s3.op;
        a.port := s3.port;
        a.line := s3.line;
        a.half := s3.half;
        a.word := s3.word;
        if s3.op != LOAD then
          a.value := s3.value;
        end;
        if s3.op != STORE then
          a.expect := s3.expect;
        end;
        a.progress := QUEUED;
      end;
      queue_count := queue_count + 1;
    end;

  case FILL:
    alias m: misses[s3.entry] do
      assert m.busy & !m.got[s3.half] "fill beat that no miss expects";
      assert m.line = s3.beat_line "line filled for another miss";
      assert !cache[m.way].valid "fill into a valid way";
      used[s3.half] := true;
      macro[m.way][s3.half] := s3.row;
      m.got[s3.half] := true;
      if forall h: Half do m.got[h] end then
        cache[m.way].valid := true;
        cache[m.way].line := m.line;
        for h: Half do
          for x: Word do
            cache[m.way].dirty[h][x] := false;
          end;
        end;
        free_miss(s3.entry);
      end;
    end;

  case SWEEP:
    alias c: cache[s3.way] do
      if c.valid then
        -- a dirty line takes both macros in this slot
        for h: Half do
          used[h] := exists x: Half do dirty_any(c.dirty[x]) end;
        end;
        for h: Half do
          if dirty_any(c.dirty[h]) then
            undefine r;
            r.reader := SWEEP_READ;
            r.way := s3.way;
            r.row := read_row(s3.way, h);
            r.line := c.line;
            r.mask := c.dirty[h];
            pipe[h][0] := r;
            for x: Word do
              c.dirty[h][x] := false;
            end;
          end;
        end;
        if s3.invalidate then
          undefine macro[s3.way];
          undefine c;
          c.valid := false;
        end;
      end;
    end;

  case GRANT:
    grant[0] := s3;

  else
  endswitch;

  -- read-modify-write: writes of merged rows first, oldest first
  for i: QueueIndex do
    written[i] := false;
  end;
  for position: QueueIndex do
    if position < queue_count & queue[position].progress = MERGED & !used[queue[position].half] then
      alias a: queue[position] do
        used[a.half] := true;
        written[position] := true;
        assert cache[a.way].valid & cache[a.way].line = a.line
          "store written into a line that has left the cache";
        assert !store_queued(a.line, a.half, a.word, position)
          "store performed ahead of an older one to the same address";
        macro[a.way][a.half] := a.row;
        cache[a.way].dirty[a.half][a.word] := true;
        if a.op = STORE then
          completed := completed + 1;
        end;
      end;
    end;
  end;
  for i: QueueIndex do
    if written[QUEUE_DEPTH - 1 - i] then
      remove_access(QUEUE_DEPTH - 1 - i);
    end;
  end;

  -- victim read-out for a dirty eviction
  for e2: Entry do
    alias m: misses[e2] do
      if m.busy then
        for h: Half do
          if m.evict_left[h] & !used[h] & wb_count + wb_in_flight() < WB_DEPTH then
            used[h] := true;
            m.evict_left[h] := false;
            undefine r;
            r.reader := EVICT_READ;
            r.way := m.way;
            r.row := read_row(m.way, h);
            r.entry := e2;
            r.mask := m.victim_mask[h];
            pipe[h][0] := r;
            undefine macro[m.way][h];
          end;
        end;
      end;
    end;
  end;

  -- issue one queued access to a free macro, oldest first and in order per line
  issued := false;
  for n: QueueIndex do
    if ISSUE_YOUNGEST_FIRST then
      pick := QUEUE_DEPTH - 1 - n;
    else
      pick := n;
    end;
    if !issued & pick < queue_count & queue[pick].progress = QUEUED & present(queue[pick].line)
       & !used[queue[pick].half]
       & (ISSUE_YOUNGEST_FIRST
          | forall j: QueueIndex do
              j >= pick | queue[j].line != queue[pick].line | queue[j].progress != QUEUED
            end)
       & (queue[pick].op = LOAD | rmw_count() < 2)
       & (queue[pick].op = STORE | skid_count + late_in_flight() < SKID_DEPTH)
       & (!PAIR_WAITS_FOR_PARTNER | queue[pick].op = LOAD | rmw_count() = 1
          | exists j: QueueIndex do
              j != pick & j < queue_count & queue[j].op != LOAD & present(queue[j].line)
            end)
    then
      issued := true;
      alias a: queue[pick] do
        w := hit_way(a.line);
        used[a.half] := true;
        if a.op = LOAD then
          undefine r;
          r.reader := REPLAY_LOAD;
          r.way := w;
          r.row := read_row(w, a.half);
          r.port := a.port;
          r.word := a.word;
          r.expect := a.expect;
          pipe[a.half][0] := r;
          remove_access(pick);
        else
          a.way := w;
          a.row := read_row(w, a.half);
          a.progress := READ_OUT;
        end;
      end;
    end;
  end;

  -- miss allocation, one a cycle, for the oldest access whose line is neither present nor being filled
  allocated := false;
  for i: QueueIndex do
    if !allocated & i < queue_count & !present(queue[i].line) & !missing(queue[i].line)
       & (exists f: Entry do !misses[f].busy end)
       & (VICTIM_IGNORES_FILLS | !fill_pending(victim))
       & (!VICTIM_SKIPS_RMW | !rmw_in_flight(victim))
       & (!cache[victim].valid | forall v: Way do cache[v].valid | fill_pending(v) end)
    then
      allocated := true;
      found := false;
      for f: Entry do
        if !found & !misses[f].busy then
          found := true;
          e := f;
        end;
      end;
      alias m: misses[e] do
        m.busy := true;
        m.line := queue[i].line;
        m.way := victim;
        m.read_sent := false;
        for h: Half do
          m.got[h] := false;
          m.evict_left[h] := cache[victim].valid & dirty_any(cache[victim].dirty[h]);
          if m.evict_left[h] then
            m.victim_mask[h] := cache[victim].dirty[h];
          end;
        end;
        if cache[victim].valid & exists h: Half do m.evict_left[h] end then
          m.victim_line := cache[victim].line;
        end;
      end;

      -- the victim leaves the cache at once
      for h: Half do
        if !misses[e].evict_left[h] then
          undefine macro[victim][h];
        end;
      end;
      undefine cache[victim];
      cache[victim].valid := false;
    end;
  end;

  -- line read request once the victim's write-back data is in the buffer
  for e2: Entry do
    alias m: misses[e2] do
      if m.busy & !m.read_sent & wb_count + wb_in_flight() < WB_DEPTH
         & (forall h: Half do !m.evict_left[h] end)
         & (forall h: Half do
              forall s: Stage do pipe[h][s].reader != EVICT_READ | pipe[h][s].entry != e2 end
            end)
      then
        m.read_sent := true;
        wb[wb_count].write := false;
        wb[wb_count].line := m.line;
        wb[wb_count].entry := e2;
        wb_count := wb_count + 1;
      end;
    end;
  end;

  -- L2 takes the head of the write-back stream at once
  if wb_count > 0 then
    alias item: wb[0] do
      if item.write then
        for x: Word do
          if item.mask[x] then
            l2[item.line][item.half][x] := item.row[x];
          end;
        end;
      else
        for h: Half do
          found := false;
          for k: BeatSlot do
            if !found & !beats[k].valid then
              found := true;
              beats[k].valid := true;
              beats[k].entry := item.entry;
              beats[k].half := h;
              beats[k].row := l2[item.line][h];
              beats[k].line := item.line;
            end;
          end;
          assert found "L2 response slots overflow";
        end;
      end;
    end;
    for j: WbIndex do
      if j + 1 < wb_count then
        wb[j] := wb[j + 1];
      end;
    end;
    wb_count := wb_count - 1;
    undefine wb[wb_count];
  end;

  -- S2 to S3, and the top's choice into S2
  s3 := s2;
  s2 := next;

  -- req_ready for the next cycle covers the slots already in S2 and S3 and one more
  port_slots := 0;
  sweep_slots := 0;
  if s2.kind = REQUEST then port_slots := port_slots + 1; end;
  if s3.kind = REQUEST then port_slots := port_slots + 1; end;
  if s2.kind = SWEEP then sweep_slots := sweep_slots + 1; end;
  if s3.kind = SWEEP then sweep_slots := sweep_slots + 1; end;
  ready := queue_count + port_slots < QUEUE_DEPTH
         & wb_count + wb_in_flight() + 2 * sweep_slots + 2 <= WB_DEPTH;
end;

startstate "reset"
begin
  clear_slot(s2);
  clear_slot(s3);
  ready := true;
  sweep := SWEEP_IDLE;
  undefine sweep_way;
  undefine sweep_invalidate;
  for s: Stage do
    clear_slot(grant[s]);
    for h: Half do
      clear_read(pipe[h][s]);
    end;
  end;
  for w: Way do
    undefine cache[w];
    cache[w].valid := false;
    undefine macro[w];
  end;
  undefine queue;
  queue_count := 0;
  for e: Entry do
    free_miss(e);
  end;
  undefine skid;
  skid_count := 0;
  undefine wb;
  wb_count := 0;
  for k: BeatSlot do
    undefine beats[k];
    beats[k].valid := false;
  end;
  for l: Line do
    for h: Half do
      for x: Word do
        l2[l][h][x] := 0;
        reference[l][h][x] := 0;
      end;
    end;
  end;
  accepted := 0;
  completed := 0;
  sweeps := 0;
  finished := false;
end;

-- the top's choice of S2 slot in each cycle

ruleset victim: Way do

  ruleset port: Port; op: Op; line: Line; half: Half; word: Word do
    rule "cycle with a port request"
      ready & sweep = SWEEP_IDLE & accepted < REQUEST_LIMIT
    ==>
    var next: Slot;
    begin
      accepted := accepted + 1;
      undefine next;
      next.kind := REQUEST;
      next.port := port;
      next.op := op;
      next.line := line;
      next.half := half;
      next.word := word;
      if op != LOAD then
        next.value := accepted;
      end;
      if op != STORE then
        next.expect := reference[line][half][word];
      end;
      if op != LOAD then
        reference[line][half][word] := accepted;
      end;
      clock(next, victim);
    end;
  end;

  ruleset k: BeatSlot do
    rule "cycle with a fill beat"
      beats[k].valid
    ==>
    var next: Slot;
    begin
      undefine next;
      next.kind := FILL;
      next.entry := beats[k].entry;
      next.half := beats[k].half;
      next.row := beats[k].row;
      next.beat_line := beats[k].line;
      for j: BeatSlot do
        if j >= k & j + 1 < BEAT_SLOTS then
          beats[j] := beats[j + 1];
        end;
      end;
      undefine beats[BEAT_SLOTS - 1];
      beats[BEAT_SLOTS - 1].valid := false;
      clock(next, victim);
    end;
  end;

  ruleset port: Port do
    rule "cycle with a late-beat grant"
      exists k: SkidIndex do k < skid_count & skid[k].port = port end
    ==>
    var next: Slot;
    begin
      undefine next;
      next.kind := GRANT;
      next.port := port;
      clock(next, victim);
    end;
  end;

  rule "cycle with a sweep line"
    sweep = SWEEP_WALK & ready
  ==>
  var next: Slot;
  begin
    undefine next;
    next.kind := SWEEP;
    next.way := sweep_way;
    next.invalidate := sweep_invalidate;
    if sweep_way = WAY_COUNT - 1 then
      sweep := SWEEP_DRAIN;
      undefine sweep_way;
    else
      sweep_way := sweep_way + 1;
    end;
    clock(next, victim);
  end;

  rule "cycle with an empty slot"
    true
  ==>
  var next: Slot;
  begin
    clear_slot(next);
    clock(next, victim);
  end;
end;

-- write-back and invalidate engine of the top

-- The top closes its ports on the command and starts when the bank is idle. A command
-- during traffic only removes requests from the bank's view, so it is taken when quiet.
ruleset invalidate: boolean do
  rule "sweep command"
    quiet() & sweeps < SWEEP_LIMIT
  ==>
  begin
    sweeps := sweeps + 1;
    sweep := SWEEP_WALK;
    sweep_way := 0;
    sweep_invalidate := invalidate;
  end;
end;

rule "sweep ends"
  sweep = SWEEP_DRAIN & s2.kind = EMPTY & bank_idle()
==>
begin
  for l: Line do
    for h: Half do
      for x: Word do
        assert l2[l][h][x] = reference[l][h][x] "sweep left a written byte out of L2";
      end;
    end;
  end;
  sweep := SWEEP_IDLE;
  undefine sweep_invalidate;
end;

-- once every budget is spent and the bank is quiet the run ends, so any other state
-- that only steps to itself is reported as a deadlock

rule "run ends"
  quiet() & accepted = REQUEST_LIMIT & sweeps = SWEEP_LIMIT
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
        forall x: Word do
          (present(l) -> macro[hit_way(l)][h][x] = reference[l][h][x]
                         & (cache[hit_way(l)].dirty[h][x] | l2[l][h][x] = reference[l][h][x]))
          & (!present(l) -> l2[l][h][x] = reference[l][h][x])
        end
      end
    end;

