-- Athenry-BPE grant, queue and descriptor messages
--
-- Descriptor positions are relative to each queue's retired index and move down at retirement.
-- Every SDU is two frames (fragments), every grant one payload word holding one frame, and two
-- AXI reads may be outstanding. Flags, PLOAM stops and core resets come only while no rewind is
-- pending (underruns may come at any time). Idle fill for an empty host ring, DBRu, PLOAMu and
-- BIP words, and SDU order across a core reset are left out.

const
  QUEUES: 2;
  GRANTS: 3;
  SLOTS: 2;
  RING: 3;
  READS: 2;
  SPAN: 6;

type
  queue_t: scalarset(QUEUES);
  gid_t: scalarset(GRANTS);
  rank_t: 0..GRANTS-1;
  count_t: 0..GRANTS;
  desc_t: 0..SPAN-1;
  pos_t: 0..2*SPAN-1;
  words_t: 1..1;
  sent_t: 0..1;
  slot_t: 0..SLOTS-1;
  word_t: 0..RING-1;
  used_t: 0..RING;
  read_t: 0..READS-1;
  reads_t: 0..READS;

  grant_state: enum {G_FREE, G_ACCEPTED, G_SCHEDULED, G_COMMITTED, G_STARTED};
  grant_t: record
    state: grant_state;
    queue: queue_t;
    words: words_t;
    checkpoint: pos_t;
    issued: sent_t;
    flagged: boolean;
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

  burst_t: record
    active: boolean;
    owner: gid_t;
    sent: sent_t;
    cut: boolean;
    cut_pos: pos_t;
    header_sent: boolean;
  end;

var
  grant: array [gid_t] of grant_t;
  order: array [rank_t] of gid_t;
  count: count_t;

  queue: array [queue_t] of queue_record_t;

  ring: array [word_t] of ring_word_t;
  ring_read: word_t;
  ring_write: word_t;
  ring_reserve: word_t;
  ring_used: used_t;

  read: array [read_t] of read_entry_t;
  reads: reads_t;

  burst: burst_t;
  retire: burst_t;

  operation: boolean;
  rewind: boolean;
  stop: boolean;
  flush: boolean;

  -- PHY side
  flush_ack: boolean;
  pending: array [rank_t] of gid_t;
  pending_count: count_t;
  phy_active: boolean;
  phy_old: boolean;
  phy_owner: gid_t;
  phy_words: words_t;
  phy_sent: sent_t;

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

function first_unissued(): count_t;
begin
  for k: rank_t do
    if k < count then
      if grant[order[k]].issued < grant[order[k]].words then
        return k;
      endif;
    endif;
  endfor;
  return count;
end;

-- The earliest grant with reads to issue is fitted and its descriptor is cached. While a
-- rewind is pending only a started burst that has not underrun is fetched.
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
  if rewind & !(burst.active & burst.owner = g & !burst.cut) then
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

procedure free_grant(g: gid_t);
begin
  grant[g].state := G_FREE;
  undefine grant[g].queue;
  undefine grant[g].words;
  undefine grant[g].checkpoint;
  undefine grant[g].issued;
  undefine grant[g].flagged;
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

procedure clear_burst(var b: burst_t);
begin
  b.active := false;
  undefine b.owner;
  undefine b.sent;
  undefine b.cut;
  undefine b.cut_pos;
  undefine b.header_sent;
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
procedure receive_cut(q: queue_t; p: pos_t; header_sent: boolean);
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
    if burst.active & grant[burst.owner].queue = q & burst.cut then
      burst.cut_pos := burst.cut_pos - 2 * d;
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

procedure core_reset();
begin
  for g: gid_t do
    free_grant(g);
  endfor;
  for k: rank_t do
    undefine order[k];
  endfor;
  count := 0;
  for q: queue_t do
    queue[q].next := 0;
    queue[q].retired := 0;
    clear_cache(q);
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
  clear_burst(burst);
  clear_burst(retire);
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
  endfor;
  pending_count := 0;
  phy_active := false;
  phy_old := false;
  undefine phy_owner;
  undefine phy_words;
  undefine phy_sent;
end;

-- intake: a new key goes behind every scheduled grant
ruleset q: queue_t; w: words_t; p: rank_t; g: gid_t do
  rule "accept allocation"
    operation & !stop & grant[g].state = G_FREE & p <= count &
    forall j: rank_t do j < p | j >= count | grant[order[j]].state = G_ACCEPTED endforall
  ==>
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
    grant[g].issued := 0;
    grant[g].flagged := false;
  end;
endruleset;

-- scheduler takes the earliest accepted grant, or deletes it if flagged
rule "fit grant"
  !rewind & exists j: rank_t do j < count & grant[order[j]].state = G_ACCEPTED endexists
==>
var
  g: gid_t;
  j: count_t;
begin
  j := 0;
  while grant[order[j]].state != G_ACCEPTED do
    j := j + 1;
  endwhile;
  g := order[j];
  for i: rank_t do
    if i > j & i < count then
      assert grant[order[i]].state = G_ACCEPTED "grant fitted out of key order";
    endif;
  endfor;
  if grant[g].flagged then
    free_grant(g);
    remove_rank(j);
  else
    grant[g].state := G_SCHEDULED;
    grant[g].checkpoint := queue[grant[g].queue].next;
    queue[grant[g].queue].next := queue[grant[g].queue].next + grant[g].words;
  endif;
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

-- burst unit offers schedules in key order
rule "commit schedule"
  !rewind & !flush & !flush_ack & pending_count < GRANTS &
  exists j: rank_t do j < count & grant[order[j]].state = G_SCHEDULED endexists
==>
var
  j: count_t;
begin
  j := 0;
  while grant[order[j]].state != G_SCHEDULED do
    j := j + 1;
  endwhile;
  for i: rank_t do
    if i < j then
      assert grant[order[i]].state = G_COMMITTED | grant[order[i]].state = G_STARTED "schedule committed out of key order";
    endif;
  endfor;
  grant[order[j]].state := G_COMMITTED;
  pending[pending_count] := order[j];
  pending_count := pending_count + 1;
end;

-- PHY finishes its burst, withdraws the rest and acknowledges
rule "PHY withdraws pending schedules"
  flush & !flush_ack & !phy_active
==>
begin
  for k: rank_t do
    undefine pending[k];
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

-- rewind executes once the PHY is flushed, every burst has been reported and AXI is idle
rule "rewind executes"
  rewind & flush & flush_ack & !burst.active & !retire.active & reads = 0
==>
var
  k: count_t;
  g: gid_t;
begin
  k := 0;
  while k < count do
    g := order[k];
    assert grant[g].state != G_STARTED "rewind reached a started grant";
    if stop then
      free_grant(g);
      remove_rank(k);
    else
      grant[g].state := G_ACCEPTED;
      undefine grant[g].checkpoint;
      grant[g].issued := 0;
      k := k + 1;
    endif;
  endwhile;
  for q: queue_t do
    queue[q].next := queue[q].retired;
    clear_cache(q);
  endfor;
  clear_ring();
  rewind := false;
  stop := false;
  flush := false;
end;

-- the PHY starts the oldest pending schedule
rule "PHY starts burst"
  !phy_active & !flush & pending_count > 0
==>
var
  g: gid_t;
begin
  g := pending[0];
  assert grant[g].state = G_COMMITTED "PHY started a withdrawn schedule";
  assert !burst.active "burst started while another is in progress";
  for i: rank_t do
    if i < rank_of(g) then
      assert grant[order[i]].state = G_STARTED "burst started out of key order";
    endif;
  endfor;
  for k: rank_t do
    if k + 1 < pending_count then
      pending[k] := pending[k + 1];
    endif;
  endfor;
  pending_count := pending_count - 1;
  undefine pending[pending_count];
  phy_active := true;
  phy_old := false;
  phy_owner := g;
  phy_words := grant[g].words;
  phy_sent := 0;
  grant[g].state := G_STARTED;
  burst.active := true;
  burst.owner := g;
  burst.sent := 0;
  burst.cut := false;
  undefine burst.cut_pos;
  undefine burst.header_sent;
end;

-- One strobe, one word. An underrun may cut a frame before or after its header went out.
-- The last word waits for the previous report.
ruleset header_sent: boolean do
  rule "PHY strobe"
    phy_active & (phy_old | phy_sent + 1 < phy_words | !retire.active)
  ==>
  var
    g: gid_t;
    p: pos_t;
  begin
    if !phy_old then
      g := burst.owner;
      assert burst.active & g = phy_owner "strobe for a burst the engine is not sending";
      p := grant[g].checkpoint + burst.sent;
      if !burst.cut then
        if ring[ring_read].state = W_WRITTEN & !ring[ring_read].late & ring[ring_read].owner = g then
          assert ring[ring_read].pos = p "ring word out of order";
          ring[ring_read].state := W_FREE;
          undefine ring[ring_read].late;
          undefine ring[ring_read].owner;
          undefine ring[ring_read].pos;
          ring_read := (ring_read + 1) % RING;
          ring_used := ring_used - 1;
        else
          assert ring[ring_read].state = W_FREE | (!ring[ring_read].late & ring[ring_read].owner = g) "ring word of another grant at the read pointer";
          burst.cut := true;
          burst.cut_pos := p;
          burst.header_sent := header_sent;
          request_rewind();
        endif;
      endif;
      burst.sent := burst.sent + 1;
    endif;

    phy_sent := phy_sent + 1;
    if phy_sent = phy_words then
      phy_active := false;
      phy_old := false;
      undefine phy_owner;
      undefine phy_words;
      undefine phy_sent;
      if burst.active then
        retire := burst;
        clear_burst(burst);
      endif;
    endif;
  end;
endruleset;

-- The burst end report moves the retired position. After an underrun whose cut frame had
-- already sent its header, the queue restarts at the start of that frame's SDU.
rule "report burst end"
  retire.active
==>
var
  g: gid_t;
  q: queue_t;
  last: pos_t;
begin
  g := retire.owner;
  q := grant[g].queue;
  assert rank_of(g) = 0 "burst reported out of key order";
  if grant[g].flagged then
    last := queue[q].retired;
  elsif retire.cut then
    for k: sent_t do
      if grant[g].checkpoint + k < retire.cut_pos then
        receive(q, grant[g].checkpoint + k);
      endif;
    endfor;
    receive_cut(q, retire.cut_pos, retire.header_sent);
    if retire.header_sent then
      last := 2 * desc(retire.cut_pos);
    else
      last := retire.cut_pos;
    endif;
  else
    for k: sent_t do
      if k < grant[g].words then
        receive(q, grant[g].checkpoint + k);
      endif;
    endfor;
    last := grant[g].checkpoint + grant[g].words;
  endif;
  -- ring words of a cut burst stay until the rewind executes
  for w: word_t do
    if ring[w].state != W_FREE then
      if !ring[w].late & ring[w].owner = g then
        assert retire.cut "unsent ring word of a finished burst";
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
  free_grant(g);
  remove_rank(0);
  clear_burst(retire);
  queue[q].retired := fragment(last);
  shift(q, desc(last));
end;

-- Errored flag from the framer. Once its last word is out a burst counts as sent even before
-- its end is reported, because the next burst may already have started behind it.
ruleset g: gid_t do
  rule "allocation flagged errored"
    !rewind & grant[g].state != G_FREE & !grant[g].flagged &
    (grant[g].state != G_STARTED | (burst.active & burst.owner = g))
  ==>
  begin
    grant[g].flagged := true;
    if grant[g].state != G_ACCEPTED then
      request_rewind();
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
  request_rewind();
end;

rule "PLOAM returns to Operation"
  !operation
==>
begin
  operation := true;
end;

-- core reset leaves the PHY and the host alone
rule "core reset"
  !rewind
==>
begin
  core_reset();
  if phy_active then
    phy_old := true;
  endif;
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
    exists k: rank_t do k < pending_count & pending[k] = g endexists
  endforall;

invariant "pending schedules are committed grants"
  flush | forall k: rank_t do
    k >= pending_count | grant[pending[k]].state = G_COMMITTED
  endforall;

-- Allocations, flags, PLOAM changes and resets may come at any time, so a deadlock shows as
-- pending work with none of the other rules enabled.
invariant "pending work can move"
  (count = 0 & !phy_active & reads = 0 & !flush & !flush_ack) |
  (!rewind & exists j: rank_t do j < count & grant[order[j]].state = G_ACCEPTED endexists) |
  (reads < READS & exists q: queue_t do queue[q].slot[queue[q].tail].state = S_FREE endexists) |
  (reads < READS & ring_used < RING & fetch_ready()) |
  reads > 0 |
  (!rewind & !flush & !flush_ack & pending_count < GRANTS &
   exists j: rank_t do j < count & grant[order[j]].state = G_SCHEDULED endexists) |
  (flush & !flush_ack & !phy_active) |
  (!flush & flush_ack) |
  (rewind & flush & flush_ack & !burst.active & !retire.active & reads = 0) |
  (!phy_active & !flush & pending_count > 0) |
  (phy_active & (phy_old | phy_sent + 1 < phy_words | !retire.active)) |
  retire.active;
