// Grant table: accepted grants sorted by key, and the rewind controller
//
// Entries are kept in key order, oldest at rank 0, and the scheduled ones
// form a prefix. Only the key, the state and a slot number move with the
// order; the other fields stay in their slot for the grant's whole life. A new
// grant is compared against every entry at once and goes in after the last
// entry whose key is earlier or equal, so the compare result is a thermometer
// code whose edge is the insert rank. Each cycle allows one shift (retire,
// delete or insert, in that order) together with one take by the scheduler
// and one flag. The entry offered to the scheduler is held in a register that
// is loaded with the earliest accepted entry as it will be after this cycle's
// changes. A chained bit per rank says that the entry continues the burst of
// the entry before it; it is only ever cleared, by a delete of the entry
// before it or a take as an opening grant.

module bpe_grant_table #(
  parameter  int GRANT_DEPTH = 32,
  localparam int COUNT_WIDTH = $clog2(GRANT_DEPTH + 1)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // new grant from the intake
  input  logic                   insert_valid,
  output logic                   insert_ready,
  input  logic [3:0]             insert_queue,
  input  logic [1:0]             insert_frame,
  input  logic [15:0]            insert_start,
  input  logic [14:0]            insert_words,
  input  logic                   insert_ploamu,
  input  logic                   insert_dbru,
  input  logic [1:0]             insert_profile,
  input  logic                   insert_fwi,
  input  logic                   insert_flagged,
  input  logic                   insert_chained,
  input  logic [5:0]             insert_chain,
  output logic [5:0]             free_entries,

  // errored flag and stop from the intake
  input  logic                   flag_valid,
  input  logic [1:0]             flag_frame,
  input  logic [15:0]            flag_start,
  input  logic                   flag_intake_hit,
  input  logic                   stop_request,

  // earliest accepted grant, from the head register
  output logic                   next_valid,
  output logic [3:0]             next_queue,
  output logic [1:0]             next_frame,
  output logic [15:0]            next_start,
  output logic [14:0]            next_words,
  output logic                   next_ploamu,
  output logic                   next_dbru,
  output logic [1:0]             next_profile,
  output logic                   next_fwi,
  output logic                   next_chained,
  output logic [5:0]             next_chain,
  output logic                   next_flagged,
  output logic                   accepted_present,
  output logic                   accepted_chained,
  output logic                   table_full,
  output logic [5:0]             head_chain,
  input  logic                   sched_take,
  input  logic                   sched_opening,
  input  logic                   sched_delete,
  input  logic                   sched_acting,
  input  logic                   sched_finish,
  input  logic [15:0]            sched_finish_index,
  input  logic [13:0]            sched_finish_offset,
  output logic                   sched_continue,
  output logic [4:0]             continue_grants,
  output logic                   underrun_seen,

  // burst unit
  input  logic                   burst_committed,
  input  logic [4:0]             burst_committed_grants,
  input  logic                   burst_done,
  input  logic                   burst_done_underrun,
  input  logic [15:0]            burst_done_sdu_count,
  input  logic                   burst_done_header_sent,
  input  logic                   burst_last_strobe,
  input  logic                   burst_underrun,
  input  logic                   flush_done,

  // retirement to the queue state
  output logic                   retire_valid,
  output logic [3:0]             retire_queue,
  output logic [1:0]             retire_mode,
  output logic [15:0]            retire_index,
  output logic [13:0]            retire_offset,
  output logic [15:0]            retire_count,
  output logic                   retire_header_sent,

  // rewind
  input  logic                   axi_idle,
  input  logic                   fill_idle,
  input  logic                   head_load_idle,
  input  logic                   realign_idle,
  output logic                   rewind_request,
  output logic                   rewind_execute,
  output logic                   rewind_stop,

  // events and status
  output logic                   event_order_drop,
  output logic                   event_chain_late,
  output logic                   event_flag_after_commit,
  output logic                   event_flag_miss,
  output logic                   event_rewind_done,
  output logic                   status_rewind,
  output logic [5:0]             status_grants
);

  localparam int DEPTH = GRANT_DEPTH;

  localparam logic [1:0] RETIRE_NORMAL   = 2'd0;
  localparam logic [1:0] RETIRE_FLAGGED  = 2'd1;
  localparam logic [1:0] RETIRE_UNDERRUN = 2'd2;

  localparam int SLOT_WIDTH      = $clog2(DEPTH);
  localparam int SCHEDULED_LIMIT = (DEPTH < 16) ? DEPTH : 16;
  localparam int END_WIDTH       = $clog2(SCHEDULED_LIMIT + 1);

  // Rank registers, in key order
  logic                  rank_valid     [DEPTH];
  logic                  rank_scheduled [DEPTH];
  logic                  rank_flagged   [DEPTH];
  logic                  rank_chained   [DEPTH];
  logic [1:0]            rank_frame     [DEPTH];
  logic [15:0]           rank_start     [DEPTH];
  logic [SLOT_WIDTH-1:0] rank_slot      [DEPTH];

  // Slot registers
  logic [14:0] slot_words     [DEPTH];
  logic [5:0]  slot_chain     [DEPTH];
  logic [3:0]  slot_queue     [DEPTH];
  logic        slot_ploamu    [DEPTH];
  logic        slot_dbru      [DEPTH];
  logic [1:0]  slot_profile   [DEPTH];
  logic        slot_fwi       [DEPTH];

  logic [DEPTH-1:0] valid_mask;
  logic [DEPTH-1:0] scheduled_mask;
  logic [DEPTH-1:0] accepted_mask;
  logic [DEPTH-1:0] flagged_mask;
  logic [DEPTH-1:0] chained_mask;

  for (genvar r = 0; r < DEPTH; r++) begin : g_mask
    assign valid_mask[r]     = rank_valid[r];
    assign flagged_mask[r]   = rank_flagged[r];
    assign chained_mask[r]   = rank_chained[r];
    assign scheduled_mask[r] = rank_valid[r] && rank_scheduled[r];
    assign accepted_mask[r]  = rank_valid[r] && !rank_scheduled[r];
  end

  // First accepted rank, one-hot. Valid and scheduled ranks are both
  // prefixes, so the accepted ranks are one run and its start is found
  // locally.
  logic [DEPTH-1:0] first_accepted;
  logic             any_accepted;
  logic             any_scheduled;

  assign first_accepted = accepted_mask & ~(accepted_mask << 1);
  assign any_accepted   = |accepted_mask;
  assign any_scheduled  = scheduled_mask[0];

  // Rewind controller state
  logic execute;
  logic stop_q;

  // Key compare
  // Keys are {(frame - R) mod 4, StartTime} with R the frame tag of rank 0.
  // In an empty table R is left at the old value, because no compare result
  // is used then.
  logic [1:0]       reference_frame;
  logic [17:0]      new_key;
  logic [17:0]      entry_key [DEPTH];
  logic [DEPTH-1:0] goes_before;

  assign reference_frame = rank_frame[0];
  assign new_key         = {insert_frame - reference_frame, insert_start};

  for (genvar r = 0; r < DEPTH; r++) begin : g_compare
    assign entry_key[r]   = {rank_frame[r] - reference_frame, rank_start[r]};
    assign goes_before[r] = !rank_valid[r] || (new_key < entry_key[r]);
  end

  // A key not later than the last scheduled one is out of order. That key
  // is the one taken last, kept in a register while any grant is scheduled.
  logic [1:0]  last_taken_frame_q;
  logic [15:0] last_taken_start_q;
  logic [17:0] last_taken_key;
  logic        late;

  assign last_taken_key = {last_taken_frame_q - reference_frame, last_taken_start_q};
  assign late           = any_scheduled && !(last_taken_key < new_key);

  always_ff @(posedge clk) begin
    if (sched_take && next_valid) begin
      last_taken_frame_q <= next_frame;
      last_taken_start_q <= next_start;
    end
  end

  // Shift selection
  // Retire removes rank 0 and a delete removes the first accepted entry,
  // which is the first rank not scheduled, so both close the gap upwards.
  logic             full;
  logic             retire;
  logic             delete;
  logic             transfer;
  logic             insert;
  logic [DEPTH-1:0] insert_at;
  logic [DEPTH-1:0] shift_down;
  logic [DEPTH-1:0] shift_up;

  assign full     = rank_valid[DEPTH-1];
  assign retire   = burst_done;
  assign delete   = sched_delete && !retire;

  // A grant that sorts ahead of the one being taken would land in front of a
  // scheduled entry, and the late check sees the taken key only a cycle
  // later, so an insert waits out every cycle in which the scheduler may
  // take or delete.
  assign insert_ready = !execute && !retire && !sched_acting && !full;
  assign transfer     = insert_valid && insert_ready;

  // A chained grant whose predecessor was dropped here is dropped too, since
  // the intake passed it on before it could know, and so is one whose
  // predecessor has already ended. One whose predecessor was deleted opens a
  // burst of its own.
  logic chain_late;
  logic insert_linked;
  logic previous_dropped_q;
  logic newest_gone_q;

  assign chain_late    = insert_chained && previous_dropped_q;
  assign insert        = transfer && !late && !chain_late;
  assign insert_linked = insert_chained && !newest_gone_q;

  assign insert_at  = goes_before & ~(goes_before << 1);
  assign shift_down = {DEPTH{insert}} & goes_before & ~insert_at;
  assign shift_up   = retire ? valid_mask : ({DEPTH{delete}} & valid_mask & ~scheduled_mask);

  // A flagged first entry is offered for deletion first.
  logic delete_first;

  assign delete_first = |(first_accepted & flagged_mask);

  // Slot numbers of the first accepted entry and of rank 0, and a free slot
  // for the new grant
  logic [SLOT_WIDTH-1:0] first_slot;
  logic [SLOT_WIDTH-1:0] head_slot;
  logic [1:0]            first_frame;
  logic [15:0]           first_start;
  logic                  first_chained;

  assign first_chained = |(first_accepted & chained_mask);

  always_comb begin
    first_slot  = '0;
    first_frame = '0;
    first_start = '0;
    for (int r = 0; r < DEPTH; r++) begin
      first_slot  = first_slot  | ({SLOT_WIDTH{first_accepted[r]}} & rank_slot[r]);
      first_frame = first_frame | ({2{first_accepted[r]}}  & rank_frame[r]);
      first_start = first_start | ({16{first_accepted[r]}} & rank_start[r]);
    end
  end

  assign head_slot = rank_slot[0];

  logic [DEPTH-1:0]      slot_used_q;
  logic [DEPTH-1:0]      free_onehot;
  logic [SLOT_WIDTH-1:0] free_slot;

  // Lowest free slot, through a log-depth prefix OR
  function automatic logic [DEPTH-1:0] below_any(logic [DEPTH-1:0] bits);
    logic [DEPTH-1:0] span;
    span = bits << 1;
    for (int step = 1; step < DEPTH; step = step * 2) begin
      span = span | (span << step);
    end
    return span;
  endfunction

  assign free_onehot = ~slot_used_q & ~below_any(~slot_used_q);

  always_comb begin
    free_slot = '0;
    for (int i = 0; i < DEPTH; i++) begin
      free_slot = free_slot | ({SLOT_WIDTH{free_onehot[i]}} & SLOT_WIDTH'(i));
    end
  end

  // Slot reads, through one-hot selects
  logic [DEPTH-1:0] first_select;
  logic [DEPTH-1:0] head_select;
  logic [14:0]      first_words;
  logic [5:0]       first_chain;
  logic [3:0]       first_queue;
  logic             first_ploamu;
  logic             first_dbru;
  logic [1:0]       first_profile;
  logic             first_fwi;
  logic [3:0]       head_queue;

  for (genvar i = 0; i < DEPTH; i++) begin : g_select
    assign first_select[i]  = (first_slot == SLOT_WIDTH'(i));
    assign head_select[i]   = (head_slot == SLOT_WIDTH'(i));
  end

  always_comb begin
    first_words     = '0;
    first_chain     = '0;
    first_queue     = '0;
    first_ploamu    = 1'b0;
    first_dbru      = 1'b0;
    first_profile   = '0;
    first_fwi       = 1'b0;
    head_queue      = '0;
    head_chain      = '0;
    for (int i = 0; i < DEPTH; i++) begin
      first_words     = first_words     | ({15{first_select[i]}} & slot_words[i]);
      first_chain     = first_chain     | ({6{first_select[i]}}  & slot_chain[i]);
      first_queue     = first_queue     | ({4{first_select[i]}}  & slot_queue[i]);
      first_ploamu    = first_ploamu    | (first_select[i] & slot_ploamu[i]);
      first_dbru      = first_dbru      | (first_select[i] & slot_dbru[i]);
      first_profile   = first_profile   | ({2{first_select[i]}}  & slot_profile[i]);
      first_fwi       = first_fwi       | (first_select[i] & slot_fwi[i]);
      head_queue      = head_queue      | ({4{head_select[i]}}   & slot_queue[i]);
      head_chain      = head_chain      | ({6{head_select[i]}}   & slot_chain[i]);
    end
  end

  // Flag delay
  // The burst unit decides from its own strobe count whether a flag came
  // during a grant's words, two cycles after the intake hands the flag to
  // us. We apply each flag two cycles late, when the last strobes that the
  // burst unit had counted by then have reached our ended count, so that a
  // grant is flagged here exactly when the burst unit silences behind it.
  logic [1:0]  flag_delay_valid_q;
  logic [1:0]  flag_delay_hit_q;
  logic [1:0]  flag_delay_frame_q [2];
  logic [15:0] flag_delay_start_q [2];
  logic        applied_flag;
  logic        applied_intake_hit;
  logic [1:0]  applied_frame;
  logic [15:0] applied_start;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flag_delay_valid_q <= '0;
      flag_delay_hit_q   <= '0;
    end else begin
      flag_delay_valid_q <= {flag_delay_valid_q[0], flag_valid};
      flag_delay_hit_q   <= {flag_delay_hit_q[0], flag_intake_hit};
    end
  end

  always_ff @(posedge clk) begin
    flag_delay_frame_q[0] <= flag_frame;
    flag_delay_start_q[0] <= flag_start;
    flag_delay_frame_q[1] <= flag_delay_frame_q[0];
    flag_delay_start_q[1] <= flag_delay_start_q[0];
  end

  assign applied_flag       = flag_delay_valid_q[1];
  assign applied_intake_hit = flag_delay_hit_q[1];
  assign applied_frame      = flag_delay_frame_q[1];
  assign applied_start      = flag_delay_start_q[1];

  // Head register
  // It holds the earliest accepted entry as it is after the previous cycle's
  // changes: a new grant that sorts ahead of every accepted entry replaces
  // the table's first one. A take, delete, retire, flag or rewind execution
  // can change the first entry in ways the register does not follow, so after
  // any of them it is marked stale for one cycle and loaded again from the
  // table.
  logic        insert_first;
  logic        head_change;
  logic        head_current_q;
  logic        head_present_q;
  logic [3:0]  head_queue_q;
  logic [1:0]  head_frame_q;
  logic [15:0] head_start_q;
  logic [14:0] head_words_q;
  logic        head_ploamu_q;
  logic        head_dbru_q;
  logic [1:0]  head_profile_q;
  logic        head_fwi_q;
  logic        head_chained_q;
  logic [5:0]  head_chain_q;

  assign insert_first = !any_accepted || (|(first_accepted & goes_before));
  assign head_change  = execute || retire || delete || sched_take || applied_flag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_current_q <= 1'b0;
      head_present_q <= 1'b0;
    end else begin
      head_current_q <= !head_change;
      head_present_q <= any_accepted || insert;
    end
  end

  always_ff @(posedge clk) begin
    if (insert && insert_first) begin
      head_queue_q   <= insert_queue;
      head_frame_q   <= insert_frame;
      head_start_q   <= insert_start;
      head_words_q   <= insert_words;
      head_ploamu_q  <= insert_ploamu;
      head_dbru_q    <= insert_dbru;
      head_profile_q <= insert_profile;
      head_fwi_q     <= insert_fwi;
      head_chained_q <= insert_linked;
      head_chain_q   <= insert_chain;
    end else begin
      head_queue_q   <= first_queue;
      head_frame_q   <= first_frame;
      head_start_q   <= first_start;
      head_words_q   <= first_words;
      head_ploamu_q  <= first_ploamu;
      head_dbru_q    <= first_dbru;
      head_profile_q <= first_profile;
      head_fwi_q     <= first_fwi;
      head_chained_q <= first_chained;
      head_chain_q   <= first_chain;
    end
  end

  // The burst unit holds 16 records, so no more grants are scheduled.
  assign next_valid   = !execute && !retire && !scheduled_mask[SCHEDULED_LIMIT-1] && head_current_q && head_present_q;
  assign next_queue   = head_queue_q;
  assign next_frame   = head_frame_q;
  assign next_start   = head_start_q;
  assign next_words   = head_words_q;
  assign next_ploamu  = head_ploamu_q;
  assign next_dbru    = head_dbru_q;
  assign next_profile = head_profile_q;
  assign next_fwi     = head_fwi_q;
  assign next_chained = head_chained_q;
  assign next_chain   = head_chain_q;
  assign next_flagged = delete_first;

  assign accepted_present = any_accepted;
  assign accepted_chained = first_chained;
  assign table_full       = full;

  // Flag search
  logic [DEPTH-1:0] flag_match;
  logic             new_match;
  logic [DEPTH-1:0] take_rank;

  assign take_rank = {DEPTH{sched_take}} & first_accepted;

  // Once a grant's last word has been strobed, a flag for it counts as after
  // the grant: it is counted but neither marks the entry nor rewinds,
  // because the next grant of the queue may already be on the line behind
  // it. Ended and committed grants are each a prefix of the ranks.
  logic [COUNT_WIDTH-1:0] ended_count_q;
  logic [DEPTH-1:0]       ended_mask;
  logic [DEPTH-1:0]       flag_key_match;
  logic                   flag_after_burst;

  for (genvar r = 0; r < DEPTH; r++) begin : g_flag
    assign ended_mask[r]     = (COUNT_WIDTH'(r) < ended_count_q);
    assign flag_key_match[r] = applied_flag && rank_valid[r] && (rank_frame[r] == applied_frame) &&
                               (rank_start[r] == applied_start);
    assign flag_match[r]     = flag_key_match[r] && !ended_mask[r];
  end

  assign flag_after_burst = |(flag_key_match & ended_mask);

  assign new_match = applied_flag && insert && (insert_frame == applied_frame) && (insert_start == applied_start);

  // Committed entries are the first committed_count ranks. The mask is kept
  // in flops, loaded from the count's next value, because the rewind's
  // continue decision that reads it fans out to the scheduler, the cache and
  // the fetch issuer late in their cycle.
  logic [COUNT_WIDTH-1:0] committed_count_q;
  logic [DEPTH-1:0]       committed_mask;

  logic flag_scheduled;
  logic flag_committed;
  logic flag_miss;

  assign flag_scheduled = |(flag_match & (scheduled_mask | take_rank));
  assign flag_committed = (|(flag_match & committed_mask)) || flag_after_burst;
  assign flag_miss      = applied_flag && !(|flag_key_match) && !new_match && !applied_intake_hit;

  // In-place updates, before the shift
  logic        updated_valid     [DEPTH];
  logic        updated_scheduled [DEPTH];
  logic        updated_flagged   [DEPTH];
  logic        updated_chained   [DEPTH];
  logic [DEPTH-1:0] state_change;

  for (genvar r = 0; r < DEPTH; r++) begin : g_update
    assign updated_valid[r]     = rank_valid[r] && !(execute && stop_q);
    assign updated_scheduled[r] = !execute && (rank_scheduled[r] || take_rank[r]);
    assign updated_flagged[r]   = rank_flagged[r] || flag_match[r];
    assign updated_chained[r]   = rank_chained[r] && !(take_rank[r] && sched_opening);

    assign state_change[r] = rank_valid[r] && (execute || take_rank[r] || flag_match[r]);
  end

  // Rank registers
  // Each rank has one gate for the key and slot, which only move, and one
  // for the state, which also changes in place.
  for (genvar r = 0; r < DEPTH; r++) begin : g_rank
    localparam int UP   = (r + 1) % DEPTH;
    localparam int DOWN = (r + DEPTH - 1) % DEPTH;

    logic move_enable;
    logic state_enable;
    logic move_clk;
    logic state_clk;
    logic from_up;
    logic from_down;
    logic from_insert;

    assign from_up     = shift_up[r];
    assign from_insert = insert && insert_at[r];
    assign from_down   = shift_down[r] && rank_valid[DOWN];

    assign move_enable  = from_up || from_insert || from_down;
    assign state_enable = move_enable || state_change[r];

    bpe_clock_gate u_move_gate (
      .clk         (clk),
      .enable      (move_enable),
      .test_enable (scan_en),
      .gclk        (move_clk)
    );

    bpe_clock_gate u_state_gate (
      .clk         (clk),
      .enable      (state_enable),
      .test_enable (scan_en),
      .gclk        (state_clk)
    );

    logic [1:0]            frame_d;
    logic [15:0]           start_d;
    logic [SLOT_WIDTH-1:0] slot_d;
    logic                  valid_d;
    logic                  scheduled_d;
    logic                  flagged_d;
    logic                  chained_d;

    always_comb begin
      if (from_up) begin
        frame_d = rank_frame[UP];
        start_d = rank_start[UP];
        slot_d  = rank_slot[UP];
      end else if (shift_down[r]) begin
        frame_d = rank_frame[DOWN];
        start_d = rank_start[DOWN];
        slot_d  = rank_slot[DOWN];
      end else begin
        frame_d = insert_frame;
        start_d = insert_start;
        slot_d  = free_slot;
      end
    end

    // The entry that moves into a deleted rank has lost its predecessor.
    always_comb begin
      if (from_up) begin
        valid_d     = (r != DEPTH - 1) && updated_valid[UP];
        scheduled_d = updated_scheduled[UP];
        flagged_d   = updated_flagged[UP];
        chained_d   = updated_chained[UP] && !(delete && first_accepted[r]);
      end else if (from_down) begin
        valid_d     = updated_valid[DOWN];
        scheduled_d = updated_scheduled[DOWN];
        flagged_d   = updated_flagged[DOWN];
        chained_d   = updated_chained[DOWN];
      end else if (from_insert) begin
        valid_d     = 1'b1;
        scheduled_d = 1'b0;
        flagged_d   = insert_flagged || new_match;
        chained_d   = insert_linked;
      end else begin
        valid_d     = updated_valid[r];
        scheduled_d = updated_scheduled[r];
        flagged_d   = updated_flagged[r];
        chained_d   = updated_chained[r];
      end
    end

    logic                  valid_q;
    logic                  scheduled_q;
    logic                  flagged_q;
    logic                  chained_q;
    logic [1:0]            frame_q;
    logic [15:0]           start_q;
    logic [SLOT_WIDTH-1:0] slot_q;

    always_ff @(posedge state_clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
      end else begin
        valid_q <= valid_d;
      end
    end

    always_ff @(posedge state_clk) begin
      scheduled_q <= scheduled_d;
      flagged_q   <= flagged_d;
      chained_q   <= chained_d;
    end

    always_ff @(posedge move_clk) begin
      frame_q <= frame_d;
      start_q <= start_d;
      slot_q  <= slot_d;
    end

    assign rank_valid[r]     = valid_q;
    assign rank_scheduled[r] = scheduled_q;
    assign rank_flagged[r]   = flagged_q;
    assign rank_chained[r]   = chained_q;
    assign rank_frame[r]     = frame_q;
    assign rank_start[r]     = start_q;
    assign rank_slot[r]      = slot_q;
  end

  // Slot registers, written once at insert
  logic [DEPTH-1:0] slot_release;

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic grant_enable;
    logic grant_clk;

    assign grant_enable = insert && free_onehot[i];

    bpe_clock_gate u_grant_gate (
      .clk         (clk),
      .enable      (grant_enable),
      .test_enable (scan_en),
      .gclk        (grant_clk)
    );

    logic [14:0] words_q;
    logic [3:0]  queue_q;
    logic        ploamu_q;
    logic        dbru_q;
    logic [1:0]  profile_q;
    logic        fwi_q;
    logic [5:0]  chain_q;

    always_ff @(posedge grant_clk) begin
      words_q   <= insert_words;
      chain_q   <= insert_chain;
      queue_q   <= insert_queue;
      ploamu_q  <= insert_ploamu;
      dbru_q    <= insert_dbru;
      profile_q <= insert_profile;
      fwi_q     <= insert_fwi;
    end

    assign slot_words[i]      = words_q;
    assign slot_chain[i]      = chain_q;
    assign slot_queue[i]      = queue_q;
    assign slot_ploamu[i]     = ploamu_q;
    assign slot_dbru[i]       = dbru_q;
    assign slot_profile[i]    = profile_q;
    assign slot_fwi[i]        = fwi_q;

    assign slot_release[i] = (retire && head_select[i]) || (delete && first_select[i]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_used_q <= '0;
    end else if (execute && stop_q) begin
      slot_used_q <= '0;
    end else begin
      slot_used_q <= (slot_used_q & ~slot_release) | ({DEPTH{insert}} & free_onehot);
    end
  end

  // Link for the next chained grant: whether the structure passed on last was
  // dropped, and whether the newest entry has left the table.
  logic [SLOT_WIDTH-1:0] newest_slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      previous_dropped_q <= 1'b0;
      newest_gone_q      <= 1'b1;
    end else if (execute && stop_q) begin
      newest_gone_q <= 1'b1;
    end else begin
      // A chained grant after one that has already ended finds its burst
      // over, so it is dropped like one after a dropped structure.
      if (transfer) begin
        previous_dropped_q <= !insert;
      end else if (retire && head_slot == newest_slot_q && !newest_gone_q) begin
        previous_dropped_q <= 1'b1;
      end
      if (insert) begin
        newest_gone_q <= 1'b0;
      end else if ((delete && first_slot == newest_slot_q) || (retire && head_slot == newest_slot_q)) begin
        newest_gone_q <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      newest_slot_q <= free_slot;
    end
  end

  // End positions
  // Grants are finished and retired in key order, and at most
  // SCHEDULED_LIMIT are scheduled at a time, so the end positions wait in a
  // short FIFO that the head grant pops. A head grant that was never
  // finished (its burst underran) pops nothing, and the rewind then empties
  // the FIFO.
  logic [29:0]          end_entry [SCHEDULED_LIMIT];
  logic [END_WIDTH-1:0] end_count_q;
  logic                 end_pop;
  logic                 end_push;
  logic [29:0]          end_push_entry;
  logic [29:0]          end_head;
  logic [END_WIDTH-1:0] end_count_next;

  assign end_push       = sched_finish;
  assign end_push_entry = {sched_finish_index, sched_finish_offset};
  assign end_pop        = retire && (end_count_q != '0);
  assign end_head       = (end_count_q == '0) ? end_push_entry : end_entry[0];

  always_comb begin
    end_count_next = end_count_q;
    if (execute) begin
      end_count_next = '0;
    end else if (end_push && !end_pop) begin
      end_count_next = end_count_q + 1'b1;
    end else if (end_pop && !end_push) begin
      end_count_next = end_count_q - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_count_q <= '0;
    end else begin
      end_count_q <= end_count_next;
    end
  end

  // Each entry is a register of its own, so that synthesis keeps one
  // register name per entry instead of merging the array into wide rows.
  for (genvar e = 0; e < SCHEDULED_LIMIT; e++) begin : g_end
    localparam int NEXT = (e + 1) % SCHEDULED_LIMIT;

    logic        write_here;
    logic        shift_here;
    logic [29:0] entry_q;

    assign write_here = end_push && (end_count_q - END_WIDTH'(end_pop) == END_WIDTH'(e));
    assign shift_here = end_pop && (e != SCHEDULED_LIMIT - 1);

    always_ff @(posedge clk) begin
      if (write_here) begin
        entry_q <= end_push_entry;
      end else if (shift_here) begin
        entry_q <= end_entry[NEXT];
      end
    end

    assign end_entry[e] = entry_q;
  end

  // Retirement of the head entry
  assign retire_valid  = retire;
  assign retire_queue  = head_queue;
  assign retire_index  = end_head[29:14];
  assign retire_offset = end_head[13:0];
  assign retire_count  = burst_done_sdu_count;

  // A flagged grant that retires marks its queue until the rewind executes,
  // and every other grant of that queue then retires as flagged too. Only a
  // later grant of the same burst, or one whose burst started just before the
  // flush reached the PHY, can be one of them.
  logic [15:0] queue_flagged_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_flagged_q <= '0;
    end else if (execute) begin
      queue_flagged_q <= '0;
    end else if (retire && retire_mode == RETIRE_FLAGGED) begin
      queue_flagged_q[head_queue] <= 1'b1;
    end
  end

  assign retire_header_sent = burst_done_header_sent;

  always_comb begin
    if (updated_flagged[0] || queue_flagged_q[head_queue]) begin
      retire_mode = RETIRE_FLAGGED;
    end else if (burst_done_underrun) begin
      retire_mode = RETIRE_UNDERRUN;
    end else begin
      retire_mode = RETIRE_NORMAL;
    end
  end

  // Grant count, and the free count kept beside it so that its flop does not
  // wait for a subtraction after the insert decision
  logic [COUNT_WIDTH-1:0] grant_count_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_count_q <= '0;
      free_entries  <= 6'(DEPTH);
    end else if (execute && stop_q) begin
      grant_count_q <= '0;
      free_entries  <= 6'(DEPTH);
    end else if (retire || delete) begin
      grant_count_q <= grant_count_q - 1'b1;
      free_entries  <= free_entries + 6'd1;
    end else if (insert) begin
      grant_count_q <= grant_count_q + 1'b1;
      free_entries  <= free_entries - 6'd1;
    end
  end

  assign status_grants = 6'(grant_count_q);

  // Burst progress
  // A burst commits all its grants at once and ends them one by one, so each
  // state is a count of grants from rank 0.
  logic [COUNT_WIDTH-1:0] committed_add;
  logic [COUNT_WIDTH-1:0] committed_count_next;
  logic                   underrun_q;

  assign committed_add        = burst_committed ? COUNT_WIDTH'(burst_committed_grants) : '0;
  assign committed_count_next = committed_count_q + committed_add - COUNT_WIDTH'(retire);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed_count_q <= '0;
      committed_mask    <= '0;
      ended_count_q     <= '0;
      underrun_q        <= 1'b0;
    end else if (execute) begin
      committed_count_q <= '0;
      committed_mask    <= '0;
      ended_count_q     <= '0;
      underrun_q        <= 1'b0;
    end else begin
      committed_count_q <= committed_count_next;
      for (int r = 0; r < DEPTH; r++) begin
        committed_mask[r] <= (COUNT_WIDTH'(r) < committed_count_next);
      end
      ended_count_q     <= ended_count_q + COUNT_WIDTH'(burst_last_strobe) - COUNT_WIDTH'(retire);
      underrun_q        <= underrun_q || burst_underrun;
    end
  end

  assign underrun_seen = underrun_q;

  // During a rewind the grants of committed bursts go on until the flush is
  // done, because the PHY may start any of them until it sees phy_flush. The
  // grants that the scheduler has still to fit all belong to the last
  // scheduled burst, so it goes on while every scheduled rank is a committed
  // one.
  assign continue_grants = flush_done ? 5'd0 : 5'(committed_count_q);
  assign sched_continue  = !underrun_q && !flush_done && !(|(scheduled_mask & ~committed_mask));

  // Rewind controller
  // The rewind executes one cycle after every condition holds, so the
  // execute pulse and the falling request come from flops. flush_done
  // reaches us through the burst unit's boundary register and stays high
  // for two cycles after an execution, so a new rewind waits until it has
  // been seen low.
  logic pending_q;
  logic execute_q;
  logic flush_armed_q;
  logic start_execute;
  logic new_request;

  // The execution that starts in this cycle covers a request that arrives
  // in it, so the request is not raised again for a second rewind. The flag
  // has marked its entry, which the execution returns to accepted for
  // deletion, and a stop reaches stop_q in time. A stop in the execution
  // cycle itself is too late for stop_q and raises a request of its own.
  assign new_request   = ((flag_scheduled && !execute) || burst_underrun || stop_request) && !start_execute;
  assign start_execute = pending_q && !execute_q && flush_armed_q && flush_done && axi_idle && fill_idle &&
                         head_load_idle && realign_idle && !burst_done;
  assign execute       = execute_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q     <= 1'b0;
      stop_q        <= 1'b0;
      execute_q     <= 1'b0;
      flush_armed_q <= 1'b1;
    end else begin
      pending_q <= (pending_q && !start_execute) || new_request;
      stop_q    <= (stop_q && !execute_q) || stop_request;
      execute_q <= start_execute;
      if (execute_q) begin
        flush_armed_q <= 1'b0;
      end else if (!flush_done) begin
        flush_armed_q <= 1'b1;
      end
    end
  end

  assign rewind_request = pending_q;
  assign rewind_execute = execute_q;
  assign rewind_stop    = stop_q;
  assign status_rewind  = pending_q || execute_q;

  // Events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_order_drop        <= 1'b0;
      event_chain_late        <= 1'b0;
      event_flag_after_commit <= 1'b0;
      event_flag_miss         <= 1'b0;
      event_rewind_done       <= 1'b0;
    end else begin
      event_order_drop        <= transfer && late && !chain_late;
      event_chain_late        <= transfer && chain_late;
      event_flag_after_commit <= flag_committed;
      event_flag_miss         <= flag_miss;
      event_rewind_done       <= execute_q;
    end
  end

endmodule
