-- Athenry-BPE grant table, scheduler and fetch pipeline, one rule firing per clock cycle
--
-- Every frame is one whole descriptor and every grant one frame, each queue has four descriptors
-- posted, and the cache has four slots per queue filled in aligned blocks of two. The queue of the
-- last grant taken fills a window of four entries after its head instead, whose descriptors are
-- never written to the slots. Keys are kept as the order of the table, so a new grant picks its
-- place among the entries. Bursts and ring data are left out. A retirement and one of a flag, an
-- underrun or a PLOAM stop may come in any cycle.

const
  QUEUES: 2;
  GRANTS: 2;
  SLOTS: 4;
  WINDOW: 4;
  BLOCK: 2;
  POSTED: 4;
  READS: 2;
  FIFO: 1;

  -- events besides a flag of rank 0..GRANTS-1
  FLAG_NEW: GRANTS;
  UNDERRUN: GRANTS + 1;
  STOP: GRANTS + 2;
  NO_EVENT: GRANTS + 3;

type
  queue_t: scalarset(QUEUES);
  rank_t: 0..GRANTS-1;
  count_t: 0..GRANTS;
  index_t: 0..POSTED;
  -- two frames per grant runs past five minutes
  frames_t: 1..1;
  epoch_t: 0..1;
  fifo_t: 0..FIFO-1;
  fifo_count_t: 0..FIFO;
  read_t: 0..READS-1;
  reads_t: 0..READS;
  event_t: 0..NO_EVENT;

  grant_t: record
    queue: queue_t;
    frames: frames_t;
    scheduled: boolean;
    flagged: boolean;
    finished: boolean;
    last: index_t;
  end;

  -- the earliest accepted grant as offered to the scheduler
  head_register_t: record
    current: boolean;
    present: boolean;
    queue: queue_t;
    frames: frames_t;
  end;

  queue_record_t: record
    fetch: index_t;
    retired: index_t;
    free: index_t;
    fill: index_t;
    written: index_t;
    head_valid: boolean;
    head: index_t;
  end;

  frame_t: record
    queue: queue_t;
    index: index_t;
    epoch: epoch_t;
  end;

  read_entry_t: record
    fill: boolean;
    window: boolean;
    stale: boolean;
    queue: queue_t;
    first: index_t;
    size: 0..BLOCK;
    epoch: epoch_t;
    owner: epoch_t;
  end;

  pick_t: record
    valid: boolean;
    queue: queue_t;
  end;

  -- fill request waiting for AR, whose address and new fill index are formed in its second cycle
  candidate_t: record
    valid: boolean;
    ready: boolean;
    window: boolean;
    queue: queue_t;
    first: index_t;
    size: 0..BLOCK;
    after: index_t;
  end;

  -- port 1 reads the two rows of a descriptor in two cycles, then loads the head register
  head_load_t: record
    stage: 0..2;
    queue: queue_t;
    index: index_t;
    epoch: epoch_t;
  end;

var
  table: array [rank_t] of grant_t;
  count: count_t;
  bound: count_t;
  head: head_register_t;
  queue: array [queue_t] of queue_record_t;

  busy: boolean;
  current: rank_t;
  current_queue: queue_t;
  position: index_t;
  left: 0..2;
  taken_epoch: epoch_t;

  fifo: array [fifo_t] of frame_t;
  fifo_count: fifo_count_t;

  read: array [read_t] of read_entry_t;
  reads: reads_t;

  pick: pick_t;
  candidate: candidate_t;

  buffer: read_entry_t;
  buffer_valid: boolean;

  -- lookahead window of the queue of the last grant taken, entry k holding descriptor k
  window_queue: queue_t;
  window_set: boolean;
  window_filled: boolean;
  window_owner: epoch_t;
  window: array [index_t] of boolean;

  load: head_load_t;

  rewind: boolean;
  stop: boolean;
  epoch: epoch_t;

procedure drop_grant(k: rank_t);
begin
  for j: rank_t do
    if j >= k & j + 1 < count then
      table[j] := table[j + 1];
    endif;
  endfor;
  count := count - 1;
  undefine table[count];
end;

-- The window's queue fills its window while its SDUs are short (deep), and keeps doing so until the
-- window is handed over once it has a window fill. Any other queue fills its slots.
function window_fills(q: queue_t; deep: boolean): boolean;
begin
  if !window_set then
    return false;
  endif;
  return window_queue = q & (window_filled | deep & !rewind);
end;

function window_holder(q: queue_t): boolean;
begin
  if !window_set then
    return false;
  endif;
  return window_queue = q;
end;

function window_holds(q: queue_t; k: index_t): boolean;
begin
  if !window_set then
    return false;
  endif;
  return window_queue = q & window[k];
end;

-- descriptors left to read, and at least a block of slots free, or room in the window for the
-- whole block
function fill_wanted(q: queue_t; deep: boolean): boolean;
begin
  if window_fills(q, deep) & deep & !rewind then
    return queue[q].fill < POSTED & queue[q].fill + BLOCK - 1 <= queue[q].free + WINDOW;
  endif;
  return queue[q].fill < POSTED & queue[q].fill - queue[q].free <= SLOTS - BLOCK;
end;

-- the fill buffer takes one slot fill, counting the fill on its way
function fill_in_flight(): boolean;
begin
  for r: read_t do
    if r < reads then
      if read[r].fill & !read[r].window then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- a descriptor that the scheduler waits for is in the slots, the window or a fill on its way
function coming(q: queue_t; k: index_t): boolean;
begin
  if k < queue[q].written | window_holds(q, k) then
    return true;
  endif;
  if buffer_valid then
    if buffer.queue = q & !buffer.stale & buffer.first <= k & k < buffer.first + buffer.size then
      return true;
    endif;
  endif;
  for r: read_t do
    if r < reads then
      if read[r].fill & read[r].queue = q & !read[r].stale & read[r].first <= k &
         k < read[r].first + read[r].size then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function block_size(f: index_t): index_t;
begin
  if POSTED - f < BLOCK - f % BLOCK then
    return POSTED - f;
  endif;
  return BLOCK - f % BLOCK;
end;

startstate
begin
  undefine table;
  count := 0;
  bound := 0;
  head.current := false;
  head.present := false;
  undefine head.queue;
  undefine head.frames;
  for q: queue_t do
    queue[q].fetch := 0;
    queue[q].retired := 0;
    queue[q].free := 0;
    queue[q].fill := 0;
    queue[q].written := 0;
    queue[q].head_valid := false;
    undefine queue[q].head;
  endfor;
  busy := false;
  undefine current;
  undefine current_queue;
  undefine position;
  undefine left;
  undefine taken_epoch;
  undefine fifo;
  fifo_count := 0;
  undefine read;
  reads := 0;
  pick.valid := false;
  undefine pick.queue;
  candidate.valid := false;
  candidate.ready := false;
  undefine candidate.window;
  undefine candidate.queue;
  undefine candidate.first;
  undefine candidate.size;
  undefine candidate.after;
  undefine buffer;
  buffer_valid := false;
  undefine window_queue;
  window_set := false;
  window_filled := false;
  window_owner := 0;
  for k: index_t do
    window[k] := false;
  endfor;
  load.stage := 0;
  undefine load.queue;
  undefine load.index;
  undefine load.epoch;
  rewind := false;
  stop := false;
  epoch := 0;
end;

-- The rewind executes alone, once AXI, the fill buffer, the fragment FIFO, the scheduler and
-- port 1 are idle.
function executing(): boolean;
begin
  return rewind & reads = 0 & !buffer_valid & fifo_count = 0 & !busy & load.stage = 0;
end;

function first_flagged(): boolean;
begin
  for j: rank_t do
    if j < count then
      if !table[j].scheduled then
        return table[j].flagged;
      endif;
    endif;
  endfor;
  return false;
end;

-- An arrival that the table would not insert is the same as none.
function insertable(place: count_t; burst_end: boolean): boolean;
var
  idle: boolean;
begin
  idle := !busy & !rewind & !executing();
  return count < GRANTS & place <= count & !stop & !executing() & !burst_end &
         !(idle & first_flagged()) & !(idle & head.current & head.present) &
         !(count > 0 & table[0].scheduled & place < bound);
end;

function retirable(): boolean;
begin
  return count > 0 & table[0].finished & queue[table[0].queue].free >= table[0].last;
end;

-- One clock edge. The inputs are a new grant with its place in key order, an AXI beat, a burst
-- end and one event (a flag of an entry or of the new grant, an underrun or a PLOAM stop).
procedure clock(arrival: boolean; place: count_t; var incoming: grant_t; beat: boolean;
                burst_end: boolean; event: event_t; deep: boolean);
var
  k: index_t;
  q: queue_t;
  execute: boolean;
  any_accepted: boolean;
  first: rank_t;
  first_queue: queue_t;
  first_frames: frames_t;
  retire: boolean;
  next_valid: boolean;
  next_flagged: boolean;
  sched_delete: boolean;
  delete: boolean;
  take: boolean;
  late: boolean;
  insert: boolean;
  insert_first: boolean;
  flag_valid: boolean;
  active: boolean;
  fill_issued: boolean;
  candidate_load: boolean;
  picked: boolean;
  picked_queue: queue_t;
  after: index_t;
  written_now: boolean;
  written_queue: queue_t;
  written_index: index_t;
  done: boolean;
  old: queue_t;
begin
  execute := executing();

  -- grant table outputs, from the registers at the start of the cycle
  any_accepted := false;
  undefine first;
  undefine first_queue;
  undefine first_frames;
  for j: rank_t do
    if !any_accepted & j < count then
      if !table[j].scheduled then
        any_accepted := true;
        first := j;
        first_queue := table[j].queue;
        first_frames := table[j].frames;
      endif;
    endif;
  endfor;

  retire := burst_end & !execute;
  next_valid := !execute & !retire & head.current & head.present;
  next_flagged := any_accepted & table[first].flagged;
  sched_delete := !busy & !rewind & !execute & next_flagged;
  delete := sched_delete & !retire;
  take := !busy & !rewind & !execute & next_valid & !next_flagged;

  -- A new grant waits in the intake while the scheduler takes one. If it sorted ahead of the
  -- taken grant it would be left accepted in front of a scheduled entry.
  late := count > 0 & table[0].scheduled & place < bound;
  insert := arrival & !execute & !retire & !sched_delete & !take & !late & !stop;
  assert insert = arrival "arrival guard differs from the insert rule";
  insert_first := !any_accepted | place <= first;
  flag_valid := event <= FLAG_NEW;

  active := busy & !rewind;

  -- fill engine decisions, from the indices at the start of the cycle
  fill_issued := candidate.valid & candidate.ready & !rewind & !execute & reads < READS;
  if fill_issued & !candidate.window then
    fill_issued := !buffer_valid & !fill_in_flight();
  endif;
  candidate_load := (!candidate.valid | fill_issued) & pick.valid & !execute;
  if candidate_load then
    candidate_load := fill_wanted(pick.queue, deep) & !(candidate.valid & pick.queue = candidate.queue);
  endif;
  picked := false;
  undefine picked_queue;
  for p: queue_t do
    if fill_wanted(p, deep) & !(candidate.valid & candidate.queue = p) then
      if !picked | (active & current_queue = p) then
        picked := true;
        picked_queue := p;
      endif;
    endif;
  endfor;
  undefine after;
  if candidate.valid & !candidate_load & !fill_issued then
    after := queue[candidate.queue].fill + candidate.size;
  endif;

  written_now := false;

  if execute then
    if stop then
      undefine table;
      count := 0;
    else
      for j: rank_t do
        if j < count then
          table[j].scheduled := false;
          table[j].finished := false;
          undefine table[j].last;
        endif;
      endfor;
    endif;
    for p: queue_t do
      queue[p].fetch := queue[p].retired;
      queue[p].free := queue[p].retired;
      queue[p].fill := queue[p].retired;
      queue[p].written := queue[p].retired;
      queue[p].head_valid := false;
      undefine queue[p].head;
    endfor;
    for k: index_t do
      window[k] := false;
    endfor;
    window_filled := false;
    epoch := 1 - epoch;
    rewind := false;
    stop := false;
    pick.valid := false;
    undefine pick.queue;
    candidate.valid := false;
    candidate.ready := false;
    undefine candidate.window;
    undefine candidate.queue;
    undefine candidate.first;
    undefine candidate.size;
    undefine candidate.after;
  else

    -- port 1 head register load
    if load.stage = 2 then
      assert load.epoch = epoch "head register loaded with a descriptor from before the rewind";
      assert load.index >= queue[load.queue].free "head register loaded from a freed slot";
      assert load.index < queue[load.queue].written "head register loaded from an unwritten slot";
      queue[load.queue].head_valid := true;
      queue[load.queue].head := load.index;
      assert load.index < queue[load.queue].written "written index not above a valid head";
      load.stage := 0;
      undefine load.queue;
      undefine load.index;
      undefine load.epoch;
    elsif load.stage = 1 then
      load.stage := 2;
    endif;

    -- fill buffer writes one descriptor per cycle, below the written index only where the head has
    -- passed, and drops a stale fill whole
    if buffer_valid then
      assert buffer.epoch = epoch "fill written from before the rewind";
      if buffer.stale then
        buffer_valid := false;
        undefine buffer;
      else
        q := buffer.queue;
        assert buffer.first <= queue[q].written "fill rows out of order";
        assert buffer.first < queue[q].free + SLOTS "slot written over a cached descriptor";
        written_now := true;
        written_queue := q;
        written_index := buffer.first;
        if buffer.first + 1 > queue[q].written then
          queue[q].written := buffer.first + 1;
        endif;
        if window_set then
          if window_queue = q & buffer.first > queue[q].free & buffer.first <= queue[q].free + WINDOW then
            window[buffer.first] := true;
          endif;
        endif;
        buffer.first := buffer.first + 1;
        buffer.size := buffer.size - 1;
        if buffer.size = 0 then
          buffer_valid := false;
          undefine buffer;
        endif;
      endif;
    endif;

    -- AXI returns in order. A window fill goes straight to the head register or the window, and
    -- must find room there, because its descriptors are in no slot.
    if beat then
      if read[0].fill & read[0].stale then
        assert read[0].epoch = epoch "fill crossed a rewind";
      elsif read[0].fill & read[0].window then
        assert read[0].epoch = epoch "fill crossed a rewind";
        q := read[0].queue;
        assert window_set "window fill landed with no window";
        assert window_queue = q & read[0].owner = window_owner "window fill landed after its window was handed over";
        for j: index_t do
          if j >= read[0].first & j < read[0].first + read[0].size then
            if !queue[q].head_valid & j = queue[q].free then
              queue[q].head_valid := true;
              queue[q].head := j;
              if queue[q].written <= j then
                queue[q].written := j + 1;
              endif;
            else
              assert j > queue[q].free & j <= queue[q].free + WINDOW & !window[j] "window fill found no room";
              window[j] := true;
            endif;
          endif;
        endfor;
      elsif read[0].fill then
        assert !buffer_valid "fill buffer overrun";
        buffer := read[0];
        buffer_valid := true;
      else
        assert read[0].epoch = epoch | rewind "payload read crossed a rewind";
      endif;
      for r: read_t do
        if r + 1 < reads then
          read[r] := read[r + 1];
        endif;
      endfor;
      reads := reads - 1;
      undefine read[reads];
    endif;

    -- fill issue from the candidate register, ahead of payload reads
    if fill_issued then
      q := candidate.queue;
      assert candidate.first = queue[q].fill "fill address formed from a moved fill index";
      assert candidate.after = queue[q].fill + candidate.size "new fill index formed from a moved fill index";
      read[reads].fill := true;
      read[reads].window := candidate.window;
      read[reads].stale := false;
      read[reads].queue := q;
      read[reads].first := queue[q].fill;
      read[reads].size := candidate.size;
      read[reads].epoch := epoch;
      read[reads].owner := window_owner;
      queue[q].fill := candidate.after;
      reads := reads + 1;
      if candidate.window then
        window_filled := true;
      endif;
    endif;

    -- candidate and pick stages
    if candidate_load then
      q := pick.queue;
      candidate.valid := true;
      candidate.ready := false;
      candidate.window := window_fills(q, deep);
      candidate.queue := q;
      candidate.first := queue[q].fill;
      candidate.size := block_size(queue[q].fill);
      undefine candidate.after;
    elsif fill_issued then
      candidate.valid := false;
      candidate.ready := false;
      undefine candidate.window;
      undefine candidate.queue;
      undefine candidate.first;
      undefine candidate.size;
      undefine candidate.after;
    elsif candidate.valid then
      candidate.ready := true;
      candidate.after := after;
    endif;
    pick.valid := picked;
    if picked then
      pick.queue := picked_queue;
    else
      undefine pick.queue;
    endif;

    -- fetch issuer: one read per cycle
    if fifo_count > 0 & !fill_issued & reads < READS then
      assert fifo[0].epoch = epoch "frame from before the rewind issued";
      read[reads].fill := false;
      undefine read[reads].window;
      undefine read[reads].stale;
      undefine read[reads].owner;
      undefine read[reads].queue;
      undefine read[reads].first;
      undefine read[reads].size;
      read[reads].epoch := epoch;
      reads := reads + 1;
      for f: fifo_t do
        if f + 1 < fifo_count then
          fifo[f] := fifo[f + 1];
        endif;
      endfor;
      fifo_count := fifo_count - 1;
      undefine fifo[fifo_count];
    endif;

    -- scheduler: fit one frame, or finish and write the fetch position back
    if busy & rewind then
      busy := false;
      undefine current;
      undefine current_queue;
      undefine position;
      undefine left;
      undefine taken_epoch;
    elsif busy then
      q := current_queue;
      done := false;
      if left = 0 | position = POSTED then
        done := true;
      elsif queue[q].head_valid & fifo_count < FIFO then
        assert queue[q].head = position "scheduler used another descriptor";
        fifo[fifo_count].queue := q;
        fifo[fifo_count].index := position;
        fifo[fifo_count].epoch := epoch;
        fifo_count := fifo_count + 1;
        position := position + 1;
        left := left - 1;
        queue[q].head_valid := false;
        undefine queue[q].head;
        -- The consume frees the slot. The written index never falls behind the head and stays
        -- above it while the head register is valid.
        if queue[q].written = queue[q].free then
          queue[q].written := queue[q].free + 1;
        endif;
        queue[q].free := queue[q].free + 1;
        -- the window's next descriptor moves into the head register
        if window_set then
          if window_queue = q & position < POSTED then
            if window[position] then
              window[position] := false;
              queue[q].head_valid := true;
              queue[q].head := position;
              if queue[q].written <= position then
                queue[q].written := position + 1;
              endif;
            endif;
          endif;
        endif;
        if left = 0 | position = POSTED then
          done := true;
        endif;
      endif;
      if done then
        assert taken_epoch = epoch "fetch position written back across a rewind";
        assert table[current].scheduled & table[current].queue = q "scheduler finished another grant";
        queue[q].fetch := position;
        table[current].finished := true;
        table[current].last := position;
        busy := false;
        undefine current;
        undefine current_queue;
        undefine position;
        undefine left;
        undefine taken_epoch;
      endif;
    endif;

    -- Descriptor head registers: start a port 1 read, or take the descriptor from the fill
    -- buffer. No load starts while a rewind is pending, because a stopped grant leaves a stale
    -- fetch position.
    for p: queue_t do
      if load.stage = 0 & !queue[p].head_valid & !rewind then
        if busy & current_queue = p then
          k := position;
        else
          k := queue[p].fetch;
        endif;
        if k < POSTED then
          if written_now & written_queue = p & written_index = k then
            queue[p].head_valid := true;
            queue[p].head := k;
          elsif k < queue[p].written & !(written_now & written_queue = p) then
            load.stage := 1;
            load.queue := p;
            load.index := k;
            load.epoch := epoch;
          endif;
        endif;
      endif;
    endfor;

    -- scheduler takes the grant in the table's head register
    if take then
      assert any_accepted "scheduler offered a grant with none accepted";
      assert head.queue = first_queue & head.frames = first_frames
        "scheduler offered a grant other than the earliest accepted";
      busy := true;
      current := first;
      current_queue := head.queue;
      position := queue[head.queue].fetch;
      left := head.frames;
      taken_epoch := epoch;
      table[first].scheduled := true;
      bound := first + 1;

      -- The window goes to the taken grant's queue. If the old queue had window fills, its fill
      -- index goes back to its written index and every fill of it on its way turns stale.
      if window_set then
        if window_queue != head.queue then
          old := window_queue;
          if window_filled then
            queue[old].fill := queue[old].written;
            for r: read_t do
              if r < reads then
                if read[r].fill & read[r].queue = old then
                  read[r].stale := true;
                endif;
              endif;
            endfor;
            if buffer_valid then
              if buffer.queue = old then
                buffer.stale := true;
              endif;
            endif;
          endif;
          if candidate.valid then
            if candidate.queue = old then
              candidate.valid := false;
              candidate.ready := false;
              undefine candidate.window;
              undefine candidate.queue;
              undefine candidate.first;
              undefine candidate.size;
              undefine candidate.after;
            endif;
          endif;
          if pick.valid then
            if pick.queue = old then
              pick.valid := false;
              undefine pick.queue;
            endif;
          endif;
          for k: index_t do
            window[k] := false;
          endfor;
          window_filled := false;
          window_owner := 1 - window_owner;
        endif;
      endif;
      window_set := true;
      window_queue := head.queue;
    endif;
  endif;

  -- flag: marks the entry, and a scheduled one requests a rewind
  if event < GRANTS & !(execute & stop) then
    table[event].flagged := true;
    if !execute & (table[event].scheduled | take & event = first) then
      rewind := true;
    endif;
  endif;

  -- one shift per cycle: retire, delete of a flagged first entry, or insert
  if retire then
    assert table[0].scheduled "retired a grant that was not scheduled";
    queue[table[0].queue].retired := table[0].last;
    drop_grant(0);
    if busy then
      current := current - 1;
    endif;
    if bound > 0 then
      bound := bound - 1;
    endif;
  elsif delete then
    drop_grant(first);
    if busy & current > first then
      current := current - 1;
    endif;
    if bound > first then
      bound := bound - 1;
    endif;
  elsif insert then
    for j := GRANTS - 1 to 1 by -1 do
      if j > place & j <= count then
        table[j] := table[j - 1];
      endif;
    endfor;
    table[place].queue := incoming.queue;
    table[place].frames := incoming.frames;
    table[place].scheduled := false;
    table[place].flagged := event = FLAG_NEW;
    table[place].finished := false;
    undefine table[place].last;
    count := count + 1;
    if busy & current >= place then
      current := current + 1;
    endif;
    if place < bound then
      bound := bound + 1;
    endif;
  endif;

  -- table's head register loads the first accepted entry, or the new grant if it sorts ahead of it
  head.current := !(execute | retire | delete | take | flag_valid);
  head.present := any_accepted | insert;
  if insert & insert_first then
    head.queue := incoming.queue;
    head.frames := incoming.frames;
  elsif any_accepted then
    head.queue := first_queue;
    head.frames := first_frames;
  else
    undefine head.queue;
    undefine head.frames;
  endif;

  -- the last taken key only matters while a grant is scheduled
  if !(exists j: rank_t do j < count & table[j].scheduled endexists) then
    bound := 0;
  endif;

  if event = UNDERRUN then
    rewind := true;
  elsif event = STOP then
    rewind := true;
    stop := true;
  endif;
end;

-- Every cycle counts as one of short SDUs, so the window's queue always fills its window. With the
-- choice of short or long SDUs in each cycle the model ran past five minutes.
ruleset beat: boolean; burst_end: boolean; event: event_t do
  rule "clock"
    (!beat | reads > 0) & (!burst_end | retirable()) &
    (event >= GRANTS | event < count & !table[event].flagged) & event != FLAG_NEW &
    (event != UNDERRUN | !rewind) & (event != STOP | !stop)
  ==>
  var
    incoming: grant_t;
  begin
    undefine incoming;
    clock(false, 0, incoming, beat, burst_end, event, true);
  end;
endruleset;

ruleset place: count_t; arrival_queue: queue_t; size: frames_t; beat: boolean; burst_end: boolean;
        event: event_t do
  rule "clock with a new grant"
    insertable(place, burst_end) &
    (!beat | reads > 0) & (!burst_end | retirable()) &
    (event >= GRANTS | event < count & !table[event].flagged) &
    (event != UNDERRUN | !rewind) & (event != STOP | !stop)
  ==>
  var
    incoming: grant_t;
  begin
    undefine incoming;
    incoming.queue := arrival_queue;
    incoming.frames := size;
    clock(true, place, incoming, beat, burst_end, event, true);
  end;
endruleset;

invariant "scheduled grants form a prefix of the table"
  forall j: rank_t do
    j + 1 >= count | table[j].scheduled | !table[j + 1].scheduled
  endforall;

invariant "slots owned once"
  forall q: queue_t do
    queue[q].retired <= queue[q].free & queue[q].free <= queue[q].written &
    queue[q].written <= queue[q].fill & queue[q].written - queue[q].free <= SLOTS &
    (queue[q].fill - queue[q].free <= SLOTS | window_holder(q) & queue[q].fill - queue[q].free <= WINDOW + 1)
  endforall;

invariant "head register holds the descriptor at the head"
  forall q: queue_t do
    !queue[q].head_valid | queue[q].head = queue[q].free & queue[q].head < queue[q].written
  endforall;

function window_in_range(): boolean;
begin
  for k: index_t do
    if window[k] then
      if !window_set then
        return false;
      endif;
      if k <= queue[window_queue].free | k > queue[window_queue].free + WINDOW then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

invariant "window holds descriptors after its queue's head"
  window_in_range();

invariant "fetch position not behind the retired position"
  forall q: queue_t do
    queue[q].retired <= queue[q].fetch
  endforall;

-- The plain clock rule is always enabled, so a deadlock shows as a scheduler waiting for a
-- descriptor that nothing will bring.
invariant "wanted descriptor is on its way"
  !busy | rewind | left = 0 | position = POSTED | queue[current_queue].head_valid |
  position < queue[current_queue].fill & coming(current_queue, position) |
  position >= queue[current_queue].fill & fill_wanted(current_queue, false);
