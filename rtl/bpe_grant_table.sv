// Grant table: accepted grants sorted by key, and the rewind controller
//
// Entries are kept in key order, oldest at rank 0, and the scheduled ones
// form a prefix. Only the key, the state and a slot number move with the
// order; the other fields stay in their slot for the grant's whole life. A new
// grant is compared against every entry at once and goes in after the last
// entry whose key is earlier or equal, so the compare result is a thermometer
// code whose edge is the insert rank. Each cycle allows one shift (retire,
// delete of a flagged entry or insert, in that order) together with one take
// by the scheduler and one flag. The entry offered to the scheduler is held in
// a register that is loaded with the earliest accepted entry as it will be
// after this cycle's changes.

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
  input  logic [14:0]            insert_payload,
  input  logic                   insert_ploamu,
  input  logic                   insert_dbru,
  input  logic [1:0]             insert_profile,
  input  logic                   insert_fwi,
  input  logic                   insert_flagged,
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
  output logic [14:0]            next_payload,
  output logic                   next_ploamu,
  output logic                   next_dbru,
  output logic [1:0]             next_profile,
  output logic                   next_fwi,
  output logic                   next_flagged,
  input  logic                   sched_take,
  input  logic                   sched_delete,
  input  logic                   sched_finish,
  input  logic [15:0]            sched_finish_index,
  input  logic [13:0]            sched_finish_offset,
  output logic                   sched_continue,
  output logic [1:0]             started_grants,
  output logic                   underrun_seen,

  // burst unit
  input  logic                   burst_committed,
  input  logic                   burst_started,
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
  localparam int SCHEDULED_LIMIT = 8;

  // Rank registers, in key order
  logic                  rank_valid     [DEPTH];
  logic                  rank_scheduled [DEPTH];
  logic                  rank_flagged   [DEPTH];
  logic [1:0]            rank_frame     [DEPTH];
  logic [15:0]           rank_start     [DEPTH];
  logic [SLOT_WIDTH-1:0] rank_slot      [DEPTH];

  // Slot registers
  logic [14:0] slot_payload   [DEPTH];
  logic [3:0]  slot_queue     [DEPTH];
  logic        slot_ploamu    [DEPTH];
  logic        slot_dbru      [DEPTH];
  logic [1:0]  slot_profile   [DEPTH];
  logic        slot_fwi       [DEPTH];

  logic [DEPTH-1:0] valid_mask;
  logic [DEPTH-1:0] scheduled_mask;
  logic [DEPTH-1:0] accepted_mask;
  logic [DEPTH-1:0] flagged_mask;

  for (genvar r = 0; r < DEPTH; r++) begin : g_mask
    assign valid_mask[r]     = rank_valid[r];
    assign flagged_mask[r]   = rank_flagged[r];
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
  // later, so an insert waits out every take.
  assign insert_ready = !execute && !retire && !sched_delete && !sched_take && !full;
  assign transfer     = insert_valid && insert_ready;
  assign insert       = transfer && !late;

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
  logic [14:0]      first_payload;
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
    first_payload   = '0;
    first_queue     = '0;
    first_ploamu    = 1'b0;
    first_dbru      = 1'b0;
    first_profile   = '0;
    first_fwi       = 1'b0;
    head_queue      = '0;
    for (int i = 0; i < DEPTH; i++) begin
      first_payload   = first_payload   | ({15{first_select[i]}} & slot_payload[i]);
      first_queue     = first_queue     | ({4{first_select[i]}}  & slot_queue[i]);
      first_ploamu    = first_ploamu    | (first_select[i] & slot_ploamu[i]);
      first_dbru      = first_dbru      | (first_select[i] & slot_dbru[i]);
      first_profile   = first_profile   | ({2{first_select[i]}}  & slot_profile[i]);
      first_fwi       = first_fwi       | (first_select[i] & slot_fwi[i]);
      head_queue      = head_queue      | ({4{head_select[i]}}   & slot_queue[i]);
    end
  end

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
  logic [14:0] head_payload_q;
  logic        head_ploamu_q;
  logic        head_dbru_q;
  logic [1:0]  head_profile_q;
  logic        head_fwi_q;

  assign insert_first = !any_accepted || (|(first_accepted & goes_before));
  assign head_change  = execute || retire || delete || sched_take || flag_valid;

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
      head_payload_q <= insert_payload;
      head_ploamu_q  <= insert_ploamu;
      head_dbru_q    <= insert_dbru;
      head_profile_q <= insert_profile;
      head_fwi_q     <= insert_fwi;
    end else begin
      head_queue_q   <= first_queue;
      head_frame_q   <= first_frame;
      head_start_q   <= first_start;
      head_payload_q <= first_payload;
      head_ploamu_q  <= first_ploamu;
      head_dbru_q    <= first_dbru;
      head_profile_q <= first_profile;
      head_fwi_q     <= first_fwi;
    end
  end

  // The burst unit holds eight records, so no more grants are scheduled.
  assign next_valid   = !execute && !retire && !scheduled_mask[SCHEDULED_LIMIT-1] && head_current_q && head_present_q;
  assign next_queue   = head_queue_q;
  assign next_frame   = head_frame_q;
  assign next_start   = head_start_q;
  assign next_payload = head_payload_q;
  assign next_ploamu  = head_ploamu_q;
  assign next_dbru    = head_dbru_q;
  assign next_profile = head_profile_q;
  assign next_fwi     = head_fwi_q;
  assign next_flagged = delete_first;

  // Flag search
  logic [DEPTH-1:0] flag_match;
  logic             new_match;
  logic [DEPTH-1:0] take_rank;

  assign take_rank = {DEPTH{sched_take}} & first_accepted;

  // Once the head's last word has been strobed, a flag for it counts as
  // after the burst: it is counted but neither marks the entry nor rewinds,
  // because the next burst of the queue may already be running behind it.
  logic             head_last_q;
  logic [DEPTH-1:0] flag_key_match;
  logic             flag_after_burst;

  for (genvar r = 0; r < DEPTH; r++) begin : g_flag
    assign flag_key_match[r] = flag_valid && rank_valid[r] && (rank_frame[r] == flag_frame) && (rank_start[r] == flag_start);
    if (r == 0) begin : g_head
      assign flag_match[r] = flag_key_match[r] && !head_last_q;
    end else begin : g_other
      assign flag_match[r] = flag_key_match[r];
    end
  end

  assign flag_after_burst = flag_key_match[0] && head_last_q;

  assign new_match = flag_valid && insert && (insert_frame == flag_frame) && (insert_start == flag_start);

  // Committed entries are the first committed_count ranks.
  logic [COUNT_WIDTH-1:0] committed_count_q;
  logic [DEPTH-1:0]       committed_mask;

  for (genvar r = 0; r < DEPTH; r++) begin : g_committed
    assign committed_mask[r] = (COUNT_WIDTH'(r) < committed_count_q);
  end

  logic flag_scheduled;
  logic flag_committed;
  logic flag_miss;

  assign flag_scheduled = |(flag_match & (scheduled_mask | take_rank));
  assign flag_committed = (|(flag_match & committed_mask)) || flag_after_burst;
  assign flag_miss      = flag_valid && !(|flag_key_match) && !new_match && !flag_intake_hit;

  // In-place updates, before the shift
  logic        updated_valid     [DEPTH];
  logic        updated_scheduled [DEPTH];
  logic        updated_flagged   [DEPTH];
  logic [DEPTH-1:0] state_change;

  for (genvar r = 0; r < DEPTH; r++) begin : g_update
    assign updated_valid[r]     = rank_valid[r] && !(execute && stop_q);
    assign updated_scheduled[r] = !execute && (rank_scheduled[r] || take_rank[r]);
    assign updated_flagged[r]   = rank_flagged[r] || flag_match[r];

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

    always_comb begin
      if (from_up) begin
        valid_d     = (r != DEPTH - 1) && updated_valid[UP];
        scheduled_d = updated_scheduled[UP];
        flagged_d   = updated_flagged[UP];
      end else if (from_down) begin
        valid_d     = updated_valid[DOWN];
        scheduled_d = updated_scheduled[DOWN];
        flagged_d   = updated_flagged[DOWN];
      end else if (from_insert) begin
        valid_d     = 1'b1;
        scheduled_d = 1'b0;
        flagged_d   = insert_flagged || new_match;
      end else begin
        valid_d     = updated_valid[r];
        scheduled_d = updated_scheduled[r];
        flagged_d   = updated_flagged[r];
      end
    end

    logic                  valid_q;
    logic                  scheduled_q;
    logic                  flagged_q;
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
    end

    always_ff @(posedge move_clk) begin
      frame_q <= frame_d;
      start_q <= start_d;
      slot_q  <= slot_d;
    end

    assign rank_valid[r]     = valid_q;
    assign rank_scheduled[r] = scheduled_q;
    assign rank_flagged[r]   = flagged_q;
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

    logic [14:0] payload_q;
    logic [3:0]  queue_q;
    logic        ploamu_q;
    logic        dbru_q;
    logic [1:0]  profile_q;
    logic        fwi_q;

    always_ff @(posedge grant_clk) begin
      payload_q <= insert_payload;
      queue_q   <= insert_queue;
      ploamu_q  <= insert_ploamu;
      dbru_q    <= insert_dbru;
      profile_q <= insert_profile;
      fwi_q     <= insert_fwi;
    end

    assign slot_payload[i]    = payload_q;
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

  // End positions
  // Grants are finished and retired in key order, and at most
  // SCHEDULED_LIMIT are scheduled at a time, so the end positions wait in a
  // short FIFO that the head grant pops. A head grant that was never
  // finished (its burst underran) pops nothing, and the rewind then empties
  // the FIFO.
  logic [29:0] end_entry_q [SCHEDULED_LIMIT];
  logic [3:0]  end_count_q;
  logic        end_pop;
  logic        end_push;
  logic [29:0] end_push_entry;
  logic [29:0] end_head;
  logic [3:0]  end_count_next;

  assign end_push       = sched_finish;
  assign end_push_entry = {sched_finish_index, sched_finish_offset};
  assign end_pop        = retire && (end_count_q != 4'd0);
  assign end_head       = (end_count_q == 4'd0) ? end_push_entry : end_entry_q[0];

  always_comb begin
    end_count_next = end_count_q;
    if (execute) begin
      end_count_next = 4'd0;
    end else if (end_push && !end_pop) begin
      end_count_next = end_count_q + 4'd1;
    end else if (end_pop && !end_push) begin
      end_count_next = end_count_q - 4'd1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      end_count_q <= 4'd0;
    end else begin
      end_count_q <= end_count_next;
    end
  end

  for (genvar e = 0; e < SCHEDULED_LIMIT; e++) begin : g_end
    localparam int NEXT = (e + 1) % SCHEDULED_LIMIT;

    logic write_here;
    logic shift_here;

    assign write_here = end_push && (end_count_q - 4'(end_pop) == 4'(e));
    assign shift_here = end_pop && (e != SCHEDULED_LIMIT - 1);

    always_ff @(posedge clk) begin
      if (write_here) begin
        end_entry_q[e] <= end_push_entry;
      end else if (shift_here) begin
        end_entry_q[e] <= end_entry_q[NEXT];
      end
    end
  end

  // Retirement of the head entry
  assign retire_valid  = retire;
  assign retire_queue  = head_queue;
  assign retire_index  = end_head[29:14];
  assign retire_offset = end_head[13:0];
  assign retire_count  = burst_done_sdu_count;

  // A flagged grant that retires marks its queue until the rewind executes,
  // and every other grant of that queue then retires as flagged too. Only a
  // grant whose burst started just before the flush reached the PHY can be
  // one of them.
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
  // Bursts can start before the previous one is reported, so the started
  // grants are counted rather than flagged.
  logic [1:0] started_count_q;
  logic       underrun_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      committed_count_q <= '0;
      started_count_q   <= '0;
      underrun_q        <= 1'b0;
      head_last_q       <= 1'b0;
    end else if (execute) begin
      committed_count_q <= '0;
      started_count_q   <= '0;
      underrun_q        <= 1'b0;
      head_last_q       <= 1'b0;
    end else begin
      if (retire) begin
        head_last_q <= 1'b0;
      end else if (burst_last_strobe) begin
        head_last_q <= 1'b1;
      end
      committed_count_q <= committed_count_q + COUNT_WIDTH'(burst_committed) - COUNT_WIDTH'(retire);
      started_count_q   <= started_count_q + 2'(burst_started) - 2'(retire);
      underrun_q        <= underrun_q || burst_underrun;
    end
  end

  assign started_grants = started_count_q;
  assign underrun_seen  = underrun_q;

  // The scheduler's grant is the last scheduled one; it may go on during a
  // rewind only while its burst is running and nothing has underrun. The
  // scheduled ranks are a prefix, so at most started_count_q of them are
  // scheduled exactly when the rank at that index is not.
  assign sched_continue = !underrun_q && !scheduled_mask[SLOT_WIDTH'(started_count_q)];

  // Rewind controller
  // The rewind executes one cycle after every condition holds, so the
  // execute pulse and the falling request come from flops.
  logic pending_q;
  logic execute_q;
  logic start_execute;
  logic new_request;

  assign new_request   = (flag_scheduled && !execute) || burst_underrun || stop_request;
  assign start_execute = pending_q && !execute_q && flush_done && axi_idle && fill_idle && head_load_idle && realign_idle &&
                         !burst_done;
  assign execute       = execute_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      stop_q    <= 1'b0;
      execute_q <= 1'b0;
    end else begin
      pending_q <= (pending_q && !start_execute) || new_request;
      stop_q    <= (stop_q && !execute_q) || stop_request;
      execute_q <= start_execute;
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
      event_flag_after_commit <= 1'b0;
      event_flag_miss         <= 1'b0;
      event_rewind_done       <= 1'b0;
    end else begin
      event_order_drop        <= transfer && late;
      event_flag_after_commit <= flag_committed;
      event_flag_miss         <= flag_miss;
      event_rewind_done       <= execute_q;
    end
  end

endmodule
