-- One rule is one clock cycle. A header sent in a cycle is in cycle 1 of
-- the pipeline in the next, and every key folds to one cache index on one
-- macro, which is the worst case for lookups and inserts.
-- A header may fail a check, which stands for poison and for the LD-ID and
-- range checks. With STREAM set, the host sends any mix of headers that do
-- or do not look up the cache, and cycle 4 decides freely whether a header
-- inserts or erases, so the buffer and the stalls are checked for every
-- classification at once.

const
  WRITES : 3;
  KEYS : 2;
  ADDRS : 2;
  RETRIES : 2;
  ENTRIES : 4;
  QUEUE : 2;
  CPL_SLOTS : 4;
  PENDING : 7;
  CPL_LOSS : true;
  STREAM : false;
  OUTCOMES : 1;

  -- fixes, each can be turned off to replay its counterexample
  FIX_PENDING_SEARCH : true;
  FIX_REPLAY_GATE : true;
  FIX_MATCH_TARGETS : true;
  FIX_SHADOW_COMPARE : true;
  FIX_FIRST_COPY_MARK : true;
  FIX_FAILED_WRITE_ERASE : true;
  FIX_ERASE_COMPARE : true;
  FIX_ERASE_FORWARD : true;
  FIX_RETRY_MATCHED_BY_RETRIES : true;
  FIX_INVALID_WORD_REFUSES : true;
  FIX_UNSEEN_REPLAY_MARKED : true;

type
  Seq : 0..WRITES-1;
  Key : scalarset(KEYS);
  Addr : scalarset(ADDRS);
  Entry : 0..ENTRIES-1;
  Index : 0..0;

  -- a write whose error completion was taken is FAILED, may be retried,
  -- and its tag may be reused
  HostPhase : enum { UNSENT, WAITING, FAILED, DONE_OK, DONE_REFUSED };
  CplKind : enum { CMP, REPLAYED, REFUSED, FAILURE };
  HostAct : enum { IDLE, SEND_NEW, SEND_RETRY };
  CplAct : enum { HOLD, TAKE, LOSE };
  Fate : enum { ARRIVES, FAILS, LOST };

  -- cycle 4 of the stream run: dropped, answered, inserts, erases
  Outcome : 0..OUTCOMES-1;

  Header : record
    seq : Seq;
    key : Key;
    addr : Addr;
    replay : boolean;
    fails : boolean;
  end;

  -- stale is a ghost bit, set on the completion of its own key that a
  -- failed first copy finds in the cache
  Word : record
    valid : boolean;
    key : Key;
    addr : Addr;
    stale : boolean;
  end;

  Stage : record
    valid : boolean;
    header : Header;
    entry : Entry;
    match : boolean;
    seen : boolean;
    marked : boolean;
    word : Word;
    held : boolean;
    held_word : Word;
  end;

  -- an insert or an erase in cycle 5
  CacheWrite : record
    valid : boolean;
    erase : boolean;
    by_lookup : boolean;
    unmark : boolean;
    key : Key;
    seq : Seq;
    word : Word;
    entry : Entry;
  end;

  Completion : record
    kind : CplKind;
    seq : Seq;
  end;

var
  host : array [Seq] of record
    phase : HostPhase;
    key : Key;
    addr : Addr;
  end;
  retries : 0..RETRIES;

  -- ingress queue, cycle 1
  queue : array [0..QUEUE-1] of Header;
  queued : 0..QUEUE;

  -- pipeline registers, and the cache writes of the two cycles before
  s2 : Stage;
  s3 : Stage;
  s4 : Stage;
  s5 : CacheWrite;
  s6 : CacheWrite;
  s7 : CacheWrite;

  -- tracker and sequence number table
  tracker : array [Entry] of record
    valid : boolean;
    target : boolean;
    replay : boolean;
    key : Key;
    seq : Seq;
  end;
  received : array [Seq] of boolean;
  marked : array [Seq] of boolean;

  -- completion cache
  array_word : array [Index] of Word;
  pending : array [0..PENDING-1] of Word;
  pending_count : 0..PENDING;

  -- completion queue
  cpl : array [0..CPL_SLOTS-1] of Completion;
  cpl_count : 0..CPL_SLOTS;
  cpl_reserved : 0..CPL_SLOTS;

  -- ghost state for the properties
  executed : array [Seq] of 0..2;
  cached : array [Seq] of boolean;
  lossy : array [Seq] of boolean;

function index_of(key : Key) : Index;
begin
  return 0;
end;

function matches(word : Word; header : Header) : boolean;
begin
  return word.valid & word.key = header.key & word.addr = header.addr;
end;

function entries_used() : 0..ENTRIES;
var count : 0..ENTRIES;
begin
  count := 0;
  for e : Entry do
    if tracker[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function past_queue() : 0..4;
var count : 0..4;
begin
  count := 0;
  if s2.valid then count := count + 1; end;
  if s3.valid then count := count + 1; end;
  if s4.valid then count := count + 1; end;
  if s5.valid then count := count + 1; end;
  return count;
end;

-- youngest pending word of the index, if any
function pending_holds(index : Index) : boolean;
begin
  return exists p : 0..PENDING-1 do
    p < pending_count & index_of(pending[p].key) = index
  end;
end;

function pending_word(index : Index) : Word;
var word : Word;
begin
  undefine word;
  for p : 0..PENDING-1 do
    if p < pending_count & index_of(pending[p].key) = index then
      word := pending[p];
    end;
  end;
  return word;
end;

-- what a lookup now would find, for the ghost checks
function current_word(index : Index) : Word;
begin
  if pending_holds(index) then
    return pending_word(index);
  end;
  return array_word[index];
end;

-- insert is this cycle's cache write, s6 and s7 those of the two before
function erased_ahead(insert : CacheWrite; key : Key) : boolean;
begin
  return (insert.valid & insert.erase & insert.key = key)
       | (s6.valid & s6.erase & s6.key = key)
       | (s7.valid & s7.erase & s7.key = key);
end;

function shadowed(insert : CacheWrite; key : Key) : boolean;
begin
  return (insert.valid & insert.by_lookup & insert.key = key)
       | (s6.valid & s6.by_lookup & s6.key = key);
end;

function block_idle() : boolean;
begin
  return queued = 0 & !s2.valid & !s3.valid & !s4.valid & !s5.valid
       & pending_count = 0 & cpl_count = 0
       & forall e : Entry do !tracker[e].valid end;
end;

function host_finished() : boolean;
begin
  return (forall s : Seq do host[s].phase != UNSENT end) & retries = RETRIES;
end;

procedure clear_stage(var stage : Stage);
begin
  undefine stage;
  stage.valid := false;
end;

procedure clear_write(var write : CacheWrite);
begin
  undefine write;
  write.valid := false;
end;

procedure free_entry(entry : Entry);
begin
  assert tracker[entry].valid "entry freed twice";
  tracker[entry].valid := false;
  undefine tracker[entry].target;
  undefine tracker[entry].replay;
  undefine tracker[entry].key;
  undefine tracker[entry].seq;
end;

procedure push_cpl(kind : CplKind; seq : Seq);
begin
  assert cpl_count < CPL_SLOTS "completion queue overflow";
  cpl[cpl_count].kind := kind;
  cpl[cpl_count].seq := seq;
  cpl_count := cpl_count + 1;
end;


startstate
begin
  for s : Seq do
    host[s].phase := UNSENT;
    undefine host[s].key;
    undefine host[s].addr;
    received[s] := false;
    marked[s] := false;
    executed[s] := 0;
    cached[s] := false;
    lossy[s] := false;
  end;
  retries := 0;
  undefine queue;
  queued := 0;
  clear_stage(s2);
  clear_stage(s3);
  clear_stage(s4);
  clear_write(s5);
  clear_write(s6);
  clear_write(s7);
  for e : Entry do
    tracker[e].valid := false;
    undefine tracker[e].target;
    undefine tracker[e].replay;
    undefine tracker[e].key;
    undefine tracker[e].seq;
  end;
  for i : Index do
    undefine array_word[i];
    array_word[i].valid := false;
  end;
  undefine pending;
  pending_count := 0;
  undefine cpl;
  cpl_count := 0;
  cpl_reserved := 0;
end;

procedure load_insert(header : Header; entry : Entry; by_lookup : boolean);
begin
  if executed[header.seq] < 2 then
    executed[header.seq] := executed[header.seq] + 1;
  end;
  tracker[entry].target := true;
  s5.valid := true;
  s5.erase := false;
  s5.by_lookup := by_lookup;
  s5.unmark := by_lookup | (header.replay & FIX_UNSEEN_REPLAY_MARKED);
  s5.key := header.key;
  s5.seq := header.seq;
  s5.entry := entry;
  s5.word.valid := true;
  s5.word.key := header.key;
  s5.word.addr := header.addr;
  s5.word.stale := false;
  push_cpl(CMP, header.seq);
end;

procedure load_erase(header : Header);
begin
  s5.valid := true;
  s5.erase := true;
  s5.by_lookup := false;
  s5.unmark := false;
  s5.key := header.key;
  s5.word.valid := false;
end;

procedure refuse(header : Header; entry : Entry);
begin
  free_entry(entry);
  push_cpl(REFUSED, header.seq);
end;

function cpl_allowed(cpl_act : CplAct) : boolean;
begin
  return (cpl_act != HOLD -> cpl_count > 0)
       & (cpl_act = LOSE -> CPL_LOSS & !STREAM);
end;

function next_write() : Seq;
begin
  for s : Seq do
    if host[s].phase = UNSENT then
      return s;
    end;
  end;
  return 0;
end;

-- one clock cycle; sent holds the key and address of a new write
procedure step(act : HostAct; s : Seq; var sent : Header; fate : Fate;
               cpl_act : CplAct; outcome : Outcome);
var insert : CacheWrite;
var lookup : boolean;
var drained : boolean;
var head_moves : boolean;
var allocated : boolean;
var word : Word;
var header : Header;
var completion : Completion;
var next_s3 : Stage;
var failure : boolean;
var failed_key : Key;
var youngest : 0..PENDING-1;
begin
  insert := s5;
  clear_write(s5);
  failure := false;
  undefine failed_key;

  -- cycle 1: dequeue decision on registered state
  head_moves := false;
  if queued > 0 then
    head_moves := entries_used() + (s2.valid ? 1 : 0) < ENTRIES
                & cpl_reserved < CPL_SLOTS
                & pending_count < PENDING;
    if FIX_REPLAY_GATE & (queue[0].replay | queue[0].fails) then
      head_moves := head_moves & PENDING - pending_count > past_queue();
    end;
  end;

  -- cycle 2: match, sequence table and mark, lookup issue
  lookup := s2.valid & (s2.header.replay | s2.header.fails);
  next_s3 := s2;
  if s2.valid & !STREAM then
    header := s2.header;
    next_s3.match := exists e : Entry do
      tracker[e].valid & tracker[e].key = header.key
      & (tracker[e].target | !FIX_MATCH_TARGETS)
      & (header.replay | !tracker[e].replay | !FIX_RETRY_MATCHED_BY_RETRIES)
    end;
    next_s3.seen := received[header.seq];
    if next_s3.seen & header.replay & !header.fails then
      next_s3.marked := marked[header.seq];
    end;
    if !received[header.seq] then
      marked[header.seq] := FIX_FIRST_COPY_MARK
                            & (header.fails | (header.replay & FIX_UNSEEN_REPLAY_MARKED));
    end;
    received[header.seq] := true;
    if lookup then
      next_s3.word := array_word[index_of(header.key)];
      next_s3.held := FIX_PENDING_SEARCH & pending_holds(index_of(header.key));
      if next_s3.held then
        next_s3.held_word := pending_word(index_of(header.key));
      end;
    end;
  end;

  -- cycle 4: compare and classify
  if s4.valid & STREAM then
    switch outcome
    case 2:
      s5.valid := true;
      s5.erase := false;
      s5.entry := s4.entry;
      tracker[s4.entry].target := true;
      push_cpl(CMP, 0);
    case 3:
      s5.valid := true;
      s5.erase := true;
      free_entry(s4.entry);
      push_cpl(CMP, 0);
    case 1:
      free_entry(s4.entry);
      push_cpl(CMP, 0);
    else
      free_entry(s4.entry);
      cpl_reserved := cpl_reserved - 1;
    end;
  elsif s4.valid then
    header := s4.header;

    -- the word the lookup found
    undefine word;
    if !header.replay & !header.fails then
    elsif s4.held then
      word := s4.held_word;
    elsif !FIX_PENDING_SEARCH & pending_holds(index_of(header.key)) then
      word := pending_word(index_of(header.key));
    else
      word := s4.word;
    end;

    if header.fails then
      free_entry(s4.entry);
      push_cpl(FAILURE, header.seq);
      if !s4.seen then
        failure := true;
        failed_key := header.key;
        -- the cache writes since the lookup are younger than its word
        if FIX_ERASE_FORWARD then
          if s7.valid & index_of(s7.key) = index_of(header.key) then
            word.valid := !s7.erase;
            word.key := s7.key;
          end;
          if s6.valid & index_of(s6.key) = index_of(header.key) then
            word.valid := !s6.erase;
            word.key := s6.key;
          end;
          if insert.valid & index_of(insert.key) = index_of(header.key) then
            word.valid := !insert.erase;
            word.key := insert.key;
          end;
        end;
        if FIX_FAILED_WRITE_ERASE & word.valid & word.key = header.key then
          load_erase(header);
        end;
      end;
    elsif s4.match then
      free_entry(s4.entry);
      cpl_reserved := cpl_reserved - 1;
    elsif FIX_SHADOW_COMPARE & header.replay & s4.seen & shadowed(insert, header.key) then
      free_entry(s4.entry);
      cpl_reserved := cpl_reserved - 1;
    elsif !header.replay | !s4.seen then
      load_insert(header, s4.entry, false);
    else
      if FIX_ERASE_COMPARE & erased_ahead(insert, header.key) then
        undefine word;
        word.valid := false;
      end;
      if s4.marked then
        if !word.valid then
          load_insert(header, s4.entry, true);
        else
          assert executed[header.seq] = 0 & !(word.key = header.key & word.stale)
            "retry of a failed write refused on a completion older than its failure";
          refuse(header, s4.entry);
        end;
      elsif matches(word, header) then
        free_entry(s4.entry);
        push_cpl(REPLAYED, header.seq);
      elsif !word.valid & !FIX_INVALID_WORD_REFUSES then
        load_insert(header, s4.entry, true);
      else
        assert cached[header.seq] "replay refused although its completion was never cached";
        refuse(header, s4.entry);
      end;
    end;
  end;

  -- cycle 5: insert or erase, lookup first, then the oldest pending word
  drained := false;
  if !lookup & pending_count > 0 then
    if !STREAM then
      array_word[index_of(pending[0].key)] := pending[0];
      if !pending[0].valid then
        undefine array_word[index_of(pending[0].key)];
        array_word[index_of(pending[0].key)].valid := false;
      end;
    end;
    for p : 0..PENDING-2 do
      if p + 1 < pending_count then
        pending[p] := pending[p + 1];
      end;
    end;
    pending_count := pending_count - 1;
    undefine pending[pending_count];
    drained := true;
  end;
  if insert.valid & !STREAM & insert.erase then
    word := current_word(index_of(insert.key));
    assert !word.valid | word.key = insert.key "erase of another key's completion";
  end;
  if insert.valid then
    if lookup | drained then
      if pending_count = PENDING then
        error "pending buffer overflow";
      end;
      if !STREAM then
        pending[pending_count] := insert.word;
        if insert.erase then
          pending[pending_count].key := insert.key;
        end;
      end;
      pending_count := pending_count + 1;
    elsif !STREAM then
      array_word[index_of(insert.key)] := insert.word;
    end;
    if !STREAM & !insert.erase then
      cached[insert.seq] := true;
      if insert.unmark then
        marked[insert.seq] := false;
      end;
    end;
    if !insert.erase then
      free_entry(insert.entry);
    end;
  end;

  -- ghost: the completion of its key that a failed first copy found
  if failure then
    if pending_holds(index_of(failed_key)) then
      youngest := 0;
      for p : 0..PENDING-1 do
        if p < pending_count & index_of(pending[p].key) = index_of(failed_key) then
          youngest := p;
        end;
      end;
      if pending[youngest].valid & pending[youngest].key = failed_key then
        pending[youngest].stale := true;
      end;
    elsif array_word[index_of(failed_key)].valid
          & array_word[index_of(failed_key)].key = failed_key then
      array_word[index_of(failed_key)].stale := true;
    end;
  end;

  -- cycle 2: allocation, after this cycle's frees
  if s2.valid then
    allocated := false;
    for e : Entry do
      if !allocated & !tracker[e].valid then
        tracker[e].valid := true;
        if !STREAM then
          tracker[e].key := s2.header.key;
          tracker[e].seq := s2.header.seq;
          tracker[e].replay := s2.header.replay;
          tracker[e].target := !next_s3.match & !s2.header.fails
                               & (!s2.header.replay | !next_s3.seen);
        end;
        next_s3.entry := e;
        allocated := true;
      end;
    end;
    assert allocated "no tracker entry for a dequeued header";
  end;

  -- pipeline advance
  -- only what the compares read is kept
  s7 := s6;
  if s7.valid then
    undefine s7.by_lookup;
  end;
  s6 := insert;
  if STREAM then
    clear_write(s6);
  elsif s6.valid then
    undefine s6.entry;
    undefine s6.unmark;
    undefine s6.word;
  end;
  s4 := s3;
  s3 := next_s3;
  clear_stage(s2);
  if head_moves then
    s2.valid := true;
    s2.header := queue[0];
    for q : 0..QUEUE-2 do
      if q + 1 < queued then
        queue[q] := queue[q + 1];
      end;
    end;
    queued := queued - 1;
    undefine queue[queued];
    cpl_reserved := cpl_reserved + 1;
  end;

  -- host takes or loses the oldest completion
  if cpl_act != HOLD then
    completion := cpl[0];
    for c : 0..CPL_SLOTS-2 do
      if c + 1 < cpl_count then
        cpl[c] := cpl[c + 1];
      end;
    end;
    cpl_count := cpl_count - 1;
    undefine cpl[cpl_count];
    cpl_reserved := cpl_reserved - 1;
    if STREAM then
    elsif cpl_act = LOSE then
      lossy[completion.seq] := true;
    else
      switch host[completion.seq].phase
      case UNSENT:
        error "completion of a write that was never sent";
      case WAITING, FAILED:
        switch completion.kind
        case REFUSED:
          host[completion.seq].phase := DONE_REFUSED;
        case FAILURE:
          host[completion.seq].phase := FAILED;
        else
          host[completion.seq].phase := DONE_OK;
        end;
      else
      end;
    end;
  end;

  -- host sends a header, seen at cycle 1 in the next cycle
  if act != IDLE & STREAM then
    undefine header;
    header.replay := act = SEND_RETRY;
    header.fails := false;
    queue[queued] := header;
    queued := queued + 1;
  elsif act != IDLE then
    header.seq := s;
    header.replay := act = SEND_RETRY;
    header.fails := fate = FAILS;
    if act = SEND_NEW then
      host[s].phase := WAITING;
      host[s].key := sent.key;
      host[s].addr := sent.addr;
    else
      retries := retries + 1;
    end;
    header.key := host[s].key;
    header.addr := host[s].addr;
    if fate = LOST then
      lossy[s] := true;
    else
      queue[queued] := header;
      queued := queued + 1;
    end;
  end;
end;

ruleset cpl_act : CplAct; outcome : Outcome do
  rule "cycle"
    cpl_allowed(cpl_act)
  ==>
  var sent : Header;
  begin
    undefine sent;
    step(IDLE, 0, sent, ARRIVES, cpl_act, outcome);
  end;
end;

ruleset k : Key; a : Addr; fate : Fate; cpl_act : CplAct; outcome : Outcome do
  rule "cycle, new write sent"
    queued < QUEUE & cpl_allowed(cpl_act)
    & (STREAM -> fate = ARRIVES)
    & (!STREAM -> exists t : Seq do host[t].phase = UNSENT end
                  & forall t : Seq do host[t].phase = WAITING -> host[t].key != k end)
  ==>
  var sent : Header;
  begin
    undefine sent;
    sent.key := k;
    sent.addr := a;
    step(SEND_NEW, STREAM ? 0 : next_write(), sent, fate, cpl_act, outcome);
  end;
end;

ruleset s : Seq; fate : Fate; cpl_act : CplAct; outcome : Outcome do
  rule "cycle, retry sent"
    queued < QUEUE & cpl_allowed(cpl_act)
    & (STREAM -> s = 0 & fate = ARRIVES)
    & (!STREAM -> (host[s].phase = WAITING | host[s].phase = FAILED) & retries < RETRIES)
  ==>
  var sent : Header;
  begin
    undefine sent;
    step(SEND_RETRY, s, sent, fate, cpl_act, outcome);
  end;
end;

invariant "no second media write"
  !STREAM -> forall s : Seq do executed[s] <= 1 end;

invariant "no lost write"
  !STREAM -> forall s : Seq do host[s].phase = DONE_OK -> executed[s] >= 1 end;

-- one key is held twice only by a retry of a write whose error completion
-- the host took and the write that reused its tag
invariant "one in-flight entry per key and write"
  !STREAM -> forall e : Entry do forall f : Entry do
    e != f & tracker[e].valid & tracker[f].valid & tracker[e].target & tracker[f].target
    -> tracker[e].seq != tracker[f].seq
       & (tracker[e].key != tracker[f].key
          | host[tracker[e].seq].phase != WAITING | host[tracker[f].seq].phase != WAITING)
  end end;

invariant "in-flight entry held by its executed write"
  !STREAM -> forall e : Entry do
    tracker[e].valid & tracker[e].target & !(s3.valid & s3.entry = e) & !(s4.valid & s4.entry = e)
    -> executed[tracker[e].seq] = 1
  end;

invariant "every write answered unless something was lost"
  !STREAM & block_idle() & host_finished()
  -> forall s : Seq do host[s].phase != WAITING | lossy[s] end;

invariant "completions within their reservations"
  cpl_count <= cpl_reserved;

liveness "block drains"
  block_idle();
