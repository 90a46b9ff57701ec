-- Writes are numbered by their sequence number. Both keys fold to one
-- completion cache index, so the cache is a single entry here. Any copy of
-- a write may fail a check, which stands for poison set by the host or the
-- link and for the LD-ID and range checks.

const
  WRITES : 3;
  KEYS : 2;
  ADDRS : 2;
  RETRIES : 2;
  ENTRIES : 2;
  RESETS : 1;
  SLOTS : 4;

  -- fixes, each can be turned off to replay its counterexample
  SEEN_TABLE : true;
  CMP_AFTER_INSERT : true;
  RESET_CLEARS_TABLES : true;
  FIRST_COPY_MARK : true;
  FAILED_WRITE_ERASE : true;
  RETRY_MATCHED_BY_RETRIES : true;
  INVALID_WORD_REFUSES : true;
  UNSEEN_REPLAY_MARKED : true;

type
  Seq : 0..WRITES-1;
  Key : scalarset(KEYS);
  Addr : scalarset(ADDRS);
  Entry : 0..ENTRIES-1;
  Slot : 0..SLOTS-1;
  Count : 0..SLOTS;

  -- a write whose error completion was taken is FAILED, may be retried,
  -- and its tag may be reused
  HostPhase : enum { UNSENT, WAITING, FAILED, DONE_OK, DONE_REFUSED };

  Kind : enum {
    HEADER,
    LOOKUP, INSERT, REJECT,
    HIT, INVALID, OTHER, INSERTED, REJECTED,
    CMP, REPLAYED, REFUSED, FAILURE,
    WRITE
  };

  Message : record
    kind : Kind;
    seq : Seq;
    key : Key;
    addr : Addr;
    replay : boolean;
    fails : boolean;
    marked : boolean;
    erase : boolean;
    entry : Entry;
  end;

  Channel : record
    count : Count;
    slot : array [Slot] of Message;
  end;

var
  host : array [Seq] of record
    phase : HostPhase;
    key : Key;
    addr : Addr;
  end;
  retries : 0..RETRIES;

  -- channels, each in order
  link : Channel;
  to_cache : Channel;
  to_tracker : Channel;
  to_host : Channel;
  to_media : Channel;

  -- block state
  tracker : array [Entry] of record
    valid : boolean;
    key : Key;
    seq : Seq;
    replay : boolean;
  end;
  waiting : boolean;
  current : Message;
  received : array [Seq] of boolean;
  marked : array [Seq] of boolean;
  -- stale is a ghost bit, set on the completion of its own key that a
  -- failed first copy finds in the cache
  cache : record
    valid : boolean;
    key : Key;
    addr : Addr;
    stale : boolean;
  end;
  resets : 0..RESETS;

  -- ghost state for the properties
  executed : array [Seq] of 0..2;
  durable : array [Seq] of boolean;
  performed : array [Seq] of boolean;
  cached : array [Seq] of boolean;
  excused : array [Seq] of boolean;
  lossy : array [Seq] of boolean;

procedure push(var channel : Channel; message : Message);
begin
  assert channel.count < SLOTS "channel overflow";
  channel.slot[channel.count] := message;
  channel.count := channel.count + 1;
end;

procedure pop(var channel : Channel);
begin
  for i : 0..SLOTS-2 do
    if i + 1 < channel.count then
      channel.slot[i] := channel.slot[i + 1];
    end;
  end;
  channel.count := channel.count - 1;
  undefine channel.slot[channel.count];
end;

procedure empty(var channel : Channel);
begin
  channel.count := 0;
  undefine channel.slot;
end;

procedure send(var channel : Channel; kind : Kind; seq : Seq);
var message : Message;
begin
  undefine message;
  message.kind := kind;
  message.seq := seq;
  push(channel, message);
end;

-- A retry that executes can run beside a write that reused its tag after
-- the error completion of its first copy, so only a retry matches it.
function in_flight(key : Key; replay : boolean) : boolean;
begin
  return exists e : Entry do
    tracker[e].valid & tracker[e].key = key
    & (replay | !tracker[e].replay | !RETRY_MATCHED_BY_RETRIES)
  end;
end;

function free_entry() : boolean;
begin
  return exists e : Entry do !tracker[e].valid end;
end;

function room(channel : Channel) : boolean;
begin
  return channel.count < SLOTS;
end;

function block_idle() : boolean;
begin
  return link.count = 0 & to_cache.count = 0 & to_tracker.count = 0
       & to_host.count = 0 & to_media.count = 0 & !waiting
       & forall e : Entry do !tracker[e].valid end;
end;

function host_finished() : boolean;
begin
  return forall s : Seq do
    host[s].phase != UNSENT
  end & retries = RETRIES;
end;

-- a write classified new
procedure execute(header : Message);
var message : Message;
begin
  assert free_entry() "no tracker entry for a new write";
  for e : Entry do
    if !tracker[e].valid then
      tracker[e].valid := true;
      tracker[e].key := header.key;
      tracker[e].seq := header.seq;
      tracker[e].replay := header.replay;
      undefine message;
      message.kind := INSERT;
      message.seq := header.seq;
      message.key := header.key;
      message.addr := header.addr;
      message.entry := e;
      push(to_cache, message);
      return;
    end;
  end;
end;

procedure classify_new(header : Message);
begin
  if executed[header.seq] < 2 then
    executed[header.seq] := executed[header.seq] + 1;
  end;
  durable[header.seq] := true;
  send(to_media, WRITE, header.seq);
  execute(header);
  if !CMP_AFTER_INSERT then
    send(to_host, CMP, header.seq);
  end;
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
    durable[s] := false;
    performed[s] := false;
    cached[s] := false;
    excused[s] := false;
    lossy[s] := false;
  end;
  empty(link);
  empty(to_cache);
  empty(to_tracker);
  empty(to_host);
  empty(to_media);
  for e : Entry do
    tracker[e].valid := false;
    undefine tracker[e].key;
    undefine tracker[e].seq;
    undefine tracker[e].replay;
  end;
  waiting := false;
  undefine current;
  cache.valid := false;
  undefine cache.key;
  undefine cache.addr;
  undefine cache.stale;
  resets := 0;
  retries := 0;
end;

-- host
ruleset s : Seq; k : Key; a : Addr; lost : boolean; fails : boolean do
  rule "host sends a new write"
    host[s].phase = UNSENT
    & (s = 0 | host[s - 1].phase != UNSENT)
    & (forall t : Seq do host[t].phase = WAITING -> host[t].key != k end)
    & !(lost & fails)
    & room(link)
  ==>
  var message : Message;
  begin
    host[s].phase := WAITING;
    host[s].key := k;
    host[s].addr := a;
    if lost then
      lossy[s] := true;
    else
      undefine message;
      message.kind := HEADER;
      message.seq := s;
      message.key := k;
      message.addr := a;
      message.replay := false;
      message.fails := fails;
      push(link, message);
    end;
  end;
end;

ruleset s : Seq; lost : boolean; fails : boolean do
  rule "host retries a write"
    (host[s].phase = WAITING | host[s].phase = FAILED)
    & retries < RETRIES & !(lost & fails) & room(link)
  ==>
  var message : Message;
  begin
    retries := retries + 1;
    if lost then
      lossy[s] := true;
    else
      undefine message;
      message.kind := HEADER;
      message.seq := s;
      message.key := host[s].key;
      message.addr := host[s].addr;
      message.replay := true;
      message.fails := fails;
      push(link, message);
    end;
  end;
end;

rule "host takes a completion"
  to_host.count > 0
==>
var message : Message;
begin
  message := to_host.slot[0];
  pop(to_host);
  switch host[message.seq].phase
  case UNSENT:
    error "completion of a write that was never sent";
  case WAITING, FAILED:
    switch message.kind
    case CMP, REPLAYED:
      host[message.seq].phase := DONE_OK;
    case REFUSED:
      host[message.seq].phase := DONE_REFUSED;
    case FAILURE:
      host[message.seq].phase := FAILED;
    else
      error "host got an unexpected message";
    end;
  else
    -- a late copy for a write already answered
    if message.kind != CMP & message.kind != REPLAYED & message.kind != REFUSED
       & message.kind != FAILURE then
      error "host got an unexpected message";
    end;
  end;
end;

rule "completion lost"
  to_host.count > 0
==>
begin
  lossy[to_host.slot[0].seq] := true;
  pop(to_host);
end;

-- tracker
rule "tracker classifies a header"
  link.count > 0 & !waiting & free_entry()
  & room(to_cache) & room(to_host) & room(to_media)
==>
var header : Message;
var seen : boolean;
begin
  header := link.slot[0];
  pop(link);
  if header.kind != HEADER then
    error "tracker got an unexpected message on the link";
  end;

  seen := received[header.seq] | !SEEN_TABLE;
  received[header.seq] := true;
  if !seen & FIRST_COPY_MARK then
    marked[header.seq] := header.fails | (header.replay & UNSEEN_REPLAY_MARKED);
  end;

  -- a failed header's completion passes the cache in order, with its erase
  if header.fails then
    header.kind := REJECT;
    header.marked := !seen;
    header.erase := !seen & FAILED_WRITE_ERASE;
    undefine header.addr;
    undefine header.replay;
    undefine header.fails;
    push(to_cache, header);
  elsif in_flight(header.key, header.replay) then
    -- duplicate of an in-flight write, dropped
  elsif !header.replay | !seen then
    marked[header.seq] := false;
    classify_new(header);
  else
    waiting := true;
    header.marked := marked[header.seq];
    current := header;
    header.kind := LOOKUP;
    push(to_cache, header);
  end;
end;

rule "tracker takes a cache answer"
  to_tracker.count > 0 & room(to_host) & room(to_media) & room(to_cache)
==>
var message : Message;
begin
  message := to_tracker.slot[0];
  pop(to_tracker);
  switch message.kind
  case INSERTED:
    if !tracker[message.entry].valid | tracker[message.entry].seq != message.seq then
      error "insert done for an entry that the write does not own";
    end;
    tracker[message.entry].valid := false;
    undefine tracker[message.entry].key;
    undefine tracker[message.entry].seq;
    undefine tracker[message.entry].replay;
    if CMP_AFTER_INSERT then
      send(to_host, CMP, message.seq);
    end;
  case REJECTED:
    send(to_host, FAILURE, message.seq);
  case HIT, INVALID, OTHER:
    if !waiting | current.seq != message.seq then
      error "lookup answer that the tracker does not wait for";
    end;
    if current.marked then
      -- the first copy failed a check
      if message.kind = INVALID then
        marked[current.seq] := false;
        classify_new(current);
      else
        send(to_host, REFUSED, message.seq);
      end;
    else
      -- with the mark, an invalid word here was erased by a failed write
      -- of the same key, and this write has executed
      switch message.kind
      case HIT:
        send(to_host, REPLAYED, message.seq);
      case INVALID:
        if INVALID_WORD_REFUSES then
          send(to_host, REFUSED, message.seq);
        else
          classify_new(current);
        end;
      case OTHER:
        send(to_host, REFUSED, message.seq);
      end;
    end;
    waiting := false;
    undefine current;
  else
    error "tracker got an unexpected message from the cache";
  end;
end;

-- completion cache
rule "cache serves a request"
  to_cache.count > 0 & room(to_tracker)
==>
var message : Message;
begin
  message := to_cache.slot[0];
  pop(to_cache);
  switch message.kind
  case INSERT:
    cache.valid := true;
    cache.key := message.key;
    cache.addr := message.addr;
    cache.stale := false;
    cached[message.seq] := true;
    message.kind := INSERTED;
  case REJECT:
    if message.marked & cache.valid & cache.key = message.key then
      cache.stale := true;
    end;
    if message.erase & cache.valid & cache.key = message.key then
      cache.valid := false;
      undefine cache.key;
      undefine cache.addr;
      undefine cache.stale;
    end;
    message.kind := REJECTED;
  case LOOKUP:
    if cache.valid & cache.key = message.key & cache.addr = message.addr then
      message.kind := HIT;
    elsif !cache.valid then
      message.kind := INVALID;
    else
      message.kind := OTHER;
    end;
    if message.marked then
      assert !cache.valid | (executed[message.seq] = 0 & !(cache.key = message.key & cache.stale))
        "retry of a failed write refused on a completion older than its failure";
    elsif message.kind = OTHER | (message.kind = INVALID & INVALID_WORD_REFUSES) then
      assert cached[message.seq] "replay refused although its completion was never cached";
    end;
  else
    error "cache got an unexpected message";
  end;
  push(to_tracker, message);
end;

-- media
rule "media performs a write"
  to_media.count > 0
==>
begin
  if to_media.slot[0].kind != WRITE then
    error "media got an unexpected message";
  end;
  performed[to_media.slot[0].seq] := true;
  pop(to_media);
end;

-- core reset, which also resets the link layer and the media controllers
rule "core reset"
  resets < RESETS
==>
begin
  resets := resets + 1;
  for s : Seq do
    if host[s].phase = WAITING then
      lossy[s] := true;
    end;
    if host[s].phase = DONE_OK & !performed[s] then
      excused[s] := true;
    end;
    durable[s] := performed[s];
    executed[s] := 0;
  end;
  empty(link);
  empty(to_cache);
  empty(to_tracker);
  empty(to_host);
  empty(to_media);
  for e : Entry do
    tracker[e].valid := false;
    undefine tracker[e].key;
    undefine tracker[e].seq;
    undefine tracker[e].replay;
  end;
  waiting := false;
  undefine current;
  if RESET_CLEARS_TABLES then
    cache.valid := false;
    undefine cache.key;
    undefine cache.addr;
    undefine cache.stale;
    for s : Seq do
      cached[s] := false;
      received[s] := false;
      marked[s] := false;
    end;
  end;
end;

invariant "no second media write"
  forall s : Seq do executed[s] <= 1 end;

invariant "no lost write"
  forall s : Seq do
    host[s].phase = DONE_OK & !excused[s] -> durable[s]
  end;

-- one key is held twice only by a retry of a write whose error completion
-- the host took and the write that reused its tag
invariant "one entry per key and write"
  forall e : Entry do forall f : Entry do
    e != f & tracker[e].valid & tracker[f].valid
    -> tracker[e].seq != tracker[f].seq
       & (tracker[e].key != tracker[f].key
          | host[tracker[e].seq].phase != WAITING | host[tracker[f].seq].phase != WAITING)
  end end;

invariant "entry held by its executed write"
  forall e : Entry do
    tracker[e].valid -> executed[tracker[e].seq] = 1
  end;

invariant "every write answered unless something was lost"
  block_idle() & host_finished()
  -> forall s : Seq do host[s].phase != WAITING | lossy[s] end;

liveness "block drains"
  block_idle();
