-- One rule is one clock cycle. A header sent in a cycle is in cycle 1 of
-- the pipeline in the next, and keys 0 and 1 share cache index 0. Every
-- index is on macro 0, which is the worst case for lookups and inserts.
-- With STREAM set, the host sends any mix of new and replay headers and
-- cycle 4 decides freely whether a header inserts, so the buffer and the
-- stalls are checked for every classification at once.

const
  WRITES : 3;
  KEYS : 2;
  ADDRS : 2;
  RETRIES : 2;
  ENTRIES : 4;
  QUEUE : 2;
  CPL_SLOTS : 4;
  PENDING : 4;
  CPL_LOSS : true;
  STREAM : false;

  -- fixes, each can be turned off to replay its counterexample
  FIX_PENDING_SEARCH : true;
  FIX_REPLAY_GATE : true;
  FIX_MATCH_TARGETS : true;

type
  Seq : 0..WRITES-1;
  Key : 0..KEYS-1;
  Addr : 0..ADDRS-1;
  Entry : 0..ENTRIES-1;
  Index : 0..KEYS-1;

  HostPhase : enum { UNSENT, WAITING, DONE_OK, DONE_REFUSED };
  CplKind : enum { CMP, REPLAYED, REFUSED };
  HostAct : enum { IDLE, SEND_NEW, SEND_RETRY };
  CplAct : enum { HOLD, TAKE, LOSE };

  Header : record
    seq : Seq;
    key : Key;
    addr : Addr;
    replay : boolean;
  end;

  Word : record
    valid : boolean;
    key : Key;
    addr : Addr;
  end;

  Stage : record
    valid : boolean;
    header : Header;
    entry : Entry;
    match : boolean;
    seen : boolean;
    word : Word;
    held : boolean;
    held_word : Word;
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

  -- pipeline registers
  s2 : Stage;
  s3 : Stage;
  s4 : Stage;
  s5 : record
    valid : boolean;
    seq : Seq;
    word : Word;
    entry : Entry;
  end;

  -- tracker and sequence number table
  tracker : array [Entry] of record
    valid : boolean;
    target : boolean;
    key : Key;
    seq : Seq;
  end;
  received : array [Seq] of boolean;

  -- completion cache
  array_word : array [Index] of Word;
  pending : array [0..PENDING-1] of record
    word : Word;
    seq : Seq;
  end;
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
  if key <= 1 then
    return 0;
  end;
  return key - 1;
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
    p < pending_count & index_of(pending[p].word.key) = index
  end;
end;

function pending_word(index : Index) : Word;
var word : Word;
begin
  undefine word;
  for p : 0..PENDING-1 do
    if p < pending_count & index_of(pending[p].word.key) = index then
      word := pending[p].word;
    end;
  end;
  return word;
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

procedure free_entry(entry : Entry);
begin
  assert tracker[entry].valid "entry freed twice";
  tracker[entry].valid := false;
  undefine tracker[entry].target;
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
  undefine s5;
  s5.valid := false;
  for e : Entry do
    tracker[e].valid := false;
    undefine tracker[e].target;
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

procedure load_insert(header : Header; entry : Entry);
begin
  if executed[header.seq] < 2 then
    executed[header.seq] := executed[header.seq] + 1;
  end;
  tracker[entry].target := true;
  s5.valid := true;
  s5.seq := header.seq;
  s5.entry := entry;
  s5.word.valid := true;
  s5.word.key := header.key;
  s5.word.addr := header.addr;
  push_cpl(CMP, header.seq);
end;

ruleset act : HostAct; s : Seq; k : Key; a : Addr; lost : boolean; cpl_act : CplAct; inserts : boolean do
  rule "cycle"
    (act = IDLE -> s = 0 & k = 0 & a = 0 & !lost)
    & (act = SEND_NEW & !STREAM ->
         host[s].phase = UNSENT & (s = 0 | host[s - 1].phase != UNSENT)
         & (forall t : Seq do host[t].phase = WAITING -> host[t].key != k end))
    & (act = SEND_RETRY & !STREAM ->
         host[s].phase = WAITING & retries < RETRIES & k = 0 & a = 0)
    & (act != IDLE -> queued < QUEUE)
    & (STREAM -> s = 0 & k = 0 & a = 0 & !lost & cpl_act != LOSE)
    & (!STREAM -> !inserts)
    & (cpl_act != HOLD -> cpl_count > 0)
    & (cpl_act = LOSE -> CPL_LOSS)
  ==>
  var insert : record
    valid : boolean;
    seq : Seq;
    word : Word;
    entry : Entry;
  end;
  var lookup : boolean;
  var drained : boolean;
  var head_moves : boolean;
  var allocated : boolean;
  var word : Word;
  var header : Header;
  var completion : Completion;
  var next_s3 : Stage;
  begin
    insert := s5;
    undefine s5;
    s5.valid := false;

    -- cycle 1: dequeue decision on registered state
    head_moves := false;
    if queued > 0 then
      head_moves := entries_used() + (s2.valid ? 1 : 0) < ENTRIES
                  & cpl_reserved < CPL_SLOTS
                  & pending_count < PENDING;
      if FIX_REPLAY_GATE & queue[0].replay then
        head_moves := head_moves & PENDING - pending_count > past_queue();
      end;
    end;

    -- cycle 2: match, sequence table, lookup issue
    lookup := s2.valid & s2.header.replay;
    next_s3 := s2;
    if s2.valid & !STREAM then
      next_s3.match := exists e : Entry do
        tracker[e].valid & tracker[e].key = s2.header.key
        & (tracker[e].target | !FIX_MATCH_TARGETS)
      end;
      next_s3.seen := received[s2.header.seq];
      received[s2.header.seq] := true;
      if lookup then
        next_s3.word := array_word[index_of(s2.header.key)];
        next_s3.held := FIX_PENDING_SEARCH & pending_holds(index_of(s2.header.key));
        if next_s3.held then
          next_s3.held_word := pending_word(index_of(s2.header.key));
        end;
      end;
    end;

    -- cycle 4: compare and classify
    if s4.valid & STREAM then
      if inserts then
        s5.valid := true;
        s5.entry := s4.entry;
        tracker[s4.entry].target := true;
        push_cpl(CMP, 0);
      else
        free_entry(s4.entry);
        cpl_reserved := cpl_reserved - 1;
      end;
    elsif s4.valid then
      header := s4.header;
      if s4.match then
        free_entry(s4.entry);
        cpl_reserved := cpl_reserved - 1;
      elsif !header.replay | !s4.seen then
        load_insert(header, s4.entry);
      else
        if s4.held then
          word := s4.held_word;
        elsif !FIX_PENDING_SEARCH & pending_holds(index_of(header.key)) then
          word := pending_word(index_of(header.key));
        else
          word := s4.word;
        end;
        if matches(word, header) then
          free_entry(s4.entry);
          push_cpl(REPLAYED, header.seq);
        elsif !word.valid then
          load_insert(header, s4.entry);
        else
          assert cached[header.seq] "replay refused although its completion was never cached";
          free_entry(s4.entry);
          push_cpl(REFUSED, header.seq);
        end;
      end;
    end;

    -- cycle 5: insert, lookup first, then the oldest pending word
    drained := false;
    if !lookup & pending_count > 0 then
      if !STREAM then
        array_word[index_of(pending[0].word.key)] := pending[0].word;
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
    if insert.valid then
      if lookup | drained then
        if pending_count = PENDING then
          error "pending buffer overflow";
        end;
        if !STREAM then
          pending[pending_count].word := insert.word;
          pending[pending_count].seq := insert.seq;
        end;
        pending_count := pending_count + 1;
      elsif !STREAM then
        array_word[index_of(insert.word.key)] := insert.word;
      end;
      if !STREAM then
        cached[insert.seq] := true;
      end;
      free_entry(insert.entry);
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
            tracker[e].target := !next_s3.match & (!s2.header.replay | !next_s3.seen);
          end;
          next_s3.entry := e;
          allocated := true;
        end;
      end;
      assert allocated "no tracker entry for a dequeued header";
    end;

    -- pipeline advance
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
        case WAITING:
          if completion.kind = REFUSED then
            host[completion.seq].phase := DONE_REFUSED;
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
      queue[queued] := header;
      queued := queued + 1;
    elsif act != IDLE then
      header.seq := s;
      header.replay := act = SEND_RETRY;
      if act = SEND_NEW then
        host[s].phase := WAITING;
        host[s].key := k;
        host[s].addr := a;
      else
        retries := retries + 1;
      end;
      header.key := host[s].key;
      header.addr := host[s].addr;
      if lost then
        lossy[s] := true;
      else
        queue[queued] := header;
        queued := queued + 1;
      end;
    end;
  end;
end;

invariant "no second media write"
  !STREAM -> forall s : Seq do executed[s] <= 1 end;

invariant "no lost write"
  !STREAM -> forall s : Seq do host[s].phase = DONE_OK -> executed[s] >= 1 end;

invariant "one in-flight entry per key and write"
  !STREAM -> forall e : Entry do forall f : Entry do
    e != f & tracker[e].valid & tracker[f].valid & tracker[e].target & tracker[f].target
    -> tracker[e].key != tracker[f].key & tracker[e].seq != tracker[f].seq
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
