-- Athenry-BPE scheduler and fetch pipeline, one rule firing per clock cycle
--
-- Every frame is one whole descriptor, each queue has five descriptors posted, the cache has
-- four slots per queue filled in aligned blocks of two, and a grant carries one or two frames.
-- Bursts and ring data are left out; a retirement or a rewind request may come in any cycle.

const
  QUEUES: 2;
  GRANTS: 3;
  SLOTS: 4;
  BLOCK: 2;
  POSTED: 5;
  READS: 2;
  FIFO: 2;

type
  queue_t: scalarset(QUEUES);
  rank_t: 0..GRANTS-1;
  count_t: 0..GRANTS;
  index_t: 0..POSTED;
  frames_t: 1..2;
  epoch_t: 0..1;
  fifo_t: 0..FIFO-1;
  fifo_count_t: 0..FIFO;
  read_t: 0..READS-1;
  reads_t: 0..READS;

  grant_t: record
    queue: queue_t;
    frames: frames_t;
    scheduled: boolean;
    finished: boolean;
    last: index_t;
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
    queue: queue_t;
    first: index_t;
    size: 0..BLOCK;
    epoch: epoch_t;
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
  queue: array [queue_t] of queue_record_t;

  busy: boolean;
  current: rank_t;
  position: index_t;
  left: 0..2;
  taken_epoch: epoch_t;

  fifo: array [fifo_t] of frame_t;
  fifo_count: fifo_count_t;

  read: array [read_t] of read_entry_t;
  reads: reads_t;

  buffer: read_entry_t;
  buffer_valid: boolean;

  load: head_load_t;

  rewind: boolean;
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

-- at least a block of slots free and descriptors left to read
function fill_wanted(q: queue_t): boolean;
begin
  return queue[q].fill < POSTED & queue[q].fill - queue[q].free <= SLOTS - BLOCK;
end;

-- the fill buffer takes one block, counting the fill on its way
function fill_in_flight(): boolean;
begin
  for r: read_t do
    if r < reads then
      if read[r].fill then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

startstate
begin
  undefine table;
  count := 0;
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
  undefine position;
  undefine left;
  undefine taken_epoch;
  undefine fifo;
  fifo_count := 0;
  undefine read;
  reads := 0;
  undefine buffer;
  buffer_valid := false;
  load.stage := 0;
  undefine load.queue;
  undefine load.index;
  undefine load.epoch;
  rewind := false;
  epoch := 0;
end;

-- One clock edge. The inputs are a new grant, an AXI beat, a burst end and a rewind request.
ruleset arrival: boolean; arrival_queue: queue_t; size: frames_t; beat: boolean;
        burst_end: boolean; request: boolean do
  rule "clock"
    (!arrival | count < GRANTS) & (arrival | size = 1) &
    (!beat | reads > 0) & !(request & rewind)
  ==>
  var
    g: grant_t;
    k: index_t;
    q: queue_t;
    fill_issued: boolean;
    written_now: boolean;
    written_queue: queue_t;
    written_index: index_t;
    done: boolean;
  begin
    fill_issued := false;
    written_now := false;

    -- rewind executes alone, once AXI, the fill buffer, the fragment FIFO, the scheduler and
    -- port 1 are idle
    if rewind & reads = 0 & !buffer_valid & fifo_count = 0 & !busy & load.stage = 0 then
      for j: rank_t do
        if j < count then
          table[j].scheduled := false;
          table[j].finished := false;
          undefine table[j].last;
        endif;
      endfor;
      for p: queue_t do
        queue[p].fetch := queue[p].retired;
        queue[p].free := queue[p].retired;
        queue[p].fill := queue[p].retired;
        queue[p].written := queue[p].retired;
        queue[p].head_valid := false;
        undefine queue[p].head;
      endfor;
      epoch := 1 - epoch;
      rewind := false;
    else

      -- port 1 head register load
      if load.stage = 2 then
        assert load.epoch = epoch "head register loaded with a descriptor from before the rewind";
        assert load.index >= queue[load.queue].free "head register loaded from a freed slot";
        queue[load.queue].head_valid := true;
        queue[load.queue].head := load.index;
        load.stage := 0;
        undefine load.queue;
        undefine load.index;
        undefine load.epoch;
      elsif load.stage = 1 then
        load.stage := 2;
      endif;

      -- fill buffer writes one descriptor per cycle
      if buffer_valid then
        assert buffer.epoch = epoch "fill written from before the rewind";
        assert buffer.first = queue[buffer.queue].written "fill rows out of order";
        written_now := true;
        written_queue := buffer.queue;
        written_index := buffer.first;
        queue[buffer.queue].written := queue[buffer.queue].written + 1;
        buffer.first := buffer.first + 1;
        buffer.size := buffer.size - 1;
        if buffer.size = 0 then
          buffer_valid := false;
          undefine buffer;
        endif;
      endif;

      -- AXI returns in order
      if beat then
        if read[0].fill then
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

      -- descriptor fill: the scheduler's queue first
      for p: queue_t do
        if !fill_issued & reads < READS & !buffer_valid & !fill_in_flight() & !rewind & fill_wanted(p) &
           (!busy | table[current].queue = p | !fill_wanted(table[current].queue)) then
          fill_issued := true;
          read[reads].fill := true;
          read[reads].queue := p;
          read[reads].first := queue[p].fill;
          read[reads].size := BLOCK - queue[p].fill % BLOCK;
          if POSTED - queue[p].fill < read[reads].size then
            read[reads].size := POSTED - queue[p].fill;
          endif;
          read[reads].epoch := epoch;
          queue[p].fill := queue[p].fill + read[reads].size;
          reads := reads + 1;
        endif;
      endfor;

      -- fetch issuer: one read per cycle, frees the slot of a whole frame
      if fifo_count > 0 & !fill_issued & reads < READS then
        assert fifo[0].epoch = epoch "frame from before the rewind issued";
        assert fifo[0].index = queue[fifo[0].queue].free "slot freed out of order";
        queue[fifo[0].queue].free := queue[fifo[0].queue].free + 1;
        read[reads].fill := false;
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
        undefine position;
        undefine left;
        undefine taken_epoch;
      elsif busy then
        q := table[current].queue;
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
          if left = 0 | position = POSTED then
            done := true;
          endif;
        endif;
        if done then
          assert taken_epoch = epoch "fetch position written back across a rewind";
          queue[q].fetch := position;
          table[current].finished := true;
          table[current].last := position;
          busy := false;
          undefine current;
          undefine position;
          undefine left;
          undefine taken_epoch;
        endif;
      endif;

      -- Head register: start a port 1 read, or take the descriptor from the fill buffer. No load
      -- starts while a rewind is pending, because a stopped grant leaves a stale fetch position.
      for p: queue_t do
        if load.stage = 0 & !queue[p].head_valid & !rewind then
          if busy & table[current].queue = p then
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

      -- scheduler takes the earliest accepted grant
      if !busy & !rewind then
        for j: rank_t do
          if !busy & j < count then
            if !table[j].scheduled then
              busy := true;
              current := j;
              table[j].scheduled := true;
              position := queue[table[j].queue].fetch;
              left := table[j].frames;
              taken_epoch := epoch;
            endif;
          endif;
        endfor;
      endif;
    endif;

    -- burst end retires the oldest grant
    if burst_end & count > 0 then
      if table[0].finished & queue[table[0].queue].free >= table[0].last then
        queue[table[0].queue].retired := table[0].last;
        if busy then
          current := current - 1;
        endif;
        drop_grant(0);
      endif;
    endif;

    -- intake
    if arrival then
      table[count].queue := arrival_queue;
      table[count].frames := size;
      table[count].scheduled := false;
      table[count].finished := false;
      undefine table[count].last;
      count := count + 1;
    endif;

    if request then
      rewind := true;
    endif;
  end;
endruleset;

invariant "slots owned once"
  forall q: queue_t do
    queue[q].retired <= queue[q].free & queue[q].free <= queue[q].fill &
    queue[q].written <= queue[q].fill & queue[q].fill - queue[q].free <= SLOTS
  endforall;

invariant "head register holds a cached descriptor"
  forall q: queue_t do
    !queue[q].head_valid |
    (queue[q].head >= queue[q].free & queue[q].head < queue[q].written)
  endforall;

invariant "fetch position not behind the retired position"
  forall q: queue_t do
    queue[q].retired <= queue[q].fetch
  endforall;

-- The clock rule is always enabled, so a deadlock shows as a scheduler waiting for a
-- descriptor that nothing will bring.
invariant "wanted descriptor is on its way"
  !busy | rewind | left = 0 | position = POSTED | queue[table[current].queue].head_valid |
  position < queue[table[current].queue].fill | fill_wanted(table[current].queue) | fifo_count > 0;
