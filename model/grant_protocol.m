-- Athenry-BPE grant, chain, queue and descriptor messages
--
-- Descriptor positions are relative to each queue's retired index and move down at retirement.
-- Every SDU is two frames (fragments) and a grant's payload area holds at most one frame, so a
-- grant fitted as chained and fitted again as an opening grant carries a different number of
-- words. One AXI read may be outstanding. Flags and PLOAM stops come only while no rewind is
-- pending (underruns may come at any time). Core resets, idle fill for an empty host ring, DBRu
-- and PLOAMu words and BIP values are left out.

const
  QUEUES: 2;
  GRANTS: 2;
  SLOTS: 2;
  RING: 2;
  READS: 1;
  SPAN: 6;
  -- the chain limit and the record table at the scale of the table
  CHAIN: 2;
  -- longest burst: an opening grant of 3 words and a chained grant of 2
  BURST: 5;
  -- header and trailer
  OPEN_OVERHEAD: 2;

type
  queue_t: scalarset(QUEUES);
  gid_t: scalarset(GRANTS);
  rank_t: 0..GRANTS-1;
  count_t: 0..GRANTS;
  desc_t: 0..SPAN-1;
  pos_t: 0..2*SPAN-1;
  words_t: 1..3;
  frames_t: 0..1;
  slot_t: 0..SLOTS-1;
  word_t: 0..RING-1;
  used_t: 0..RING;
  read_t: 0..READS-1;
  reads_t: 0..READS;
  length_t: 0..CHAIN;
  burst_words_t: 0..BURST;

  -- G_ENDED: the last strobe of the grant's own words has been seen, its end is not yet reported
  grant_state: enum {G_FREE, G_ACCEPTED, G_SCHEDULED, G_COMMITTED, G_STARTED, G_ENDED};
  grant_t: record
    state: grant_state;
    queue: queue_t;
    words: words_t;
    chained: boolean;
    link: gid_t;
    current: boolean;
    opening: boolean;
    last: boolean;
    frames: frames_t;
    checkpoint: pos_t;
    issued: frames_t;
    flagged: boolean;
    silent: boolean;
  end;

  slot_state: enum {S_FREE, S_FILLING, S_VALID};
  cache_slot_t: record
    state: slot_state;
    index: desc_t;
  end;

  -- OLT reassembly of the queue's Port-ID
  chain_state: enum {C_NONE, C_OPEN, C_BROKEN};
  queue_record_t: record
    next: pos_t;
    retired: 0..1;
    fill: desc_t;
    head: slot_t;
    tail: slot_t;
    slot: array [slot_t] of cache_slot_t;
    flagged: boolean;
    expect: desc_t;
    chain: chain_state;
    open: desc_t;
  end;

  word_state: enum {W_FREE, W_RESERVED, W_WRITTEN};
  ring_word_t: record
    state: word_state;
    late: boolean;
    owner: gid_t;
    pos: pos_t;
  end;

  read_kind: enum {R_FILL, R_DATA};
  read_entry_t: record
    kind: read_kind;
    late: boolean;
    queue: queue_t;
    slot: slot_t;
    index: desc_t;
    owner: gid_t;
    word: word_t;
    pos: pos_t;
  end;

  -- burst in progress: the grant whose words are being sent and how many of them went out
  -- T_DELETED: the chain's last grant was deleted, and the next chained structure opens a burst
  tail_state: enum {T_NONE, T_LIVE, T_DELETED};

  burst_t: record
    active: boolean;
    owner: gid_t;
    base: burst_words_t;
    sent: burst_words_t;
    cut: boolean;
  end;

  cut_t: record
    valid: boolean;
    owner: gid_t;
    pos: pos_t;
    header_sent: boolean;
  end;

var
  grant: array [gid_t] of grant_t;
  order: array [rank_t] of gid_t;
  count: count_t;

  -- intake: the open chain and a checked structure waiting for a free entry
  chain_open: boolean;
  chain_length: length_t;
  tail: tail_state;
  chain_tail: gid_t;
  waiting: boolean;
  waiting_chained: boolean;

  -- scheduler's open burst, and whether it came from the intake's current chain
  burst_open: boolean;
  burst_current: boolean;

  queue: array [queue_t] of queue_record_t;

  ring: array [word_t] of ring_word_t;
  ring_read: word_t;
  ring_write: word_t;
  ring_reserve: word_t;
  ring_used: used_t;

  read: array [read_t] of read_entry_t;
  reads: reads_t;

  burst: burst_t;
  cut: cut_t;

  operation: boolean;
  rewind: boolean;
  stop: boolean;
  flush: boolean;

  -- PHY side
  flush_ack: boolean;
  pending: array [rank_t] of gid_t;
  pending_words: array [rank_t] of burst_words_t;
  pending_count: count_t;
  phy_active: boolean;
  phy_words: burst_words_t;
  phy_sent: burst_words_t;

-- functions

function desc(p: pos_t): desc_t;
begin
  return p / 2;
end;

function fragment(p: pos_t): 0..1;
begin
  return p % 2;
end;

function rank_of(g: gid_t): rank_t;
begin
  for k: rank_t do
    if k < count & order[k] = g then
      return k;
    endif;
  endfor;
  error "grant not in table";
  return 0;
end;

function first_accepted(): count_t;
begin
  for k: rank_t do
    if k < count then
      if grant[order[k]].state = G_ACCEPTED then
        return k;
      endif;
    endif;
  endfor;
  return count;
end;

-- words of a grant's own part of the burst, the trailer counted with the last grant
function own_words(g: gid_t): burst_words_t;
var
  n: burst_words_t;
begin
  n := grant[g].words;
  if grant[g].opening then
    n := n - 1;
  endif;
  if grant[g].last then
    n := n + 1;
  endif;
  return n;
end;

function first_unissued(): count_t;
begin
  for k: rank_t do
    if k < count then
      if grant[order[k]].state = G_ACCEPTED then
        return k;
      endif;
      if grant[order[k]].state != G_ENDED then
        if grant[order[k]].issued < grant[order[k]].frames then
          return k;
        endif;
      endif;
    endif;
  endfor;
  return count;
end;

-- The earliest grant with reads to issue is fitted and its descriptor is cached. While a
-- rewind is pending only the burst in progress is fetched, and not after an underrun.
function fetch_ready(): boolean;
var
  j: count_t;
  g: gid_t;
  q: queue_t;
begin
  j := first_unissued();
  if j = count then
    return false;
  endif;
  g := order[j];
  if grant[g].state = G_ACCEPTED then
    return false;
  endif;
  if rewind & !(grant[g].state = G_STARTED & burst.active & !burst.cut) then
    return false;
  endif;
  q := grant[g].queue;
  return queue[q].slot[queue[q].head].state = S_VALID;
end;

function words_in(s: word_state): used_t;
var
  n: used_t;
begin
  n := 0;
  for w: word_t do
    if ring[w].state = s then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

-- the newest record, the last scheduled entry
function newest_record(): count_t;
begin
  if first_accepted() = 0 then
    return count;
  endif;
  return first_accepted() - 1;
end;

-- whether the open burst's grants start at rank 0, so that no entry can free before it is sent
function open_burst_at_head(): boolean;
var
  j: count_t;
begin
  j := newest_record();
  if j = count then
    return false;
  endif;
  if grant[order[0]].state != G_SCHEDULED then
    return false;
  endif;
  for k: rank_t do
    if k > 0 & k <= j then
      if grant[order[k]].opening then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

-- The open burst can still grow while the first accepted entry is chained, and while the
-- intake holds its chain open or a structure of it.
function close_allowed(): boolean;
var
  j: count_t;
begin
  if !burst_open | rewind then
    return false;
  endif;
  j := first_accepted();
  if j < count then
    if grant[order[j]].chained then
      return false;
    endif;
  endif;
  return !(chain_open | waiting) | !burst_current;
end;

-- An opening grant waits while the intake holds the open burst's chain open or a structure
-- of it, since its record would close that burst, unless the table is full with that burst
-- from rank 0 on and no entry can free before it is sent.
function opening_waits(): boolean;
var
  g: gid_t;
begin
  if first_accepted() = count then
    return false;
  endif;
  g := order[first_accepted()];
  return !grant[g].flagged & !grant[g].chained & grant[g].words >= OPEN_OVERHEAD &
         burst_open & (chain_open | waiting) & burst_current & !(count = GRANTS & open_burst_at_head());
end;

-- last rank of the oldest burst not yet committed, once every grant of it has a record and
-- the last one is known; count otherwise
function commit_end(): count_t;
var
  j: count_t;
  k: count_t;
begin
  j := 0;
  while j < count & grant[order[j]].state != G_ACCEPTED & grant[order[j]].state != G_SCHEDULED do
    j := j + 1;
  endwhile;
  k := j;
  while k < count do
    if grant[order[k]].state != G_SCHEDULED | (k > j & grant[order[k]].opening) then
      return count;
    endif;
    if grant[order[k]].last then
      return k;
    endif;
    k := k + 1;
  endwhile;
  return count;
end;

function any_ended(): boolean;
begin
  return exists k: rank_t do k < count & grant[order[k]].state = G_ENDED endexists;
end;

-- a chained structure behind a scheduled grant would be dropped as out of order
function behind_tail_accepted(): boolean;
var
  t: rank_t;
begin
  t := rank_of(chain_tail);
  for j: rank_t do
    if j > t & j < count then
      if grant[order[j]].state != G_ACCEPTED then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

procedure free_grant(g: gid_t);
begin
  for h: gid_t do
    if grant[h].state != G_FREE & h != g then
      if !isundefined(grant[h].link) then
        if grant[h].link = g then
          undefine grant[h].link;
        endif;
      endif;
    endif;
  endfor;
  if tail = T_LIVE & chain_tail = g then
    tail := T_DELETED;
    undefine chain_tail;
  endif;
  grant[g].state := G_FREE;
  undefine grant[g].queue;
  undefine grant[g].words;
  undefine grant[g].chained;
  undefine grant[g].link;
  undefine grant[g].current;
  undefine grant[g].opening;
  undefine grant[g].last;
  undefine grant[g].frames;
  undefine grant[g].checkpoint;
  undefine grant[g].issued;
  undefine grant[g].flagged;
  undefine grant[g].silent;
end;

procedure remove_rank(k: rank_t);
begin
  for j: rank_t do
    if j >= k & j + 1 < count then
      order[j] := order[j + 1];
    endif;
  endfor;
  count := count - 1;
  undefine order[count];
end;

-- A delete clears the chained bit of the entry behind, which then opens a burst.
procedure delete_rank(k: rank_t);
var
  g: gid_t;
begin
  g := order[k];
  if k + 1 < count then
    if grant[order[k + 1]].chained then
      assert grant[order[k + 1]].link = g "chained entry behind a grant it does not continue";
      grant[order[k + 1]].chained := false;
      undefine grant[order[k + 1]].link;
    endif;
  endif;
  free_grant(g);
  remove_rank(k);
end;

procedure unschedule(g: gid_t);
begin
  grant[g].state := G_ACCEPTED;
  undefine grant[g].opening;
  undefine grant[g].last;
  undefine grant[g].frames;
  undefine grant[g].checkpoint;
  undefine grant[g].issued;
  undefine grant[g].silent;
end;

procedure clear_burst();
begin
  burst.active := false;
  undefine burst.owner;
  undefine burst.base;
  undefine burst.sent;
  undefine burst.cut;
end;

procedure clear_cut();
begin
  cut.valid := false;
  undefine cut.owner;
  undefine cut.pos;
  undefine cut.header_sent;
end;

procedure close_chain();
begin
  chain_open := false;
  chain_length := 0;
  tail := T_NONE;
  undefine chain_tail;
end;

procedure open_chain();
begin
  chain_open := true;
  for g: gid_t do
    if grant[g].state = G_ACCEPTED | grant[g].state = G_SCHEDULED | grant[g].state = G_COMMITTED then
      grant[g].current := false;
    endif;
  endfor;
  if burst_open then
    burst_current := false;
  endif;
  chain_length := 1;
  tail := T_NONE;
  undefine chain_tail;
end;

procedure request_rewind();
begin
  rewind := true;
  flush := true;
end;

-- fragment 1 (LF set) closes the SDU that fragment 0 opened
procedure receive(q: queue_t; p: pos_t);
begin
  if fragment(p) = 0 then
    if queue[q].chain = C_NONE then
      queue[q].chain := C_OPEN;
      queue[q].open := desc(p);
    else
      queue[q].chain := C_BROKEN;
      undefine queue[q].open;
    endif;
  else
    if queue[q].chain = C_OPEN & queue[q].open = desc(p) then
      assert desc(p) = queue[q].expect "SDU delivered out of order or twice";
      queue[q].expect := queue[q].expect + 1;
    endif;
    queue[q].chain := C_NONE;
    undefine queue[q].open;
  endif;
end;

-- A frame cut after its header went out ends the OLT's chain as a bad SDU. With LF clear the
-- idle fill starts with an empty last fragment on the same Port-ID, so the chain ends there too.
procedure receive_cut(q: queue_t; header_sent: boolean);
begin
  if header_sent then
    queue[q].chain := C_NONE;
    undefine queue[q].open;
  endif;
end;

-- move a queue's positions down after its retired index advanced
procedure shift(q: queue_t; d: desc_t);
begin
  if d > 0 then
    for g: gid_t do
      if grant[g].state != G_FREE & grant[g].state != G_ACCEPTED & grant[g].queue = q then
        assert grant[g].checkpoint >= 2 * d "checkpoint behind the retired index";
        grant[g].checkpoint := grant[g].checkpoint - 2 * d;
      endif;
    endfor;
    for w: word_t do
      if ring[w].state = W_WRITTEN & !ring[w].late & grant[ring[w].owner].queue = q then
        ring[w].pos := ring[w].pos - 2 * d;
      endif;
    endfor;
    for r: read_t do
      if r < reads then
        if read[r].kind = R_FILL & read[r].queue = q then
          assert read[r].index >= d "fill behind the retired index";
          read[r].index := read[r].index - d;
        elsif read[r].kind = R_DATA & !read[r].late & grant[read[r].owner].queue = q then
          read[r].pos := read[r].pos - 2 * d;
        endif;
      endif;
    endfor;
    for s: slot_t do
      if queue[q].slot[s].state != S_FREE then
        assert queue[q].slot[s].index >= d "cached descriptor behind the retired index";
        queue[q].slot[s].index := queue[q].slot[s].index - d;
      endif;
    endfor;
    if cut.valid & grant[cut.owner].queue = q then
      cut.pos := cut.pos - 2 * d;
    endif;
    assert queue[q].next >= 2 * d "fetch position behind the retired index";
    queue[q].next := queue[q].next - 2 * d;
    queue[q].fill := queue[q].fill - d;
    assert queue[q].expect >= d "SDU released to the host before the OLT received it";
    queue[q].expect := queue[q].expect - d;
    if queue[q].chain = C_OPEN then
      queue[q].open := queue[q].open - d;
    endif;
  endif;
end;

procedure clear_cache(q: queue_t);
begin
  for s: slot_t do
    queue[q].slot[s].state := S_FREE;
    undefine queue[q].slot[s].index;
  endfor;
  queue[q].head := 0;
  queue[q].tail := 0;
  queue[q].fill := 0;
end;

procedure clear_ring();
begin
  for w: word_t do
    ring[w].state := W_FREE;
    undefine ring[w].late;
    undefine ring[w].owner;
    undefine ring[w].pos;
  endfor;
  ring_write := ring_read;
  ring_reserve := ring_read;
  ring_used := 0;
end;

-- ring words and reads of a grant that leaves with words unsent stay until the rewind executes
procedure orphan(g: gid_t);
begin
  for w: word_t do
    if ring[w].state != W_FREE then
      if !ring[w].late & ring[w].owner = g then
        ring[w].late := true;
        undefine ring[w].owner;
        undefine ring[w].pos;
      endif;
    endif;
  endfor;
  for r: read_t do
    if r < reads then
      if read[r].kind = R_DATA then
        if !read[r].late & read[r].owner = g then
          read[r].late := true;
          undefine read[r].owner;
          undefine read[r].pos;
        endif;
      endif;
    endif;
  endfor;
end;

procedure core_reset();
begin
  close_chain();
  for g: gid_t do
    grant[g].state := G_FREE;
  endfor;
  for g: gid_t do
    free_grant(g);
  endfor;
  for k: rank_t do
    undefine order[k];
  endfor;
  count := 0;
  waiting := false;
  undefine waiting_chained;
  burst_open := false;
  undefine burst_current;
  for q: queue_t do
    queue[q].next := 0;
    queue[q].retired := 0;
    clear_cache(q);
    queue[q].flagged := false;
    queue[q].expect := 0;
    queue[q].chain := C_NONE;
    undefine queue[q].open;
  endfor;
  ring_read := 0;
  clear_ring();
  for r: read_t do
    undefine read[r];
  endfor;
  reads := 0;
  clear_burst();
  clear_cut();
  stop := false;
  request_rewind();
end;

startstate
begin
  core_reset();
  operation := true;
  flush_ack := false;
  for k: rank_t do
    undefine pending[k];
    undefine pending_words[k];
  endfor;
  pending_count := 0;
  phy_active := false;
  undefine phy_words;
  undefine phy_sent;
end;

-- Intake and table insert. A new grant goes anywhere behind the scheduled grants but never
-- between two grants of a chain. A structure that opens a chain needs room for the header and
-- trailer.
function insert_place(p: rank_t): boolean;
begin
  return p <= count &
    forall j: rank_t do j < p | j >= count | grant[order[j]].state = G_ACCEPTED endforall &
    (p = count | !grant[order[p]].chained);
end;

procedure insert(g: gid_t; p: count_t; q: queue_t; w: words_t);
var
  k: count_t;
begin
  k := count;
  while k > p do
    order[k] := order[k - 1];
    k := k - 1;
  endwhile;
  order[p] := g;
  count := count + 1;
  grant[g].state := G_ACCEPTED;
  grant[g].queue := q;
  grant[g].words := w;
  grant[g].chained := false;
  grant[g].current := true;
  grant[g].flagged := false;
end;

ruleset q: queue_t; w: 3..3; p: rank_t; g: gid_t do
  rule "accept opening allocation"
    operation & !stop & grant[g].state = G_FREE & (!waiting | !waiting_chained) & insert_place(p)
  ==>
  begin
    if !waiting then
      open_chain();
    endif;
    insert(g, p, q, w);
    tail := T_LIVE;
    chain_tail := g;
    waiting := false;
    undefine waiting_chained;
  end;
endruleset;

function chained_offer(): boolean;
begin
  return operation & !stop &
         (waiting & waiting_chained | !waiting & chain_open & chain_length < CHAIN);
end;

procedure continue_chain(g: gid_t);
begin
  if !waiting then
    chain_length := chain_length + 1;
    if chain_length = CHAIN then
      chain_open := false;
    endif;
  endif;
  tail := T_LIVE;
  chain_tail := g;
  waiting := false;
  undefine waiting_chained;
end;

-- a chained structure goes straight behind its predecessor
ruleset q: queue_t; w: 1..2; g: gid_t do
  rule "accept chained allocation"
    chained_offer() & grant[g].state = G_FREE & tail = T_LIVE & behind_tail_accepted()
  ==>
  var
    p: count_t;
  begin
    p := rank_of(chain_tail) + 1;
    insert(g, p, q, w);
    grant[g].chained := true;
    grant[g].link := chain_tail;
    continue_chain(g);
  end;
endruleset;

-- If its predecessor has been deleted, it goes in with its chained bit clear.
ruleset q: queue_t; w: 1..2; p: rank_t; g: gid_t do
  rule "accept chained allocation after a delete"
    chained_offer() & grant[g].state = G_FREE & tail = T_DELETED & insert_place(p)
  ==>
  begin
    insert(g, p, q, w);
    continue_chain(g);
  end;
endruleset;

-- The table drops a chained structure behind a grant scheduled since (out of order).
rule "waiting chained structure dropped"
  waiting & waiting_chained &
  (tail = T_NONE | tail = T_LIVE & !behind_tail_accepted())
==>
begin
  waiting := false;
  undefine waiting_chained;
end;

-- The table is full and the framer offers the next structure, which the intake checks and holds.
ruleset chained: boolean do
  rule "structure waits for an entry"
    operation & !stop & !waiting & count = GRANTS &
    (!chained | chain_open & chain_length < CHAIN & tail != T_NONE)
  ==>
  begin
    waiting := true;
    waiting_chained := chained;
    if chained then
      chain_length := chain_length + 1;
      if chain_length = CHAIN then
        chain_open := false;
      endif;
    else
      open_chain();
    endif;
  end;
endruleset;

-- The open chain ends by a gap in the stream, a dropped structure or the next BWmap.
rule "chain closes"
  chain_open & !waiting
==>
begin
  close_chain();
end;

-- The scheduler takes the earliest accepted grant as chained if its burst is open, and as an
-- opening grant otherwise. A flagged grant, or one too small to open a burst, is deleted.
rule "take grant"
  !rewind & first_accepted() < count & !opening_waits()
==>
var
  g: gid_t;
  j: count_t;
  q: queue_t;
  overhead: 0..OPEN_OVERHEAD;
begin
  j := first_accepted();
  g := order[j];
  q := grant[g].queue;
  if grant[g].chained then
    assert j > 0 & order[j - 1] = grant[g].link "chained grant not behind its predecessor";
  endif;
  if grant[g].flagged then
    delete_rank(j);
  elsif !grant[g].chained & grant[g].words < OPEN_OVERHEAD then
    delete_rank(j);
  else
    if grant[g].chained then
      assert burst_open "chained grant found its burst closed";
      assert !grant[order[j - 1]].last "chained grant behind the last grant of a burst";
      grant[g].opening := false;
      overhead := 0;
    else
      if burst_open then
        grant[order[newest_record()]].last := true;
      endif;
      grant[g].opening := true;
      burst_current := grant[g].current;
      overhead := OPEN_OVERHEAD;
    endif;
    if tail = T_DELETED then
      tail := T_NONE;
    endif;
    grant[g].state := G_SCHEDULED;
    grant[g].last := false;
    grant[g].silent := false;
    if grant[g].words - overhead > 0 then
      grant[g].frames := 1;
    else
      grant[g].frames := 0;
    endif;
    grant[g].issued := 0;
    grant[g].checkpoint := queue[q].next;
    queue[q].next := queue[q].next + grant[g].frames;
    burst_open := true;
  endif;
end;

rule "close burst"
  close_allowed()
==>
begin
  assert newest_record() < count "open burst without a record";
  grant[order[newest_record()]].last := true;
  burst_open := false;
  undefine burst_current;
end;

-- descriptor fill, one descriptor per free slot
ruleset q: queue_t do
  rule "fill descriptor"
    queue[q].slot[queue[q].tail].state = S_FREE & reads < READS
  ==>
  begin
    queue[q].slot[queue[q].tail].state := S_FILLING;
    queue[q].slot[queue[q].tail].index := queue[q].fill;
    read[reads].kind := R_FILL;
    undefine read[reads].late;
    read[reads].queue := q;
    read[reads].slot := queue[q].tail;
    read[reads].index := queue[q].fill;
    reads := reads + 1;
    queue[q].tail := (queue[q].tail + 1) % SLOTS;
    queue[q].fill := queue[q].fill + 1;
  end;
endruleset;

-- fetch issuer: one frame per read, ring word reserved at issue
rule "issue payload read"
  reads < READS & ring_used < RING & fetch_ready()
==>
var
  g: gid_t;
  q: queue_t;
  p: pos_t;
  s: slot_t;
begin
  g := order[first_unissued()];
  q := grant[g].queue;
  p := grant[g].checkpoint + grant[g].issued;
  s := queue[q].head;
  assert queue[q].slot[s].index = desc(p) "fetch found the wrong descriptor in the cache";
  ring[ring_reserve].state := W_RESERVED;
  ring[ring_reserve].late := false;
  ring[ring_reserve].owner := g;
  read[reads].kind := R_DATA;
  read[reads].late := false;
  read[reads].owner := g;
  read[reads].word := ring_reserve;
  read[reads].pos := p;
  reads := reads + 1;
  ring_reserve := (ring_reserve + 1) % RING;
  ring_used := ring_used + 1;
  grant[g].issued := grant[g].issued + 1;
  if fragment(p) = 1 then
    queue[q].slot[s].state := S_FREE;
    undefine queue[q].slot[s].index;
    queue[q].head := (s + 1) % SLOTS;
  endif;
end;

-- AXI returns in order
rule "read data returns"
  reads > 0
==>
begin
  if read[0].kind = R_FILL then
    assert queue[read[0].queue].slot[read[0].slot].state = S_FILLING "fill data for a slot not being filled";
    assert queue[read[0].queue].slot[read[0].slot].index = read[0].index "fill data for another descriptor";
    queue[read[0].queue].slot[read[0].slot].state := S_VALID;
  else
    assert read[0].word = ring_write "payload returned out of ring order";
    assert ring[read[0].word].state = W_RESERVED "payload for a ring word not reserved";
    assert ring[read[0].word].late = read[0].late "late payload for a live ring word";
    if !read[0].late then
      assert ring[read[0].word].owner = read[0].owner "payload for a ring word it does not own";
      ring[read[0].word].pos := read[0].pos;
    endif;
    ring[read[0].word].state := W_WRITTEN;
    ring_write := (ring_write + 1) % RING;
  endif;
  for r: read_t do
    if r + 1 < reads then
      read[r] := read[r + 1];
    endif;
  endfor;
  reads := reads - 1;
  undefine read[reads];
end;

-- The burst unit offers the oldest burst once its last record is known. The schedule carries
-- the sum of the words of its grants.
rule "commit schedule"
  !rewind & !flush & !flush_ack & pending_count < GRANTS & commit_end() < count
==>
var
  j: count_t;
  m: count_t;
  n: burst_words_t;
begin
  j := 0;
  while grant[order[j]].state != G_SCHEDULED do
    j := j + 1;
  endwhile;
  m := commit_end();
  assert grant[order[j]].opening "oldest uncommitted record does not open a burst";
  for i: rank_t do
    if i < j then
      assert grant[order[i]].state = G_COMMITTED | grant[order[i]].state = G_STARTED |
             grant[order[i]].state = G_ENDED "schedule committed out of key order";
    endif;
  endfor;
  n := 0;
  for i: rank_t do
    if i >= j & i <= m then
      n := n + grant[order[i]].words;
      grant[order[i]].state := G_COMMITTED;
    endif;
  endfor;
  pending[pending_count] := order[j];
  pending_words[pending_count] := n;
  pending_count := pending_count + 1;
end;

-- PHY finishes its burst, withdraws the rest and acknowledges
rule "PHY withdraws pending schedules"
  flush & !flush_ack & !phy_active
==>
begin
  for k: rank_t do
    undefine pending[k];
    undefine pending_words[k];
  endfor;
  pending_count := 0;
  flush_ack := true;
end;

rule "PHY drops acknowledge"
  !flush & flush_ack
==>
begin
  flush_ack := false;
end;

-- rewind executes once the PHY is flushed, every grant has been reported and AXI is idle
rule "rewind executes"
  rewind & flush & flush_ack & !burst.active & !any_ended() & reads = 0
==>
var
  k: count_t;
  g: gid_t;
begin
  k := 0;
  while k < count do
    g := order[k];
    assert grant[g].state != G_STARTED & grant[g].state != G_ENDED "rewind reached a started grant";
    if stop then
      free_grant(g);
      remove_rank(k);
    else
      unschedule(g);
      k := k + 1;
    endif;
  endwhile;
  for q: queue_t do
    queue[q].next := queue[q].retired;
    clear_cache(q);
    queue[q].flagged := false;
  endfor;
  clear_ring();
  clear_cut();
  burst_open := false;
  undefine burst_current;
  rewind := false;
  stop := false;
  flush := false;
end;

procedure start_grants(first: count_t);
var
  k: count_t;
  done: boolean;
begin
  k := first;
  done := false;
  while !done do
    assert k < count & grant[order[k]].state = G_COMMITTED "burst holds a grant that is not committed";
    grant[order[k]].state := G_STARTED;
    undefine grant[order[k]].chained;
    undefine grant[order[k]].link;
    undefine grant[order[k]].current;
    done := grant[order[k]].last;
    k := k + 1;
  endwhile;
end;

-- the PHY starts the oldest pending schedule, and every grant of the burst counts as started
rule "PHY starts burst"
  !phy_active & !flush & pending_count > 0
==>
var
  g: gid_t;
  k: count_t;
begin
  g := pending[0];
  assert grant[g].state = G_COMMITTED "PHY started a withdrawn schedule";
  assert !burst.active "burst started while another is in progress";
  for i: rank_t do
    if i < rank_of(g) then
      assert grant[order[i]].state = G_ENDED "burst started out of key order";
    endif;
  endfor;
  phy_words := pending_words[0];
  for k: rank_t do
    if k + 1 < pending_count then
      pending[k] := pending[k + 1];
      pending_words[k] := pending_words[k + 1];
    endif;
  endfor;
  pending_count := pending_count - 1;
  undefine pending[pending_count];
  undefine pending_words[pending_count];
  phy_active := true;
  phy_sent := 0;
  k := rank_of(g);
  start_grants(k);
  burst.active := true;
  burst.owner := g;
  burst.base := 0;
  burst.sent := 0;
  burst.cut := false;
end;

-- One strobe, one word. An underrun may cut a frame before or after its header went out.
-- A strobe that ends a grant's words waits for the end report of the grant before, so that
-- at most one report is pending.
function strobe_allowed(): boolean;
begin
  if !burst.active | !any_ended() then
    return true;
  endif;
  return burst.sent + 1 < own_words(burst.owner);
end;

ruleset header_sent: boolean do
  rule "PHY strobe"
    phy_active & strobe_allowed()
  ==>
  var
    g: gid_t;
    q: queue_t;
    p: pos_t;
    area: burst_words_t;
    k: count_t;
  begin
    g := burst.owner;
    q := grant[g].queue;
    assert burst.active "strobe for a burst the engine is not sending";
    -- The OLT places a grant behind the words of the grants before it in the chain, less
    -- the trailer that the opening grant pays for but sends last.
    if grant[g].opening then
      assert phy_sent = burst.sent "opening grant's words out of place in the burst";
    else
      assert phy_sent + 1 = burst.base + burst.sent "chained grant's words out of place in the burst";
    endif;
    if grant[g].opening & burst.sent = 0 then
      assert phy_sent = 0 "header inside a burst";
    elsif grant[g].last & burst.sent + 1 = own_words(g) then
      assert phy_sent + 1 = phy_words "trailer before the end of the burst";
    else
      assert phy_sent > 0 "burst without a header";
      assert phy_sent + 1 < phy_words "burst without a trailer";
      if grant[g].opening then
        area := burst.sent - 1;
      else
        area := burst.sent;
      endif;
      if area < grant[g].frames & !burst.cut then
        p := grant[g].checkpoint + area;
        if ring[ring_read].state = W_WRITTEN & !ring[ring_read].late & ring[ring_read].owner = g then
          -- a silenced grant's ring words are read and dropped
          assert ring[ring_read].pos = p "ring word out of order";
          ring[ring_read].state := W_FREE;
          undefine ring[ring_read].late;
          undefine ring[ring_read].owner;
          undefine ring[ring_read].pos;
          ring_read := (ring_read + 1) % RING;
          ring_used := ring_used - 1;
        else
          assert ring[ring_read].state = W_FREE | (!ring[ring_read].late & ring[ring_read].owner = g)
            "ring word of another grant at the read pointer";
          burst.cut := true;
          cut.valid := true;
          cut.owner := g;
          cut.pos := p;
          cut.header_sent := header_sent & !grant[g].silent;
          request_rewind();
        endif;
      endif;
    endif;

    burst.sent := burst.sent + 1;
    if burst.sent = own_words(g) then
      grant[g].state := G_ENDED;
      if burst.cut & !(cut.valid & cut.owner = g) then
        grant[g].silent := true;
      endif;
      if grant[g].last then
        clear_burst();
      else
        k := rank_of(g) + 1;
        assert k < count "burst ran out of grants";
        assert grant[order[k]].state = G_STARTED & !grant[order[k]].opening "burst holds a grant outside the chain";
        burst.owner := order[k];
        burst.base := burst.base + grant[g].words;
        burst.sent := 0;
      endif;
      undefine grant[g].words;
      undefine grant[g].opening;
      undefine grant[g].last;
      undefine grant[g].issued;
    endif;

    phy_sent := phy_sent + 1;
    if phy_sent = phy_words then
      assert !burst.active "burst longer than its schedule";
      phy_active := false;
          undefine phy_words;
      undefine phy_sent;
    else
      assert burst.active "burst shorter than its schedule";
    endif;
  end;
endruleset;

-- Each grant's end report moves its queue's retired position. After an underrun whose cut
-- frame had already sent its header, the queue restarts at the start of that frame's SDU.
rule "report grant end"
  count > 0 & grant[order[0]].state = G_ENDED
==>
var
  g: gid_t;
  q: queue_t;
  last: pos_t;
begin
  g := order[0];
  q := grant[g].queue;

  -- what the OLT receives; nothing of a flagged grant
  if grant[g].flagged | grant[g].silent then
    orphan(g);
  elsif cut.valid & cut.owner = g then
    for k: frames_t do
      if grant[g].checkpoint + k < cut.pos then
        receive(q, grant[g].checkpoint + k);
      endif;
    endfor;
    receive_cut(q, cut.header_sent);
    orphan(g);
  else
    for k: frames_t do
      if k < grant[g].frames then
        receive(q, grant[g].checkpoint + k);
      endif;
    endfor;
    for w: word_t do
      assert ring[w].state = W_FREE | ring[w].late | ring[w].owner != g "unsent ring word of an ended grant";
    endfor;
  endif;

  -- retired position
  if grant[g].flagged | queue[q].flagged | grant[g].silent then
    last := queue[q].retired;
  elsif cut.valid & cut.owner = g then
    if cut.header_sent then
      last := 2 * desc(cut.pos);
    else
      last := cut.pos;
    endif;
  else
    last := grant[g].checkpoint + grant[g].frames;
  endif;
  if grant[g].flagged then
    queue[q].flagged := true;
  endif;
  if cut.valid & cut.owner = g then
    clear_cut();
  endif;

  free_grant(g);
  remove_rank(0);
  queue[q].retired := fragment(last);
  shift(q, desc(last));
end;

-- Errored flag from the framer. Once the last strobe of its own words is out a grant counts as
-- sent even before its end is reported.
ruleset g: gid_t do
  rule "allocation flagged errored"
    !rewind & grant[g].state != G_FREE & grant[g].state != G_ENDED & !grant[g].flagged
  ==>
  begin
    grant[g].flagged := true;
    if grant[g].state != G_ACCEPTED then
      request_rewind();
    endif;
    -- later grants of the queue in the burst in progress send idle words instead of frames
    if grant[g].state = G_STARTED then
      for k: rank_t do
        if k > rank_of(g) & k < count then
          if grant[order[k]].state = G_STARTED & grant[order[k]].queue = grant[g].queue then
            grant[order[k]].silent := true;
          endif;
        endif;
      endfor;
    endif;
  end;
endruleset;

-- PLOAM state
rule "PLOAM leaves Operation"
  operation & !rewind
==>
begin
  operation := false;
  stop := true;
  close_chain();
  waiting := false;
  undefine waiting_chained;
  request_rewind();
end;

rule "PLOAM returns to Operation"
  !operation
==>
begin
  operation := true;
end;

invariant "ring words in stream order"
  ring_used = RING - words_in(W_FREE) &
  forall w: word_t do
    ((w + RING - ring_read) % RING < words_in(W_WRITTEN) -> ring[w].state = W_WRITTEN) &
    ((w + RING - ring_read) % RING >= words_in(W_WRITTEN) & (w + RING - ring_read) % RING < ring_used
      -> ring[w].state = W_RESERVED) &
    ((w + RING - ring_read) % RING >= ring_used -> ring[w].state = W_FREE)
  endforall;

invariant "ring owners are live grants"
  forall w: word_t do
    ring[w].state = W_FREE | (ring[w].late & rewind) |
    (!ring[w].late & grant[ring[w].owner].state != G_FREE)
  endforall;

invariant "one slot per descriptor"
  forall q: queue_t do
    queue[q].slot[0].state = S_FREE | queue[q].slot[1].state = S_FREE |
    queue[q].slot[0].index != queue[q].slot[1].index
  endforall;

invariant "committed grants are pending at the PHY"
  flush | flush_ack | forall g: gid_t do
    grant[g].state != G_COMMITTED |
    exists k: rank_t do k < pending_count & rank_of(pending[k]) <= rank_of(g) endexists
  endforall;

invariant "pending schedules are committed grants"
  flush | forall k: rank_t do
    k >= pending_count | grant[pending[k]].state = G_COMMITTED
  endforall;

invariant "chained entries sit behind their predecessors"
  forall k: rank_t do
    k >= count |
    (grant[order[k]].state != G_ACCEPTED & grant[order[k]].state != G_SCHEDULED) |
    !grant[order[k]].chained |
    (k > 0 & order[k - 1] = grant[order[k]].link)
  endforall;

-- Allocations, flags and PLOAM changes may come at any time, so a deadlock shows as
-- pending work with none of the other rules enabled. The chain's gap count always runs out
-- unless a structure waits for an entry.
invariant "pending work can move"
  (count = 0 & !phy_active & reads = 0 & !flush & !flush_ack & !waiting) |
  (!rewind & first_accepted() < count & !opening_waits()) |
  close_allowed() |
  (chain_open & !waiting) |
  (waiting & count < GRANTS) |
  (waiting & waiting_chained & (tail = T_NONE | tail = T_LIVE & !behind_tail_accepted())) |
  (reads < READS & exists q: queue_t do queue[q].slot[queue[q].tail].state = S_FREE endexists) |
  (reads < READS & ring_used < RING & fetch_ready()) |
  reads > 0 |
  (!rewind & !flush & !flush_ack & pending_count < GRANTS & commit_end() < count) |
  (flush & !flush_ack & !phy_active) |
  (!flush & flush_ack) |
  (rewind & flush & flush_ack & !burst.active & !any_ended() & reads = 0) |
  (!phy_active & !flush & pending_count > 0) |
  (phy_active & strobe_allowed()) |
  (count > 0 & grant[order[0]].state = G_ENDED);
